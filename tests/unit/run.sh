#!/usr/bin/env bash
# Unit tests under Verilator: fp32_sub and layer_convert vectors, and the partition at three
# subtractor counts against link beats from the reference model
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl="${RTL:-$root/rtl}"
build="${UNIT_BUILD:-$root/build/unit}"
cases="${CASES:-$root/tests/cases}"
units="${UNITS:-fp32_sub layer_convert qdp_part}"

for tool in verilator make python3; do
  command -v "$tool" >/dev/null || { echo "FAIL: $tool not found" >&2; exit 1; }
done
mkdir -p "$build"

status=0
for unit in $units; do
  case "$unit" in
    fp32_sub|layer_convert)
      vectors="$cases/$unit.vec"
      [ -f "$vectors" ] || { echo "FAIL: $vectors missing" >&2; exit 1; }

      verilator --binary --timing -Wall -Wno-DECLFILENAME -j 4 \
        --Mdir "$build/$unit" --top-module "${unit}_tb" -o "${unit}_tb" \
        "$rtl/part/$unit.sv" "$root/tests/unit/${unit}_tb.sv" >"$build/$unit.build.log" 2>&1 \
        || { cat "$build/$unit.build.log" >&2; echo "FAIL: $unit build" >&2; exit 1; }

      if timeout 120 "$build/$unit/${unit}_tb" "+vectors=$vectors" >"$build/$unit.log" 2>&1 \
          && grep -q "^PASS $unit " "$build/$unit.log"; then
        grep "^PASS" "$build/$unit.log"
      else
        cat "$build/$unit.log"
        echo "FAIL: $unit" >&2
        status=1
      fi
      ;;

    qdp_part)
      # Three and five subtractors split a derivative word pair across two groups, which four
      # never do, so the scheduler's odd slots lead a bank only there.
      for default_fine in 0 1; do
        python3 "$root/tests/unit/gen_part_messages.py" --seed $((7 + default_fine)) --count 600 \
          --default-fine "$default_fine" -o "$build/part_messages_$default_fine.txt" \
          || { echo "FAIL: partition messages not generated" >&2; exit 1; }
      done
      mapfile -t sources < <(python3 -c '
import json, sys
print("\n".join(sys.argv[1] + f[3:] for f in json.load(open(sys.argv[2]))["files"]))' "$rtl" "$root/designs/qdp_part.json")

      for subtractors in ${PART_SUBTRACTORS:-3 4 5}; do
        name="qdp_part_s$subtractors"
        verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -j 4 \
          --Mdir "$build/$name" --top-module qdp_part_tb -o qdp_part_tb -GSUBTRACTORS="$subtractors" \
          "$root/tests/models/icg_cell.sv" "$rtl/macros/fakeregfile_128x64.sv" "${sources[@]}" \
          "$root/tests/unit/qdp_part_tb.sv" >"$build/$name.build.log" 2>&1 \
          || { tail -20 "$build/$name.build.log" >&2; echo "FAIL: $name build" >&2; exit 1; }

        : >"$build/$name.log"
        for run in "+messages=$build/part_messages_0.txt +gap=0 +credit_delay=0" \
                   "+messages=$build/part_messages_1.txt +default_fine +gap=20 +credit_delay=12 +seed=2"; do
          # shellcheck disable=SC2086
          if timeout 120 "$build/$name/qdp_part_tb" $run >>"$build/$name.log" 2>&1 \
              && tail -n 8 "$build/$name.log" | grep -q "^PASS qdp_part SUBTRACTORS=$subtractors "; then
            echo "$(grep "^PASS" "$build/$name.log" | tail -n 1) (${run#* })"
          else
            tail -n 20 "$build/$name.log"
            echo "FAIL: qdp_part SUBTRACTORS=$subtractors ($run)" >&2
            status=1
          fi
        done
      done
      ;;

    *)
      echo "FAIL: no unit $unit" >&2
      exit 1
      ;;
  esac
done
exit $status

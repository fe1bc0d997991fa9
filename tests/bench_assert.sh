#!/usr/bin/env bash
# The top testbench with the RTL's assertions enabled (SRAM same-cycle access, back-to-back
# port-row beats), every run of designs/qdp_top.json. The sign-off bench build leaves them out.
# The runs of tests/cases/bench_expected_failures.txt must fail with their stated message.
set -euo pipefail
cd "$(dirname "$0")/.."

out=${BENCH_OUT:-build/bench_assert}
mkdir -p "$out"

mapfile -t files < <(python3 -c '
import json
d = json.load(open("designs/qdp_top.json"))
print("\n".join(d["files"] + d["bench"]["files"]))')
mapfile -t runs < <(python3 -c '
import json
print("\n".join(json.load(open("designs/qdp_top.json"))["bench"]["plusargs"]))')

verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD --x-initial unique --x-assign unique \
  -j "${BENCH_JOBS:-4}" --Mdir "$out/obj" --top-module qdp_top_tb -o bench \
  tests/models/icg_cell.sv rtl/macros/fakeregfile_128x64.sv rtl/macros/fakeregfile_64x64.sv \
  "${files[@]}" > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "bench_assert: build failed"; exit 1; }

failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' =' '_-')
  # shellcheck disable=SC2086
  if ! "$out/obj/bench" $run +period_ns=0.909 > "$out/$name.log" 2>&1; then
    echo "FAIL $run (exit status)"; failed=1; continue
  fi
  if grep -qiE "assertion failed|%Error|BENCH FAIL" "$out/$name.log" || ! grep -qx "BENCH PASS" "$out/$name.log"; then
    echo "FAIL $run"
    grep -iE "assertion failed|%Error|BENCH FAIL" "$out/$name.log" | head -n 3 || true
    failed=1
  else
    echo "PASS $run"
  fi
done

# runs that must fail
fails_with() {
  local run=$1 message=$2 log
  log="$out/expected_fail_$(echo "$run" | tr -d '+' | tr ' =' '_-').log"
  # shellcheck disable=SC2086
  "$out/obj/bench" $run +period_ns=0.909 > "$log" 2>&1 || true
  grep -q "BENCH FAIL" "$log" && grep -qF "$message" "$log"
}

check_failures() {
  local list=$1 line run message status=0
  [ -f "$list" ] || { echo "FAIL $list missing"; return 1; }
  while IFS= read -r line; do
    case "$line" in ''|'#'*) continue ;; esac
    run=${line%% | *}
    message=${line#* | }
    if [ "$run" = "$line" ] || [ -z "$message" ]; then
      echo "FAIL cannot read '$line' in $list"; status=1; continue
    fi
    if fails_with "$run" "$message"; then
      echo "PASS $run (fails as expected)"
    else
      echo "FAIL $run did not fail with: $message"; status=1
    fi
  done < "$list"
  return "$status"
}

check_failures tests/cases/bench_expected_failures.txt || failed=1

# A passing run listed as a failure must be refused.
if check_failures tests/cases/bench_expected_failures_bad.txt > "$out/expected_fail_self.log"; then
  echo "FAIL the expected-failure check accepts a run that passes"; failed=1
else
  echo "PASS the expected-failure check refuses a run that passes"
fi
exit "$failed"

#!/usr/bin/env bash
# Unit vector tests of fp32_sub and layer_convert under Verilator
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/unit"
cases="${CASES:-$root/tests/cases}"

for tool in verilator make; do
  command -v "$tool" >/dev/null || { echo "FAIL: $tool not found" >&2; exit 1; }
done
mkdir -p "$build"

status=0
for unit in fp32_sub layer_convert; do
  vectors="$cases/$unit.vec"
  [ -f "$vectors" ] || { echo "FAIL: $vectors missing" >&2; exit 1; }

  verilator --binary --timing -Wall -Wno-DECLFILENAME -j 4 \
    --Mdir "$build/$unit" --top-module "${unit}_tb" -o "${unit}_tb" \
    "$root/rtl/part/$unit.sv" "$root/tests/unit/${unit}_tb.sv" >"$build/$unit.build.log" 2>&1 \
    || { cat "$build/$unit.build.log" >&2; echo "FAIL: $unit build" >&2; exit 1; }

  if timeout 120 "$build/$unit/${unit}_tb" "+vectors=$vectors" >"$build/$unit.log" 2>&1 \
      && grep -q "^PASS $unit " "$build/$unit.log"; then
    grep "^PASS" "$build/$unit.log"
  else
    cat "$build/$unit.log"
    echo "FAIL: $unit" >&2
    status=1
  fi
done
exit $status

#!/usr/bin/env bash
# Bad netlists that the scan shift and reset checks must reject. Each case edits a database in
# openroad before its netlist is written (tests/cases/NAME.tcl), and the check must then fail
# with the message given here. Usage: gate_cases.sh scan-shift|reset-x PART_DB TOP_DB
set -uo pipefail
cd "$(dirname "$0")/.."

check=$1
part_db=$2
top_db=$3
work=build/work_scan/cases
mkdir -p "$work"

# case | level | script | expected failure
case $check in
  scan-shift)
    cases="scan_cut_part|part|scan_shift|chain 3: .*the shift does not match
scan_swap_top|top|scan_shift|chain 38: .*mixes clocks
scan_sync_top|top|scan_shift|synchronizer first stage u_core_reset_sync.capture" ;;
  reset-x)
    cases="reset_x_part|part|reset_x|link_valid unknown" ;;
  *)
    echo "usage: $0 scan-shift|reset-x PART_DB TOP_DB"
    exit 2 ;;
esac

run_case() {
  local name=$1 level=$2 script=$3 expected=$4
  local database=$part_db extra=()
  if [ "$level" = top ]; then
    database=$top_db
    extra=(--part-database "$part_db")
  fi
  python3 "scripts/$script.py" "$level" "$database" "${extra[@]}" --edit "tests/cases/$name.tcl" \
    --work "$work/$name" > "$work/$name.log" 2>&1
  local status=$?
  if [ $status -eq 1 ] && grep -q "^FAIL .*$expected" "$work/$name.log"; then
    echo "PASS $name: $(grep -m1 "^FAIL .*$expected" "$work/$name.log" | cut -c1-150)"
  else
    echo "FAIL $name: exit status $status and no failure matching '$expected' (log $work/$name.log)"
    return 1
  fi
}

# two cases at a time, one thread each
failed=0
pids=()
while IFS='|' read -r name level script expected; do
  run_case "$name" "$level" "$script" "$expected" &
  pids+=($!)
  if [ ${#pids[@]} -eq 2 ]; then
    wait "${pids[0]}" || failed=1
    pids=("${pids[1]}")
  fi
done <<< "$cases"
for pid in "${pids[@]}"; do
  wait "$pid" || failed=1
done
exit $failed

#!/usr/bin/env bash
# Negative tests of the hand-off completeness check, on bad copies of the partition's hand-off
set -u
cd "$(dirname "$0")/.."

handoff=${1:-build/handoff}
good=$handoff/qdp_part
cases=build/work_checks/handoff_cases
check="python3 flow/scripts/check_handoff.py"
options="--corners slow fast typical --modes func shift"
failed=0

top=$handoff/qdp_top
for folder in $good $top; do
  if ! [ -f $folder/SHA256SUMS ]; then
    echo "test-handoff: $folder holds no finished hand-off (make handoff)"
    exit 1
  fi
done
rm -rf $cases
mkdir -p $cases

# make_case NAME: a copy of the good folder with linked files, so that a case replaces a file
# instead of editing it
make_case() {
  mkdir $cases/$1
  cp -l $good/qdp_part* $cases/$1/
}

# expect NAME fail|pass PATTERN [FOLDER LEVEL OPTIONS...]: the status, and the pattern as a line of
# the output
expect() {
  local name=$1 outcome=$2 pattern=$3 status
  if [ $# -gt 3 ]; then
    $check "${@:4}" $options > $cases/$name.log 2>&1
  else
    $check $cases/$name qdp_part $options > $cases/$name.log 2>&1
  fi
  status=$?
  local problems=""
  if [ $outcome = fail ] && [ $status -eq 0 ]; then problems="passed"; fi
  if [ $outcome = pass ] && [ $status -ne 0 ]; then problems="failed"; fi
  grep -qE "$pattern" $cases/$name.log || problems="$problems, no line '$pattern'"
  if [ -z "$problems" ]; then
    echo "ok    $name"
  else
    echo "WRONG $name (exit $status): ${problems#, } (see $cases/$name.log)"
    failed=1
  fi
}

make_case complete
expect complete pass "^PASS hand-off of qdp_part"

expect top pass "^PASS hand-off of qdp_top: .* 2135 reserved M7 tracks open" $top qdp_top --open-tracks M7 0.016 0.256

# The top's abstract with one M7 obstruction over the whole block, as the bloated abstract writes it
mkdir $cases/closed_tracks
cp -l $top/qdp_top* $cases/closed_tracks/
rm $cases/closed_tracks/qdp_top.lef
python3 -c '
import re, sys
text = open(sys.argv[1]).read()
size = re.search(r"^  SIZE ([\d.]+) BY ([\d.]+)", text, re.M)
whole = f"     RECT  0 0 {size.group(1)} {size.group(2)} ;\n"
print(re.sub(r"(^    LAYER M7 ;\n)(?:     RECT [^\n]*\n)+", lambda match: match.group(1) + whole, text, flags=re.M), end="")
' $top/qdp_top.lef > $cases/closed_tracks/qdp_top.lef
expect closed_tracks fail "^FAIL qdp_top.lef: 2135 of 2135 reserved M7 tracks closed" \
  $cases/closed_tracks qdp_top --open-tracks M7 0.016 0.256

make_case missing_lib
rm $cases/missing_lib/qdp_part_fast.lib
expect missing_lib fail "^FAIL qdp_part_fast.lib is missing"

make_case empty_sdc
rm $cases/empty_sdc/qdp_part_shift_typical.sdc
touch $cases/empty_sdc/qdp_part_shift_typical.sdc
expect empty_sdc fail "^FAIL qdp_part_shift_typical.sdc is missing or empty"

make_case renamed_pin
rm $cases/renamed_pin/qdp_part_slow.lib
sed 's/pin("link_valid")/pin("link_valid_old")/' $good/qdp_part_slow.lib > $cases/renamed_pin/qdp_part_slow.lib
expect renamed_pin fail "^FAIL qdp_part_slow.lib: 1 ports of the abstract missing \(first link_valid\), 1 ports not in the abstract"

make_case wrong_library
rm $cases/wrong_library/qdp_part_typical.lib
sed 's/^library (qdp_part_typical)/library (qdp_part_slow)/' $good/qdp_part_typical.lib > $cases/wrong_library/qdp_part_typical.lib
expect wrong_library fail "^FAIL qdp_part_typical.lib: library is not qdp_part_typical"

make_case turned_port
rm $cases/turned_port/qdp_part.v
sed 's/^\( *\)input rst_n;/\1output rst_n;/' $good/qdp_part.v > $cases/turned_port/qdp_part.v
expect turned_port fail "^FAIL qdp_part.v: 1 ports of another direction \(first rst_n\)"

make_case other_design
rm $cases/other_design/qdp_part_fast.spef
sed '1,20s/^\*DESIGN .*/*DESIGN "qdp_top"/' $good/qdp_part_fast.spef > $cases/other_design/qdp_part_fast.spef
expect other_design fail "^FAIL qdp_part_fast.spef: no \*DESIGN qdp_part"

make_case no_structure
rm $cases/no_structure/qdp_part.gds
printf '\000\006\000\002\002\130' > $cases/no_structure/qdp_part.gds
expect no_structure fail "^FAIL qdp_part.gds: no structure qdp_part"

make_case no_clock
rm $cases/no_clock/qdp_part_func_fast.sdc
grep -v create_clock $good/qdp_part_func_fast.sdc > $cases/no_clock/qdp_part_func_fast.sdc
expect no_clock fail "^FAIL qdp_part_func_fast.sdc: no create_clock"

exit $failed

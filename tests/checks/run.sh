#!/usr/bin/env bash
# Negative tests of the own sign-off checks: every bad input must fail, and for its own reason
set -u
cd "$(dirname "$0")/../.."

part=${PART_PLACED:-build/qdp_part/results/asap7/qdp_part/base/3_place.odb}
top=${TOP_PLACED:-build/qdp_top/results/asap7/qdp_top/base/3_place.odb}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
gcd_home=build/work_checks/gcd
gcd=$gcd_home/results/asap7/gcd/base/6_final.odb
cases=build/work_checks/cases
python="openroad -threads 2 -python -exit"
mkdir -p $cases
failed=0

for path in "$part" "$top"; do
  if [ ! -f "$path" ]; then
    echo "test-checks: $path is missing"
    exit 1
  fi
done

# The kit's gcd example, routed, carries the wires of the routing cases.
if [ ! -f $gcd ]; then
  make --no-print-directory -f $FLOW_HOME/Makefile DESIGN_CONFIG=$FLOW_HOME/designs/asap7/gcd/config.mk \
    WORK_HOME=$PWD/$gcd_home NUM_CORES=2 > $cases/gcd_flow.log 2>&1 || { echo "test-checks: gcd flow failed"; exit 1; }
fi

# run NAME COMMAND...: keeps the output and the exit status of one check
run() {
  local name=$1
  shift
  "$@" > $cases/$name.log 2>&1
  echo $? > $cases/$name.status
}

# expect NAME fail|pass PATTERN...: the status, and every pattern as a line of the output
expect() {
  local name=$1 outcome=$2 status
  shift 2
  status=$(cat $cases/$name.status)
  local problems=""
  if [ $outcome = fail ] && [ $status -eq 0 ]; then problems="passed"; fi
  if [ $outcome = pass ] && [ $status -ne 0 ]; then problems="failed"; fi
  for pattern in "$@"; do
    grep -qE "$pattern" $cases/$name.log || problems="$problems, no line '$pattern'"
  done
  if [ -z "$problems" ]; then
    echo "ok    $name"
  else
    echo "WRONG $name (exit $status): ${problems#, } (see $cases/$name.log)"
    failed=1
  fi
}

# Figures
run figures_part $python scripts/figures.py part $part flow/qdp_part/config.mk $cases/figures_part.json
expect figures_part pass "^PASS SLVT share"

run make_slvt $python tests/cases/bad_figures.py slvt $part $cases/figures_slvt.odb
run figures_slvt $python scripts/figures.py part $cases/figures_slvt.odb flow/qdp_part/config.mk $cases/figures_slvt.json
expect figures_slvt fail "^FAIL SLVT share [0-9.]+% \(at most 35%\)"

run make_channel $python tests/cases/bad_figures.py channel $top $cases/figures_channel.odb
run figures_channel $python scripts/figures.py top $cases/figures_channel.odb flow/qdp_top/config.mk $cases/figures_channel.json
expect figures_channel fail "^FAIL channel u_part0 / u_part1 [0-9.]+ um" "^PASS channel u_part1 / u_part2 [0-9.]+ um"

run figures_missing $python scripts/figures.py part $cases/none.odb flow/qdp_part/config.mk $cases/figures_missing.json
expect figures_missing fail "figures: .*none.odb is missing"

# Rule report
run rules_placed $python scripts/rule_report.py $part --padding flow/scripts/padding.tcl --clocks core_clk --clock-layers M5-M6
expect rules_placed fail "^PASS \(b\) row neighbours closer than their padding: 0" "^FAIL \(c\) no routing"

run make_padding $python tests/cases/bad_padding.py $part $cases/rules_padding.odb
run rules_padding $python scripts/rule_report.py $cases/rules_padding.odb --padding flow/scripts/padding.tcl \
  --clocks core_clk --clock-layers M5-M6
expect rules_padding fail "^FAIL \(b\) row neighbours closer than their padding: 1$"

run rules_gcd $python scripts/rule_report.py $gcd --padding flow/scripts/padding.tcl --clocks clk --clock-layers M4-M7 \
  --reserve flow/scripts/reserve_tracks.tcl
# gcd is placed without the padding, so only (a) and (c) are held to a pass.
expect rules_gcd fail "^PASS \(a\) shapes on reserved M7 tracks: none" "^PASS \(c\) trunk shapes off M4-M7 away from pins: 0"

run make_routing $python tests/cases/bad_routing.py $gcd $cases/rules_routing.odb clknet_0_clk
run rules_routing $python scripts/rule_report.py $cases/rules_routing.odb --padding flow/scripts/padding.tcl \
  --clocks clk --clock-layers M4-M7 --reserve flow/scripts/reserve_tracks.tcl
expect rules_routing fail "^FAIL \(a\) shapes on reserved M7 tracks: 1 wire$" \
  "^FAIL \(c\) trunk shapes off M4-M7 away from pins: 1 on 1 nets"

# With its flops taken for partitions, whose clock pins lead on to leaf buffers, every clock net
# of gcd is a trunk, and its leaf wiring on the lower layers must show.
run rules_through $python scripts/rule_report.py $gcd --padding flow/scripts/padding.tcl --clocks clk --clock-layers M4-M7 \
  --through-blocks DFFHQx4_ASAP7_75t_R
expect rules_through fail "^    6 nets above the leaf buffers, 0 leaf nets" "^FAIL \(c\) trunk shapes off M4-M7 away from pins: [1-9]"

# Flat timing
flat=build/work_checks/flat
run flat_inputs make --no-print-directory $flat/libraries.txt flat-netlists PART_ODB=$part TOP_ODB=$top
expect flat_inputs pass
part_netlist=$flat/part_$(basename $part .odb)/qdp_part.v
top_netlist=$flat/top_$(basename $top .odb)/qdp_top.v
kit_lib=$FLOW_HOME/platforms/asap7/lib/NLDM
libs="$(sed -n 's/^WC_NLDM_LIB_FILES: //p' $flat/libraries.txt) $kit_lib/fakeregfile_128x64.lib $kit_lib/fakeregfile_64x64.lib"
run make_spef env CHECK_DATABASE=$gcd CHECK_SPEF=$cases/gcd.spef CHECK_RCX_RULES=$FLOW_HOME/platforms/asap7/rcx_patterns.rules \
  openroad -threads 2 -exit scripts/write_spef.tcl
expect make_spef pass

flat_run() {
  local name=$1 spef=$2 sdc=${3:-tests/cases/flat_func.sdc}
  run $name env FLAT_MODE=func FLAT_CORNER=ss FLAT_LIBS="$libs" FLAT_PARTITION=qdp_part FLAT_TOP_NETLIST=$top_netlist \
    FLAT_PART_NETLIST=$part_netlist FLAT_SPEF_FILE=$spef FLAT_SDC=$sdc FLAT_JSON=$cases/$name.json \
    sta -threads 2 -no_splash -exit scripts/flat_timing.tcl
}
flat_run flat_missing $cases/none.spef
expect flat_missing fail "flat_timing: .*none.spef is missing"

# The SPEF of another design matches no net of the flat netlist, and the placed netlists have no
# clock tree, so both the annotation and the insertion delay must fail.
flat_run flat_mismatch $cases/gcd.spef
expect flat_mismatch fail "^FAIL drivers with loads and no or partial parasitics: [1-9]" \
  "^FAIL ss core_clk insertion delay [0-9.]+ ps \(at most 600\)"

# A functional mode whose constraints leave scan_en free would time shift paths at the core period.
flat_run flat_unheld $cases/gcd.spef tests/cases/flat_unheld.sdc
expect flat_unheld fail "^flat_timing: scan_en is not held at 0 in the functional mode"

# The SPEF merge: a top without partition pins, a partition net that joins two ports, a SPEF line
# it cannot read, and a small top of two copies whose merged SPEF must equal
# tests/cases/merge_expected.spef (written by scripts/merge_spef.py from merge_top.spef and
# merge_part.spef, and read node by node when it was committed)
run merge_nopart python3 scripts/merge_spef.py $cases/gcd.spef $cases/gcd.spef qdp_part $cases/merge_nopart.spef
expect merge_nopart fail "^merge_spef: .*gcd.spef: no pin of qdp_part$"
run merge_ports python3 scripts/merge_spef.py tests/cases/merge_top.spef tests/cases/merge_part_ports.spef qdp_part \
  $cases/merge_ports.spef
expect merge_ports fail "^merge_spef: .*merge_part_ports.spef: net y joins the ports y a$"
run merge_line python3 scripts/merge_spef.py tests/cases/merge_top.spef tests/cases/merge_part_line.spef qdp_part \
  $cases/merge_line.spef
expect merge_line fail "^merge_spef: .*merge_part_line.spef:[0-9]+: unparsed capacitance"
run merge_good python3 scripts/merge_spef.py tests/cases/merge_top.spef tests/cases/merge_part.spef qdp_part \
  $cases/merge_good.spef
expect merge_good pass "^merge_spef: 2 top nets, 2 of them joined with partition nets; 3 partition nets in 2 copies"
cmp -s $cases/merge_good.spef tests/cases/merge_expected.spef && echo "ok    merge_expected" || {
  echo "WRONG merge_expected: $cases/merge_good.spef differs from tests/cases/merge_expected.spef"; failed=1; }

if [ $failed -ne 0 ]; then
  echo "test-checks: some checks did not fail as they must"
  exit 1
fi
echo "test-checks: every bad input failed for its own reason"

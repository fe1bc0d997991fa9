# Timing of a level from its hand-off views alone (sta)
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_DESIGN)
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)

report_parasitic_annotation
# The violation count crashes sta unless the slack has been found first.
foreach side {max min} check {setup hold} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set violators [sta::endpoint_violation_count $side]
  puts [format "%s %s: worst %.2f ps, total %.2f ps, %d endpoints violated" $::env(HANDOFF_LABEL) $check \
    $worst $total $violators]
  report_checks -path_delay $side -format end -group_path_count 5
}

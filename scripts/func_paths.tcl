# Functional-mode paths of a placed or tree database, with the test ports held, for judging a
# trial before routing: worst setup and hold, and the worst endpoints of each group.
# Usage: FUNC_DB=DATABASE FUNC_LIBS="LIBERTY ..." FUNC_LEVEL=part|top openroad -threads 2 -exit scripts/func_paths.tcl
# Parasitics are the placement estimate, with clock wires on M5 as in the flow's tree.
set sdc_dir [file join [file dirname [info script]] .. flow sdc]
foreach library $::env(FUNC_LIBS) {
  read_liberty $library
}
read_db $::env(FUNC_DB)
set ::clock_tree_built 1
set level $::env(FUNC_LEVEL)
source [file join $sdc_dir qdp_$level.func.sdc]
source [file join $sdc_dir qdp_$level.func_held.sdc]
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 8 -endpoint_path_count 1 -format end

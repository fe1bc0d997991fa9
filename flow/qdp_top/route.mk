include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Clock tree
# One trunk runs from the clock port along the strip under the partitions, and each partition
# clock pin and each group of top sinks gets a tap and a subtree of its own (clock_taps.tcl). The
# tree builder builds only the register port's reg_clk. The gated nets below the clock gate
# clones are left without buffers, so that the gates are clocked with the registers. The trunk
# gets its own rule before global routing, so the tree builder's is left off.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L -apply_ndr none
export PRE_CTS_TCL = $(flow_scripts)/clock_taps.tcl
export CLOCK_TAP_OTHER_NETS = reg_clk
# Layer of the clock wire estimate: the trunk routes on M6 and M7. With M5's, run 29's tree put the
# partition pins at 419 ps at SS; routed and extracted, they came at 377 to 397 ps.
export CLOCK_WIRE_LAYER = M6
# The egress SRAMs get a clock buffer each and the channel port nets are kept from repair
# (cts_top.tcl). A BUFx4 drove the SRAM's two 25 fF clock pins at 162 ps of slew at SS.
export POST_CTS_TCL = $(flow_scripts)/cts_top.tcl
export SRAM_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
# ICGx4 clones of 24 registers gave 90 ps of clock slew at TT, over the 60 ps limit (run 16).
# The DC gates load the tree with 5.75 fF a clock pin, against 2.13 fF for ICGx5, and leaf
# buffers driving 15 to 22 of them reached 120 to 200 ps of slew at SS (run 29's tree).
export CLOCK_GATE_SINKS = 16
export CLOCK_GATE_MASTER = ICGx5_ASAP7_75t_L
export CLOCK_GATE_SPAN = 30
export CLOCK_TREE_FANOUT = 6
# Trunk and tap buffers, and the delay stages that bring every tap group to the latest one
# within the tolerance (partition_clock.tcl). The partition's register insertion is measured on
# its routed SPEF at SS without derates (partition_insertion.tcl); the views' figure, with the
# constraints' derates, is printed beside it.
export PARTITION_INSERTION_PS = $(shell cat $(partition_views)/qdp_part_insertion_slow.txt)
export PARTITION_ODB = $(project_root)/build/qdp_part/results/asap7/qdp_part/base/6_final.odb
export PARTITION_SPEF = $(project_root)/build/qdp_part/results/asap7/qdp_part/base/6_final.spef
export PARTITION_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
export CLOCK_TRUNK_STEP = 120
export CLOCK_PAD_BUFFER = BUFx12_ASAP7_75t_L
export PARTITION_CLOCK_TOLERANCE_PS = 8
export CLOCK_TRIM_PS = 3
export CLOCK_TRIM_BUFFERS = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L
# Port budgets count from the mean register arrival, so timing is repaired only once the
# constraints have been read again with the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCKED_SDC_FILE = $(SDC_FILE)

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(flow_scripts)/clock_trunk.tcl
# Global routing of the tapped tree ended with 71 overflows after the stock 30 extra iterations,
# a few gcells over by one track between partition 3 and the egress array, still falling (run 51);
# with more iterations allowed it converged after 34 (run 55).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 10 -verbose
# The trunk's segments that the overflow passes moved below M6 go back to M6 and M7
# (clock_guides.tcl): 117 segments of 29 nets on run 60's global route. The partitions' clock pins
# count as trunk loads.
export POST_GLOBAL_ROUTE_TCL = $(flow_scripts)/clock_guides.tcl
export CLOCK_GUIDE_BLOCKS = qdp_part
# A route still dirty by then goes on to GDS, so that sign-off counts what is left.
export DETAILED_ROUTE_END_ITERATION = 24
# Repair after global routing aims 20% under the slew limit, since routed wires come out slower.
export SLEW_MARGIN = 20
# The engineering change after routing repairs slew on the global routes' wire estimate with the
# margin of the repair after global routing: the estimate read 273 ps where the extracted wire
# gave 328 ps (the port transmitter's output gate enable, run 60).
export ECO_SLEW_MARGIN = $(SLEW_MARGIN)
# Its setup repair and threshold-voltage swaps time setup in sign-off's functional mode, where
# scan_en and test_mode are held at 0.
export ECO_SETUP_HELD_PORTS = scan_en test_mode
export ECO_SETUP_SDC_FILES = $(project_root)/flow/sdc/qdp_top.func.sdc $(project_root)/flow/sdc/qdp_top.func_held.sdc
# The engineering change after routing lays every wire again: routing only the nets it touched
# stopped on a pin without an access point (DRT-1231, run 43).
export ECO_REROUTE_ALL = 1
# Repair works on the worst fifth of the violating endpoints (in the partition's run 20, all of
# them took 41 minutes after global routing for 21 ps).
export TNS_END_PERCENT = 20

# Final report
export PRE_FINAL_REPORT_TCL = $(flow_scripts)/final_report_top.tcl

# GDS
export ADDITIONAL_GDS = $(partition_views)/qdp_part.gds

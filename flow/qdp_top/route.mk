include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Clock tree
# The tree is built on the two port clocks alone: the gated nets below the clock gate clones are
# left without buffers, so that the gates are clocked with the registers. The trunk gets its own
# rule before global routing, so the tree builder's is left off. The builder allows for the
# gates' insertion delay: with the light clones below, that brought the gated registers 30 ps
# nearer the ungated ones than with the delay ignored (run 30, trials 2 and 3).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L -clk_nets "core_clk reg_clk" -apply_ndr none
export PRE_CTS_TCL = $(flow_scripts)/clock_tree.tcl
# Layer of the clock wire estimate: the trunk routes on M6 and M7. With M5's, run 29's tree put the
# partition pins at 419 ps at SS; routed and extracted, they came at 377 to 397 ps.
export CLOCK_WIRE_LAYER = M6
# The egress SRAMs get a clock buffer each and the channel port nets are kept from repair
# (cts_top.tcl). A BUFx4 drove the SRAM's two 25 fF clock pins at 162 ps of slew at SS.
export POST_CTS_TCL = $(flow_scripts)/cts_top.tcl
export SRAM_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
# ICGx4 clones of 24 registers gave 90 ps of clock slew at TT, over the 60 ps limit (run 16).
# The DC gates load the tree with 5.75 fF a clock pin, against 2.13 fF for ICGx5, and leaf
# buffers driving 15 to 22 of them reached 120 to 200 ps of slew at SS (run 29's tree). The
# ICGx5 clones' slew at TT is known only once routed.
export CLOCK_GATE_SINKS = 16
export CLOCK_GATE_MASTER = ICGx5_ASAP7_75t_L
# Partition clock pins get a balanced tree of their own, and the rest of the tree waits for the
# partitions' mean register insertion, measured on the routed partition at SS. The trunk stages
# are 120 um apart: a BUFx12's own delay, not the wire, sets the trunk's delay.
export PARTITION_INSERTION_PS = $(shell cat $(partition_views)/qdp_part_insertion_slow.txt)
export PARTITION_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
export PARTITION_CLOCK_STEP = 120
export PARTITION_CLOCK_TOLERANCE_PS = 8
# Port budgets count from the mean register arrival, so timing is repaired only once the
# constraints have been read again with the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCKED_SDC_FILE = $(SDC_FILE)

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(flow_scripts)/clock_trunk.tcl
# A route still dirty by then goes on to GDS, so that sign-off counts what is left.
export DETAILED_ROUTE_END_ITERATION = 24
# Repair after global routing aims 20% under the slew limit, since routed wires come out slower.
export SLEW_MARGIN = 20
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

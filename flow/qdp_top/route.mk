include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Clock tree
# The tree is built on the two port clocks alone: the gated nets below the clock gate clones are
# left without buffers, so that the gates are clocked with the registers. The trunk gets its own
# rule before global routing, so the tree builder's is left off. With the gates' insertion delay
# allowed for, the builder put them on a tree of their own whose leaf nets reached 130 um, and
# clocked the sampler port's gates up to 200 ps after the rest: it is told to ignore it.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L -clk_nets "core_clk reg_clk" -apply_ndr none -no_insertion_delay
export PRE_CTS_TCL = $(flow_scripts)/clock_tree.tcl
# The egress SRAMs get a clock buffer each and the channel port nets are kept from repair (cts_top.tcl).
export POST_CTS_TCL = $(flow_scripts)/cts_top.tcl
export SRAM_CLOCK_BUFFER = BUFx4_ASAP7_75t_L
# ICGx4 clones of 24 registers gave 90 ps of clock slew at TT, over the 60 ps limit (run 16).
export CLOCK_GATE_SINKS = 16
export CLOCK_GATE_MASTER = ICGx8DC_ASAP7_75t_L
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
# Repair works on the worst fifth of the violating endpoints (in the partition's run 20, all of
# them took 41 minutes after global routing for 21 ps).
export TNS_END_PERCENT = 20

# Final report
export PRE_FINAL_REPORT_TCL = $(flow_scripts)/final_report_top.tcl

# GDS
export ADDITIONAL_GDS = $(partition_views)/qdp_part.gds

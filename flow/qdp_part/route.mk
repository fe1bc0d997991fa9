include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Clock tree
# The tree is built on core_clk alone: the gated nets below the clock gate clones are left without
# buffers, so that the gates are clocked with the registers.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L -clk_nets core_clk
export PRE_CTS_TCL = $(flow_scripts)/clock_tree.tcl
# Layer of the clock wire estimate: the trunk routes on M5 and M6
export CLOCK_WIRE_LAYER = M5
# The staging SRAMs get a clock buffer each (cts_part.tcl).
export POST_CTS_TCL = $(flow_scripts)/cts_part.tcl
export SRAM_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
# ICGx4 clones of 24 registers gave 90 ps of clock slew at TT, over the 60 ps limit (run 16).
export CLOCK_GATE_SINKS = 16
export SRAM_CHANNEL_WIDTH = 4.0
# The rows beside an SRAM start 1.08 um away, with their end caps.
export SRAM_CHANNEL_MARGIN = 1.7
export CLOCK_GATE_MASTER = ICGx8DC_ASAP7_75t_L
# Port budgets count from the mean register arrival, so timing is repaired only once the
# constraints have been read again with the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCKED_SDC_FILE = $(SDC_FILE)

# Timing repair
# Hold inside the partition reads a few picoseconds worse in flat timing than alone.
export HOLD_SLACK_MARGIN = 10
# Setup is repaired at the tree and after global routing to 10 ps above the limit: the routed,
# extracted wires read 9.7 ps worse than the global route's estimate on the subtractor's first
# stage (-0.46 to -10.18 ps in run 54), and the threshold-voltage swaps after routing could not
# make up the 9.6 ps that a full reroute cost there (run 56).
export SETUP_SLACK_MARGIN = 10

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(flow_scripts)/route_capacity.tcl
# The trunk's segments that the router's overflow passes moved below M5 go back to M5 and M6
# (clock_guides.tcl): on run 60's global route 35 segments of 5 nets, and the routed partition
# then had no trunk shape off its layers inside a guide (run 61).
export POST_GLOBAL_ROUTE_TCL = $(flow_scripts)/clock_guides.tcl
# Repair after global routing aims 20% under the slew limit: the routed wires of run 16 took
# 30 pins up to 17% over it.
export SLEW_MARGIN = 20
# Repair after global routing took 41 minutes on every violating endpoint in run 20, for setup
# from -32 to -11 ps; it works on the worst fifth of them.
export TNS_END_PERCENT = 20

# Detailed routing
# A route still dirty by then goes on to GDS, so that sign-off counts what is left. Runs 12, 16
# and 20 took off under 10% of their violations from the fifth iteration on, at about 4 minutes
# an iteration.
export DETAILED_ROUTE_END_ITERATION = 12
# The engineering change after routing repairs slew on the global routes' wire estimate with the
# same margin (on run 60's global route it found nothing to repair).
export ECO_SLEW_MARGIN = $(SLEW_MARGIN)
# Once the ECO stage after routing changes a net, every wire is laid again: the router, started on
# the routed partition, stopped on a pin without an access point (DRT-1231, run 50).
export ECO_REROUTE_ALL = 1

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Clock tree
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(flow_scripts)/cts_part.tcl
export POST_CTS_TCL = $(flow_scripts)/cts_repair_part.tcl
# Port budgets count from the mean register arrival, so timing is repaired only once the
# constraints have been read again with the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCKED_SDC_FILE = $(SDC_FILE)

# Timing repair
# Hold inside the partition reads a few picoseconds worse in flat timing than alone.
export HOLD_SLACK_MARGIN = 10

# Bad input of the floorplan check: clock tree and routing hooks that leave out the cell padding
include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/qdp_part/config.mk

export PRE_CTS_TCL = $(flow_scripts)/clock_gates.tcl
export PRE_GLOBAL_ROUTE_TCL = $(flow_scripts)/gate_vias.tcl

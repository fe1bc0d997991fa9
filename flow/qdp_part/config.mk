export DESIGN_NAME = qdp_part
export DESIGN_NICKNAME = qdp_part
export PLATFORM = asap7

project_root := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
flow_scripts := $(project_root)/flow/scripts
kit := $(FLOW_HOME)/platforms/asap7

# Synthesis
export VERILOG_FILES = $(addprefix $(project_root)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(project_root)/designs/qdp_part.json))
export SDC_FILE = $(project_root)/flow/sdc/qdp_part.func.sdc
export SYNTH_HDL_FRONTEND = slang
# Synthesis maps at the slow corner, while the platform defaults to the fast one.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
# The kit's adder cells and the early ABC pass of Yosys give slower adders on ASAP7, so the
# arithmetic is left to the flow's own mapping.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ADDITIONAL_LEFS = $(kit)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(kit)/lib/NLDM/fakeregfile_128x64.lib
# The register file views have no layout.
export GDS_ALLOW_EMPTY = fake.*

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
# Outline, placement density and macro sites, derived from the synthesized netlist by flow/floorplan.py
-include $(WORK_HOME)/floorplan.mk
export FOOTPRINT_TCL = $(flow_scripts)/pins_part.tcl
export POST_FLOORPLAN_TCL = $(flow_scripts)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(flow_scripts)/macros_part.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(flow_scripts)/pdn_part.tcl

# Routing layers
export MIN_ROUTING_LAYER = M1
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M5
export FASTROUTE_TCL = $(flow_scripts)/routing_layers.tcl

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(flow_scripts)/padding.tcl
export POST_GLOBAL_PLACE_TCL = $(flow_scripts)/scan_stitch.tcl
export SCAN_CHAINS = core_clk {0 1 2 3 4 5 6 7}
export PRE_DETAIL_PLACE_TCL = $(flow_scripts)/padding.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(flow_scripts)/padding.tcl

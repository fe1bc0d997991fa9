export DESIGN_NAME = qdp_top
export DESIGN_NICKNAME = qdp_top
export PLATFORM = asap7

project_root := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
flow_scripts := $(project_root)/flow/scripts
kit := $(FLOW_HOME)/platforms/asap7
partition_views := $(project_root)/build/qdp_part/views

# Synthesis
export VERILOG_FILES = $(addprefix $(project_root)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(project_root)/designs/qdp_top.json))
export SDC_FILE = $(project_root)/flow/sdc/qdp_top.flow.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = qdp_part
export SYNTH_CANONICALIZE_TCL = $(flow_scripts)/synth_blackboxes.tcl
# Synthesis maps at the slow corner, while the platform defaults to the fast one.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
# The kit's adder cells and the early ABC pass of Yosys give slower adders on ASAP7, so the
# arithmetic is left to the flow's own mapping.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ADDITIONAL_LEFS = $(kit)/lef/fakeregfile_64x64.lef $(partition_views)/qdp_part.lef
# The partition is a black box here, but its RTL is still elaborated, so its SRAM must be known.
export ADDITIONAL_LIBS = $(kit)/lib/NLDM/fakeregfile_64x64.lib $(kit)/lib/NLDM/fakeregfile_128x64.lib
# The register file views have no layout.
export GDS_ALLOW_EMPTY = fake.*

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(partition_views)/qdp_part_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(partition_views)/qdp_part_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(partition_views)/qdp_part_typical.lib

# Floorplan
# Outline, placement density and macro sites, derived from the synthesized netlist by flow/floorplan.py
-include $(WORK_HOME)/floorplan.mk
export FOOTPRINT_TCL = $(flow_scripts)/pins_top.tcl
export POST_FLOORPLAN_TCL = $(flow_scripts)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(flow_scripts)/macros_top.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PRE_PDN_TCL = $(flow_scripts)/reserve_tracks.tcl
export PDN_TCL = $(flow_scripts)/pdn_top.tcl
export POST_PDN_TCL = $(flow_scripts)/pdn_top_ends.tcl

# Routing layers
export MIN_ROUTING_LAYER = M1
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M6
export FASTROUTE_TCL = $(flow_scripts)/routing_layers.tcl

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(flow_scripts)/padding.tcl
export POST_GLOBAL_PLACE_TCL = $(flow_scripts)/scan_stitch.tcl
export SCAN_CHAINS = core_clk {32 33 34 35 36 37 38} reg_clk {39}
# Each top chain ends on the flop nearest its port: the slab of chain 38 is the east column, about
# 500 um from the test ports in the west half, and its last flop missed scan_out[38] by 93 ps at SS
# (run 59).
export SCAN_END_AT_PORT = 1
export SCAN_ASYNC_PORTS = core_rst_n reg_rst_n
export PRE_DETAIL_PLACE_TCL = $(flow_scripts)/detail_place_top.tcl
# Pin channels in front of the egress SRAMs, kept free of cells from detailed placement on.
# The rows beside an SRAM start 1.08 um away, with their end caps.
export SRAM_CHANNEL_WIDTH = 4.0
export SRAM_CHANNEL_MARGIN = 1.7
# A repeater that global placement left over a partition or a blocked channel lies farther than the
# legalizer's default reach from a row (DPL-0036 in run 18).
export DETAIL_PLACEMENT_ARGS = -max_displacement {1500 300}
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(flow_scripts)/padding.tcl

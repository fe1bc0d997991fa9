FLOW_HOME ?= /opt/orfs/flow
# The flow's goals of one recipe run in order, also under make -j
ORFS := $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile
# Threads of one level run; give CORES=4 to each of two runs side by side, or set each level's
CORES ?= 8
PART_CORES ?= $(CORES)
TOP_CORES ?= $(CORES)
# Stage whose database the early sign-off and the floorplan check read
PLACED ?= 3_place

# The platform sets its own list after the design's, so ours goes on the command line.
# DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

part := build/qdp_part
part_results := $(part)/results/asap7/qdp_part/base
part_logs := $(part)/logs/asap7/qdp_part/base
part_views := $(part)/views
part_flow := $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/qdp_part/config.mk WORK_HOME=$(CURDIR)/$(part) \
  NUM_CORES=$(PART_CORES) DONT_USE_CELLS='$(DONT_USE)'
# From the clock tree on, the settings of route.mk are added
part_route_flow := $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/qdp_part/route.mk WORK_HOME=$(CURDIR)/$(part) \
  NUM_CORES=$(PART_CORES) DONT_USE_CELLS='$(DONT_USE)'

top := build/qdp_top
top_results := $(top)/results/asap7/qdp_top/base
top_flow := $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/qdp_top/config.mk WORK_HOME=$(CURDIR)/$(top) \
  NUM_CORES=$(TOP_CORES) DONT_USE_CELLS='$(DONT_USE)' QDP_SDC_DIR=$(CURDIR)/flow/sdc
top_route_flow := $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/qdp_top/route.mk WORK_HOME=$(CURDIR)/$(top) \
  NUM_CORES=$(TOP_CORES) DONT_USE_CELLS='$(DONT_USE)' QDP_SDC_DIR=$(CURDIR)/flow/sdc

scripts := flow/scripts

.DEFAULT_GOAL := all

# A stage restarts when the content of its inputs changes, not their dates. Synthesis follows the
# RTL files that the design descriptions list, not their bench settings. A stamp is rewritten
# only when the checksums of its files differ, so a fresh checkout keeps what build/ holds.
stamps := build/stamps
stamp = $(stamps)/$(1).sha256

define stamp_rule
$(stamps)/$(1).sha256: FORCE
	@mkdir -p $(stamps)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call stamp_rule,part_synth,$(call design_files,designs/qdp_part.json) flow/qdp_part/config.mk flow/sdc/qdp_part.func.sdc))
$(eval $(call stamp_rule,floorplan_py,flow/floorplan.py))
$(eval $(call stamp_rule,part_pins,$(scripts)/pins_part.tcl $(scripts)/partition_pins.tcl $(scripts)/scan_swap.tcl $(scripts)/routing_layers.tcl))
$(eval $(call stamp_rule,part_macros,$(scripts)/macros_part.tcl))
$(eval $(call stamp_rule,part_pdn,$(scripts)/pdn_part.tcl))
$(eval $(call stamp_rule,place,$(scripts)/padding.tcl $(scripts)/scan_stitch.tcl))
$(eval $(call stamp_rule,top_place,$(scripts)/detail_place_top.tcl $(scripts)/channel_ports.tcl))
$(eval $(call stamp_rule,part_cts,flow/qdp_part/route.mk $(scripts)/clock_tree.tcl $(scripts)/clock_gates.tcl $(scripts)/sram_channels.tcl $(scripts)/clock_tree_repair.tcl $(scripts)/clock_leaves.tcl $(scripts)/cts_part.tcl $(scripts)/sram_clock_buffers.tcl))
$(eval $(call stamp_rule,part_grt,$(scripts)/routing_layers.tcl $(scripts)/route_capacity.tcl $(scripts)/gate_vias.tcl $(scripts)/clock_guides.tcl))
$(eval $(call stamp_rule,part_final,$(scripts)/gds_prefix.py))
$(eval $(call stamp_rule,part_views,$(scripts)/write_views.tcl))
$(eval $(call stamp_rule,top_synth,$(call design_files,designs/qdp_top.json) flow/qdp_top/config.mk flow/sdc/qdp_top.flow.sdc flow/sdc/qdp_top.func.sdc $(scripts)/synth_blackboxes.tcl))
$(eval $(call stamp_rule,top_pins,$(scripts)/pins_top.tcl $(scripts)/partition_pins.tcl $(scripts)/scan_swap.tcl $(scripts)/routing_layers.tcl))
$(eval $(call stamp_rule,top_macros,$(scripts)/macros_top.tcl))
$(eval $(call stamp_rule,top_pdn,$(scripts)/pdn_top.tcl $(scripts)/pdn_top_ends.tcl $(scripts)/reserve_tracks.tcl $(scripts)/channel_rows.tcl))
$(eval $(call stamp_rule,top_cts,flow/qdp_top/route.mk $(scripts)/clock_tree.tcl $(scripts)/clock_gates.tcl $(scripts)/sram_channels.tcl $(scripts)/clock_tree_repair.tcl $(scripts)/clock_leaves.tcl $(scripts)/partition_clock.tcl $(scripts)/sram_clock_buffers.tcl $(scripts)/cts_top.tcl $(scripts)/clock_taps.tcl $(scripts)/partition_insertion.tcl))
$(eval $(call stamp_rule,top_grt,$(scripts)/routing_layers.tcl $(scripts)/route_capacity.tcl $(scripts)/clock_trunk.tcl $(scripts)/channel_ports.tcl $(scripts)/north_edge.tcl $(scripts)/gate_vias.tcl $(scripts)/clock_guides.tcl))
$(eval $(call stamp_rule,top_final,$(scripts)/final_report_top.tcl))
$(eval $(call stamp_rule,fill,$(scripts)/fill.tcl $(scripts)/extract_routed.tcl $(scripts)/eco_route.tcl $(scripts)/eco_vt.tcl $(scripts)/eco_procs.tcl $(scripts)/eco_apply.tcl $(scripts)/clock_guides.tcl))

.PHONY: FORCE all synth-part floorplan-part place-part cts-part grt-part route-part final-part views-part synth-top floorplan-top place-top cts-top grt-top route-top final-top \
  early early-part early-top check-floorplan check-floorplan-part check-floorplan-top \
  ci-flow ci ci-steps ci-signoff ci-signoff-part ci-signoff-top test-model test-unit test-assert test-variants model \
  signoff signoff-part signoff-top own-checks own-checks-all flat-timing-all

all: final-part views-part final-top

# Partition synthesis
synth-part: $(part_results)/1_synth.odb

$(part_results)/1_synth.odb: $(call stamp,part_synth)
	$(part_flow) do-yosys-canonicalize do-yosys do-1_synth

$(part)/floorplan.mk: $(part_results)/1_synth.odb $(call stamp,floorplan_py)
	python3 flow/floorplan.py part $(part_results)/1_2_yosys.v $@

# Partition floorplan
# The scan swap recreates every flop, which drops the flops from the constraints held in that
# session, so the floorplan passes the synthesis constraints on unchanged.
floorplan-part: $(part_results)/2_floorplan.odb

$(part_results)/2_1_floorplan.odb: $(part_results)/1_synth.odb $(part)/floorplan.mk $(call stamp,part_pins)
	$(part_flow) do-2_1_floorplan
	cp $(part_results)/1_synth.sdc $(part_results)/2_1_floorplan.sdc

$(part_results)/2_2_floorplan_macro.odb: $(part_results)/2_1_floorplan.odb $(call stamp,part_macros)
	$(part_flow) do-2_2_floorplan_macro

$(part_results)/2_3_floorplan_tapcell.odb: $(part_results)/2_2_floorplan_macro.odb
	$(part_flow) do-2_3_floorplan_tapcell

$(part_results)/2_floorplan.odb: $(part_results)/2_3_floorplan_tapcell.odb $(call stamp,part_pdn)
	$(part_flow) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# Partition placement
# Timing is repaired once after detailed placement, and the repaired database is the placement.
place-part: $(part_results)/3_place.odb

$(part_results)/3_3_place_gp.odb: $(part_results)/2_floorplan.odb $(call stamp,place)
	$(part_flow) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(part_results)/3_place.odb: $(part_results)/3_3_place_gp.odb
	$(part_flow) do-3_4_place_resized do-3_5_place_dp do-3_place.sdc do-3_6_place_repair_timing
	cp $(part_results)/3_6_place_repair_timing.odb $@

# Partition clock tree
cts-part: $(part_results)/4_cts.odb

$(part_results)/4_cts.odb: $(part_results)/3_place.odb $(call stamp,part_cts)
	$(part_route_flow) do-4_1_cts do-4_cts

# Partition routing
grt-part: $(part_results)/5_1_grt.odb

$(part_results)/5_1_grt.odb: $(part_results)/4_cts.odb $(call stamp,part_grt)
	$(part_route_flow) do-5_1_grt

route-part: $(part_results)/5_route.odb

$(part_results)/5_2_route.odb: $(part_results)/5_1_grt.odb
	$(part_route_flow) do-5_2_route

# The engineering change on the routed wires, in sessions of their own, since extraction in a
# session that then routes leaves the router with many violations: extraction, repair with
# buffers of slew, capacitance and hold, and routing of the touched nets (eco_route.tcl); row
# fill (fill.tcl); extraction again, setup repair by threshold-voltage swaps alone, which moves no
# cell (eco_vt.tcl), and the same swaps made again on the routed database in a session of their
# own, where no wire changes (eco_apply.tcl). Both levels end their routing so.
define fill_and_eco
	$(1) run RUN_SCRIPT=$(CURDIR)/$(scripts)/extract_routed.tcl RUN_LOG_NAME_STEM=5_2_extract \
	  EXTRACT_SOURCE=5_2_route
	$(1) run RUN_SCRIPT=$(CURDIR)/$(scripts)/eco_route.tcl RUN_LOG_NAME_STEM=5_2_eco
	$(1) run RUN_SCRIPT=$(CURDIR)/$(scripts)/fill.tcl RUN_LOG_NAME_STEM=5_3_fillcell
	$(1) run RUN_SCRIPT=$(CURDIR)/$(scripts)/extract_routed.tcl RUN_LOG_NAME_STEM=5_4_extract \
	  EXTRACT_SOURCE=5_3_fillcell
	$(1) run RUN_SCRIPT=$(CURDIR)/$(scripts)/eco_vt.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(1) run RUN_SCRIPT=$(CURDIR)/$(scripts)/eco_apply.tcl RUN_LOG_NAME_STEM=5_4_eco_apply
	cp $(2)/5_4_eco.odb $(2)/5_route.odb
	$(1) do-5_route.sdc
endef

$(part_results)/5_route.odb: $(part_results)/5_2_route.odb $(call stamp,fill)
	$(call fill_and_eco,$(part_route_flow),$(part_results))

# Partition fill, final report and GDS. The GDS's via cells (VIA_*) get the partition's name as a
# prefix, since the top's own GDS holds via cells of the same names with other shapes and its merge
# keeps one cell a name; the partition's sign-off and the top's merge so read one file.
final-part: $(part_results)/6_final.gds

$(part_results)/6_final.odb $(part_results)/6_final.gds &: $(part_results)/5_route.odb $(call stamp,part_final)
	$(part_route_flow) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	klayout -b -r $(scripts)/gds_prefix.py -rd source=$(part_results)/6_final.gds \
	  -rd target=$(part_results)/6_final.prefixed.gds -rd top=qdp_part
	mv $(part_results)/6_final.prefixed.gds $(part_results)/6_final.gds

# Partition views for the top, from the routed partition, one corner a session, and its final GDS.
# A view is copied only when its content changes, so the top is not placed again for an unchanged
# abstract.
part_view_files := $(addprefix $(part_views)/,qdp_part.lef qdp_part.gds qdp_part_slow.lib qdp_part_fast.lib \
  qdp_part_typical.lib qdp_part_insertion_slow.txt qdp_part_insertion_fast.txt qdp_part_insertion_typical.txt)
views-part: $(stamps)/part_views.done

$(stamps)/part_views.done: $(part_results)/6_final.odb $(part_results)/6_final.gds $(call stamp,part_views)
	rm -rf $(part_views)/new
	for corner in slow fast typical; do \
	  $(part_route_flow) run RUN_SCRIPT=$(CURDIR)/$(scripts)/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    VIEW_CORNER=$$corner VIEW_SOURCE=6_final VIEW_DIR=$(CURDIR)/$(part_views)/new || exit 1; \
	done
	cp $(part_results)/6_final.gds $(part_views)/new/qdp_part.gds
	for view in $(notdir $(part_view_files)); do \
	  cmp -s $(part_views)/new/$$view $(part_views)/$$view || cp $(part_views)/new/$$view $(part_views)/$$view; \
	done
	touch $@

$(part_view_files): $(stamps)/part_views.done
	@test -f $@

# Top synthesis, with the partitions as black boxes until their views are linked
synth-top: $(top_results)/1_2_yosys.v

$(top_results)/1_2_yosys.v: $(call stamp,top_synth)
	$(top_flow) do-yosys-canonicalize do-yosys

$(top_results)/1_synth.odb: $(top_results)/1_2_yosys.v $(part_views)/qdp_part.lef
	$(top_flow) do-1_synth

$(top)/floorplan.mk: $(top_results)/1_2_yosys.v $(part)/floorplan.mk $(call stamp,floorplan_py)
	python3 flow/floorplan.py top $(top_results)/1_2_yosys.v $(part)/floorplan.mk $@

# Top floorplan
floorplan-top: $(top_results)/2_floorplan.odb

$(top_results)/2_1_floorplan.odb: $(top_results)/1_synth.odb $(top)/floorplan.mk $(call stamp,top_pins)
	$(top_flow) do-2_1_floorplan
	cp $(top_results)/1_synth.sdc $(top_results)/2_1_floorplan.sdc

$(top_results)/2_2_floorplan_macro.odb: $(top_results)/2_1_floorplan.odb $(call stamp,top_macros)
	$(top_flow) do-2_2_floorplan_macro

$(top_results)/2_3_floorplan_tapcell.odb: $(top_results)/2_2_floorplan_macro.odb
	$(top_flow) do-2_3_floorplan_tapcell

$(top_results)/2_floorplan.odb: $(top_results)/2_3_floorplan_tapcell.odb $(call stamp,top_pdn)
	$(top_flow) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# Top placement
place-top: $(top_results)/3_place.odb

$(top_results)/3_3_place_gp.odb: $(top_results)/2_floorplan.odb $(call stamp,place) $(part_views)/qdp_part_slow.lib \
    $(part_views)/qdp_part_fast.lib
	$(top_flow) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(top_results)/3_place.odb: $(top_results)/3_3_place_gp.odb $(call stamp,top_place)
	$(top_flow) do-3_4_place_resized do-3_5_place_dp do-3_place.sdc do-3_6_place_repair_timing
	cp $(top_results)/3_6_place_repair_timing.odb $@

# Top clock tree, which takes the partition's insertion delay from its routed parasitics (the final
# report's SPEF beside 6_final.odb)
cts-top: $(top_results)/4_cts.odb

$(top_results)/4_cts.odb: $(top_results)/3_place.odb $(call stamp,top_cts) $(part_views)/qdp_part_slow.lib \
    $(part_views)/qdp_part_fast.lib $(part_views)/qdp_part_insertion_slow.txt $(part_results)/6_final.odb
	$(top_route_flow) do-4_1_cts do-4_cts

# Top routing
grt-top: $(top_results)/5_1_grt.odb

$(top_results)/5_1_grt.odb: $(top_results)/4_cts.odb $(call stamp,top_grt)
	$(top_route_flow) do-5_1_grt

route-top: $(top_results)/5_route.odb

$(top_results)/5_2_route.odb: $(top_results)/5_1_grt.odb
	$(top_route_flow) do-5_2_route

$(top_results)/5_route.odb: $(top_results)/5_2_route.odb $(call stamp,fill)
	$(call fill_and_eco,$(top_route_flow),$(top_results))

# Top fill, final report and GDS with the partition's layout merged
final-top: $(top_results)/6_final.gds

$(top_results)/6_final.odb $(top_results)/6_final.gds &: $(top_results)/5_route.odb $(part_views)/qdp_part.gds $(call stamp,top_final)
	$(top_route_flow) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# Placement gate of continuous integration: the partition through global placement
ci-flow: $(part_results)/3_3_place_gp.odb
	$(part_flow) run RUN_SCRIPT=$(CURDIR)/$(scripts)/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks \
	  CHECK_SOURCE=3_3_place_gp
	@if grep -E "STA-[0-9]+\] [a-z ]+ '[^']*' not found" $(part_logs)/ci_checks.log; then \
	  echo "ci-flow: a constraint matches nothing"; exit 1; fi

# Sign-off of both levels, the partition first, since the top's run reads its verdict, and the
# project's own checks of the routed levels and their negative tests, which read only the routed
# databases and so run beside the top's sign-off (make -j2). A failed check does not stop
# the others: each step writes its exit status under build/signoff/status, and the last step
# fails if any of them failed. A flow stage that fails stops the run.
signoff_status := build/signoff/status

signoff: signoff-part signoff-top own-checks-all flat-timing-all
	@echo "make signoff: exit status of each step"; failed=0; \
	for step in signoff-part signoff-top own-checks flat-timing; do \
	  code=$$(cat $(signoff_status)/$$step 2>/dev/null || echo missing); echo "  $$step: $$code"; \
	  [ "$$code" = 0 ] || failed=1; \
	done; exit $$failed

own-checks: scan-shift reset-x figures rules test-scan-shift test-reset-x test-checks

own-checks-all: $(top_results)/6_final.gds signoff-part
	@mkdir -p $(signoff_status)
	$(MAKE) -j1 -k own-checks; echo $$? > $(signoff_status)/own-checks

# Flat timing reads the constraints that the top's sign-off wrote for each mode.
flat-timing-all: signoff-top
	@mkdir -p $(signoff_status)
	$(MAKE) -j1 flat-timing; echo $$? > $(signoff_status)/flat-timing

signoff-part: $(part_results)/6_final.gds
	@mkdir -p $(signoff_status)
	signoff run signoff/qdp_part.toml -j $(PART_CORES) --record; echo $$? > $(signoff_status)/signoff-part

signoff-top: $(top_results)/6_final.gds signoff-part
	@mkdir -p $(signoff_status)
	signoff run signoff/qdp_top.toml -j $(TOP_CORES) --record; echo $$? > $(signoff_status)/signoff-top

# Sign-off before routing
early: early-part early-top

early-part: $(part_results)/$(PLACED).odb
	signoff run signoff/qdp_part.toml --early $< -j $(PART_CORES)

early-top: $(top_results)/1_2_yosys.v
	signoff run signoff/qdp_top.toml --early $< -j $(TOP_CORES)

# Floorplan and scan targets
check-floorplan: check-floorplan-part check-floorplan-top

# The clock tree and routing stages run with route.mk, so their hooks are read from there. The
# check must fail on a route.mk whose hooks leave out the cell padding.
check-floorplan-part: $(part_results)/$(PLACED).odb
	openroad -threads 1 -python -exit scripts/check_floorplan.py part $< flow/qdp_part/config.mk \
	  flow/qdp_part/route.mk $(part)/floorplan.mk
	! openroad -threads 1 -python -exit scripts/check_floorplan.py part $< flow/qdp_part/config.mk \
	  tests/cases/route_unpadded.mk $(part)/floorplan.mk > $(part)/check_floorplan_unpadded.log 2>&1
	grep -q "FAIL padding set in PRE_CTS_TCL" $(part)/check_floorplan_unpadded.log
	grep -q "FAIL padding set in PRE_GLOBAL_ROUTE_TCL" $(part)/check_floorplan_unpadded.log

check-floorplan-top: $(top_results)/$(PLACED).odb
	openroad -threads 1 -python -exit scripts/check_floorplan.py top $< flow/qdp_top/config.mk \
	  flow/qdp_top/route.mk $(top)/floorplan.mk

model:
	model/murphi/run.sh

test-model:
	python3 -m pytest -q model/tests

# Function checks of both levels; the partition is tested where it stands, in the top's bench
ci-signoff: ci-signoff-part ci-signoff-top

ci-signoff-part:
	signoff run signoff/qdp_part.toml --only lock,design,bench,coverage,mutants -j $(PART_CORES) --out build/signoff/ci_qdp_part

# The top's mutant runs are the largest part of make ci. They take every core at a lower
# priority, so that they fill what the other steps leave idle and never delay the partition flow.
ci-signoff-top:
	nice -n 10 signoff run signoff/qdp_top.toml --only lock,design,bench,coverage,mutants -j $(CORES) --out build/signoff/ci_qdp_top

test-unit:
	bash tests/unit/run.sh

# The top bench with the RTL's assertions enabled, which the sign-off bench build leaves out
test-assert:
	BENCH_JOBS=$(TOP_CORES) bash tests/bench_assert.sh

# Copies of the RTL with one change each (tests/cases/rtl_variants.txt), which their tests must fail
test-variants:
	python3 tests/rtl_variants.py -j $(TOP_CORES)

# The steps of make ci run side by side. Each tool's thread count follows from CORES alone (a
# third of it, and all of it for the top's function sign-off), so only the times depend on the
# order in which make starts them. Each step's output is printed in one piece when it ends.
CI_CORES ?= $(shell echo $$(( ($(CORES) + 2) / 3 )))

ci:
	$(MAKE) -j 8 --output-sync=target ci-steps PLACED=3_3_place_gp PART_CORES=$(CI_CORES) TOP_CORES=$(CI_CORES)

ci-steps: test-model test-unit test-assert test-variants ci-signoff-part ci-signoff-top ci-flow early-part check-floorplan-part early-top

# Gate-level checks of the netlist written from a level's database: a scan shift through every
# chain with the chain rules, and control outputs known after reset from unknown flops. SCAN_DB
# replaces the level's database for one target, and the top also reads the partition's.
SCAN_PART_DB ?= $(part_results)/6_final.odb
SCAN_TOP_DB ?= $(top_results)/6_final.odb

.PHONY: scan-shift scan-shift-part scan-shift-top reset-x reset-x-part reset-x-top \
  test-scan-shift test-reset-x

scan-shift-part reset-x-part: SCAN_DB ?= $(SCAN_PART_DB)
scan-shift-top reset-x-top: SCAN_DB ?= $(SCAN_TOP_DB)

scan-shift: scan-shift-part scan-shift-top

scan-shift-part:
	python3 scripts/scan_shift.py part $(SCAN_DB)

scan-shift-top:
	python3 scripts/scan_shift.py top $(SCAN_DB) --part-database $(SCAN_PART_DB)

reset-x: reset-x-part reset-x-top

reset-x-part:
	python3 scripts/reset_x.py part $(SCAN_DB)

reset-x-top:
	python3 scripts/reset_x.py top $(SCAN_DB) --part-database $(SCAN_PART_DB)

# Bad netlists from tests/cases that the two checks must reject
test-scan-shift:
	bash tests/gate_cases.sh scan-shift $(SCAN_PART_DB) $(SCAN_TOP_DB)

test-reset-x:
	bash tests/gate_cases.sh reset-x $(SCAN_PART_DB) $(SCAN_TOP_DB)

# Own sign-off checks: figures, rule report and flat timing
# They read the routed databases unless PART_ODB or TOP_ODB names another one, and write only
# under build/work_checks.
PART_ODB ?= $(part_results)/6_final.odb
TOP_ODB ?= $(top_results)/6_final.odb
checks := build/work_checks
check_python := openroad -threads 2 -python -exit
check_tcl := openroad -threads 2 -exit

.PHONY: figures figures-part figures-top rules rules-part rules-top flat-netlists flat-spef flat-timing test-checks

figures: figures-part figures-top

figures-part:
	$(check_python) scripts/figures.py part $(PART_ODB) flow/qdp_part/config.mk $(checks)/figures_part.json

figures-top:
	$(check_python) scripts/figures.py top $(TOP_ODB) flow/qdp_top/config.mk $(checks)/figures_top.json

rules: rules-part rules-top

rules-part:
	$(check_python) scripts/rule_report.py $(PART_ODB) --padding $(scripts)/padding.tcl \
	  --clocks core_clk --clock-layers M5-M6 --json $(checks)/rules_part.json

rules-top:
	$(check_python) scripts/rule_report.py $(TOP_ODB) --padding $(scripts)/padding.tcl \
	  --clocks core_clk reg_clk --clock-layers M6-M7 --reserve $(scripts)/reserve_tracks.tcl \
	  --through-blocks qdp_part --json $(checks)/rules_top.json

# Flat timing: netlists and SPEF of both levels, the SPEFs merged into one in which each net that
# crosses a partition edge is joined at the partition pin, then one STA session a corner.
# FLAT_SPEF=0 times without parasitics, an estimate that never passes.
FLAT_SPEF ?= 1
FLAT_CORNERS ?= ss ff
FLAT_MODES ?= func shift
# Sign-off's constraints of the top, as its timing run wrote them for each mode and corner
FLAT_SDC_DIR ?= build/signoff/qdp_top/timing
# OpenSTA passes no rising edge through a clock gate whose SE or ENA is held at 1, which leaves
# the registers behind the gates untimed in the shift mode; the kit's sequential Liberty is read
# with the condition of the gates' clock arc taken out.
flat := $(checks)/flat
flat_part := $(flat)/part_$(basename $(notdir $(PART_ODB)))
flat_top := $(flat)/top_$(basename $(notdir $(TOP_ODB)))
flat_spef := $(if $(filter 1,$(FLAT_SPEF)),$(flat_top)/flat.spef)
kit_lib := $(FLOW_HOME)/platforms/asap7/lib/NLDM
flat_macro_libs := $(kit_lib)/fakeregfile_128x64.lib $(kit_lib)/fakeregfile_64x64.lib

$(flat)/libraries.txt: flow/qdp_part/config.mk
	@mkdir -p $(@D)
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/qdp_part/config.mk WORK_HOME=$(CURDIR)/$(flat)/orfs \
	  print-WC_NLDM_LIB_FILES print-BC_NLDM_LIB_FILES > $@.new
	grep -q '^WC_NLDM_LIB_FILES: .*_SS_' $@.new && grep -q '^BC_NLDM_LIB_FILES: .*_FF_' $@.new
	mv $@.new $@

# The databases are never prerequisites here, so that no flow stage is started from these targets.
flat-netlists:
	@mkdir -p $(flat_part) $(flat_top)
	CHECK_DATABASE=$(PART_ODB) CHECK_NETLIST=$(flat_part)/qdp_part.v $(check_tcl) scripts/write_netlist.tcl
	CHECK_DATABASE=$(TOP_ODB) CHECK_NETLIST=$(flat_top)/qdp_top.v $(check_tcl) scripts/write_netlist.tcl

flat-spef:
	@mkdir -p $(flat_part) $(flat_top)
	@for pair in $(PART_ODB):$(flat_part)/qdp_part.spef $(TOP_ODB):$(flat_top)/qdp_top.spef; do \
	  database=$${pair%%:*}; spef=$${pair#*:}; \
	  test -f $$database || { echo "flat-spef: $$database is missing"; exit 1; }; \
	  if [ $$spef -nt $$database ]; then echo "$$spef is newer than $$database"; continue; fi; \
	  CHECK_DATABASE=$$database CHECK_SPEF=$$spef CHECK_RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	    $(check_tcl) scripts/write_spef.tcl || exit 1; \
	done
	python3 scripts/merge_spef.py $(flat_top)/qdp_top.spef $(flat_part)/qdp_part.spef qdp_part $(flat_top)/flat.spef

flat-timing: flat-netlists $(if $(flat_spef),flat-spef) $(flat)/libraries.txt
	@status=0; for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  if [ $$corner = ss ]; then kind=WC; else kind=BC; fi; \
	  libs=""; for lib in $$(sed -n "s/^$${kind}_NLDM_LIB_FILES: //p" $(flat)/libraries.txt); do \
	    case $$lib in *_SEQ_*) \
	      gated=$(flat)/liberty/$$(basename $$lib); mkdir -p $(flat)/liberty; \
	      sed '/when : "(ENA) + (!ENA \* SE)";/d' $$lib > $$gated; \
	      cmp -s $$lib $$gated && { echo "flat-timing: no clock gate condition in $$lib"; exit 1; }; \
	      lib=$$gated;; \
	    esac; libs="$$libs $$lib"; done; libs="$$libs $(flat_macro_libs)"; \
	  sdc=$(FLAT_SDC_DIR)/$$mode/$$(echo $$corner | tr a-z A-Z)/effective.sdc; \
	  log=$(flat_top)/flat_$${mode}_$$corner.log; \
	  echo "flat timing of $$mode at $$corner, log $$log"; \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_LIBS="$$libs" FLAT_PARTITION=qdp_part \
	  FLAT_TOP_NETLIST=$(flat_top)/qdp_top.v FLAT_PART_NETLIST=$(flat_part)/qdp_part.v \
	  FLAT_SPEF_FILE=$(flat_spef) FLAT_SDC=$$sdc FLAT_JSON=$(flat_top)/flat_$${mode}_$$corner.json \
	  sta -threads 2 -no_splash -exit scripts/flat_timing.tcl > $$log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|NOTE|Error|partition copies|flat_timing:|ss |ff |  insertion|  skew|[0-9]+ failed|flat timing)' $$log; \
	done; done; exit $$status

# Negative tests of the own checks, on bad inputs made under build/work_checks/cases
test-checks:
	bash tests/checks/run.sh

# Hand-off views of both routed levels for the shader core, under build/handoff/LEVEL: GDS,
# abstract LEF and netlist, and at each corner Liberty, SPEF, clock insertion and one SDC for each
# sign-off mode. Each corner and each mode gets a session of its own, since with several corners
# loaded the fast model takes the slow clock to output. The top's sessions read the partition's
# views from build/qdp_part/views. The routed databases are not prerequisites, so that no flow
# stage starts from here: build them first (make final-part views-part final-top, or make signoff).
handoff := build/handoff
HANDOFF_CORNERS ?= slow fast typical
handoff_modes = $(shell python3 -c 'import tomllib, sys; print(" ".join(mode["name"] for mode in tomllib.load(open(sys.argv[1], "rb"))["mode"]))' $(1))
handoff_mode_sdc = $(shell python3 -c 'import tomllib, sys; print(" ".join(sys.argv[3] + "/" + file for mode in tomllib.load(open(sys.argv[1], "rb"))["mode"] if mode["name"] == sys.argv[2] for file in mode["sdc"]))' $(1) $(2) $(CURDIR))

# Every fourth M7 track from the die grid's first one stays open over the top (reserve_tracks.tcl)
handoff_top_tracks := --open-tracks M7 0.016 0.256

# handoff_level FLOW,LEVEL,RESULTS,CHECK_OPTIONS
define handoff_level
	@test -f $(3)/6_final.odb -a -f $(3)/6_final.gds || { echo "handoff: $(3) holds no routed $(2)"; exit 1; }
	rm -rf $(handoff)/$(2)
	for corner in $(HANDOFF_CORNERS); do \
	  $(1) run RUN_SCRIPT=$(CURDIR)/$(scripts)/write_handoff.tcl RUN_LOG_NAME_STEM=handoff_$$corner \
	    HANDOFF_CORNER=$$corner HANDOFF_SOURCE=6_final HANDOFF_DIR=$(CURDIR)/$(handoff)/$(2) || exit 1; \
	done
	$(foreach mode,$(call handoff_modes,signoff/$(2).toml),\
	  for corner in $(HANDOFF_CORNERS); do \
	    $(1) run RUN_SCRIPT=$(CURDIR)/$(scripts)/write_handoff.tcl RUN_LOG_NAME_STEM=handoff_$(mode)_$$corner \
	      HANDOFF_CORNER=$$corner HANDOFF_SOURCE=6_final HANDOFF_DIR=$(CURDIR)/$(handoff)/$(2) \
	      HANDOFF_MODE=$(mode) HANDOFF_MODE_SDC='$(call handoff_mode_sdc,signoff/$(2).toml,$(mode))' || exit 1; \
	  done$(newline))
	cp $(3)/6_final.gds $(handoff)/$(2)/$(2).gds
	python3 $(scripts)/check_handoff.py $(handoff)/$(2) $(2) --corners $(HANDOFF_CORNERS) \
	  --modes $(call handoff_modes,signoff/$(2).toml) $(4)
	cd $(handoff)/$(2) && sha256sum $(2)* > SHA256SUMS
endef

define newline


endef

.PHONY: handoff handoff-part handoff-top handoff-timing test-handoff

handoff: handoff-part handoff-top

handoff-part:
	$(call handoff_level,$(part_route_flow),qdp_part,$(part_results))

handoff-top:
	$(call handoff_level,$(top_route_flow),qdp_top,$(top_results),$(handoff_top_tracks))

# Bad hand-off folders that the completeness check must reject
test-handoff:
	bash tests/handoff_cases.sh $(handoff)

# Timing of each level from its hand-off views alone, in sta at SS and FF in the functional mode.
# The top takes the hand-off partition models, which carry the routed wires, unless
# HANDOFF_PART_MODELS names another folder of qdp_part_CORNER.lib (build/qdp_part/views, which
# the top's flow and sign-off read).
HANDOFF_TIMING_THREADS ?= 2
HANDOFF_PART_MODELS ?= $(handoff)/qdp_part

handoff-timing: $(flat)/libraries.txt
	@status=0; for pair in slow:WC fast:BC; do corner=$${pair%%:*}; kind=$${pair#*:}; \
	  kit="$$(sed -n "s/^$${kind}_NLDM_LIB_FILES: //p" $(flat)/libraries.txt) $(flat_macro_libs)"; \
	  for level in qdp_part qdp_top; do \
	    libs="$$kit"; \
	    if [ $$level = qdp_top ]; then libs="$$libs $(HANDOFF_PART_MODELS)/qdp_part_$$corner.lib"; fi; \
	    log=$(handoff)/timing_$${level}_$$corner.log; \
	    HANDOFF_LABEL="$$level $$corner" HANDOFF_LIBS="$$libs" HANDOFF_DESIGN=$$level \
	    HANDOFF_NETLIST=$(handoff)/$$level/$$level.v HANDOFF_SPEF=$(handoff)/$$level/$${level}_$$corner.spef \
	    HANDOFF_SDC=$(handoff)/$$level/$${level}_func_$$corner.sdc \
	      sta -threads $(HANDOFF_TIMING_THREADS) -no_splash -exit $(scripts)/handoff_timing.tcl > $$log 2>&1 || status=1; \
	    grep -E "^qdp_(part|top) (slow|fast) (setup|hold):|^Error" $$log || status=1; \
	  done; \
	done; exit $$status

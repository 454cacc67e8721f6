# Kenema-GRE build

PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := $(PROJECT)/build
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

include $(PROJECT)/tools/tools.mk

# Checks of the finished layouts, each in a make include of its own
include $(sort $(wildcard $(PROJECT)/mk/*.mk))

.PHONY: place synth-tile floorplan-tile place-tile abstract-tile synth-top floorplan-top place-top ci-flow FORCE
place: place-tile place-top

# Stage records
# A stage runs again only when the content of its inputs changes. Each stage
# has a record of its inputs' hashes, rewritten only when one changes, and the
# record of the stage before it is one of those inputs. The stage reports are
# read from the saved databases and are no inputs.
RECORD = python3 $(PROJECT)/flow/record_inputs.py

# RTL files of each level, found by the module names that each file mentions
level_rtl = $(shell python3 $(PROJECT)/flow/rtl_files.py $(PROJECT)/rtl $(1))

# Inputs of a level's workload run, whose activity synthesis reads
workload_inputs = designs/$(1).json tb/$(1)_tb.sv $(sort $(wildcard tb/models/*.sv tests/cases/*/*)) tools/activity_vcd.py \
  tools/poppy_bench.py

# Flow of one level
# $(call flow,LEVEL) runs the flow's make in build/LEVEL.
flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1) \
  NUM_CORES=$(THREADS) TILE_VIEWS=$(BUILD)/kgre_tile/abstract \
  TILE_GDS=$(BUILD)/kgre_tile/results/asap7/kgre_tile/base/6_final.gds $(ORFS_TOOLS)
results = $(BUILD)/$(1)/results/asap7/$(1)/base
reports = $(BUILD)/$(1)/reports/asap7/$(1)/base

# $(call report,LEVEL,STAGE) prints the stage's cells, area and slack
report = $(call flow,$(1)) run RUN_SCRIPT=$(PROJECT)/flow/report_stage.tcl \
  REPORT_STAGE=$(2) RUN_LOG_NAME_STEM=report_$(2) $(3) > $(BUILD)/$(1)/report_$(2).log 2>&1 \
  && cat $(call reports,$(1))/$(2)_summary.txt

# $(call netlist,LEVEL) hands the synthesized netlist and constraints to the flow
netlist = mkdir -p $(call results,$(1)) \
  && cp $(BUILD)/$(1)/synth/$(1).v $(call results,$(1))/1_2_yosys.v \
  && cp $(PROJECT)/constraints/$(1).flow.sdc $(call results,$(1))/1_2_yosys.sdc

# $(call write_views,LEVEL,STAGE,FOLDER) writes a level's timing view of each
# corner, one corner a session, and its abstract
write_views = for corner in slow typical fast; do \
	  $(call flow,$(1)) run RUN_SCRIPT=$(PROJECT)/flow/abstract.tcl CORNERS=$$corner \
	    ABSTRACT_SOURCE=$(2) ABSTRACT_DIR=$(3) VIEWS_SDC_FILE=$(PROJECT)/constraints/$(1).views.sdc \
	    RUN_LOG_NAME_STEM=abstract_$$corner > $(BUILD)/$(1)/abstract_$$corner.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/abstract_$$corner.log; exit 1; }; \
	done

# Tile
TILE := $(BUILD)/kgre_tile
TILE_VIEWS := $(TILE)/abstract
synth-tile: $(TILE)/synth.done
floorplan-tile: $(TILE)/floorplan.done
place-tile: $(TILE)/place.done
abstract-tile: $(TILE)/abstract.done

$(TILE)/synth.key: FORCE
	@$(RECORD) $@ $(call level_rtl,kgre_tile) constraints/kgre_tile.flow.sdc tools/synth.tcl tools/tools.mk \
	  $(call workload_inputs,kgre_tile) THREADS=$(THREADS)
$(TILE)/synth.done: $(TILE)/synth.key
	@echo "tile: synthesis"
	$(call synthesize,kgre_tile,$(PROJECT)/constraints/kgre_tile.flow.sdc,$(TILE)/synth,,)
	$(call netlist,kgre_tile)
	$(call flow,kgre_tile) do-1_synth > $(TILE)/1_synth.log 2>&1
	$(call report,kgre_tile,1_synth)
	touch $@

$(TILE)/floorplan.key: $(TILE)/synth.key FORCE
	@$(RECORD) $@ $(TILE)/synth.key flow/kgre_tile/config.mk flow/kgre_tile/pins.tcl \
	  flow/kgre_tile/pdn.tcl flow/scan_swap.tcl tools/layout_settings.tcl
$(TILE)/floorplan.done: $(TILE)/floorplan.key $(TILE)/synth.done
	@echo "tile: floorplan"
	$(call flow,kgre_tile) do-floorplan > $(TILE)/2_floorplan.log 2>&1
	$(call report,kgre_tile,2_floorplan)
	touch $@

$(TILE)/place.key: $(TILE)/floorplan.key FORCE
	@$(RECORD) $@ $(TILE)/floorplan.key flow/scan_stitch.tcl
$(TILE)/place.done: $(TILE)/place.key $(TILE)/floorplan.done
	@echo "tile: placement"
	$(call flow,kgre_tile) do-place > $(TILE)/3_place.log 2>&1
	$(call report,kgre_tile,3_place)
	touch $@

# Write one timing view a session, then the abstract
# The views come from the finished tile, or from its placement where the
# continuous integration build stops there.
TILE_VIEW_STAGE ?= 6_final
view_key_3_place = place
view_key_6_final = finish
$(TILE)/abstract.key: $(TILE)/$(view_key_$(TILE_VIEW_STAGE)).key FORCE
	@$(RECORD) $@ $(TILE)/$(view_key_$(TILE_VIEW_STAGE)).key flow/abstract.tcl constraints/kgre_tile.views.sdc \
	  TILE_VIEW_STAGE=$(TILE_VIEW_STAGE)
$(TILE)/abstract.done: $(TILE)/abstract.key $(TILE)/$(view_key_$(TILE_VIEW_STAGE)).done
	@echo "tile: timing views and abstract from $(TILE_VIEW_STAGE)"
	$(call write_views,kgre_tile,$(TILE_VIEW_STAGE),$(TILE_VIEWS))
	touch $@

# Top
TOP := $(BUILD)/kgre_top
synth-top: $(TOP)/synth.done
floorplan-top: $(TOP)/floorplan.done
place-top: $(TOP)/place.done
TOP_REPORT_ARGS = HUB_BOX_FILE=$(TOP)/hub_box.txt

$(TOP)/synth.key: $(TILE)/abstract.key FORCE
	@$(RECORD) $@ $(call level_rtl,kgre_top) $(TILE)/abstract.key constraints/kgre_top.flow.sdc tools/synth.tcl \
	  tools/tools.mk $(call workload_inputs,kgre_top) THREADS=$(THREADS)
$(TOP)/synth.done: $(TOP)/synth.key $(TILE)/abstract.done
	@echo "top: synthesis with the tile as a black box"
	$(call synthesize,kgre_top,$(PROJECT)/constraints/kgre_top.flow.sdc,$(TOP)/synth,kgre_tile,$(TILE_VIEWS)/kgre_tile_slow.lib)
	$(call netlist,kgre_top)
	$(call flow,kgre_top) do-1_synth > $(TOP)/1_synth.log 2>&1
	$(call report,kgre_top,1_synth)
	touch $@

$(TOP)/floorplan.key: $(TOP)/synth.key FORCE
	@$(RECORD) $@ $(TOP)/synth.key flow/kgre_top/config.mk flow/kgre_top/slots.tcl \
	  flow/kgre_top/floorplan.tcl flow/kgre_top/macros.tcl flow/kgre_top/pins.tcl \
	  flow/kgre_top/pdn.tcl flow/scan_swap.tcl tools/layout_settings.tcl
$(TOP)/floorplan.done: $(TOP)/floorplan.key $(TOP)/synth.done
	@echo "top: floorplan"
	$(call flow,kgre_top) do-floorplan > $(TOP)/2_floorplan.log 2>&1
	$(call report,kgre_top,2_floorplan,$(TOP_REPORT_ARGS))
	touch $@

$(TOP)/place.key: $(TOP)/floorplan.key FORCE
	@$(RECORD) $@ $(TOP)/floorplan.key flow/scan_stitch.tcl
$(TOP)/place.done: $(TOP)/place.key $(TOP)/floorplan.done
	@echo "top: placement"
	$(call flow,kgre_top) do-place > $(TOP)/3_place.log 2>&1
	$(call report,kgre_top,3_place,$(TOP_REPORT_ARGS))
	touch $@

# Clock tree, routing and finishing of a level
# $(call later_stages,LEVEL,FOLDER,REPORT_ARGS,CLOCK_INPUTS) gives each level
# the stages from the clock tree to the GDS, each with its record and report.
# CLOCK_INPUTS are the level's own clock tree scripts.
define later_stages
$(2)/cts.key: $(2)/place.key FORCE
	@$$(RECORD) $$@ $(2)/place.key flow/pre_cts.tcl flow/post_cts.tcl $(4)
$(2)/cts.done: $(2)/cts.key $(2)/place.done
	@echo "$(1): clock tree"
	$$(call flow,$(1)) do-cts > $(2)/4_cts.log 2>&1
	$$(call report,$(1),4_cts,$(3))
	touch $$@

$(2)/route.key: $(2)/cts.key FORCE
	@$$(RECORD) $$@ $(2)/cts.key flow/eco_repair.tcl
$(2)/route.done: $(2)/route.key $(2)/cts.done
	@echo "$(1): global and detailed routing, then repair on the routed wires"
	$$(call flow,$(1)) do-5_1_grt > $(2)/5_1_grt.log 2>&1
	$$(call flow,$(1)) do-5_2_route > $(2)/5_2_route.log 2>&1
	$$(call flow,$(1)) run RUN_SCRIPT=$(PROJECT)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=5_2_eco > $(2)/5_2_eco.log 2>&1
	grep '^worst slack' $(2)/5_2_eco.log
	cp $$(call results,$(1))/5_2_route.odb $$(call results,$(1))/5_2_route_before_eco.odb
	cp $$(call results,$(1))/5_2_route_eco.odb $$(call results,$(1))/5_2_route.odb
	$$(call flow,$(1)) do-5_3_fillcell do-5_route do-5_route.sdc > $(2)/5_route.log 2>&1
	$$(call report,$(1),5_route,$(3))
	touch $$@

$(2)/finish.key: $(2)/route.key FORCE
	@$$(RECORD) $$@ $(2)/route.key flow/final_report.tcl
$(2)/finish.done: $(2)/finish.key $(2)/route.done
	@echo "$(1): fill, final report and GDS"
	$$(call flow,$(1)) do-finish > $(2)/6_finish.log 2>&1
	$$(call flow,$(1)) do-gds > $(2)/6_gds.log 2>&1
	$$(call report,$(1),6_final,$(3))
	touch $$@
endef

.PHONY: cts-tile route-tile finish-tile cts-top route-top finish-top finish
$(eval $(call later_stages,kgre_tile,$(TILE),,flow/kgre_tile/clock_tree.tcl flow/clock_cells.tcl))
$(eval $(call later_stages,kgre_top,$(TOP),$(TOP_REPORT_ARGS),flow/kgre_top/clock_tree.tcl flow/clock_cells.tcl tools/clock_routing.tcl))
cts-tile: $(TILE)/cts.done
route-tile: $(TILE)/route.done
finish-tile: $(TILE)/finish.done
cts-top: $(TOP)/cts.done
route-top: $(TOP)/route.done
finish-top: $(TOP)/finish.done
finish: finish-tile finish-top

# Hand-off views
# The top's views come from its finished layout as the tile's do; the folder
# holds each level's GDS, LEF, Liberty of every corner, netlist, SPEF and the
# constraints of both modes. The functional constraints of the 1.10 GHz grade
# are its settings followed by the 1.06 GHz grade's file, in one file.
TOP_VIEWS := $(TOP)/views
HANDOFF := $(BUILD)/handoff
.PHONY: views-top handoff signoff
views-top: $(TOP)/views.done
$(TOP)/views.key: $(TOP)/finish.key FORCE
	@$(RECORD) $@ $(TOP)/finish.key flow/abstract.tcl constraints/kgre_top.views.sdc flow/lef_keep_out.py
$(TOP)/views.done: $(TOP)/views.key $(TOP)/finish.done
	@echo "top: timing views and abstract"
	$(call write_views,kgre_top,6_final,$(TOP_VIEWS))
	python3 $(PROJECT)/flow/lef_keep_out.py $(TOP_VIEWS)/kgre_top.lef $(call results,kgre_top)/6_final.def
	touch $@

handoff: $(TILE)/abstract.done $(TOP)/views.done
	@if [ "$(TILE_VIEW_STAGE)" != 6_final ]; then echo "handoff: the tile's views must come from 6_final"; exit 1; fi
	rm -rf $(HANDOFF)
	for level in kgre_tile kgre_top; do \
	  mkdir -p $(HANDOFF)/$$level && \
	  cp $(call results,$$level)/6_final.gds $(call results,$$level)/6_final.v $(call results,$$level)/6_final.spef \
	    $(HANDOFF)/$$level/ && \
	  cp $(PROJECT)/constraints/$$level.func.sdc $(PROJECT)/constraints/$$level.shift.sdc $(HANDOFF)/$$level/ && \
	  cat $(PROJECT)/constraints/$$level.grade_1g10.sdc $(PROJECT)/constraints/$$level.func.sdc \
	    > $(HANDOFF)/$$level/$$level.func_1g10.sdc && \
	  cp $(call reports,$$level)/scan_chains.txt $(HANDOFF)/$$level/ || exit 1; \
	done
	cp $(TILE_VIEWS)/kgre_tile.lef $(TILE_VIEWS)/kgre_tile_*.lib $(HANDOFF)/kgre_tile/
	cp $(TOP_VIEWS)/kgre_top.lef $(TOP_VIEWS)/kgre_top_*.lib $(HANDOFF)/kgre_top/
	@ls -l $(HANDOFF)/*

# Sign-off
# Both levels are built to GDS, the tile is signed off first and then the top,
# whose levels check reads the tile's run of the same speed grade. The two
# grades of a level run side by side. The project's own scripts follow, and
# those that depend on the period run again at the 1.10 GHz grade. Every step
# runs even after another has failed; only SIGNOFF PASS passes.
SIGNOFF_OUT := $(BUILD)/signoff
# SIGNOFF_ARGS=--record writes the run's figures into runs/signoff.csv.
SIGNOFF_ARGS ?=
# Sign-off's own jobs, which leave the layout's thread count alone
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF_STEP = CI_RECORD=$(SIGNOFF_OUT)/steps.txt $(PROJECT)/flow/ci_step.sh
OWN_CHECKS ?= scan-sim-tile scan-sim-top reset-x check-layout-tile check-layout-top check-ir check-power \
  flat-timing clock-tree-tile clock-tree-top read-views accumulate-slack
GRADE_CHECKS ?= check-ir check-power flat-timing clock-tree-tile clock-tree-top read-views accumulate-slack
SIGNOFF_GRADE = 1g10
.PHONY: signoff-kgre_tile signoff-kgre_top signoff-kgre_tile_1g10 signoff-kgre_top_1g10
signoff-kgre_tile signoff-kgre_top signoff-kgre_tile_1g10 signoff-kgre_top_1g10: signoff-%:
	@mkdir -p $(SIGNOFF_OUT)
	cd $(PROJECT) && signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$* $(SIGNOFF_ARGS) \
	  > $(SIGNOFF_OUT)/$*.log 2>&1; \
	tail -3 $(SIGNOFF_OUT)/$*.log; tail -1 $(SIGNOFF_OUT)/$*.log | grep -q 'SIGNOFF PASS'

signoff: handoff
	@mkdir -p $(SIGNOFF_OUT)
	@$(SIGNOFF_STEP) --begin
	@for level in kgre_tile kgre_top; do \
	  for config in $$level $${level}_$(SIGNOFF_GRADE); do \
	    $(SIGNOFF_STEP) signoff-$$config $(MAKE) --no-print-directory signoff-$$config & \
	  done; \
	  wait; \
	done
	@for step in $(OWN_CHECKS); do \
	  $(SIGNOFF_STEP) $$step $(MAKE) --no-print-directory $$step || true; \
	done
	@for step in $(GRADE_CHECKS); do \
	  $(SIGNOFF_STEP) $$step-$(SIGNOFF_GRADE) $(MAKE) --no-print-directory $$step GRADE=$(SIGNOFF_GRADE) || true; \
	done
	@$(SIGNOFF_STEP) --summary

# Continuous integration
# ci-flow builds the tile afresh in build/ci through placement at a pinned
# thread count and writes its views from the placement. Two lanes then run side
# by side. The tile's lane checks the placed tile, holds it to the floorplan and
# scan targets, proves it equal to the RTL and runs its early sign-off. The
# top's lane synthesizes and places the top with the tile's views from this
# build, holds it to the floorplan and scan targets and runs its early sign-off.
# Each lane runs its floorplan check on one thread beside its other steps, so it
# takes one thread more than CI_THREADS. Each check runs even after another has
# failed, and the summary fails the target. scripts/check.py runs the parts and
# the summary as steps of its own, so that their threads count with those of
# the benches.
CI_BUILD := $(PROJECT)/build/ci
CI_THREADS := 4
CI_MAKE = $(MAKE) --no-print-directory BUILD=$(CI_BUILD) THREADS=$(CI_THREADS) TILE_VIEW_STAGE=3_place
CI_STEP = CI_RECORD=$(CI_BUILD)/steps.txt $(PROJECT)/flow/ci_step.sh
OPENROAD ?= openroad
PYTHON_EXE ?= /opt/eda/bin/python3
PLACED_TOP = $(TOP)
PLACED_TOP_RESULTS = $(call results,kgre_top)
FLOOR_SETTINGS = TECH_LEF SC_LEF ADDITIONAL_LEFS MIN_ROUTING_LAYER MAX_ROUTING_LAYER DIE_AREA CORE_AREA \
  SLOW_LIB_FILES TILE_WIDTH TILE_HEIGHT CHANNEL_X CHANNEL_Y EDGE_MARGIN HUB_WIDTH KEEP_OUT
.PHONY: ci-flow-tile ci-flow-tile-checks ci-flow-top ci-flow-summary ci-tile-layouts ci-tile-checks \
  ci-tile-floorplan ci-tile-equivalence ci-tile-early ci-top-input ci-top-floorplan ci-top-early

ci-flow: ci-flow-tile
	@$(MAKE) --no-print-directory ci-flow-tile-checks > $(CI_BUILD)/tile-lane.log 2>&1 & lane=$$!; \
	$(MAKE) --no-print-directory ci-flow-top; \
	wait $$lane; \
	cat $(CI_BUILD)/tile-lane.log
	@$(MAKE) --no-print-directory ci-flow-summary

# Build the tile through placement and write its views
# A failure here stops the flow, because both lanes start from these results.
ci-flow-tile:
	@rm -rf $(CI_BUILD)
	@mkdir -p $(CI_BUILD)
	@$(CI_STEP) --begin
	@$(CI_STEP) synthesis --log $(CI_BUILD)/kgre_tile/synth/synth.log $(CI_MAKE) synth-tile
	@$(CI_STEP) floorplan --log $(CI_BUILD)/kgre_tile/2_floorplan.log $(CI_MAKE) floorplan-tile
	@$(CI_STEP) placement --log $(CI_BUILD)/kgre_tile/3_place.log $(CI_MAKE) place-tile
	@$(CI_STEP) tile-views $(CI_MAKE) abstract-tile

# Check the placed tile, with its floorplan check beside the other checks
# The floorplan check's output is held back until the lane ends, so that the
# two do not interleave.
ci-flow-tile-checks:
	@$(CI_STEP) tile-layouts $(CI_MAKE) ci-tile-layouts
	@$(CI_STEP) tile-floorplan $(CI_MAKE) ci-tile-floorplan > $(CI_BUILD)/tile-floorplan.log 2>&1 & check=$$!; \
	status=0; \
	$(CI_STEP) tile-checks $(CI_MAKE) ci-tile-checks || status=1; \
	$(CI_STEP) equivalence $(CI_MAKE) ci-tile-equivalence || status=1; \
	$(CI_STEP) tile-early $(CI_MAKE) ci-tile-early || status=1; \
	wait $$check || status=1; \
	cat $(CI_BUILD)/tile-floorplan.log; \
	exit $$status

# Place the top and check it, with its floorplan check beside its early sign-off
ci-flow-top:
	@$(CI_STEP) top-placement --log $(CI_BUILD)/kgre_top/3_place.log $(CI_MAKE) place-top
	@status=0; \
	$(CI_STEP) top-input $(CI_MAKE) ci-top-input || status=1; \
	$(CI_STEP) top-floorplan $(CI_MAKE) ci-top-floorplan > $(CI_BUILD)/top-floorplan.log 2>&1 & check=$$!; \
	$(CI_STEP) top-early $(CI_MAKE) ci-top-early || status=1; \
	wait $$check || status=1; \
	cat $(CI_BUILD)/top-floorplan.log; \
	exit $$status

# Print every step's verdict and time
ci-flow-summary:
	@$(CI_STEP) --summary

# $(call write_def,LEVEL,ODB,DEF) writes a saved layout as DEF
write_def = $(call flow,$(1)) run RUN_SCRIPT=$(PROJECT)/flow/write_def.tcl DEF_SOURCE=$(2) DEF_FILE=$(3) \
  RUN_LOG_NAME_STEM=def_$(basename $(notdir $(3))) > $(basename $(3))_def.log 2>&1 \
  || { tail -20 $(basename $(3))_def.log; exit 1; }

# $(call settings,LEVEL) writes the flow's settings that the floorplan check reads
settings = $(call flow,$(1)) $(addprefix print-,$(FLOOR_SETTINGS)) > $(BUILD)/$(1)/settings.txt

# Write the tile's floorplan and placement as DEF, and its settings beside them
ci-tile-layouts:
	@echo "tile: floorplan and placement as DEF, and the flow's settings"
	@$(call settings,kgre_tile) & settings=$$!; \
	status=0; \
	( $(call write_def,kgre_tile,$(call results,kgre_tile)/2_floorplan.odb,$(TILE)/2_floorplan.def) ) || status=1; \
	( $(call write_def,kgre_tile,$(call results,kgre_tile)/3_place.odb,$(TILE)/3_place.def) ) || status=1; \
	wait $$settings || status=1; \
	exit $$status

# Check the placed tile in each mode, then the logs for constraints that matched nothing
# The logs are the placement stages' and the checks' own sessions.
ci-tile-checks:
	@status=0; \
	for mode in func shift; do \
	  echo "tile checks in $$mode mode"; \
	  $(call flow,kgre_tile) run RUN_SCRIPT=$(PROJECT)/flow/check_placed.tcl CHECK_DB=$(call results,kgre_tile)/3_place.odb \
	    CHECK_SDC=$(PROJECT)/constraints/kgre_tile.$$mode.sdc CHECK_DIR=$(TILE)/checks_$$mode \
	    RUN_LOG_NAME_STEM=check_$$mode > $(TILE)/check_$$mode.log 2>&1 || status=1; \
	  grep -E '^(check:|Error)' $(TILE)/check_$$mode.log; \
	done; \
	logs="$(TILE)/check_func.log $(TILE)/check_shift.log $(wildcard $(TILE)/logs/asap7/kgre_tile/base/[23]_*.log)"; \
	if grep -n -i -E 'not found|STA-0[0-9]{3}' $$logs; then \
	  echo "tile checks: the lines above name constraints or objects that were not found"; \
	  status=1; \
	else \
	  echo "tile checks: no constraint or object went unfound in $$(echo $$logs | wc -w) logs"; \
	fi; \
	exit $$status

# Hold the placed tile to the floorplan and scan targets
ci-tile-floorplan:
	@$(OPENROAD) -python -no_splash -exit $(PROJECT)/flow/check_floorplan.py --level tile \
	  --settings $(TILE)/settings.txt --floorplan $(TILE)/2_floorplan.def --placed $(TILE)/3_place.def \
	  > $(TILE)/check_floorplan.log 2>&1; \
	status=$$?; grep -v -E '^\[INFO|ORD-0039' $(TILE)/check_floorplan.log; exit $$status

# Prove the placed tile equal to the RTL
ci-tile-equivalence:
	@$(call flow,kgre_tile) run RUN_SCRIPT=$(PROJECT)/flow/equiv_netlist.tcl NETLIST_FILE=$(TILE)/kgre_tile_equiv.v \
	  RUN_LOG_NAME_STEM=equiv_netlist > $(TILE)/equiv_netlist.log 2>&1 || { tail -20 $(TILE)/equiv_netlist.log; exit 1; }
	@grep '^netlist:' $(TILE)/equiv_netlist.log
	@$(call prove,kgre_tile,$(TILE)/kgre_tile_equiv.v,$(TILE)/synth/stages,$(TILE)/equiv,core_clk,\
	  $(shell sed -n 's/^SLOW_LIB_FILES: //p' $(TILE)/settings.txt))

# Run the tile's early sign-off on its placement
ci-tile-early:
	cd $(PROJECT) && signoff run signoff/kgre_tile.toml -j $(THREADS) --out $(CI_BUILD)/signoff/kgre_tile.early \
	  --early $(TILE)/3_place.def

# Take the top's last placement, or synthesize it here
# A placement counts only when make place-top finished it, after its floorplan.
# The settings are written beside the DEF files or the synthesis.
ci-top-input:
	@mkdir -p $(TOP)
	@$(call settings,kgre_top) & settings=$$!; \
	status=0; \
	if [ -f $(PLACED_TOP)/place.done ] && [ $(PLACED_TOP)/place.done -nt $(PLACED_TOP_RESULTS)/3_place.odb ] \
	    && [ $(PLACED_TOP_RESULTS)/3_place.odb -nt $(PLACED_TOP_RESULTS)/2_floorplan.odb ]; then \
	  echo "top: the placement that make place-top finished at $$(date -r $(PLACED_TOP)/place.done '+%F %T')"; \
	  ( $(call write_def,kgre_top,$(PLACED_TOP_RESULTS)/2_floorplan.odb,$(TOP)/2_floorplan.def) ) || status=1; \
	  ( $(call write_def,kgre_top,$(PLACED_TOP_RESULTS)/3_place.odb,$(TOP)/3_place.def) ) || status=1; \
	else \
	  echo "top: no finished placement in $(PLACED_TOP), so the top is synthesized here with this tile's views"; \
	  ( $(call synthesize,kgre_top,$(PROJECT)/constraints/kgre_top.flow.sdc,$(TOP)/synth,kgre_tile,$(TILE_VIEWS)/kgre_tile_slow.lib) ) \
	    && echo "top: synthesized into $(TOP)/synth/kgre_top.v" || status=1; \
	fi; \
	wait $$settings || status=1; \
	exit $$status

# Hold the placed top to the floorplan and scan targets
ci-top-floorplan:
	@if [ ! -f $(TOP)/3_place.def ]; then \
	  echo "top: FAIL, no placement, so its floorplan cannot be checked"; \
	  exit 1; \
	fi; \
	$(OPENROAD) -python -no_splash -exit $(PROJECT)/flow/check_floorplan.py --level top \
	  --settings $(TOP)/settings.txt --floorplan $(TOP)/2_floorplan.def --placed $(TOP)/3_place.def \
	  --spec $(PROJECT)/doc/spec.rst > $(TOP)/check_floorplan.log 2>&1; \
	status=$$?; grep -v -E '^\[INFO|ORD-0039' $(TOP)/check_floorplan.log; exit $$status

# Run the top's early sign-off on its placement or netlist, with this tile's views
ci-top-early:
	@input=$(TOP)/3_place.def; \
	if [ ! -f $$input ]; then input=$(TOP)/synth/kgre_top.v; fi; \
	echo "top: early sign-off on $$input"; \
	cd $(PROJECT) && signoff run signoff/kgre_top.toml -j $(THREADS) -D tile_views=$(TILE_VIEWS) \
	  --out $(CI_BUILD)/signoff/kgre_top.early --early $$input

FORCE:

# Continuous integration
.PHONY: check
check:
	python3 scripts/check.py

# Layout picture of the finished top
.PHONY: picture
picture: $(TOP)/finish.done
	$(PYTHON_EXE) flow/layout_picture.py $(call results,kgre_top)/6_final.def doc/layout_top.png \
	  --lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef --lef $(TILE_VIEWS)/kgre_tile.lef

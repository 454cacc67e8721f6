# Kenema-GRE build

PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := $(PROJECT)/build
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

include $(PROJECT)/tools/tools.mk

.PHONY: place synth-tile floorplan-tile place-tile abstract-tile synth-top floorplan-top place-top FORCE
place: place-tile place-top

# Stage records
# A stage runs again only when the content of its inputs changes. Each stage
# has a record of its inputs' hashes, rewritten only when one changes, and the
# record of the stage before it is one of those inputs. The stage reports are
# read from the saved databases and are no inputs.
RECORD = python3 $(PROJECT)/flow/record_inputs.py

# RTL files of each level, found by the module names that each file mentions
level_rtl = $(shell python3 $(PROJECT)/flow/rtl_files.py $(PROJECT)/rtl $(1))

# Flow of one level
# $(call flow,LEVEL) runs the flow's make in build/LEVEL.
flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1) \
  NUM_CORES=$(THREADS) $(ORFS_TOOLS)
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

# Tile
TILE := $(BUILD)/kgre_tile
TILE_VIEWS := $(TILE)/abstract
synth-tile: $(TILE)/synth.done
floorplan-tile: $(TILE)/floorplan.done
place-tile: $(TILE)/place.done
abstract-tile: $(TILE)/abstract.done

$(TILE)/synth.key: FORCE
	@$(RECORD) $@ $(call level_rtl,kgre_tile) constraints/kgre_tile.flow.sdc tools/synth.tcl tools/tools.mk \
	  THREADS=$(THREADS)
$(TILE)/synth.done: $(TILE)/synth.key
	@echo "tile: synthesis"
	$(call synthesize,kgre_tile,$(PROJECT)/constraints/kgre_tile.flow.sdc,$(TILE)/synth,,)
	$(call netlist,kgre_tile)
	$(call flow,kgre_tile) do-1_synth > $(TILE)/1_synth.log 2>&1
	$(call report,kgre_tile,1_synth)
	touch $@

$(TILE)/floorplan.key: $(TILE)/synth.key FORCE
	@$(RECORD) $@ $(TILE)/synth.key flow/kgre_tile/config.mk flow/kgre_tile/pins.tcl \
	  flow/kgre_tile/pdn.tcl flow/scan_swap.tcl
$(TILE)/floorplan.done: $(TILE)/floorplan.key $(TILE)/synth.done
	@echo "tile: floorplan"
	$(call flow,kgre_tile) do-floorplan > $(TILE)/2_floorplan.log 2>&1
	$(call report,kgre_tile,2_floorplan)
	touch $@

$(TILE)/place.key: $(TILE)/floorplan.key FORCE
	@$(RECORD) $@ $(TILE)/floorplan.key
$(TILE)/place.done: $(TILE)/place.key $(TILE)/floorplan.done
	@echo "tile: placement"
	$(call flow,kgre_tile) do-place > $(TILE)/3_place.log 2>&1
	$(call report,kgre_tile,3_place)
	touch $@

# Write one timing view a session, then the abstract
$(TILE)/abstract.key: $(TILE)/place.key FORCE
	@$(RECORD) $@ $(TILE)/place.key flow/abstract.tcl constraints/kgre_tile.views.sdc
$(TILE)/abstract.done: $(TILE)/abstract.key $(TILE)/place.done
	@echo "tile: timing views and abstract"
	for corner in slow typical fast; do \
	  $(call flow,kgre_tile) run RUN_SCRIPT=$(PROJECT)/flow/abstract.tcl CORNERS=$$corner \
	    ABSTRACT_SOURCE=3_place ABSTRACT_DIR=$(TILE_VIEWS) \
	    VIEWS_SDC_FILE=$(PROJECT)/constraints/kgre_tile.views.sdc \
	    RUN_LOG_NAME_STEM=abstract_$$corner > $(TILE)/abstract_$$corner.log 2>&1 || exit 1; \
	done
	touch $@

# Top
TOP := $(BUILD)/kgre_top
synth-top: $(TOP)/synth.done
floorplan-top: $(TOP)/floorplan.done
place-top: $(TOP)/place.done
TOP_REPORT_ARGS = HUB_BOX_FILE=$(TOP)/hub_box.txt

$(TOP)/synth.key: $(TILE)/abstract.key FORCE
	@$(RECORD) $@ $(call level_rtl,kgre_top) $(TILE)/abstract.key constraints/kgre_top.flow.sdc tools/synth.tcl \
	  tools/tools.mk THREADS=$(THREADS)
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
	  flow/kgre_top/pdn.tcl flow/scan_swap.tcl
$(TOP)/floorplan.done: $(TOP)/floorplan.key $(TOP)/synth.done
	@echo "top: floorplan"
	$(call flow,kgre_top) do-floorplan > $(TOP)/2_floorplan.log 2>&1
	$(call report,kgre_top,2_floorplan,$(TOP_REPORT_ARGS))
	touch $@

$(TOP)/place.key: $(TOP)/floorplan.key FORCE
	@$(RECORD) $@ $(TOP)/floorplan.key
$(TOP)/place.done: $(TOP)/place.key $(TOP)/floorplan.done
	@echo "top: placement"
	$(call flow,kgre_top) do-place > $(TOP)/3_place.log 2>&1
	$(call report,kgre_top,3_place,$(TOP_REPORT_ARGS))
	touch $@

FORCE:

# Continuous integration
.PHONY: check
check:
	python3 scripts/check.py

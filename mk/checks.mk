# Checks of the finished layouts

# Inputs, which a run may point elsewhere
LAYOUT_CHECKS := $(BUILD)/layout_checks
CHECK_TILE_DEF ?= $(BUILD)/kgre_tile/results/asap7/kgre_tile/base/6_final.def
CHECK_TOP_DEF ?= $(BUILD)/kgre_top/results/asap7/kgre_top/base/6_final.def
CHECK_TOP_GDS ?= $(BUILD)/kgre_top/results/asap7/kgre_top/base/6_final.gds
CHECK_HUB_BOX ?= $(BUILD)/kgre_top/hub_box.txt
CHECK_IR_TILE_REPORT ?= $(BUILD)/signoff/kgre_tile$(grade_suffix)/report.json
CHECK_IR_TOP_REPORT ?= $(BUILD)/signoff/kgre_top$(grade_suffix)/report.json
CHECK_KLAYOUT_TECH ?= $(PLATFORM_DIR)/KLayout/asap7.lyt
CHECK_SETTINGS = TECH_LEF SC_LEF ADDITIONAL_LEFS DIE_AREA CORE_AREA TILE_WIDTH TILE_HEIGHT CHANNEL_X CHANNEL_Y \
  EDGE_MARGIN HUB_WIDTH KEEP_OUT

.PHONY: check-layout-tile check-layout-top check-ir check-power

# $(call check_settings,LEVEL) writes the flow's settings of a level into this folder
# The flow's make runs with its work folder here, so the level's own build folder is only read.
check_settings = mkdir -p $(LAYOUT_CHECKS) && $(call flow,$(1)) WORK_HOME=$(LAYOUT_CHECKS)/$(1) \
  $(addprefix print-,$(CHECK_SETTINGS)) > $(LAYOUT_CHECKS)/$(1).settings.txt

# $(call check_final,LEVEL,DEF,OPTIONS) holds a finished level to the layout targets
check_final = $(OPENROAD) -python -no_splash -exit $(PROJECT)/flow/check_floorplan.py --level $(1) \
  --settings $(LAYOUT_CHECKS)/kgre_$(1).settings.txt --final $(2) $(3) > $(LAYOUT_CHECKS)/$(1)_layout.log 2>&1; \
  status=$$?; grep -v -E '^\[INFO|ORD-0039' $(LAYOUT_CHECKS)/$(1)_layout.log; exit $$status

# Tile: utilization and SLVT share
check-layout-tile:
	@$(call check_settings,kgre_tile)
	@$(call check_final,tile,$(CHECK_TILE_DEF),)

# Top: utilization, SLVT share, channels and the keep-out, from the DEF and then
# from the merged GDS; both run before the target fails
check-layout-top:
	@$(call check_settings,kgre_top)
	@status=0; \
	( $(call check_final,top,$(CHECK_TOP_DEF),--hub-box $(CHECK_HUB_BOX)) ) || status=1; \
	$(PYTHON_EXE) $(PROJECT)/flow/check_keep_out.py --gds $(CHECK_TOP_GDS) --def $(CHECK_TOP_DEF) \
	  --technology $(CHECK_KLAYOUT_TECH) --included kgre_tile > $(LAYOUT_CHECKS)/top_gds.log 2>&1 || status=1; \
	cat $(LAYOUT_CHECKS)/top_gds.log; \
	exit $$status

# Static drop of both levels per rail, and the SRAMs' power, at the speed grade
# that GRADE names (mk/timing.mk)
check-ir:
	@mkdir -p $(LAYOUT_CHECKS)
	@python3 $(PROJECT)/flow/check_ir.py --tile-report $(CHECK_IR_TILE_REPORT) --top-report $(CHECK_IR_TOP_REPORT) \
	  --tile-config $(PROJECT)/signoff/kgre_tile$(grade_suffix).toml \
	  --top-config $(PROJECT)/signoff/kgre_top$(grade_suffix).toml $(if $(GRADE),--grade $(GRADE)) \
	  > $(LAYOUT_CHECKS)/ir$(grade_suffix).log 2>&1; \
	status=$$?; cat $(LAYOUT_CHECKS)/ir$(grade_suffix).log; exit $$status

# Power of the top's own cells against their budget at the speed grade that
# GRADE names, from the same runs as check-ir
check-power:
	@mkdir -p $(LAYOUT_CHECKS)
	@python3 $(PROJECT)/flow/check_power.py --top-report $(CHECK_IR_TOP_REPORT) --tile-report $(CHECK_IR_TILE_REPORT) \
	  $(if $(GRADE),--grade $(GRADE)) > $(LAYOUT_CHECKS)/power$(grade_suffix).log 2>&1; \
	status=$$?; cat $(LAYOUT_CHECKS)/power$(grade_suffix).log; exit $$status

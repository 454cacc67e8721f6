# Measurements of finished layouts for power recovery

# Inputs and results
# MEASURE_BUILD holds the level's layouts and sign-off folders, which are
# only read; everything measured goes into MEASURE_OUT.
MEASURE_BUILD ?= $(BUILD)
MEASURE_OUT ?= $(BUILD)/measure
measure_final = $(MEASURE_BUILD)/$(1)/results/asap7/$(1)/base/6_final
measure_signoff = $(MEASURE_BUILD)/signoff/$(1)

.PHONY: measure-power measure-roles measure-clock-nets hold-margin-tile hold-margin-top hold-margin-report

# Views of the cells, SRAMs and the tile
MEASURE_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef) $(MEASURE_BUILD)/kgre_tile/abstract/kgre_tile.lef
measure_args = $(addprefix --lef ,$(MEASURE_LEFS)) --netlist $(call measure_final,$(1)).v \
  --clock core_clk $(if $(filter kgre_top,$(1)),--clock fab_clk)

# Power by group from each sign-off run's table of instances
# The top adds each tile at its own run's power at the same grade and each
# SRAM at the 2 mW that its sign-off configuration gives it.
measure-power:
	@mkdir -p $(MEASURE_OUT)
	@status=0; for grade in "" _1g10; do \
	  for level in kgre_tile kgre_top; do \
	    echo "power of $$level$$grade"; \
	    python3 $(PROJECT)/scripts/power_groups.py $$(if [ $$level = kgre_top ]; then echo "$(call measure_args,kgre_top)"; \
	      else echo "$(call measure_args,kgre_tile)"; fi) \
	      --instances $(call measure_signoff,$$level$$grade)/power/instances.tsv \
	      --report $(call measure_signoff,$$level$$grade)/report.json \
	      --tile-report $(call measure_signoff,kgre_tile$$grade)/report.json --sram-mw 2 \
	      --csv $(MEASURE_OUT)/power_$$level$$grade.csv > $(MEASURE_OUT)/power_$$level$$grade.txt || status=1; \
	    cat $(MEASURE_OUT)/power_$$level$$grade.txt; \
	  done; \
	done; exit $$status

# Cells and area by role, and the paths of the hold buffers
measure-roles:
	@mkdir -p $(MEASURE_OUT)
	@status=0; for level in kgre_tile kgre_top; do \
	  echo "roles of $$level"; \
	  python3 $(PROJECT)/scripts/cell_roles.py $$(if [ $$level = kgre_top ]; then echo "$(call measure_args,kgre_top)"; \
	    else echo "$(call measure_args,kgre_tile)"; fi) \
	    --instances $(call measure_signoff,$$level)/power/instances.tsv --csv $(MEASURE_OUT)/hold_chains_$$level.csv \
	    > $(MEASURE_OUT)/roles_$$level.txt || status=1; \
	  cat $(MEASURE_OUT)/roles_$$level.txt; \
	done; exit $$status

# Clock tree levels, wire and the switching power of the clock nets at TT
# The wire capacitance and the activity are the sign-off run's own.
measure-clock-nets: $(MEASURE_OUT)/libs_kgre_top.txt
	@status=0; for level in kgre_tile kgre_top; do \
	  echo "clock nets of $$level"; \
	  python3 $(PROJECT)/scripts/clock_trees.py $$(if [ $$level = kgre_top ]; then echo "$(call measure_args,kgre_top)"; \
	    else echo "$(call measure_args,kgre_tile)"; fi) \
	    --def $(MEASURE_BUILD)/$$level/results/asap7/$$level/base/6_final.def \
	    --spef $(call measure_signoff,$$level)/parasitics/TT.spef --activity $(call measure_signoff,$$level)/activity/activity.tcl \
	    $$(sed -n 's/^TYPICAL_LIB_FILES://p' $(MEASURE_OUT)/libs_kgre_top.txt | xargs -n1 echo --liberty) \
	    > $(MEASURE_OUT)/clock_nets_$$level.txt || status=1; \
	  cat $(MEASURE_OUT)/clock_nets_$$level.txt; \
	done; exit $$status

# Sign-off less flow hold slack per endpoint
hold-margin-report:
	@status=0; for level in kgre_tile kgre_top; do \
	  for mode in func shift; do \
	    echo "hold margin of $$level in $$mode mode"; \
	    python3 $(PROJECT)/scripts/hold_margin.py --flow $(MEASURE_OUT)/hold_$$level/$${mode}_flow.tsv \
	      --signoff $(MEASURE_OUT)/hold_$$level/$${mode}_signoff.tsv > $(MEASURE_OUT)/hold_margin_$${level}_$$mode.txt || status=1; \
	    cat $(MEASURE_OUT)/hold_margin_$${level}_$$mode.txt; \
	  done; \
	done; exit $$status

# Hold slack per endpoint on the flow's and the sign-off's extraction
# $(call hold_margin,LEVEL) times the fast corner in both modes, once with the
# layout's own parasitics and once with the sign-off run's, one session at a time.
hold_out = $(MEASURE_OUT)/hold_$(1)
hold_margin = rm -rf $(hold_out) && mkdir -p $(hold_out) && status=0; \
  for mode in func shift; do \
    sdc="$(strip $(call mode_sdc,$(1),func))"; \
    if [ $$mode = shift ]; then sdc="$(strip $(call mode_sdc,$(1),shift))"; fi; \
    for source in flow signoff; do \
      spef=$(call measure_final,$(1)).spef; \
      if [ $$source = signoff ]; then spef=$(call measure_signoff,$(1))/parasitics/FF.spef; fi; \
      $(TIMING_RUN) --label "hold $(1) $$mode $$source" --script $(PROJECT)/flow/hold_endpoints.tcl \
        --corner fast --libs-file $(MEASURE_OUT)/libs_$(1).txt \
        --require $(call measure_final,$(1)).odb --require $$spef $$(for file in $$sdc; do echo "--require $$file"; done) \
        --env TIMING_ODB=$(call measure_final,$(1)).odb --env TIMING_SPEF=$$spef --env TIMING_MODE=$$mode \
        --env "TIMING_SDC=$$sdc" --env TIMING_OUT=$(hold_out) --env HOLD_NAME=$${mode}_$$source \
        --log $(hold_out)/$${mode}_$$source.log --figures $(hold_out)/$${mode}_$$source.txt || status=1; \
    done; \
  done; \
  exit $$status

# Liberty files of each level, read from the flow's settings
$(MEASURE_OUT)/libs_%.txt: FORCE
	@mkdir -p $(@D)
	@$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT)/flow/$*/config.mk \
	  WORK_HOME=$(MEASURE_OUT)/flow TILE_VIEWS=$(MEASURE_BUILD)/kgre_tile/abstract \
	  print-SLOW_LIB_FILES print-FAST_LIB_FILES print-TYPICAL_LIB_FILES > $@

hold-margin-tile: $(MEASURE_OUT)/libs_kgre_tile.txt
	@$(call hold_margin,kgre_tile)
hold-margin-top: $(MEASURE_OUT)/libs_kgre_top.txt
	@$(call hold_margin,kgre_top)

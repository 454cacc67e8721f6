# Timing checks of the finished layouts

# Locations of the inputs and results
TIMING_BUILD ?= $(PROJECT)/build/timing_checks
TIMING_CONSTRAINTS ?= $(PROJECT)/constraints
TIMING_TILE_FINAL ?= $(PROJECT)/build/kgre_tile/results/asap7/kgre_tile/base/6_final
TIMING_TOP_FINAL ?= $(PROJECT)/build/kgre_top/results/asap7/kgre_top/base/6_final
TIMING_TILE_VIEWS ?= $(PROJECT)/build/kgre_tile/abstract

# Netlists and parasitics of flat timing
# A SPEF path may hold CORNER, which stands for the sign-off's name of the
# session's corner, so that each corner can read its own extraction.
TIMING_TOP_NETLIST ?= $(TIMING_TOP_FINAL).v
TIMING_TOP_SPEF ?= $(TIMING_TOP_FINAL).spef
TIMING_TILE_NETLIST ?= $(TIMING_TILE_FINAL).v
TIMING_TILE_SPEF ?= $(TIMING_TILE_FINAL).spef
TIMING_CORNER_NAME_slow = SS
TIMING_CORNER_NAME_fast = FF
flat_spef = $(subst CORNER,$(TIMING_CORNER_NAME_$(2)),$(1))

# Speed grade
# GRADE names a speed grade other than the specification's 1.06 GHz, such as
# 1g10. Its settings file is read before a level's functional constraints, and
# its results go into folders and reports of its own.
GRADE ?=
grade_suffix = $(if $(GRADE),_$(GRADE))
# $(call mode_sdc,LEVEL,MODE) lists the constraint files of a mode, in order
mode_sdc = $(if $(and $(GRADE),$(filter func,$(2))),$(TIMING_CONSTRAINTS)/$(1).grade_$(GRADE).sdc) \
  $(TIMING_CONSTRAINTS)/$(1).$(2).sdc
SIGNOFF_TOP_REPORT ?= $(PROJECT)/build/signoff/kgre_top$(grade_suffix)/report.json
TIMING_RUN = python3 $(PROJECT)/scripts/timing_checks.py session --session '$(TIMING_SESSION)'

.PHONY: flat-timing flat-timing-sessions clock-tree-tile clock-tree-top accumulate-slack

# Liberty files of each level at every corner, as the flow reads them
$(TIMING_BUILD)/libs_%.txt: FORCE
	@mkdir -p $(@D)
	@$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT)/flow/$*/config.mk \
	  WORK_HOME=$(TIMING_BUILD)/flow TILE_VIEWS=$(TIMING_TILE_VIEWS) \
	  print-SLOW_LIB_FILES print-FAST_LIB_FILES print-TYPICAL_LIB_FILES > $@

# Flat timing of the top with every tile copy's netlist and parasitics
# $(call flat_session,CORNER,CHECKS) times one corner in the functional mode.
# A session holds the whole die, so the corners run one after another.
FLAT := $(TIMING_BUILD)/flat$(grade_suffix)
flat_session = $(TIMING_RUN) --label "flat $(1)" --script $(PROJECT)/flow/flat_timing.tcl --corner $(1) \
  --libs-file $(TIMING_BUILD)/libs_kgre_top.txt --leave-out '$(TIMING_TILE_VIEWS)/*' \
  --require $(TIMING_TOP_NETLIST) --require $(call flat_spef,$(TIMING_TOP_SPEF),$(1)) \
  --require $(TIMING_TILE_NETLIST) --require $(call flat_spef,$(TIMING_TILE_SPEF),$(1)) \
  $(addprefix --require ,$(call mode_sdc,kgre_top,func)) \
  --env TOP_NAME=kgre_top --env TILE_NAME=kgre_tile \
  --env TOP_NETLIST=$(TIMING_TOP_NETLIST) --env TOP_SPEF=$(call flat_spef,$(TIMING_TOP_SPEF),$(1)) \
  --env TILE_NETLIST=$(TIMING_TILE_NETLIST) --env TILE_SPEF=$(call flat_spef,$(TIMING_TILE_SPEF),$(1)) \
  --env 'TIMING_SDC=$(strip $(call mode_sdc,kgre_top,func))' --env 'TIMING_CHECKS=$(2)' \
  --env TIMING_OUT=$(FLAT) --log $(FLAT)/$(1).log --figures $(FLAT)/$(1).txt

# The two corners' sessions, which fail on a missed slack or an unread wire
flat_sessions = status=0; { rm -rf $(FLAT) && mkdir -p $(FLAT); } || status=1; \
  $(call flat_session,slow,setup hold) || status=1; \
  $(call flat_session,fast,hold) || status=1

# flat-timing-sessions times the die alone. It needs no sign-off report, so
# the sign-off run's fault on flat timing runs it while its report is unwritten.
flat-timing-sessions: $(TIMING_BUILD)/libs_kgre_top.txt
	@$(flat_sessions); \
	if [ $$status -ne 0 ]; then echo "flat-timing-sessions$(grade_suffix): FAIL"; else echo "flat-timing-sessions$(grade_suffix): PASS"; fi; \
	exit $$status

# flat-timing also compares the flat figures with the top's sign-off report.
flat-timing: $(TIMING_BUILD)/libs_kgre_top.txt
	@$(flat_sessions); \
	python3 $(PROJECT)/scripts/timing_checks.py compare --flat $(FLAT)/slow.txt --flat $(FLAT)/fast.txt \
	  --report $(SIGNOFF_TOP_REPORT) --layout $(TIMING_TOP_FINAL).v --layout $(TIMING_TILE_FINAL).v || status=1; \
	if [ $$status -ne 0 ]; then echo "flat-timing$(grade_suffix): FAIL"; else echo "flat-timing$(grade_suffix): PASS"; fi; \
	exit $$status

# Clock tree of one level at every corner and mode
# $(call clock_tree,LEVEL,CORNERS) measures insertion, skew and slew.
clock_out = $(TIMING_BUILD)/clock_$(1)$(grade_suffix)
clock_tree = rm -rf $(clock_out) && mkdir -p $(clock_out) && status=0; \
  for corner in $(2); do \
    for mode in func shift; do \
      if [ $$mode = func ]; then sdc="$(strip $(call mode_sdc,$(1),func))"; \
      else sdc="$(strip $(call mode_sdc,$(1),shift))"; fi; \
      $(TIMING_RUN) --label "$(1)$(grade_suffix) $$mode $$corner" --script $(PROJECT)/flow/clock_tree.tcl \
        --corner $$corner --libs-file $(TIMING_BUILD)/libs_$(1).txt \
        --require $(3).odb --require $(3).spef $$(for file in $$sdc; do echo "--require $$file"; done) \
        --env TIMING_ODB=$(3).odb --env TIMING_SPEF=$(3).spef --env TIMING_MODE=$$mode \
        --env "TIMING_SDC=$$sdc" --env TIMING_OUT=$(clock_out) \
        --log $(clock_out)/$${mode}_$$corner.log \
        --figures $(clock_out)/$${mode}_$$corner.txt || status=1; \
    done; \
  done; \
  if [ $$status -ne 0 ]; then echo "clock-tree $(1)$(grade_suffix): FAIL"; \
  else echo "clock-tree $(1)$(grade_suffix): PASS"; fi; \
  exit $$status

clock-tree-tile: $(TIMING_BUILD)/libs_kgre_tile.txt
	@$(call clock_tree,kgre_tile,slow fast typical,$(TIMING_TILE_FINAL))

# The top reads the tile's views, so its typical corner needs the typical one
TOP_CLOCK_CORNERS = slow fast $(if $(wildcard $(TIMING_TILE_VIEWS)/kgre_tile_typical.lib),typical)
clock-tree-top: $(TIMING_BUILD)/libs_kgre_top.txt
	@$(if $(filter typical,$(TOP_CLOCK_CORNERS)),,echo "kgre_top: no typical view of the tile, so the typical corner is left out";)
	@$(call clock_tree,kgre_top,$(TOP_CLOCK_CORNERS),$(TIMING_TOP_FINAL))

# Accumulator loop of the multiply-accumulate cell in the finished tile
ACCUMULATE := $(TIMING_BUILD)/accumulate$(grade_suffix)
accumulate-slack: $(TIMING_BUILD)/libs_kgre_tile.txt
	@rm -rf $(ACCUMULATE)
	@status=0; \
	$(TIMING_RUN) --label "accumulate$(grade_suffix) slow" --script $(PROJECT)/flow/accumulate_slack.tcl --corner slow \
	  --libs-file $(TIMING_BUILD)/libs_kgre_tile.txt \
	  --require $(TIMING_TILE_FINAL).odb --require $(TIMING_TILE_FINAL).spef \
	  $(addprefix --require ,$(call mode_sdc,kgre_tile,func)) \
	  --env TIMING_ODB=$(TIMING_TILE_FINAL).odb --env TIMING_SPEF=$(TIMING_TILE_FINAL).spef \
	  --env 'TIMING_SDC=$(strip $(call mode_sdc,kgre_tile,func))' --env TIMING_OUT=$(ACCUMULATE) \
	  --env 'ACCUMULATOR_PATTERN=u_cmac\.acc_(re|im)\[[0-9]+\].*' --env ACCUMULATOR_BITS=72 \
	  --log $(ACCUMULATE)/slow.log --figures $(ACCUMULATE)/slow.txt || status=1; \
	if [ $$status -ne 0 ]; then echo "accumulate-slack$(grade_suffix): FAIL"; \
	else echo "accumulate-slack$(grade_suffix): PASS"; fi; \
	exit $$status

# Every failing endpoint of a finished level at the slow and fast corners, by class
# $(call failing_paths,LEVEL,FINAL) lists them in folders of the grade's own.
.PHONY: failing-paths-tile failing-paths-top
failing_out = $(TIMING_BUILD)/failing_$(1)$(grade_suffix)
failing_paths = rm -rf $(failing_out) && mkdir -p $(failing_out) && status=0; \
  for corner in slow fast; do \
    $(TIMING_RUN) --label "failing $(1)$(grade_suffix) $$corner" --script $(PROJECT)/flow/failing_paths.tcl \
      --corner $$corner --libs-file $(TIMING_BUILD)/libs_$(1).txt \
      --require $(2).odb --require $(2).spef $(addprefix --require ,$(call mode_sdc,$(1),func)) \
      --env TIMING_ODB=$(2).odb --env TIMING_SPEF=$(2).spef \
      --env 'TIMING_SDC=$(strip $(call mode_sdc,$(1),func))' --env TIMING_OUT=$(failing_out) \
      --log $(failing_out)/$$corner.log --figures $(failing_out)/$$corner.txt || status=1; \
  done; \
  python3 $(PROJECT)/scripts/path_classes.py $(failing_out)/setup_slow.txt $(failing_out)/hold_slow.txt \
    $(failing_out)/hold_fast.txt || status=1; \
  exit $$status
failing-paths-tile: $(TIMING_BUILD)/libs_kgre_tile.txt
	@$(call failing_paths,kgre_tile,$(TIMING_TILE_FINAL))
failing-paths-top: $(TIMING_BUILD)/libs_kgre_top.txt
	@$(call failing_paths,kgre_top,$(TIMING_TOP_FINAL))

# Read-back of the hand-off views

# Inputs, which a run may point elsewhere
READBACK_VIEWS ?= $(BUILD)/handoff/kgre_top
READBACK_CLOCKS ?= $(TIMING_BUILD)/clock_kgre_top$(grade_suffix)
READBACK_OUT ?= $(BUILD)/read_views$(grade_suffix)
# Period of the core clock at the speed grade (GRADE): the first setting of
# core_period in the top's functional constraints, in the order they are read,
# since the functional file sets it only where the grade's file has not
READBACK_CORE_PERIOD ?= $(firstword $(shell awk '$$1 == "set" && $$2 == "core_period" { print $$3 }' \
  $(call mode_sdc,kgre_top,func)))
READBACK_WRAPPER = $(PROJECT)/scripts/kgre_top_wrapper.v
READBACK_CORNERS = slow:SS typical:TT fast:FF
READBACK_CELL_LEFS = $(addprefix $(PLATFORM_DIR)/lef/asap7sc7p5t_28_,R_1x_220121a.lef L_1x_220121a.lef SL_1x_220121a.lef)
STA ?= sta

# Frozen outline and keep-out of the top
READBACK_WIDTH = 651.888
READBACK_HEIGHT = 314.28
READBACK_KEEP_OUT = 60

.PHONY: read-views

# $(call readback_latency,CLOCK) is the clock tree check's mean register insertion at $corner
readback_latency = $$(awk '$$1 == "$(1)_registers_insertion_mean_ps" { print $$2 }' $(READBACK_CLOCKS)/func_$$corner.txt 2>/dev/null)

# $(call readback_verdict,LABEL,PASS_LINE) judges the session just run into $log
readback_verdict = code=$$?; \
  grep -E '^(readback|timing .*FAIL|layout: FAIL|Error|\[ERROR)' $$log; \
  if [ $$code -eq 0 ] && grep -q "^$(2)" $$log; then \
    echo "read-views $(1): PASS, log $$log"; \
  else \
    echo "read-views $(1): FAIL (exit $$code), log $$log"; \
    status=1; \
  fi

# Read the top's Liberty at every corner and its LEF, each with the wrapper
# A session passes only when it exits cleanly and prints its last line. Every
# session runs after another has failed, and the target then fails.
read-views:
	@rm -rf $(READBACK_OUT)
	@mkdir -p $(READBACK_OUT)
	@status=0; \
	if [ -z "$(READBACK_CORE_PERIOD)" ]; then \
	  echo "read-views: FAIL, no core_period in $(strip $(call mode_sdc,kgre_top,func))"; exit 1; \
	fi; \
	echo "read-views: core_clk at $(READBACK_CORE_PERIOD) ps"; \
	for pair in $(READBACK_CORNERS); do \
	  corner=$${pair%%:*}; kit=$${pair#*:}; \
	  core=$(call readback_latency,core_clk); fab=$(call readback_latency,fab_clk); \
	  driver=$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_$${kit}_nldm_220122.lib.gz; \
	  log=$(READBACK_OUT)/timing_$$corner.log; \
	  if [ -z "$$core" ] || [ -z "$$fab" ]; then \
	    echo "read-views $$corner: FAIL, no mean register insertion in $(READBACK_CLOCKS)/func_$$corner.txt (make clock-tree-top)"; \
	    status=1; continue; \
	  fi; \
	  echo "read-views $$corner: your registers at $$core ps (core_clk) and $$fab ps (fab_clk)"; \
	  VIEW_CORNER=$$corner VIEW_DIR=$(READBACK_VIEWS) READBACK_OUT=$(READBACK_OUT) CORE_OUTSIDE_PS=$$core \
	    CORE_PERIOD_PS=$(READBACK_CORE_PERIOD) \
	    FAB_OUTSIDE_PS=$$fab DRIVER_LIBS=$$driver WRAPPER_FILE=$(READBACK_WRAPPER) \
	    $(STA) -no_splash -exit $(PROJECT)/scripts/read_views_timing.tcl > $$log 2>&1; \
	  $(call readback_verdict,$$corner,timing $$corner: read back); \
	done; \
	log=$(READBACK_OUT)/layout.log; \
	VIEW_LEF=$(READBACK_VIEWS)/kgre_top.lef TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  CELL_LEFS="$(READBACK_CELL_LEFS)" WRAPPER_FILE=$(READBACK_WRAPPER) READBACK_OUT=$(READBACK_OUT) \
	  EXPECTED_WIDTH=$(READBACK_WIDTH) EXPECTED_HEIGHT=$(READBACK_HEIGHT) KEEP_OUT=$(READBACK_KEEP_OUT) \
	  $(OPENROAD) -no_splash -exit $(PROJECT)/scripts/read_views_layout.tcl > $$log 2>&1; \
	$(call readback_verdict,layout,layout: read back); \
	exit $$status

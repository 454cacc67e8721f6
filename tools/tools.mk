# Tool commands

# Synthesis: gatesyn runs the project's script on one level
# $(call synthesize,TOP,SDC,OUT,BLACKBOXES,MACRO_LIBS) writes OUT/TOP.v, its
# reports and the stages for the equivalence check.
GATESYN ?= gatesyn
# The tile's synthesis weighs power by its ports' activity in its workload run,
# which Poppy dumps first, as heavily as the floorplan's starting utilization
# of 58% within 2 points allows: 1% of power is worth 1.5% of area, for 59.8%
# (1% gave 59.6%, 2% 60.2%, run W2). The top's gained nothing by it (run W3),
# so it has no weight.
SYNTH_POWER_kgre_tile = 1.5
synthesize = mkdir -p $(3) && $(if $(SYNTH_POWER_$(1)),python3 $(PROJECT)/tools/activity_vcd.py designs/$(1).json \
  --out $(3)/activity/$(1).vcd > $(3)/activity.log 2>&1 || { cat $(3)/activity.log; exit 1; };,true;) \
  env SYNTH_TOP=$(1) SYNTH_SDC=$(2) SYNTH_OUT=$(3) SYNTH_POWER='$(SYNTH_POWER_$(1))' \
  SYNTH_ACTIVITY=$(3)/activity/$(1).vcd SYNTH_ACTIVITY_SCOPE=$(1)_tb/dut \
  SYNTH_BLACKBOXES='$(4)' SYNTH_MACRO_LIBS='$(5)' SYNTH_RTL=$(PROJECT)/rtl \
  SYNTH_THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
  $(GATESYN) $(PROJECT)/tools/synth.tcl > $(3)/synth.log 2>&1 \
  || { tail -20 $(3)/synth.log; exit 1; }

# Layout: laypnr runs every stage of the flow in place of openroad, and its
# own settings go into the database at the floorplan
LAYPNR ?= /usr/local/bin/laypnr
LAYOUT_SETTINGS = $(PROJECT)/tools/layout_settings.tcl
ORFS_TOOLS = OPENROAD_EXE=$(LAYPNR) PRE_FLOORPLAN_TCL=$(LAYOUT_SETTINGS)

# Timing sessions: laypnr runs the project's own timing scripts on finished
# layouts, one corner and mode a session; a script's path follows the command.
TIMING_THREADS ?= 4
TIMING_SESSION = $(LAYPNR) -exit -no_init -no_splash -threads $(TIMING_THREADS)

# Versions, for the build records
tool_versions = { $(GATESYN) --version; $(LAYPNR) -version; eqcheck --version; } 2>&1

# Equivalence: eqcheck proves a netlist equal to the RTL
# $(call prove,TOP,NETLIST,STAGES,FOLDER,CLOCKS,LIBS) holds scan_en low and
# leaves the scan outputs out of both designs; only a proof passes.
EQUIV_WALL ?= 900
prove = python3 $(PROJECT)/tools/equiv.py --top $(1) --netlist $(2) --stages $(3) --folder $(4) \
  $(addprefix --clock ,$(5)) $(addprefix --lib ,$(6)) --hold scan_en=0 --remove-port scan_out \
  --threads $(THREADS) --wall $(EQUIV_WALL) $(call level_rtl,$(1))

# Four-state simulation: Poppy runs every bench run of a level, as the design
# description lists them, four at a time. The top's runs carry the bind checks
# on the configuration crossing, which the sign-off bench leaves out.
POPPY_JOBS ?= 4
.PHONY: sim-top-four-state sim-tile-four-state
sim-top-four-state:
	cd $(PROJECT) && python3 tools/poppy_bench.py designs/kgre_top.json --extra tb/kgre_cfg_cdc_checks.sv \
	  --out $(BUILD)/poppy/kgre_top --jobs $(POPPY_JOBS)
sim-tile-four-state:
	cd $(PROJECT) && python3 tools/poppy_bench.py designs/kgre_tile.json --out $(BUILD)/poppy/kgre_tile --jobs $(POPPY_JOBS)

# Scan shift simulation: Poppy runs the bench that scripts/scan_shift.py
# writes, from X, with the kit's cell models and their timing blocks off. The
# script fills in {top} and {files}.
SCAN_SIMULATOR = poppy sim -f {files} --top {top} --timescale 1ns/1ps -nospecify --seed 1 \
  --threads 4 --build-threads 4

# Four-state reset check: Poppy runs one reset bench on the RTL from X
# $(call reset_x_sim,BENCH,FILE_LIST) is the command; the run's plusargs follow it.
reset_x_sim = poppy sim -f $(2) --top $(1) --timescale 1ns/1ps --seed 1 --threads 4 --build-threads 4

# Sustained group stream: Poppy runs the stream bench once for each tile count,
# at four threads, and the target fails unless every run ends in BENCH PASS
STREAM_TILES ?= 16 12
STREAM_OUT = $(BUILD)/stream
.PHONY: sim-top-stream
sim-top-stream:
	@mkdir -p $(STREAM_OUT)
	@cd $(PROJECT) && { printf '%s\n' tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram_256x128.sv; \
	  python3 -c 'import json; print("\n".join(json.load(open("designs/kgre_top.json"))["files"]))'; \
	  echo tb/kgre_top_stream_tb.sv; } > $(STREAM_OUT)/files.f
	@cd $(PROJECT) && failed=0; runs=0; for tiles in $(STREAM_TILES); do \
	  log=$(STREAM_OUT)/tiles_$$tiles.log; start=$$(date +%s); runs=$$((runs + 1)); \
	  echo "stream bench at $$tiles tiles: running"; \
	  poppy sim -f $(STREAM_OUT)/files.f --top kgre_top_stream_tb --timescale 1ns/1ps --seed 1 \
	    --threads 4 --build-threads 4 -G NUM_TILES=$$tiles +period_ns=0.943 > $$log 2>&1; code=$$?; \
	  grep -E '^(ERROR|FIGURE|groups |last )' $$log | head -30; \
	  if [ $$code -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then verdict=PASS; else verdict="FAIL (exit $$code)"; failed=1; fi; \
	  echo "stream bench at $$tiles tiles: $$verdict in $$(( $$(date +%s) - start )) s, log $$log"; \
	done; [ $$runs -gt 0 ] || { echo "stream bench: no tile count given"; failed=1; }; exit $$failed

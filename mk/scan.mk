# Scan shift simulation and four-state reset check

SCAN_BUILD = $(BUILD)/scan_sim
SCAN_CELLS = $(PLATFORM_DIR)/verilog/stdcell
SCAN_TILE_NETLIST ?= $(BUILD)/kgre_tile/results/asap7/kgre_tile/base/6_final.v
SCAN_TILE_CHAINS ?= $(BUILD)/kgre_tile/reports/asap7/kgre_tile/base/scan_chains.txt
SCAN_TOP_NETLIST ?= $(BUILD)/kgre_top/results/asap7/kgre_top/base/6_final.v
SCAN_TOP_CHAINS ?= $(BUILD)/kgre_top/reports/asap7/kgre_top/base/scan_chains.txt
SCAN_SHIFT = python3 $(PROJECT)/scripts/scan_shift.py --cells $(SCAN_CELLS) --simulator '$(SCAN_SIMULATOR)'
RESET_X_BUILD = $(BUILD)/reset_x
RESET_X_RTL ?= $(PROJECT)/rtl
.PHONY: scan-sim-tile scan-sim-top reset-x

# Shift a pattern through both chains of the finished tile
scan-sim-tile:
	$(SCAN_SHIFT) --top kgre_tile --netlist $(SCAN_TILE_NETLIST) --chains $(SCAN_TILE_CHAINS) \
	  --out $(SCAN_BUILD)/kgre_tile

# Shift a pattern through every chain of the finished top, each tile as its netlist
scan-sim-top:
	$(SCAN_SHIFT) --top kgre_top --netlist $(SCAN_TOP_NETLIST) --chains $(SCAN_TOP_CHAINS) \
	  --tile-netlist $(SCAN_TILE_NETLIST) --tile-chains $(SCAN_TILE_CHAINS) --out $(SCAN_BUILD)/kgre_top

# Run each reset bench from unknown state
# A run passes only when it exits cleanly and prints BENCH PASS. Every run
# goes on after another has failed, and the target then fails.
RESET_X_RUNS = kgre_tile: kgre_top:+test=core kgre_top:+test=fab kgre_top:+test=both \
  kgre_top:+test=both+res_tready=1
reset-x:
	@mkdir -p $(RESET_X_BUILD)
	@status=0; \
	for level in kgre_tile kgre_top; do \
	  rtl=$$(python3 $(PROJECT)/flow/rtl_files.py $(RESET_X_RTL) $$level) || exit 1; \
	  printf '%s\n' $(PROJECT)/tb/models/ICGx1_ASAP7_75t_R.sv $(PROJECT)/tb/models/fakeram_256x128.sv \
	    $$rtl $(PROJECT)/tb/$${level}_reset_x_tb.sv > $(RESET_X_BUILD)/$$level.f; \
	done; \
	for run in $(RESET_X_RUNS); do \
	  level=$${run%%:*}; plusargs=$${run#*:}; \
	  name=$$(echo $$level$${plusargs:+_$${plusargs#+test=}} | tr '+=' '_'); \
	  plusargs=$$(echo $$plusargs | tr '+' ' ' | sed 's/[^ ][^ ]*/+&/g'); \
	  log=$(RESET_X_BUILD)/$$name.log; \
	  start=$$(date +%s.%N); \
	  $(call reset_x_sim,$${level}_reset_x_tb,$(RESET_X_BUILD)/$$level.f) $$plusargs > $$log 2>&1; \
	  code=$$?; \
	  seconds=$$(printf '%.1f' $$(echo "$$(date +%s.%N) - $$start" | bc)); \
	  if [ $$code -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log; then \
	    echo "reset-x $$name: PASS in $$seconds s, log $$log"; \
	    grep '^note' $$log; \
	  else \
	    echo "reset-x $$name: FAIL (exit $$code), log $$log"; \
	    grep -E '^(ERROR|BENCH FAIL|note)' $$log | head -20; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

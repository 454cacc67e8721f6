# Tool commands

# Synthesis: gatesyn runs the project's script on one level
# $(call synthesize,TOP,SDC,OUT,BLACKBOXES,MACRO_LIBS) writes OUT/TOP.v, its
# reports and the stages for the equivalence check.
GATESYN ?= gatesyn
synthesize = mkdir -p $(3) && env SYNTH_TOP=$(1) SYNTH_SDC=$(2) SYNTH_OUT=$(3) \
  SYNTH_BLACKBOXES='$(4)' SYNTH_MACRO_LIBS='$(5)' SYNTH_RTL=$(PROJECT)/rtl \
  SYNTH_THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
  $(GATESYN) $(PROJECT)/tools/synth.tcl > $(3)/synth.log 2>&1 \
  || { tail -20 $(3)/synth.log; exit 1; }

# Layout: laypnr runs every stage of the flow in place of openroad
LAYPNR ?= /usr/local/bin/laypnr
ORFS_TOOLS = OPENROAD_EXE=$(LAYPNR)

# Versions, for the build records
tool_versions = { $(GATESYN) --version; $(LAYPNR) -version; eqcheck --version; } 2>&1

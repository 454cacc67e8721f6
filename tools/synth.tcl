# Synthesis with gatesyn
#
# Run by tools.mk as: gatesyn tools/synth.tcl
# The level comes from the environment: SYNTH_TOP, SYNTH_RTL, SYNTH_SDC,
# SYNTH_OUT, SYNTH_THREADS, and for the top SYNTH_BLACKBOXES and SYNTH_MACRO_LIBS.

set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
set libs $env(PLATFORM_DIR)/lib/NLDM
file mkdir $out
puts "synthesis: $top into $out"

# Read the slow corner in three thresholds
# LVT comes first, so flops and tie cells default to it; SLVT is held back by
# its leakage price below.
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $libs/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty [glob $libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}

# Read the macros last
read_liberty $libs/fakeram_256x128.lib
foreach lib [split [string trim [expr {[info exists env(SYNTH_MACRO_LIBS)] ? $env(SYNTH_MACRO_LIBS) : ""}]]] {
  read_liberty $lib
}

# Bar cells the flow cannot use
# The platform's tiny and xp cells, scan flops and clock gates (scan is added by
# layout, gates only by the RTL wrapper), DFFHQx4, which has no scan twin, and
# the kit's full adder, which is slower than gates at this clock.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* FAx1_ASAP7*}

# Read the RTL
# Each module is in a file of its own name, so the folder serves as a library.
set blackboxes [expr {[info exists env(SYNTH_BLACKBOXES)] ? $env(SYNTH_BLACKBOXES) : ""}]
foreach box $blackboxes {
  read_rtl -blackbox $box
}
read_rtl -top $top -library_dir $env(SYNTH_RTL) $env(SYNTH_RTL)/$top.sv

# Keep every register of the RTL
# Sign-off matches registers by name from the RTL, so none may be joined or
# dropped for being constant or equal to another, and none may hold its
# complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_thread_count $env(SYNTH_THREADS)

# Read the constraints
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Count port budgets from the registers
# The budgets count from the registers' mean clock arrival, so the clock tree's
# depth must not be added to inputs or taken from outputs.
set_clock_latency 0 [all_clocks]

# Weigh power by the workload's activity
# The ports move as in the level's workload run, so gates and sizes are chosen
# by what toggles, with 1% of power worth SYNTH_POWER% of area (tools.mk gives
# the weight and why). The RTL places every clock gate it needs behind its
# wrapper, so synthesis infers none.
set power_weight $env(SYNTH_POWER)
if {$power_weight ne ""} {
  read_activity -scope $env(SYNTH_ACTIVITY_SCOPE) $env(SYNTH_ACTIVITY)
  set_clock_gating -off
}

# Synthesize
if {$power_weight ne ""} {
  synthesize -power $power_weight -stages $out/stages
} else {
  synthesize -stages $out/stages
}

# Write the netlist and reports
write_netlist $out/$top.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -group_path_count 20 > $out/paths.txt
puts "synthesis: done"

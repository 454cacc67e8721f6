# Accumulator loop slack

source [file join [file dirname [info script]] timing_common.tcl]
set corner $::env(TIMING_CORNER)
set out $::env(TIMING_OUT)
load_layout $corner $::env(TIMING_ODB) $::env(TIMING_SPEF) $::env(TIMING_SDC)
check_annotation $out/annotation_$corner.txt

# Find the accumulator's registers
# The cell's two 36-bit accumulators, real and imaginary, each feed back
# through their adder and saturation every cycle.
set registers [get_cells -quiet -regexp $::env(ACCUMULATOR_PATTERN)]
figure accumulator_registers [llength $registers]
if {[llength $registers] != $::env(ACCUMULATOR_BITS)} {
  fail "found [llength $registers] accumulator registers by $::env(ACCUMULATOR_PATTERN), not $::env(ACCUMULATOR_BITS)"
}
set names {}
foreach register $registers {
  dict set names [get_full_name $register] 1
}
set clock_pins [get_pins -of_objects $registers -filter "is_register_clock == 1"]

# Leave out the scan pins, which the chain order joins and not the loop
set data_pins [lmap pin [all_registers -data_pins] {
  if {![dict exists $names [get_full_name [$pin instance]]] || [get_name $pin] in {SI SE}} continue
  set pin
}]
figure accumulator_data_pins [llength $data_pins]

# Time the loop from the accumulator back into itself
step "timing the accumulator loop at the $corner corner"
set loop [find_timing_paths -path_delay max -from $clock_pins -to $data_pins -group_path_count 1000 \
  -endpoint_path_count 1 -sort_by_slack]
if {[llength $loop] == 0} {
  fail "no path runs from the accumulator back into it"
}
set worst [get_property [lindex $loop 0] slack]
foreach end $loop {
  set worst [expr {min($worst, [get_property $end slack])}]
}
figure accumulator_loop_endpoints [llength $loop]
figure accumulator_loop_setup_slack_ps [format_ps $worst]
set path [lindex $loop 0]
path_line "setup [format_ps [get_property $path slack]] [get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
report_checks -path_delay max -from $clock_pins -to $data_pins -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $out/accumulate_loop_$corner.txt

# Compare with the other paths into the accumulator and the tile's worst
set into [find_timing_paths -path_delay max -to $data_pins -group_path_count 1]
figure accumulator_all_paths_setup_slack_ps [format_ps [get_property [lindex $into 0] slack]]
figure tile_setup_slack_ps [format_ps [worst_slack -max]]
if {$worst < 0} {
  miss "the accumulator loop misses setup by [format_ps [expr {-$worst}]] ps at the $corner corner"
}
finish

# Hold slack of every endpoint

source [file join [file dirname [info script]] timing_common.tcl]
set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)
set out $::env(TIMING_OUT)
set name $::env(HOLD_NAME)
load_layout $corner $::env(TIMING_ODB) $::env(TIMING_SPEF) $::env(TIMING_SDC)
check_annotation $out/annotation_$name.txt

# Take the worst hold path of each endpoint
step "finding the worst hold path of each endpoint in $mode mode"
set paths [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint]
if {[llength $paths] == 0} {
  fail "no hold path was found"
}

# Write one line an endpoint
# The data arrival and the capture clock's arrival at the endpoint's register
# are written beside the slack, so a change of slack between two extractions
# can be split into its data and clock parts.
set channel [open $out/$name.tsv w]
puts $channel "endpoint\tstartpoint\tslack_ps\tdata_arrival_ps\tcapture_clock_ps"
set worst ""
foreach path $paths {
  set slack [get_property $path slack]
  set endpoint [get_property $path endpoint]
  set arrival [get_property [lindex [get_property $path points] end] arrival]
  set capture ""
  set clock_pin [get_property $path endpoint_clock_pin]
  if {$clock_pin ne "" && $clock_pin ne "NULL"} {
    set capture [format_ps [get_property $clock_pin arrival_max_rise]]
  }
  puts $channel [join [list [get_full_name $endpoint] [get_full_name [get_property $path startpoint]] \
    [format %.2f $slack] [format %.2f $arrival] $capture] \t]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
}
close $channel
figure hold_endpoints [llength $paths]
figure hold_slack_worst_ps [format_ps $worst]
finish

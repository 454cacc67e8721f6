# Flat timing across the hierarchy

source [file join [file dirname [info script]] timing_common.tcl]
set corner $::env(TIMING_CORNER)
set out $::env(TIMING_OUT)

# Read the cells and both netlists
# The tile's timing view is never read here, so every tile copy links to the
# gates of the tile's own netlist.
step "reading [llength $::env(TIMING_LIBS)] Liberty files of the $corner corner"
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
step "reading the netlists"
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier $::env(TOP_NAME)

# Find the tile copies
set tiles [get_cells -hierarchical -quiet -filter "ref_name == $::env(TILE_NAME)"]
figure tile_copies [llength $tiles]
if {[llength $tiles] == 0} {
  fail "the top's netlist holds no instance of $::env(TILE_NAME)"
}

# Read each copy's parasitics, then the top's own
step "reading the parasitics of [llength $tiles] tile copies and of the top"
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
}
read_spef $::env(TOP_SPEF)

# Count each copy's registers
# A copy left as an empty box would have none.
set per_level {}
foreach register [all_registers -edge_triggered] {
  set name [get_full_name $register]
  set slash [string first / $name]
  dict incr per_level [expr {$slash < 0 ? "top" : [string range $name 0 $slash-1]}]
}
figure top_registers [expr {[dict exists $per_level top] ? [dict get $per_level top] : 0}]
set counts [lsort -unique [lmap tile $tiles {
  set name [get_full_name $tile]
  expr {[dict exists $per_level $name] ? [dict get $per_level $name] : 0}
}]]
if {[llength $counts] != 1 || [lindex $counts 0] == 0} {
  fail "the tile copies hold unequal or no register counts: $counts"
}
figure tile_registers [lindex $counts 0]

# Check that the parasitics reach every driver
check_annotation $out/annotation_$corner.txt

# Read the constraints with the tree built
# The port budgets count from the registers' mean clock arrival, which the
# constraints measure only with the clocks propagated and the parasitics read.
# Flat, that mean takes in the tiles' registers too.
set ::clock_tree_built 1
read_constraints $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# Measure the clock's mean insertion at top and tile registers
# The sign-off of the top counts its port budgets from the top's registers
# alone, so a gap between the two means moves the port paths here.
foreach clock [all_clocks] {
  set sums {top {0.0 0} tile {0.0 0}}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || abs($early) > 1e20 || abs($late) > 1e20} continue
    set where [expr {[regexp {^[^/]+/.+/} [get_full_name $pin]] ? "tile" : "top"}]
    lassign [dict get $sums $where] sum count
    dict set sums $where [list [expr {$sum + ($early + $late) / 2.0}] [incr count]]
  }
  dict for {where pair} $sums {
    lassign $pair sum count
    if {$count > 0} {
      figure [get_name $clock]_mean_insertion_${where}_registers_ps [format_ps [expr {$sum / $count}]]
    }
  }
}

# Sort the endpoints into tile and top ones
set ends {tile {} top {}}
foreach pin [endpoint_pins] {
  dict lappend ends [expr {[regexp {^[^/]+/.+/} [get_full_name $pin]] ? "tile" : "top"}] $pin
}
figure tile_endpoints [llength [dict get $ends tile]]
figure top_endpoints [llength [dict get $ends top]]
set tile_ports [get_pins -of_objects $tiles]

# Time each check
foreach check $::env(TIMING_CHECKS) {
  set side [dict get {setup max hold min} $check]
  step "timing $check at the $corner corner"
  set worst [worst_slack -$side]
  figure ${check}_slack_ps [format_ps $worst]

  # Find the worst slack at tile and top endpoints, and the failing ones
  # Output ports are timed apart below and left out of these counts.
  set failing 0
  set total 0.0
  foreach where {tile top} {
    set least 1e30
    foreach pin [dict get $ends $where] {
      set slack [get_property $pin slack_$side]
      if {$slack eq "" || abs($slack) > 1e20} {
        continue
      }
      if {$slack < $least} {
        set least $slack
      }
      if {$slack < 0} {
        incr failing
        set total [expr {$total + $slack}]
      }
    }
    figure ${check}_slack_${where}_endpoints_ps [expr {$least < 1e29 ? [format_ps $least] : "none"}]
  }

  # Find the worst slack at the outputs
  set outputs [find_timing_paths -path_delay $side -to [all_outputs] -group_path_count 1]
  set least 1e30
  foreach end $outputs {
    set least [expr {min($least, [get_property $end slack])}]
  }
  figure ${check}_slack_outputs_ps [expr {$least < 1e29 ? [format_ps $least] : "none"}]

  # Find the worst path through the tile ports
  set through [find_timing_paths -path_delay $side -through $tile_ports -group_path_count 1]
  set least 1e30
  foreach end $through {
    set least [expr {min($least, [get_property $end slack])}]
  }
  figure ${check}_slack_through_tile_ports_ps [expr {$least < 1e29 ? [format_ps $least] : "none"}]
  figure ${check}_failing_endpoints $failing
  figure ${check}_tns_ps [format_ps $total]

  report_worst_paths $side 5 $out/flat_${corner}_${check}.txt
  write_failing_paths $side $out/failing_${corner}_${check}.txt
  if {$worst < 0} {
    miss "$check slack [format_ps $worst] ps at the $corner corner"
  }
}
finish

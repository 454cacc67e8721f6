# Timing check helpers

# Report lines
# The session's runner reads every line that starts with one of these words.
proc step {text} {
  puts "step $text"
}

proc figure {name value} {
  puts "figure $name $value"
}

proc path_line {text} {
  puts "path $text"
}

proc miss {text} {
  puts "miss $text"
}

proc fail {text} {
  puts "error $text"
  exit 1
}

proc finish {} {
  puts "done"
}

proc format_ps {value} {
  format %.1f $value
}

# Load a saved layout with its parasitics and one mode's constraints
# The constraints are a list of files, read in order: a speed grade's
# settings come before the mode's constraints that read them.
proc load_layout {corner odb spef sdc} {
  step "reading [llength $::env(TIMING_LIBS)] Liberty files of the $corner corner"
  foreach lib $::env(TIMING_LIBS) {
    read_liberty $lib
  }
  step "reading [file tail $odb] and [file tail $spef]"
  read_db $odb
  read_spef $spef

  # Read the constraints with the tree built
  # The port budgets count from the registers' mean clock arrival, which the
  # constraints measure only with the clocks propagated and the parasitics read.
  set ::clock_tree_built 1
  read_constraints $sdc
  set_propagated_clock [all_clocks]
}

# Read each constraint file of a list in order
proc read_constraints {files} {
  if {[llength $files] == 0} {
    fail "no constraint file was given"
  }
  foreach file $files {
    step "reading [file tail $file]"
    read_sdc $file
  }
}

# Count the drivers without parasitics
# Tie cells and drivers of nets without a load have no wire to annotate, so
# they are listed in the file but not counted.
proc check_annotation {file} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set found 0
  set counted {}
  set excused {}
  foreach line [split $text \n] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count]} {
      incr found
      continue
    }
    set name [string trim $line]
    if {$name eq "" || ![string match " *" $line]} {
      continue
    }
    if {[unannotated_excused $name]} {
      lappend excused $name
    } else {
      lappend counted $name
    }
  }
  if {$found != 2} {
    fail "the parasitic annotation report has $found of its 2 counts"
  }
  set channel [open $file w]
  puts $channel "Counted:\n[join $counted \n]\n\nTie cells and nets without loads:\n[join $excused \n]"
  close $channel
  figure unannotated_drivers [llength $counted]
  figure unannotated_ties_and_unloaded [llength $excused]
  if {[llength $counted] > 0} {
    miss "[llength $counted] drivers have no parasitics, first [lindex $counted 0] (list in $file)"
  }
}

proc unannotated_excused {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1} {
    if {[string match -nocase "TIE*" [get_property [$pin instance] ref_name]]} {
      return 1
    }
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set port [get_ports -quiet $name]
    if {[llength $port] != 1} {
      fail "the parasitic annotation report names $name, which is neither a pin nor a port"
    }
    set net [get_nets -quiet -of_objects $port]
  }
  if {[llength $net] == 0} {
    return 1
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  expr {[llength $loads] + [llength $outputs] == 0}
}

# Timing endpoints: register data pins and clock gate enables
proc endpoint_pins {} {
  set pins [all_registers -data_pins]
  foreach gate [get_cells -quiet -hierarchical -filter "is_clock_gate == 1"] {
    foreach pin [get_pins -quiet -of_objects $gate -filter "direction == input"] {
      if {![get_property $pin is_clock]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Worst paths of one side (max or min) as path lines, the full report in a file
proc report_worst_paths {side count file} {
  report_checks -path_delay $side -group_path_count $count -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $file
  set ends [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  set listed 0
  foreach end [lsort -real -index 0 [lmap end $ends { list [get_property $end slack] $end }]] {
    lassign $end slack path
    if {$listed == $count} {
      break
    }
    incr listed
    path_line "[expr {$side eq "max" ? "setup" : "hold"}] [format_ps $slack] [get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
  }
  if {$listed == 0} {
    fail "no $side path was found"
  }
}

# Every endpoint that misses, its worst path's slack and startpoint, into a file
# Lines read "SLACK_PS STARTPOINT ENDPOINT", worst first; the count is a figure.
proc write_failing_paths {side file} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max 0 -sort_by_slack]
  set channel [open $file w]
  foreach path $ends {
    puts $channel "[format_ps [get_property $path slack]] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]"
  }
  close $channel
  figure [expr {$side eq "max" ? "setup" : "hold"}]_failing_paths_listed [llength $ends]
}

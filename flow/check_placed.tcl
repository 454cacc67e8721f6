# Placed design checks

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)
read_sdc $::env(CHECK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set report_dir $::env(CHECK_DIR)
file mkdir $report_dir
set failures {}

# Find scan inputs that no chain drives yet
# Chains are stitched after placement, so until then every SI pin is open and
# has no path to time. Those pins are counted apart; any other untimed
# endpoint fails.
set open_scan_inputs {}
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SI]
  if {$scan_input ne "NULL" && [$scan_input getNet] eq "NULL"} {
    dict set open_scan_inputs [string map {\\ {}} "[$inst getName]/SI"] 1
  }
}

# Find unconstrained endpoints
set endpoint_file $report_dir/unconstrained.txt
check_setup -unconstrained_endpoints -verbose > $endpoint_file
set stream [open $endpoint_file]
set lines [split [read $stream] \n]
close $stream
set reported 0
set listed 0
set others {}
foreach line $lines {
  if {[regexp {There are (\d+) unconstrained endpoints} $line -> count]} {
    set reported $count
    continue
  }
  if {![regexp {^\s+(\S+)$} $line -> pin]} continue
  incr listed
  if {![dict exists $open_scan_inputs [string map {\\ {}} $pin]]} {
    lappend others $pin
  }
}
set open_count [expr {$listed - [llength $others]}]
puts "check: $reported unconstrained endpoints, $open_count of them open scan inputs of unstitched chains, [llength $others] others"
if {[llength $others] > 0} {
  puts "check: unconstrained endpoints (first 20): [lrange $others 0 19]"
  lappend failures "unconstrained endpoints"
}
if {$listed != $reported} {
  puts "check: $listed of $reported unconstrained endpoints were read from the report"
  lappend failures "unread endpoint report"
}

# Check that every instance is placed
set unplaced {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
}
puts "check: [llength $unplaced] unplaced instances"
if {[llength $unplaced] > 0} {
  puts "check: unplaced (first 20): [lrange $unplaced 0 19]"
  lappend failures "unplaced instances"
}

# Check the legality of the placement
if {[catch {check_placement -verbose -report_file_name $report_dir/placement.txt} message]} {
  puts "check: placement is not legal: $message"
  lappend failures "illegal placement"
} else {
  puts "check: placement is legal"
}

# Check that macros lie inside the core and apart
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macro_faults 0
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "check: macro [$inst getName] leaves the core"
    incr macro_faults
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "check: macro [$inst getName] is not fixed ([$inst getPlacementStatus])"
    incr macro_faults
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
        [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      puts "check: macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
      incr macro_faults
    }
  }
}
puts "check: [llength $macros] macros, $macro_faults faults"
if {$macro_faults > 0} {
  lappend failures "illegal macros"
}

# Check that every supply pin is on its net
set supply_pins 0
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    incr supply_pins
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
puts "check: $supply_pins supply pins, [llength $open_supplies] not on VDD or VSS"
if {[llength $open_supplies] > 0} {
  puts "check: open supply pins (first 20): [lrange $open_supplies 0 19]"
  lappend failures "unconnected supply pins"
}

# Check that each supply grid is joined
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $report_dir/grid_$net.txt} message]} {
    puts "check: $net grid is broken: $message"
    lappend failures "$net grid"
  } else {
    puts "check: $net grid is joined"
  }
}

if {[llength $failures] > 0} {
  error "check: failed: [join $failures {, }]"
}
puts "check: all placed design checks pass"

# Placed clock cells

# Find a free site nearest to a point
# The site must lie in a row, clear of the macros and the keep-out. Other
# cells may still stand there; legalization moves them aside.
proc free_site {block x y width} {
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set width [expr {round($width * $dbu)}]
  if {![info exists ::clock_obstacles]} {
    set ::clock_obstacles {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend ::clock_obstacles [$inst getBBox]
      }
    }
    foreach blockage [$block getBlockages] {
      lappend ::clock_obstacles [$blockage getBBox]
    }
  }
  set obstacles $::clock_obstacles
  set best ""
  set best_distance ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y [$box yMin]
    set step [[$row getSite] getWidth]
    set row_distance [expr {abs($row_y + [$box dy] / 2 - $y)}]
    if {$best_distance ne "" && $row_distance >= $best_distance} continue
    set start [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
    set start [expr {[$box xMin] + $step * round(double($start - [$box xMin]) / $step)}]
    for {set offset 0} {$offset < 200 * $step} {incr offset $step} {
      set found ""
      foreach candidate [list [expr {$start - $offset}] [expr {$start + $offset}]] {
        if {$candidate < [$box xMin] || $candidate + $width > [$box xMax]} continue
        set clear 1
        foreach obstacle $obstacles {
          if {$candidate < [$obstacle xMax] && $candidate + $width > [$obstacle xMin]
              && $row_y < [$obstacle yMax] && $row_y + [$box dy] > [$obstacle yMin]} {
            set clear 0
            break
          }
        }
        if {$clear} {
          set found $candidate
          break
        }
      }
      if {$found ne ""} break
    }
    if {$found eq ""} continue
    set distance [expr {abs($found - $x) + $row_distance}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best [list $found $row_y [$row getOrient]]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "clock structure: no free site near [expr {$x / $dbu}] [expr {$y / $dbu}] um"
  }
  return $best
}

# Make a placed buffer
proc place_buffer {block name cell x y} {
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "clock structure: no cell $cell"
  }
  set dbu [$block getDbUnitsPerMicron]
  lassign [free_site $block $x $y [expr {double([$master getWidth]) / $dbu}]] site_x site_y orient
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $site_x $site_y
  $inst setPlacementStatus PLACED
  puts [format "clock structure: %-22s %-22s at %8.3f %8.3f um" $name $cell \
    [expr {double($site_x) / $dbu}] [expr {double($site_y) / $dbu}]]
  return $inst
}

# Connect a buffer's output to its loads on a new net
# A net never takes an instance's name, since a Verilog netlist holds both.
proc drive {block inst name loads} {
  if {[$block findInst $name] ne "NULL"} {
    error "clock structure: net $name would take an instance's name"
  }
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  foreach load $loads {
    if {[$load getNet] ne "NULL"} {
      $load disconnect
    }
    $load connect $net
  }
  return $net
}

proc input_of {inst} {
  return [$inst findITerm A]
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Tile pins

# List ports by name pattern, bits in ascending order
proc ports_in_order {block patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[$bterm getSigType] ne "SIGNAL" && [$bterm getSigType] ne "CLOCK"} continue
      if {![string match $pattern $name]} continue
      set bit 0
      regexp {\[(\d+)\]$} $name -> bit
      lappend found [list $bit $name]
    }
    foreach entry [lsort -integer -index 0 $found] {
      lappend names [lindex $entry 1]
    }
  }
  return $names
}

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]

# Order the south edge from west to east
# Every signal faces the bus channel below the tile: scan and control first,
# the broadcast bus with the clock in its middle, then the result register.
set west_ports [ports_in_order $block {scan_in* test_mode scan_en core_rst in_valid in_head}]
set low_bus [ports_in_order $block {in_data*}]
set high_bus [lrange $low_bus 64 end]
set low_bus [lrange $low_bus 0 63]
set east_ports [ports_in_order $block {res_ack in_credit res_toggle res_clamp res_tag* res_rate* scan_out*}]
set edge_ports [concat $west_ports $low_bus [list core_clk] $high_bus $east_ports]

set all_ports [llength [ports_in_order $block {*}]]
if {[llength $edge_ports] != $all_ports} {
  error "pins: [llength $edge_ports] of $all_ports ports are ordered"
}

# Spread the pins over the middle of the edge on M5 tracks
# M5 runs north to south, so its pins reach the edge; tracks lie at
# 0.012 + k * 0.048 um, and the pitch is a whole number of tracks.
set track 0.048
set span [expr {0.9 * $die_width}]
set pitch [expr {$track * floor($span / ([llength $edge_ports] - 1) / $track)}]
set start [expr {0.012 + $track * round(($die_width - $pitch * ([llength $edge_ports] - 1)) / 2 / $track)}]
set x $start
foreach name $edge_ports {
  place_pin -pin_name $name -layer M5 -location [list $x 0] -force_to_die_boundary
  set x [expr {$x + $pitch}]
}
puts "pins: [llength $edge_ports] pins on the south edge at a pitch of $pitch um"

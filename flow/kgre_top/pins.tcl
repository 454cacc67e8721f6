# Top pins

source [file dirname [info script]]/slots.tcl

# List ports by name pattern, bits in ascending order
proc ports_in_order {block patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[$bterm getSigType] ni {SIGNAL CLOCK}} continue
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

# Place a row of pins centred on a point of an edge, on tracks of the layer
proc place_edge {names layer side centre pitch die_width} {
  set start [expr {$centre - $pitch * ([llength $names] - 1) / 2.0}]
  set start [expr {0.012 + 0.048 * round(($start - 0.012) / 0.048)}]
  set position $start
  foreach name $names {
    if {$side in {west east}} {
      set location [list [expr {$side eq "west" ? 0 : $die_width}] $position]
    } else {
      set location [list $position 0]
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
  puts "pins: [llength $names] pins on the $side edge from $start um at a pitch of $pitch um"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]

# Centre of the plain channel between rows 2 and 3
# The streams run along it from the west edge into the hub, and the results
# leave along it to the east edge, below the keep-out.
set stream_y [expr {[lindex $row_y 2] + $tile_height + $channel_y / 2}]

# Place the channel and group streams on the west edge
set west_ports [ports_in_order $block {chan_tvalid chan_tready chan_tlast chan_tdata* grp_tvalid grp_tready grp_tdata*}]
place_edge $west_ports M4 west $stream_y 0.288 $die_width

# Place the result stream on the east edge
set east_ports [ports_in_order $block {res_tvalid res_tready res_tdata*}]
place_edge $east_ports M4 east $stream_y 0.288 $die_width

# Place AHB-Lite, clocks, resets and scan on the hub's south edge
# The core clock sits at the middle of the hub, where its tree starts.
lassign $hub_box hub_x1 hub_y1 hub_x2 hub_y2
set south_ports [ports_in_order $block {scan_in* scan_en test_mode core_rst_n core_clk fab_clk fab_rst_n ahb_hsel ahb_htrans* ahb_hwrite ahb_hsize* ahb_hready ahb_haddr* ahb_hwdata* ahb_hreadyout ahb_hresp ahb_hrdata* scan_out*}]
place_edge $south_ports M5 south [expr {($hub_x1 + $hub_x2) / 2}] 0.384 $die_width

# Refuse ports that no edge took
set placed [concat $west_ports $east_ports $south_ports]
set all_ports [ports_in_order $block {*}]
if {[llength $placed] != [llength $all_ports]} {
  error "pins: [llength $placed] of [llength $all_ports] ports have an edge"
}

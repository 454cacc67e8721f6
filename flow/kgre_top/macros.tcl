# Top macro placement

source [file dirname [info script]]/slots.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sort macros by kind and number
# Tiles go by the last number in their name; SRAMs by the unit that owns them.
set tiles {}
set channel_srams {}
set bank_srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "kgre_tile"} {
    regexp {(\d+)\D*$} $name -> index
    lappend tiles [list $index $inst]
  } elseif {$master eq "fakeram_256x128"} {
    if {[regexp {sram_([ab])} $name -> half]} {
      lappend channel_srams [list $half $inst]
    } elseif {[regexp {bank\D*(\d+)} $name -> bank]} {
      lappend bank_srams [list $bank $inst]
    } else {
      error "macros: $name is neither a channel store nor a Gram bank SRAM"
    }
  }
}
set tiles [lmap entry [lsort -integer -index 0 $tiles] {lindex $entry 1}]
set channel_srams [lmap entry [lsort -index 0 $channel_srams] {lindex $entry 1}]
set bank_srams [lmap entry [lsort -integer -index 0 $bank_srams] {lindex $entry 1}]
if {[llength $channel_srams] != 2 || [llength $bank_srams] != 4} {
  error "macros: expected 2 channel store and 4 bank SRAMs"
}

# Refuse a tile whose outline differs from the slots
set tile_master [[lindex $tiles 0] getMaster]
set width [expr {double([$tile_master getWidth]) / $dbu}]
set height [expr {double([$tile_master getHeight]) / $dbu}]
if {abs($width - $tile_width) > 0.001 || abs($height - $tile_height) > 0.001} {
  error "macros: the tile is $width by $height um, the slots $tile_width by $tile_height um"
}

# Place a macro and fix it
proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Find the column whose bus stages serve a tile
# The top registers each column's tile reset once, so the register that drives
# a tile's reset pin names its column.
proc serving_column {tile} {
  set pin [get_pins "[$tile getName]/core_rst"]
  foreach start [get_fanin -to $pin -startpoints_only -only_cells] {
    if {[regexp {tile_reset\[(\d)\]} [get_full_name $start] -> column]} {
      return $column
    }
  }
  error "macros: no column reset drives [$tile getName]"
}

# Place the tiles in their columns' slots, nearest first
foreach inst $tiles {
  set column [serving_column $inst]
  set index [lsearch -index 0 $tile_slots $column]
  if {$index < 0} {
    error "macros: no free slot in column $column for [$inst getName]"
  }
  lassign [lindex $tile_slots $index] column row x y orientation
  set tile_slots [lreplace $tile_slots $index $index]
  place_fixed $inst $x $y $orientation
  puts "macros: [$inst getName] in column $column row $row ($orientation)"
}

# Place the SRAMs in the hub along the data flow
# The channel store sits on the hub's west side with its pins facing east to
# the builder. The Gram banks stand in two columns whose pins face each other
# across the dispatcher, which reads all four; the builder's writes reach them
# over the western column. Result collection keeps the hub's east side.
# Heights are steps of 2.16 um and widths of 0.432 um, so the pins on M4 stay
# on the top's tracks.
lassign $hub_box hub_x1 hub_y1 hub_x2 hub_y2
set sram_master [[lindex $bank_srams 0] getMaster]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]
set hub_span [expr {$hub_x2 - $hub_x1}]
set upper_y [expr {2.16 * floor(($hub_y2 - 2.16 - $sram_height) / 2.16)}]
set lower_y [expr {2.16 * floor(($upper_y - 6.48 - $sram_height) / 2.16)}]
set channel_x $hub_x1
set west_bank_x [expr {$hub_x1 + 0.432 * round(0.40 * $hub_span / 0.432)}]
set east_bank_x [expr {$west_bank_x + 0.432 * round(($sram_width + 0.20 * $hub_span) / 0.432)}]
place_fixed [lindex $channel_srams 0] $channel_x $upper_y MY
place_fixed [lindex $channel_srams 1] $channel_x $lower_y MY
place_fixed [lindex $bank_srams 0] $west_bank_x $upper_y MY
place_fixed [lindex $bank_srams 1] $west_bank_x $lower_y MY
place_fixed [lindex $bank_srams 2] $east_bank_x $upper_y R0
place_fixed [lindex $bank_srams 3] $east_bank_x $lower_y R0
puts "macros: [llength $tiles] tiles and 6 SRAMs placed"

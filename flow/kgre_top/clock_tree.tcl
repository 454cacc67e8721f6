# Top core clock structure

source [file join [file dirname [info script]] .. pre_cts.tcl]
source [file join [file dirname [info script]] .. clock_cells.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set library_suffix _ASAP7_75t_L

# Find the sinks on the core clock net
# Tile clock pins go to the tile branch; every other load (registers, clock
# gates and SRAMs) goes to the register tree.
set port [$block findBTerm core_clk]
set clock_net [$port getNet]
set tile_pins {}
set hub_sinks {}
set kinds {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  set name [$master getName]
  if {$name eq "kgre_tile"} {
    if {[[$iterm getMTerm] getName] ne "core_clk"} {
      error "clock structure: the clock reaches tile pin [$iterm getName]"
    }
    lappend tile_pins $iterm
    continue
  }
  if {[string match fakeram* $name]} {
    dict incr kinds SRAM
  } elseif {[string match ICG* $name]} {
    dict incr kinds "clock gate"
  } elseif {[string match DFF* $name] || [string match SDF* $name]} {
    dict incr kinds register
  } else {
    error "clock structure: unexpected clock load [$iterm getName] ($name)"
  }
  lappend hub_sinks $iterm
}
puts "clock structure: [llength $tile_pins] tile clock pins, [join [lmap {kind count} $kinds {string cat $count " " $kind s}] {, }]"
if {[llength $tile_pins] != 16 || [dict get $kinds SRAM] != 6} {
  error "clock structure: expected 16 tile clock pins and 6 SRAMs"
}

# Read the hub's box
set box_file [open $::env(HUB_BOX_FILE)]
lassign [read $box_file] hub_x1 hub_y1 hub_x2 hub_y2
close $box_file

# Sort the tile clock pins into channels and groups
# A channel holds the pins that face each other across it, so its centre
# line is midway between the two pin edges. A group is the pins west of the
# hub, east of it, or over it.
set channels {}
foreach iterm $tile_pins {
  lassign [pin_centre $iterm] x y
  set x [expr {double($x) / $dbu}]
  set y [expr {double($y) / $dbu}]
  set channel [expr {$y < ($hub_y1 + $hub_y2) / 2 ? "lower" : "upper"}]
  set group [expr {$x < $hub_x1 ? "west" : ($x > $hub_x2 ? "east" : "centre")}]
  dict lappend channels $channel [list $group $x $y $iterm]
}
set centre_line {}
foreach channel {lower upper} {
  set ys [lmap pin [dict get $channels $channel] {lindex $pin 2}]
  dict set centre_line $channel [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
}

# Place a leg buffer midway between the outer pins of each group
set legs {}
foreach channel {lower upper} {
  set groups {}
  foreach pin [dict get $channels $channel] {
    lassign $pin group x y iterm
    dict lappend groups $group $x
    dict lappend groups ${group}_pins $iterm
  }
  foreach group {west east centre} {
    if {![dict exists $groups $group]} continue
    set xs [dict get $groups $group]
    dict set legs $channel $group [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
      [dict get $groups ${group}_pins]]
  }
}

# Place the channel drivers where the west and east legs are equal
set drivers {}
foreach channel {lower upper} {
  set x [expr {([lindex [dict get $legs $channel west] 0] + [lindex [dict get $legs $channel east] 0]) / 2}]
  dict set drivers $channel [place_buffer $block clock_${channel}_driver BUFx24$library_suffix \
    $x [dict get $centre_line $channel]]
}

# Place the splitter midway between the channel drivers
set driver_points [lmap channel {lower upper} {
  lmap value [[dict get $drivers $channel] getLocation] {expr {double($value) / $dbu}}
}]
set split_x [expr {([lindex $driver_points 0 0] + [lindex $driver_points 1 0]) / 2}]
set split_y [expr {([lindex $driver_points 0 1] + [lindex $driver_points 1 1]) / 2}]
set splitter [place_buffer $block clock_split BUFx16f$library_suffix $split_x $split_y]

# Place the root at the port
lassign [pin_centre $port] port_x port_y
set root [place_buffer $block clock_root BUFx16f$library_suffix \
  [expr {double($port_x) / $dbu}] [expr {double($port_y) / $dbu}]]

# Place the leg buffers, and the delay chain of a tile over the hub
set leg_loads {lower {} upper {}}
set branch_nets {}
foreach channel {lower upper} {
  set y [dict get $centre_line $channel]
  foreach group {west east} {
    lassign [dict get $legs $channel $group] x pins
    set leg [place_buffer $block clock_${channel}_$group BUFx12f$library_suffix $x $y]
    dict lappend leg_loads $channel [input_of $leg]
    lappend branch_nets [drive $block $leg clock_${channel}_${group}_pins $pins]
  }
  if {[dict exists $legs $channel centre]} {
    lassign [dict get $legs $channel centre] x pins
    lassign [lmap value [[dict get $drivers $channel] getLocation] {expr {double($value) / $dbu}}] driver_x
    set chain [list [place_buffer $block clock_${channel}_centre_delay BUFx4$library_suffix $driver_x $y]]
    lappend chain [place_buffer $block clock_${channel}_centre BUFx4$library_suffix $x $y]
    dict lappend leg_loads $channel [input_of [lindex $chain 0]]
    foreach from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
      lappend branch_nets [drive $block $from clock_${channel}_centre_link [list [input_of $to]]]
    }
    lappend branch_nets [drive $block [lindex $chain end] clock_${channel}_centre_pin $pins]
  }
}

# Place the hub branch's delay cells beside the splitter and its root at the
# centroid of the register tree's sinks
set sum_x 0.0
set sum_y 0.0
foreach iterm $hub_sinks {
  set box [[$iterm getInst] getBBox]
  set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
  set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
}
set centroid_x [expr {$sum_x / [llength $hub_sinks] / $dbu}]
set centroid_y [expr {$sum_y / [llength $hub_sinks] / $dbu}]
set hub_delay_cells [expr {int($::env(CLOCK_HUB_DELAY_CELLS))}]
set hub_chain {}
for {set index 1} {$index <= $hub_delay_cells} {incr index} {
  lappend hub_chain [place_buffer $block clock_hub_delay$index BUFx4$library_suffix $split_x $split_y]
}
set hub_root [place_buffer $block clock_hub_root BUFx16f$library_suffix $centroid_x $centroid_y]
lappend hub_chain $hub_root

# Connect the structure from the leaves up
set trunk_nets {}
foreach channel {lower upper} {
  lappend trunk_nets [drive $block [dict get $drivers $channel] clock_${channel}_legs [dict get $leg_loads $channel]]
}
set hub_nets {}
set index 0
foreach from [lrange $hub_chain 0 end-1] to [lrange $hub_chain 1 end] {
  lappend hub_nets [drive $block $from clock_hub_link[incr index] [list [input_of $to]]]
}
set hub_tree [drive $block $hub_root clock_hub_tree $hub_sinks]
set split_loads [list [input_of [dict get $drivers lower]] [input_of [dict get $drivers upper]] \
  [input_of [lindex $hub_chain 0]]]
lappend trunk_nets [drive $block $splitter clock_branches $split_loads]
lappend trunk_nets [drive $block $root clock_trunk [list [input_of $splitter]]]
[input_of $root] connect $clock_net
set loads [llength [$clock_net getITerms]]
if {$loads != 1} {
  error "clock structure: the port net still has $loads loads"
}

# Legalize the new cells and fix them in place
detailed_placement
set cells [concat [list $root $splitter] [dict values $drivers] $hub_chain]
foreach net [concat $trunk_nets $branch_nets $hub_nets] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match clock_* [$inst getName]] && $inst ni $cells} {
      lappend cells $inst
    }
  }
}
foreach inst $cells {
  $inst setPlacementStatus FIRM
}

# Route the trunk wide and spaced on M6 and M7
# The trunk rule takes 0.16 um, the next width in the layers' width tables,
# because the router draws any width between the table's steps at the least
# width. The short arms to the tile pins keep the default rule.
create_ndr -name CLOCK_TRUNK -width {M6:M7 0.16} -spacing {M6:M7 *2}
foreach net $trunk_nets {
  assign_ndr -ndr CLOCK_TRUNK -net [$net getName]
}
source [file join [file dirname [info script]] .. .. tools clock_routing.tcl]
route_clock_nets M6-M7 [lmap net $trunk_nets {$net getName}]
route_clock_nets M4-M6 [lmap net [concat $branch_nets $hub_nets] {$net getName}]

# Keep repair off the structure
set_dont_touch [get_cells [lmap inst $cells {$inst getName}]]
set_dont_touch [get_nets [lmap net [concat $trunk_nets $branch_nets $hub_nets] {$net getName}]]
puts "clock structure: [llength $cells] buffers; the register tree grows from [$hub_tree getName] with [llength $hub_sinks] sinks"

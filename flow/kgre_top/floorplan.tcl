# Top floorplan

source [file dirname [info script]]/slots.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Leave the hub's box for the utilization report
file mkdir [file dirname $::env(HUB_BOX_FILE)]
set box_file [open $::env(HUB_BOX_FILE) w]
puts $box_file $hub_box
close $box_file

# Keep the northeast corner free on every layer
# The die's process and thermal monitor and its analog supply sit there, so no
# cell, row, wire or via of this block may enter it.
set keep_x1 [expr {[$die xMax] - round($keep_out * $dbu)}]
set keep_y1 [expr {[$die yMax] - round($keep_out * $dbu)}]
set keep_x2 [$die xMax]
set keep_y2 [$die yMax]
odb::dbBlockage_create $block $keep_x1 $keep_y1 $keep_x2 $keep_y2
set layers 0
foreach layer [$tech getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} continue
  odb::dbObstruction_create $block $layer $keep_x1 $keep_y1 $keep_x2 $keep_y2
  incr layers
}

# Cut the rows short of the keep-out
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keep_y1 || [$box xMax] <= $keep_x1} continue
  set site [$row getSite]
  set spacing [$row getSpacing]
  lassign [$row getOrigin] row_x row_y
  set sites [expr {($keep_x1 - $row_x) / $spacing}]
  set name [$row getName]
  set orient [$row getOrient]
  set direction [$row getDirection]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $row_x $row_y $orient $direction $sites $spacing
  }
}
puts "floorplan: keep-out of $keep_out um on $layers layers at the northeast corner"

# Swap the flops for scan flops
source [file dirname [info script]]/../scan_swap.tcl

# Top slot grid

# Read the grid's sizes
set tile_width $::env(TILE_WIDTH)
set tile_height $::env(TILE_HEIGHT)
set channel_x $::env(CHANNEL_X)
set channel_y $::env(CHANNEL_Y)
set margin $::env(EDGE_MARGIN)
set hub_width $::env(HUB_WIDTH)
set keep_out $::env(KEEP_OUT)

# Place the five columns from west to east and the four rows from south up
# Column 3 is the hub's, which also holds a tile in row 1.
if {$hub_width < $tile_width} {
  error "slots: the hub ($hub_width um) is narrower than a tile ($tile_width um)"
}
set column_width [list $tile_width $tile_width $hub_width $tile_width $tile_width]
set column_x {}
set x $margin
foreach width $column_width {
  lappend column_x $x
  set x [expr {$x + $width + $channel_x}]
}
set row_y {}
set y $margin
foreach row {4 3 2 1} {
  set row_y [linsert $row_y 0 $y]
  set y [expr {$y + $tile_height + $channel_y}]
}

# Hub: column 3, rows 2 to 4 with the channels between them
set hub_box [list [lindex $column_x 2] [lindex $row_y 3] \
  [expr {[lindex $column_x 2] + [lindex $column_width 2]}] [expr {[lindex $row_y 1] + $tile_height}]]

# Step row 1 at the tile pitch from the west margin
# Row 1 has four tiles and no hub, so its tiles do not follow the columns
# below. The hub column's extra width then lands east of the fourth tile,
# beside the keep-out, and no channel in row 1 is wider than the others.
set row_one_x {}
set x $margin
foreach column {1 2 3 4} {
  lappend row_one_x $x
  set x [expr {$x + $tile_width + $channel_x}]
}
# Keep each north tile over its own column, whose bus stage serves it
foreach column {1 2 3 4} left $row_one_x {
  set column_left [lindex $column_x [expr {$column - 1}]]
  set column_right [expr {$column_left + [lindex $column_width [expr {$column - 1}]]}]
  set overlap [expr {min($left + $tile_width, $column_right) - max($left, $column_left)}]
  if {$overlap < $tile_width / 2} {
    error "slots: the north tile of column $column overlaps its column by $overlap um only"
  }
}
set row_one_east [expr {[lindex $row_one_x end] + $tile_width}]
set keep_out_west [expr {[lindex $column_x end] + $tile_width + $margin - $keep_out}]
if {$row_one_east + $channel_x > $keep_out_west} {
  error "slots: row 1 ends at $row_one_east um, less than a channel west of the keep-out at $keep_out_west um"
}

# Slots for tiles, each {column row x y orientation}
# Rows 1 and 3 face the bus channel below them (R0, pins south); rows 2 and 4
# face the one above them (MX, pins north). A column keeps its number in row
# 1, where column 3 stands over the hub; column 5 row 1 is the keep-out.
set tile_slots {}
foreach column {1 2 3 4 5} {
  foreach row {1 2 3 4} {
    if {$column == 3 && $row > 1} continue
    if {$column == 5 && $row == 1} continue
    set x [lindex $column_x [expr {$column - 1}]]
    if {$row == 1} {
      set x [lindex $row_one_x [expr {$column - 1}]]
    }
    set orientation [expr {$row % 2 ? "R0" : "MX"}]
    lappend tile_slots [list $column $row $x [lindex $row_y [expr {$row - 1}]] $orientation]
  }
}

# Rank the slots by the distance of their pin edge from the hub's centre
# Distances are taken to 1 um, and ties go to the row nearer the hub's middle
# (3 before 4, 2 before 1), then to the column order 3, 2, 4, 5, 1.
proc slot_distance {slot hub_box tile_width tile_height} {
  lassign $slot column row x y orientation
  lassign $hub_box x1 y1 x2 y2
  set pin_y [expr {$orientation eq "R0" ? $y : $y + $tile_height}]
  expr {round(abs($x + $tile_width / 2 - ($x1 + $x2) / 2) + abs($pin_y - ($y1 + $y2) / 2))}
}
set ranked {}
foreach slot $tile_slots {
  lassign $slot column row
  lappend ranked [list [slot_distance $slot $hub_box $tile_width $tile_height] \
    [lsearch {3 4 2 1} $row] [lsearch {3 2 4 5 1} $column] $slot]
}
set ranked [lsort -integer -index 2 $ranked]
set ranked [lsort -integer -index 1 $ranked]
set ranked [lsort -integer -index 0 $ranked]
set tile_slots [lmap entry $ranked {lindex $entry 3}]

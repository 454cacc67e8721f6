# Read-back of the top's abstract

set out $::env(READBACK_OUT)
set failures 0

proc note {text} {
  puts "layout: $text"
}

proc miss {text} {
  incr ::failures
  puts "layout: FAIL $text"
}

proc figure {name value} {
  puts "readback layout $name $value"
}

# Read the kit, the abstract and the wrapper
note "reading [file tail $::env(VIEW_LEF)] with the kit's technology and cells"
read_lef $::env(TECH_LEF)
foreach lef [split $::env(CELL_LEFS) " "] {
  read_lef $lef
}
read_lef $::env(VIEW_LEF)
read_verilog $::env(WRAPPER_FILE)
link_design kgre_top_wrapper

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [$db findMaster kgre_top]
set inst [$block findInst u_kgre_top]
if {$master eq "NULL" || $inst eq "NULL"} {
  miss "no kgre_top master or instance after linking"
  exit 1
}

# Check the outline against the frozen one
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
figure class [$master getType]
figure width_um $width
figure height_um $height
if {[$master getType] ne "BLOCK"} {
  miss "kgre_top is of class [$master getType], not BLOCK"
}
if {abs($width - $::env(EXPECTED_WIDTH)) > 0.0005 || abs($height - $::env(EXPECTED_HEIGHT)) > 0.0005} {
  miss "outline $width x $height um, frozen at $::env(EXPECTED_WIDTH) x $::env(EXPECTED_HEIGHT) um"
}

# Place the block in a die with a 20 um margin
set margin 20
set die_x [expr {$width + 2 * $margin}]
set die_y [expr {$height + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $die_x $die_y] -core_area [list 5 5 [expr {$die_x - 5}] [expr {$die_y - 5}]] \
  -site asap7sc7p5t
$inst setOrient R0
$inst setLocation [expr {round($margin * $dbu)}] [expr {round($margin * $dbu)}]
$inst setPlacementStatus FIRM
set box [$inst getBBox]
note "u_kgre_top placed at ([expr {double([$box xMin]) / $dbu}], [expr {double([$box yMin]) / $dbu}]) R0"

# Keep-out box in the block's own coordinates
set keep_out $::env(KEEP_OUT)
set keep_x1 [expr {round(($width - $keep_out) * $dbu)}]
set keep_y1 [expr {round(($height - $keep_out) * $dbu)}]
set keep_x2 [$master getWidth]
set keep_y2 [$master getHeight]
proc in_keep_out {shape} {
  expr {[$shape xMax] > $::keep_x1 && [$shape xMin] < $::keep_x2 && [$shape yMax] > $::keep_y1 && [$shape yMin] < $::keep_y2}
}

# Edge of a pin shape on the outline
proc edge_of {shape} {
  if {[$shape xMin] == 0} {
    return west
  }
  if {[$shape xMax] == [$::master getWidth]} {
    return east
  }
  if {[$shape yMin] == 0} {
    return south
  }
  if {[$shape yMax] == [$::master getHeight]} {
    return north
  }
  return inside
}

# Edge that the specification gives each port
proc expected_edge {name} {
  if {[regexp {^(chan|grp)_} $name]} {
    return west
  }
  if {[regexp {^res_} $name]} {
    return east
  }
  return south
}

# Check every signal pin: a shape, its edge, its layer
set signal_bits 0
set supplies {}
set layers [dict create]
set edges [dict create]
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set type [$mterm getSigType]
  if {$type in {POWER GROUND}} {
    lappend supplies $mterm
    continue
  }
  incr signal_bits
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      lappend shapes $shape
    }
  }
  if {[llength $shapes] == 0} {
    miss "$name has no pin shape"
    continue
  }
  set shape [lindex $shapes 0]
  set layer [[$shape getTechLayer] getName]
  set edge [edge_of $shape]
  dict incr layers $layer
  dict incr edges $edge
  if {$edge ne [expected_edge $name]} {
    miss "$name is on the $edge edge, not the [expected_edge $name] edge"
  }
  if {[in_keep_out $shape]} {
    miss "$name lies in the keep-out"
  }
}
figure signal_pin_bits $signal_bits
dict for {edge count} $edges {
  figure pins_${edge} $count
}
dict for {layer count} $layers {
  figure pins_on_$layer $count
}
set wrapper_bits [llength [$block getBTerms]]
if {$signal_bits != $wrapper_bits} {
  miss "the abstract has $signal_bits signal pins, the wrapper $wrapper_bits ports"
}

# Check the supply pins: their layer, straps and keep-out
foreach mterm $supplies {
  set name [$mterm getName]
  set straps 0
  set strap_layers {}
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      incr straps
      set layer [[$shape getTechLayer] getName]
      if {$layer ni $strap_layers} {
        lappend strap_layers $layer
      }
      if {[in_keep_out $shape]} {
        miss "$name has a shape in the keep-out on $layer"
      }
    }
  }
  figure ${name}_shapes $straps
  figure ${name}_layers [join $strap_layers ,]
}
if {[llength $supplies] != 2} {
  miss "the abstract has [llength $supplies] supply pins, not VDD and VSS"
}

# Check the obstructions, layer by layer, over the keep-out
set obstructed {}
set keep_out_layers {}
foreach shape [$master getObstructions] {
  set layer [[$shape getTechLayer] getName]
  if {$layer ni $obstructed} {
    lappend obstructed $layer
  }
  if {[in_keep_out $shape] && $layer ni $keep_out_layers} {
    lappend keep_out_layers $layer
  }
}
figure obstructed_layers [join $obstructed ,]
figure keep_out_obstructed_layers [expr {[llength $keep_out_layers] ? [join $keep_out_layers ,] : "none"}]
if {[llength $keep_out_layers]} {
  miss "the abstract obstructs the keep-out on [llength $keep_out_layers] layers ([join $keep_out_layers {, }])"
}

# Write the placed wrapper for a look
write_def $out/kgre_top_wrapper.def
note "placed wrapper in $out/kgre_top_wrapper.def"

if {$failures} {
  note "$failures failures"
  exit 1
}
note "read back, pins, supplies and keep-out as specified"

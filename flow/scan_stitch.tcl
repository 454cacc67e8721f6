# Scan chain stitching by location
#
# Runs after the first global placement. Every scan flop's SI is open until
# here. The flops are grouped by the clock port that reaches them, ordered in
# a serpentine over the die and cut into chains:
#   tile: chains 0 and 1 over the core flops, split west and east;
#   top:  chain k (0 to 15) leaves tile k's second segment and runs through a
#         share of the top's core flops to scan_out[k]; chain 16 holds the
#         fabric flops.
# A synchronizer's first stage is always followed by its own second stage,
# so no chain ends on a first stage and no first stage feeds another flop.
# SDFH has only QN, so each flop inverts; the chain report gives the order
# and the parity for the shift simulation.

# The flow sources this inside a procedure, so shared names are global.
set ::block [ord::get_db_block]
set block $::block
set ::db [ord::get_db]
set level $::env(SCAN_LEVEL)
set ::band [expr {round(5.4 * [$block getDbUnitsPerMicron])}]

# Driver of a net: an output pin of an instance, or an input port
proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list inst $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  return [list none {}]
}

# Clock port that reaches a flop, through buffers, inverters and clock gates
proc scan_clock_port {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    lassign [scan_driver $net] kind term
    if {$kind eq "port"} {
      return [$term getName]
    }
    if {$kind ne "inst"} {
      break
    }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  error "scan: no clock port reaches [$flop getName]"
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Manhattan distance from a flop to a box's corner
proc scan_distance {inst box} {
  lassign [scan_center $inst] x y
  return [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
}

# Serpentine key: bands of 5.4 um up the die, west to east in even bands and
# east to west in odd ones
proc scan_key {xy} {
  lassign $xy x y
  set row [expr {$y / $::band}]
  if {$row % 2} {
    return [list $row [expr {-$x}]]
  }
  return [list $row $x]
}

proc scan_compare {a b} {
  lassign [lindex $a 0] ra xa
  lassign [lindex $b 0] rb xb
  if {$ra != $rb} {
    return [expr {$ra < $rb ? -1 : 1}]
  }
  if {$xa != $xb} {
    return [expr {$xa < $xb ? -1 : 1}]
  }
  return [string compare [lindex $a 1] [lindex $b 1]]
}

# Order a list of atoms (each a list of flops, the first placing it)
proc scan_order {atoms} {
  set keyed {}
  foreach atom $atoms {
    lappend keyed [list [scan_key [scan_center [lindex $atom 0]]] [[lindex $atom 0] getName] $atom]
  }
  set ordered {}
  foreach item [lsort -command scan_compare $keyed] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Collect the scan flops by clock port, with each synchronizer's stages as one atom
set flops_by_clock [dict create]
set first_stages [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {[string match *sync.stage2* $name]} continue
  set clock [scan_clock_port $inst]
  if {[string match *sync.stage1* $name]} {
    set partner [$block findInst [string map {sync.stage1 sync.stage2} $name]]
    if {$partner eq "NULL"} {
      error "scan: no second stage for $name"
    }
    if {[scan_clock_port $partner] ne $clock} {
      error "scan: $name and its second stage have different clocks"
    }
    dict lappend flops_by_clock $clock [list $inst $partner]
    dict set first_stages $name 1
  } else {
    dict lappend flops_by_clock $clock [list $inst]
  }
}

# Net that a scan input reaches, past the port's input buffer
proc scan_input_net {port_name} {
  set bterm [$::block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "scan: no port $port_name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $port_name]
    $bterm connect $net
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# Point a scan output at a net: the buffers in front of the port stay, and
# the first of them takes the net in place of the tie cell
proc scan_drive_output {port_name net} {
  set bterm [$::block findBTerm $port_name]
  set port_net [$bterm getNet]
  set buffer_input "NULL"
  for {set depth 0} {$depth < 8} {incr depth} {
    lassign [scan_driver $port_net] kind term
    if {$kind ne "inst"} break
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set buffer_input [$inst findITerm A]
      set port_net [$buffer_input getNet]
      continue
    }
    if {[string match TIE* $master]} break
    error "scan: $port_name is driven by [$inst getName] ($master), not a tie"
  }
  if {$buffer_input eq "NULL"} {
    # The tie drives the port itself: a new buffer takes its place
    set port_net [$bterm getNet]
    if {[llength [$port_net getITerms]] > 1} {
      error "scan: $port_name shares its net with other pins"
    }
    set buffer [odb::dbInst_create $::block [$::db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_[$bterm getId]"]
    lassign [scan_driver $port_net] kind term
    if {$kind eq "inst"} {
      set tie [$term getInst]
      $buffer setLocation {*}[$tie getLocation]
      odb::dbInst_destroy $tie
    } else {
      set box [$bterm getBBox]
      $buffer setLocation [$box xMin] [$box yMin]
    }
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $port_net
    set buffer_input [$buffer findITerm A]
  }
  set old_net [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect $net
  # Remove a tie cell that now drives nothing
  if {$old_net ne "NULL"} {
    set loads 0
    set ties {}
    foreach iterm [$old_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } else {
        lappend ties [$iterm getInst]
      }
    }
    if {$loads == 0 && [llength [$old_net getBTerms]] == 0} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $old_net
    }
  }
}

# Output net of a flop's QN, made if the flop drives nothing
proc scan_qn_net {flop} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "scan_qn_[$flop getId]"]
    $iterm connect $net
  }
  return $net
}

# Stitch one chain from a net through the atoms; returns the last QN net
set ::chain_lines {}
proc scan_stitch {chain source_net atoms} {
  set net $source_net
  set names {}
  foreach atom $atoms {
    foreach flop $atom {
      set si [$flop findITerm SI]
      if {[$si getNet] ne "NULL"} {
        error "scan: [$flop getName] already has a scan input"
      }
      $si connect $net
      set net [scan_qn_net $flop]
      lappend names [$flop getName]
    }
  }
  lappend ::chain_lines [list $chain [llength $names] $names]
  return $net
}

# Cut an ordered list of atoms into n runs of about equal flop counts
proc scan_split {atoms n} {
  set total 0
  foreach atom $atoms {
    incr total [llength $atom]
  }
  set runs {}
  set run {}
  set count 0
  set index 0
  foreach atom $atoms {
    lappend run $atom
    incr count [llength $atom]
    if {$count * $n >= $total * ($index + 1) && $index < $n - 1} {
      lappend runs $run
      set run {}
      incr index
    }
  }
  lappend runs $run
  return $runs
}

set report_file [file join $::env(REPORTS_DIR) scan_chains.txt]
if {$level eq "tile"} {
  if {[dict keys $flops_by_clock] ne "core_clk"} {
    error "scan: tile flops on clocks [dict keys $flops_by_clock]"
  }
  # West and east halves, each a serpentine of its own
  set atoms [dict get $flops_by_clock core_clk]
  set keyed {}
  foreach atom $atoms {
    lappend keyed [list [lindex [scan_center [lindex $atom 0]] 0] $atom]
  }
  set by_x {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend by_x [lindex $item 1]
  }
  set halves [scan_split $by_x 2]
  for {set chain 0} {$chain < 2} {incr chain} {
    set last [scan_stitch $chain [scan_input_net "scan_in\[$chain\]"] [scan_order [lindex $halves $chain]]]
    scan_drive_output "scan_out\[$chain\]" $last
  }
} elseif {$level eq "top"} {
  foreach clock [dict keys $flops_by_clock] {
    if {$clock ni {core_clk fab_clk}} {
      error "scan: top flops on clock $clock"
    }
  }
  # Tiles in serpentine order of their second segment's output pin
  set tiles {}
  for {set k 0} {$k < 16} {incr k} {
    set tile [$block findInst "g_tile\[$k\].u_tile"]
    if {$tile eq "NULL"} {
      error "scan: no tile $k"
    }
    set pin [$tile findITerm "scan_out\[1\]"]
    set net [$pin getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_tile_${k}_out"]
      $pin connect $net
    }
    lassign [$pin getAvgXY] found x y
    if {!$found} {
      lassign [scan_center $tile] x y
    }
    lappend tiles [list [scan_key [list $x $y]] $k $net]
  }
  set tiles [lsort -command scan_compare $tiles]
  set runs [scan_split [scan_order [dict get $flops_by_clock core_clk]] 16]
  foreach tile $tiles run $runs {
    lassign $tile key k net
    # End the run at the flop nearest its scan output, at the die's south edge
    set port_box [[$block findBTerm "scan_out\[$k\]"] getBBox]
    set head [scan_distance [lindex $run 0 0] $port_box]
    set tail [scan_distance [lindex $run end end] $port_box]
    if {$head < $tail} {
      set run [lreverse $run]
    }
    set last [scan_stitch $k $net $run]
    scan_drive_output "scan_out\[$k\]" $last
  }
  set last [scan_stitch 16 [scan_input_net "scan_in\[16\]"] [scan_order [dict get $flops_by_clock fab_clk]]]
  scan_drive_output "scan_out\[16\]" $last
} else {
  error "scan: unknown level $level"
}

# Every scan flop must now have its scan input
set open 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    incr open
  }
}
if {$open} {
  error "scan: $open scan flops left without a scan input"
}

# Connect the supplies of the new output buffers
global_connect

# Chain report: chain, length, then the flops from scan input to scan output
file mkdir [file dirname $report_file]
set out [open $report_file w]
puts $out "# chain flops first..last (each flop inverts: SDFH has only QN)"
foreach line $::chain_lines {
  lassign $line chain count names
  puts $out "chain $chain $count"
  foreach name $names {
    puts $out "  $name"
  }
}
close $out
foreach line $::chain_lines {
  puts "scan: chain [lindex $line 0] has [lindex $line 1] flops"
}
puts "scan: [dict size $first_stages] synchronizer first stages each followed by their second stage"

# Stage report

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc

# Estimate wires once cells have places
# Propagate the clocks once the tree is built, and take extracted wires once routed
set placed [expr {[string index $stage 0] >= 3}]
set step [string index $stage 0]
if {$step >= 4} {
  set_propagated_clock [all_clocks]
}
if {$step >= 5} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/${stage}_report.spef
  read_spef $::env(RESULTS_DIR)/${stage}_report.spef
} elseif {$placed} {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc box_area {box dbu} {
  expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $dbu / $dbu}
}

# Count cells by kind and threshold
# Taps, fill and decap are physical only and are left out of the counts.
set cells 0
set cell_area 0.0
set tap_area 0.0
set flops 0
set gates 0
set slvt 0
set macros {}
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    dict incr macros $name
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  if {[string match FILL* $name] || [string match DECAP* $name]} continue
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(DFF|SDF)} $name]} { incr flops }
  if {[string match ICG* $name]} { incr gates }
  if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
}
set core_area [box_area [$block getCoreArea] $dbu]
set die [$block getDieArea]

set report [open $::env(REPORTS_DIR)/${stage}_summary.txt w]
proc say {report text} {
  puts $text
  puts $report $text
}
say $report "stage $stage of [$block getName]"
say $report [format "die %.3f x %.3f um" \
  [expr {double([$die xMax] - [$die xMin]) / $dbu}] [expr {double([$die yMax] - [$die yMin]) / $dbu}]]
say $report "cells $cells"
say $report "flops $flops"
say $report "clock_gates $gates"
say $report [format "slvt_share_pct %.1f" [expr {100.0 * $slvt / max($cells, 1)}]]
say $report [format "cell_area_um2 %.1f" $cell_area]
say $report [format "tap_area_um2 %.1f" $tap_area]
dict for {name count} $macros {
  say $report "macros $name $count"
}
say $report [format "macro_area_um2 %.1f" $macro_area]
say $report [format "core_area_um2 %.1f" $core_area]

# Utilization as the floorplan defines it
# A tile counts its cells over its core. The top counts its cells and SRAMs
# over the hub, whose box its floorplan script leaves in the variable below.
if {[info exists ::env(HUB_BOX_FILE)] && [file exists $::env(HUB_BOX_FILE)]} {
  set hub [split [string trim [read [open $::env(HUB_BOX_FILE)]]]]
  lassign $hub x1 y1 x2 y2
  set hub_area [expr {($x2 - $x1) * ($y2 - $y1)}]
  set sram_area 0.0
  dict for {name count} $macros {
    if {[string match fakeram* $name]} {
      set master [[ord::get_db] findMaster $name]
      set sram_area [expr {$sram_area + $count * double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  say $report [format "hub_area_um2 %.1f" $hub_area]
  say $report [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $sram_area) / $hub_area}]]
} elseif {$core_area > 0} {
  say $report [format "utilization_pct %.1f" [expr {100.0 * $cell_area / $core_area}]]
}

# Report setup at the slow corner with derates
# Before placement the wires are unknown, so no slack is given.
if {$placed} {
  set worst [sta::worst_slack -max]
  say $report [format "worst_slack_ps %.1f" $worst]
  say $report [format "wns_ps %.1f" [expr {min($worst, 0.0)}]]
  say $report [format "tns_ps %.1f" [sta::total_negative_slack -max]]
  if {$step >= 4} {
    say $report [format "worst_hold_slack_ps %.1f" [sta::worst_slack -min]]
  }
  report_checks -path_delay max -group_path_count 20 -format end > $::env(REPORTS_DIR)/${stage}_ends.txt
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/${stage}_paths.txt
} else {
  say $report "slack not reported before placement"
}
close $report

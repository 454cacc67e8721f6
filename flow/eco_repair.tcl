# Timing repair on the routed layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_dont_use $::env(DONT_USE_CELLS)

# Read the constraints again with the tree built
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

# Time the routed wires
define_process_corner -ext_model_index 0 X
proc extract_for_timing {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_spef $::env(RESULTS_DIR)/$name.spef
}
extract_for_timing 5_2_route
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

# Put back a buffer at each input port whose net reaches logic directly
# The repair after the clock tree may take a port's buffer out or fold it into
# the logic behind it; in one top layout three stream inputs were left driving
# AND gates, and the sign-off wants a buffer between every port and its logic.
# Buffers, inverters, registers, clock gates and blocks may take a port as
# they stand. A new buffer, of the cell that the flow's port buffering uses,
# goes at the pin and takes every load of the port's net; it is kept from
# the repairs that follow.
proc restore_port_buffers {master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "port buffers: no cell $master_name"
  }
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set added {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set name [$bterm getName]
    if {$name in $clock_ports} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set loads {}
    set bare 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lappend loads $iterm
      set load_master [[$iterm getInst] getMaster]
      if {[$load_master isBlock]} continue
      if {[regexp {^(BUF|INV|CKINV|HB|DFF|SDF|DHL|DLL|ICG|ASYNC)} [$load_master getName]]} continue
      set bare 1
    }
    if {!$bare} continue
    set index [llength $added]
    set buffer [odb::dbInst_create $block $master "port_buffer_$index"]
    set out [odb::dbNet_create $block "port_buffer_net_$index"]
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $out
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    lappend added $buffer
    puts "port buffers: [$buffer getName] at $name, [llength $loads] loads"
  }
  global_connect
  foreach buffer $added {
    set_dont_touch [$buffer getName]
  }
  puts "port buffers: [llength $added] added"
}

# Repair hold with the margin that the routed wires take back
# Setup is repaired only where the hold buffers cost it. The router then
# updates the nets that the edits touched and keeps every other wire.
global_route -start_incremental
restore_port_buffers BUFx3_ASAP7_75t_SL
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -verbose 1
global_connect

# Report the result
extract_for_timing 5_2_route_eco
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
write_db $::env(RESULTS_DIR)/5_2_route_eco.odb

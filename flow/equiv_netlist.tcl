# Netlist for the equivalence check

read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]

# Take the scan outputs off
# They carry the chains and no function of the RTL, and the reference loses
# them too.
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}

# Tie open scan inputs low
# Until the chains are stitched every SI pin is open. With scan_en held low
# no SI pin can reach a register, so a tie stands in for the chain.
set open_inputs {}
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SI]
  if {$scan_input ne "NULL" && [$scan_input getNet] eq "NULL"} {
    lappend open_inputs $scan_input
  }
}
if {[llength $open_inputs] > 0} {
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] scan_open_tie]
  set open_net [odb::dbNet_create $block scan_open]
  [$tie findITerm L] connect $open_net
  foreach scan_input $open_inputs {
    $scan_input connect $open_net
  }
}
puts "netlist: [llength $open_inputs] open scan inputs tied low"

# Write the netlist without taps
write_verilog -remove_cells {TAPCELL*} $::env(NETLIST_FILE)

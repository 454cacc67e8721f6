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

# Repair hold with the margin that the routed wires take back
# Setup is repaired only where the hold buffers cost it. The router then
# updates the nets that the edits touched and keeps every other wire.
global_route -start_incremental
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

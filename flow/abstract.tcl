# Tile timing view and abstract

# Read one corner only
# With several corners loaded the fast view takes the slow clock-to-output,
# which would hide hold misses at the top, so each corner gets a session.
source $::env(SCRIPTS_DIR)/load.tcl
if {[llength $::env(CORNERS)] != 1} {
  error "abstract: name exactly one corner, not '$::env(CORNERS)'"
}
set view_corner $::env(CORNERS)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb

# Read constraints without a driver on the clock port
# A driving cell on the clock port would enter every arc of the view.
read_sdc $::env(VIEWS_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# Take the extracted wires of the routed tile, estimates before that
set spef $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# Write the view and the abstract
set views $::env(ABSTRACT_DIR)
file mkdir $views
write_timing_model -scene $view_corner $views/$::env(DESIGN_NAME)_$view_corner.lib
write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
puts "abstract: $view_corner view of $::env(ABSTRACT_SOURCE) in $views"

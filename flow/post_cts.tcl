# Timing repair after the clock tree

# Read the constraints again with the tree built
# The port budgets count from the registers' mean clock arrival, which the
# constraints can measure only once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement

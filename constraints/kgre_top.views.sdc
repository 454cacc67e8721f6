# Kenema-GRE top, timing views

# Core and fabric clocks
create_clock -name core_clk -period 943 [get_ports core_clk]
create_clock -name fab_clk -period 2500 [get_ports fab_clk]

# The clocks are asynchronous
# The crossings are timed inside the block, so the view keeps no arc between them.
set_clock_groups -asynchronous -group [get_clocks core_clk] -group [get_clocks fab_clk]

# Drivers and loads, none on the clock ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

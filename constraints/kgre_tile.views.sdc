# Evaluator tile, timing views

# Core clock
create_clock -name core_clk -period 943 [get_ports core_clk]

# Drivers and loads, none on the clock port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

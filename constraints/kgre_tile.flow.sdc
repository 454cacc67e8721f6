# Evaluator tile, synthesis and layout

# Core clock
# The layout closes at the 1.10 GHz grade, 909 ps with 440 ps port budgets,
# and is signed off at both grades. The 1.06 GHz grade's 943 ps and 450 ps
# leave every path more time.
create_clock -name core_clk -period 909 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets as in the functional constraints of the 1.10 GHz grade
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# Broadcast bus and result handshake from the top
set bus_inputs [get_ports {core_rst in_valid in_head in_data[*] res_ack scan_in[*]}]
set_input_delay {*}$core_outside -max 440 $bus_inputs
set_input_delay {*}$core_outside -min 0 $bus_inputs

# Credit and result register to the top
set bus_outputs [get_ports {in_credit res_toggle res_tag[*] res_rate[*] res_clamp scan_out[*]}]
set_output_delay {*}$core_outside -max 440 $bus_outputs
set_output_delay {*}$core_outside -min 0 $bus_outputs

# Scan controls are left free here, so that layout buffers scan_en and repairs
# hold on the shift paths at the functional clock. They get the bus budget,
# which their trees meet with room to spare.
set scan_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -max 440 $scan_controls
set_input_delay {*}$core_outside -min 0 $scan_controls

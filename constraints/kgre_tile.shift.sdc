# Evaluator tile, scan shift and capture at the tester's rate
# scan_en and test_mode are left free, so that shift paths, capture paths and
# the two controls themselves (scan_en to every scan flop, test_mode to every
# clock gate) are timed at the tester's rate.

# Core clock at the tester's rate
create_clock -name core_clk -period 10000 [get_ports core_clk]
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

# A tile port can reach a top port without a register between them in shift
# (the scan inputs do in the RTL), so each tile port gets the top's 3 ns
# tester budget plus 500 ps for the top's wire from its south edge to the
# farthest tile.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# Every data input, the scan controls, and every output
set tile_inputs [get_ports {core_rst in_valid in_head in_data[*] res_ack scan_in[*] scan_en test_mode}]
set_input_delay {*}$core_outside -max 3500 $tile_inputs
set_input_delay {*}$core_outside -min 0 $tile_inputs
set tile_outputs [get_ports {in_credit res_toggle res_tag[*] res_rate[*] res_clamp scan_out[*]}]
set_output_delay {*}$core_outside -max 3500 $tile_outputs
set_output_delay {*}$core_outside -min 0 $tile_outputs

# Evaluator tile, functional mode

# Core clock
# The period and the port budget below are the 1.06 GHz grade's, unless the
# settings of another speed grade, read before this file, set them.
if {![info exists core_period]} {
  set core_period 943
}
if {![info exists tile_port_budget]} {
  set tile_port_budget 450
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Hold the scan controls in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Every tile input is launched and every output is captured by a register stage
# of the top's bus channel beside the tile. Of the 915 ps that the 943 ps cycle
# leaves after 28 ps of uncertainty, the outside needs about 190 ps (76 ps from
# the stage's clock to its output at the slow corner, an inverter, up to 120 um
# of buffered channel wire and 30 ps of skew between the stage and the tile's
# registers) and the inside about 125 ps (a port buffer and the fan-out to the
# first flop, or a flop's output through a port buffer). Each side gets half,
# 450 ps, so both keep more than twice what they need. The 1.10 GHz grade's
# 909 ps leave 881 ps, and each side gets 440 ps.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# Broadcast bus and result handshake from the top
set bus_inputs [get_ports {core_rst in_valid in_head in_data[*] res_ack scan_in[*]}]
set_input_delay {*}$core_outside -max $tile_port_budget $bus_inputs
set_input_delay {*}$core_outside -min 0 $bus_inputs

# Credit and result register to the top
set bus_outputs [get_ports {in_credit res_toggle res_tag[*] res_rate[*] res_clamp scan_out[*]}]
set_output_delay {*}$core_outside -max $tile_port_budget $bus_outputs
set_output_delay {*}$core_outside -min 0 $bus_outputs

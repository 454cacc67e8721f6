# Kenema-GRE top, synthesis and layout

# Core clock
# The layout closes at the 1.10 GHz grade's 909 ps and is signed off at both
# grades; the port budgets are the same in both.
create_clock -name core_clk -period 909 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Fabric clock
create_clock -name fab_clk -period 2500 [get_ports fab_clk]
set_clock_uncertainty -setup 28 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their delays get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Clock crossings
# The configuration handshake passes held data under a request that crosses
# through two flops, so its data need only settle within a core period before
# the request is seen. No hold check applies across the asynchronous clocks.
set_max_delay 909 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

# The acknowledge, the status and error flags, the reset flag and the Gray-coded
# result counter cross through two flops. One core period bounds the skew
# between the counter's bits to less than one count. No hold check applies
# across the asynchronous clocks.
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]

# Asynchronous resets
# Each reset may change at any time and enters a reset synchronizer of its own
# clock, so its wire is bounded to one period of that clock and not held.
set_max_delay 909 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 2500 -ignore_clock_latency -from [get_ports fab_rst_n]
set_false_path -hold -from [get_ports fab_rst_n]

# Port budgets from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fab_outside [at_mean_arrival fab_clk]

# Channel stream from channel estimation, across the die
set channel_inputs [get_ports {chan_tvalid chan_tdata[*] chan_tlast}]
set_input_delay {*}$core_outside -max 470 $channel_inputs
set_input_delay {*}$core_outside -min 0 $channel_inputs
set_output_delay {*}$core_outside -max 470 [get_ports chan_tready]
set_output_delay {*}$core_outside -min 0 [get_ports chan_tready]

# Group stream from the adjacent scheduler core
set group_inputs [get_ports {grp_tvalid grp_tdata[*]}]
set_input_delay {*}$core_outside -max 380 $group_inputs
set_input_delay {*}$core_outside -min 0 $group_inputs
set_output_delay {*}$core_outside -max 380 [get_ports grp_tready]
set_output_delay {*}$core_outside -min 0 [get_ports grp_tready]

# Result stream
set_input_delay {*}$core_outside -max 425 [get_ports res_tready]
set_input_delay {*}$core_outside -min 0 [get_ports res_tready]
set result_outputs [get_ports {res_tvalid res_tdata[*]}]
set_output_delay {*}$core_outside -max 425 $result_outputs
set_output_delay {*}$core_outside -min 0 $result_outputs

# AHB-Lite slave on the fabric clock
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$fab_outside -max 1000 $ahb_inputs
set_input_delay {*}$fab_outside -min 0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_output_delay {*}$fab_outside -max 1000 $ahb_outputs
set_output_delay {*}$fab_outside -min 0 $ahb_outputs

# Scan chains are idle in functional mode, where the test controller reads no
# scan output. Chains 0 to 15 cross the die from the south edge to their tiles,
# so they get 100 ps outside and the rest of the core cycle inside. The fabric
# chain keeps the AHB-Lite budget. No path through them is left open.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set_input_delay {*}$core_outside -max 100 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_output_delay {*}$core_outside -max 100 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$fab_outside -max 1000 [get_ports {scan_in[16]}]
set_input_delay {*}$fab_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$fab_outside -max 1000 [get_ports {scan_out[16]}]
set_output_delay {*}$fab_outside -min 0 [get_ports {scan_out[16]}]

# Scan controls are left free here, so that layout buffers scan_en and repairs
# hold on the shift paths at the functional clock. They change only between
# shift and capture, several tester cycles apart, so they get no outside budget
# and two core cycles to cross the die into the tiles. The shift constraints,
# which leave them free too, time them at the tester's rate with its 3 ns.
set scan_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -max 0 $scan_controls
set_input_delay {*}$core_outside -min 0 $scan_controls
set_multicycle_path 2 -setup -from $scan_controls
set_multicycle_path 1 -hold -from $scan_controls

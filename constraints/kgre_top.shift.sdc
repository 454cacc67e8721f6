# Kenema-GRE top, scan shift and capture at the tester's rate
# scan_en and test_mode are left free, so that shift paths, capture paths and
# the two controls themselves (scan_en to every scan flop, test_mode to every
# clock gate) are timed at the tester's rate.

# Core clock at the tester's rate
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Fabric clock at the tester's rate
create_clock -name fab_clk -period 10000 [get_ports fab_clk]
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
set_max_delay 943 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

# The acknowledge, the status and error flags, the reset flag and the Gray-coded
# result counter cross through two flops. One core period bounds the skew
# between the counter's bits to less than one count. No hold check applies
# across the asynchronous clocks.
set_max_delay 943 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]

# Asynchronous resets
# Each reset may change at any time and enters a reset synchronizer of its own
# clock, so its wire is bounded to one period of that clock and not held.
set_max_delay 943 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 2500 -ignore_clock_latency -from [get_ports fab_rst_n]
set_false_path -hold -from [get_ports fab_rst_n]

# Port budgets from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fab_outside [at_mean_arrival fab_clk]

# Core ports: the tester's 3 ns each way
set core_inputs [get_ports {chan_tvalid chan_tdata[*] chan_tlast grp_tvalid grp_tdata[*] res_tready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set_input_delay {*}$core_outside -max 3000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set core_outputs [get_ports {chan_tready grp_tready res_tvalid res_tdata[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Fabric ports: the tester's 3 ns each way
set fab_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready scan_in[16]}]
set_input_delay {*}$fab_outside -max 3000 $fab_inputs
set_input_delay {*}$fab_outside -min 0 $fab_inputs
set fab_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp scan_out[16]}]
set_output_delay {*}$fab_outside -max 3000 $fab_outputs
set_output_delay {*}$fab_outside -min 0 $fab_outputs

# Scan controls: the tester's 3 ns at the registers of each clock
# scan_en and test_mode reach the registers and clock gates of both clocks, so
# each clock's registers are held from that clock's own mean arrival, which the
# hold checks of each clock use.
set scan_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -max 3000 $scan_controls
set_input_delay {*}$core_outside -min 0 $scan_controls
set_input_delay {*}$fab_outside -max 3000 -add_delay $scan_controls
set_input_delay {*}$fab_outside -min 0 -add_delay $scan_controls

# The tester changes the scan controls in relation to both clocks, so their
# setup is bounded by the tester's period from the 3 ns outside, in place of
# the crossing bounds between the clocks above. The crossing's own hold checks
# stay off, and each clock keeps the hold check from its own arrival.
set_max_delay 10000 -ignore_clock_latency -from $scan_controls -to [get_clocks core_clk]
set_max_delay 10000 -ignore_clock_latency -from $scan_controls -to [get_clocks fab_clk]

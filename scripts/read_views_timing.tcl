# Read-back of the top's timing view

set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
set out $::env(READBACK_OUT)
set core_outside $::env(CORE_OUTSIDE_PS)
set fab_outside $::env(FAB_OUTSIDE_PS)
set core_period $::env(CORE_PERIOD_PS)
set failures 0

proc note {text} {
  puts "timing $::corner: $text"
}

proc miss {text} {
  incr ::failures
  puts "timing $::corner: FAIL $text"
}

proc figure {name value} {
  puts "readback $::corner $name $value"
}

# Read the view, the driver's cells and the wrapper
note "reading [file tail $views/kgre_top_$corner.lib]"
read_liberty $views/kgre_top_$corner.lib
foreach library [split $::env(DRIVER_LIBS) " "] {
  read_liberty $library
}
read_verilog $::env(WRAPPER_FILE)
link_design kgre_top_wrapper

# Compare the view's pins with the wrapper's connections
set view_bits [llength [get_pins u_kgre_top/*]]
set wrapper_bits [llength [get_ports *]]
figure view_pin_bits $view_bits
figure wrapper_port_bits $wrapper_bits
if {$view_bits != $wrapper_bits} {
  miss "the view has $view_bits pin bits, the wrapper connects $wrapper_bits"
}
foreach pin [get_pins u_kgre_top/*] {
  if {[get_net -of_objects $pin] eq ""} {
    miss "[get_full_name $pin] is not connected"
  }
}

# Constrain the ports with their budgets
# The virtual clocks stand for your registers at the ports, which your tree
# balances to the block's mean register arrival, so each carries that latency.
# The core clock's period is that of the speed grade read back.
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fab_clk -period 2500 [get_ports fab_clk]
create_clock -name soc_core_clk -period $core_period
create_clock -name soc_fab_clk -period 2500
set_clock_latency $core_outside [get_clocks soc_core_clk]
set_clock_latency $fab_outside [get_clocks soc_fab_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [get_clocks {core_clk fab_clk}]
set_clock_groups -asynchronous -group {core_clk soc_core_clk} -group {fab_clk soc_fab_clk}
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Leave the resets untimed
# Each enters a reset synchronizer of its own clock inside the block.
set_false_path -from [get_ports {core_rst_n fab_rst_n}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port groups: name, ports, outside clock, budget in ps, direction
set groups {
  channel_in   {chan_tvalid chan_tdata[*] chan_tlast}                       soc_core_clk 470  in
  channel_out  {chan_tready}                                                 soc_core_clk 470  out
  group_in     {grp_tvalid grp_tdata[*]}                                     soc_core_clk 380  in
  group_out    {grp_tready}                                                  soc_core_clk 380  out
  result_in    {res_tready}                                                  soc_core_clk 425  in
  result_out   {res_tvalid res_tdata[*]}                                     soc_core_clk 425  out
  ahb_in       {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready} soc_fab_clk 1000 in
  ahb_out      {ahb_hreadyout ahb_hrdata[*] ahb_hresp}                       soc_fab_clk 1000 out
  scan_core_in  {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]} soc_core_clk 100 in
  scan_core_out {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]} soc_core_clk 100 out
  scan_fab_in   {scan_in[16]}                                                soc_fab_clk 1000 in
  scan_fab_out  {scan_out[16]}                                               soc_fab_clk 1000 out
}
foreach {name patterns clock budget direction} $groups {
  set ports [get_ports $patterns]
  if {[llength $ports] == 0} {
    miss "no port matches $name ($patterns)"
    continue
  }
  if {$direction eq "in"} {
    set_input_delay -clock $clock -max $budget $ports
    set_input_delay -clock $clock -min 0 $ports
  } else {
    set_output_delay -clock $clock -max $budget $ports
    set_output_delay -clock $clock -min 0 $ports
  }
}

# Report the worst path of each group, late and early
set report $out/paths_$corner.txt
file delete $report
foreach {name patterns clock budget direction} $groups {
  set ports [get_ports $patterns]
  set side [expr {$direction eq "in" ? "-from" : "-to"}]
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths $side $ports -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
      miss "$name has no $check path"
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      miss "$name $check slack '$slack' is not a number"
      continue
    }
    set slack [format %.1f $slack]
    figure ${name}_${check}_slack_ps $slack
    if {$slack < 0} {
      miss "$name $check slack $slack ps"
    }
    report_checks $side $ports -path_delay $delay -fields {slew cap input_pins} -digits 1 >> $report
  }
}
note "paths in $report"

# Refuse an input or output that no check reached
# Clocks, resets and the scan controls held by case analysis are left out, as
# are the AHB-Lite pins that the slave never reads and HRESP, which is tied low.
set left_out {core_clk fab_clk core_rst_n fab_rst_n scan_en test_mode ahb_haddr[0] ahb_haddr[1] ahb_htrans[0] ahb_hresp}
set open_ports 0
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $left_out} continue
  set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  if {[llength [find_timing_paths $side $port -path_delay max]] == 0} {
    incr open_ports
    miss "no constraint reaches $name"
  }
}
figure unconstrained_ports $open_ports

if {$failures} {
  note "$failures failures"
  exit 1
}
note "read back, every group met its budget"

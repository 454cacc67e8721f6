# Clock tree insertion, skew and slew

source [file join [file dirname [info script]] timing_common.tcl]
set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)
set out $::env(TIMING_OUT)
load_layout $corner $::env(TIMING_ODB) $::env(TIMING_SPEF) $::env(TIMING_SDC)
check_annotation $out/annotation_${mode}_$corner.txt

# Read the clock slew limit, if the constraints set one
set slew_limit ""
foreach file $::env(TIMING_SDC) {
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*set_max_transition\s} $line] && [string match "*-clock_path*" $line]} {
      foreach word [lrange $line 1 end] {
        if {[string is double -strict $word]} {
          set slew_limit [expr {$slew_limit eq "" ? $word : min($slew_limit, $word)}]
          break
        }
      }
    }
  }
  close $channel
}
figure clock_slew_limit_ps [expr {$slew_limit eq "" ? "none" : $slew_limit}]

# Find the registers at the ports
# A register is on a port path when a data input reaches it or it reaches an
# output. Clock inputs and inputs held by case analysis lead nowhere here.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set data_inputs [lmap port [all_inputs] {
  if {[get_full_name $port] in $clock_ports} continue
  set port
}]
set port_registers {}
foreach pin [get_fanout -from $data_inputs -endpoints_only] {
  dict set port_registers [get_full_name [$pin instance]] 1
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
  if {[get_property $pin is_port]} continue
  dict set port_registers [get_full_name [$pin instance]] 1
}

# Measure the arrival at each register clock pin
# The insertion delay of a pin is midway between its early and late arrival
# of the rising edge, so the derates fall out.
proc insertion {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq "" || abs($early) > 1e20 || abs($late) > 1e20} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

proc spread {prefix values} {
  figure ${prefix}_count [llength $values]
  if {[llength $values] == 0} {
    return
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  figure ${prefix}_insertion_min_ps [format_ps $low]
  figure ${prefix}_insertion_max_ps [format_ps $high]
  figure ${prefix}_insertion_mean_ps [format_ps [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  figure ${prefix}_skew_ps [format_ps [expr {$high - $low}]]
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  step "measuring $name in $mode mode at the $corner corner"
  set all {}
  set at_ports {}
  set macros {}
  set unclocked 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    set time [insertion $pin]
    if {$time eq ""} {
      incr unclocked
      continue
    }
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
      dict lappend macros [get_property $cell ref_name] $time
      continue
    }
    lappend all $time
    if {[dict exists $port_registers [get_full_name $cell]]} {
      lappend at_ports $time
    }
  }
  spread ${name}_registers $all
  spread ${name}_port_registers $at_ports
  dict for {master times} $macros {
    spread ${name}_${master} $times
  }
  figure ${name}_registers_without_arrival $unclocked
  if {[llength $all] == 0} {
    fail "$name reaches no register in $mode mode"
  }
  if {$unclocked > 0} {
    miss "$unclocked registers of $name have no clock arrival in $mode mode"
  }
}

# Count the registers that no clock reaches
# A sink cut off the tree drops out of every clock's list above, so it is
# found only against the design's whole list of registers.
set clocked {}
foreach clock [all_clocks] {
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    dict set clocked [get_full_name $pin] 1
  }
}
set lost {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![dict exists $clocked [get_full_name $pin]]} {
    lappend lost [get_full_name $pin]
  }
}
figure registers_without_clock [llength $lost]
if {[llength $lost] > 0} {
  miss "[llength $lost] registers have no clock in $mode mode, first [lindex $lost 0]"
}

# Measure the slew at every pin of the clock tree
# The walk goes from each clock source over its nets, and through every cell
# but registers and macros (buffers, inverters, clock gates and muxes).
set tree {}
set nets {}
foreach port $clock_ports {
  lappend nets [get_nets -quiet -of_objects [get_ports $port]]
}
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach pin [get_pins -quiet -of_objects $net] {
    set pin_name [get_full_name $pin]
    if {[dict exists $tree $pin_name]} continue
    dict set tree $pin_name $pin
    if {[get_property $pin direction] ne "input"} continue
    set cell [$pin instance]
    if {![get_property $cell is_clock_gate] && ([get_property $cell is_sequential] || [get_property $cell is_macro])} continue
    foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      if {[dict exists $tree [get_full_name $output]]} continue
      dict set tree [get_full_name $output] $output
      lappend nets [get_nets -quiet -of_objects $output]
    }
  }
}
set worst 0.0
set worst_pin ""
set worst_sink 0.0
set over 0
foreach {pin_name pin} $tree {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {[get_property $pin is_register_clock] && $slew > $worst_sink} {
    set worst_sink $slew
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $pin_name
  }
  if {$slew_limit ne "" && $slew > $slew_limit} {
    incr over
  }
}
figure clock_tree_pins [dict size $tree]
figure clock_slew_max_ps [format_ps $worst]
figure clock_pin_slew_max_ps [format_ps $worst_sink]
path_line "clock slew [format_ps $worst] at $worst_pin"
if {[dict size $tree] == 0} {
  fail "the walk from the clock sources found no pin"
}
if {$slew_limit ne ""} {
  figure clock_slew_pins_over_limit $over
  if {$over > 0} {
    miss "$over clock tree pins are over the $slew_limit ps slew limit, worst [format_ps $worst] ps at $worst_pin"
  }
}
finish

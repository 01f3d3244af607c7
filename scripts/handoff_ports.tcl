read_liberty $block_lib
foreach lib $driver_libs {
  read_liberty $lib
}
read_verilog $wrapper
link_design handoff_top

# clocks at the block's pins, and the block's own insertion delay
foreach {clock period setup_margin hold_margin} $clocks {
  create_clock -name $clock -period $period [get_ports $clock]
  set_clock_uncertainty -setup $setup_margin [get_clocks $clock]
  set_clock_uncertainty -hold $hold_margin [get_clocks $clock]
}
set_propagated_clock [all_clocks]
foreach {port driver} $drivers {
  set_driving_cell -lib_cell $driver -pin Y [get_ports $port]
}
foreach {port load} $loads {
  set_load $load [get_ports $port]
}

# the budgets count from the mean arrival at the block's registers, taken
# here as the middle of the view's shortest and longest clock tree path
proc interpolate {index values at} {
  if {$at <= [lindex $index 0]} {
    return [lindex $values 0]
  }
  for {set i 1} {$i < [llength $index]} {incr i} {
    set x1 [lindex $index $i]
    if {$at <= $x1 || $i == [llength $index] - 1} {
      set x0 [lindex $index [expr {$i - 1}]]
      set y0 [lindex $values [expr {$i - 1}]]
      set y1 [lindex $values $i]
      return [expr {$y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)}]
    }
  }
}
set insertion [dict create]
foreach {clock index early late} $clock_trees {
  set slew [get_property [get_pins u_block/$clock] slew_max_rise]
  set delay [expr {([interpolate $index $early $slew] + [interpolate $index $late $slew]) / 2.0}]
  dict set insertion $clock $delay
  puts "insertion $clock [format %.2f $delay] slew [format %.2f $slew]"
}

foreach {port direction clock low high} $budgets {
  set mean [dict get $insertion $clock]
  if {$direction eq "input"} {
    set_input_delay -clock $clock -max [expr {$high + $mean}] [get_ports $port]
    set_input_delay -clock $clock -min [expr {$low + $mean}] [get_ports $port]
  } else {
    set_output_delay -clock $clock -max [expr {$high - $mean}] [get_ports $port]
    set_output_delay -clock $clock -min [expr {$low - $mean}] [get_ports $port]
  }
}

foreach {port direction clock low high} $budgets {
  set pin [expr {$direction eq "input" ? [get_pins u_block/$port] : [get_ports $port]}]
  puts "slack $port [get_property $pin slack_max] [get_property $pin slack_min]"
}
puts "timing done"

# env: CLOCK_SKEW_DB, CLOCK_SKEW_REPORT, CLOCK_SKEW_LIMIT and
# PORT_SPREAD_LIMIT in ps
source flow/settings.tcl
set skew_limit $::env(CLOCK_SKEW_LIMIT)
set spread_limit $::env(PORT_SPREAD_LIMIT)
set corners {slow typical fast}
load_scenes $::env(CLOCK_SKEW_DB) func $corners

# extracted wires once routed, estimated before
set block [ord::get_db_block]
if {[[[$block findBTerm clk] getNet] getWire] ne "NULL"} {
  extract_parasitics -ext_model_file $extraction_rules -for_timing
  set wires extracted
} else {
  estimate_parasitics -placement
  set wires estimated
}
read_modes_again

# registers at the ports of the core domain: those that inputs reach and
# those that start a path to an output
set port_registers {}
set inputs [all_inputs -no_clocks]
foreach path [find_timing_paths -from $inputs -path_delay max -scenes func_slow -group_path_count 100000 \
                -endpoint_path_count 1] {
  lappend port_registers [get_full_name [get_property $path endpoint_clock_pin]]
}
foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
  lappend port_registers [get_full_name $pin]
}
set port_registers [lsort -unique $port_registers]

set report [open $::env(CLOCK_SKEW_REPORT) w]
puts $report "clock clk, $wires wires; limits: skew $skew_limit ps, port registers $spread_limit ps from the mean"
puts $report [format "%-8s %9s %7s %9s %9s %9s %7s %6s %7s  %s" corner registers macros \
  first_ps last_ps mean_ps skew_ps ports spread worst_port]
set failures {}
foreach corner $corners {
  set registers [clock_arrivals clk func_$corner]
  set all [clock_arrivals clk func_$corner 1]
  set macros [expr {[dict size $all] - [dict size $registers]}]
  set times [dict values $all]
  set first [tcl::mathfunc::min {*}$times]
  set last [tcl::mathfunc::max {*}$times]
  set skew [expr {$last - $first}]
  set mean [expr {[tcl::mathop::+ {*}[dict values $registers]] / [dict size $registers]}]

  set ports 0
  set spread 0.0
  set worst -
  foreach pin $port_registers {
    if {![dict exists $registers $pin]} continue
    incr ports
    set offset [expr {abs([dict get $registers $pin] - $mean)}]
    if {$offset > $spread} {
      set spread $offset
      set worst $pin
    }
  }
  puts $report [format "%-8s %9d %7d %9.1f %9.1f %9.1f %7.1f %6d %7.1f  %s" $corner [dict size $registers] $macros \
    $first $last $mean $skew $ports $spread $worst]
  if {$skew > $skew_limit} {
    lappend failures "$corner: skew [format %.1f $skew] ps over $skew_limit"
  }
  if {!$ports} {
    lappend failures "$corner: no port register found"
  }
  if {$spread > $spread_limit} {
    lappend failures "$corner: $worst is [format %.1f $spread] ps from the mean, over $spread_limit"
  }
}
puts $report [expr {[llength $failures] ? "FAIL" : "PASS"}]
foreach failure $failures {
  puts $report $failure
}
close $report

set channel [open $::env(CLOCK_SKEW_REPORT)]
puts [read $channel]
close $channel
if {[llength $failures]} {
  error "clock skew: [join $failures {; }]"
}

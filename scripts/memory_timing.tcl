# Worst slack of a layout at one mode and corner, by group, under the
# constraints of constraints/fde.sdc alone (before) and with
# constraints/memory_corners.sdc read after it (after):
#   (a) memory read data to its register, setup and hold
#   (b) setup of the memories' inputs (address, enables, write data, mask)
#   (c) hold of the memories' inputs
#   (d) the whole design, setup and hold
# Environment: MEMORY_TIMING_DB, _MODE, _CORNER, _SPEF, _OUT (figures),
# _PATHS (the worst path of each group after). A group with no path fails.
source flow/settings.tcl
set db $::env(MEMORY_TIMING_DB)
set mode $::env(MEMORY_TIMING_MODE)
set corner $::env(MEMORY_TIMING_CORNER)

set ::clock_tree_built 1
load_scenes $db $mode $corner
read_spef $::env(MEMORY_TIMING_SPEF)
read_modes_again

set block [ord::get_db_block]
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories [$inst getName]
  }
}
if {[llength $memories] != 9} {
  error "memory_timing: [llength $memories] memories, not 9"
}
set memory_cells [get_cells $memories]
set memory_inputs {}
set memory_outputs {}
foreach pin [get_pins -of_objects $memory_cells] {
  if {[get_property $pin is_clock]} continue
  if {[get_property $pin direction] eq "input"} {
    lappend memory_inputs $pin
  } elseif {[get_property $pin direction] eq "output"} {
    lappend memory_outputs $pin
  }
}

# the worst slack of a group over its clocks; a group without a path fails
proc worst {name delay args} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {![llength $paths]} {
    error "memory_timing: group $name has no $delay path"
  }
  set slack {}
  foreach path $paths {
    set value [get_property $path slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  return $slack
}

proc groups {} {
  set result [dict create]
  dict set result a_setup [worst a_setup max -from $::memory_outputs]
  dict set result a_hold [worst a_hold min -from $::memory_outputs]
  dict set result b_setup [worst b_setup max -to $::memory_inputs]
  dict set result c_hold [worst c_hold min -to $::memory_inputs]
  dict set result d_setup [worst d_setup max]
  dict set result d_hold [worst d_hold min]
  return $result
}

# one memory's arcs as timed: the hold and setup of an address pin and
# the clock-to-output delay of a read data pin, late and early
set probe_memory u_inbuf.u_ram.u_macro
proc probe {} {
  set memory $::probe_memory
  set values {}
  foreach {name delay args pattern} [list \
      hold min [list -to $memory/raddr_in\[0\]] {([-0-9.]+) +[-0-9.]+ +library hold time} \
      setup max [list -to $memory/raddr_in\[0\]] {([-0-9.]+) +[-0-9.]+ +library setup time} \
      read_late max [list -through $memory/rdata_out\[0\]] "(\[-0-9.\]+) +\[-0-9.\]+ \[v^\] $memory/rdata_out\\\[0\\\]" \
      read_early min [list -through $memory/rdata_out\[0\]] "(\[-0-9.\]+) +\[-0-9.\]+ \[v^\] $memory/rdata_out\\\[0\\\]"] {
    with_output_to_variable text { report_checks -path_delay $delay -digits 2 {*}$args }
    if {![regexp $pattern $text -> value]} {
      error "memory_timing: no $name value at $memory in:\n$text"
    }
    lappend values $name [expr {abs($value)}]
  }
  return $values
}

set before [groups]
set probe_before [probe]
set ::env(SDC_CORNER) $corner
read_sdc -mode $mode constraints/memory_corners.sdc
set after [groups]
set probe_after [probe]

set out [open $::env(MEMORY_TIMING_OUT) w]
foreach group [dict keys $after] {
  puts $out [format "%s %s %s %.1f %.1f" $mode $corner $group \
    [dict get $before $group] [dict get $after $group]]
}
foreach {name value} $probe_before {
  puts $out [format "%s %s probe_%s %.2f %.2f" $mode $corner $name $value [dict get $probe_after $name]]
}
close $out

# the worst path of each group after, with the memory pin's check
set paths [open $::env(MEMORY_TIMING_PATHS) w]
foreach {group delay args} [list a_setup max [list -from $memory_outputs] a_hold min [list -from $memory_outputs] \
    b_setup max [list -to $memory_inputs] c_hold min [list -to $memory_inputs] \
    d_setup max {} d_hold min {}] {
  puts $paths "== $mode $corner $group"
  with_output_to_variable text { report_checks -path_delay $delay -group_path_count 1 -digits 1 {*}$args }
  puts $paths $text
}
close $paths
puts "memory timing done"

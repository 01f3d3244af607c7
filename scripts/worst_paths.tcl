# env: PATHS_CORNER (slow or fast), PATHS_EXCERPT
source flow/settings.tcl
set corner $::env(PATHS_CORNER)
if {$corner ni {slow fast}} {
  error "worst paths: corner $corner is neither slow nor fast"
}
set reports $build_dir/reports
file mkdir $reports

# one corner a session, as sign-off times them
set ::clock_tree_built 1
load_scenes $build_dir/final/fde.odb {func shift} $corner
extract_parasitics -ext_model_file $extraction_rules -for_timing
read_modes_again

# path ends; a query that finds nothing stops the run
proc require {what objects} {
  if {![llength $objects]} {
    error "worst paths: no $what found"
  }
  return $objects
}

set gates [get_cells -filter "ref_name =~ ICGx1_ASAP7_75t_*" *]
set gate_enables [require "clock gate enable" [get_pins -quiet -of_objects $gates -filter "name == ENA"]]
set memory_enables {}
foreach pin {wen_in ren_in we_in ce_in} {
  lappend memory_enables {*}[get_pins -quiet *.u_macro/$pin]
}
require "memory enable" $memory_enables
set ready [require "ready register" [get_cells -quiet u_hold.ready_q*]]

# the gates of the sections and memory clock pins, where the design has them
set activity_gates [get_cells -quiet {*_gate.u_clock_gate.u_cell *.u_rclk_gate.u_cell *.u_wclk_gate.u_cell *.u_clk_gate.u_cell}]
set activity_enables [get_pins -quiet -of_objects $activity_gates -filter "name == ENA"]
set memory_gates [get_cells -quiet {*.u_rclk_gate.u_cell *.u_wclk_gate.u_cell *.u_clk_gate.u_cell}]
set memory_gate_enables [get_pins -quiet -of_objects $memory_gates -filter "name == ENA"]

# the FFT units' stage control: frame counters, the phase and turn
# registers of the butterflies, the delay lines' pointers and the
# twiddle tables' index counters
set control {}
foreach pattern {u_stage*.count_q* u_stage*.out_count_q* u_stage*.loop_phase_q* u_stage*.loop_turn_q*
                 u_stage*.g_split.result_phase_q* u_delay*.pointer_q* u_twiddle*.count_q*} {
  lappend control {*}[require "register $pattern" [get_cells -quiet u_*_fft.$pattern]]
}

# report text cut down to the start, the end, the clock lines, the
# stages with the longest delay, and a line of totals; a stage is a
# cell's input wire and its arc
proc excerpt {text {kept 3}} {
  set lines [split $text \n]
  set stages {}
  set first -1
  set last -1
  set wire 0.0
  set cell 0.0
  set levels 0
  set fanout 0
  set stage_start -1
  set stage_wire 0.0
  set hold_buffers 0
  set hold_delay 0.0
  for {set index 0} {$index < [llength $lines]} {incr index} {
    if {![regexp {^ *(?:(\d+) +)?(?:[-\d.]+ +)?[-\d.]+ +([-\d.]+) +[-\d.]+ [\^v] (\S+) \(\S+\)} \
            [lindex $lines $index] -> pin_fanout delay pin]} {
      continue
    }
    if {$first < 0} {
      set first $index
    }
    set last $index
    if {$pin_fanout eq ""} {
      set wire [expr {$wire + $delay}]
      set stage_start $index
      set stage_wire $delay
      continue
    }
    set cell [expr {$cell + $delay}]
    incr levels
    set fanout [expr {max($fanout, $pin_fanout)}]
    if {$stage_start < 0} {
      set stage_start $index
    }
    lappend stages [list $stage_start $index [expr {$stage_wire + $delay}]]
    if {[regexp {^hold\d+/} $pin]} {
      incr hold_buffers
      set hold_delay [expr {$hold_delay + $stage_wire + $delay}]
    }
    set stage_start -1
    set stage_wire 0.0
  }
  if {$first < 0} {
    error "worst paths: no path in the report"
  }

  set keep [dict create $first 1 [expr {$first + 1}] 1 $last 1]
  foreach stage [lrange [lsort -real -decreasing -index 2 $stages] 0 [expr {$kept - 1}]] {
    lassign $stage from to
    for {set index $from} {$index <= $to} {incr index} {
      dict set keep $index 1
    }
  }

  set result {}
  set skipped 0
  set summary {clock \S+ \(\S+ edge\)|clock network delay|clock uncertainty|reconvergence|library (setup|hold)|external delay|max_delay|arrival time|required time|slack}
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {$index > $first && $index < $last && ![dict exists $keep $index]} {
      incr skipped
      continue
    }
    if {$skipped} {
      lappend result "                          ... $skipped lines"
      set skipped 0
    }
    if {[dict exists $keep $index] || [regexp {^(Startpoint|Endpoint|Path Type| +\(|Fanout|-|$)} $line]
        || [regexp $summary $line]} {
      lappend result $line
    }
  }
  set result [split [string trimright [join $result \n]] \n]
  lappend result [format "totals: %d cells %.1f ps, wires %.1f ps, largest fanout %d, %d hold buffers %.1f ps" \
    $levels $cell $wire $fanout $hold_buffers $hold_delay]
  return [join $result \n]
}

# each path to the full report with its neighbours, and the worst one
# in short to the excerpt
set fields {input_pin slew capacitance fanout}
set excerpt_channel [open $::env(PATHS_EXCERPT) w]
foreach scene $scenes {
  puts $excerpt_channel [format "worst slack, scene %s: setup %.2f ps, hold %.2f ps" $scene \
    [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
puts $excerpt_channel ""

proc worst_path {title scene delay args} {
  global fields reports excerpt_channel
  set name [string map {" " _} [string tolower [lindex [split $title :] 0]]]
  report_checks -path_delay $delay -scenes $scene {*}$args -group_path_count 10 -endpoint_path_count 1 \
    -sort_by_slack -fields $fields -digits 1 > $reports/paths_${name}_$scene.txt
  with_output_to_variable text {
    report_checks -path_delay $delay -scenes $scene {*}$args -group_path_count 1 -sort_by_slack \
      -fields $fields -digits 1
  }
  # the first group printed need not hold the worst path
  set worst ""
  set worst_slack ""
  foreach path [regexp -all -inline {Startpoint:.*?slack \([A-Z]+\)} $text] {
    regexp {([-\d.]+) +slack} $path -> slack
    if {$worst eq "" || $slack < $worst_slack} {
      set worst $path
      set worst_slack $slack
    }
  }
  if {$worst eq ""} {
    error "worst paths: $title finds no path"
  }
  puts $excerpt_channel "== $title, scene $scene\n[excerpt $worst]\n"
}

if {$corner eq "slow"} {
  worst_path "Setup: worst path" func_slow max
  worst_path "Freeze enable: ready_q to a clock gate enable" func_slow max -from $ready -to $gate_enables
  worst_path "Freeze enable to memories: ready_q to a memory enable" func_slow max -from $ready -to $memory_enables
  if {[llength $activity_enables]} {
    worst_path "Activity gates: worst path to a section or memory gate enable" func_slow max -to $activity_enables
  } else {
    puts $excerpt_channel "== Activity gates: the design has no section or memory gates\n"
  }
  # from release 1.3 the freeze enable reaches the memory gates too
  if {[llength $memory_gate_enables]} {
    worst_path "Memory gate enables: worst path to a memory clock gate enable" func_slow max -to $memory_gate_enables
    if {[catch {worst_path "Freeze enable to memory gates: ready_q to a memory clock gate enable" func_slow max \
                  -from $ready -to $memory_gate_enables} message]} {
      puts $excerpt_channel "== Freeze enable to memory gates: $message\n"
    }
  }
  worst_path "FFT stage control: worst path from a counter, phase or pointer register" func_slow max -from $control
} else {
  worst_path "Hold: worst path in func" func_fast min
  worst_path "Hold: worst path in shift" shift_fast min
  set data_pins [lmap pin [all_registers -data_pins] {
    expr {[get_property $pin name] in {SI SE} ? [continue] : $pin}
  }]
  worst_path "Functional hold: worst path in func to a D or memory pin" func_fast min -to $data_pins
}
close $excerpt_channel

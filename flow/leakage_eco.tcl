source flow/settings.tcl
set eco_dir $::env(ECO_DIR)
set reports $eco_dir/reports
file mkdir $eco_dir/final $reports

# release 1.0's routed block at the slow corner in both modes, with its
# extracted parasitics, and the constraints read again once these stand,
# as sign-off reads them; hold at the fast corner is checked in a
# session of its own
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build_dir/final/fde.odb
read_lef $rvt_lef
suppress_message LPN 157
set ::clock_tree_built 1
read_spef -name slow $build_dir/handoff/fde_slow.spef
# ECO_MODES=func leaves shift to the checks below: with both modes
# loaded, the port budgets of func may count from a ring register that
# only shift clocks by clk, and so lose the clock's latency
set eco_modes [expr {[info exists ::env(ECO_MODES)] ? $::env(ECO_MODES) : {func shift}}]
set ::scenes {}
foreach mode $eco_modes {
  read_constraints $mode
  define_scene ${mode}_slow -mode $mode -liberty $slow_libs -spef slow
  lappend ::scenes ${mode}_slow
}
read_modes_again

proc setup_slack {} {
  tcl::mathfunc::min {*}[lmap scene $::scenes { worst_slack -max -scene $scene }]
}

proc hold_slack {} {
  tcl::mathfunc::min {*}[lmap scene $::scenes { worst_slack -min -scene $scene }]
}

proc near_endpoints {scene limit} {
  with_output_to_variable text {
    report_checks -path_delay max -scenes $scene -slack_max $limit -group_path_count 1000000 \
      -endpoint_path_count 1 -format end
  }
  regexp -all {\((MET|VIOLATED)\)} $text
}

# kit leakage by cell, and the RVT cells whose fast view lacks arcs
set leakage [dict create]
set incomplete {}
set channel [open $eco_dir/cell_leakage.tsv]
gets $channel
while {[gets $channel line] >= 0} {
  lassign [split $line \t] cell typical slow complete
  dict set leakage $cell $typical
  if {!$complete} {
    lappend incomplete $cell
  }
}
close $channel

set before [dict create setup [setup_slack] hold [hold_slack] near [near_endpoints func_slow $leakage_near_ps]]
puts "before: setup [dict get $before setup] ps, hold [dict get $before hold] ps, [dict get $before near] endpoints within $leakage_near_ps ps"

# candidates: logic, flops and hold buffers; clock tree buffers and
# gates keep their flavour, and spare cells go to RVT untimed
# cells on paths from and to the data ports keep their flavour: the port
# budgets count from a register at the mean clock arrival, which each
# reading of the constraints picks anew, so their slack moves with it
set inputs [get_ports {smp_* soft_ready rst_n scan_in* ring_in* ring_rst_n}]
set outputs [get_ports {soft_* scan_out* ring_out*}]
set port_cells [dict create]
foreach cell [concat [get_fanout -from $inputs -flat -only_cells] [get_fanin -to $outputs -flat -only_cells]] {
  dict set port_cells [get_full_name $cell] 1
}

set flavour_of {_SL SL _L L _R R}
set candidates {}
set spares {}
set kept [dict create clock 0 port_path 0 no_twin 0 incomplete_arcs 0]
set block [ord::get_db_block]
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {![regexp {^(.*_ASAP7_75t)(_SL|_L)$} $master -> base suffix]} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  set name [get_full_name $inst]
  if {[string match spare_* $name]} {
    lappend spares $inst
    continue
  }
  set register [get_property [lindex [get_lib_cells $master] 0] is_sequential]
  set clocked 0
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    if {[llength [get_property $pin clocks]]} {
      set clocked 1
    }
  }
  if {[string match ICG* $master] || (!$register && $clocked) || [[$block findInst $name] isDoNotTouch]} {
    dict incr kept clock
    continue
  }
  set flavour [dict get $flavour_of $suffix]
  if {[dict exists $port_cells $name]} {
    dict incr kept port_path
    continue
  }
  if {![dict exists $leakage ${base}_R]} {
    dict incr kept no_twin
    continue
  }
  if {"${base}_R" in $incomplete} {
    dict incr kept incomplete_arcs
    if {$flavour eq "L"} continue
  }
  lappend candidates [list $name $base $flavour]
}
puts "candidates [llength $candidates], spares [llength $spares], kept $kept"

foreach inst $spares {
  unset_dont_touch $inst
  replace_cell $inst [string map {_75t_L _75t_R} [get_property $inst ref_name]]
  set_dont_touch $inst
}

# delay of a cell at its worst arc, from the late arrivals: clock to
# output for a register, latest input to output for the rest
proc cell_delay {name} {
  set inst [get_cells $name]
  set out -1e30
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set arrival [get_property $pin arrival_max]
    if {[string is double -strict $arrival] && abs($arrival) < 1e20} {
      set out [expr {max($out, $arrival)}]
    }
  }
  set in -1e30
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    set arrival [get_property $pin arrival_max]
    if {![string is double -strict $arrival] || abs($arrival) >= 1e20} continue
    if {[get_property $pin is_register_clock]} {
      set in $arrival
      break
    }
    set in [expr {max($in, $arrival)}]
  }
  if {$out < -1e29 || $in < -1e29} {
    return 0.0
  }
  expr {$out - $in}
}

proc through_slack {name} {
  set slack 1e30
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
    set value [get_property $pin slack_max]
    if {[string is double -strict $value] && $value < $slack} {
      set slack $value
    }
  }
  return $slack
}

proc swap {name master} {
  replace_cell [get_cells $name] $master
}

# the slack each swap uses: the cell's delay in its present flavour and
# with every candidate swapped at once, since the loads change together
set delay [dict create]
set slack [dict create]
foreach candidate $candidates {
  lassign $candidate name base flavour
  dict set delay $name $flavour [cell_delay $name]
  dict set slack $name [through_slack $name]
}
foreach target {L R} {
  foreach candidate $candidates {
    lassign $candidate name base flavour
    if {$flavour ne $target && "${base}_$target" ni $incomplete} {
      swap $name ${base}_$target
    }
  }
  foreach candidate $candidates {
    lassign $candidate name base flavour
    if {$flavour ne $target && "${base}_$target" ni $incomplete} {
      dict set delay $name $target [cell_delay $name]
    }
  }
}
foreach candidate $candidates {
  lassign $candidate name base flavour
  swap $name ${base}_$flavour
}
puts "delays measured; setup [setup_slack] ps after restoring"

# steps ordered by leakage saved per ps of delay added; a step that
# costs under 0.1 ps counts as 0.1
set steps {}
foreach candidate $candidates {
  lassign $candidate name base flavour
  set chain [expr {$flavour eq "SL" ? {SL L R} : {L R}}]
  if {"${base}_R" in $incomplete} {
    set chain {SL L}
  }
  foreach from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
    set saved [expr {[dict get $leakage ${base}_$from] - [dict get $leakage ${base}_$to]}]
    set cost [expr {max(0.1, [dict get $delay $name $to] - [dict get $delay $name $from])}]
    if {[dict get $slack $name] - $cost < $leakage_setup_margin} continue
    lappend steps [list [expr {$saved / $cost}] $name $base $from $to $saved $cost]
  }
}
set steps [lsort -real -decreasing -index 0 [lsort -index 1 $steps]]
puts "steps [llength $steps]"

# steps are taken in that order, a chunk at a time. Where setup then
# misses the margin in either mode, each failing path first gets back
# the chunk's cells of least leakage per ps until their delay covers the
# miss, and in later rounds all the chunk's cells on it, loading its
# nets or sharing a clock net with its ends (a flop's flavour moves its
# clock pin's load), for up to eight paths an endpoint. A chunk that four
# rounds can't mend is taken again in eighths, and an eighth that fails
# too is left out
set current [dict create]
foreach candidate $candidates {
  lassign $candidate name base flavour
  dict set current $name $flavour
}
set accepted {}
set refused 0

proc failing_paths {count} {
  set found {}
  foreach scene $::scenes {
    foreach path [find_timing_paths -path_delay max -scenes $scene -slack_max $::leakage_setup_margin \
                    -group_path_count 100000 -endpoint_path_count $count] {
      set cells {}
      set loads {}
      set points [get_property $path points]
      foreach end [list [lindex $points 0] [lindex $points end]] {
        set pin [get_property $end pin]
        if {[get_property $pin is_port]} continue
        foreach clock [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"] {
          foreach load [get_pins -quiet -of_objects [get_nets -of_objects $clock] -filter "direction == input"] {
            lappend loads [get_full_name [get_cells -of_objects $load]]
          }
        }
      }
      foreach point $points {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        lappend cells [get_full_name [get_cells -of_objects $pin]]
        if {[get_property $pin direction] eq "output"} {
          foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
            lappend loads [get_full_name [get_cells -of_objects $load]]
          }
        }
      }
      lappend found [list [get_property $path slack] [lsort -unique $cells] [lsort -unique $loads]]
    }
  }
  return $found
}

proc take_chunk {steps {depth 0}} {
  set ready {}
  set start [dict create]
  set cost_of [dict create]
  set ratio_of [dict create]
  foreach step $steps {
    lassign $step ratio name base from to saved cost
    if {[dict get $::current $name] ne $from} continue
    if {![dict exists $start $name]} {
      dict set start $name [list $base $from]
      dict set cost_of $name 0.0
      dict set ratio_of $name $ratio
    }
    swap $name ${base}_$to
    dict set ::current $name $to
    dict set cost_of $name [expr {[dict get $cost_of $name] + $cost}]
    dict set ratio_of $name [expr {min([dict get $ratio_of $name], $ratio)}]
    lappend ready $step
  }

  for {set round 0} {$round < 4 && [setup_slack] < $::leakage_setup_margin} {incr round} {
    set undone [dict create]
    foreach path [failing_paths [expr {$round ? 8 : 1}]] {
      lassign $path slack cells loads
      set deficit [expr {$round ? 1e30 : $::leakage_setup_margin - $slack}]
      if {$round} {
        set cells [lsort -unique [concat $cells $loads]]
      }
      set options {}
      foreach cell $cells {
        if {[dict exists $undone $cell]} {
          set deficit [expr {$deficit - [dict get $cost_of $cell]}]
        } elseif {[dict exists $start $cell] && [dict get $::current $cell] ne [lindex [dict get $start $cell] 1]} {
          lappend options [list [dict get $ratio_of $cell] $cell]
        }
      }
      foreach option [lsort -real -index 0 $options] {
        if {$deficit <= 0} break
        set cell [lindex $option 1]
        lassign [dict get $start $cell] base from
        swap $cell ${base}_$from
        dict set ::current $cell $from
        dict set undone $cell 1
        set deficit [expr {$deficit - [dict get $cost_of $cell]}]
      }
    }
    if {![dict size $undone]} break
  }

  if {[setup_slack] < $::leakage_setup_margin} {
    dict for {cell first} $start {
      lassign $first base from
      swap $cell ${base}_$from
      dict set ::current $cell $from
    }
    if {$depth} {
      incr ::refused [llength $ready]
      return
    }
    incr ::fallbacks
    set part [expr {([llength $ready] + 7) / 8}]
    for {set index 0} {$index < [llength $ready]} {incr index $part} {
      take_chunk [lrange $ready $index [expr {$index + $part - 1}]] 1
    }
    return
  }
  set rank {SL 0 L 1 R 2}
  foreach step $ready {
    lassign $step ratio name base from to
    if {[dict get $rank [dict get $::current $name]] >= [dict get $rank $to]} {
      lappend ::accepted $step
    } else {
      incr ::refused
    }
  }
}

set fallbacks 0
set chunk $leakage_chunk
for {set index 0} {$index < [llength $steps]} {incr index $chunk} {
  take_chunk [lrange $steps $index [expr {$index + $chunk - 1}]]
  puts "step [expr {min($index + $chunk, [llength $steps])}] of [llength $steps]: accepted [llength $accepted],\
    refused $refused, chunks split $fallbacks, setup [format %.1f [setup_slack]] ps"
}
puts "accepted [llength $accepted], refused $refused, setup [setup_slack] ps, hold [hold_slack] ps"

# slew and capacitance as before
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/leakage_eco_electrical.txt

# figures and the paths that bound the swaps
set after [dict create setup [setup_slack] hold [hold_slack] near [near_endpoints func_slow $leakage_near_ps]]
set directions [dict create]
foreach candidate $candidates {
  lassign $candidate name base first
  set flavour [dict get $current $name]
  if {$first ne $flavour} {
    dict incr directions "$first to $flavour"
  }
}
set rank {SL 0 L 1 R 2}
set channel [open $reports/leakage_eco_swaps.tsv w]
puts $channel "instance\tfrom\tto\tsaved_tt_pw\tdelay_ps\tpw_per_ps"
foreach step $accepted {
  lassign $step ratio name base from to saved cost
  if {[dict get $rank [dict get $current $name]] >= [dict get $rank $to]} {
    puts $channel [format "%s\t%s\t%s\t%.1f\t%.2f\t%.1f" $name $from $to $saved $cost $ratio]
  }
}
close $channel
foreach scene $::scenes {
  report_checks -path_delay max -scenes $scene -group_path_count 10 -fields {slew capacitance fanout} \
    > $reports/leakage_eco_setup_$scene.txt
}
set ::build_dir $eco_dir
report_stage leakage_eco [dict create \
  setup_before_ps [format %.1f [dict get $before setup]] setup_after_ps [format %.1f [dict get $after setup]] \
  hold_before_ps [format %.1f [dict get $before hold]] hold_after_ps [format %.1f [dict get $after hold]] \
  near_before [dict get $before near] near_after [dict get $after near] \
  swaps_accepted [llength $accepted] swaps_refused $refused chunks_split $fallbacks spares [llength $spares] \
  directions [join [lmap {key value} $directions { string cat [string map {" " _} $key] = $value }] ,] \
  kept_clock [dict get $kept clock] kept_port_path [dict get $kept port_path] kept_no_twin [dict get $kept no_twin] kept_incomplete [dict get $kept incomplete_arcs]]

# the layout, its DEF and the netlist without fill and taps
write_db $eco_dir/final/fde.odb
write_def $eco_dir/final/fde.def
set physical [lmap cell [concat $fill_cells $tap_cell] { get_lib_cells $cell }]
write_verilog -remove_cells $physical $eco_dir/final/fde.v

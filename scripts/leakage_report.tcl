# env: LEAKAGE_DB, LEAKAGE_CORNER (typical or slow), LEAKAGE_SPEF of
# that corner, LEAKAGE_OUT
source flow/settings.tcl
set corner $::env(LEAKAGE_CORNER)
if {$corner ni {typical slow}} {
  error "leakage: corner $corner is neither typical nor slow"
}
set scene func_$corner

# one corner a session
set ::clock_tree_built 1
load_scenes $::env(LEAKAGE_DB) func $corner
read_spef $::env(LEAKAGE_SPEF)
read_modes_again

# cells with a timing view; any other cell without one would count as
# no leakage, so it stops the report
set cells {}
set left_out 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    incr left_out
  } elseif {![llength [get_lib_cells -quiet -of_objects $cell]]} {
    error "leakage: [get_full_name $cell] ($master) has no Liberty view"
  } else {
    lappend cells $cell
  }
}
if {![llength $cells]} {
  error "leakage: no cells in $::env(LEAKAGE_DB)"
}

# leakage of each cell; the report escapes brackets in names
with_output_to_variable text { report_power -instances $cells -scene $scene -digits 6 }
set leakage [dict create]
set number {[-+0-9.e]+}
foreach line [split $text \n] {
  if {[regexp "^ *$number +$number +($number) +$number +(\\S+)\$" $line -> value name]} {
    dict set leakage [regsub -all {\\(.)} $name {\1}] $value
  }
}

with_output_to_variable text { report_power -scene $scene -digits 6 }
if {![regexp -line "^Total +$number +$number +($number) " $text -> total]} {
  error "leakage: no total in the power report"
}

# kinds
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}

proc drives_clock {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {[llength [get_property $pin clocks]]} {
      return 1
    }
  }
  return 0
}

set lines {}
foreach cell $cells {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  if {![dict exists $leakage $name]} {
    error "leakage: no figure for $name in the power report"
  }
  if {[string match fake* $master]} {
    set flavour macro
    set kind macro
  } else {
    set flavour [lindex [split $master _] end]
    if {$flavour ni {L SL R}} {
      error "leakage: $master has no known flavour"
    }
    if {[string match spare_* $name]} {
      set kind spare
    } elseif {[string match hold* $name]} {
      set kind hold
    } elseif {[drives_clock $cell]} {
      set kind clock
    } elseif {[dict exists $registers $name]} {
      set kind flop
    } else {
      set kind comb
    }
  }
  lappend lines [join [list $name $master $flavour $kind [dict get $leakage $name]] \t]
}

set channel [open $::env(LEAKAGE_OUT) w]
puts $channel "# taps, fill and decap (TAPCELL*, FILLER*, DECAP*) have no Liberty view and are left out: $left_out instances"
puts $channel "corner\t$corner"
puts $channel "instance\tmaster\tflavour\tkind\tleakage_w"
puts $channel [join [lsort $lines] \n]
puts $channel "design_total\t$total"
close $channel
puts "leakage at $corner: [llength $lines] cells, $left_out left out, total $total W"

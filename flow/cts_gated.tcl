source flow/settings.tcl
load_scenes $build_dir/3_2_place.odb func
file mkdir $build_dir/reports

set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock gates at the centre of the registers that they drive, and a
# memory's gates beside its clock pins, on the edge that faces the logic
set memory_gate_gap 1.0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set sum_x 0
  set sum_y 0
  set loads 0
  set macro_pin ""
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] eq $inst} continue
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set macro_pin $iterm
      break
    }
    set box [[$iterm getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr loads
  }
  set box [$inst getBBox]
  if {$macro_pin ne ""} {
    set pin_box [$macro_pin getBBox]
    set macro_box [[$macro_pin getInst] getBBox]
    set gap [expr {round($memory_gate_gap * $dbu)}]
    if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
      set x [expr {[$macro_box xMin] - [$box getDX] - $gap}]
    } else {
      set x [expr {[$macro_box xMax] + $gap}]
    }
    $inst setLocation $x [expr {([$pin_box yMin] + [$pin_box yMax] - [$box getDY]) / 2}]
    continue
  }
  if {!$loads} continue
  $inst setLocation [expr {$sum_x / $loads - [$box getDX] / 2}] [expr {$sum_y / $loads - [$box getDY] / 2}]
}
detailed_placement

# trunk, built from the taps up: each tap takes the clock pins of its
# share of the strip, and pairs of branches get a buffer midway until
# few enough are left for one buffer at the middle
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set segment [expr {[$core dx] / double($dbu) / $clock_taps}]
set clk_net [[$block findBTerm clk] getNet]
set tap_loads [dict create]
foreach iterm [$clk_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set box [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set tap [expr {min($clock_taps - 1, max(0, int(($x - $core_x) / $segment)))}]
  dict lappend tap_loads $tap "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set branches {}
for {set tap 0} {$tap < $clock_taps} {incr tap} {
  set x [expr {$core_x + ($tap + 0.5) * $segment}]
  set buffer [insert_buffer -buffer_cell $tap_buffer -load_pins [get_pins [dict get $tap_loads $tap]] \
    -location [list $x $core_y] -buffer_name clk_tap_$tap -net_name clk_tap_$tap]
  lappend branches [list [get_full_name $buffer] $x]
}
set level 0
while {[llength $branches] > $spine_branches} {
  set joined {}
  foreach {left right} $branches {
    set x [expr {([lindex $left 1] + [lindex $right 1]) / 2.0}]
    set buffer [insert_buffer -buffer_cell $trunk_buffer -load_pins [get_pins [list [lindex $left 0]/A [lindex $right 0]/A]] \
      -location [list $x $core_y] -buffer_name clk_trunk_$level -net_name clk_trunk_$level]
    lappend joined [list [get_full_name $buffer] $x]
  }
  set branches $joined
  incr level
}

# one buffer at the middle drives the branches left
set x [expr {$core_x + [$core dx] / 2.0 / $dbu}]
set loads [get_pins [lmap branch $branches { string cat [lindex $branch 0] /A }]]
set buffer [insert_buffer -buffer_cell $trunk_buffer -load_pins $loads -location [list $x $core_y] \
  -buffer_name clk_trunk_$level -net_name clk_trunk_$level]
set branches [list [list [get_full_name $buffer] $x]]

# the feed starts at the pin, so that the strip's whole width of wire
# lies on the common path
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
insert_buffer -buffer_cell $trunk_buffer -load_pins [get_pins [lindex $branches 0 0]/A] \
  -location [list [expr {$core_x + 1.0}] $pin_y] -buffer_name clk_feed -net_name clk_feed
detailed_placement

# wide wires on the trunk, which the tree builder must leave as it is
create_ndr -name clock_trunk -width "*$trunk_rule_width" -spacing "*$trunk_rule_width"
set trunk_nets [get_nets {clk_feed* clk_trunk_*}]
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [get_full_name $net]
}
set_dont_touch [get_cells {clk_feed* clk_trunk_* clk_tap_*}]
set_dont_touch $trunk_nets

# local trees under the taps and the gates, balanced over the whole
# clock; the ring registers hang below the clock multiplexer, and so are
# balanced with the core for shift
clock_tree_synthesis -buf_list $clock_buffers -max_skew $clock_max_skew
report_cts -out_file $build_dir/reports/4_1_cts_tree.txt

# scan chains ordered by clock leaf
source flow/scan_order.tcl

# port budgets from the tree, then the shift mode, in which clk also
# clocks the ring registers
estimate_parasitics -placement
read_modes_again
add_mode shift
estimate_parasitics -placement

# setup and hold in every mode at both corners
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

report_stage 4_1_cts
save_stage 4_1_cts

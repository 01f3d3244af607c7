source flow/settings.tcl
set ::clock_tree_built 1
load_scenes $build_dir/5_2_eco.odb {func shift} {slow fast typical}
set final_dir $build_dir/final
file mkdir $final_dir $build_dir/reports

# the database, the DEF for sign-off and the netlist without fill and taps
write_db $final_dir/fde.odb
write_def $final_dir/fde.def
set physical [lmap cell [concat $fill_cells $tap_cell] { get_lib_cells $cell }]
write_verilog -remove_cells $physical $final_dir/fde.v

extract_parasitics -ext_model_file $extraction_rules -for_timing
read_modes_again
check_placement
check_antennas -report_file $build_dir/reports/6_final_antennas.txt

# static drop at the typical corner, each memory at its planned power;
# M8 and M9 get the extraction rules' resistance, which the platform
# leaves out
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power $macro_power -corner func_typical
  }
}

# feed points: for each bump, the nearest M9 strap of its net
set die [$block getDieArea]
set drops {}
foreach net {VDD VSS} offset {0.0 0.5} volts [list $typical_supply 0.0] {
  set straps {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $supply_pin_layer} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
          [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
  set points {}
  for {set y [expr {[lindex $first_bump 1] + $offset * $bump_pitch}]} {$y < [$die yMax] / double($dbu)} {set y [expr {$y + $bump_pitch}]} {
    for {set x [expr {[lindex $first_bump 0] + $offset * $bump_pitch}]} {$x < [$die xMax] / double($dbu)} {set x [expr {$x + $bump_pitch}]} {
      set nearest ""
      foreach strap $straps {
        lassign $strap sx y0 y1
        if {$y < $y0 || $y > $y1} continue
        if {$nearest eq "" || abs($sx - $x) < abs([lindex $nearest 0] - $x)} {
          set nearest [list $sx $y]
        }
      }
      if {$nearest ne ""} {
        lappend points [format "%.3f %.3f" {*}$nearest]
      }
    }
  }
  set channel [open $build_dir/reports/6_final_sources_$net.txt w]
  foreach point [lsort -unique $points] {
    puts $channel "[join $point {, }], 1.6, $volts"
  }
  close $channel

  analyze_power_grid -net $net -corner func_typical -vsrc $build_dir/reports/6_final_sources_$net.txt \
    -voltage_file $build_dir/reports/6_final_ir_$net.csv
  set worst 0.0
  set channel [open $build_dir/reports/6_final_ir_$net.csv]
  gets $channel
  while {[gets $channel line] >= 0} {
    set drop [expr {abs([lindex [split $line ,] end] - $volts)}]
    set worst [expr {max($worst, $drop)}]
  }
  close $channel
  dict set drops ir_drop_${net}_pct [format %.2f [expr {100 * $worst / $typical_supply}]]
}

report_stage 6_final $drops

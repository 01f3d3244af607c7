source flow/settings.tcl
load_design $build_dir/3_1_scan_stitch.odb
file mkdir $build_dir/reports

# scan_en is left free here, so that its net gets a buffer tree and the
# shift paths count; the func constraints hold it at 0
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk -max 0 [get_ports scan_en]
set_input_delay -clock clk -min 0 [get_ports scan_en]

global_placement -timing_driven -skip_initial_place -density $place_density -random_seed $place_seed

# spare cells, left out of the scan chains, which stand already
source flow/spares.tcl

estimate_parasitics -placement
buffer_ports
repair_design
estimate_parasitics -placement

# constraints that reach nothing, or paths that nothing constrains, stop the flow
with_output_to_variable text {
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
}
set text [string trim $text]
if {$text ne ""} {
  puts $text
  error "place: the constraints leave gaps"
}

# timing at the slow corner, func, with derates
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 20 -format end > $build_dir/reports/3_2_place_endpoints.txt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $build_dir/reports/3_2_place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/3_2_place_electrical.txt
report_design_area

set figures [open $build_dir/reports/3_2_place_figures.txt w]
puts $figures [format "setup_wns_ps %.1f" [worst_slack -max]]
puts $figures [format "setup_tns_ps %.1f" [total_negative_slack -max]]
close $figures

# scan_en tree: its buffers and the largest fan-out on it
set block [ord::get_db_block]
set nets [list [[$block findBTerm scan_en] getNet]]
set buffers 0
set largest 0
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  set largest [expr {max($largest, [llength $loads])}]
  foreach iterm $loads {
    set master [[$iterm getInst] getMaster]
    if {[regexp {^(BUF|INV)} [$master getName]]} {
      incr buffers
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
}
puts "place: scan_en tree of $buffers buffers and inverters, largest fan-out $largest"

# legal places, for the checks and the drop estimate below
detailed_placement
check_placement
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# static drop at this placement, for a first look; M8 and M9 get the
# extraction rules' resistance, which the platform leaves out
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type STRAPS -voltage_file $build_dir/reports/3_2_place_ir_$net.csv
}
save_stage 3_2_place
write_verilog $build_dir/3_2_place.v

source flow/settings.tcl
set ::clock_tree_built 1
load_scenes $build_dir/4_1_cts.odb
file mkdir $build_dir/reports

# global route; each gcell edge over its adjusted capacity is a line of
# the congestion report
set congestion $build_dir/reports/5_1_route_congestion.rpt
file delete $congestion
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $congestion
set overflow 0
if {[file exists $congestion]} {
  set channel [open $congestion]
  set overflow [regexp -all -line {^violation type} [read $channel]]
  close $channel
}

# timing on the global routes
estimate_parasitics -global_routing
read_modes_again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage 5_1_global_route [dict create overflow $overflow]

# every row filled before the detailed route, which then routes round
# the fill cells' metal
filler_placement $fill_cells
global_connect
check_placement

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build_dir/reports/5_1_route_drc.rpt
set violations [detailed_route_num_drvs]
check_antennas -report_file $build_dir/reports/5_1_route_antennas.txt
save_stage 5_1_route
write_verilog $build_dir/5_1_route.v

# timing on the extracted wires, once the database is saved, since the
# extraction drops the router's patches
extract_parasitics -ext_model_file $extraction_rules -for_timing
read_modes_again
report_stage 5_1_route [dict create overflow $overflow drc $violations]

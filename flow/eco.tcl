source flow/settings.tcl
set ::clock_tree_built 1
load_scenes $build_dir/5_1_route.odb
file mkdir $build_dir/reports

# timing on the extracted wires
extract_parasitics -ext_model_file $extraction_rules -for_timing
read_modes_again
report_stage 5_2_eco_before

# what is left, in place; the nets whose pins change or move lose their
# wires and are routed again, the rest keep theirs
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build_dir/reports/5_2_eco_drc.rpt
set violations [detailed_route_num_drvs]

filler_placement $fill_cells
global_connect
check_placement
check_antennas -report_file $build_dir/reports/5_2_eco_antennas.txt
save_stage 5_2_eco
write_verilog $build_dir/5_2_eco.v

extract_parasitics -ext_model_file $extraction_rules -for_timing
read_modes_again
report_stage 5_2_eco [dict create drc $violations]

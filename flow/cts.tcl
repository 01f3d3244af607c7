source flow/settings.tcl
load_scenes $build_dir/3_2_place.odb func
file mkdir $build_dir/reports

set_wire_rc -clock -layer $clock_wire_layer

# one tree for clk along the strip; the ring registers hang below the
# clock multiplexer, and so are balanced with the core for shift. The
# memory clock pins stay on clk, where the builder gives each a leaf of
# the register tree. Hung after the tree on the nearest ungated leaf they
# came 35 to 110 ps late, since most registers sit behind clock gates.
clock_tree_synthesis -buf_list $clock_buffers -max_skew $clock_max_skew
report_cts -out_file $build_dir/reports/4_1_cts_tree.txt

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

source flow/settings.tcl
set mode $::env(HANDOFF_MODE)
set ::clock_tree_built 1
set handoff_dir $build_dir/handoff
file mkdir $handoff_dir

# one mode a session: with both loaded, the port budgets' reference
# register could be one that only the shift mode clocks by clk
load_scenes $build_dir/final/fde.odb $mode slow
extract_parasitics -ext_model_file $extraction_rules -for_timing
read_modes_again

if {$mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/fde.lef
}
write_sdc -mode $mode $handoff_dir/fde_$mode.sdc

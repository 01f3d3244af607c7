source flow/settings.tcl
set ::clock_tree_built 1
load_scenes $build_dir/final/fde.odb {func shift} slow
set handoff_dir $build_dir/handoff
file mkdir $handoff_dir

extract_parasitics -ext_model_file $extraction_rules -for_timing
read_modes_again

write_abstract_lef -bloat_occupied_layers $handoff_dir/fde.lef
foreach mode {func shift} {
  write_sdc -mode $mode $handoff_dir/fde_$mode.sdc
}

source flow/settings.tcl
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set handoff_dir $build_dir/handoff

# one mode and one corner alone, since with several loaded a view takes
# the slow corner's clock-to-output; and no port driver, which
# write_timing_model would add to every arc
set sdc_file $handoff_dir/fde_views.sdc
set ::clock_tree_built 1
load_scenes $build_dir/final/fde.odb $mode $corner

# one set of extraction rules serves every corner; the func session
# writes the corner's SPEF and the shift session reads it
if {$mode eq "func"} {
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $handoff_dir/fde_$corner.spef
}
read_spef $handoff_dir/fde_$corner.spef
read_modes_again

write_timing_model -scene ${mode}_$corner -library_name fde_${mode}_$corner $handoff_dir/fde_${mode}_$corner.lib

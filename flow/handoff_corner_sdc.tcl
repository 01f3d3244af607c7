# the constraints of one mode at one corner, as the chip reads them, for
# a release whose constraints differ by corner (the memories' derates):
# one mode and one corner a session, SDC_CORNER naming the corner, the
# port drivers kept, and the port budgets read again on the corner's SPEF
source flow/settings.tcl
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set handoff_dir $build_dir/handoff

set sdc_file $handoff_dir/fde_constraints.sdc
set ::clock_tree_built 1
load_scenes $build_dir/final/fde.odb $mode $corner
read_spef $handoff_dir/fde_$corner.spef
read_modes_again

write_sdc -mode $mode $handoff_dir/fde_${mode}_$corner.sdc

# gatesyn tools/synchronizers.tcl OUT_FILE
# lists the instances of the synchronizer module, for scan stitching
set out_file [lindex $argv 0]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach group {AO INVBUF OA SIMPLE} {
  read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_2*.lib.gz] 0]
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64 fakeram7_256x32} {
  read_liberty $lib_dir/$macro.lib
}
read_rtl -top fde {*}$::env(RTL_FILES)
set_keep_hierarchy fde_sync2
link_design

set channel [open $out_file w]
foreach cell [get_cells -hierarchical -filter "ref_name == fde_sync2"] {
  puts $channel [get_full_name $cell]
}
close $channel

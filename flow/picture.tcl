source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}
read_def $build_dir/3_2_place.def

# cells, macros and pins, the supply grid hidden; cells smaller than a
# pixel are left out, so the picture is drawn large and reduced later
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  [file normalize $build_dir/fde_place_full.png]

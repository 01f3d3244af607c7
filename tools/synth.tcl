# gatesyn tools/synth.tcl OUT_DIR
# env: PLATFORM_DIR, RTL_FILES, SDC_FILE, SDC_MODE, THREADS
set out_dir [lindex $argv 0]
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
file mkdir $out_dir/reports

set_thread_count $::env(THREADS)

# slow corner, LVT first so that it sets the units and gives the flops
foreach group {AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz
               OA_LVT_SS_nldm_211120.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz
               SEQ_LVT_SS_nldm_220123.lib} {
  read_liberty $lib_dir/asap7sc7p5t_$group
}

# SLVT logic only: no SLVT flops, latches or clock gates
foreach group {AO_SLVT_SS_nldm_211120.lib.gz INVBUF_SLVT_SS_nldm_220122.lib.gz
               OA_SLVT_SS_nldm_211120.lib.gz SIMPLE_SLVT_SS_nldm_211120.lib.gz} {
  read_liberty $lib_dir/asap7sc7p5t_$group
}

# memories, black boxes timed by their typical view
set macros {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64 fakeram7_256x32}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# cells kept out
# DFFHQx4 and DFFLQx4 have no scan twin, DFFASRHQNx1 has an asynchronous
# reset, and the fractional sizes crowd the pins as in the stock platform
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQNx1*
              DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}
# a tie cell for each constant output, so that stitching frees scan_out
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

read_rtl -top fde {*}$::env(RTL_FILES)
set_reset_inputs {rst_n ring_rst_n}

# registers keep their names and stay also where constant or equal, so
# that the rtl check pairs them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells ICGx1_ASAP7_75t_L

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# clock gates of the source stay, also one that is always open
set_dont_touch [get_cells -hierarchical *u_clock_gate*]

synthesize -stages $out_dir/stages
write_hints $out_dir/hints

report_results > $out_dir/reports/results.txt
report_estimate -path_count 4 > $out_dir/reports/estimate.txt
report_cell_usage -flat > $out_dir/reports/cells.txt
report_checks -path_count 20 > $out_dir/reports/paths.txt
report_memories > $out_dir/reports/memories.txt
report_self_check > $out_dir/reports/self_check.txt

# cell counts: logic without buffers and ties, and all
set counts [dict create all 0 buffers 0 ties 0 registers 0 slvt 0 macros 0]
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set area [get_property $cell area]
  if {$area eq ""} {
    set area 0.0
  }
  if {[get_property $cell is_macro]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  dict incr counts all
  set cell_area [expr {$cell_area + $area}]
  if {[get_property $cell is_buffer]} {
    dict incr counts buffers
  } elseif {[string match TIE* $master]} {
    dict incr counts ties
  }
  if {[string match *DFF* $master]} {
    dict incr counts registers
  }
  if {[string match *_SL $master]} {
    dict incr counts slvt
  }
}
set channel [open $out_dir/cell_count.txt w]
puts $channel "cells_all [dict get $counts all]"
puts $channel "cells_logic [expr {[dict get $counts all] - [dict get $counts buffers] - [dict get $counts ties]}]"
foreach key {buffers ties registers slvt macros} {
  puts $channel "$key [dict get $counts $key]"
}
puts $channel [format "cell_area_um2 %.1f" $cell_area]
puts $channel [format "macro_area_um2 %.1f" $macro_area]
close $channel

write_netlist $out_dir/fde.v

# platform
set platform $::env(PLATFORM_DIR)
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64 fakeram7_256x32}
# slow corner: LVT for all, SLVT for logic only, so that flops, clock
# gates and clock buffers stay LVT
set slow_libs {}
foreach group {AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz OA_LVT_SS_nldm_211120.lib.gz
               SIMPLE_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib
               AO_SLVT_SS_nldm_211120.lib.gz INVBUF_SLVT_SS_nldm_220122.lib.gz OA_SLVT_SS_nldm_211120.lib.gz
               SIMPLE_SLVT_SS_nldm_211120.lib.gz} {
  lappend slow_libs $platform/lib/NLDM/asap7sc7p5t_$group
}
foreach master $macro_masters {
  lappend slow_libs $platform/lib/NLDM/$master.lib
}
# cells that repair may not use: no scan twin, latches, the larger clock
# gates, and the fractional sizes that crowd pin access
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQNx1* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}
set sdc_file constraints/fde.sdc
set build_dir $::env(BUILD_DIR)

# floorplan
# utilization counts cells and macros over the core, as sign-off does
set core_utilization 0.52
set core_aspect 4.0
set row_height 0.27
set site_width 0.054
set site asap7sc7p5t
# die margin: 2 rows above and below, four times that at the ends, so
# that the die keeps the core's 4:1
set die_margin_y 0.54
set die_margin_x 2.16
# macro and pin places are given in um of the plan's 280 um core and
# scaled to the core that the synthesized area gives
set plan_width 280.0
set macro_halo 1.08
# the memories' M4 pins sit on the tracks when the origin is a whole
# number of M4 pitches up
set macro_pin_pitch 0.048
# and stand on a common multiple of the site and the M3 and M5 track
# pitches, so that the copies of a memory meet the tracks alike; some
# places on the site grid alone left pins that the router can't reach
set macro_step_x 0.432
set hold_buffer BUFx2_ASAP7_75t_L
set hold_buffers_per_pin 5
set hold_channel_density 0.6
# instance, x from the west (or east), edge, side of the pins
set macro_plan {
  u_inbuf/u_ram/u_macro                  25     north east
  u_fwd_fft/u_delay128/u_ram/u_macro     40     north east
  u_spec_store/u_ram0/u_macro            52     south east
  u_spec_store/u_ram1/u_macro            74     south east
  u_estimator/u_ref_ram/u_macro          96     south east
  u_estimator/u_est_ram/u_macro          112    north east
  u_weight_banks/u_bank0/u_macro         132    north east
  u_weight_banks/u_bank1/u_macro         152    north east
  u_inv_fft/u_delay128/u_ram/u_macro     east   north west
}
# edge, first and last position in plan um (west: share of the height), ports in order
set pin_plan {
  north 26 49 {smp_i[*] smp_q[*] smp_valid smp_sync}
  south 240 270 {soft_data[*] soft_first soft_valid soft_ready}
  west 0.04 0.96 {ring_in[*] ring_in_frame ring_out[*] ring_out_frame ring_rst_n ring_clk
                  clk rst_n test_mode scan_en scan_in[*] scan_out[*]}
}
set pin_layer_vertical M5
set pin_layer_horizontal M4
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
# signals on M1 to M7 (M1 holds the cell pins, so routing starts on M2),
# supply straps on M8 and M9
set signal_layers M2-M7
set clock_layers M4-M7

# power grid
# M8 and M9 carry the grid. Narrow M7 risers take the rails up to M8,
# since the grid builder joins rails only to a layer that crosses them.
# An M8 strap runs along whole rails and cuts the other supply's rails
# under it off from M9, which the builder refuses. Risers at 2.5 um
# and 3.2 um M9 straps hold the static drop from 40 um bumps under 3%.
set rail_width 0.018
set strap_layers {M8 M9}
set strap_width 3.2
set strap_width_m8 1.6
set strap_pitch 10.0
set strap_pitch_m8 5.4
set strap_offset 2.0
set riser_layer M7
set riser_width 0.544
set riser_pitch 2.5
set macro_riser_pitch 3.6
set supply_pin_layer M9

# placement
set place_density 0.62
set place_seed 1
# spare cells for metal-only changes: a group at this pitch along the
# middle of each half of the strip, all LVT, inputs tied low. The kit has
# no multiplexer, so an AO22 with one of the inverters serves as one.
set spare_pitch 25.0
set spare_cells {
  INVx2_ASAP7_75t_L 2  BUFx4_ASAP7_75t_L 2  NAND2x1_ASAP7_75t_L 2  NOR2x1_ASAP7_75t_L 2
  AO22x1_ASAP7_75t_L 1  SDFHx1_ASAP7_75t_L 2
}
set spare_tie TIELOx1_ASAP7_75t_L

# scan
set scan_chains 16
set scan_column_width 4.0
set scan_flops {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set synchronizer_first_stage stage1_q

# database
set memory_sdc_file constraints/memory_corners.sdc
set session_corners {slow}
proc load_design {db} {
  set ::session_corners {slow}
  foreach lib $::slow_libs {
    read_liberty $lib
  }
  read_db $db
  set_dont_use $::dont_use
  read_constraints
  source $::platform/setRC.tcl
}

# the func constraints, or those of the mode named; a query in them that
# finds nothing stops the stage
proc read_constraints {{mode ""}} {
  set ::env(SDC_MODE) [expr {$mode eq "" ? "func" : $mode}]
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::loose_$query
    proc ::$query {args} [string map [list @ $query] {
      set found [::loose_@ {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        error "constraints: @ $args finds nothing"
      }
      return $found
    }]
  }
  set options [expr {$mode eq "" ? {} : [list -mode $mode]}]
  set failed [catch {
    read_sdc {*}$options $::sdc_file
    # from release 1.4 on (MEMORY_CORNERS=1), the memories timed by
    # corner: constraints/memory_corners.sdc for the corners that the
    # session loads, the more pessimistic of them in each direction
    if {[info exists ::env(MEMORY_CORNERS)] && $::env(MEMORY_CORNERS) && ![info exists ::env(SDC_CORNER)]} {
      set ::env(SDC_CORNER) $::session_corners
      set memory_failed [catch {read_sdc {*}$options $::memory_sdc_file} memory_message]
      unset ::env(SDC_CORNER)
      if {$memory_failed} {
        error $memory_message
      }
    }
  } message]
  foreach query $queries {
    rename ::$query {}
    rename ::loose_$query ::$query
  }
  if {$failed} {
    error $message
  }
}

proc save_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}

# timing
# the fast and typical corners take the twins of the slow libraries; the
# memories have one view, which times them at every corner
set fast_libs [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }]
set typical_libs [lmap lib $slow_libs { string map {_SS_ _TT_} $lib }]
set extraction_rules $platform/rcx_patterns.rules

# every mode at the slow and fast corners, in scenes named MODE_CORNER
proc load_scenes {db {modes {func shift}} {corners {slow fast}}} {
  set read {}
  foreach corner $corners {
    foreach lib [set ::${corner}_libs] {
      if {$lib ni $read} {
        read_liberty $lib
        lappend read $lib
      }
    }
  }
  read_db $db
  set_dont_use $::dont_use
  set ::session_corners $corners
  set ::scenes {}
  foreach mode $modes {
    add_mode $mode $corners
  }
  source $::platform/setRC.tcl
}

proc add_mode {mode {corners {slow fast}}} {
  set ::session_corners [lsort -unique [concat $::session_corners $corners]]
  read_constraints $mode
  foreach corner $corners {
    define_scene ${mode}_$corner -mode $mode -liberty [set ::${corner}_libs]
    lappend ::scenes ${mode}_$corner
  }
}

# the port budgets follow the tree, so the constraints are read again
# once it stands and its wires are estimated
proc read_modes_again {} {
  set ::clock_tree_built 1
  foreach mode [lsort -unique [lmap scene $::scenes { lindex [split $scene _] 0 }]] {
    read_constraints $mode
  }
}

# clock arrival at each rising-edge register of a clock, midway between
# early and late, in ps; macro clock pins count only when asked for
proc clock_arrivals {clock scene {macros 0}} {
  set block [ord::get_db_block]
  set pins {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    if {![[[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  if {$macros} {
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        if {[get_property $pin is_clock]} {
          lappend pins $pin
        }
      }
    }
  }
  set arrivals [dict create]
  foreach pin $pins {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      dict set arrivals [get_full_name $pin] [expr {($early + $late) / 2.0}]
    }
  }
  return $arrivals
}

# slack in every scene, spread of the core clock, area and cells, in
# reports/STAGE_*.txt
proc report_stage {stage {more {}}} {
  set reports $::build_dir/reports
  file mkdir $reports
  set figures [dict create]
  foreach scene $::scenes {
    dict set figures setup_wns_$scene [format %.1f [worst_slack -max -scene $scene]]
    dict set figures setup_tns_$scene [format %.1f [total_negative_slack -max -scene $scene]]
    dict set figures hold_wns_$scene [format %.1f [worst_slack -min -scene $scene]]
    dict set figures hold_tns_$scene [format %.1f [total_negative_slack -min -scene $scene]]
    report_checks -path_delay max -scenes $scene -group_path_count 5 -fields {slew capacitance fanout} \
      > $reports/${stage}_setup_$scene.txt
    report_checks -path_delay min -scenes $scene -group_path_count 5 -fields {slew capacitance fanout} \
      > $reports/${stage}_hold_$scene.txt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt

  if {[get_property [get_clocks clk] is_propagated]} {
    foreach scene [lsearch -all -inline $::scenes func_*] {
      set times [dict values [clock_arrivals clk $scene 1]]
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      dict set figures clock_skew_$scene [format %.1f [expr {$high - $low}]]
      dict set figures clock_latency_$scene [format %.1f [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
    }
  }

  # cells without fill and taps; utilization counts cells, taps and
  # macros over the core
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set cell_area 0.0
  set used_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set type [$master getType]
    if {$type eq "CORE_SPACER"} continue
    set used_area [expr {$used_area + $area}]
    if {[$master isBlock] || $type eq "CORE_WELLTAP"} continue
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
  dict set figures cells $cells
  dict set figures cell_area_um2 [format %.1f $cell_area]
  dict set figures utilization_pct [format %.1f [expr {100 * $used_area / $core_area}]]
  set figures [dict merge $figures $more]

  set channel [open $reports/${stage}_figures.txt w]
  dict for {key value} $figures {
    puts $channel "$key $value"
  }
  close $channel
  puts [join [lmap {key value} $figures { string cat $key " " $value }] \n]
}

# clock tree
# clock wires are estimated on M5, where the tree's trunks are routed;
# LVT buffers only, as for the flops
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
# the trunk: a feed from the west pin to the middle of the strip, where
# one buffer drives a tap at the middle of each half; the taps lie alike
# about the middle, so the trunk is balanced by its shape
set clock_taps 2
set spine_branches 2
set trunk_buffer BUFx24_ASAP7_75t_L
set tap_buffer BUFx16f_ASAP7_75t_L
set trunk_rule_width 2
# times in ps
set clock_max_skew 40
set cts_setup_margin 10
set cts_hold_margin 5

# routing
# capacity kept back on each signal layer for the detailed router
set routing_adjustment 0.25
# fill of both flavours, since each gap takes that of its neighbours
set fill_cells {}
foreach flavour {L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
set route_setup_margin 5
set route_hold_margin 3

# eco
# slack kept in hand against the sign-off extraction
set eco_setup_margin 2
set eco_hold_margin 2

# supply drop
# the chip's flip-chip bumps: each supply on a square array at this
# pitch, the two arrays half a pitch apart in x and y; a bump feeds the
# nearest M9 strap of its net
set bump_pitch 40.0
set first_bump {10.0 10.0}
set macro_power 0.002
set typical_supply 0.70

# leakage recovery
# the recovery swaps cells to RVT, so sessions on its layout read the RVT
# libraries too (RVT_LIBS=1); release 1.0's stages never see them, to
# avoid repair picking RVT cells
set rvt_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
set rvt_gds $platform/gds/asap7sc7p5t_28_R_220121a.gds
if {[info exists ::env(RVT_LIBS)] && $::env(RVT_LIBS)} {
  foreach corner {slow fast typical} {
    set libs [set ${corner}_libs]
    foreach lib $libs {
      if {[string match *_LVT_* $lib]} {
        lappend libs [string map {_LVT_ _RVT_} $lib]
      }
    }
    set ${corner}_libs $libs
  }
  lappend cell_lefs $rvt_lef
}
# setup kept at SS against sign-off's extraction and timer (times in ps),
# and the band near zero whose endpoints are counted
set leakage_setup_margin 10.0
set leakage_hold_margin 2.0
set leakage_near_ps 20.0
set leakage_chunk 2048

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
# since the grid builder joins rails only to a layer that crosses them;
# at 5 um they held the drop estimate at placement under 3%.
set rail_width 0.018
set strap_layers {M8 M9}
set strap_width 1.6
set strap_pitch 20.0
set strap_pitch_m8 10.0
set strap_offset 2.0
set riser_layer M7
set riser_width 0.544
set riser_pitch 5.0
set macro_riser_pitch 3.6
set supply_pin_layer M9

# placement
set place_density 0.62
set place_seed 1

# scan
set scan_chains 16
set scan_column_width 4.0
set scan_flops {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set synchronizer_first_stage stage1_q

# database
proc load_design {db} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
  read_db $db
  set_dont_use $::dont_use
  read_constraints
  source $::platform/setRC.tcl
}

# the func constraints; a query in them that finds nothing stops the stage
proc read_constraints {} {
  set ::env(SDC_MODE) func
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
  set failed [catch {read_sdc $::sdc_file} message]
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

source flow/settings.tcl
load_design $build_dir/2_1_floorplan.odb

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: M1 and M2 rails, M9 straps up and down the block as its
# supply pins, M8 straps along it
set riser_offset [expr {$strap_offset + ($strap_width - $riser_width) / 2}]
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $riser_layer -width $riser_width -pitch $riser_pitch -offset $riser_offset
add_pdn_stripe -grid core -layer M8 -width $strap_width_m8 -pitch $strap_pitch_m8 -offset $strap_offset
add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
# the deck wants 45 nm between V6 cuts, more than the builder leaves
add_pdn_connect -grid core -layers [list M2 $riser_layer] -cut_pitch 0.078
add_pdn_connect -grid core -layers [list $riser_layer M8]
# wider M8 to M9 cuts, or the GDS merge fails on them
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# memories: risers close enough that each macro gets both supplies over
# its M4 supply pins
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $macro_masters -halo 0
add_pdn_stripe -grid memories -layer $riser_layer -width $riser_width -pitch $macro_riser_pitch -offset 1.0
add_pdn_connect -grid memories -layers [list M4 $riser_layer] -cut_pitch 0.078
add_pdn_connect -grid memories -layers [list $riser_layer M8]

pdngen -failed_via_report $build_dir/pdn_failed_vias.txt

# The kit's deck forbids an M5 edge whose length is an even multiple of the
# 24 nm minimum width, up to 480 nm. A stack of five V4 cuts at 78 nm leaves
# a 336 nm M5 patch, so such patches grow by 12 nm at each end. Release 1.3
# sets GRID_M5_PATCH; the earlier releases keep their grids as built.
if {[info exists ::env(GRID_M5_PATCH)] && $::env(GRID_M5_PATCH)} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set m5 [[ord::get_db_tech] findLayer M5]
  set grown 0
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m5} {
          continue
        }
        set length [expr {[$box xMax] - [$box xMin]}]
        if {[$box yMax] - [$box yMin] >= $length || $length > 480 * $dbu / 1000
            || $length % (48 * $dbu / 1000) != 0} {
          continue
        }
        set grow [expr {12 * $dbu / 1000}]
        odb::dbSBox_create $swire $m5 [expr {[$box xMin] - $grow}] [$box yMin] [expr {[$box xMax] + $grow}] [$box yMax] \
          [$box getWireShapeType]
        odb::dbSBox_destroy $box
        incr grown
      }
    }
  }
  puts "pdn: $grown M5 patches grown to an odd multiple of 24 nm"
}

# every supply pin on the grid
set unconnected 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "pdn: $net: $message"
    incr unconnected
  }
}
if {$unconnected} {
  error "pdn: $unconnected supply nets are not connected"
}

save_stage 2_2_pdn

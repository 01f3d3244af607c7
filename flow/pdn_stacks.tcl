# grid attempt 2 of the run record on M8 and M9: no M7 stripes, M9 straps
# joined to the rails by via stacks; its drop is over the limit with 40 um
# bumps, so the flow keeps flow/pdn.tcl (make PDN_SCRIPT=flow/pdn_stacks.tcl
# builds this one)
source flow/settings.tcl
set gap_strap_width 0.13
set strap_width 0.75
set strap_pitch 2.5
# most other offsets leave the bottom rails between the south memories
# without a via (PDN-0179); 0.5 um reaches every rail
set strap_offset 0.5
set stack_columns 2
load_design $build_dir/2_1_floorplan.odb

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
set rail_pitch [expr {2 * $row_height}]
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
# M8 straps in the gaps between rails, the supplies in turn
add_pdn_stripe -grid core -layer M8 -width $gap_strap_width -pitch $rail_pitch -offset [expr {$row_height / 2}] -nets VDD
add_pdn_stripe -grid core -layer M8 -width $gap_strap_width -pitch $rail_pitch -offset [expr {3 * $row_height / 2}] -nets VSS
add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
# few columns keep the landing pads on M3 to M7 narrow; cuts at 0.114 um
# meet the V6 spacing and the M8 to M9 rule alike
add_pdn_connect -grid core -layers {M2 M9} -max_columns $stack_columns -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# memories: stacks from their M4 supply pins to the M9 straps above
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $macro_masters -halo 0
add_pdn_connect -grid memories -layers {M4 M9} -max_columns $stack_columns -cut_pitch 0.114

pdngen -failed_via_report $build_dir/pdn_failed_vias.txt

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

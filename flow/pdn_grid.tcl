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

# core grid: M1 and M2 rails, M8 straps in the gaps between rails, the
# supplies in turn, and M9 straps up and down the block
set rail_pitch [expr {2 * $row_height}]
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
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

# M8 across the memories. The core's M8 straps stop at each memory, so
# its current would reach it only down the few M9 straps above it. Each
# strap that meets a memory's west edge is carried across it wherever the
# memory's own stacks leave room, and joined to the M9 straps of its net
# there by the grid's own M8 to M9 via.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set m8 [[ord::get_db_tech] findLayer M8]
set m9 [[ord::get_db_tech] findLayer M9]
set m8_spacing [expr {round(0.04 * $dbu)}]
set core_east [[$block getCoreArea] xMax]

foreach net {VDD VSS} {
  set joint($net) ""
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [set via [$box getBlockVia]] eq "NULL"} continue
      if {[[$via getBottomLayer] getName] eq "M8" && [[$via getTopLayer] getName] eq "M9"} {
        set joint($net) $via
        break
      }
    }
    if {$joint($net) ne ""} break
  }
  if {$joint($net) eq ""} {
    error "pdn: no M8 to M9 via of $net to copy"
  }
}

set carried 0
set joined 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set outline [$inst getBBox]
  set west [$outline xMin]
  set east [$outline xMax]
  set south [$outline yMin]
  set north [$outline yMax]

  # the memory's stacks and their fill on M8, its M8 to M9 vias, the M9
  # straps above it and the core straps that end at its west edge
  set stacks {}
  set joints {}
  set straps {}
  set ends {}
  array unset resumes
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL" || [[$via getTopLayer] getName] ni {M8 M9}} {
            continue
          }
          set extent [$box getBox]
          if {[$extent xMin] >= $west && [$extent xMax] <= $east && [$extent yMax] > $south && [$extent yMin] < $north} {
            lappend stacks [list [$extent yMin] [$extent yMax]]
            if {[[$via getBottomLayer] getName] eq "M8"} {
              lappend joints [list $net [$extent xMin] [$extent yMin] [$extent xMax] [$extent yMax]]
            }
          }
        } elseif {[$box getTechLayer] eq $m9} {
          if {[$box xMin] >= $west && [$box xMax] <= $east} {
            lappend straps [list $net $swire [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
          }
        } elseif {[$box getTechLayer] eq $m8} {
          if {[$box yMin] >= $south && [$box yMax] <= $north && [$box xMin] < $west && abs([$box xMax] - $west) <= $dbu} {
            lappend ends [list $net $swire [$box xMax] [$box yMin] [$box yMax] [$box getWireShapeType]]
          } elseif {[$box yMin] >= $south && [$box yMax] <= $north && [$box xMax] > $east && abs([$box xMin] - $east) <= $dbu} {
            set resumes([$box yMin]) [$box xMin]
          } elseif {[$box xMax] - [$box xMin] < $dbu && [$box xMin] >= $west && [$box xMax] <= $east
                    && [$box yMax] > $south && [$box yMin] < $north} {
            lappend stacks [list [$box yMin] [$box yMax]]
          }
        }
      }
    }
  }

  foreach end $ends {
    lassign $end net swire start y0 y1 type
    set free 1
    foreach stack $stacks {
      if {[lindex $stack 1] + $m8_spacing > $y0 && [lindex $stack 0] - $m8_spacing < $y1} {
        set free 0
        break
      }
    }
    if {!$free} continue
    # on to the core strap that resumes east of the memory, if any
    set finish $east
    if {[info exists resumes($y0)]} {
      set finish [expr {$resumes($y0) + $dbu / 50}]
    }
    odb::dbSBox_create $swire $m8 [expr {$start - $dbu / 50}] $y0 $finish $y1 $type
    incr carried
    foreach strap $straps {
      lassign $strap strap_net strap_wire x0 x1 strap_south strap_north
      if {$strap_net ne $net || $strap_south > $y0 || $strap_north < $y1} continue
      set joined_already 0
      foreach existing $joints {
        lassign $existing joint_net jx0 jy0 jx1 jy1
        if {$jx1 > $x0 && $jx0 < $x1 && $jy1 > $y0 && $jy0 < $y1} {
          set joined_already 1
        }
      }
      if {$joined_already} continue
      odb::dbSBox_create $swire $joint($net) [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $type
      incr joined
    }
  }
}
puts "pdn: $carried M8 straps carried across the memories, $joined vias to M9"

# the deck's M5.W.3: see flow/pdn.tcl
if {[info exists ::env(GRID_M5_PATCH)] && $::env(GRID_M5_PATCH)} {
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

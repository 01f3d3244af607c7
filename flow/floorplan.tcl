source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design fde
set_dont_use $dont_use
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline from the synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_target [expr {($cell_area + $macro_area) / $core_utilization}]
# height in whole rows, width four times the height, which is a whole
# number of sites
set rows [expr {int(round(sqrt($core_target / $core_aspect) / $row_height))}]
# a later release that must keep an earlier one's outline names its rows
if {[info exists ::env(FLOORPLAN_ROWS)]} {
  set rows $::env(FLOORPLAN_ROWS)
}
set core_height [expr {$rows * $row_height}]
set core_width [expr {$core_aspect * $core_height}]
set die_width [expr {$core_width + 2 * $die_margin_x}]
set die_height [expr {$core_height + 2 * $die_margin_y}]
set core_llx $die_margin_x
set core_lly $die_margin_y
set core_urx [expr {$die_margin_x + $core_width}]
set core_ury [expr {$die_margin_y + $core_height}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set scale [expr {$core_width / $plan_width}]
set outline [open $build_dir/outline.txt w]
puts $outline [format "cell_area_um2 %.1f" $cell_area]
puts $outline [format "macro_area_um2 %.1f" $macro_area]
puts $outline [format "core_target_um2 %.1f" $core_target]
puts $outline "rows $rows"
puts $outline [format "core_um %.3f %.3f" $core_width $core_height]
puts $outline [format "die_um %.3f %.3f" $die_width $die_height]
puts $outline [format "utilization %.4f" [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $outline [format "plan_scale %.4f" $scale]
close $outline

# macros, found by master and hierarchical name
proc find_macro {path} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[string map {. /} [$inst getName]] eq $path} {
      return $inst
    }
  }
  error "floorplan: no macro $path"
}

proc snap {value step} {
  expr {round($value / $step) * $step}
}

set hold_buffer_area [expr {[[[ord::get_db] findMaster $hold_buffer] getWidth] * [[[ord::get_db] findMaster $hold_buffer] getHeight] / double($dbu * $dbu)}]
set macro_boxes {}
foreach {path plan_x edge pin_side} $macro_plan {
  set inst [find_macro $path]
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  if {$plan_x eq "east"} {
    set x [expr {$core_urx - $width}]
  } else {
    set x [snap [expr {$core_llx + $plan_x * $scale}] $macro_step_x]
  }
  # the M4 pins lie on tracks only with the origin on the track pitch, so
  # a memory stands up to one pitch off its core edge
  if {$edge eq "north"} {
    set y [expr {floor(($core_ury - $height) / $macro_pin_pitch + 1e-6) * $macro_pin_pitch}]
  } else {
    set y [expr {ceil($core_lly / $macro_pin_pitch - 1e-6) * $macro_pin_pitch}]
  }
  # pins sit on the west edge in R0
  set orientation [expr {$pin_side eq "west" ? "R0" : "MY"}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM

  # keep-out round the macro
  set x0 [expr {max($core_llx, $x - $macro_halo)}]
  set y0 [expr {max($core_lly, $y - $macro_halo)}]
  set x1 [expr {min($core_urx, $x + $width + $macro_halo)}]
  set y1 [expr {min($core_ury, $y + $height + $macro_halo)}]
  odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]

  # a soft channel along the pin edge, where only repair places cells,
  # wide enough for the hold buffers of every input pin
  set inputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND} && ![string match *clk [$mterm getName]]} {
      incr inputs
    }
  }
  set channel [expr {$hold_buffers_per_pin * $inputs * $hold_buffer_area / ($hold_channel_density * $height)}]
  set channel [expr {ceil($channel / $site_width) * $site_width}]
  if {$pin_side eq "west"} {
    set c0 [expr {$x0 - $channel}]
    set c1 $x0
  } else {
    set c0 $x1
    set c1 [expr {$x1 + $channel}]
  }
  set soft [odb::dbBlockage_create $block [expr {round($c0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($c1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $soft setSoft
  lappend macro_boxes [format "%s %s %.3f %.3f %.3f %.3f %s %.3f" $path $edge $x [expr {$x + $width}] \
    $y [expr {$y + $height}] $orientation $channel]
}

set report [open $build_dir/macros.txt w]
puts $report "# instance edge x0 x1 y0 y1 orientation channel_um"
foreach box $macro_boxes {
  puts $report $box
}
close $report

# pins, found by name on their edges
foreach {edge first last patterns} $pin_plan {
  set ports {}
  foreach pattern $patterns {
    set glob [string map {[ \\[ ] \\]} $pattern]
    set matched [lsort -dictionary [lmap bterm [$block getBTerms] {
      if {![string match $glob [$bterm getName]]} continue
      $bterm getName
    }]]
    if {![llength $matched]} {
      error "floorplan: no port matches $pattern"
    }
    lappend ports {*}$matched
  }
  set count [llength $ports]
  set index 0
  foreach port $ports {
    set share [expr {$count > 1 ? double($index) / ($count - 1) : 0.5}]
    if {$edge eq "west"} {
      set y [expr {$die_height * ($last - ($last - $first) * $share)}]
      place_pin -pin_name $port -layer $pin_layer_horizontal -location [list 0 $y] -force_to_die_boundary
    } else {
      set x [expr {$core_llx + ($first + ($last - $first) * $share) * $scale}]
      set y [expr {$edge eq "north" ? $die_height : 0}]
      place_pin -pin_name $port -layer $pin_layer_vertical -location [list $x $y] -force_to_die_boundary
    }
    incr index
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "floorplan: port [$bterm getName] has no place"
  }
}

# well taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

report_design_area
save_stage 2_1_floorplan

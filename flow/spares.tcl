# spare groups along the middle of each half, each with its own tie cell;
# a place inside a macro's halo moves towards the strip's middle. The
# flops hang on the clock, which the timer would otherwise count as
# missing, and stay free of dont_touch, which the tree builder refuses.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      expr {$value / double($dbu)}
    }]
  }
}
proc in_macro {x y boxes margin} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin} {
      return 1
    }
  }
  return 0
}

set groups [expr {int($core_width / $spare_pitch)}]
set step [expr {$core_width / $groups}]
set tie_master [[ord::get_db] findMaster $spare_tie]
set clock_net [[$block findBTerm clk] getNet]
set spares 0
foreach half {south north} share {0.25 0.75} {
  for {set group 0} {$group < $groups} {incr group} {
    set x [expr {$core_x0 + ($group + 0.5) * $step}]
    set y [expr {$core_y0 + $share * $core_height}]
    set toward [expr {$half eq "south" ? 1.0 : -1.0}]
    while {[in_macro $x $y $macro_boxes 3.0]} {
      set y [expr {$y + $toward}]
    }
    set prefix spare_${half}_$group
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
    set tie_net [odb::dbNet_create $block ${prefix}_low]
    [$tie findITerm L] connect $tie_net
    set members [list $tie]
    foreach {cell count} $spare_cells {
      for {set copy 0} {$copy < $count} {incr copy} {
        set master [[ord::get_db] findMaster $cell]
        set inst [odb::dbInst_create $block $master ${prefix}_[string tolower [lindex [split $cell _] 0]]_$copy]
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] eq "CLOCK"} {
            [$inst findITerm [$mterm getName]] connect $clock_net
          } elseif {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
            [$inst findITerm [$mterm getName]] connect $tie_net
          }
        }
        lappend members $inst
      }
    }
    set offset 0
    foreach inst $members {
      $inst setLocation [expr {round(($x + $offset) * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus PLACED
      set offset [expr {$offset + [[$inst getMaster] getWidth] / double($dbu)}]
      if {![string match SDFH* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
      }
      incr spares
    }
    $tie_net setDoNotTouch 1
  }
}
puts "spares: [expr {2 * $groups}] groups, $spares cells"

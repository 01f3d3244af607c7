# times in ps
# The memories timed by corner, from release 1.3.1 on: read after
# constraints/fde.sdc, in place of its flat memory derates. The memories
# have a typical view only (0.7 V, 25 C); their slow and fast corners are
# modelled by how the kit's own flops move from TT (a model taken from the
# kit's flops, not from a memory). scripts/memory_ratios.py reads the
# ratios from the kit's Liberty (its output: scripts/memory_ratios.txt)
# and checks that these equal its choice, the most pessimistic of the
# flavours, cells and table points that it reads.
#
# The corner: SDC_CORNER, as the flow names it, or else the sign-off's
# SIGNOFF_CORNER; slow (SS), typical (TT) or fast (FF). A session that
# holds slow and fast together names both and gets, in each direction,
# the more pessimistic of the two.
set memory_ratio(slow,clock_to_output) 1.63
set memory_ratio(slow,setup) 2.02
set memory_ratio(slow,hold) 1.92
set memory_ratio(fast,clock_to_output) 0.66
set memory_ratio(fast,setup) 1.01
set memory_ratio(fast,hold) 1.11

# the memories' floor: a view of one corner gets twice the 5% on-chip
# variation of constraints/fde.sdc in each direction, on its delays and,
# here, on its checks too
set memory_floor_late 1.10
set memory_floor_early 0.90
# on-chip variation on the modelled delay, as for every other cell
set memory_ocv_late 1.05
set memory_ocv_early 0.95

if {[info exists ::env(SDC_CORNER)]} {
  set memory_corners $::env(SDC_CORNER)
} elseif {[info exists ::env(SIGNOFF_CORNER)]} {
  set memory_corners $::env(SIGNOFF_CORNER)
} else {
  error "memory_corners.sdc: no corner named (SDC_CORNER or SIGNOFF_CORNER)"
}
set memory_late $memory_floor_late
set memory_early $memory_floor_early
set memory_setup $memory_floor_late
set memory_hold $memory_floor_late
foreach corner $memory_corners {
  switch -- $corner {
    slow - SS - WC {
      # slow: the memory reads later and needs more setup and hold. A later
      # read is pessimistic for setup (late derate); for hold the floor's
      # early derate stands, which lets the read come sooner than the
      # model would, the pessimistic side there
      set memory_late [expr {max($memory_late, $memory_ratio(slow,clock_to_output) * $memory_ocv_late)}]
      set memory_setup [expr {max($memory_setup, $memory_ratio(slow,setup))}]
      set memory_hold [expr {max($memory_hold, $memory_ratio(slow,hold))}]
    }
    typical - TT - TC {
      # typical: the view's own corner; the floor stands
    }
    fast - FF - BC {
      # fast: the memory reads sooner, which is pessimistic for hold
      # (early derate), and its hold need grows; for setup the floor's late
      # derate and setup check stand, since a faster read or a smaller
      # setup would be the optimistic side
      set memory_early [expr {min($memory_early, $memory_ratio(fast,clock_to_output) * $memory_ocv_early)}]
      set memory_setup [expr {max($memory_setup, $memory_ratio(fast,setup))}]
      set memory_hold [expr {max($memory_hold, $memory_ratio(fast,hold))}]
    }
    default {
      error "memory_corners.sdc: unknown corner $corner"
    }
  }
}

set memories [get_lib_cells {*/fakeram* */fakeregfile*}]
# the read's clock-to-output delay, later at setup and sooner at hold
set_timing_derate -late -cell_delay $memory_late $memories
set_timing_derate -early -cell_delay $memory_early $memories
# the inputs' setup (late) and hold (early) checks, both made larger
set_timing_derate -late -cell_check $memory_setup $memories
set_timing_derate -early -cell_check $memory_hold $memories

==============================
Own checks on planted faults
==============================

Four of the block's own checks beside the sign-off command were run on
copies of the project and its build, each with one fault planted, and on
a clean copy, through the sign-off command's ``faults`` group. The
faults are listed as ``[[fault]]`` entries in the sign-off configuration,
and their plants are in ``tests/faults``. The faults were first run on the
build of run 3 (69,028 placed cells, working tree of ``3def962``), and
again on run 4 (66,392 placed cells, commit ``4c5f516``), whose figures
the table gives where they differ.

Each check runs on the built files without remaking them. The copy's
timestamps may differ from the build's, so make gets ``-o`` with the
database that the check reads, and the reset simulation gets ``-W`` on
its testbench so that it runs even where a passing log was copied. The
logs of the copies show that only the check ran, and that a clean copy
passed each one.

.. list-table::
   :header-rows: 1

   * - Fault
     - Check
     - Planted
     - Printed on failure
   * - ``memory_off_plan``
     - ``make check-floorplan``
     - ``u_weight_banks/u_bank1/u_macro`` moved 30.24 um east in the
       placed DEF, with its keep-out and hold-buffer channel
     - ``FAIL: u_weight_banks/u_bank1/u_macro: x 203.47 to 211.83 um
       leaves its region 110 to 170 um of the plan``
   * - ``chain_ends_on_synchronizer``
     - ``make check-floorplan``
     - chain 4 restitched in the placed DEF so that the request
       synchronizer's first stage is its last flop, driving ``scan_out[4]``
     - ``FAIL: scan chain 4 ends on the synchronizer stage
       u_core_regs.u_req_sync.stage1_q``
   * - ``logic_on_slvt``
     - ``make slvt-share-final``
     - every logic cell outside the clock tree swapped to its SLVT twin
       in the final DEF (42,117 cells on run 4)
     - ``FAIL: SLVT share above the limit``
   * - ``late_clock_pin``
     - ``make clock-skew``
     - two ``HB4xp67`` delay cells between the ``u_inbuf.pin_valid``
       register and its leaf clock net, in the final database
     - ``slow: u_inbuf.pin_valid$_DFF_P_/CLK is 106.9 ps from the mean,
       over 30``
   * - ``ready_without_reset``
     - ``make reset-sim``
     - the ready pin register ``ready_q`` of the hold stage without its
       reset, in the copy's RTL
     - ``RESET FAIL``

The moved memory also left 1,292 cells under its keep-out, which the
check reports as well. The first plant of the SLVT check swapped only
the buffers and inverters, which took run 3 from 10.1% to 35.3%. On run 4,
with 3,000 fewer hold buffers, the same plant stayed under the limit, so
the whole sign-off's faults check failed on it; the plant now swaps every
logic cell, which takes run 4 from 7.7% to 71.1% against the 32% limit:

.. code-block:: text

   placed cells 66392 (L 19164, SL 47228); SLVT share 71.1%, limit 32%
   FAIL: SLVT share above the limit

The delayed register broke both limits of the clock check at the slow
and typical corners, and the spread limit at the fast corner:

.. code-block:: text

   corner   registers  macros  first_ps   last_ps   mean_ps skew_ps  ports  spread  worst_port
   slow         16535      15     274.5     401.8     295.0   127.4     62   106.9  u_inbuf.pin_valid$_DFF_P_/CLK
   typical      16535      15     201.4     294.6     219.8    93.3     62    74.8  u_inbuf.pin_valid$_DFF_P_/CLK
   fast         16535      15     160.1     234.5     176.9    74.4     62    57.6  u_inbuf.pin_valid$_DFF_P_/CLK

On the clean copy the same check gave 41.4 ps of skew and 20.0 ps of
spread at the slow corner. Without the reset of ``ready_q`` the gated
clocks stay off while the units are reset, so ``soft_first`` is unknown
from the end of reset and ``soft_valid`` once ready goes high:

.. code-block:: text

   ERROR: ... ready low after reset: control output unknown: soft_valid 0 soft_first x ring_out_frame 0
   ERROR: ... ready high after reset: control output unknown: soft_valid x soft_first x ring_out_frame 0
   0 passed, 800 failed
   RESET FAIL

The whole ``faults`` group passed, 5 of 5, in 56 s on run 3, and in 46 s
on run 4 once the SLVT plant swapped every logic cell.

Not covered
===========

The SLVT fault was planted in the final DEF only. The placed-design
target runs the same script on the placed DEF, where no fault was
planted. The delay cells of the
clock fault are placed on top of the register and have no wires, so the
delay comes from the cells alone. The scan flush simulation is not among
these faults; its failures on bad netlists are described in
*Scan flush and clock-gate test enable*.

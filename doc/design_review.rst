=============
Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and who read only the requirements and the plan. Each finding below is a
case that failed on the plan as first written, the fix that the plan or the
specification took, and the test or run that covers it. A second reading of
the plan added R10 to R13, and the review of release 1.2's activity
gating added A1 to A4. The review of release 1.3's memory access per word
added W1 to W4, and the review of release 1.4's supply grid on M8 and M9
(*Supply grid on M8, M9*) added G1 to G4. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 30

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R1
     - high
     - Block 0 had two definitions. With samples -64 to 191 and a rotation
       of ``j^(kb)``, every training product kept a 64-sample circular
       shift, and about half of the decisions were wrong.
     - Block ``k`` is samples ``192k`` to ``192k + 255`` from the sync
       sample. The rotation ``j^((kb) mod 4)`` is derived in the
       specification (Preamble estimate).
     - Model check: a multipath channel trained over 1, 2, 4, 8 and 16
       blocks gives error-free decisions, and fails without the rotation
       (``tests/test_model.py``). Bench runs ``train1``, ``train2``,
       ``workload`` (4 blocks), ``train8`` and ``train16`` against the
       model.
   * - R2
     - high
     - A frozen ``soft_valid`` stayed high through a stall, so one value was
       presented up to 201 times.
     - ``soft_valid`` is an unfrozen register that loads the output stage's
       valid AND ``run``, so it falls in the first frozen cycle.
     - Bench assertion in every run: each value once, 192 per block, and no
       ``soft_valid`` in a frozen cycle; bit-exact comparison under random
       back-pressure (``workload``).
   * - R3
     - high
     - A core reset while ready was low reset nothing behind a closed
       clock gate.
     - ``ready_q`` is set to 1 while ``rst_core_s1`` is asserted, so every
       gated register sees edges during the reset.
     - Four-state simulation of reset with ``soft_ready`` low throughout
       (``make reset-sim``). Bench run ``core_reset`` asserts the core
       reset inside a ready-low run in mid-traffic.
   * - R4
     - high
     - With one training block, LMS started on decisions made with
       weights that nothing had written, so results depended on the
       power-up contents.
     - Weights are written from block ``M - 1`` on, soft values sent from
       block ``M + 2``, LMS started at block ``M + 3``.
     - Bench run ``train1`` starts a packet right after reset. Gate-level
       runs from random starts are sign-off's gate simulation, which runs
       with the first routed layout.
   * - R5
     - high
     - Three north and three south macros did not fit in the 110 to 170 um
       column of a 70 um core.
     - The spectrum stores and the reference macro moved to the south edge
       at 50 to 110 um. No 42 um macro shares an x range with a north
       macro.
     - The floorplan check in CI (``scripts/check_floorplan.py``): no
       overlap, the x-range rule, utilization per region; the layout
       picture.
   * - R6
     - high
     - Three 200-cycle stalls one cycle apart overflow a two-block buffer.
     - The ready rule is a sliding window: at least 700 high cycles in
       every 1,000, lows of at most 200. A pattern outside it sets the
       sticky ``overflow`` bit.
     - Bench run ``window``: the worst legal pattern is bit-exact with no
       overflow, and three stalls one cycle apart set ``overflow``.
   * - R7
     - medium
     - 1-bit entries in the tracking FFT's first stage could not hold a
       difference of two decisions.
     - 2-bit entries in 256 flops.
     - Unit test of the tracking FFT against the model, and bench run
       ``decisions``.
   * - R8
     - medium
     - An 80 ps skew budget let port registers sit 50 ps from the mean
       clock arrival, beyond sign-off's 30 ps.
     - The port registers of all three edges form one balanced group of
       the clock tree.
     - The clock-tree script's skew figures and sign-off's clocks check,
       with the first clock tree (not run yet).
   * - R9
     - medium
     - Open clock gates in scan shift fed shifted data to the two-port
       macros' enables and addresses.
     - Every macro wrapper holds its enables low while ``scan_en`` is high.
     - An assertion in each macro wrapper. The chain flush simulation
       (``make scan-sim``) shifts all 16 chains of the placed netlist with
       the project's macro models and checks that no macro enable rises in
       any shift cycle.
   * - R10
     - high
     - With paths of 0.5 at delay 0 and 1.0 at delay 20, the inverse
       filter looks 20 chips ahead, so the last 20 of a block's 192 soft
       values came from wrapped samples and were unrelated to their chips.
     - The soft window is positions ``64 - p`` to ``255 - p``, with the
       main path delay ``p`` set per packet in ``CTRL.main_delay``. The
       tracking FFT takes ``64 - p`` kept decisions and ``192 + p`` new
       ones.
     - Model check of that channel, error-free with ``p = 20`` and with
       errors at ``p = 0``; bench run ``maindelay``.
   * - R11
     - high
     - A ring write to the reference memory during a stall met a frozen
       enable and was acknowledged without being stored.
     - The core makes a reference access only in an unfrozen cycle in
       which the estimator does not read the memory, and acknowledges it
       only then. ``REF_CTRL.busy`` holds the ring master off meanwhile.
     - Bench run ``ring``: a reference write and read while ``soft_ready``
       is low for 200 cycles and during a training block, read back.
   * - R12
     - medium
     - In scan capture the ring and core registers share ``clk`` through
       the clock multiplexer, but neither mode timed hold between them.
     - The ``shift`` constraints set ``test_mode`` and leave ``scan_en``
       free, so capture paths between the domains are timed at 10 ns.
     - Sign-off's timing in ``shift`` at the fast corner (with the first
       routed layout); ``signoff run --early`` holds the constraints in CI.
   * - R13
     - medium
     - A front end that pulses ``smp_sync`` in every preamble period
       restarts training each time, so training never completes.
     - The interface requires exactly one ``smp_sync`` per packet and at
       least ``192 (M + 2) + 64`` preamble samples after it.
     - Bench run ``sync``: a second sync in mid-packet and mid-block
       restarts the packet as specified.
   * - A1
     - high
     - Between packets the estimator's section is stopped. A ring read of
       the reference memory opened the memory's own gate, but the
       estimator's read pipeline and the wrapper's read register got no
       edge, so the access never completed and every later ring command
       waited until a core reset.
     - A ring access that passes a section is work for it: a pending
       ``ref_req`` starts the estimator's section, which runs until the
       access completes. No other register or memory that the ring reaches
       is behind a section.
     - Lockstep bench (``make lockstep-gated``), scenarios ``reference``
       and ``corereset``: reference reads and writes with the estimator
       idle, at the end of training and right after a core reset, compared
       with release 1.1. The same bench with ``ref_req`` left out of the
       section's start hangs the access.
   * - A2
     - medium
     - After a core reset in mid-traffic release 1.1 drains stale
       delay-line contents through the slicer, so ``soft_data`` moves while
       ``soft_valid`` is low, and the gated design holds it. A bench that
       compares every port in every cycle fails on a correct design.
     - Invariance is stated for transfers: ``soft_valid``, ``ring_out`` and
       ``ring_out_frame`` in every cycle, ``soft_data`` and ``soft_first``
       where ``soft_valid`` is high (Activity gating, and the interface's
       Soft values).
     - Lockstep bench, scenarios ``corereset`` and ``ringreset`` with each
       reset alone in mid-traffic; a copy that changes ``soft_data`` only
       while ``soft_valid`` is low passes, and a slicer section that stops
       one cycle early fails.
   * - A3
     - medium
     - With ``run`` in each memory gate's enable, the freeze enable would
       reach nine more endpoints, up to 270 um away, through two or three
       more levels, and be captured at a gate on the tap, earlier than at
       the memory pin.
     - A memory gate's enable is the owning unit's request from registers,
       without ``run``. ``run`` stays on the memories' own enables.
     - Placed and routed timing at SS of every gate enable
       (``make paths``, excerpt "Activity gates"), with the freeze enable's
       path to every clock gate enable beside it.
   * - A4
     - medium
     - A retry of the grid on M8 and M9 alone was planned. Each section is
       busy at least 256 of every 432.7 cycles at line rate, so its current
       falls at most to 0.59 of release 1.1's, and the 5.7% of grid
       attempt 2 would still be at least 3.4%, above the 3% limit.
     - No retry. The M7 risers stay and the layer plan stays open
       (``layer_plan`` in the sign-off's pending list).
     - Release 1.2's drop on its own grid from its sign-off.
   * - W1
     - medium
     - With each memory gate enabled by its port's access enable, the
       freeze enable reaches 14 more gate enables. Such an enable is
       checked at the gate's clock pin, which sees the clock a gate delay
       before the macro's pin, so the path has less time than the one to
       the macro's enable, against the plan's claim. This reverses A3 for
       power at line rate.
     - The specification states the comparison with the section gates'
       enables and the rule that a port whose gate enable fails at SS keeps
       its request as the enable.
     - Placed and routed timing at SS of every memory gate enable
       (``make paths``, excerpt "Memory gate enables"), and the sign-off's
       setup in ``func`` at SS.
   * - W2
     - low
     - The specification still gave the requests as the gate enables
       (Memory clocks), about 760 gates on the freeze enable (Clocking),
       and 16 cycles between an estimate read and write (interface), where
       release 1.3 has 15.
     - Both documents name release 1.3's access enables, the 14 further
       gates and the 15 cycles.
     - Activity bench: every memory pin has an edge exactly when its port
       is accessed, or while ``scan_en`` is high.
   * - W3
     - low
     - The expected saving counted every clock edge alike. If an edge
       without an access costs nothing, the saving is 5.2 mW, not 8.0 mW,
       and the result lies between 56.7 and 59.4 mW, unmeasured.
     - The power goal is judged by the sign-off on the line-rate window of
       the final netlist, and the power report gives memory power per pin
       against its edges.
     - Sign-off power and drop of release 1.3 on the line-rate window, with
       ``make power-window``.
   * - W4
     - low
     - The plan said that a core reset between the two values of a pair
       leaves the word unwritten. In the cycle in which the reset reaches
       the units ``run`` is high, so a pair whose odd value is at the write
       stage is written whole.
     - The specification says that the word stays unwritten only if the
       reset acts before the odd value reaches the write stage. Either
       outcome is harmless, since every packet's block 0 rewrites the
       estimate.
     - Lockstep bench, scenario ``corereset`` under several seeds, with the
       reset at random cycles in mid-traffic.
   * - G1
     - medium
     - The grid plan gave the bump array as fact and called the two
       supplies half a pitch apart, with distances to the die's ends that
       were 2 to 2.5 um short. The 3% also says nothing of the chip's drop
       above the feed points, of the corner or of the metal above M9.
     - The plan states the array as an assumption of the block, 25 um
       apart in x and 20 um in y, with the distances corrected, and that
       the 3% runs from the feed points at TT (0.7 V), the chip's drop on
       top and the metal above M9 the chip's. The integration notes say
       the same.
     - Feed points from the final DEF against the committed list (``make
       grid-bumps-check``), and the sign-off's drop check on them.
   * - G2
     - medium
     - About 34,000 stacks from the rails to M9, with pads on M3 to M7,
       could cut many tracks of M4 and M6 beside the rails. Neither the
       pads' size nor the blockage was stated.
     - The plan gives the pads' count, size and area from the layer plan
       check (at most 0.17 by 0.054 um, 150 to 310 um2 a layer), and
       global routing as the check on blockage. Stacking at every second
       strap was not tried.
     - Global routing of runs 0 and 1 (8 edges of overflow, none after
       detailed routing), the router's check (no marker) and the layer
       plan check.
   * - G3
     - low
     - A carried M8 strap that ends at a memory's east edge could meet the
       other net's strap head-on, and rows east of the east-end memory
       might reach only one net.
     - A core strap keeps its net along the whole row, so the strap that
       resumes east of a memory is of the same net, and the grid script
       joins the carried strap to it. The east-end memory ends at the
       core's east edge, so no row lies beyond it.
     - The router's check on run 1: 39 markers on the first build where a
       strap stopped 29 nm short of the resuming one, none once they were
       joined.
   * - G4
     - low
     - The plan gave no current figures for the chip team, no dynamic
       drop or decap, and did not say what is left at the 62 memory pin
       ends that the grid builder could not stack.
     - The run record gives the highest current per layer and via level
       from the sign-off's current files, and says that current density
       is not judged and that dynamic drop was not analysed. Each pin end
       without a stack keeps its stacks at the other straps of its net.
     - Run record *Power grid on M8 and M9, fourth attempt* (Current, Not
       run).

==========================================
Frequency-domain equalizer: specification
==========================================

The frequency-domain equalizer (``fde``) is one flat block of the UWB
receiver. It takes 8-bit I/Q samples from the front end, cuts them into
overlapping 256-sample blocks, transforms each block, weights every bin by
its MMSE weight, transforms back and slices 192 soft values per block for
the demodulator. A third transform turns the slicer's decisions back into
the frequency domain so that the channel estimate and the weights track the
channel after the preamble.

This document fixes every format, rounding point, latency and rule that the
bit-exact model (``model/fde_model.py``), the RTL and the testbench share.
The ports and the ring registers are listed in the interface description
(interface description). The floorplan and clock structure are at the end.

Clocks, modes and resets
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 0.888 ns (1.126 GHz)
     - core: every unit of the data path
   * - ``ring_clk``
     - 10 ns
     - register ring node, asynchronous to ``clk``

The period of ``clk`` is 0.1% shorter than that of the required 1.125 GHz
so that periods are whole picoseconds. Two modes are timed: ``func`` with
both clocks, and ``shift`` with ``test_mode`` at 1, where a clock multiplexer
gives the ring domain ``clk`` and the clock runs at 10 ns. In ``shift``
``scan_en`` is left free, so both the shift paths and the capture paths
between the ring and core registers are timed.

``rst_n`` is synchronous to ``clk`` and ``ring_rst_n`` to ``ring_clk``, both
active low. Each is sampled by a register at its west pin. The core reset
then passes two more register stages (``rst_core_s1``, ``rst_core_s2``)
before it reaches the units, and the ring reset one more stage. Every
register of the design has a synchronous reset or none, since the scan
flops have no asynchronous reset.

Number formats
==============

All data are two's complement. ``rhu(x, s)`` is rounding half up by a right
shift of ``s`` bits, ``floor((x + 2^(s-1)) / 2^s)`` for ``s >= 1``, and
``x * 2^-s`` for ``s <= 0``. ``satN(x)`` clamps ``x`` to
``[-2^(N-1), 2^(N-1) - 1]``. Complex values are pairs of equal width, and
each component is rounded and saturated on its own.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width (each of I and Q)
     - Scale
   * - sample ``s``
     - 8
     - port value
   * - FFT data
     - 12
     - forward input ``x = 4 s``
   * - twiddle factor
     - 10
     - 512 = 1.0, clamped to ``[-512, 511]``
   * - reference spectrum ``R``
     - 16
     - programmed, see `Preamble estimate`_
   * - estimate ``H``
     - 16
     - 4096 = unit channel gain
   * - weight ``W``
     - 16
     - 4096 = 1.0
   * - soft value
     - 8 (real)
     - ``sat8(rhu(z_I, 2))``
   * - decision
     - 1
     - ``+1`` when ``z_I >= 0``, else ``-1``

Packets and blocks
==================

A packet starts with the sample that carries ``smp_sync`` (with
``smp_valid``). That sample is sample 0 of the packet. The front end gives
exactly one ``smp_sync`` per packet, and a second one starts a new packet
at once. A packet has at least 640 samples, which its training needs
anyway. Samples that arrive after reset and before the first ``smp_sync``
are discarded.

Block ``k`` of a packet holds samples ``192k`` to ``192k + 255``. Its
soft values are the equalized chips of positions ``64 - p`` to
``255 - p`` of the block, where ``p`` is the main path delay
(``CTRL.main_delay``, 0 to 63). These are chips ``192k + 64 - p`` to
``192k + 255 - p`` of the packet. With the main path first (``p = 0``),
the inverse filter of the channel looks back only, and the first 64 outputs
of each block are the ones that the circular transform spoils. When a later
path is the strongest, the inverse filter also looks ahead by up to ``p``
chips, so the window is moved ``p`` positions earlier to keep the spoiled
outputs at both ends out of it.

Training runs over ``M = 2^CTRL.train_log2`` blocks (1, 2, 4, 8 or 16).

.. list-table::
   :header-rows: 1

   * - Block ``k`` of the packet
     - Estimator
     - Weight write
     - Soft values sent
   * - ``0``
     - ``H = sat16(Q)`` (first preamble product)
     - when ``M = 1``
     - no
   * - ``1`` to ``M - 1``
     - ``H = sat16(H + Q)``
     - only at ``k = M - 1``
     - no
   * - ``M`` to ``M + 2``
     - ``H`` unchanged
     - yes
     - from ``k = M + 2``
   * - ``M + 3`` on
     - LMS update
     - yes
     - yes

Block ``M + 2`` is the first to be weighted with weights from the trained
estimate, and ``M + 3`` the first whose 256 decisions all came from such
weights, so it starts the LMS updates. The front end must give at least
``192(M + 2) + 64`` preamble samples from the sync sample to the first
payload sample. The sync sample must also lie at least 64 samples after
the start of the preamble as received, so that the echoes that block 0
holds come from preamble chips too.

Every block that starts also gets a running block number ``g`` (not reset by
a sync). Its spectrum goes to store slot ``g mod 4``, and its weights go to
bank ``(g + 1) mod 2``, while it reads bank ``g mod 2``. Weights from block
``k`` are so applied to block ``k + 3`` of the same packet.

The packet's configuration (``train_log2``, ``mu_shift``, ``main_delay``,
``n0``) is taken from the core's copy of the ring registers when its sync
sample is written, and is kept for the last four packets. Every block takes
its packet's configuration when it starts, into block slot ``g mod 4``, and
every unit (slicer, estimator, weight calculator and the tracking-latency
monitor) reads the block's own slot. A block's units read its slot at most
869 unfrozen cycles after its start, before block ``g + 4`` can start (at
least 1,024 unfrozen cycles later), and a packet's blocks all start before
three newer syncs have arrived. Every block, blocks of an earlier packet
still in the pipeline included, therefore finishes with its own packet's
settings for all input that the interface allows (samples at most one a
cycle, the ready window).

Input buffer
============

Every sample with ``smp_valid`` is registered at the pins. Within a packet
it gets the next sequence number ``n`` (a running count that is not reset by
a sync), and it is stored at buffer address ``n mod 512`` in the two-port
128x64 memory, four samples a word (sample ``n`` in bits
``16 (n mod 4)`` upwards, I in the low byte). The write side is never frozen.
Samples are packed in a word register, and a word is written when its
fourth sample arrives. A read of the word that is still being packed is
served from that register, so that the memory never sees a read and a write
of one word in one cycle.

A sample is written only if its word does not overwrite the word holding
the oldest sample still needed, ``O``: sample ``n`` is accepted when
``n < 4 floor(O / 4) + 512``. Otherwise it is dropped, its sequence number is
not used, and the sticky status bit ``overflow`` is set. A dropped sync
sample still starts the new packet, whose sample 0 is then the next sample
accepted. ``O`` is the first
sample of the next block to start. While a block is read, ``O`` is the
sample that it reads next, or the first sample of the following block,
whichever is earlier. At a sync, the blocks of the old packet whose last
sample is already in the buffer still start, in order, before block 0 of
the new packet. The old packet's later blocks are dropped. Which blocks
produce output therefore depends only on the samples and syncs, never on
back-pressure.

Block start rule
----------------

A block may start in an unfrozen cycle when all of these hold:

1. its last sample (sample ``192k + 255`` of the packet) is in the buffer,
2. at least 256 unfrozen cycles have passed since the previous block start,
3. the count since the previous start is not 607, 608 or 609.

A sample presented at the pins in cycle ``a`` is in the buffer from cycle
``a + 2``, so a block whose last sample is presented in cycle ``a`` can
start in cycle ``a + 2``. The third condition keeps a weight read of the
new block off the word that the previous block writes in that cycle
(`Weight banks`_). The block's
samples then leave the buffer one per unfrozen cycle, sample ``i`` entering
the forward FFT 6 cycles after the start, so ``t0 = c0 + 6``. Blocks follow
each other every 256 unfrozen cycles while the next one is waiting, which
gives the throughput of one block per 256 cycles against one per 432.7
cycles at line rate (192 samples at 499.2 MS/s and 1.126 GHz).

Transforms
==========

All three transforms are 256-point radix-2\ :sup:`2` single-path delay
feedback pipelines. They are defined here on an array ``v[p]`` indexed by
stream position ``p``, the order in which values enter or leave the
pipeline. ``S = 8`` butterfly stages are numbered ``s = 1 .. 8`` with span
``D_s = 2^(8 - s)``. A butterfly stage takes the pair ``a = v[p]``,
``b = v[p + D]`` for every ``p`` whose bit ``D`` is 0.

* Odd stages (BF I) write ``sat12(a + b)`` and ``sat12(a - b)``.
* Even stages (BF II) write ``sat12(rhu(a + b, 1))`` and
  ``sat12(rhu(a - b, 1))``.
* Twiddle factors are ``W(e, M) = exp(-2 pi j e / M)`` at the levels
  ``M = 256, 64, 16``. At position ``p`` with ``q = p mod M``,
  ``k1 = bit (log2 M - 1) of q``, ``k2 = bit (log2 M - 2) of q`` and
  ``n3 = q mod (M/4)``, the exponent is ``e = n3 (k1 + 2 k2)``.
* A twiddle multiplication by ``c = (c_I, c_Q)`` gives
  ``sat12(rhu(x_I c_I - x_Q c_Q, 9))`` and ``sat12(rhu(x_I c_Q + x_Q c_I, 9))``.
  A value with ``e = 0`` passes unchanged. The forward table holds
  ``c_I = clamp(floor(512 cos(2 pi e'/256) + 0.5))`` and
  ``c_Q = clamp(floor(-512 sin(2 pi e'/256) + 0.5))`` for
  ``e' = e * 256 / M``, clamped to ``[-512, 511]``. The inverse table uses
  ``+512 sin`` for ``c_Q``, quantized the same way.

The total gain is ``2^8`` of the stages with a sum less ``2^4`` of the BF II
halvings, so a block of white samples keeps its RMS value, with about eight
times headroom for random BPSK chips. A block of equal chips reaches 4096 in
bin 0 and saturates. Round half up biases every halving upwards, and the
bias gathers at position 0 of the inverse transform's output (about +14 LSB
in I and Q on chips of 256, 3 to 10 LSB at positions 1 to 3). Those
positions enter the soft window only for a main delay of 61 or more.

The inverse table is not the conjugate of the forward table at every entry:
at ``e' = 64`` the forward ``c_Q`` is -512, and the inverse one is clamped
to 511.

Forward FFT (decimation in frequency)
-------------------------------------

Input ``v[p] = (4 s_I, 4 s_Q)`` for sample ``p`` of the block in natural
order. Stages ``s = 1 .. 8`` run in order. In an even stage, ``b`` is first
multiplied by ``-j`` (``(b_I, b_Q)`` becomes ``(b_Q, -b_I)``) when bit
``2D`` of ``p`` is 1. After stages 2, 4 and 6, every value is multiplied by
``W(e, M)`` with ``M = 256, 64, 16``. Output position ``p`` holds bin
``bitrev8(p)``: ``Y[p] ~ DFT(x)[bitrev8(p)] / 16``.

Inverse FFT (decimation in time)
--------------------------------

Input in position order (bins in bit-reversed order, as the forward FFT
gives them). Stages run from ``s = 8`` down to ``s = 1``. Before the
butterflies of stage ``s = 6, 4, 2`` every value is multiplied by the
conjugated twiddle ``conj W(e, M)`` with ``M = 16, 64, 256`` (the inverse
table). In an even stage the difference ``a - b`` is multiplied by ``+j``
(``(d_I, d_Q)`` becomes ``(-d_Q, d_I)``) when bit ``2D`` of ``p`` is 1,
after rounding and saturation. The output is in natural order:
``z[n] ~ IDFT_unnormalized(Z)[n] / 16``.

The pipeline therefore holds, in order, the spans 1, 2, 4, ... 128, and its
128-sample delay is the last stage's.

Tracking FFT
------------

The forward FFT's arithmetic applied to decisions: ``v[p] = (256 d_p, 0)``.
The first stage's pair sum and difference are then 0 or ``+-512``, and the
first stage stores only a decision (first half of the frame) or a
difference code of two bits (second half), so its 128 entries are two bits
wide. All later stages are as in the forward FFT.

Pipeline form
-------------

Each stage is a single-path delay feedback butterfly with a delay line of
``D`` entries that advances in every unfrozen cycle. For the first ``D``
values of a frame of ``2D`` the stage stores the input and passes out the
delay line's output (the differences of the previous frame). For the second
``D`` values it passes out the sum and stores the difference. A first-value
flag travels with the data and starts each stage's own frame counter, so no
stage control is shared along the strip. A block enters as 256 values in
consecutive unfrozen cycles and leaves the same way.

The 128-cycle delay of the forward and inverse FFTs is the 64x64 two-port
memory, two 24-bit values a word, read two words ahead of the write so
that the two never meet on one word. Each span counts the stage's own
difference register, so a span of ``D`` cycles holds ``D - 1`` or fewer
entries. Spans of 8 to 64 are registers written as a circular buffer
(``D - 2`` entries and a read register), with one clock gate per entry, so
that only the entry being written is clocked. Spans of 1, 2 and 4 are plain
shift registers, where a gate per entry would cost more than it saves.

Every transform takes exactly 279 cycles from its first input to its first
output: 255 cycles of delay lines and 24 of pipeline registers.

Weighting
=========

For each position, ``Z = Y W``:
``Z_I = sat12(rhu(Y_I W_I - Y_Q W_Q, 12))`` and
``Z_Q = sat12(rhu(Y_I W_Q + Y_Q W_I, 12))``. The weight of position ``p``
(bin ``bitrev8(p)``) is read from bank ``g mod 2`` in the cycle in which ``Y``
arrives. The unit takes 8 cycles from ``Y`` in to ``Z`` out, the read
included.

Slicer
======

The slicer takes the inverse FFT's output in natural order and takes 2
cycles. For positions ``64 - p`` to ``255`` it forms decisions, and for
positions ``64 - p`` to ``255 - p`` it forms soft values, which are sent
when the block's packet index is ``M + 2`` or more. The first soft value of
a block is marked with ``soft_first``.

The tracking FFT takes 256 decisions per block in position order. Positions
``0`` to ``63 - p`` are the kept decisions of the previous block (its
positions ``192`` to ``255 - p``), and positions ``64 - p`` to ``255`` are
this block's own. After a core reset the kept decisions are all ``+1``.
The last ``p`` of these come from positions that the
circular transform spoils, and are used because nothing better is known at
that time. The kept decisions of the first block after a sync come from the
previous packet; they reach no output, since LMS starts at block ``M + 3``.

Spectrum store
==============

Each block's forward output ``Y`` is kept in slot ``g mod 4`` until the
estimator uses it, 568 cycles later. Positions ``2i`` and ``2i + 1`` form one
48-bit word (``Y_I``, ``Y_Q`` of the even position in bits 0 to 23). Pair
``i`` goes to store ``i mod 2`` at address ``64 (g mod 4) + floor(i / 2)``.
Each store then takes one write and one read in every four cycles. A read has
the cycle it needs; a write waits in a one-word register for the next cycle
without a read, which always comes within one cycle.

Estimator
=========

The estimator takes the tracking FFT's output ``D`` for position ``p``,
reads ``Y`` of the same block and position from the spectrum store, ``H``
from the estimate memory (two bins a word, word ``floor(p / 2)``), and,
in training, ``R`` of bin ``b = bitrev8(p)`` from the reference memory
(address ``b``). It writes the new ``H`` back 16 cycles after ``D`` arrives.

Preamble estimate
-----------------

``P = Y conj(R)``, ``P_I = Y_I R_I + Y_Q R_Q``, ``P_Q = Y_Q R_I - Y_I R_Q``.
Block ``k`` of the preamble is the preamble period shifted by ``192k``
samples, so its spectrum is that of block 0 times ``(-j)^(k b)``. ``P`` is
therefore rotated back by ``j^((k b) mod 4)``, where a multiplication by
``j`` maps ``(P_I, P_Q)`` to ``(-P_Q, P_I)``. Then
``Q = rhu(rot(P), 9 + train_log2)`` per component, and ``H`` is set or
accumulated as in the table of `Packets and blocks`_, with ``sat16``.

The reference is programmed as
``R[b] = floor(2^25 / conj(C[b]) + 0.5)`` per component, where ``C`` is the
DFT of one preamble period as the forward FFT's input sees it at unit gain
(``4`` times the chip amplitude). With chips of amplitude 64 the magnitudes
are about 8192, and ``H`` is then 4096 times the channel's gain.

LMS update
----------

From block ``M + 3`` on:

* ``HD = rhu(H D, 12)`` per component (complex product, no saturation),
* ``E = sat16(Y - HD)``,
* ``G = E conj(D)``, ``G_I = E_I D_I + E_Q D_Q``, ``G_Q = E_Q D_I - E_I D_Q``,
* ``H = sat16(H + rhu(G, 4 + mu_shift))``.

A step of ``mu_shift = 0`` corrects the whole error of a bin whose ``|D|`` is
256, the size that white decisions give. Since ``|D|^2`` of a bin varies
from block to block, the gain of a bin exceeds 2 in about 13% of blocks at
``mu_shift = 0``, and the update then diverges. ``mu_shift`` must be 2 or
more in operation; the reset value is 4.

The block ``Y`` holds echoes of chips from before the block, while ``D``
treats the block as circular, so the error ``E`` does not fall to zero.
In the model, on a static channel without noise, the estimate settles at
about 5% (``mu_shift = 4``) to 7% (``mu_shift = 2``) RMS error, against
under 1% right after training, with no decision errors. A time-domain
window of the error would remove this at the cost of two more transforms,
and is not part of this design.

Weight calculator
=================

For every block from ``k = M - 1`` on, the new ``H`` of each position is
turned into ``W = conj(H) 2^24 / (|H|^2 + N0)`` and written to bank
``(g + 1) mod 2``, 24 cycles after it leaves the estimator.

1. ``d = H_I^2 + H_Q^2 + 256 n0`` (32 bits unsigned).
2. If ``d = 0``, ``W = 0``. Otherwise ``e`` is the position of the leading
   one of ``d`` (0 to 31), and ``m = floor(d 2^(31 - e) / 2^16)``, which lies
   in ``[32768, 65535]``.
3. The table gives ``q0 = T[t]`` for ``t = floor((m - 32768) / 512)``, with
   ``T[t] = floor(2^31 / (32768 + 512 t + 256) + 0.5)`` (64 entries).
4. One Newton-Raphson step: ``c = 2^32 - m q0`` and
   ``q1 = rhu(q0 c, 31)``, so that ``q1 ~ 2^31 / m``.
5. ``W_I = sat16(rhu(H_I q1, e - 8))`` and
   ``W_Q = sat16(rhu(-(H_Q q1), e - 8))``.

With ``H = 4096`` and ``n0 = 0`` this gives ``W = 4096``.

Weight banks
============

Weights are written one bin a cycle with the memory's bit mask, position
``p`` in word ``floor(p / 2)`` (even position in bits 0 to 31, I low). For a
block that starts at unfrozen cycle ``c0`` (``t0 = c0 + 6``):

.. list-table::
   :header-rows: 1

   * - Event for position ``p``
     - Unfrozen cycle
   * - forward FFT input, sample ``p``
     - ``t0 + p``
   * - forward FFT output ``Y``, weight read request
     - ``t0 + 279 + p``
   * - inverse FFT input ``Z``
     - ``t0 + 287 + p``
   * - slicer input ``z``
     - ``t0 + 566 + p``
   * - soft value on the port
     - ``t0 + 570 + p``
   * - tracking FFT input
     - ``t0 + 568 + p``
   * - estimator input ``D``
     - ``t0 + 847 + p``
   * - estimate write, weight calculator input
     - ``t0 + 863 + p``
   * - weight write request
     - ``t0 + 887 + p``

The offset from a block's weight read to its own weight write is
``L = 887 - 279 = 608`` cycles. Both streams visit the positions in the same
order, so if the next block starts ``T1`` cycles later, every position is
read by it before this block writes it when ``T1 < 607``, and after it when
``T1 > 609``. For ``T1`` from 607 to 609 a read and a write of one word fall
in one cycle, which the start rule forbids. Block ``k + 1`` reads the bank
that block ``k`` writes, so ``T1 < 607`` is what gives the three-block rule.
Block ``k + 3`` reads bank ``(k + 1) mod 2`` at least ``T3 = 768`` cycles
after block ``k`` started, which is 160 cycles after block ``k`` writes the same
position.

Within a packet at line rate ``T1`` is at most 433 cycles. The interface
requires every sample of a packet to arrive within 600 cycles of the sample
192 before it, which keeps ``T1`` at 600 or less. If a block of a packet
other than its block 0 nevertheless starts 607 or more unfrozen cycles after
the previous block, the sticky status bit ``late_block`` is set. That block
is then weighted with the weights of the block before it, and its outputs
differ from the model's.

Latency
=======

.. list-table::
   :header-rows: 1

   * - Unit
     - Cycles
     - Budget in the plan
   * - input buffer (start to first sample)
     - 6
     - 6 (ahead of the bound)
   * - forward FFT
     - 255 + 24
     - 255 + 24
   * - weighting
     - 8
     - 8
   * - inverse FFT
     - 255 + 24
     - 255 + 24
   * - slicer
     - 2
     - 2
   * - tracking FFT, first input to last output
     - 510 + 24
     - 510 + 24
   * - estimator
     - 16
     - 16
   * - weight calculator
     - 24
     - 24
   * - total, first sample to last weight
     - 1,142
     - 1,200

The tracking latency is 1,142 unfrozen cycles, 58 within the bound. The
block measures it for every block that writes weights and keeps the largest
value in ``MON_TRACK``. It also
keeps in ``MON_BLOCK`` the largest number of unfrozen cycles between two
block starts for which the second block's last sample was in the buffer 256
cycles after the first start.

Hold
====

``soft_ready`` is registered once at its pin, in ``ready_q``. The freeze
enable ``run`` is ``ready_q``. It drives the enable of every clock gate past
the input buffer's write side and the enables of every memory port there,
through one buffer tree. A low ``soft_ready`` in cycle ``t`` therefore
freezes the pipeline from the rising edge at the end of cycle ``t + 1``, and
``soft_valid`` can be high once in cycle ``t + 1``. The output stage is two
frozen registers deep: ``soft_data`` and ``soft_first`` come from the second,
and ``soft_valid`` is a register that is never frozen and loads the second
stage's valid AND ``run`` every cycle. It falls in the first frozen cycle, so
no value is presented twice.

While ``rst_core_s1`` is asserted, ``ready_q`` is set to 1, so every gated
register sees clock edges while the units are in reset, whatever
``soft_ready`` does. The write side of the input buffer, ``soft_valid``, the
ring node and the crossings are never frozen.

The demodulator's ready must meet this window: in every 1,000 consecutive
cycles ``soft_ready`` is high in at least 700, and no low run exceeds 200
cycles. With samples at line rate the pipeline needs 256 unfrozen cycles a
block against 303 available at 70%, and the buffer then holds at most about
390 of its 512 samples. A pattern outside the window can overflow the
buffer, which sets ``overflow``.

Ring node and crossings
=======================

The ring node runs on ``ring_clk``, passes every byte on with one cycle of
delay, and serves the packets addressed to it (interface description). Its
registers live in the ring domain. Requests to the core go through one
four-phase handshake: the ring side holds a command (configuration update,
reference write, reference read, status clear), an address and 32 data
bits, and raises ``req``. The core synchronizes ``req`` with a two-flop
synchronizer, performs the command, captures its status and any read data
in a response register, and raises ``ack``. The ring synchronizes ``ack``,
takes the response, and drops ``req``; the core then drops ``ack``. The
held command and the response are qualified by the synchronized handshake
and are bounded by a maximum delay of one ``clk`` period in the constraints.

When no other request is pending, the ring side sends the configuration
registers ``CTRL`` and ``N0`` in turn, so the core's copy follows the ring
within 13 ring cycles. The copy has no reset of its own. After power-up
it is unknown until the first refresh, so the first packet must start at
least 20 ring cycles after both resets have ended. Every
handshake also refreshes the ring's copy of the core status (``overflow``,
``late_block``, ``MON_BLOCK``, ``MON_TRACK``).

A reference write or read is performed in a core cycle that is unfrozen and
in which the estimator does not read the reference memory (during training
blocks it reads it every cycle for 256 cycles). The core acknowledges the
request only after the access has been made, so a write is never lost to a
stall, and ``REF_CTRL.busy`` stays set until then.

Reset of one domain
===================

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - core reset alone
     - The pipeline, the input buffer's pointers, the packet state, the
       core status and monitors are cleared, and no packet is active. The
       memories and the core's configuration copy keep their contents. The
       copy is not refreshed during the reset, so a ``CTRL`` or ``N0``
       write made during the reset reaches it within 13 ring cycles after
       the reset ends, and a sync before then takes the copy held before
       the reset. A ring request in flight is held and completed after the
       reset. The ring keeps passing packets.
   * - ring reset alone
     - The ring registers return to their reset values, ``ring_out`` and
       ``ring_out_frame`` are 0, and incoming bytes are ignored. A request
       in flight to the core is abandoned and may or may not have been
       performed. The core keeps running, and the reset values of ``CTRL``
       and ``N0`` apply from the first sync at least 13 ring cycles after
       the ring reset ends.

``rst_n`` is sampled at the end of each cycle. If it is first high in cycle
``c``, the units leave reset at the end of cycle ``c + 2``, and a sample or
``soft_ready`` value presented in cycle ``c + 2`` is the first to be taken.
``ring_rst_n`` likewise: a ring byte presented in cycle ``c + 2`` of
``ring_clk`` is the first to be taken. No port accepts a transfer while the
logic behind it is in reset. If ``rst_n`` is first low in cycle ``c``,
values in flight can still appear on ``soft_valid`` in cycles ``c + 1`` and
``c + 2``, and ``soft_valid`` is 0 from cycle ``c + 3`` until the units
leave reset.

Memories
========

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Contents
   * - ``u_inbuf/u_ram/u_macro``
     - ``fakeregfile_128x64``
     - 512 samples, four a word
   * - ``u_fwd_fft/u_delay128/u_ram/u_macro``
     - ``fakeregfile_64x64``
     - the forward FFT's 128-entry delay, two values a word
   * - ``u_inv_fft/u_delay128/u_ram/u_macro``
     - ``fakeregfile_64x64``
     - the inverse FFT's 128-entry delay
   * - ``u_spec_store/u_ram0/u_macro``, ``u_spec_store/u_ram1/u_macro``
     - ``fakeram_256x64``
     - four blocks of ``Y``, bin pairs, even pairs in store 0
   * - ``u_estimator/u_est_ram/u_macro``
     - ``fakeregfile_128x64``
     - ``H``, two bins a word
   * - ``u_weight_banks/u_bank0/u_macro``, ``u_weight_banks/u_bank1/u_macro``
     - ``fakeregfile_128x64``
     - ``W``, two bins a word
   * - ``u_estimator/u_ref_ram/u_macro``
     - ``fakeram7_256x32``
     - ``R``, one bin a word at its bin number

Every macro sits behind a wrapper that holds its enables low while
``scan_en`` is high, so shifting never reads or writes it. The wrapper
registers the read data before any logic: a read request in cycle ``c``
gives data in the wrapper's register at the end of cycle ``c + 1``, usable
in cycle ``c + 2``. That register is frozen with the unit. The macros'
enables are active high, and the two-port macros have a write mask of one
bit a data bit. The project's own simulation models hold the read data while
the read enable is low, and stop the simulation on a read and a write of one
address in one cycle. No state that the design reaches after its reset may
lead to that. The models start checking at the eighth clock edge, since
before the core reset reaches the units (three edges) the enables follow
the power-up state.

Activity gating
===============

Release 1.2 stops the clock of every part of the pipeline that holds no
value that a later cycle reads, and gives each memory clock pin an edge
only when its port is accessed. At line rate a block starts every 432.7
cycles and passes each transform stage in its 256 values plus the stage's
own delay, so most stages and every memory port carry no block for much of
each block period. The ports' transfers are exactly those of release 1.1
in every cycle, under any ready pattern, reset and ring access:
``soft_valid``, ``ring_out`` and ``ring_out_frame`` in every cycle, and
``soft_data`` and ``soft_first`` in every cycle in which ``soft_valid`` is
high. The change is a patch on a copy of the RTL (``eco/``), so releases
1.0 and 1.1 still build from ``rtl/``.

A section is a group of frozen registers along the data flow that can stop
as a whole. Its clock gate is enabled by ``run`` AND (``busy`` OR the core
reset), with ``scan_en`` on the test enable. ``busy`` is the section's valid
input OR a count that is loaded with the section's depth whenever a valid
value enters and counts down in every unfrozen cycle. The count lives on
the unit's run-only gate (``fde_section_gate``). The depth is the number of
unfrozen cycles after the last valid input that the section's registers
must still be clocked until its last value has left and its frame counters
are in their hold state, so a section stops only after its last output
valid has fallen and restarts in the cycle in which its next value enters.
The stage-local frame counters, which the first-value flag restarts, need
no other change. The input to each transform arrives as 256 values in
consecutive unfrozen cycles.

.. list-table::
   :header-rows: 1

   * - Section
     - Contents
     - Start
     - Depth
   * - transform stage ``s`` (``u_stage<s>_gate`` in each FFT)
     - butterfly, delay line, frame counter, and the twiddle multiplier
       that follows stages 2, 4 and 6 (forward and tracking) or stages 7, 5
       and 3 (inverse)
     - the stage's input valid
     - span + 2, or span + 5 where a twiddle multiplier follows; 2 for
       the one-entry stage
   * - ``u_weighting.u_section_gate``
     - weighting pipeline, the weight banks' read registers
     - ``y_valid``
     - 8
   * - ``u_slicer.u_section_gate``
     - slicer pipeline
     - the inverse FFT's output valid
     - 2
   * - ``u_estimator.u_section_gate``
     - estimator pipeline, the spectrum store's read registers
     - ``dd_valid`` OR a reference access pending (``ref_req``)
     - 16
   * - ``u_weight_calc.u_section_gate``
     - weight calculator pipeline
     - a value of a block that writes weights
     - 24
   * - ``u_spec_store.u_section_gate``
     - the store's write register and its waiting write
     - ``y_valid``
     - 1

A ring access to the reference memory passes the estimator's pipeline, so
a pending ``ref_req`` is work for that section, which therefore runs from
the request until the access completes, also between packets and right
after a core reset. The configuration, status and monitor registers are
not behind a section.

Everything that counts or holds state across idle time stays on the
run-only gate: the block start sequencer and its unfrozen-cycle counts,
block and packet numbers, the kept decisions, configuration, status, the
monitors, the busy counts, the reference read data returned to the ring,
the weight calculator's per-block write flags and the output stage. The
timing of the weight banks (``L = 608`` and the start rule) counts
unfrozen cycles of the sequencer and is unchanged, as are the 1,142-cycle
tracking latency and a block per 256 unfrozen cycles. While the core reset
is asserted every section gate is open and every count resets to zero.

Each gated delay ring enables an entry's gate by ``run`` AND the section's
``busy`` AND the entry's select, so no entry is written while its section
stands.

Memory clocks
-------------

Every memory clock pin is driven by a clock gate of its own (``u_rclk_gate``
and ``u_wclk_gate`` of a two-port macro, ``u_clk_gate`` of a single-port
one), placed beside that pin, with ``scan_en`` on the test enable. Its
enable is the owning unit's access request for the coming edge, taken from
registers and never from ``run``, so the freeze enable reaches no more
endpoints than in release 1.1. The macros' own enables keep ``run`` and the
``scan_en`` mask, so a frozen cycle may clock an idle macro but never
accesses it. Release 1.3 enables these gates by the ports' access enables
instead (Memory access per word).

.. list-table::
   :header-rows: 1

   * - Memory port
     - Request
   * - input buffer, write
     - the waiting packed word (``write_pending``)
   * - input buffer, read
     - the read of the next cycle, registered a cycle ahead
   * - forward and inverse delay memories, write
     - the stage's input valid, registered (256 writes a block)
   * - forward and inverse delay memories, read
     - a word one of whose halves is used, from the butterfly's output
       window three to four cycles ahead, registered (128 or 129 reads a
       block)
   * - estimator memory, read and write
     - the estimator's read stage and its last valid stage
   * - reference memory
     - a training read, registered a cycle ahead, OR a ring access not yet
       taken
   * - spectrum stores
     - the estimator's read request for that store OR its write request,
       both registered a cycle ahead
   * - weight banks, read
     - the forward FFT's output valid with the block's bank
   * - weight banks, write
     - the weight calculator's write valid with its bank

Memory access per word
----------------------

Release 1.3 accesses each memory word once where release 1.2 accessed it
once for each of its two values, and clocks a memory port only in the
cycles in which it is accessed. The ports' transfers stay those of release
1.1, as for the activity gating, and the change is a second patch in
``eco/``, applied after the activity gating's.

.. list-table::
   :header-rows: 1

   * - Memory port
     - Release 1.2
     - Release 1.3
   * - forward and inverse delay memories, write
     - one 24-bit half a cycle, by the write mask
     - the value of the even pointer waits in a pair register, and the
       word is written whole in the cycle of the odd pointer
   * - estimator memory, write
     - one bin (32 bits) a cycle at stage 16, by the write mask
     - the even bin waits in a pair register, and the word is written
       whole at stage 16 of the odd bin
   * - weight banks, write
     - one bin a cycle, by the write mask
     - the even bin waits in a pair register in the weight calculator,
       and the word is written whole with the odd bin
   * - weight banks, read
     - one read for each position
     - one read at each even position; the odd position takes the same
       word, which the macro holds until its next read
   * - every memory clock pin
     - a gate enabled by the port's request, so frozen cycles clock a
       requesting port without accessing it
     - a gate enabled by the port's access enable (the macro's enable
       before the scan mask), so the pin has an edge exactly when the
       port is accessed, and while ``scan_en`` is high

A pair register is loaded only in the cycle of an even value, from the
unit's section clock, so it holds through frozen cycles, and the word is
written in the next unfrozen cycle with both halves. The write of a word
therefore happens one unfrozen cycle later than the write of its first
half did.

In a delay memory the pointer runs on the section's clock, so a block may
start at an odd pointer. A word is written when either of its two values
is valid, and the other half then takes a value that no read uses, because
the delay line's output for an invalid input is never valid. The delay
memory reads the word after next in the cycle of an odd pointer, so the
word written in that cycle is never the word read, and a word is read 124
pointer steps after its write.

The estimator and the weight calculator see every block as positions 0 to
255 in consecutive unfrozen cycles, so their values always come in pairs.
A core reset that reaches the units before the odd value reaches the
write stage leaves the word unwritten. (In the cycle in which the reset
reaches the units ``run`` is high, so a pair whose odd value is then at
the write stage is still written whole.)
Nothing reads it before it is written again, because block 0 of every
packet writes the whole estimate, and the weights that a block reads were
written by whole blocks. The estimator reads word ``w`` at stage 2 of
position ``2w`` and writes it at stage 16 of position ``2w + 1``. In the
cycle of a write stage 2 holds an odd position, which reads nothing, or a
position of the next block, which starts at least 256 cycles later.

For the weight banks a block writes word ``w`` at unfrozen cycle
``t0 + 888 + 2w`` and the next block reads it at ``t0 + T1 + 279 + 2w``,
so the two meet only for ``T1 = 609``, which the block start rule already
excludes. For ``T1`` of 608 or less the read comes first, and for 610 or
more the write, so the outcome is that of release 1.2 outside the
excluded counts.

The access enable of a port is a function of registers and ``run``, as
the macro's enable pin already was, so the freeze enable now reaches the
14 memory clock gates whose ports are frozen with their unit. A gate's
enable is checked at the gate's own clock pin, which sees the clock one
gate delay before the macro's pin, so these paths have less time than
those to the macros' enables. They are judged like the section gates'
enables, at SS in ``func`` with extracted parasitics, and a port whose
gate enable fails there keeps its request as the enable. The input
buffer's write side is never frozen, and its gate keeps ``write_pending``.
A ring access to the reference memory is an access like a training read:
its gate opens in the cycle in which the estimator takes the access,
whether or not the estimator's section holds a block.

Power workload
==============

Power and static drop are judged on the testbench's workload run (seed 1,
clock period 0.888 ns, ``soft_ready`` random within the interface's
limits), on the final netlist. The run first loads the configuration and
the 256 reference words over the ring, which at one frame per 10 ns ring
cycle takes until 46,878 ns. The samples then arrive at line rate (0.4433
a cycle) from 47,006 to 66,395 ns, in three packets of 16 blocks each,
with training over four blocks. The last soft value leaves at 67,385 ns,
and the run ends with ring reads of the monitors at 68,728 to 68,923 ns.

.. list-table::
   :header-rows: 1

   * - Window
     - Time (ns)
     - Cycles
     - Content
   * - line rate
     - 47,640 to 67,390
     - 22,241
     - all 48 block starts (the first at 47,652.3 ns) and all 5,760 soft
       values (the last at 67,385.4 ns), no ring frame
   * - idle
     - 5,000 to 45,000
     - 45,045
     - configured (``CTRL`` and ``N0`` written), the ring writing the
       reference memory (2,668 ring frames), no sample
   * - whole run
     - 0 to 68,923
     - 77,616
     - everything above, reset and the closing ring reads included

In the line-rate window the blocks start on average every 448.9 cycles
against 432.7 at line rate. The difference comes from the packets' starts,
where block 0 waits for 256 samples instead of 192, and from frozen
cycles. Of the 48 blocks, 12 are training blocks, 6 write the trained
weights without sending soft values, 3 send the first soft values and 27
are tracking blocks with LMS updates, so the window stands for back-to-back
short packets, with the tracking blocks in the majority and the
preamble's training in the remainder. A packet that is longer than the
workload's spends a larger share of its time in tracking, where every unit
works. The window starts 12 ns before the first block and ends 5 ns after
the last soft value, within one line-rate block period on each side, so
that the pipeline's fill and drain are in it and the idle tail is not.
Both windows are fixed times, because the testbench prints no figure for
them, and ``make power-window`` holds them to the run's timeline. It
builds the testbench with a probe bound into the design that prints the
time of every sample, block start, soft value and ring frame, and fails
when a block start or a soft value falls outside the line-rate window,
when a ring frame falls in it, when either end lies more than a
line-rate block period from the traffic, or when the idle window holds a
sample.

Units
=====

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Function
   * - ``u_hold``
     - ``fde_hold``
     - ``ready_q``, ``run``, the two output stage registers, ``soft_valid``
   * - ``u_inbuf``
     - ``fde_inbuf``
     - sample writes, packets, block start rule, overflow, ``MON_BLOCK``
   * - ``u_fwd_fft``
     - ``fde_fft_fwd``
     - forward FFT
   * - ``u_weight_banks``
     - ``fde_weight_banks``
     - banks 0 and 1
   * - ``u_weighting``
     - ``fde_weighting``
     - ``Z = Y W``
   * - ``u_inv_fft``
     - ``fde_fft_inv``
     - inverse FFT
   * - ``u_slicer``
     - ``fde_slicer``
     - soft values, decisions, kept decisions
   * - ``u_trk_fft``
     - ``fde_fft_trk``
     - tracking FFT
   * - ``u_spec_store``
     - ``fde_spec_store``
     - spectrum store
   * - ``u_estimator``
     - ``fde_estimator``
     - preamble estimate, LMS, estimate and reference memories
   * - ``u_weight_calc``
     - ``fde_weight_calc``
     - reciprocal and weights
   * - ``u_core_regs``
     - ``fde_core_regs``
     - core side of the ring handshake, configuration sets, status
   * - ``u_monitor``
     - ``fde_monitor``
     - ``MON_TRACK``
   * - ``u_ring_node``
     - ``fde_ring_node``
     - ring protocol, ring registers, ring side of the handshake

Units pass streams of one value a cycle with ``valid`` and ``first`` (the
block's position 0), and an 8-bit block tag that is meaningful with
``first``: bit 7 the low bit of the packet number, bits 6 to 2 the packet
block index ``k`` (saturating at 31), bits 1 to 0 the running block number
``g mod 4``. Each unit has ``clk``, a synchronous active-high reset ``rst``
(``rst_core_s2``), ``run`` and ``scan_en``, and clocks its frozen registers
from its own clock gate wrapper (``fde_clock_gate``) enabled by ``run``. The
packet and block configurations are held in ``u_core_regs``, and a unit
reads the block slot that tag bits 1 to 0 select at the block's first value.

Floorplan
=========

The block is a strip with its long edges against the front end (north) and
the demodulator (south). The core is sized from the synthesized cell area
at a starting utilization of 52%, with the macros counted in:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - synthesized cell area
     - 9,599 um2 (59,442 cells, 16,809 registers)
   * - macro area (LEF sizes)
     - 3,347 um2
   * - core area, ``(9,599 + 3,347) / 0.52``
     - 24,898 um2
   * - core height, ``sqrt(24,898 / 4)`` in whole rows of 0.27 um
     - 78.84 um (292 rows)
   * - core width, four times the height
     - 315.36 um
   * - die, with 0.54 um above and below and 2.16 um at the ends
     - 319.68 x 79.92 um

The routed block holds 66,104 cells besides its 288 spare cells, 27% more
than the 52,000 placed cells first estimated, since synthesis gives 59,442
and the clock tree, hold and repair buffers add the rest (2,669 of them
hold buffers). The three transforms hold two thirds of the
synthesized cells and the estimator and weight calculator a quarter. A
128-point transform would still need about 54,000 cells after synthesis and
63,000 placed, so the transform length stays at 256. The run record *Size by
unit and transform length* gives the split by unit and the derivation.

The forward path runs west to east along the north half and the tracking
path returns east to west along the south half. The macros sit against the
north or south core edge, their pin edges (M4) facing their logic, with a
halo of 1.08 um and a channel beside the pins for five hold buffers a pin.
A 42 um tall macro would leave no room for a north macro above it (33.6 and
28 um tall), so no 42 um macro shares an x range with a north macro.

.. list-table::
   :header-rows: 1

   * - Macro
     - Edge
     - x (um)
   * - ``u_inbuf/u_ram/u_macro``
     - north
     - 30.2 to 38.6
   * - ``u_fwd_fft/u_delay128/u_ram/u_macro``
     - north
     - 47.1 to 55.4
   * - ``u_spec_store/u_ram0/u_macro``, ``u_ram1``
     - south
     - 60.9 to 77.6, 85.5 to 102.3
   * - ``u_estimator/u_ref_ram/u_macro``
     - south
     - 110.2 to 118.5
   * - ``u_estimator/u_est_ram/u_macro``
     - north
     - 128.3 to 136.7
   * - ``u_weight_banks/u_bank0/u_macro``, ``u_bank1``
     - north
     - 150.8 to 159.1, 173.2 to 181.6
   * - ``u_inv_fft/u_delay128/u_ram/u_macro``
     - north, east end
     - 309.2 to 317.5

The macros stand on a 0.432 um step in x and on the 0.048 um M4 pitch in y,
so that every copy of a macro meets the routing tracks alike. The sample
pins lie on the north edge above the input buffer, the soft-value and ready
pins on the south edge near the slicer at the east end, and clocks, resets,
ring and scan on the west edge. Signals route on M2 to M7 (M1 holds the cell
pins). From release 1.4 the supply uses M8 and M9 alone: M9 straps 0.75 um
wide run the height of the block, VDD and VSS in turn, 2.5 um apart for
each net, M8 straps 0.13 um wide lie between the rails and continue across
the memories, and via stacks join the M9 straps to the M1 and M2 rails and
to the memories' M4 supply pins, leaving only their landing pads on M3 to
M7 (*Supply grid on M8, M9*). Releases 1.0 to 1.3.1 have M8 straps of
1.6 um at a 5.4 um pitch, M9 straps of 3.2 um at a 10 um pitch, and M7
risers of 0.544 um at a 2.5 um pitch that take the rails up to M8, against
the layer plan above.

Where an M7 strap of releases 1.0 to 1.3.1 crosses a macro's M4 supply
pin, the via stack leaves an M5 patch as long as its V4 cut row. The kit's
deck forbids M5 edges of an even multiple of 24 nm up to 480 nm, which a
row of five cuts at 78 nm (336 nm) gives, so from release 1.3 the grid
stage grows such patches by 12 nm at each end (231 of them).

The static drop is held to 3% per rail with 2 mW counted for each macro.
The chip feeds the block through its M9 straps from an area array of power
bumps, each supply at a 40 um pitch, the VSS array 25 um east of and 20 um
above the VDD array (VDD at x = 9.16 + 40k um, y = 10 and 50 um, VSS at
x = 34.16 + 40k um, y = 30 and 70 um, k = 0 to 7), each bump landing on the
nearest M9 strap of its net.

Clocking
========

``clk`` enters at the west edge. A trunk of four buffers, placed by
script on the core's centre line, carries it to the middle of the strip
and splits it there: a feed buffer (``BUFx24``) at the pin drives the
157 um to a buffer of the same size at the middle, which drives a tap
(``BUFx16f``) at the middle of each half, 79 um to either side. The two
taps lie alike about the middle, so the trunk is balanced by its shape and
needs no tuning. Its nets are routed at twice the width and spacing. Each
tap takes the clock pins of its half: clock gates, ungated registers, the
memories and the clock multiplexer. The tree builder then makes only the
local trees under the taps and behind the clock gates, with clock wires
estimated on M5 and a skew bound of 40 ps, balanced over the whole clock.
Each clock gate is placed at the centre of the registers that it drives
before the trunk is built.

A trunk from a pin at one end must first reach the middle, and that feed
sets most of its delay. A deeper trunk, with four taps joined in pairs,
added a buffer level and about 18 ps of insertion; a single buffer at the
middle driving four to eight taps along a spine left 53 to 92 ps of skew
between near and far taps, which the local trees did not take out. Every
register pair shares the path up to the middle buffer, and registers of
one half share it up to their tap, about half of the insertion at SS.

The ring registers hang below the clock multiplexer in the same tree, so
that in ``shift`` all registers share one balanced clock. The registers on
port paths (sample, ready, soft-value and ring registers) must lie within
30 ps of the mean arrival. The skew over every register and memory clock
pin of the core domain must stay within 80 ps at every corner.

The period leaves, at SS, about 835 ps for logic after 27 ps of
uncertainty and the flops' overhead. Each pipeline stage of the data path
holds at most one multiplier or one add with rounding and saturation. The
freeze enable ``run`` comes from ``ready_q`` on the south edge and reaches
the enables of about 760 clock gates and the memory enables within one
period through its own buffer tree. From release 1.3 it also reaches the
enables of 14 memory clock gates (Memory access per word).

Scan and test
=============

Full scan uses the kit's ``SDFH`` flops in 16 chains balanced to within one
flop, stitched by placement: each chain takes a slice of the strip and
walks its columns. Once the clock tree stands, each chain is reordered
within its slice so that the flops of one clock leaf follow one another,
and most links then start and end on the same leaf buffer and need no
hold buffer. The first and last flops of each chain keep their places,
since the scan ports' timing and the ``scan_out`` buffer hang on them. Clock gates take
``scan_en`` on their test enable. In ``test_mode`` the ring domain is
clocked by ``clk`` through the clock multiplexer wrapper. No chain ends on a synchronizer's first stage.
The scan ports ``scan_in`` and ``scan_out`` are declared in the RTL, with
``scan_out`` tied low until the chains are stitched.

Spare cells
===========

Spare cells serve later metal-only changes. A group holds two ``INVx2``,
two ``BUFx4``, two ``NAND2x1``, two ``NOR2x1``, one ``AO22x1`` and two
``SDFHx1``, all LVT when placed and RVT after the leakage recovery, with
one ``TIELOx1`` that holds every input low. The
kit has no multiplexer cell, so the ``AO22`` with one of the inverters
serves as one. The outputs are left open, and the spare flops hang on
``clk`` so that every register stays clocked. The spare flops stay out of
the scan chains.

The groups lie along the middle of each half of the strip, at a quarter
and three quarters of the core height, twelve to a half at a pitch of
26.3 um (the core length over twelve, the largest count with a pitch of at
least 25 um). Any cell is then within about 13 um along the strip and
20 um across of a group. A group that would fall inside a macro's halo
moves towards the middle of the strip until it is clear. The 24 groups
hold 288 cells. They are added after global placement and kept from
repair by ``dont_touch``, except the flops, which the tree builder must be
free to reach.

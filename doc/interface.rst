==========================================
Frequency-domain equalizer: interface
==========================================

The equalizer has a sample input on its north edge, a soft-value output
with back-pressure on its south edge, and clocks, resets, the register ring
and scan on its west edge. Formats, latencies and the processing itself are
in the specification.

Ports
=====

.. list-table::
   :header-rows: 1

   * - Edge
     - Port
     - Width
     - Direction
     - Clock
     - Function
   * - north
     - ``smp_i``, ``smp_q``
     - 8, 8
     - in
     - ``clk``
     - sample, two's complement
   * - north
     - ``smp_valid``
     - 1
     - in
     - ``clk``
     - sample present in this cycle
   * - north
     - ``smp_sync``
     - 1
     - in
     - ``clk``
     - with ``smp_valid``, first sample of a packet
   * - south
     - ``soft_data``
     - 8
     - out
     - ``clk``
     - soft value, two's complement
   * - south
     - ``soft_valid``
     - 1
     - out
     - ``clk``
     - a new soft value in this cycle
   * - south
     - ``soft_first``
     - 1
     - out
     - ``clk``
     - with ``soft_valid``, first soft value of a block
   * - south
     - ``soft_ready``
     - 1
     - in
     - ``clk``
     - demodulator ready, registered at the pin
   * - west
     - ``clk``, ``ring_clk``
     - 1, 1
     - in
     -
     - core clock, ring clock
   * - west
     - ``rst_n``, ``ring_rst_n``
     - 1, 1
     - in
     - own clock
     - synchronous resets, active low
   * - west
     - ``ring_in``, ``ring_in_frame``
     - 8, 1
     - in
     - ``ring_clk``
     - ring bytes from the previous node
   * - west
     - ``ring_out``, ``ring_out_frame``
     - 8, 1
     - out
     - ``ring_clk``
     - ring bytes to the next node
   * - west
     - ``scan_en``, ``test_mode``
     - 1, 1
     - in
     - static in ``func``
     - scan shift enable, test clocking
   * - west
     - ``scan_in``, ``scan_out``
     - 16, 16
     - in, out
     - ``clk``
     - scan chains

Every input is sampled by a register at its pin, and every output comes
from a register.

Samples
=======

A sample is taken in every cycle in which ``smp_valid`` is high, at most one
a cycle and never throttled. ``smp_sync`` with ``smp_valid`` starts a packet:
the block restarts its block count at that sample, and any second
``smp_sync`` starts another packet at once. Exactly one ``smp_sync`` must be
given per packet, on a preamble sample at least 64 samples after the
start of the preamble as received. A pulse in every preamble period restarts training each time and
prevents it. From the sync sample to the first payload sample there must be
at least ``192 (M + 2) + 64`` samples, where ``M`` is the number of training
blocks. Every sample of a packet must arrive within 600 cycles of the
sample 192 before it, against 433 cycles at line rate (499.2 MS/s).

Soft values
===========

``soft_valid`` is high for exactly one cycle per soft value. A block of the
packet from block ``M + 2`` on gives 192 soft values, the first with
``soft_first``, in consecutive cycles unless the output is frozen. The
demodulator accepts every value that ``soft_valid`` marks.
``soft_data`` and ``soft_first`` carry meaning only in a cycle with
``soft_valid`` high; between values they may hold or change.

``soft_ready`` low in cycle ``t`` freezes the pipeline from the end of cycle
``t + 1``, so ``soft_valid`` can be high once more, in cycle ``t + 1``. The
pipeline runs again two cycles after ``soft_ready`` returns. The demodulator
must keep ``soft_ready`` high in at least 700 of every 1,000 consecutive
cycles and low for at most 200 cycles at a time. With samples at line rate,
the input buffer then never overflows. A pattern outside this window may
overflow it, which sets the sticky bit ``STATUS.overflow``.

Register ring
=============

The ring runs on ``ring_clk`` and is one byte wide. A packet is six bytes
in six consecutive cycles with ``ring_in_frame`` high, and at least one
cycle with the frame low follows it. Each node passes every byte on one
cycle later, changed as below. ``ring_out`` carries meaning only with
``ring_out_frame`` high.

.. list-table::
   :header-rows: 1

   * - Byte
     - Contents
   * - 0
     - header: bit 7 read (1) or write (0), bit 6 done, bits 5 to 0 hop count
   * - 1
     - register address
   * - 2 to 5
     - data, least significant byte first

A node that receives a packet whose done bit is 0 and hop count is not 0
passes it on with the hop count one lower. A packet with done 0 and hop
count 0 is for this node. The node sets done, and for a read it replaces
the data bytes with the register's value, read when byte 1 arrives. A write
takes effect after byte 5, and only if the frame lasted exactly six bytes.
A packet with done set is passed on unchanged. A frame of another length
addressed to this node is passed on with the same changes to its first six
bytes, since they leave before its end is seen, and its write is not made.

Registers
=========

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x00``
     - ``ID``
     - read
     - ``0x46444501``
     - block identifier
   * - ``0x04``
     - ``CTRL``
     - read, write
     - ``0x00000042``
     - bits 2 to 0 ``train_log2`` (0 to 4; 5 to 7 act as 4), bits 7 to 4
       ``mu_shift`` (2 or more in operation), bits 13 to 8 ``main_delay``
   * - ``0x08``
     - ``N0``
     - read, write
     - ``0x00001000``
     - bits 15 to 0 ``n0``
   * - ``0x0C``
     - ``STATUS``
     - read, write 1 to clear
     - 0
     - bit 0 ``overflow``, bit 1 ``late_block``, bit 2 ``ref_overrun``
   * - ``0x10``
     - ``REF_ADDR``
     - read, write
     - 0
     - bits 7 to 0 bin number
   * - ``0x14``
     - ``REF_WDATA``
     - read, write
     - 0
     - bits 15 to 0 ``R_I``, bits 31 to 16 ``R_Q``; a write starts a
       reference write
   * - ``0x18``
     - ``REF_RDATA``
     - read
     - 0
     - data of the last reference read
   * - ``0x1C``
     - ``REF_CTRL``
     - read, write
     - 0
     - bit 0 written as 1 starts a reference read; bit 8 ``busy`` (read)
   * - ``0x20``
     - ``MON_BLOCK``
     - read, write to clear
     - 0
     - bits 11 to 0 largest block start interval with the next block waiting
   * - ``0x24``
     - ``MON_TRACK``
     - read, write to clear
     - 0
     - bits 11 to 0 largest tracking latency

Bits without a field and addresses without a register read 0 and ignore
writes, and ``REF_CTRL`` bit 0 also reads 0.

``STATUS.overflow``, ``STATUS.late_block`` and the two monitors are kept in
the core and read through the ring's copy. The copy follows the core within
two handshakes (about 12 ring cycles), except while a reference access
waits, when it is as old as the wait. After a ring reset it reads 0 until
the first handshake completes. A clear reaches the core through the request
handshake and clears only the status bits or the monitor written.

Configuration takes effect at the first ``smp_sync`` after the core's copy
holds it (specification, Ring node and crossings). A packet in progress
keeps the settings that it started with.

Reference memory
================

A write to ``REF_WDATA`` stores the value at bin ``REF_ADDR``, and
``REF_ADDR`` steps by one once the core has made the write. Writing 1 to
``REF_CTRL`` bit 0 reads bin ``REF_ADDR`` into ``REF_RDATA``. Both set
``REF_CTRL.busy`` until the core has made the access, at most 12 ring
cycles from the write when the estimator is idle and no clear waits.
During training the estimator reads the reference memory in every cycle of
a training block, and the access is made in the next cycle without a read.
At line rate that cycle falls between two training blocks. Only when
training blocks follow back to back does the access wait for the end of
training (up to ``256 M`` core cycles, 4,096 at ``M = 16``). An access also
waits through a stall. The ring master must poll ``busy``, and start no
access and write no ``REF_ADDR`` while ``busy`` is set. A write to
``REF_WDATA`` or ``REF_CTRL`` while ``busy`` is set is ignored and sets
``STATUS.ref_overrun``.

Requests that meet
==================

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - reference access and estimator read of the reference memory
     - The estimator reads; the access waits for a cycle without a read.
   * - reference access and ``soft_ready`` low
     - The access waits for an unfrozen cycle and is acknowledged after it.
   * - ring write of ``CTRL`` or ``N0`` while a packet runs
     - The packet keeps its settings; a later sync takes the new ones once
       the core's copy holds them.
   * - configuration refresh and reference access
     - One handshake at a time, reference access first.
   * - status or monitor clear and reference access
     - One handshake at a time. A waiting clear goes ahead of a waiting
       access. A clear written while an access is in progress waits for
       it, which during training can take hundreds of ring cycles.
   * - weight write by block ``k`` and weight read by block ``k + 1``
     - Never in one cycle on one word: the block start rule.
   * - estimate write and read
     - Never on one word in one cycle: they are 16 cycles apart in one block
       (15 from release 1.3, which writes a word with its odd bin), and
       blocks start at least 256 cycles apart.
   * - spectrum store read and write
     - The read goes first; the write follows in the next cycle.
   * - input buffer read of the word being packed
     - Served from the packing register.
   * - sample write that would overwrite a needed sample
     - The sample is dropped and ``STATUS.overflow`` is set.
   * - ``smp_sync`` while blocks of the old packet wait or are read
     - Every old block whose last sample has arrived is processed in order,
       then the new packet starts; the old packet's incomplete block is
       dropped.

=========================
Mutants and their survivors
=========================

The mutant check of the sign-off command first failed with no mutant on:
the bench ran on the RTL as the check reads it, and every run gave wrong
soft values from the first block. The Verilog written from that reading
turned the input buffer's packing write, a part-select with a computed
base, into a shift with a negative base, and Verilator returned lane 0 for
every lane. Three of every four samples reached the forward FFT as zero.
With the packing word written by fixed slices, every reading agrees. An
earlier computed part-select in the ring node had lost a byte of ``N0`` the
same way.

The first full draw caught 28 of 30 mutants over all modules and 17 of 20
in control logic. The bench then gained three tests, and the draw catches
29 of 30 and 19 of 20:

.. list-table::
   :header-rows: 1

   * - Mutant
     - What it changes
     - Test
   * - inverse FFT stage 6, bit 7 of the saturated loop value
     - only the clamped value of that stage's Q difference
     - case ``saturation`` in run ``decisions``: a payload 8.5 dB above the
       preamble with a period-16 pattern that drives the clamp
   * - configuration copy loaded by any command with address 4
     - the packet after a reference access to bin 4 runs with the access
       data as its settings
     - run ``corereset`` holds a read of bin 4 over the reset and syncs in
       the first cycle after it
   * - input buffer's read source stuck on the packing register
     - a block that reads the word still being packed, while the next
       word fills
     - run ``train1`` repeats its case with 255-cycle pauses after the last
       sample of several blocks

Two survivors remain, and neither changes anything at the ports under the
interface conditions:

- Bit 0 of the forward FFT's output tag inverted. The tag is read in the
  same cycle by the weighting (read bank) and the spectrum store (slot), and
  carried from there, so the mutant only renames the banks and slots
  consistently. Every block still reads weights written three blocks earlier
  in its packet. A tracking case with a rotating channel, where a two-block
  weight latency would change 4,268 of 4,992 soft values, passes on it.
- The estimator's valid pipeline without reset. A reset of 16 cycles or
  more empties it anyway. After a shorter one, the leftover values write
  estimate positions 0 to 15, which block 0 of the next packet overwrites
  before any read, and reach no weight. Resets of 1 to 20 cycles at two
  points of a training block gave identical ring traffic and soft values.

=============
Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it. They were given the requirements and the plan only, worked concrete cases
through it, recomputed its budgets, and reported the faults that they could
show with a failing case. Rows O1 to B3 are their findings. A second round of
cases, R2-1 to R2-5, was found later by reading the plan. The plan was fixed
for every row, and the specification and the other documents state the fixed
design. The last column names where each case is checked, and the results are
entered in the run records as the runs are made.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - With one neighbor context per CU size, a 32x32 CU took its spatial
       candidates from earlier 32x32 decisions. When quadrant 0 ends split and
       quadrant 1 keeps its 32x32 CU, A1 of quadrant 1 gave quadrant 0's 32x32
       motion instead of that of its skip 16x16 CU 3, so merge index 0 meant
       other motion to a decoder.
     - serious
     - Lists are built from the final decisions before the CU in z-order. The
       CTU is worked one quadrant at a time, each quadrant is final before the
       next one's lists, and the 64x64 CU uses only earlier CTUs.
     - partition run (quadrant 0 split, quadrant 1 kept)
   * - O2
     - The bottom-right temporal candidate of the right-hand CUs needs three
       collocated blocks of the next CTU, which came thousands of cycles too
       late with that CTU's words. Ingest writes and list builder reads also
       met on a single-port macro in no stated order.
     - serious
     - Each CTU's words carry the next CTU's blocks at (64, 16), (64, 32) and
       (64, 48). On the collocated macros a list builder read goes first and
       the ingest write waits.
     - temporal run (right-hand CUs whose temporal candidate wins, decoder
       paced at one word in 50 cycles). The bench does not look inside the
       design, so it does not see whether a collision happened.
   * - O3
     - The list store's ping-pong did no work, and five writes and a read
       through its single port took the next list to cycle 8 of the
       turnaround.
     - minor
     - The current list of each size is held in registers, the store is
       written in the background, and the decision writer reads the previous
       CTU's store for its records.
     - turnaround assertion
   * - L1
     - The pass-through was reset by ``core_rst_n`` and has no ready, so the
       beats in flight, the beats during reset and release, and a beat in the
       first cycle after reset were lost.
     - serious
     - The pass-through is never reset nor gated by a reset, and
       reconstruction holds ``recon_in_valid`` low in its own reset.
     - reset run (a beat in the first cycle after reset), four-state
       simulation after reset
   * - L2
     - After a core reset in mid-traffic, responses to requests made before it
       and the rest of a CTU's source words were taken as new data, and a
       synchronously reset ready let one word through after assertion.
     - serious
     - ``core_rst_n`` is the encoder core's reset, shared by every core_clk
       neighbor, so all traffic restarts at a picture start. Ready outputs, and
       the request and ``dec_`` valids, drop from the asynchronous assertion
       on through their own gate; the core logic takes the reset through a
       two-flop synchronizer.
     - reset run
   * - L3
     - The slave held ``ahb_hreadyout`` low in reset and synchronized the
       fabric's reset again, so a write in the first cycle after reset was
       lost.
     - serious
     - ``ahb_hresetn`` is used as it arrives, and ``ahb_hreadyout`` is high in
       reset.
     - ahb run (a write in the first cycle after ``ahb_hresetn`` rises, read
       back)
   * - L4
     - A scaled collocated vector of (0, -2400) quarter pixels, which the
       motion word cannot hold, became the list 1 half of an unflagged combined
       candidate that could be chosen with a wrong vector.
     - serious
     - Lists are built on full-width vectors. A half that does not fit is
       flagged, combined candidates inherit the flag, and a flagged candidate
       is never evaluated.
     - temporal run (such a vector with combined candidates in a B slice)
   * - L5
     - After an even number of transfers, a core reset left every handshake
       toggle at 0, so nothing was sent again and the core ran with reset
       values. An hclk reset while a snapshot waited for a CTU start changed
       the data under the capture.
     - serious
     - A holding register loaded only with no transfer in flight, each side's
       reset state crossed to the other, realignment on reset exit, a full
       snapshot whenever the core leaves reset, and minimum reset lengths.
     - ahb run (each reset in each cycle of a snapshot transfer, both
       together, at the minimum lengths, from a random start state), reset run
       (records after a core reset need the programmed configuration)
   * - L6
     - In a picture two CTUs wide or less, the read-ahead for the next CTU row
       took above-row word 16 before it was written.
     - minor
     - The CTU writes back only after its last neighbor read and the next
       CTU starts only after the write-back, so a new row reads the words
       just written. The design has no read-ahead registers and forwards
       nothing.
     - narrow run (a 128-pixel-wide picture)
   * - B1
     - The twelve macros needed 251 to 335 um in one row against a 243 um
       die, and a two-tier band left too few M6 tracks for the pass-through
       over the middle band.
     - serious
     - A two-tier macro band, and the pass-through over the macro band on M6,
       which the macros leave free, with its stages at that height.
     - first placement and global route run (congestion map, layers and
       tracks of the pass-through)
   * - B2
     - Delay-oriented mapping at 694 ps can grow the arithmetic by a quarter
       to a half with SLVT over its 32% cap, which gives 96,000 to 122,000
       cells against about 110,000 that sign-off fits. No column count below
       16 meets 9,000 cycles, and the plan had counts that do not divide 16
       slower than 8 (12 columns take 12,800 cycles).
     - serious
     - The filters are pipelined until LVT meets the period, one column and
       the cost lanes are synthesized alone first and the budget follows that
       result, and COLUMNS is generic from 8 to 16.
     - single-column synthesis run, then the first full synthesis
   * - B3
     - The turnaround through the single-port list macro took 8 cycles.
     - minor
     - As for O3.
     - turnaround assertion
   * - R2-1
     - Temporal candidates could use the collocated picture's H.264 motion,
       which the HEVC decoder never sees. Wherever the engine coded a skip CU,
       the decoder's temporal candidate then differed from the engine's.
     - serious
     - The interface requires the collocated blocks to carry the final
       HEVC-coded motion, and the integration notes name the encoder core's
       motion writer as the unit that returns it.
     - temporal run (two successive pictures, the second one's collocated
       motion being the first one's coded motion)
   * - R2-2
     - A cost tie put no-skip 32x32 or 64x64 CUs into the final partition.
       Such a CU carries the motion of several macroblocks, which one HEVC
       inter CU of that size cannot code.
     - serious
     - Only skip CUs larger than 16x16 join the final partition, and a tie
       between no-skip costs keeps the split.
     - partition run (a CTU with no skip CU and differing vectors)
   * - R2-3
     - Incoming H.264 sub-8x8 motion (4x4 blocks, or bi-predicted 8x4 and 4x8)
       has no HEVC coding, so mode decision could not code the motion that
       later lists assume.
     - serious
     - Ingest applies the 8x8 rule, so every 4x4 block takes the motion of
       its 8x8's top-left block, and mode decision codes exactly that motion.
     - subpart run
   * - R2-4
     - Forwarding on every address match wrote the current CTU's bottom row
       over the next CTU's saved above-left word B2 when both are in one row
       (column 15 in a picture two CTUs wide).
     - serious
     - Nothing is forwarded. The write-back first reads the one word that
       the next CTU in the same row still needs (column 15 of the row above,
       its B2) into a corner register, which that CTU's neighbor reads take
       in place of the macro.
     - narrow run (B2 at CTU corners with differing motion in pictures one,
       two and three CTUs wide)
   * - R2-5
     - The floorplan laid the source macros on their side, turned by 90
       degrees, which the FinFET rows of the kit do not allow.
     - serious
     - The source macros stand upright at the ends of the combined south and
       middle band, and the floorplan check allows only R0, R180, MX and MY.
     - first placement and global route run

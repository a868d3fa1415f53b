=========================================
Merge-candidate engine: specification
=========================================

The merge-candidate engine takes the motion of a decoded H.264 picture, builds
HEVC merge candidate lists from it, and decides for every 16x16, 32x32 and
64x64 coding unit (CU) of a 64x64 CTU whether a merge candidate predicts well
enough to code the CU as skip. It is one flat block, ``mce_top``, on ASAP7 at
1.44 GHz, and the transcoder has one in each of its eight encoder cores. The
ports, stream layouts and registers are given in the interface document. This
document gives the function that the records follow, then the design that
implements it.

.. contents::
   :local:
   :depth: 1

Function
========

The engine is defined by the records it sends. Every rule below is written so
that a reference model fed with the same streams and registers gives the same
records bit for bit. Where a rule is the HEVC standard's, the clause is named
(ITU-T H.265, version 2016 or later, is meant throughout), with the settings
that this engine fixes: PartMode PART_2Nx2N, MaxNumMergeCand 5,
Log2ParMrgLevel 2, 8-bit luma, one slice and one tile per picture, no
long-term references and no weighted prediction.

Motion conversion
-----------------

Ingest turns each 4x4 block of an inter macroblock into a motion word. For each
list X (list 1 only when SLICE_B is 1) whose prediction flag is set, the vector
is copied and the H.264 reference index is mapped through MAP_LX. A list whose
flag is clear, and list 1 in a P slice, gets a zero half. An intra macroblock
gives zero words in all 16 blocks, which means unavailable.
In a P slice, a block that predicts from list 1 alone therefore also becomes a
zero word and looks intra to its neighbors. A mapped index is used as it comes,
for the reference request and for the POC distance, so software keeps the map
below the active reference count. Macroblocks and collocated blocks outside the
picture are read and ignored.

Every 4x4 block of an 8x8 then takes the word of that 8x8's top-left 4x4 block
(blocks 0, 2, 8 and 10 of the macroblock). This changes nothing for 16x16,
16x8, 8x16 and 8x8 partitions, and it turns H.264's 8x4, 4x8 and 4x4
sub-partitions into one 8x8 prediction unit, which HEVC can code (it has no
4x4 inter prediction unit). Mode decision must code no-skip CUs with exactly
this motion (integration notes).

A collocated half is used as received, in P slices too, because the
standard's collocated motion (clause 8.5.3.2.9) has no slice-type condition.
In a P slice the standard infers collocated_from_l0_flag as 1, so software
sets COL_FROM_L0 there.

CTU schedule
------------

Each CTU has 21 CUs. Their evaluation order, which is also the order of the
records, is: for each 32x32 quadrant q from 0 to 3 in z-order, its four 16x16
CUs in z-order and then its 32x32 CU, and last the 64x64 CU. The order in
which candidates are worked in time is the scheduler's choice and never
changes a result.

A CTU starts when its motion and source words are complete. Just before it
starts, the core takes the newest configuration snapshot that has arrived. It
starts the CTU only if RUN is 1 in that configuration, and otherwise waits,
taking each newer snapshot as it arrives. Pictures are 16 to 4,096 pixels wide
and high, in multiples of 16.

A CU is evaluated only if it lies wholly inside the picture. A 16x16 CU outside
the picture does not exist, and a larger CU that crosses the right or bottom
edge is split, as the standard's implicit split requires.

Neighbor motion
---------------

Each CU's merge list is the standard's (clause 8.5.3.2.2 and the clauses it
calls), taken over a motion field that holds, at each 4x4 position:

* in an earlier CTU: that CTU's final motion (section Final partition);
* in an earlier quadrant of the same CTU: that quadrant's final motion;
* for a 16x16 CU, in an earlier 16x16 CU of its own quadrant: that CU's
  decided motion, as if the quadrant were split;
* anywhere else: nothing.

The decided motion of a CU is the chosen candidate's motion in all its 4x4
blocks if the CU is skip, and the converted incoming motion otherwise. The
64x64 CU therefore sees only earlier CTUs, and a 32x32 CU only earlier CTUs
and earlier quadrants.

A neighbor is available when the standard's z-scan availability (clause
6.4.2) says so: it lies inside the picture and comes earlier in z-scan order,
where the CTUs above-left, above, above-right and left of the current one come
earlier. A neighbor whose word has both prediction flags clear (intra) is
unavailable.

Merge list
----------

Spatial candidates A1, B1, B0, A0 and B2 follow clause 8.5.3.2.3, with its
pruning. The temporal candidate follows clause 8.5.3.2.8 with reference index
0, slice_temporal_mvp_enabled_flag equal to TMVP_ENABLE,
collocated_from_l0_flag equal to COL_FROM_L0 and NoBackwardPredFlag equal to
NO_BACKWARD. The bottom-right block is used when it lies in the same CTU row,
inside the picture, and is not intra. Otherwise the center block is used. The collocated picture's POC
distance ``td`` comes from the collocated half and the current one ``tb`` is
POC_LX of reference 0. When ``td`` equals ``tb``, or ``td`` is 0, the vector is
taken unscaled, otherwise it is scaled as in clause 8.5.3.2.8 (the equal case matters,
since scaling by a factor of one is not exact for a distance of 72 or more).
Both distances are the clipped 8-bit values, where the standard compares the
unclipped ones, so software keeps real distances within -128 to 127:

.. code-block:: text

   tx    = (16384 + (|td| >> 1)) / td          (division towards zero)
   scale = Clip3(-4096, 4095, (tb * tx + 32) >> 6)
   mv    = Clip3(-32768, 32767, Sign(scale * mvCol) * ((|scale * mvCol| + 127) >> 8))

Combined bi-predictive candidates follow clause 8.5.3.2.4 in B slices. Two
references are the same picture exactly when their POC distances are equal.
Zero candidates follow clause 8.5.3.2.5, with ``numRefIdx`` from NUM_REF.

All of this is done on full-width vectors. A half whose vector does not fit the
motion word is flagged, and a combined candidate that takes a flagged half
inherits the flag. A candidate with a flagged half keeps its place in the list
but is never evaluated, so merge indices stay the standard's.

Candidate cost
--------------

Every candidate without a flagged half is evaluated. Its prediction is the
standard's luma sample interpolation (clause 8.5.3.3.3.1) and default weighted
sample prediction (clause 8.5.3.3.4.2) for 8-bit samples, bi-predicted when
both flags are set. The cost is

.. code-block:: text

   cost = SAD(prediction, source) + ((LAMBDA * bins + 8) >> 4)
   bins = min(merge index + 1, 4)

where ``bins`` is the length of the truncated unary merge index, and the SAD
covers every pixel of the CU. The best candidate has the lowest cost, and the
lower merge index wins a tie.

The candidates of one CU are evaluated in merge-index order, although the
scheduler may interleave candidates of different CUs. With ET_ENABLE set, a
candidate's evaluation stops as soon as its partial cost (the rate term plus
the SAD of the rows so far) is equal to or above the best complete cost of its
CU so far. Such a candidate comes after the best one and costs at least as
much, so it could not have become best, and early termination changes only the
time that a CTU takes, never a record.

Skip decision
-------------

A CU is skip when at least one candidate was evaluated and

.. code-block:: text

   best cost + SKIP_BIAS < residual cost

where the residual cost is the sum of the macroblock header costs in the CU.
The CU's cost is its best cost if it is skip and its residual cost otherwise.

Final partition
---------------

A quadrant keeps its 32x32 CU when that CU was evaluated, is skip, and costs no
more than the sum of its four 16x16 CUs. Otherwise it is split into its 16x16
CUs that exist. The quadrant's cost is that of what it keeps. The 64x64 CU is
kept when it was evaluated, is skip, and costs no more than the sum of the
quadrant costs. Otherwise the final partition is the four quadrants' choice.

Only skip CUs larger than 16x16 join the final partition. A no-skip 32x32 CU
would carry four macroblocks' motion, which an HEVC 32x32 inter CU cannot code,
so a tie between no-skip costs keeps the split. The final motion of the CTU is
the decided motion of the CUs in its final partition.

Records
-------

The records of a CTU follow its final partition (interface, section Decision
records). A record carries the best candidate's word and cost even when the CU
is not skip. When no candidate was evaluated, the record has a zero motion
word, a merge index of 0, a cost of all ones, and skip 0.

Resets
------

A core reset (``core_rst_n``) restarts every unit on ``core_clk``: the CTU in
progress, both store halves, the neighbor context and STATUS are dropped, and
every stream restarts at a picture start. The pass-through keeps passing
beats. The AHB registers keep their values, and the hclk side sends a full
snapshot after the core leaves reset, which the core waits for before its
first CTU. ``core_rst_n`` must stay low for at least 16 ``core_clk`` cycles
and at least 5 ``hclk`` cycles, whichever is longer. In a core reset the core
clears its acknowledge of the configuration handshake and the hclk side its
request, within three ``hclk`` periods of the core entering reset;
the two ``hclk`` periods left, more than three ``core_clk`` periods at any
``hclk`` up to 500 MHz, let the cleared request pass the core's synchronizer
before the core leaves reset, so no toggle from before the reset arrives
after it. The 16 cycles are enough core cycles for the reset synchronizer and
the request and response counters.

An AHB reset (``ahb_hresetn``) resets the registers and the hclk side of the
status handshake. The core finishes its CTU and takes the reset values, which a full
snapshot brings, before the next one. ``ahb_hresetn`` must stay low for at
least 3 ``hclk`` cycles. While it is low the status acknowledge clears and
``status_q`` takes no buffer, and the core clears its status request within
three ``core_clk`` periods of the reset's first ``hclk`` edge, less than the
two ``hclk`` periods from that edge to the reset's last one at any ``hclk``
up to 500 MHz. Both ends of the status handshake therefore stand at 0 when
the reset ends, and no toggle from before the reset is on its way.

Both resets may come in any order and overlap in any way.

Data flow
=========

The engine works on one CTU at a time while the next CTU's input arrives
beside it. Motion ingest takes the CTU's 164 motion words into the free half of
the incoming-motion store. On the way it applies the 8x8 rule, writes intra
macroblocks as zero words, keeps the 16 residual costs in registers and writes
the 19 collocated blocks into the collocated store. The source buffer takes the
CTU's 256 source words into the free half of the source store. A third CTU
waits with ready low.

A CTU starts when both stores hold it completely and the previous CTU's
final motion has been written back to the above-row macros. At that point the scheduler takes the
configuration snapshot that is waiting, if any, so the whole CTU runs with one
configuration. The incoming-motion store keeps the H.264 reference indices, and
ingest maps them and applies the P-slice rule as the words are read, with the
configuration of the CTU that reads them.

The list builder makes each CU's five candidates from the neighbor context and
the collocated store, and hands them to the scheduler in registers. The
scheduler cuts each candidate into strip jobs. For every strip, interpolation
requests the reference rows (list 0 on channel 0, list 1 on channel 1), the
columns filter them, and the cost lanes compare the predicted rows with the
source rows and return one result per candidate. The decision writer takes the
results, decides skip, finalizes each quadrant and then the CTU, and writes the
final motion back into the neighbor context. Once the final partition is known
it sends the CTU's records, reading the candidates from the candidate-list
store, and frees both store halves.

.. code-block:: text

   mot_ --> ingest --> incoming motion, collocated --> list builder --> list store --+
                                                        |    ^                        |
                                                        |    +-- neighbor context <--+-- decision writer --> dec_
                                                        v                             |
                                                    scheduler --> ref0_, ref1_ requests
   ref0_, ref1_ responses --> columns --> cost lanes --> results --------------------+
   src_ --> source buffer --> source store --> cost lanes

Units
=====

The instance names are part of the design, because the floorplan finds units
and macros by them. Planned cells are the plan's estimate before synthesis.

.. list-table::
   :header-rows: 1
   :widths: 14 22 48 16

   * - unit
     - module (instance)
     - contents
     - planned cells
   * - Interpolation
     - ``mce_interp`` (``u_interp``), ``mce_column`` (``g_column[c].u_column``)
     - request generation, COLUMNS columns with two horizontal 8-tap filters,
       two banks of eight intermediate rows per list, one vertical 8-tap filter
       and weighted prediction
     - 53,000 at 16 columns
   * - Scheduler and response registers
     - ``mce_sched`` (``u_sched``), response registers in ``u_interp``
     - CTU start and configuration take, quadrant schedule, strip jobs,
       response registers and window selection
     - 3,500
   * - List builder
     - ``mce_list`` (``u_list``)
     - above-row and left-column words in the above-row macros, the corner
       register for B2, in-CTU context,
       availability, spatial, temporal, combined and zero candidates, pruning,
       scaling, range flags, list store
     - 8,000
   * - Cost lanes and source buffer
     - ``mce_cost`` (``u_cost``), ``mce_source`` (``u_source``)
     - absolute differences, row sum, rate term, cost loop, early termination,
       source stream and store
     - 4,500
   * - Motion ingest
     - ``mce_ingest`` (``u_ingest``)
     - motion stream, 8x8 rule, incoming-motion and collocated stores, residual
       costs, conversion on read
     - 3,000
   * - Decision writer
     - ``mce_decide`` (``u_decide``)
     - skip decision, final partition, write-back, records, STATUS source
     - 2,500
   * - Register slave
     - ``mce_ahb`` (``u_ahb``)
     - AHB-Lite registers on hclk, snapshot and status crossings
     - 1,500
   * - Pass-through and wrappers
     - ``mce_passthru`` (``u_passthru``), ``mce_sram_*``, ``mce_clock_gate``,
       ``mce_sync``, ``mce_reset_sync`` (``u_core_reset`` and five port gates)
     - two 513-bit flop stages, macros, clock gates, synchronizers
     - 2,000
   * - Total
     -
     -
     - 78,000

Pipeline
========

Strip pipeline
--------------

A job is one strip of one candidate: COLUMNS pixels wide (the last strip of a
CU can be narrower) and H rows high, where H is the CU size. A strip flows
through these steps. The number of register stages in each filter step is what
LVT cells need at 694 ps, which the single-column synthesis sets.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - step
     - unit
     - what happens
   * - Job
     - scheduler
     - CU, strip, candidate motion and merge index go to interpolation
   * - Requests
     - interpolation
     - H + 7 rows for each list the candidate uses, one 32-pixel request per
       row, starting three pixels left of and three rows above the strip's
       position plus the integer part of the vector, at most 64 outstanding on
       each channel
   * - Reference cache
     - outside
     - responses in request order (32 cycles in the bench model)
   * - Response registers
     - interpolation
     - the 256-bit response is registered at the north edge, and each column
       registers its own eight-sample window, mirrored where the strip needs
       it
   * - Horizontal filter
     - columns
     - 8 taps per channel, one row a cycle, results held as 15-bit offset
       values (the sign offset is returned in the vertical filter) in one of
       the two banks of eight rows
   * - Vertical filter
     - columns
     - 8 taps over the bank, list 0 in one cycle and list 1 in the next, 17-bit
       results (the half-pel maximum is 33,150)
   * - Weighted prediction
     - columns
     - bi-prediction average or uni-prediction rounding to 8 bits
   * - Differences
     - cost lanes
     - absolute differences against the source row, and their row sum as a
       tree of two-input sums over two stages
   * - Cost loop
     - cost lanes
     - one cycle, below

Cost loop
---------

In one cycle the cost loop adds the row SAD to the candidate's partial cost
(the rate term on its first row), compares the sum with the best complete cost
of the CU, and then commits the candidate as the new best on its last row,
abandons it (ET_ENABLE set and the sum equal to or above the best), or goes on.
The next row, which can be the next candidate's first, is compared with the
updated best cost. Rows reach the loop at least two cycles apart, because the
vertical filter takes two cycles a row, so the loop reads the lane of the next
row in the cycle between, together with the room left below the best cost, and
in its own cycle compares the row SAD with that room (the RTL assertion
``loop_apart`` holds the spacing). We keep this loop in one stage,
so that every row is compared with the exact best cost and the control gets
the results in candidate order without forwarding. The loop sets the clock. It
is estimated at about 450 ps in LVT before synthesis, against the 530 ps left
for logic (section Timing budget), and it is the one path that may need SLVT.

Turnaround
----------

The four 16x16 CUs of a quadrant form a chain, because each one's spatial
candidates depend on the decision of the one before. In z-order the CU just
decided supplies exactly one spatial neighbor of the next:

=================== ================== ============================
next 16x16 CU       new neighbor       comes from
=================== ================== ============================
top right           A1                 top left
bottom left         B0                 top right
bottom right        A1                 bottom left
=================== ================== ============================

Everything else in the next list is known before the decision: the other
neighbors, the temporal candidate and the comparisons between them. The list
builder gathers these ahead of time. In the turnaround it takes the decided
word, redoes the pruning comparisons that involve it, refills the combined and
zero candidates behind it, and loads the list into the scheduler's registers.
The bound is 7 cycles from the result that decides a 16x16 CU to the next CU's
list in registers, and an assertion in the RTL checks it in every bench run.
The list goes over in registers because a write and a read through the
single-port list macro took 8 cycles (design review, finding B3). Even
unhidden, 16 turnarounds cost at most 112 cycles of a CTU, and the scheduler
normally fills them with 64x64 strips (section CTU schedule).

Memories
========

Every macro is single-port with one cycle of read latency and sits behind its
wrapper. We simulate all three with our own models, because the kit's model of
the 256x64 ORs its writes and the 128x64 has none. Their Liberty views are
typical only, so SRAM timing and power are estimates, and timing derates the
macros by 10%.

.. list-table::
   :header-rows: 1
   :widths: 13 20 13 24 10 20

   * - store
     - instances
     - macros
     - contents
     - halves
     - written, read by
   * - Above-row motion
     - ``u_list.u_above0`` to ``u_above3``
     - 4 x 256x64
     - bottom-row motion of the CTU row above at 4x4 columns 0 and 3 mod 4
       (addresses 0 to 127), and in ``u_above0`` the right column of the
       CTU to the left (addresses 128 to 134)
     - none
     - written by the write-back, read by the list builder's gather
   * - Incoming motion
     - ``u_ingest.u_motion0``, ``u_motion1``
     - 2 x 256x64
     - one CTU's 256 4x4 words as received after the 8x8 rule (31 bits per
       list)
     - by CTU
     - written by ingest, read through ingest by the list builder and the
       write-back
   * - Collocated motion
     - ``u_ingest.u_col_l0``, ``u_col_l1``
     - 2 x 256x64
     - one macro per list, address bit 7 selects the half, 19 blocks of 35 bits
       per half
     - by CTU
     - written by ingest, read by the list builder
   * - Candidate lists
     - ``u_list.u_lists0``, ``u_lists1``
     - 2 x 128x64
     - 21 lists of five candidates, 105 words
     - by CTU
     - written by the list builder, read by the decision writer
   * - Source luma
     - ``u_source.u_luma0``, ``u_luma1``
     - 2 x 256x128
     - 64 rows of four 16-pixel words
     - by CTU
     - written by the source buffer, read by the cost lanes

The incoming-motion and source halves are separate macros, so ingest and the
source buffer fill one while the CTU in progress reads the other. The list
store is written in the background while the list builder hands the current
lists over in registers. The decision writer reads one CTU's list store for its
records while the next CTU fills the other. The cost loop latches the best
candidate's motion when it commits, so the write-back never waits for the list
store.

Neighbor words
--------------

Every CU is 16-aligned and at least 16 pixels wide, so its above neighbors lie
at 4x4 columns 3 mod 4 (B1 and B2) and 0 mod 4 (B0). The above-row store keeps
only those columns, 512 words for a 4,096-pixel row. Column ``c`` goes to
macro ``2 * ((c / 4) mod 2) + (c mod 4 == 0 ? 0 : 1)`` at address ``c / 8``,
so that the neighbor columns of one CTU spread over all four macros:

====== ======================= ===================================
macro  columns                 example, CTU 1 (columns 16 to 31)
====== ======================= ===================================
0      0 mod 8                 16, 24
1      3 mod 8                 19, 27
2      4 mod 8                 20, 28
3      7 mod 8                 23, 31
====== ======================= ===================================

In the same way only seven rows of the left CTU's right column can be
neighbors: rows 3, 7, 11 and 15 (A1, and B2 below the top row) and rows 4, 8
and 12 (A0). They are kept in ``u_above0`` at addresses 128 to 134, in that
row order (3, 4, 7, 8, 11, 12, 15).

The gather reads each above or left neighbor straight from its macro, with
the two cycles of a read through ingest, so these words need no registers. A
CTU writes back only after its last gather, and the next CTU starts only after
the write-back, so every read finds the word that it needs, with one
exception. The next CTU (x + 1, y) needs the old word at column 16x + 15 as the
above-left neighbor B2 of its top-left CUs, and the write-back overwrites it.
The write-back therefore reads that word first (macro 3) into the corner
register, which the next CTU's gathers take in place of the macro. When the
current CTU is the last in its row, the next CTU starts a new row and reads
the row just written, which is the row it needs, so nothing is forwarded.

The write-back reads 14 words from the incoming-motion store or the list
store: the eight kept columns of the bottom row (x = 0, 3, 4, 7, 8, 11, 12
and 15) and then rows 3, 4, 7, 8, 11 and 12 of column 15. The bottom-right word
goes both to the above row (macro 3) and to the left column (row 15, macro
0) in one cycle.

Collocated macro
----------------

Both halves of a collocated list share one macro, so an ingest write of the
next CTU and a list builder read of the current one can meet on its port. The
read goes first and the write waits a cycle (``mot_ready`` may drop for that
cycle). The two touch different CTUs, so the order never changes a result.

CTU schedule
============

The records follow the order of the Function section, but the work does not.
The scheduler goes through the quadrants in z-order and, whenever the columns
can take a strip, picks in this order:

#. the next candidate of the current 16x16 CU, the chain of the quadrant;
#. a candidate of the current quadrant's 32x32 CU;
#. a candidate of the 64x64 CU.

The 64x64 list depends only on earlier CTUs, so it is ready when the CTU
starts, and its 20 strips of 128 cycles fill the waits of the chain
(turnaround and reference latency). A 32x32 CU needs only earlier quadrants,
so it can run any time during its own quadrant. The cost lanes keep state per
size, so a 16x16, a 32x32 and a 64x64 candidate can be in flight together with
their strips interleaved.

A quadrant is final when its 16x16 CUs and its 32x32 CU, where they exist,
are decided. Its final motion then enters the in-CTU context and the next
quadrant's chain starts. After the fourth quadrant and the last 64x64 candidate, the 64x64 CU is
compared with the four quadrant costs, the final right column and bottom row
are written back to the above-row macros, and the records are sent.

Throughput
==========

A column makes one pixel of a strip per row. The vertical filter takes list 0
in one cycle and list 1 in the next, so a bi-predicted strip of H rows takes
2H cycles. Each horizontal filter needs H + 7 rows in that time, which it
delivers because H + 7 is at most 2H for every H of 7 or more. The second bank
lets the horizontal filters load the next strip's first rows while the vertical
filter finishes the current one, so the seven extra rows of the 8-tap window
never show up as column time.

Column time for five bi-predicted candidates in every CU, at 16 columns
(planned):

======== ===== ================ ======================= ==============
CU size  CUs   strips per CU    cycles per candidate    cycles per CTU
======== ===== ================ ======================= ==============
64x64    1     4                4 x 128 = 512           2,560
32x32    4     2                2 x 64 = 128            2,560
16x16    16    1                1 x 32 = 32             2,560
total                                                   7,680
======== ===== ================ ======================= ==============

The target of 9,000 cycles per CTU leaves 1,320 cycles for CTU boundaries,
list building that is not hidden, and the reference latency at the start of a
CTU. With 64 requests outstanding on each channel, the workload stays within
that target up to a reference latency of 87 cycles (run p36).

A narrow last strip takes the full 2H cycles, so fewer columns cost more than
in proportion:

======== ================ ================================ ==============
columns  strips 64/32/16  cycles per CTU                   4K60
======== ================ ================================ ==============
16       4 / 2 / 1        2,560 + 2,560 + 2,560 = 7,680    yes
12       6 / 3 / 2        3,840 + 3,840 + 5,120 = 12,800   no
8        8 / 4 / 2        5,120 + 5,120 + 5,120 = 15,360   no (4K30)
======== ================ ================================ ==============

The 4K60 budget follows from the CTU grid of a 3840x2160 picture. It is 60
CTUs wide and 34 high (2160 / 64 = 33.75, and the partial bottom row counts as
a row), so 2,040 CTUs per picture and 122,400 per second at 60 pictures. At
1.44 GHz that gives 1.44e9 / 122,400 = 11,764.7 cycles per CTU, which the
requirements round down to 11,760. At 8 columns the 23,529 cycles of 4K30 are
met. The measured figure is the workload run's ``cycles_per_ctu``, which will
be entered here from its run.

Clocks and resets
=================

========== ============ ============================= ======= ====================
clock      port         func                          shift   uncertainty
========== ============ ============================= ======= ====================
core_clk   ``core_clk`` 694 ps (1.44 GHz)             10 ns   21 ps setup, 8 hold
hclk       ``hclk``     2 ns (500 MHz), asynchronous  10 ns   21 ps setup, 8 hold
========== ============ ============================= ======= ====================

Two things cross between the clocks, each as a word held stable in a register
while a request travels through an ``mce_sync``:

* the configuration snapshot, held in the hclk holding register until the core
  takes it at a CTU start (``cfg_take``) straight into its active
  configuration. LAMBDA and SKIP_BIAS go first into a 32-bit core register and
  the rest follows, and a register write in between starts the transfer over,
  so the core never takes a mix of two writes. A write made after a snapshot
  has reached the core withdraws it, and the core waits for the newer one;
* the status, from a core buffer into the hclk register ``status_q``, which
  STATUS reads.

Each side's reset state also reaches the other through an ``mce_sync``, so a
side that leaves reset can realign its handshake before the next transfer, and
the hclk side sends a full snapshot whenever the core leaves reset. Every
crossing path is bounded to one core period (694 ps) in the constraints.

``core_rst_n`` goes through ``u_core_reset``, a two-flop synchronizer that
both asserts and releases on ``core_clk``. Core flops reset synchronously on
its output, because the kit's scan flop has no reset pin, and a reset that
asserted at once would reach their data inputs at any point of the cycle. A
synchronizer for each stream interface (``u_mot_reset``, ``u_src_reset``,
``u_ref0_reset``, ``u_ref1_reset``, ``u_dec_reset``) asserts at once and
releases after two flops; the ready outputs and the request and ``dec_`` valid
outputs are their register ANDed with it, so they drop as the pin falls. Each
opens at most one edge after the core leaves reset, and no ready or valid
register rises sooner than one edge after that. One such gate per interface
sits beside its own pins; a single gate for all five drove pins on three edges
of the die and missed its output budget in a trial layout. In test mode the
gate's register is ORed with the pin (the pin's own value there, since the
register clears while the pin is low), a form that synthesis maps to one
gate; written as a select it came out with a redundant term that left a
path from the pin to the outputs with ``scan_mode`` at 0 (run p25).
``core_rst_n`` leads the ``mot_`` pins on the south edge, which puts it at
x = 158 um beside the ``src_`` pins (run p30): the gated pins lie 2 to 262 um
from it along the axes, against 105 to 369 um from its old place at the
west end of the edge.
``ahb_hresetn`` is used as it arrives, since the fabric already releases it on
hclk. What each reset does alone is given in the Function section (section
Resets). Its minimum lengths work out as follows at the nominal clocks:

============ ============================================ ===================
reset        minimum                                      at nominal clocks
============ ============================================ ===================
core_rst_n   16 core_clk cycles and 5 hclk cycles         11.1 ns
ahb_hresetn  3 hclk cycles                                6 ns
============ ============================================ ===================

Both clocks must run while either reset is low.

============ =========== ========= ============================================
mode         scan_mode   scan_en   effect
============ =========== ========= ============================================
func         0           0         normal operation
shift        1           1         both clocks at 100 MHz, every clock gate open
                                   through its test enable, the port gates
                                   pass the pin straight through, the core
                                   reset is a scan flop,
                                   every port budget 3 ns
============ =========== ========= ============================================

The flops are stitched after the first global placement into 40 chains of at
most 600 flops, each on one clock: 39 on core_clk and 1 on hclk. The hclk side
holds its registers (286 bits), the holding register (254 bits, since LAMBDA
and SKIP_BIAS travel in the first transfer into a core register), the AHB
phase, the status register and the synchronizers, 580 chain flops in the
synthesis of ``mce_ahb`` alone. The core's flops set the core chain length.
In run p19 (commit 8e171a2) the 23,051 core_clk chain flops make 38 chains of 592
and one of 555, and the hclk chain holds 581; in runs p25 (commit f9e3fd2) and
p29 (commit 8451168) 38 of 592, one of 556 and the hclk chain 580.

Timing budget
=============

Each port goes to or from one flop, so a port budget leaves the rest of the
period for one flop and a wire. The figures below are planned. They use the
scan flop (SDFHx1, LVT) at SS as read from the library with STA at 20 ps input
slew and 3 fF load: 71 ps clock-to-output and 37 ps setup. Setup uncertainty is
21 ps, and 5% of the period is held back for OCV (35 ps on core_clk, 100 ps on
hclk).

===================== ========== ========= ================= =================
interface             clock      budget    left, inputs      left, outputs
===================== ========== ========= ================= =================
reference cache       core_clk   280 ps    321 ps            287 ps
source luma           core_clk   310 ps    291 ps            257 ps
decoder motion        core_clk   380 ps    221 ps            187 ps
decision record       core_clk   280 ps    321 ps            287 ps
pass-through          core_clk   350 ps    251 ps            217 ps
AHB-Lite              hclk       1,000 ps  842 ps            808 ps
===================== ========== ========= ================= =================

An input keeps the period less the budget, the uncertainty, the setup and the
OCV share for its wire (694 - 280 - 21 - 37 - 35 = 321 ps for a reference
response), and an output keeps the period less the budget, the uncertainty,
the clock-to-output and the OCV share. The tightest is ``mot_ready`` with
187 ps, less the AND with the reset, so its flop sits next to the ``mot_``
pins.

The SRAMs have a clock-to-output of 218 ps and a setup of 50 ps in their
typical view, 240 ps and 55 ps with the 10% derate.

======================= ====================================== ===========
path                    arithmetic                             left
======================= ====================================== ===========
flop to flop            694 - 71 - 37 - 21 - 35                530 ps
SRAM read to flop       694 - 240 - 37 - 21 - 35               361 ps
flop to SRAM input      694 - 71 - 55 - 21 - 35                512 ps
======================= ====================================== ===========

530 ps is some 15 LVT gates. The filters are pipelined until LVT meets it, and
SLVT stays under 32% of the cells.

Timing closure
==============

The flow's timer and sign-off's read the same routed layout differently, so
the flow's repairs aim above zero. We compared the two on the layout of run
p26, where sign-off's slack check reads setup +11.06 ps at SS and hold
+0.59 ps at FF, and the flow's routed report +3.3 ps and +5.9 ps. The worst
hold path of both is ``scan_in[16]`` into ``u_source.write_data[31]`` (SI) at
FF. Sign-off's worst setup path is ``recon_in_data[168]`` into
``u_passthru.stage1_data[168]`` at SS, and the flow's is the pass-through hop
into ``u_passthru.stage2_data[367]``. Both timers printed these paths in full,
and each difference was taken out alone by swapping one input between the
sessions: the parasitics, the reference pin of the port budgets (through a
written SDC), the timer, and one corner against two. The figures are the
flow's slack less sign-off's, so a positive figure is slack that only the flow
sees.

================= =========== ============ ===================================
difference        hold at FF  setup at SS  cause
================= =========== ============ ===================================
extraction        +3.2        -2.0 (port   The router extracts in its own way
                              path), -17.9 from the same rules file. It finds
                              (hop)        8.4% more wire capacitance in all
                                           (median +16% a net, +9% on clock
                                           nets) and 1.7% less resistance than
                                           sign-off's extraction of the DEF,
                                           and the same from the DEF as from
                                           its own database.
reference pin,    +1.3        +2.1         The flow sources the SDC in one
two corners                                session of both corners, so one
                                           register is the reference pin at SS
                                           and FF. Sign-off takes the register
                                           nearest each corner's own mean.
                                           Both sit at the mean, but a pin's
                                           early and late arrivals lie apart
                                           by its own derated spread. Hold
                                           counts from the early one, setup
                                           from the late.
reference pin,    +1.0        not measured The routed stages read the SDC
tree stage                                 written after the tree, whose pin
                                           was chosen on placement estimates.
                                           The five input ends of the flow's
                                           report read 1.00 ps more than with
                                           the SDC sourced again on the routed
                                           layout, and its register end the
                                           same.
gate inputs on    0 here,     within 0.2   The router times inputs of a gate
one net           -8.0 at 59               that share a net as switching
                  other ends               together, as at the AO32 gates of
                                           ``u_interp.head_data`` (A2 and A3).
XOR and XNOR      0 here,     none seen    In a session of both corners the
views at FF       +1.3 at one              router passes by an arc that five
                  other end                RVT XOR and XNOR cells have at FF
                                           and not at SS
                                           (``u_cost.rate_table[24]``).
delay calculation -0.1        +0.1         With the inputs above equal, every
                                           end within 20 ps of sign-off's
                                           slack reads -0.22 to +0.13 ps at FF
                                           and -0.24 to +0.15 ps at SS.
derates           0           0            5% early and late on cells and
                                           nets, 10% on the SRAMs, in both.
reconvergence     0           0            Neither credits the tree that a
                                           reference pin shares with the
                                           capturing register (7.7 ps at FF on
                                           the hold path). Register paths get
                                           the same credit in both (17.6 and
                                           17.5 ps on the hop).
input driver,     0           0            BUFx2_ASAP7_75t_R, 5 fF, and 8 ps
load,                                      hold and 21 ps setup uncertainty in
uncertainty                                both. The flow's written SDC names
                                           the SS library for the driver, but
                                           the FF view drives at FF (input
                                           slew 18.16 against 18.14 ps).
scan enable,      0           0            The flow leaves ``scan_en`` free
clock gate views                           and sign-off drops the clock gates'
                                           ``when`` conditions. Neither
                                           touches these paths.
================= =========== ============ ===================================

On the hold path the flow's +5.9 ps comes down to sign-off's +0.59 ps as 1.0
(tree-stage pin) + 1.3 (two-corner pin) + 3.2 (extraction) - 0.1 (timer). On
sign-off's setup path the two-corner pin and the extraction almost cancel
(+11.16 against +11.06 ps). On the hop the whole 17.9 ps is extraction, so the
flow repairs setup there that sign-off does not need.

Over all ends within 20 ps of sign-off's slack, 6,833 at FF (837 of them
reached from inputs) and 17 at SS (14 from inputs), the same comparison with
the flow's SDC sourced again on the routed layout gives these figures.

======================= ========================== ==========================
flow less sign-off (ps) hold at FF, from inputs    hold at FF, other ends
======================= ========================== ==========================
all differences         median +2.1, at most +7.9  median +0.5, at most +4.4
extraction alone        median +1.0, at most +6.7  median +0.5, at most +4.4
reference pin alone     median +1.1, at most +1.2  none
======================= ========================== ==========================

At SS the ends from inputs read +2.4 to +2.8 ps from the reference pin alone,
-12.3 to +0.4 ps from extraction alone, and -10.3 to +2.6 ps in all. The other
three read 1.8 to 10.5 ps worse in the flow.

The reference pin's share is bounded by the registers at the mean. On
sign-off's parasitics at FF, 293 registers lie within 0.1 ps of the mean, with
early arrivals from 169.41 to 172.47 ps. The flow's pin arrives at 171.06 ps,
1.7 ps after the earliest. At SS, 250 registers lie within 0.1 ps of the mean,
with late arrivals from 312.67 to 318.27 ps, and the flow's pin arrives at
315.31 ps, 3.0 ps before the latest. Sign-off may take any of them, so these
two distances are the pin's margins. The flow can work them out from its own
arrivals each time it sources the SDC.

These shares give the margins for the repairs on the routed layout.

======================== ========================== ==========================
repair                   as the flow stands         with the removals below
======================== ========================== ==========================
hold at FF, from inputs  9.5 ps (6.7 + 1.7 + 1.0)   2 ps (1.7 for the pin)
hold at FF, other ends   6 ps (4.4 + 1.3)           1.3 ps (XOR and XNOR), or
                                                    none with FF timed alone
setup at SS, from inputs 3 ps (the pin)             3 ps (the pin)
setup at SS, other ends  none (extraction reads     none
                         worse)
======================== ========================== ==========================

Three of the differences can be removed in the flow. The ECO and the routed
reports can read the parasitics that OpenROAD's ``extract_parasitics`` writes
from the routed DEF with the same rules file and the platform's via
resistances (17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on
V8 and V9), which is how sign-off extracts. The repair inside the routed stage
extracts for itself and keeps the router's reading. The SDC can be sourced
again on the extracted layout before the routed repair, which takes out the
tree-stage pin. Gate inputs on one net can be timed one by one, which takes
out pessimism only. The two-corner pin stays, since one SDC holds one pin for
both corners.

We could not separate what in the router's extraction gives the extra
capacitance, nor how much of the extraction share comes from the 1.7% of
resistance. The tree-stage pin is inferred from the flow's own report, whose
SDC was not kept, and its share of setup is not known. Shift mode, hclk's ends
and the layout of run p30 were not compared. The comparison is scripted in
``scripts/timing/compare.sh``, which times a layout with OpenROAD or with the
router's executable (``OPENROAD_EXE`` of the tools makefile), and
``scripts/timing/compare_ends.py``, which sets two timers' end reports side by
side.

Two of the removals are made in the ECO on the routed layout. It times the
layout on OpenROAD's extraction of the routed DEF with the rules file and the
platform's via resistances, and sources the SDC again on those parasitics, so
that the reference register is the one nearest the routed mean. It then repairs
setup where it reads under 5 ps, with the clock tree and the cells' places kept,
since on the port paths it has read setup up to 4.2 ps better than sign-off
(runs p33 to p35), and hold to 3 ps, the two-corner pin and the gate inputs. The hold repair
leaves the port nets and the buffers on them as routed: on run p42's first
ECO it made a port's input buffer, which drives the wire from the pin, a
delay cell, and setup at SS through that port fell to -8.0 ps. The repair inside the
routed stage still reads the router's extraction and aims at 5 ps of hold, and
the repair before routing at 15 ps.

In run p33 the change was needed. Its first layout, with the ECO still on the
router's extraction, read hold at FF +10.3 ps on ``scan_in[32]`` into
``u_cost.quad_sum[31]`` (SI), where sign-off read -3.85 ps. The register
that the SDC of the tree stage took as reference stood 4.8 ps later than the
one nearest the routed mean, the router's extraction put the input buffer's
load 4 fF higher (6.2 ps on the data path), and it had the capturing clock
3 ps earlier. On OpenROAD's extraction and the SDC sourced again, the ECO read
-3.6 ps on that path, and after its repair +4.5 ps.

Cells, area and power
=====================

The first table is the plan. The second gives the synthesis of the full
design at 16 columns (commit 8e171a2, run p19, slow corner, register polarity
kept for the equivalence checks), which corrects the planned size.

About 21,000 of the 78,000 planned cells are flops, which become scan flops
after the floorplan.

=============== ======== ================================ ===============
cells           count    area each                        area
=============== ======== ================================ ===============
scan flops      21,000   0.365 um2 (SDFHx1)               7,650 um2
other cells     57,000   about 0.095 um2 on average       5,400 um2
total           78,000                                    about 13,000 um2
=============== ======== ================================ ===============

This is before the clock tree and repair. Delay-oriented mapping at this
period can add a quarter to a half to the arithmetic, which is why one column
and the cost lanes are synthesized alone first.

================================ =========== ===========
unit                             planned     synthesized
================================ =========== ===========
interpolation columns (16)       53,000      52,944
interpolation control            (in sched.) 7,897
list builder                     8,000       16,370
cost lanes and source buffer     4,500       3,511
motion ingest                    3,000       1,915
scheduler                        3,500       881
decision writer                  2,500       5,641
register slave and crossings     1,500       2,320
pass-through, wrappers, top      2,000       2,115
total                            78,000      93,594
================================ =========== ===========

The planned size is therefore about 94,000 cells, 20% over the first
estimate, with COLUMNS at 16, the only count that meets 9,000 cycles. The
columns came out at their budget once each column registered its own window
and its rows in alternating polarity. The difference lies in the control. The
list builder holds the current list of each size in registers, with its
scaling lanes, pair checks and range flags, and the decision writer holds
per-size best costs and the registered compares that keep the 7-cycle
turnaround at 694 ps. The kit's flop has only an inverted output, and every
register keeps its polarity for the register-by-register checks, so most
registers also cost an inverter. No function was added or cut to reach a size.

At the RTL of the freeze, commit ``f9e3fd2`` (run p25), the same synthesis
gives 91,928 cells: columns 52,944, interpolation control 7,973, list builder
15,444, cost lanes and source buffer 3,298, motion ingest 1,915, scheduler 893,
decision writer 5,030, register slave 2,293, and pass-through, top and the six
reset synchronizers 2,138. Since ``8e171a2`` only the core reset, the port
gates and the tap window's widening changed; synthesis moved the list builder
by 926 cells, the decision writer by 611 and the cost lanes by 213.

At the RTL of commit ``bcba0ef`` (run p29), where the port gates take the OR
form and the mirror-flag copies are packed, synthesis gives 92,109 cells:
columns 52,944, interpolation control 8,006, list builder 15,540, decision
writer 5,043, cost lanes 2,819, source buffer 530, motion ingest 1,913,
scheduler 888, register slave 2,290, pass-through 2,052, and top and the six
reset synchronizers 84.

The placed design has 105,073 cells after buffering and repair (run p19),
within the size that sign-off takes on the machine (about 110,000).

The columns hold 13,712 of the 23,646 flops. Each horizontal filter registers
its sum as two carry-save terms, not four, which keeps the core_clk flops
within the 39 scan chains of at most 600 (see Clocks and resets).

================= ===== ================ ===========
macro             count size (um)        area (um2)
================= ===== ================ ===========
fakeram_256x64    8     16.72 x 42       5,617.9
fakeram7_128x64   2     16.72 x 21.6     722.3
fakeram_256x128   2     16.72 x 84       2,809.0
total             12                     9,149.2
================= ===== ================ ===========

Power at the typical corner (0.7 V) uses the given macro estimates:

=========================== ========
part                        mW
=========================== ========
8 x 256x64 at 3 mW          24
2 x 128x64 at 2 mW          4
2 x 256x128 at 5 mW         10
standard cells and clock    about 62
total                       about 100
=========================== ========

That is about 143 mA and about 2.7 W/mm2 over the outline below. The power
grid must keep the static drop within 2.5% of 0.7 V, which is 17.5 mV on each
rail.

Power of the layout
-------------------

Sign-off's power check of run p32 reads 171.9 mW at TT for the bench's
workload at 1.44 GHz, on the routed layout with its extracted parasitics. Of
that, 86.4 mW is the SRAMs: 48.4 mW from their typical-only views at the
workload's activity, and the 38.0 mW of the per-macro estimates in the limits,
which sign-off adds to each instance (8 x 3 + 2 x 2 + 2 x 5 mW). The plan took
those 38 mW as the whole of the SRAMs' power, so the figure counts the SRAMs
twice if the estimates are meant that way. Sign-off's table of every
instance's power, summed by ``scripts/power/breakdown.py``, gives the parts
below, without the added estimates.

============================= ========= ========== ========= ======== =======
part (mW)                     internal  switching  leakage   total    share
============================= ========= ========== ========= ======== =======
SRAMs (12), from their views  46.5      0.3        1.55      48.4     36%
combinational cells, buffers  11.0      20.9       0.09      32.0     24%
registers (23,650)            27.1      4.1        0.03      31.2     23%
clock tree and clock gates    10.8      11.4       0.15      22.4     17%
all                           95.4      36.6       1.82      133.9
============================= ========= ========== ========= ======== =======

Leakage is small at TT: 1.55 mW in the SRAMs, 0.24 mW in the SLVT cells (10.8%
of the cells), 0.02 mW in LVT and 0.01 mW in RVT. By unit, the columns take
34.4 mW of logic, the list builder's six macros 24.0 mW, the ingest's four
16.0 mW and the source buffer's two 8.3 mW. The pass-through takes 5.2 mW, the
interpolation control 3.5 mW and the cost lanes 2.2 mW, and every other unit
less than 1.2 mW. The port buffers, reset synchronizers and repair buffers
outside the units take 15.7 mW.

The plan's 100 mW held the SRAMs at 38 mW and the standard cells and clock at
about 62 mW. The SRAMs' views give 48.4 mW, and the cells and clock come to
85.5 mW. The largest parts, and what would recover them:

* The SRAMs, 48.4 mW, nearly all internal power, which their views charge per
  access. Fewer accesses would save in proportion, for example by keeping an
  above-row word in a register for the candidates of one CU that read it.
* The registers, 31.2 mW, of which 27.1 mW is internal, mostly at the clock
  pin. 13,760 of them are in the columns, behind one shared clock gate.
  Gating smaller groups on their own enables would stop the clock where a
  register holds its value.
* The clock tree, 22.4 mW. It is built of BUFx12f in SLVT to keep the
  insertion delay short. Smaller buffers at the leaves, where the slew allows,
  would cut its switching power.

Run p29's whole sign-off read 173.3 mW, and run p33's 172.8 mW, with the
standard cells at 86.4 mW.

Floorplan
=========

Outline
-------

At 62% starting utilization the core needs (13,000 + 9,149) / 0.62, about
35,700 um2, which at 1.6:1 is about 240 by 149 um. With the core margin the die
is about 245 by 153 um. These were the planned figures.

The outline was fixed at RTL freeze (commit ``bcba0ef``) from that netlist.
Its cells take 16,335.3 um2 with every flop counted as its scan flop, and the
twelve SRAMs 9,149.2 um2. At 62% the core needs 41,104 um2. A core h high and
1.6 h wide less the 2.16 um margin on each side gives h = 159.57 um after
snapping to the 0.27 um rows, and the width snaps to the 0.054 um sites.

=============== ==================== ==========
outline         size (um)            area (um2)
=============== ==================== ==========
die             262.224 x 163.890    42,975.9
core            257.904 x 159.570    41,153.7
=============== ==================== ==========

The utilization at floorplan is 61.9%. The figures are fixed in the flow
settings, so a later change of synthesis cannot move the outline. The
floorplan stage still works the derivation out on the current netlist and
reports the utilization it gives at the fixed core, and ``make signoff``
fails where that leaves 62% by more than one point.

Bands
-----

The floorplan follows the data flow in three bands. The reference data comes in
at the north edge, the columns turn it into predictions right below, the cost
lanes and scheduler sit under the columns, and the stores sit in the south
beside the logic that uses them.

.. code-block:: text

                    north: ref0_, ref1_ response bytes in column order, requests at the center
              +---------------------------------------------------------------------------+
              |  interpolation columns 0 to 15, west to east, response registers          |
              |                                                                           |
              |---------------------------------------------------------------------------|
              |      scheduler          cost lanes             decision writer            | dec_
              +---+-----+----+-----+--+-----+----+-----+----+-----+--+-----+----+-----+---+
              |   |     |    | abv |  | abv |    |     |    | mot |  | mot |    |     |   |
    recon_in_ |st1| src |    |-----|ch|-----|    |     |    |-----|ch|-----|    | src |st2| recon_out_
              |   |     |    | abv |  | abv |    | lst |    | mot |  | mot |    |     |   |
              |   |     |    |     |  |     |    | lst |    |     |  |     |    |     |   |
              +---------------------------------------------------------------------------+
                   south: ahb_, clocks, scan             src_        core_rst_n, mot_

In the sketch, abv is the above-row store, mot the incoming and collocated
motion stores, lst the list store, src the source store, ch a pin channel, and
st1 and st2 the pass-through stages. Each 256x64 column has one macro in each
tier.

==================== ======================================== ================================
band                 contents                                 height (planned)
==================== ======================================== ================================
north                16 columns west to east in the order of  column cells at 65% density,
                     the response bytes, response registers   about 57 um
middle               scheduler and cost lanes under the       the rest, about 8 um, and the
                     columns, decision writer at the east     gaps of the macro band
south                12 macros in two tiers, list builder,    84 um
                     ingest, AHB slave, source buffer,
                     pass-through stages
==================== ======================================== ================================

The eight 256x64 macros stand in four columns of two, one per tier, and the two
list macros are stacked in a fifth column. The two source macros (256x128)
stand upright at the west and east ends of the combined south and middle band,
where their 84 um match the two tiers. No macro is turned by 90 degrees,
because the FinFET rows of the kit allow only R0, R180, MX and MY, and the
floorplan check rejects any other orientation. Every macro has its pins on one
edge (M4), which faces the logic or channel that uses it. The above-row pair
and the incoming and collocated pair each face a shared channel, the west
source macro is mirrored (MY) to face east, and a halo is left for hold
buffers.

The middle band is thin at the planned areas, so its logic spreads into the
gaps between the macro columns. The first placement shows whether the cost
lanes need a taller middle band. The source macros at the two ends put up to
about half the die width between a source read and the cost lanes, which the
361 ps after an SRAM read must cover.

The picture below colours every placed cell by its unit, so that the bands can
be read against the data flow. Cells whose names carry no unit are grey: the
top level's own cells, the reset synchronizers, the port buffers and the
buffers that the repairs added.

.. figure:: images/mce_units.png
   :alt: Placed cells of mce_top coloured by unit

   Placed cells by unit, run p32 (``make picture-units``)

In run p32 the columns fill the north band as planned, and the interpolation
control sits in a thin strip under them. The list builder spreads through the
gaps of the macro band from the second to the fifth macro column, since its
four above-row macros stand in two columns apart. Its paths to those macros
are the longest in the core, and they set the worst setup ends after global
routing (``u_list.context_read`` into the above-row macros' write data).

The list builder's clock gates serve seven to nine registers each, and many
such groups stand on both sides of a macro column. Their leaf nets then cross
the macro band on M6, the only horizontal layer over the SRAMs, which the
pass-through fills. In run p32 the router took one of them 115 um round the
crowd for registers 27 um apart, and five registers read 64.6 ps of clock-pin
slew at TT, where 60 ps is allowed. Once the tree is built, each group of
registers that can be reached from its leaf buffer only across an SRAM gets a
buffer of its own beside it, fed from the leaf buffer's input, so that the
crossing is made ahead of a buffer. A clock gate that then drives across a
macro is taken from one to four times strength, since with the weak gate the
far registers came up to 95 ps after the mean. In run p33 this gave 74 buffers
for 208 registers, and the worst clock-pin slew at SS fell from 70.0 to
41.2 ps on the routed layout. Where the leaf buffer is the root buffer, fed
from a clock port, the new buffer is fed from the leaf net instead, one buffer
later: in run p41 a clock gate on hclk's root net was split from the port
net, which then crossed 60 um of the die, and hclk's insertion at SS grew from
151 to 205 ps.

Pass-through
------------

The 512-bit pass-through enters at the west edge and leaves at the east edge,
both at the height of the macro band. Stage 1 sits in a strip between the west
edge and the west source macro, and stage 2 in a strip between the east source
macro and the east edge. The hop from stage 1 to stage 2 crosses the die on
M6 over the macro band, which the macros leave free (they block M1 to M4).
Over 84 um that band has about 1,300 M6 tracks at the 64 nm pitch, enough for
the 513 bits and the straps. The columns and the middle band keep their own
M6 tracks.

Pins and layers
---------------

============ ================================================ ======
edge         ports, west to east or south to north            pins
============ ================================================ ======
north        response bytes 0 to 15 of both channels side by  582
             side, requests and handshakes at the center,
             bytes 16 to 31
south        ``ahb_``, clocks and scan in the west third,     432
             ``src_`` in the middle third, ``core_rst_n``
             and ``mot_`` in the east third
west         ``recon_in_`` at the height of the macro band    513
east         ``recon_out_`` at the height of the macro band,  643
             ``dec_`` above it beside the decision writer
============ ================================================ ======

Signals route on M1 to M7. M8 and M9 carry the power mesh, fed from the block's
power pins on M9, with rails on M1 and M2 and straps on M5 to M7 only as dense
as the drop needs.

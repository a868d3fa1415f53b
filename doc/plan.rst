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

Every 4x4 block of an 8x8 then takes the word of that 8x8's top-left 4x4 block
(blocks 0, 2, 8 and 10 of the macroblock). This changes nothing for 16x16,
16x8, 8x16 and 8x8 partitions, and it turns H.264's 8x4, 4x8 and 4x4
sub-partitions into one 8x8 prediction unit, which HEVC can code (it has no
4x4 inter prediction unit). Mode decision must code no-skip CUs with exactly
this motion (integration notes).

A collocated half is used as received, with list 1 ignored in a P slice.

CTU schedule
------------

Each CTU has 21 CUs. Their evaluation order, which is also the order of the
records, is: for each 32x32 quadrant q from 0 to 3 in z-order, its four 16x16
CUs in z-order and then its 32x32 CU, and last the 64x64 CU. The order in
which candidates are worked in time is the scheduler's choice and never
changes a result.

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
NO_BACKWARD. The bottom-right block is used only if it lies in the same CTU row
and inside the picture, else the center block. The collocated picture's POC
distance ``td`` comes from the collocated half and the current one ``tb`` is
POC_LX of reference 0. When ``td`` equals ``tb``, or ``td`` is 0, the vector is
taken unscaled, otherwise it is scaled as in clause 8.5.3.2.8:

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

With ET_ENABLE set, a candidate's evaluation stops as soon as its partial cost
(the rate term plus the SAD of the rows so far) is equal to or above the best
complete cost of its CU so far. Such a candidate could not have become best,
so early termination changes only the time that a CTU takes, never a record.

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
is not skip.

Resets
------

A core reset (``core_rst_n``) restarts every unit on ``core_clk``: the CTU in
progress, both store halves, the neighbor context and STATUS are dropped, and
every stream restarts at a picture start. The pass-through keeps passing
beats. The AHB registers keep their values, and the hclk side sends a full
snapshot after the core leaves reset, which the core waits for before its
first CTU. ``core_rst_n`` must stay low for at least 16 ``core_clk`` cycles
and at least 5 ``hclk`` cycles, whichever is longer (three periods of the other
clock plus the two-stage synchronizer, and enough core cycles for the reset
synchronizer and the request and response counters).

An AHB reset (``ahb_hresetn``) resets the registers and the hclk side of the
handshake. The core finishes its CTU and takes the reset values, which a full
snapshot brings, before the next one. ``ahb_hresetn`` must stay low for at
least 3 ``hclk`` cycles, which covers three ``core_clk`` periods plus the
synchronizer.

Both resets may come in any order and overlap in any way.

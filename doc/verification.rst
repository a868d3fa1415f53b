============
Verification
============

The engine is checked at its ports against a reference model written from the
specification (section Function) and the interface document, without reference
to the RTL. The model is plain Python (``model/mce_model.py``). It reads the
same motion and source words as the engine and the same register values, and
gives the decision records bit for bit. A case generator (``model/gen_cases.py``)
builds the input streams for each directed case, runs the model on them and
writes the streams, the register writes and the expected records into
``tests/cases/NAME/``. The self-checking testbench replays a case into
``mce_top`` and compares every record that the engine sends with the expected
one, in order.

Because early termination never changes a record (specification, section
Candidate cost), one case serves a run with ET_ENABLE set and one without. The
generator checks this on every case by running the model both ways. The model
evaluates a CU's candidates in merge-index order and can count the rows that
early termination skips, which the table of cases below gives as an
indication of how much a run with ET_ENABLE set should save.

Test plan
=========

Every run ends with ``BENCH PASS`` or ``BENCH FAIL``. A run that replays a case
passes only if the engine sends exactly the number of records in the case's
``info.hex``, each equal to the expected record in ``dec.hex``, before the
watchdog expires.

.. list-table::
   :header-rows: 1
   :widths: 11 39 22 28

   * - run
     - what it covers
     - review finding, specification section
     - pass criterion
   * - workload
     - ``workload`` case: four full CTUs of a B picture with every input ready,
       ET_ENABLE 0, reference cache at full rate
     - section Throughput
     - records equal, and one line ``FIGURE cycles_per_ctu N``, where N is
       the cycles from the first motion word's transfer to the last record's
       transfer, divided by 4
   * - stalls
     - ``partition`` case twice, with random back-pressure on every stream
       (motion, source, both reference channels, records), once with
       ET_ENABLE 1 and once with 0
     - sections Candidate cost, Stream conventions
     - records equal in both, and fewer cycles with ET_ENABLE 1
   * - edges
     - ``edges`` case: P slice, uni-prediction, vectors far outside the
       picture, a picture 64 wide and 176 high whose bottom CTU has 48 rows
     - sections CTU schedule, Merge list, Candidate cost
     - records equal
   * - narrow
     - ``narrow1``, ``narrow2`` and ``narrow3``: pictures one, two and three
       CTUs wide, B2 at CTU corners with differing motion, then ``corner``:
       B2 from the corner register for the next CTU in the row, then
       ``corner1`` to ``corner3``: the corner register at every CTU of
       pictures one, two and three CTUs wide
     - L6, R2-4, section Neighbor motion
     - records equal in all seven
   * - partition
     - ``partition`` case: quadrant 0 split with quadrant 1 kept, a 32x32 CU
       kept on an exact cost tie, a CTU with no skip CU and differing vectors,
       quadrants and 64x64 CUs set to a tie or one below it by the residual of
       a no-skip 16x16 CU, then ``split32``: quadrants split by one below a
       32x32 cost with bit 11 set
     - O1, R2-2, section Final partition
     - records equal in both
   * - temporal
     - ``temporal`` case with the motion stream paced at one word every 50
       cycles, then ``overflow`` and ``pictures2``
     - O2, L4, R2-1, section Merge list
     - records equal in all three
   * - subpart
     - ``subpart`` case: 8x4, 4x8 and 4x4 sub-partitions
     - R2-3, section Motion conversion
     - records equal
   * - ahb
     - register map, reset values, reserved bits, every error response, a
       write in the first cycle after ``ahb_hresetn`` rises, resets during a
       snapshot transfer, both resets together, minimum lengths
     - L3, L5, interface section AHB-Lite slave
     - read data and responses as the interface document gives them
   * - reset
     - core reset alone at random cycles in mid-traffic, a transfer in the
       first cycle after release, pass-through beats through the reset; the
       ``temporal`` case is replayed from its start after each reset; one
       reset in test mode (``scan_mode`` 1)
     - L1, L2, L5, section Resets
     - records equal after each reset, every pass-through beat out exactly
       two cycles after it entered
   * - combined
     - ``combined`` case: lists whose combined candidate is combIdx 6, 8 or
       10 with the other combination of its couple also kept
     - section Merge list
     - records equal
   * - latency
     - ``workload`` case with both reference channels answering 85 cycles
       after the request
     - section Throughput, interface section Reference cache, lists 0 and 1
     - records equal, a peak of exactly 64 requests outstanding on each
       channel, at most 9,000 cycles per CTU
   * - status
     - STATUS read back to back through a CTU whose words arrive slowly, and
       after AHB resets alone with the core idle
     - interface sections Register map, Where requests meet
     - BUSY in every read from the CTU header to the last record, the CTU
       count with BUSY 0 and CORE_RESET 0 in every read after an AHB reset

Cases
=====

The generator fills every case with a coherent motion field (regions of one
motion, some intra macroblocks, some macroblocks with motion of their own) and
paints the source from the prediction of the intended motion plus noise of at
most 2 or 3 levels. Residual costs decide the mix: a macroblock meant to be
skip gets a cost of several thousand, one meant to stay no-skip a few tens.
Everything outside the picture (macroblocks, collocated blocks, source rows
and columns) is random, because the engine must ignore it. The generator checks
each case's intent on the model's output and stops with an error if a check
fails, so a case never silently loses what it was written for. Most vectors
are fractional in both axes.

Some CTUs are painted CU by CU in evaluation order from the lists that the
model builds for them. Each 16x16 CU takes one of its own candidates (combined
ones are preferred, most of all a second combined candidate or one whose list 1
half comes from B2 or the temporal candidate, and half of the CUs take a motion
that an earlier CU of the quadrant decided) and is made skip or no-skip at
random, so that every decision shapes the lists after it. In a balanced
quadrant the 32x32 CU's candidate paints all four 16x16 CUs, and the residual
of one no-skip 16x16 CU is set so that the 16x16 costs add up to the 32x32
cost (a tie, which keeps the quadrant) or to one less (a split). A balanced CTU
does the same one level up, with the four quadrant costs against the 64x64
cost.

.. list-table::
   :header-rows: 1
   :widths: 11 16 43 30

   * - case
     - picture
     - intent, checked by the generator
     - model figures
   * - workload
     - 256x64, B, 2+2 refs, TMVP
     - every macroblock bi-predicted with its own fractional vectors and
       no-skip, so neighbors never repeat; every candidate bi-predicted and
       in range; every spatial, temporal and combined candidate fractional in
       both axes; each 16x16 CU painted with one of its own candidates
     - 84 records, 66 CUs with five distinct fractional candidates, 27 zero
       candidates in the other 18, 23 CUs won by a combined candidate, ET
       would skip 2,150 of 8,960 rows
   * - partition
     - 128x256, B, LAMBDA 0.25
     - CTU 0: quadrant 0 split with CU 3 skip on its temporal motion Mb,
       quadrant 1 kept on Mb at index 0 (A1), quadrant 0's own 32x32 best
       being other motion, quadrant 3 kept on a tie (32x32 cost equal to the
       sum of its 16x16 CUs); CTU 1: no CU skip, all split; CTUs 2 to 7
       painted from the lists, with two quadrants balanced to a tie and two
       to one below it, one CTU balanced each way, and 18 16x16 residuals
       one above the skip threshold or at it; CTU 6: a 64x64 CU under
       heavy noise, won by its last distinct candidate after a best cost with
       bit 17 set
     - 168 records, 94 skip, 7 32x32 and 1 64x64 CU kept, ET would skip
       6,934 of 17,920 rows
   * - temporal
     - 192x64, B, NO_BACKWARD, COL_FROM_L0
     - right-hand 16x16 CUs won by their temporal candidate, six of them
       from the next CTU's blocks; a combined candidate dropped because both
       halves name one picture with one vector
     - 63 records, 12 temporal wins
   * - overflow
     - 192x64, B
     - CTU 1: collocated vectors scaled by 2 into list 1 give (0, -2400),
       (0, 3000) and horizontal parts beyond 8191; flagged temporal and
       combined candidates; sources painted so that the wrapped vector would
       win if it were evaluated; CTU 0 kept as one 64x64 CU; CTU 2:
       collocated vectors scaled by 2 into list 0 flag the first 16x16 CUs,
       quadrant 0's 32x32 CU and the 64x64 CU, after which quadrants 1 and 2
       are won by temporal candidates that fit
     - 63 records, 48 flagged candidates, 10 CUs where the wrapped candidate
       would beat the record, 2 16x16 and 2 32x32 temporal wins after a
       flagged list 0 half
   * - pictures2
     - 2 x 128x64, B
     - picture 2's collocated blocks are picture 1's final motion from the
       model (top-left 4x4 of each 16x16, POC distance of its reference);
       picture 1's CTU 1 kept as one 64x64 CU
     - 84 records, 10 temporal wins in picture 2
   * - edges
     - 64x176, P, 3 refs, index map, LAMBDA 0xFFFF
     - list 1 halves sent in every macroblock and ignored, collocated list 1
       used, zero candidates over references 0 to 2, vectors up to (-8190,
       2047), CTU 1 kept as one 64x64 CU, 14 CUs in the bottom CTU, the
       largest rate term (16,384 at merge index 3 and 4)
     - 56 records
   * - narrow1, narrow2, narrow3
     - 64x80, 128x80, 176x80, B
     - each full CTU's bottom-right 8x8 has a motion of its own, and the first
       CU of the CTU below and to the right wins on it as B2; quadrants 0 to
       2 of every full CTU painted from the lists (1 and 2 in narrow3);
       narrow3 also has equal POC distances of -76, where scaling would
       change long vectors
     - 25, 50 and 67 records, 3 B2 wins across CTUs, 5 records that depend
       on the equal-distance rule
   * - subpart
     - 192x64, B, TMVP off
     - every other macroblock with 8x4, 4x8 and 4x4 sub-partitions and
       no-skip, the others painted with the left neighbor's bottom-right 8x8
       motion (A1); the only case with TMVP_ENABLE 0, where no list holds a
       temporal candidate; CTU 2 as partition's CTU 6, for a run with
       ET_ENABLE 1
     - 63 records, 11 CUs won by an 8x8 word that differs from the 4x4
       block's own motion
   * - corner
     - 192x128, B
     - CTUs (1, 1) and (2, 1) painted whole with the bottom-right motion of
       the CTU above and to the left, which enters each CTU first as B2 from
       the corner register; the CTU before each in the row has written its
       own, different bottom-right word over that column of the above row
     - 126 records, both 64x64 CUs kept on B2 (merge index 3 and 2), 4 lists
       with the corner motion as B2
   * - corner1, corner2, corner3
     - 64x144, 128x144, 192x144, B
     - each full CTU's bottom-right 8x8 has a motion of its own; the first
       CU of every CTU with a CTU above and to the left wins on that motion
       as B2 from the corner register, and in the second row the CTU before
       it has written a different word over that column; the first CU at
       the left edge of the third row is painted with the word that the
       register still holds there, which its list must not take; the
       top-right CU of the last CTU in the second and third rows wins as B1
       on the corner motion just written above it
     - 46, 92 and 138 records, 6 CUs won by B2 from the corner register, 12
       lists with a CTU corner motion as B2, 6 CUs won by B1 at column 15
   * - split32
     - 256x128, B, LAMBDA 0x200
     - quadrant 0 of CTUs (1, 1), (2, 1) and (3, 1): a 32x32 list of A1, B1,
       B0, A0 and the temporal candidate, which all four 16x16 CUs share
       through equal collocated blocks and which wins as the last candidate;
       one no-skip 16x16 residual puts the 16x16 costs one below the 32x32
       cost, which has bit 11 set
     - 168 records, 32x32 costs 2,392, 2,392 and 2,451, each quadrant split
   * - combined
     - 2 x 128x64, B
     - every reference one picture back, so a combination is skipped where
       its halves name one picture with one vector or a half is missing;
       picture 1 with one integer vector in both lists of every macroblock
       and another in list 1 of every collocated block, so combinations 0
       to 5 are skipped; picture 2 with two 16x16 CUs in each CTU whose
       A1, B1, B0 and B2 skip combinations 0 to 7 or 0 to 9, and no
       temporal candidate; every 16x16 CU whose list changes with
       l0CandIdx and l1CandIdx exchanged for combIdx 6 to 11 painted with
       its combined candidate; every residual 0, so no CU is skip
     - 84 records, 11 CUs won at combIdx 6, 2 at 8 and 2 at 10, 15 records
       that change under the exchanged order, ET would skip 7,035 of 8,960
       rows

The ``workload`` case cannot give five distinct fractional candidates to every
CU. A single CTU row has no neighbors above, so a CU on the top edge has at
most A1, A0 and the temporal candidate, and the standard fills the rest of its
list with zero candidates. In a B slice these are still bi-predicted, but they
have integer vectors and repeat after the second one.

``corner`` makes the corner register decide a record in the case it exists
for. The 64x64 CU of CTU (1, 1) has no A0, so its list holds B2, the word at
column 15 of the row above, which CTU (0, 1) overwrote with its own
bottom-right word before CTU (1, 1) started. Read from the macro instead of
the register, B2 would equal A1 and be pruned. CTU (2, 1) repeats this one CTU
further on, where the word written over is the skip motion of a kept 64x64 CU.
The ``narrow`` cases meet the corner register only below a partial CTU row.

``corner1`` to ``corner3`` put the corner register to work at every CTU of
pictures one, two and three CTUs wide. The first 16x16 CU of each CTU that has
one above and to the left wins as B2 on the bottom-right motion of that CTU.
In the second row the CTU before it has written its own bottom-right word over
that column, which a B2 read from the macro would return. At the left edge the
register still holds the bottom-right word of the last CTU two rows up, so the
first CU of the third row is painted with that word, which would win if the
register were taken there. The top-right CU of the last CTU in each lower row
wins as B1 on the bottom-right word of the CTU above, just written to the
macro. In a picture one CTU wide the register holds the word that this one
replaced. The third row is 16 pixels high, which keeps the cases short. In a
scratch build, a copy of ``mce_list`` that reads B2 from the macro failed at
record 63 of ``corner2`` (``narrow2`` and ``corner`` also catch it), and a
copy that takes the register at the left edge failed at record 42 of
``corner1``, a fault that every earlier case passes.

``split32`` is written for the compare of a quadrant's 16x16 costs with the
32x32 cost when the 32x32 result comes last and is the new best. The quadrant
is then kept or split in the cycle of that result, with the result's cost
compared directly. Whether the 32x32 CU is decided after its 16x16 CUs is up to
the scheduler, which the model does not know. The first 16x16 CU of each
quadrant finds the painted motion as its A1, so the chain runs ahead of the
32x32 CU, and in quadrant 0 the 32x32 CU is then decided last. The generator's
seed (1012) was the one of four tried (1010 to 1013) in which all three
quadrants closed on the 32x32 result in the RTL. The others gave two each. A
change in the scheduler can move this, and the mutant result in section
Results is the check that it still holds.

``combined`` is written for the order of combIdx 6 to 11 (H.265 Table 8-19).
A list reaches combIdx 6 only with four original candidates, which leave one
slot for a combined candidate, so the list takes its first kept combination.
Exchanging l0CandIdx and l1CandIdx within a couple (6 and 7, 8 and 9, 10 and
11) changes that candidate only when both combinations of the couple are
kept. The standard then takes combIdx 6, 8 or 10, which is why the case has
no CU on 7, 9 or 11. No test can tell those three apart from their partners,
since a list whose first kept combination is 7, 9 or 11 gives the same
candidate in both orders.

Case files
==========

Every file is read with ``$readmemh`` and starts with one comment line. Words
are hexadecimal without a prefix, one per line.

============ ========= ================================================================
file         width     contents
============ ========= ================================================================
regs.hex     44 bits   AHB writes to make before traffic, in order: 3 digits of byte
                       address, then 8 digits of data, ending with ``FFFFFFFFFFF``
mot.hex      128 bits  the motion stream, 164 words for every CTU in stream order
src.hex      128 bits  the source stream, 256 words for every CTU
dec.hex      128 bits  the expected records in the order the engine sends them
info.hex     32 bits   picture width, picture height, CTUs, motion words, source
                       words, records
============ ========= ================================================================

Every case runs under one configuration and writes every RW register, CTRL
last with RUN set, so cases can follow one another without an AHB reset.
``pictures2`` holds two pictures in one stream, the second starting at the CTU
header (0, 0).

Reference pictures
==================

The bench's reference cache and the model compute every reference sample from
one formula, so no picture files are needed. For list ``L`` (the channel, 0 or
1), reference index ``r`` (``req_ref``), picture width ``W`` and height ``H``
from PIC_SIZE:

.. code-block:: text

   xc = min(max(x, 0), W - 1)
   yc = min(max(y, 0), H - 1)
   t  = xc * 7 + yc * 13 + ((xc * yc) >> 3) + r * 41 + L * 97
   sample = (t ^ (t >> 5)) & 255

For example, list 1, reference 1, (3, 2) gives t = 185 and sample 188. The
clamp is the padding of the standard, so the cache model answers any
coordinate. It takes requests at full rate, with ``req_ready`` high unless a
run applies back-pressure, and offers each response a fixed latency after its
request was taken, in request order, holding responses while ``rsp_ready`` is
low. The latency is 32 ``core_clk`` cycles unless ``+ref_latency=N`` sets
another, and the latency run sets 85 itself.

Model
=====

The model follows the Function section step by step: the 8x8 rule on ingest,
the merge list on full-width vectors with per-half range flags, the luma
interpolation at 14-bit precision and the default weighted prediction, the
cost, the skip decision and the finalization of each quadrant before the next
one's lists. It keeps the final motion of the picture so far as the neighbor
context, clears it at the CTU header (0, 0), and derives availability from the
z-scan order as the standard does.

``model/test_model.py`` holds unit tests with values worked by hand:
interpolation samples at half and quarter positions near the picture corner,
a bi-prediction average, temporal scaling for positive and negative
distances, the equal-distance rule, the (0, -2400) overflow, a list 0 half
doubled out of the word, a merge list for
a small neighborhood, pruning of B0 against a pruned B1, B2 left out when four
candidates are in, a second combined candidate that takes its list 1 half from
the temporal candidate, z-scan availability inside a CTU, the combined candidate
dropped for one picture and one vector, flag inheritance, the round-half-up
rate, the tie rule, the partition rule with the no-skip tie, the 8x8 rule with
the index map, and the motion word layout. The last test runs the model on
every case in both early-termination settings and compares with ``dec.hex``.
Each of seven deliberate faults in the model (B0 pruned against B1's flag
instead of its availability, the rate without rounding, the 8x8 rule left
out, a tie going to the higher index, no-skip CUs allowed into the partition,
B2 kept with four candidates in, and the equal-distance rule dropped) made at
least one of these tests fail. Two more, the range check left out and the pair
(0, 2) left out of the combined order, each made one of the two newest unit
tests fail.

Regenerating the cases
======================

The generator is deterministic (fixed seeds per case) and needs only Python 3
and its standard library:

.. code-block:: text

   python3 model/gen_cases.py tests/cases              # every case
   python3 model/gen_cases.py tests/cases partition    # one case
   python3 model/test_model.py                         # unit tests, cases against the model
   python3 model/mce_model.py tests/cases/partition    # one case against its dec.hex

The case files are generated and committed with the generator. They must be
regenerated, and the change committed with them, whenever the model changes.

Testbench
=========

``mce_tb`` holds one ``mce_top`` (instance ``dut``) and a model of every
neighbor, and checks the engine only at its ports. A run is picked with
``+test=NAME``. ``+seed=N`` (default 1) seeds all random choices, and
``+period_ns=P`` sets the ``core_clk`` period (default 0.694 ns). Every run
prints ``BENCH PASS`` or ``BENCH FAIL`` and a reason as its last line.

============================ ====================== ==========================================
file                         instances              role
============================ ====================== ==========================================
``tb/mce_tb.sv``             ``mce_tb``             clocks, resets, the runs, port checks in
                                                    reset, watchdog and verdict
``tb/mce_tb_ahb.sv``         ``u_ahb``              AHB-Lite master, bus ready multiplexer and
                                                    a second slave with wait states
``tb/mce_tb_source.sv``      ``u_mot``, ``u_src``   motion and source streams from the case
``tb/mce_tb_ref_cache.sv``   ``u_ref0``, ``u_ref1`` reference cache, one per channel
``tb/mce_tb_record_sink.sv`` ``u_sink``             takes the records and compares them
``tb/mce_tb_passthrough.sv`` ``u_recon``            drives and checks the pass-through
============================ ====================== ==========================================

Clocks and resets
-----------------

``hclk`` runs at 2 ns from a phase that the seed sets, so runs with other seeds
see other alignments of the two clocks. Both clocks run all the time. A reset
is asserted at a random point of a cycle and held for its minimum length from
the specification (section Resets): ``core_rst_n`` until 16 ``core_clk``
periods and 10 ns have both passed, ``ahb_hresetn`` for 3 ``hclk`` periods.
Each is released 50 ps after an edge of its own clock, and the AHB master
drives its signals 100 ps after an ``hclk`` edge, so nothing changes on an
edge.

The models on ``core_clk`` share the core reset, as the real neighbors do. As
it is asserted they drop their valid and ready outputs, forget everything in
flight and go back to the first word of the case. They offer their first word
and beat in the first cycle after release.

While ``core_rst_n`` is low, the bench checks that every ready output is low
1 ps after the fall and at every edge, and that ``ref0_req_valid``,
``ref1_req_valid`` and ``dec_valid`` are low from the second edge on, when a
synchronous reset has acted. While ``ahb_hresetn`` is low, ``ahb_hreadyout``
must be high and ``ahb_hresp`` low from the second ``hclk`` edge on.

The bench sees the drop of the ready and valid outputs without delays. In the
layout that drop runs from ``core_rst_n`` through the reset pin of each port
gate's second flop to its output. That flop is DFFASRHQNx1, and the kit's
Liberty gives it an arc from RESETN to QN in each flavour. The arc is typed
``preset``, because the cell stores the inverted state. The timer leaves preset
and clear arcs out unless ``sta_preset_clear_arcs_enabled`` is set. Until
commit db9922d nothing set it, so neither the flow nor sign-off timed how soon
the outputs fall, and in run p31 ``dec_valid`` fell 482 ps after the pin at
SS, where one period less its output budget allows 414 ps.

Since commit db9922d the func SDC sets the variable, so synthesis, every stage
of the flow and sign-off's timer all time the drop against the bound on
``core_rst_n`` (``set_max_delay 694 -ignore_clock_latency``) less each
output's budget. The layout figures also time it at SS, TT and FF on the
extracted layout, and ``make signoff`` fails a negative slack. In run p33 the
closest output is ``mot_ready``, which falls 285.4 ps after the pin at SS
against 314 ps allowed (+28.6 ps), and +107.2 ps at TT and +152.0 ps at FF.
Sign-off's gate-level simulation runs the bench on the netlists with cells of
no delay, so it checks that the readies are low 1 ps after the pin falls,
which complements the timing.

Neighbor models
---------------

The sources send a case's ``mot.hex`` and ``src.hex`` at full rate, with random
gaps (no new word in 30% of cycles, and about every 500th word a pause of 100
to 2,000 cycles), or paced (word ``k`` not before ``k``
times the interval after the start). A word once offered stays until it is
taken.

The reference cache answers with the formula of section Reference pictures.
Without back-pressure a request taken at edge ``n`` is answered at edge ``n``
plus the latency if ``rsp_ready`` is high then. With back-pressure,
``req_ready`` is low in a third of the cycles, a quarter of the responses come
up to 23 cycles late, and one in 128 is held 100 to 199 cycles, so the engine
runs into its limit of outstanding requests. Responses always keep request
order. The cache fails the run when a request changes or is withdrawn before it
is taken, when a response is taken with no request outstanding, and when more
than 64 requests are outstanding.

The record sink compares every record with ``dec.hex`` in order. At the first
difference it prints the record's number, the fields that differ, and both
records decoded (CTU, size, position, final, skip, merge index, cost, last and
both motion halves) and fails the run. It also fails on a record beyond the
expected count and on a record that changes or is withdrawn before it is
taken. With back-pressure, ``dec_ready`` is low in a third of the cycles, and
after one record in eight it stays low for 200 to 4,000 cycles, so the next
CTU is worked while its predecessor's records wait.

The pass-through model offers a random 512-bit beat in half of the cycles,
none in core reset and always one in the first cycle after release. At every
edge ``recon_out_valid`` and ``recon_out_data`` must equal
``recon_in_valid`` and ``recon_in_data`` of two edges before. The data is
compared in every cycle, valid or not, because the port carries it two cycles
later whatever the valid bit says.

The AHB master issues a list of transfers with pipelined address and data
phases and checks the response of each one. OKAY must come with no wait
state. ERROR must take exactly two cycles, ``ahb_hreadyout`` low and then high
with ``ahb_hresp`` high in both. A transfer to the second slave (``ahb_hsel``
low) drives ``ahb_hready`` from that slave during its data phase, so its wait
states hold the engine's next address phase.

Playing a case
--------------

Before each case the bench writes every RW register to its reset value, then
the lines of ``regs.hex`` in order (with CTRL bit 1 forced where a run sets
ET_ENABLE), and waits 40 ``hclk`` cycles for the snapshot to arrive. It then
starts both streams. The case passes when every record has matched and, 200
cycles later, no further record has come and every motion and source word has
been taken. Where the bench plays a whole case, STATUS must then count every
CTU finished since the core left reset, with BUSY 0. A case fails on its
watchdog after 40,000 cycles per CTU plus
20,000 (plus the pacing time of a paced stream), and a run fails after 4 ms
of simulated time.

Runs
----

Early termination never changes a record, so the runs are split between
ET_ENABLE 0 and 1 to take both paths through the cost lanes. Under random
back-pressure, the cycle count of the ``partition`` case moves by several
hundred cycles either way from one seed to the next, which is more than early
termination saves (about 400 cycles at full rate), so the stalls run compares
cycles at full rate only.

========= ======================= ==============================================
run       cases                   what the bench adds
========= ======================= ==============================================
workload  ``workload``            ET_ENABLE 0, every input ready, the line
                                  ``FIGURE cycles_per_ctu N``; STATUS shows
                                  CONFIG_PENDING before the first CTU, BUSY
                                  4,000 cycles into it, and at the end
                                  CTU_COUNT 4 with the three flags 0
stalls    first two CTUs of       ET_ENABLE 0 then 1 at full rate, where ET on
          ``partition``
                                  must take fewer cycles, then both again with
                                  back-pressure on all five streams from one
                                  seed, where only the records are checked
edges     ``edges``               ET_ENABLE 1, full rate
narrow    ``narrow1`` to ``3``,   ET_ENABLE 1, full rate, one after the other
          ``corner``,
          ``corner1`` to ``3``
partition ``partition``,          ET_ENABLE 1, full rate, so early termination
          ``split32``             meets the 64x64 costs at bit 17
temporal  ``temporal``,           motion paced at one word every 50 cycles for
          ``overflow``,           ``temporal`` with its own registers, then
          ``pictures2``           ET_ENABLE 1 at full rate for the others
subpart   ``subpart``             ET_ENABLE 1, back-pressure on all streams
ahb       first CTU of            see below
          ``workload``
reset     ``temporal``            see below
combined  ``combined``            ET_ENABLE 1, full rate
latency   ``workload``            ET_ENABLE 0, both reference channels at a
                                  latency of 85 cycles, no FIGURE line; each
                                  channel must reach exactly 64 requests
                                  outstanding, and the four CTUs must take at
                                  most 9,000 cycles per CTU
status    first CTU of            see below
          ``workload``, twice
========= ======================= ==============================================

The ahb run starts from a random state. With neither reset asserted it sends
24 random AHB transfers and random stream words for 50 to 300 cycles, and only
then asserts both resets at their minimum lengths in random order and overlap.
Next it holds the core in reset, resets the AHB side and writes LAMBDA in the
first address phase after ``ahb_hresetn`` rises. It reads that value back,
every other register at its reset value, and STATUS as 0x00040000. After the
core leaves reset, STATUS must read a CTU count of 0, BUSY 0 and CORE_RESET 0.
Every RW register is then written with a random value, all ones and zeros and
read back under its mask (PIC_SIZE always with multiples of 16), and written
and read back to back with NONSEQ and SEQ transfers. Thirty-seven transfers
must get ERROR: reads and writes of unmapped and unaligned addresses, every
size but 32 bits, and a write of STATUS, each followed at once by a read of
LAMBDA, after which every register must still hold its value and STATUS must
show CONFIG_PENDING, since the idle core has taken none of these writes. IDLE and BUSY
transfers, with write set and with an unmapped address, must get OKAY at once
and write nothing, and transfers to the second slave with 0 to 3 wait states
must leave the registers alone.

The run then plays the first CTU of ``workload`` three more times, each after
setting LAMBDA to a decoy (the case's value with bit 4 inverted) and back to
the case's value 0, 1 or 2 ``hclk`` cycles later, while the first snapshot is
still in flight. The CTU must run with the newer value.

Next it sweeps resets through a snapshot transfer. For each delay from 0 to 5
``hclk`` cycles after a write of
LAMBDA completes, and for the core reset, the AHB reset and both, it sets
LAMBDA to the decoy, waits, writes the case's value back, applies the reset
after the delay, and plays the CTU again.
After a core reset alone no register is written, the streams start at once,
and LAMBDA must read back unchanged, so the CTU can match only if the hclk
side resent the full configuration. After an AHB reset every register must
read its reset value, and the case's registers are written again. A lost or
stale snapshot shows as wrong costs in the records.

Last, the run plays the first two CTUs of ``workload`` and resets the AHB side
3,000 cycles into the first. The first CTU must finish with the configuration
it started with, and the second must not start, since RUN now reads 0. After
3,000 more cycles with 21 records and no more, the case's registers are
written again and the second CTU must match as well.

After every core reset, in every run, the bench checks the edge at which the
core leaves reset (interface, section Stream conventions): every ready low up to
the third edge after the release and ``mot_ready`` and ``src_ready`` high after
it, in test mode too (since the core synchronizer has no test-mode bypass;
before, the core left reset at the first edge in test mode). The reset run starts with one core reset in
test mode and one in functional mode before any traffic.

The reset run plays ``temporal`` and resets the core four times in
mid-traffic: 300 to 3,000 cycles into the first CTU, up to 4,000 cycles after
the first CTU's records, 2 to 40 cycles after the previous release, and within
12 cycles of the first record of a CTU, with ET_ENABLE 1. The second reset is
held 150 ns longer,
and STATUS must show CORE_RESET during it and a CTU count of 0 shortly after
it. After the fourth reset the case must play to its end with every record
equal, and STATUS must count its three CTUs. The registers are written only
once, before the first reset.

The status run plays the first CTU of ``workload`` with the motion words paced
at one every 30 cycles and the source words held back until 100 cycles after
the last motion word. It reads STATUS back to back from seven ``hclk`` and
five ``core_clk`` periods after the CTU header is taken (the bound on STATUS
lag plus one cycle of each) until the last record, and every read must show
BUSY. At least one read must fall between the 20th and the last motion word.
With the core idle, it then resets the AHB side alone eight times at random
phases against the core's STATUS transfers, and after each release reads
STATUS four times back to back from the first address phase. Every read must show the CTU count,
BUSY 0 and CORE_RESET 0. The case's registers are then written again, the CTU
is played once more at full rate, and eight more AHB resets follow.

Running a test
--------------

From the project root, with the files of ``design.json`` in its order:

.. code-block:: text

   verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
       --top-module mce_tb -o bench --Mdir build/bench/obj -j 3 \
       CELLS tb/macros/*.v FILES BENCH_FILES
   build/bench/obj/bench +test=partition +seed=1

``CELLS`` is a simulation model of the kit's clock gate cell
(``ICGx1_ASAP7_75t_R``), which the sign-off adds by itself. A latch that opens
while the clock is low, ANDed with the clock, is enough. The build takes about
1.5 minutes on 3 threads. The four-state simulator takes the same files as a
list; its command line is in ``tools/README.rst``.

Results
-------

Every run passed on commit ``cb212a1``, built as above and run with
``+verilator+seed+1 +period_ns=0.694``. The times are the simulator's CPU
seconds on a loaded machine, 25.6 s for the nine runs.

========= ====== ======= ==================================================
run       result seconds notes
========= ====== ======= ==================================================
workload  pass   1.54    ``FIGURE cycles_per_ctu 8078`` (32,314 cycles)
stalls    pass   4.01    16,319 cycles with ET off, 15,228 with ET on;
                         36,511 and 34,923 under back-pressure
edges     pass   0.63
narrow    pass   2.09
partition pass   2.48    eight CTUs
temporal  pass   2.94
subpart   pass   1.94
ahb       pass   8.46    23 CTUs played around the resets
reset     pass   1.51
========= ====== ======= ==================================================

With ``corner`` and ``split32`` added, every run passed again in the
sign-off command's bench check on commit ``8166c44``, in 20.6 s for the nine
runs (narrow 2.1 s, partition 3.3 s), with ``cycles_per_ctu`` 8,102. Coverage
over the runs was 99.35% of the lines and 98.87% of the branches.

With ``corner1`` to ``corner3`` added, every run passed in the sign-off
command's bench check on commit ``cc92581``. The narrow run now plays 184,832
cycles of cases, 94,339 of them in the new ones. On the shared machine the
nine runs took 26.8 s, against 25.2 s for the same check on the commit before,
and the narrow run 6.2 s against 3.5 s. Run alone, three times each, the narrow
run took 4.0 to 4.6 s against 2.5 to 2.8 s. In the run of the bench, coverage
and mutant checks together the nine runs took 23.1 s, and coverage stayed at
99.35% of the lines and 98.87% of the branches.

With the combined, latency and status runs added, all twelve runs passed in
the sign-off command's design and bench checks on commit ``eb88254``, 13.6 s
together, with ``cycles_per_ctu`` 8,102. The latency run took 8,924.5 cycles
per CTU with a peak of 64 requests outstanding on each channel, and the status
run made 1,541 STATUS reads with BUSY, 500 of them while motion words arrived.
On the RTL of release 1.0 (commit ``b750e33``) the combined run fails at record
3, the latency run reaches only 40 requests outstanding and 11,340.5 cycles per
CTU, and the status run fails its BUSY check with 2 of 164 motion words in.
In the whole sign-off of run p39 (commit ``dfaf1de``) the twelve runs reach
99.356% of the lines (2,313 of 2,328) and 98.889% of the branches (890 of 900),
and catch 26 of 30 mutants and 20 of 20 in control logic. The four survivors
are those of the nine runs, at lines 731, 903 and 747 of ``mce_list.sv`` and in
``u_list.u_temporal.result_flag0``. The other coverage and mutant figures in
this section are those of the nine runs on the commits named.

The ahb and reset runs also passed from random flop values
(``+verilator+rand+reset+2``), and partition with a 1 ns ``core_clk``. On
commit ``f49ff7d``, in the four-state simulator, the reset and ahb runs printed
``BENCH PASS``, but in the ahb run ten of the RTL's own assertions failed in
the first 187 ns, seven of them in every cycle. That is the random start,
where the engine runs on unknown state with neither reset asserted. They held
from the first reset on.

From commit ``5a6126e`` on, the core reset asserts through a two-flop
synchronizer, so in four states it is unknown for the first two ``core_clk``
edges after time 0. The RTL's assertions are off while their reset is low or
unknown (``reset_n !== 1'b1`` in the disable condition). Written as ``disable
iff (!reset_n)``, they failed at the first edge in the four-state check of the
changed RTL (in the decision, interpolation and cost units among others), and
the check passed once they were written so.

Since commit ``5186933`` each unit's assertions start only once its reset has
been seen low. A flag kept out of synthesis is set while the reset is low, and
a ``default disable iff`` in the unit keeps the assertions off until then. On
commit ``d142339`` the four-state simulator ran all nine runs without an
assertion failure. The ahb run had 2,710 failures before, ten assertions in
each of 271 cycles up to 188.4 ns, and exited 1 although it printed ``BENCH
PASS``. In a copy with an assertion that never holds added to each of the eight
units, all eight failed from 200.9 ns on, the first edge after the run's first
core reset.

The sign-off command's design check allows code that synthesis does not read
only where it is an assertion. Set by a process of its own, the flag failed
that check in all eight units, so since commit ``ec1e8af`` it is set in the
pass action of an assertion that always holds (``first_reset``). On that
commit the design check passes, the nine four-state runs have no assertion
failure, and the copy with an assertion that never holds fails in all eight
units from 200.9 ns on, as before. Verilator starts the reset synchronizer at
0, so there the flag is set at the first edge.

Synthesis warns of eleven reads in the RTL that may pass the end of an array,
where simulation gives X and the netlist any value. Ten of them have an
assertion beside the read, which checks the index wherever the read is used:

============= ======================== ======================= ====== ========================== ===========================
unit          read                     index                   range  assertion                  values in the nine runs
============= ======================== ======================= ====== ========================== ===========================
cost loop     ``partial``              ``copy_lane``           0 to 2 ``copy_lane_in_range``     0 to 2, in 3,560 copies of
                                                                                                 a new best
scheduler     ``pending``              ``abandon_index``       0 to 4 ``abandon_index_in_range`` 1 to 4, in 3,098 abandoned
                                                                                                 candidates
scheduler     ``list_motion``          ``candidate[pick]``     0 to 4 ``job_motion_in_range``    0 to 4 at each of the three
                                                                                                 sizes, in 11,838 jobs
list assembly ``pair3``                ``source3[0]`` to       0 to 5 ``pair_sources_in_range``  0 to 5 in each, in 1,808
                                       ``source3[3]``                                            lists
list assembly ``source_word6``,        ``source5``, ``first5`` 0 to 5 ``word_sources_in_range``  0 to 5, in 1,808 lists
              ``flag0_6``, ``flag1_6`` and ``second5``
list unit     ``list_valid``,          ``build_target_size``   0 to 2 ``build_target_in_range``  0 to 2 (624,083, 339 and
              ``decided``,                                                                       85 cycles), in 624,507
              ``write_pending``                                                                  cycles in HOLD
============= ======================== ======================= ====== ========================== ===========================

In the last stage of list assembly each slot takes its words through
``source5``, or through ``first5`` and ``second5`` for a combined candidate.
``source5`` holds values of ``packed_sources``, and each of the others takes a
single entry of ``source4``, so the assertion checks all nine whenever a list
leaves. The build start reads ``build_target_size`` only in HOLD, which the set
reaches after ``set_large`` is loaded at the gather start, and ``target_size``
is 0 for the 16x16 target and 1 or 2 for the larger one.

The figures come from a probe bound into the units in a scratch build of the
bench with the sign-off command's Verilator options, on commits ``d142339``
(the first four) and ``ec1e8af`` (the last two). Each assertion was seen to
fail in a copy of the RTL with its bound cut by one, in Verilator and in the
four-state simulator. For the first four the workload and partition runs failed
on the assertion (the workload run has no abandoned candidate).
``word_sources_in_range`` failed in eight of the nine runs, 1,675 times in the
four-state simulator, and not in the subpart run, whose lists have no temporal
candidate, the only source numbered 5. ``build_target_in_range`` failed in all
nine, 85 times in the four-state simulator, once in each cycle that a 64x64
target waited in HOLD.

The eleventh read, ``best16`` in the list unit (``list_motion[0]`` at
``best_index[0]``), and its twins ``best32`` and ``best64`` can pass the end.
``best_index`` has no reset and is written only by a committed result of its
size, so from power-up until the first such result its entry is X in simulation
and any value from 0 to 7 in the netlist. A core reset does not clear it. In
the four-state runs the entries stayed unknown for 729 to 10,479 cycles after
the first reset. The value read then reaches no output and no register whose
value is used. The best words are taken only on a 16x16 skip, a kept quadrant and the
write-back of a kept CTU, and the decision unit grants each of them only after
a committed result of that CU, since its best cost is all ones until then and
never below a threshold. Every 16x16 decision also writes ``best_index[0]``
into ``context_addr``, but an entry is read only for a block marked as skipped
in a quadrant that is not kept, and for such a block the mark and a new address
are written together. In the four-state runs the index was known and within 0
to 4 at all 459 skips, 46 kept quadrants, 84 write-back returns of a kept CTU
and 1,387 16x16 decisions. In Verilator started from random values
(``+verilator+rand+reset+2``), where ``best_index[0]`` and ``best_index[1]``
began above 4, all nine runs passed. No assertion checks this read.

Against the RTL's mutants, the sign-off command's mutant check on commit
``8166c44``, which added the ``corner`` and ``split32`` cases, caught 26 of 30
in the draw over all modules (86.7%, bar 85%) and 20 of 20 in control logic
(bar 70%). On ``7ff4279`` it had caught 19 of 20 in control logic. The mutant
that survived there, bit 11 of the result cost stuck at 0 in
``u_decide.above_sum32``, is caught by the partition run, since ``split32``
closes three quadrants on a committing 32x32 result with the 16x16 costs one
below a cost that has bit 11 set. The reset-release checks catch the two
mutants of the reset synchronizer that survived before. On commit
``cc92581``, with ``corner1`` to ``corner3``, the check again caught 26 of 30
(86.7%) and 20 of 20 in control logic, and the same four survived (lines of
``mce_list.sv`` at that commit):

============================================ ===============================================
mutant                                       status
============================================ ===============================================
``u_list.issue_settled``, bit 0 of the       changes a list only where a 16x16 decision meets
decided block stuck at 1 in its compare      the read of that CU's block by the next gather, in
(``mce_list.sv`` line 705)                   the cycle of its issue; the slot then never
                                             settles and the CTU hangs. Caught by the list
                                             builder's unit bench
``u_list.list_valid``, bit 2 of the next     ``list_valid[2]`` toggles in every cycle without
value inverted (line 873)                    a 64x64 build or decision, which can hold the
                                             64x64 build back by one cycle; ``list_valid`` is
                                             not connected in ``mce_top``. Caught by the unit
                                             bench
``u_list.issue_corner`` inverted as the      slot 2 (B0) is never resolved at its issue, so
condition that takes the corner word, in     where a decision about its block arrives in that
the logic of ``slot_resolved`` (line 721)    cycle (``issue_kept``, ``issue_skip``) the
                                             returning read puts the incoming word over the
                                             decided one. Caught by the unit bench
``u_list.u_temporal.result_flag0`` bit 1     no output can change, by reasoning (no proof),
                                             see below
============================================ ===============================================

The list builder's unit bench (``tests/unit/control/run.sh``, commit
``2df2623``) reaches the first three. It checks ``list_valid`` in every cycle
against the life of each list, from its build to its decision. Its last
picture decides every 16x16 CU in the cycle in which the next gather issues a
read of that CU's block, 48 times inside a quadrant and 8 times at a kept
quadrant close, each time with a decided word unlike the incoming word that the
read returns. Copies of ``mce_list`` with each of the three mutants, made by
hand after sign-off's mutated netlist, failed it: the first ran into the
bench's time limit, the second gave 115,512 wrong ``list_valid`` cycles and
the third 46 wrong candidates. Sign-off counts only the benches of
``mce_top``, so its score does not change.

On commit ``cc92581`` the nine runs did not reach the first and the third
mutant. Both act only where a decision that releases the next 16x16 list meets
a read of that list's gather in the cycle of its issue. In the RTL of that
commit the gather started once the list before it was built, after the gathers
of any larger CUs that were ready, and a decision about the previous CU needs a
full evaluation first. In a scratch build with a probe bound into
``mce_list``, over the nine runs, no decision or quadrant close came nearer to
a read of its block than 8 cycles before it or 74 cycles after it. With a
reference cache that answers in one cycle, the nearest after was 43 cycles,
over seven of the runs. A decision in the very cycle of such a read would bring
the next list more than 7 cycles later, which the RTL assertion
``turnaround_within_7`` forbids, so the unit bench turns that assertion off for
its last picture. In the coverage of that commit the ``issue_kept`` and
``issue_skip`` arms (lines 724 and 727 there) were the two branches of
``mce_list`` never taken. The ``list_valid`` mutant, copied into a scratch
build of the bench, left every run passing with the same cycle count for every
case.

The fourth mutant keeps bit 1 of ``result_flag0`` where the temporal unit
answers a request of the larger CU's set with TMVP_ENABLE 0. That branch also
clears the result's availability and both prediction flags. The list build
reads the flag only together with the result: index 5 enters a list only when
the result is available, and a combined pair tests the flag only when the
result's list 0 half is predicted. A request with TMVP_ENABLE 1 ends in the
state that writes the flag again before the result is marked ready, and no
build uses a result before its request is ready. A kept flag therefore never
reaches a list.

On commit ``8166c44`` we also ran hand-made copies of the RTL in a scratch
build. With ``slot_resolved`` never set at issue, all nine runs passed.
With the corner condition inverted in the slot word instead, the narrow run
failed, at record 46 of ``narrow2``, and ``corner`` alone failed at record 84.
With bit 11 of the result cost cleared in ``above_sum32``, the partition run
failed at record 105 of ``split32``, and every other run passed.

The cache model's check on more than 64 requests outstanding has not been
seen to fire on the engine (it has on a stand-in that ignores the limit). In a
build as in section Running a test on commit ``fc7c899``, the engine reached 64
on both channels in the latency run, in the stalls run under back-pressure and
in the subpart run, and at most 62 in the other runs. STATUS is read during
traffic in the workload run (BUSY once), the status run (BUSY throughout a CTU)
and the reset run (CORE_RESET). It is never read across an AHB reset while a
CTU is worked, since the status run resets the AHB side with the core idle and
the ahb run reads no STATUS around its reset in mid-CTU. The bench drives
``scan_mode`` high only for one core reset in the reset run and never drives
``scan_en``.

RTL checks
==========

Three properties of the RTL are checked outside sign-off's bench, because they
need either four-state simulation or a look inside the engine: that every
control output and every record is known after reset, the throughput figure
against its target, and the list turnaround against its bound. ``scripts/checks/run_rtl_checks.sh
BUILD_DIR`` runs all three and prints one ``PASS`` or ``FAIL`` line for each.
It exits 1 when any of them fails.

Four-state reset
----------------

``tb/mce_fourstate_tb.sv`` runs the RTL in four states from its natural start,
with every flop and memory word X and no random initialization. Both resets are
low from time 0 and are released at their minimum lengths from the
specification (section Resets), 50 ps after the first edge of their own clock
that ends the minimum. That is ``ahb_hresetn`` after 3 ``hclk`` periods and
``core_rst_n`` after 16 ``core_clk`` periods and 5 ``hclk`` periods, with the
neighbor models told one edge ahead, as in the main bench. ``recon_in_valid``
is low in reset and for the first two cycles after release (design review,
finding L1), and then carries a random beat in about half of the cycles.

The traffic after release is light but legal. The registers of the
``workload`` case are written with CTRL last, the motion and source words of
its first CTU come at full rate, both reference caches answer, and STATUS and
LAMBDA are read every 20 ``hclk`` cycles. The stream, cache and AHB models are
those of the main bench. Each output is sampled at the falling edge of its own
clock:

======================================================= ==========================
outputs                                                 checked from
======================================================= ==========================
``mot_ready``, ``src_ready``, ``ref0_rsp_ready``,       time 0, since they fall
``ref1_rsp_ready``                                      with the reset pin
``ref0_req_valid``, ``ref1_req_valid``, ``dec_valid``,  the second ``core_clk``
``recon_out_valid``, ``scan_out``                       edge
request fields, ``dec_data`` and ``recon_out_data``     the second ``core_clk``
while their valid is 1                                  edge
``ahb_hreadyout``, ``ahb_hresp``                        the second ``hclk`` edge
``ahb_hrdata``                                          the end of each read
======================================================= ==========================

Any X or Z fails the run, and so does a run in which no motion or source word
and no reference request was taken, or in which a neighbor model failed. The
bench runs ``+cycles=N`` ``core_clk`` cycles after release (1,500 when none is
given) and ends with ``FOURSTATE PASS`` or ``FOURSTATE FAIL``.

A record monitor, ``tb/mce_record_monitor.sv``, is bound into the bench; the
bench is one of the locked files of ``tb/`` that sign-off's lock check
compares with their copies, so it is not edited. The bench holds ``dec_ready`` high, so each ``core_clk`` cycle with ``dec_valid``
at 1 is one record; the monitor samples them at the falling edge. Each record
must be known in all 128 bits and have its reserved bits 127:114 at 0
(interface document, section Decision records), and the record of the first
CTU with the last flag (bit 99) must leave before the run ends. At the end of
the run it prints ``RECORDS PASS`` or ``RECORDS FAIL`` with the reason (no
record, unknown records, reserved bits not 0, or no last record). A field that
the RTL leaves unassigned is X there in four states but 0 in the two-state
bench, whose simulator starts every variable at 0, so only this check sees it.
At the bench's default of 1,500 cycles no record has left; the first CTU's
last record leaves about 8,400 cycles after release.

``tools/fourstate.sh BUILD_DIR`` runs the bench with the monitor for 12,000
cycles (``FOURSTATE_CYCLES``) and exits 0 only on ``FOURSTATE PASS`` together
with ``RECORDS PASS``, 1 on either ``FAIL``, and 2 when it could not run (a
missing file, a compile error, no verdict).

With ``--bad`` the script runs the same bench on a copy of
``rtl/mce_ingest.sv``, made in the build folder, in which the store-half flags
``used_q`` lose their reset. ``mot_ready`` then stays X after release, so the
check must fail. The copy must differ from the source in exactly that line,
or the script stops with exit 2.

With ``--bad-record NAME`` it runs the bench on a copy of
``rtl/mce_decide.sv`` edited by ``tests/cases/bad_fourstate_NAME.sed``, which
must change exactly one line (else exit 2). ``record`` drops the line that
sets the record to 0 before its fields are written, so bits 127:114 are never
assigned; ``reserved`` sets them to 1 instead; ``last`` writes 0 in place of
the last flag.

Neither the bench nor the monitor is part of sign-off's bench, and neither is
run there.

Cycles per CTU and list turnaround
----------------------------------

``scripts/checks/cycles_per_ctu.py LOG`` reads ``FIGURE cycles_per_ctu N``
from the workload run and fails when N is above 9,000 (specification, section
Throughput). It also fails when the line is missing, unparsable or printed
more than once, and when the log has no ``BENCH PASS`` or has ``BENCH FAIL``.

Sign-off's bench may not look inside the engine, so the turnaround is measured
by a probe, ``tb/mce_turnaround_probe.sv``, which a ``bind`` statement places
into ``mce_decide``. It is built only into the bench of these checks and never
into the one that sign-off builds from ``design.json``. The probe counts the
cycles from the result that decides a CU (``decide_now``) to the cycle in which
the released 16x16 list is in registers (``list_new[0]``), for every decision
that releases one: a 16x16 decision with a later 16x16 CU in its quadrant, and
a quadrant close with a 16x16 CU after it. This is the turnaround of the
specification (section Turnaround), which the RTL assertion
``turnaround_within_7`` bounds at 7. At the end of a run the probe prints the
count and a histogram, and ``FIGURE list_turnaround_max N`` once at least one
turnaround was measured. ``scripts/checks/turnaround.py LOG...`` fails when the
largest figure over the logs is above 7, or when a log lacks the figure, under
the same rules as above.

A turnaround that never completes is not counted, so on a run that hangs the
figure reads the largest of the turnarounds before the hang (7 on this RTL).
The hang is caught by the bench's watchdog, whose ``BENCH FAIL`` fails the log,
and in a build with assertions on (``--assert``) by ``turnaround_within_7``.

``run_rtl_checks.sh`` builds the bench of ``design.json`` with the probe and a
model of the clock-gate cell, runs each of its plusargs entries at the first
clock's period (four at a time, ``RTL_CHECK_THREADS``), and then judges
``cycles_per_ctu`` from the workload run and the turnaround over all runs.

Bad inputs
----------

``run_rtl_checks.sh --bad BUILD_DIR`` runs each check on its bad inputs and
exits 0 only when every one of them failed. A bad input counts as caught only
when its check exits 1 and prints the expected reason, so a crash or a missing
tool is never taken for a catch.

===================== ===================================== ===================================
check                 bad input                             expected reason
===================== ===================================== ===================================
four-state reset      copy of ingest without the reset      ``FOURSTATE FAIL``
                      of ``used_q``
four-state reset      ``bad_fourstate_record.sed``          unknown records
four-state reset      ``bad_fourstate_reserved.sed``        records with reserved bits not 0
four-state reset      ``bad_fourstate_last.sed``            last record did not leave
cycles_per_ctu        ``tests/cases/bad_cycles_9001.log``   above 9000
cycles_per_ctu        ``bad_no_figure.log``                 no ``FIGURE cycles_per_ctu`` line
cycles_per_ctu        ``bad_figure_unparsable.log``         unparsable figure line
list_turnaround_max   ``bad_turnaround_8.log``              above 7
list_turnaround_max   ``bad_no_figure.log``                 no ``FIGURE list_turnaround_max``
                                                            line
list_turnaround_max   ``bad_figure_unparsable.log``         unparsable figure line
===================== ===================================== ===================================

Results of the RTL checks
-------------------------

``run_rtl_checks.sh`` and its ``--bad`` form were run on commit ``ee492d2``
with four threads. The plain form took about 1.5 minutes, most of it for the
build.

=================== ====== ==========================================================
check               result figures
=================== ====== ==========================================================
four-state reset    pass   12,025 samples of the ``core_clk`` outputs, 346 AHB reads,
                           164 motion and 256 source words taken, 4,820 and 4,820
                           requests; the first CTU's 21 records known with reserved
                           bits 0, the last at 5,817.108 ns; the same with
                           ``+seed=2`` to ``4`` (other ``hclk`` phases), run by hand
cycles_per_ctu      pass   ``FIGURE cycles_per_ctu 8102`` (32,410 cycles for the four
                           CTUs)
list_turnaround_max pass   7 in all 1,639 turnarounds of the twelve runs, so the
                           bound is met with no cycle to spare
=================== ====== ==========================================================

All ten bad inputs failed for their own reason. The ingest copy without the
reset of ``used_q`` gave 12,179 unknown samples, the first of them
``mot_ready`` at 13.880 ns, 2.4 ns after ``core_rst_n`` rose, and no record.
Without the record's default all 21 records were unknown in bits 127:114, the
first at 5,747.708 ns; with a default of all ones all 21 had those bits at 1;
with the last flag at 0 all 21 records left, none marked last.

The turnaround being exactly 7 everywhere means that the list builder's path
from a decision to the next list is of fixed length, and that a single extra
register stage on it would fail both this check and the RTL assertion. The
four-state check covers one reset from time 0, with the traffic of one CTU. A
core reset in mid-traffic, test mode, and the AHB reset alone are not run in
four states by it.

Control unit bench
==================

``sh tests/unit/control/run.sh`` runs the list builder's unit bench
(``list``) and then the top bench at 8 columns (``columns8``), and each can be
run alone by naming it (``run.sh columns8``). ``columns12`` runs only on
request. ``CONTROL_RTL`` and ``CONTROL_BUILD`` choose the RTL and
build folders.

The top bench cannot set a parameter of ``mce_top``, so ``columns8`` builds
it against a copy of ``mce_top`` whose COLUMNS default is 8, with assertions on
and the turnaround probe bound in, and plays the nine runs from workload to
reset. The combined, latency and status runs are not played. A run passes only
with ``BENCH PASS`` and no ``BENCH FAIL``, simulator error or failed assertion,
and the largest ``FIGURE list_turnaround_max`` over the nine logs is judged
against 7 as in section Cycles per CTU and list turnaround. Cycles per CTU are
not judged, since only 16 columns meet 9,000.

On commit ``fc7c899`` the nine runs passed at 8 and at 12 columns, with all
1,487 turnarounds at 8 columns at 7 cycles. The workload took 15,651 cycles per
CTU at 8 columns and 13,091 at 12.

No case of the top bench has a partial CTU 16 or 32 pixels wide (picture
widths 80, 96, 144, 160 and so on), in which quadrant 1 lies outside the
picture and quadrant 2 inside it. Only the list unit bench's 96x64 picture has
one, 32 wide, and no bench has one 16 wide.

Crossing test
=============

``sh tests/unit/periphery/run.sh crossing`` runs the crossing test of the AHB
unit (``tests/unit/periphery/crossing_tb.sv``) in Verilator, in picoseconds,
with ``tests/unit/periphery/sync_model.sv`` in place of ``mce_sync``. The
model's first flop takes a bit that changed less than 30 ps before the clock
edge as its old or its new value at random, as a real synchronizer may
resolve it, and counts those samples. A simulation in which every
synchronizer takes each change at once cannot show a handshake that loses its
phase after a reset, which is why the test exists beside the ahb run.

``core_clk`` runs at 694 ps (half periods within 3 ps), and ``hclk`` in 40
segments, each at a period drawn from 2,040 to 2,120 ps, about a third of
``core_clk``, with up to 10 ps of variation from cycle to cycle. The core's
STATUS input changes every cycle. Each segment has 1,000 events at random
points: an AHB reset of exactly three ``hclk`` cycles, released after an
``hclk`` edge; a core reset at ``core_rst_n`` of 16 ``core_clk`` or 5 ``hclk``
periods, whichever is longer, through the block's reset synchronizer; or
register writes that put snapshots in flight. A pending snapshot is taken 0
to 30 cycles after it arrives. Plusargs (``CROSSING_ARGS``) set the seed, the
number of segments and events, the window and the range of ``hclk``.

A run fails when

* ``status_hold_q`` changes within one ``core_clk`` period before an ``hclk``
  edge that copies it into ``status_q``;
* the holding register or ``second_q`` changes within one ``core_clk`` period
  before a ``core_clk`` edge at which the core takes a transfer or a snapshot;
* a buffer written after an AHB reset's release does not reach ``status_q``
  within four ``hclk`` and three ``core_clk`` periods of ``ahb_hresetn``
  rising (at the segment's longest periods, plus the window twice), or none
  comes within 30 ``hclk`` cycles;
* no snapshot arrives within 400 ``hclk`` cycles of a core reset;
* a synchronizer resolved no sample at random, or a crossing or a reset was
  never exercised.

The checks are on timing, not on values: in a simulation without delays a copy
taken next to a write cannot come out torn, so the test fails on the write's
time instead. The model does not let a flop's output stay unresolved into the
next stage, and the test does not cover test mode or both resets together.

``run.sh crossing-bad`` runs the test on two bad copies of ``mce_ahb.sv``,
made by the sed scripts ``tests/cases/bad_crossing_status.sed`` (the status
acknowledge without its AHB reset, and status copies during the reset) and
``tests/cases/bad_crossing_config.sed`` (a configuration transfer sent without
waiting for the last one's acknowledge). It passes only when each run fails on
the check that its file names, and both do. ``run.sh`` with no argument runs
ahb, crossing, crossing-bad and ingest, as CI does.

============ =========================================================================
RTL          default run (seed 1)
============ =========================================================================
``92143c9``  fails, 150 errors: in 22,101 AHB resets and 9,820 core resets,
             ``status_hold_q`` changed within one ``core_clk`` period before 95
             copies, 2 ps before one of them; the first buffer after a reset
             reached ``status_q`` up to 12,488 ps after the release
``6fec6be``  passes: 21,997 AHB resets, 9,941 core resets, 544,946 copies and
             135,293 takes, none within one ``core_clk`` period of a change; the
             first buffer after a reset at most 10,560 ps after the release
============ =========================================================================

On ``6fec6be`` the test also passed with windows of 80 and 150 ps, and with
``hclk`` at 2,000 ps, from 2,000 to 3,000 ps, from 2,075 to 2,090 ps, and from
1,380 to 1,400 ps (above the interface's 500 MHz). With ``hclk`` from 3 to
10 ns and 10 segments, the design checks passed but the run failed on its own
rule, since the core reset's synchronizer met no change within its window.

Layout checks
=============

Two checks judge a layout from its DEF, its netlist and the scan chain list
of the placement stage. ``scripts/layout/run_layout_checks.sh DEF NETLIST
SCAN_CHAINS OUT_DIR [SPEF_DIR]`` runs them side by side on four threads in
about two minutes and prints one PASS or FAIL line for each. It exits with 1
when either fails or cannot run. With ``--bad`` it runs each check on its bad
input instead, and exits with 0 only when both reach their verdict and fail.

Scan shift
----------

``scripts/scan/scan_shift.py`` traces every chain in the netlist from
``scan_out`` back through the SI pins to ``scan_in``, and writes a harness
that instantiates the netlist with the kit's cell models and our SRAM models
(``tb/macros``). The cell models are copied at run time without their timing
blocks, and their flops get 100 ps from clock to output. The clock tree has no
delay in this simulation, so without it a flop at the end of a deeper branch
would take its neighbor's new value in the same time step.
``tools/scanshift.sh`` compiles and runs the harness from X and hands the log
back to the script for the verdict.

The harness holds ``scan_mode`` and ``scan_en`` at 1 and both resets high,
ties every other input to 0, and runs ``core_clk`` and ``hclk`` at 100 MHz,
``hclk`` a quarter period later. Each ``scan_in`` gets a 32-bit 0-1
alternation followed by a 64-bit random word of its own. Each ``scan_out``
must show those 96 bits exactly the chain's listed length later, with the
polarity of the trace. Every scan flop inverts, because the kit's scan flop
has only QN, and so does every inverter on the way. A chain of 609 flops with
only buffers between them therefore comes back inverted. The alternation alone
cannot tell a chain one flop short from an inverted one, which is why the
random word follows it.

A chain fails when

* any of its 96 bits is wrong or unknown at the listed length,
* it holds more than 600 flops,
* the trace differs from the list in length, meets a cell other than a
  buffer, an inverter or a scan flop, or ends on another port,
* one of its flops is clocked from another port than the chain's clock.

The run fails on any failing chain, on a list other than 39 chains on
``core_clk`` and one on ``hclk``, on a missing file, on a compile error and on
a simulation that stops before its last line. For each chain it prints the
listed and traced length, the clock, the polarity, the number of flops behind
a clock gate whose test enable is not ``scan_mode`` (column ``gated``) and the
result. Where the pattern is wrong, it names the delay at which the pattern or
its complement shows on the output, if it shows at all.

The bad input is a copy of the netlist, made by ``--bad``, in which the flop
in the middle of chain 7 is skipped: the next flop's SI is wired to the one
before it. ``--open-gates`` is a diagnostic. It moves every clock gate's test
enable to ``scan_mode`` in a copy of the netlist, prints the same table and
ends without a verdict (exit code 2).

Layout figures
--------------

``scripts/layout/figures.tcl`` runs in OpenROAD on the DEF. One session counts
the cells and their area. Three more, one for each corner (SS, TT and FF),
read that corner's Liberty for all three flavors with the SRAM views that the
flow settings name, the SPEF from SPEF_DIR (``mce_top_<corner>.spef``, else
``mce_top.spef``) or else the placement estimate with clock wires on M5 as in
the flow, and ``constraints/mce_func.sdc`` with propagated clocks. Port delays
stay on the ideal clock edge, since no figure here depends on them. The script
writes one figures file. It exits with 1 when the SLVT share is above 32%
(specification, section Timing budget), when an input is missing, and when a
corner session leaves no figures for both clocks.

===================== ======================================================
line                  contents
===================== ======================================================
cells                 standard cells, with tap, fill and decap cells left out
slvt_cells            SLVT cells among them and their share
cell_area_um2         area of the standard cells and the tap cells
utilization_free_pct  that area over the core less the SRAMs
utilization_core_pct  that area over the whole core
registers             insertion delay at the flops' clock pins by clock and
                      corner: count, minimum, mean, maximum and spread
srams, sram           the SRAM clock pins, together and one by one, against
                      the flops' mean
port_registers        flops on port paths, and the one farthest from the mean
===================== ======================================================

The insertion delay at a pin is the midpoint of its early and late rising
arrival, which carry the derates of the SDC. Clock gates are not counted as
registers. The bad input is a copy of the DEF, made by
``scripts/layout/slvt_swap.py``, with every second RVT or LVT cell on its
SLVT twin.

Results
-------

On the final layout of CI run p20 (commit 939a5aa), with the clock gates'
test enables on scan_en and chains of at most 592 flops, both checks passed:
every one of the 40 chains returned its patterns at its listed length (38 of
592, one of 555, the hclk chain 581), and 17,067 of 111,537 cells were SLVT
(15.3%). The clock figures of that run came from the placement estimate
(no SPEF was given): core_clk flops at 298.8 to 336.6 ps at SS (a spread of
37.8 ps), the SRAMs -21.9 to -2.9 ps from the flops' mean, and the farthest
port flop +22.0 ps from it; hclk flops within 7.7 ps. Both bad inputs failed
as wanted in the same run.

On the final layout of CI run p25 (commit f9e3fd2, the RTL of the freeze)
both checks passed again: the 40 chains returned their patterns (38 of 592, one
of 556, the hclk chain 580), and 10,634 of 119,311 cells were SLVT (8.9%). From
the placement estimate, core_clk flops sit at 448.4 to 531.1 ps at SS (a spread
of 82.6 ps), the SRAMs -6.6 to +42.6 ps from the flops' mean, and the farthest
port flop +68.9 ps from it; hclk flops within 11.6 ps. Both bad inputs failed as
wanted in that run.

On the final layout of CI run p30 (commit daf993e) both checks passed: the 40
chains returned their patterns (38 of 592, one of 556, the hclk chain 580), and
18,288 of 114,574 cells were SLVT (16.0%). From the placement estimate,
core_clk flops sit at 307.9 to 340.2 ps at SS (a spread of 32.3 ps), the SRAMs
-5.2 to +12.6 ps from the flops' mean, and the farthest port flop +12.9 ps from
it at SS, +15.5 ps at TT and +19.2 ps at FF; hclk port flops within 5.3 ps.
Both bad inputs failed as wanted in that run.

The first runs, described below, were on the layout after the clock tree of
the build with stage stamp e6a8b384, whose chains held 620 flops. These are the runs of ``run_layout_checks.sh`` and
``tools/scanshift.sh --open-gates`` at commit b56df34, with parasitics from
the placement estimate.

======================== ==================== ===============================
run                      input                result
======================== ==================== ===============================
scan shift               clock-tree layout    FAIL, every chain: all 96 bits
                                              unknown, 39 chains over 600
scan shift, bad          chain 7 rewired      FAIL as wanted, traced 619
                                              flops against 620 listed
scan shift, gates open   diagnostic copies    the 39 core chains fail only on
                                              their length, the hclk chain
                                              passes, and rewired chain 7
                                              shows its pattern 619 cycles
                                              later
figures                  clock-tree layout    PASS, 14,428 of 114,311 cells
                                              SLVT (12.6%)
figures, bad             SLVT swap            FAIL as wanted, 64,369 SLVT
                                              (56.3%)
======================== ==================== ===============================

Every chain comes back unknown because of the clock gates. Of the 1,695 gates
in the netlist, the 1,694 that synthesis inferred have their test enable tied
low, where the specification wants every gate open through its test enable in
shift mode (section Clocks and resets). 13,152 of the 24,765 chain flops sit
behind them. Their enables come from register state, which is unknown while
the chains shift, so these flops never see a known clock edge. With the test
enables moved to ``scan_mode`` in the diagnostic copy, every chain returns its
pattern at its listed length with the polarity of the trace, so the stitching
holds and the length is the only other fault.

======================================== ================= ================= =================
figure                                   SS                TT                FF
======================================== ================= ================= =================
core_clk flops, insertion min/mean/max   289.9/337.9/422.0 222.5/259.2/316.2 185.8/216.5/258.3
core_clk flops, spread                   132.1             93.6              72.5
SRAMs against the flops' mean            +1.7 to +47.3     +3.2 to +46.6     +1.3 to +46.0
core_clk port flop farthest from mean    -38.7             -29.7             -25.3
hclk flops, insertion min/mean/max       156.2/157.7/161.7 111.0/113.1/117.3 86.3/88.9/93.4
hclk flops, spread                       5.5               6.3               7.1
hclk port flop farthest from mean        +4.0              +4.2              +4.5
======================================== ================= ================= =================

All figures are in ps. The farthest core_clk port flop is
``u_list.final_kept`` at every corner, and the latest SRAM is
``u_source.u_luma1``. The cells take 18,428.4 um2 with the tap cells and the
SRAMs 9,149.2 um2 of a core of 41,709.9 um2, a utilization of 56.6% of the
core less the SRAMs and 44.2% of the whole core.

The scan simulation has no delays, so hold on the shift paths at 100 MHz is
left to timing analysis, and no capture cycle is simulated. The SPEF input
has run only with a SPEF that the same placement estimate wrote, which gave
the same figures.

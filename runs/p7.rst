Run p7: clock tree and global route
===================================

The flow now goes past placement: clock tree, timing repair at SS and FF after the constraints are
read again against the built tree, and global routing with its congestion figures. Runs p4 to p7 took
it there on the RTL as it landed (commits 1bb404f to ab005f6, with the working tree's RTL edits), and
run p6 was the first CI run on a clean clone (commit 6ad3a72). Detailed routing has not run, since no
global route has been free of overflow.

Figures
-------

=================================== ============ ============ ============ ============
Figure                              p4           p5           p6           p7
=================================== ============ ============ ============ ============
Cells after synthesis               104,473      104,656      104,656      94,470
SRAMs in the layout                 10           10           10           12
Cells after the tree and repair     127,236      126,901      128,270      114,311
Hold buffers from repair            8,638        7,041        7,832        5,469
Setup WNS, SS (ps)                  -464.8       -469.7       -471.7       -468.3
Setup TNS, SS (ps)                  -156,450     -149,341     -158,070     -7,620
Setup WNS of core_clk, SS (ps)      n/a          n/a          n/a          -2.1
Hold WNS, SS / FF (ps)              2.3 / 0.7    2.2 / 0.6    4.6 / 0.8    15.8 / 9.9
core_clk latency at SS (ps)         302 to 447   317 to 433   367 to 499   292 to 411
SRAM clock against the mean (ps)    n/a          +30 to +68   +13 to +80   +1 to +47
Largest clock-pin slew, SS (ps)     165          172          166          140
Global route overflow               n/a          stopped      3,423        9
=================================== ============ ============ ============ ============

Setup WNS at SS is set in every run by one path group, the crossing from ``u_ahb.status_hold_q``
(core_clk) through the read multiplexer to ``ahb_hrdata``. The crossing bound of 694 ps contains the
port's own output budget of 1,000 ps, so the path would need a negative delay. The holding register has
to be read out from an hclk register, which is an RTL change. Within core_clk, p7 is 2.1 ps short at
two endpoints (``u_ingest.clockgate$_14/ENA`` and ``u_ingest.ready_q`` from ``mot_valid``).

Clock tree
----------

The tree builder would put the SRAMs on a tree of their own, so ``cts_pre.tcl`` takes their clock pins
off before the tree is built. In p4 to p6 ``cts_post.tcl`` hung each SRAM on the leaf net of its nearest
register. Its 25 fF clock pin then arrived 13 to 80 ps after the registers' mean. Since p7 each SRAM has
a buffer of its own, fed from the net one level above that leaf, which brought it to +1 to +47 ps.
The widest gap is ``u_source.u_luma1`` at the east end, which also has the worst pin slew (140 ps at SS).
The clock-pin slew limit is 60 ps at TT, which the flow does not time, so the clocks check stays open.

The builder reports that it keeps about 50 ps of ``-max_skew`` back for legalizing and routing, so the
limit went from 30 to 60 ps. The tree skew that the builder printed was 111 to 137 ps with 30 and 91 and
112 ps with 60. The RTL changed between these runs, so this comparison is loose.

Global route
------------

Run p5 stopped at the router's pin access: no access point for 386 pins of the three upper 256x64
SRAMs. Their tier stood at 44.28 um, which is a whole number of rows but puts the M4 pins off the M4
tracks. The macros now stand on a 2.16 um step in y (8 rows, 15 M4 tracks), and the pins have access.

Run p6 ended with 3,423 overflowing gcell edges, 2,991 of them on M6. Over the SRAMs M1 to M4 are
blocked, so M6 is the only horizontal layer across the macro band, and the platform keeps 25% of every
layer's tracks back. M6 now keeps 10% back, for placement too, and global routing keeps 15% on the other
layers. The last step was tried on the p7 placement alone:

=============================== ========== ========== ========== ==========
Layer                           M2         M4         M6         all
=============================== ========== ========== ========== ==========
25% kept, M6 10%: overflow      113        72         49         249
15% kept, M6 10%: overflow      3          3          3          9
10% kept, M6 5%: overflow       2          1          4          7
=============================== ========== ========== ========== ==========

In every case the router reported that all overflowing edges still had free tracks. The
tightest gcells lie beside the SRAM pin walls.

Pass-through over the macro band (p7, 15% kept):

=============================== =====================
Figure                          Value
=============================== =====================
Stage-1 to stage-2 paths found  509 of 513
Macro band                      2.16 to 87.36 um high
Pass-through wire on M6         41.1% of its length in the band
on M5 / M4 / M7                 16.6% / 15.4% / 12.9%
M6 use over the band            60.7% of 1,331 tracks
=============================== =====================

So the pass-through does not run on M6 alone. Four of its 513 paths were not traced from stage 1 to
stage 2 through buffers and inverters. Nothing holds the pass-through to M6 yet.

CI on a clean clone
-------------------

``.ci/run`` ran twice in a fresh clone under /tmp with an empty HOME and build/ as a plain folder, on
six threads:

================== ============ ============================================================
Run, commit        Wall time    Result
================== ============ ============================================================
p6, 6ad3a72        25 min       failed at grt: the congestion script found no pass-through net
p8, 2c99962        25 min 21 s  12 steps passed, exit 0; route refused as listed (overflow 112)
================== ============ ============================================================

In p8 the mutant check took 586 s (23 of 30 caught, 76.7%, listed), early sign-off 6 minutes, the
equivalence proof 65 s, the tree 149 s and global routing 44 s. Its RTL is the committed one (103,125
cells after synthesis) and not the working tree of p7, and its figures are weaker:

=================================== ============
Figure (p8)                         Value
=================================== ============
Setup WNS / TNS after the tree, SS  -475.1 ps / -161.0 ns
Hold WNS after the tree, SS / FF    3.8 / 0.5 ps
core_clk latency at SS              300 to 445 ps
SRAM clock against the mean         +28 to +72 ps
Largest clock-pin slew, SS          193 ps (``u_source.u_luma0``)
Global route overflow               112 (M2 45, M4 27, M6 40)
Setup WNS / TNS after global route  -524.3 ps / -226.5 ns
Hold WNS after global route, FF     -24.6 ps (no repair after global routing)
Pass-through on M6 in the band      41.7%
=================================== ============

So the SRAM buffers and the reduced reserve are not enough in general: overflow went from 9 on the p7
placement to 112 here, and the SRAMs still arrive up to 72 ps late.

Not run or not checked
----------------------

Detailed routing, the DRC count and repair after global routing. Sign-off has not judged the tree
(latency of the port registers against the mean, clock slew at TT). Equivalence was proved on the
placed netlist (run p3), not on the netlist after the tree and repair.

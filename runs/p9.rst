Runs p9 to p15: clock tree, global route without overflow, first detailed route
===============================================================================

These runs took the flow from the clock tree of run p8 to a routed layout with its GDS. They ran in a
clone of commit 1427447 (RTL of cb212a1) under build/flow, with the flow edits of each step in its
working tree. Run p9 is that commit as it stood. The clock tree was settled on the placement of p9
with the tree step alone, and the global route on the databases of p10 and p11 with the router alone;
the runs named below went through the whole flow.

Clock tree
----------

In p9 the registers of core_clk spread over 99 ps at a limit of 30 ps, and the builder still called
that a pass. Split by where they hang, the 4,872 registers on free branches lay within
29 ps (350.7 to 379.8 ps) at 40 ps of slew, so the limit held there. All of the spread was behind the
clock gates: 19,304 registers from 323.9 to 422.8 ps with up to 93.8 ps of slew. The cause was a leaf
buffer such as ``clkbuf_0_u_interp_g_column_15__u_column__0946_``, which stood at y = 104.0 um, on the
lower edge of the column band, while its gate and its eight registers stood at y = 139 to 152 um. The
placement regions that hold the interpolation columns in the north band were still in the database,
and the tree's buffers, which join no group, were legalized out of them.

``cts_pre.tcl`` now drops the regions and their groups once the cells are placed. On the same
placement, with ``-max_skew 30 -max_slew 40``:

=================================== ================ ================
core_clk at SS, placement estimate  regions kept     regions dropped
=================================== ================ ================
Registers on free branches (ps)     350.7 to 379.8   303.5 to 320.8
Registers behind gates (ps)         323.9 to 422.8   303.7 to 330.2
Spread of all registers (ps)        99.0             26.7
Largest clock-pin slew (ps)         93.8             40.4
Tree wire (um)                      125,367          48,279
=================================== ================ ================

The limit is read in ps (``5%`` reads as 35 ps), so the earlier runs' limits were not misread.
A repair of the built tree undid its own round on core_clk and changed nothing.

The SRAMs now hang on a BUFx12f of their own beside their clock pin (``sram_clocks.tcl``), fed from
the net above the leaf of their nearest register. Before, the buffer stood beside that register and
drove 10 to 15 um of wire into the 25 fF pin. After the tree and its repair the SRAMs lay 13.6 to
25.2 ps before the mean in p10 and -2.0 to +9.6 ps from it in p15, at 23 to 24 ps of slew, where p9
had +1.2 to +47.1 ps and up to 140.2 ps.

Global route
------------

The route of p9 ended with 9 overflowing edges, five of them in the die's 2.16 um margin under the
SRAMs. Three causes were taken apart on the databases of p10 and p11, by the router alone:

=============================================================== ========= =========
Global route, overflowing edges (no repair)                     p9 tree   p10
=============================================================== ========= =========
Pass-through free, unweighted                                   66        63
Pass-through on M5 to M7, unweighted                            1         2
Pass-through on M5 to M7, weighted by slack (flow default)      n/a       85
=============================================================== ========= =========

The pass-through (held to M5 to M7 on the 2,257 nets from stage 1 to stage 2) took
its share of M6 in the band from 41.1% to 50.4% of its length, M2 to M4 from 27.7% to 4.5%. Weighted by
slack, the nets of the paths that still miss by up to 450 ps were sent through the margin under the
SRAMs, 50 of 73 markers in p10 lying below y = 10 um, so global routing now runs unweighted
(``-critical_nets_percentage 0``).

On p11, which kept the south pins spread over the whole edge, the unweighted route still ended with
75 edges, most beside the above-row store at x = 90 to 100 um. A pin under an SRAM column can only
leave along the margin. The south pins now sit in the gaps between the SRAM columns, away from the
pass-through strips (``pins.tcl``, ``macro_columns.tcl``). With repair after global routing now on, the
rest went as follows:

===== ======================================================== ============ =============
Run   Change                                                   First route  After repair
===== ======================================================== ============ =============
p12   pins in the gaps, 15% kept, 10 um channels               31           19
p13   16 um between the SRAM columns that face each other      20           13
p14   10% kept                                                 3            1
p15   5% kept on M2                                            9            0
===== ======================================================== ============ =============

In p12 all 19 edges lay beside and above the 10 um channel into which four above-row SRAMs turn
their pins, and in p13 the 13 left were each one track short at the top of that column. The last
one in p14 was on M2 in the margin under the west source store, on the recon_in and stage-1 nets.
The routes after the repair print only their count, and the last one of p15 stored no markers
(GRT-1279), which ``overflow.py`` now reads as zero.

Detailed route (p15)
--------------------

Detailed routing took 352 s on six threads and ended with one marker:

::

  violation type: Metal Spacing
    srcs: net:u_list._02074_ inst:u_list.u_lists0.u_ram
    bbox = (123.6060, 23.7600) - (123.6300, 23.8080) on Layer M4

The two list-store SRAMs stood flush, one on the other, and the router had warned that the lowest pin
of the upper one could be reached only past the lower one's edge (DRT-9934). The upper one now stands
2.16 um higher. That change has not been routed in this series. Antenna checks found nothing (ASAP7
has no antenna rules in its LEF). The final stage streamed build/flow/final/mce_top.gds (178 MB)
from the DEF with the cells' layouts, the SRAMs as empty cells. The picture of the routed layout
(doc/images/mce_route.png, ``make picture-route``) is that of p15.

Repair on the routed layout
---------------------------

The routed figures of this record were timed without the extracted wires, which reach the timer only
through a SPEF (see run p19), so they are not extraction results. Routed, hold failed by 38.1 ps at SS and 29.3 ps at FF (TNS -4.8 ns at FF), on scan-in
pins of flops and on SRAM write data. The last repair had run on the global-route estimates, which
put core_clk at 350 to 445 ps where extraction gives 196 to 239 ps. A timing repair on the
routed database of p15 (three rounds, 5 ps of hold margin, 4 min 17 s on six threads) gave:

=================================== ============= =============
Routed and extracted, p15 database  before        after
=================================== ============= =============
Setup WNS at SS (ps)                -420.5        -428.7
Setup TNS at SS (ns)                -9.6          -7.2
Hold WNS at SS / FF (ps)            -38.1 / -29.3 17.3 / 5.4
Router markers                      1             1
=================================== ============= =============

It also reported 151 pins at or over a slew or load limit. The flow now runs it after detailed
routing (``route_post.tcl``); the CI run p16 did not reach it.

Figures
-------

=================================== ============= ============= ============= =============
Figure                              p9            p10           p12           p15
=================================== ============= ============= ============= =============
Setup WNS at SS, tree (ps)          -468.3        -449.7        -427.8        -429.0
Setup TNS at SS, tree (ns)          -7.6          -7.5          -7.2          -7.2
Hold WNS SS / FF, tree (ps)         15.8 / 9.9    17.3 / 10.0   17.5 / 10.0   21.6 / 10.0
core_clk latency, tree (ps)         292 to 411    289 to 332    350 to 383    332 to 354
SRAMs from the mean, tree (ps)      +1 to +47     -25 to -14    not recorded  -2 to +10
Clock-pin slew at SS, tree (ps)     140.2         41.1          45.5          42.4
Port registers from the mean (ps)   not measured  not measured  +16.0         +16.4
Global route overflow               9             85            19            0
Setup WNS at SS, global route (ps)  -507.2        -473.1        -429.8        -428.6
Setup TNS at SS, global route (ns)  -62.7         -10.6         -23.6         -28.6
Hold WNS SS / FF, global route (ps) -13.6 / -10.9 21.5 / 6.9    20.3 / 5.7    17.4 / 2.8
Setup WNS / TNS at SS, routed       n/a           n/a           n/a           -420.5 ps / -9.6 ns
Hold WNS SS / FF, routed (ps)       n/a           n/a           n/a           -38.1 / -29.3
core_clk latency, routed (ps)       n/a           n/a           n/a           196 to 239
Clock-pin slew at SS, routed (ps)   n/a           n/a           n/a           31.4
Router DRC markers                  n/a           n/a           n/a           1
Cell area (um2)                     18,227        18,263        18,488        18,418
=================================== ============= ============= ============= =============

Setup at SS is set in every run by ``u_ahb.status_hold_q`` (core_clk) to
``ahb_hrdata``, as in run p7.

Open
----

The estimates of the global route priced the clock far above extraction (core_clk 350 to 445 ps
against 196 to 239 ps routed). At global route the stage-1 flops of the pass-through read 62 to 89 ps
of clock slew and up to 47.5 ps after the mean (p13 to p15), where the tree stage had 45.5 ps and
+16 ps. Routed and extracted, the port registers lie within -27.2 ps of the mean and the slew is
31.4 ps, so the estimate is not acted upon, but sign-off has not judged it.

The clock-pin slew limit of 60 ps is at TT, which the flow does not time; it reads 31.4 ps at SS
routed. The spacing marker at the list store was not routed again in this series.

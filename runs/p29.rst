Run p29: CI run of commit 8451168 and its whole sign-off
========================================================

The CI run of commit 8451168 on a clean clone with an empty home folder, six threads: 21 steps
passed, 0 failed, 39 minutes. Against run p27 it keeps a buffer at every port through all repairs
(a design setting from the floorplan on), and repairs hold to 15 ps before routing instead of 10.
``signoff run signoff/mce.toml --record --out build/signoff/full -j 8`` then ran on its layout.

Layout
------

============================== ================== ================== ==================
Figure                         placed             after the tree     routed, extracted
============================== ================== ================== ==================
Cells                          101,088            109,559            114,777
SLVT share                     12.9%              10.3%              15.9%
Utilization                    63.4%              66.1%              67.3%
Setup WNS at SS / FF (ps)      +19.5 / +142.6     +0.5 / +139.4      -0.0 / +135.6
Setup TNS at SS (ps)           0                  0                  -0.0
Hold WNS at SS / FF (ps)       -5.6 / -8.8        +18.0 / +14.9      +16.1 / +6.4
============================== ================== ================== ==================

Synthesis gives 92,109 cells: columns 52,944, interpolation control 8,006, list builder 15,540,
decision writer 5,043, cost lanes 2,819, source buffer 530, motion ingest 1,913, scheduler 888,
register slave 2,290, pass-through 2,052, top and the six reset synchronizers 84. The die is
262.224 x 163.890 um (42,975.9 um2), the core 257.904 x 159.570 um (41,154.7 um2), 61.9% utilized at
the floorplan. With every port keeping its buffer, placement meets setup at SS with ideal clocks
(+19.5 ps; run p27 read -31.9 ps on the same RTL); the missing hold before the tree is repaired
after it.

The tree builder made 2,223 buffers for core_clk (9 to 11 levels, 296.1 to 325.5 ps, 29.5 ps of
skew by its estimate) and 106 for hclk (147.8 to 157.0 ps). Global routing left 5 edges over the
reserve (24 at the first route), none without a free track, and the router 0 violations. The
routed repair's first round left -19.4 ps at SS, and the ECO's timing repair took it to -0.0 ps
(nine cells changed, 14 nets routed again).

Routed and extracted, core_clk reaches its registers at 303.3 to 336.5 ps at SS (mean 319.5 ps), the
port registers within +17.0 ps of the mean (``u_passthru.stage1_data[409]``, 48.0 ps of clock-pin
slew), the SRAMs -11.5 to +11.8 ps from it; hclk at 155.8 to 170.6 ps.

Own checks of the CI run: every chain (38 of 592 flops, one of 556, hclk 580) shifts its patterns
back on the final netlist; SLVT 15.9% of 114,777 cells; the placed and final netlists are proved equal
to the RTL; the four-state reset bench passes (1,581 samples); 8,102 cycles per CTU; worst list
turnaround 7 cycles in 1,291; bench, coverage and mutants pass in sign-off.

Run p25: the layout of the RTL freeze (commit f9e3fd2) and its whole sign-off
=============================================================================

The layout is the CI run of commit f9e3fd2 on a clean clone with an empty home folder, on six threads:
20 steps passed and one failed (the routed slack, below) in 48 minutes. Against run p22 it has the
RTL of the freeze (core reset through a synchronizer that asserts on the clock, one port gate per
stream interface, the tap window widened in a function), the setup repair after placement, and the
denser power grid. ``signoff run signoff/mce.toml --out build/signoff/full -j 8`` then ran on it with
the sign-off settings of commit 2e1dd4b (one pending row, rtl).

Layout
------

============================== ================== ================== ==================
Figure                         placed             after the tree     routed, extracted
============================== ================== ================== ==================
Cells                          102,633            109,159            119,311
SLVT share                     11.4%              7.6%               8.9%
Utilization                    63.7%              65.7%              67.7%
Setup WNS at SS / FF (ps)      -50.3 / +85.6      +1.3 / +112.0      -4.7 / +121.8
Setup TNS at SS (ps)           -251.7             0                  -4.7
Hold WNS at SS / FF (ps)       -8.1 / -10.0       +13.8 / +10.0      +11.4 / +5.2
============================== ================== ================== ==================

Synthesis gives 91,928 cells. The die is 262.224 x 163.890 um (42,975.9 um2), the core 257.904 x
159.570 um (41,154.7 um2), 61.9% utilized at the floorplan. The placed miss is one path, core_rst_n
through the mot_ port gate's test bypass to mot_ready (-50.3 ps against its bound of one core
period); the worst register path is -15.9 ps (a column's step window). The repair after the tree
closes both.

Global routing ended with 13 edges over the 5% reserve, all with free tracks (38 at the first
route); M5 and M7, which carry the denser straps, are 26.2% and 25.5% used, M6 43.4%. The router
left 0 violations. The flow's extracted timing misses setup at one endpoint at SS, by 4.7 ps: the
clock-gating check of ``u_ingest.clockgate$_58/ENA``, fed by ``mot_valid`` through an AND2x6 with ten
loads. The ECO stage's repair changes nothing there, since it leaves clock-gating checks alone.

The clock tree is deeper than in run p22: core_clk reaches its registers at 448 to 531 ps at SS
(placement estimate on the final layout), against 284 to 336 ps, with 3,440 tree buffers and paths
of 10 to 11 levels against 2,443 and 8 to 9; hclk at 328 to 340 ps, against about 150. The same
happened in the layouts of commits dcdd6bf (with and without the setup repair after placement) and
ab41384, which all carry the new reset logic; its cause was not found. One difference that was seen:
synthesis now makes 1,859 clock gates against 1,647 in run p22 (the list builder 112 more, the
decision writer 71, the cost lanes 18), gating registers whose enables it had built from logic
before, which is also where the list builder and the decision writer lost 926 and 611 cells. The
hclk tree deepened too, with 111 gates against 108. The SRAMs sit -6.6 to +42.6 ps
from the registers' mean at SS.

Own checks of the CI run: every one of the 40 chains (38 of 592 flops, one of 556, hclk 580) shifts
its patterns back on the final netlist; SLVT 8.9% of 119,311 cells; the placed and final netlists are
proved equal to the RTL; the four-state reset bench passes (1,581 samples); 8,102 cycles per CTU;
worst list turnaround 7 cycles in 1,291. Sign-off's bench, coverage (99.35% of lines, 98.87% of
branches) and mutant checks (26 of 30, 20 of 20 in control logic) pass.

Trials on this database, not kept
---------------------------------

- ECO: a copy of the enable's driver beside the clock gate, placed ahead of the ECO's repair, took
  the flow's miss from -4.7 to -1.2 ps (other ingest paths on ``mot_valid``).
- The repair on the routed layout aiming at 10 ps of setup slack, with that ECO: routed -6.5 ps, and
  the ECO's result (-10.8 ps) was dropped by its own guard.

Both were taken back, so that the flow reproduces the layout that sign-off judged.

Sign-off
--------

Lines from the report (``build/signoff/full``), trimmed. The run took 2 hours 18 minutes on eight
threads, most of it the timing audit behind sdc, constrained, exceptions and clocks.

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  bench        13 of 13 items passed
   PASS  crossings    5 of 5 items passed
   PASS  coverage     3 of 3 items passed
   PASS  macros       15 of 15 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: src_valid
   FAIL  slack        38 of 39 items passed
           fail setup/func/SS: -0.009116 ns (at least 0), mot_valid to u_ingest.clockgate$_58/ENA;
                179 of 49665 endpoints miss, by 0.5195 ns in all
   PASS  corners      11 of 11 items passed
   PASS  power        4 of 4 items passed
   PASS  gatesim      18 of 18 items passed
   OPEN  rtl          5 of 6 items passed
           fail registers: 2048 of 23668 registers' next states differ from the RTL:
                u_interp.g_column[0].u_column.w_taps[0], ...
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD over its 24 pin shapes on M9; VSS over its 24 pin shapes on M9
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 92 of the die's 459 windows; --seed draws others
           note: 82931 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   FAIL  clocks       13 of 16 items passed
           fail port_skew/func/SS/core_clk: 0.13514 ns (at most 0.0347), u_cost.half_sum[1]$_DFF_P_/CLK
                at 0.5603, mean 0.4252; 63 of 2787 port registers over
           fail port_skew/func/TT/core_clk: 0.096356 ns (at most 0.0347) ...; 9 of 2787 port registers over
           fail port_skew/func/FF/core_clk: 0.073216 ns (at most 0.0347) ...; 9 of 2787 port registers over
   PASS  sdc          23 of 23 items passed
   PASS  goals        1 of 1 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for mce: run once with --record, and commit it
   SIGNOFF FAIL mce (not signed off): 24 passed; failed: slack, clocks, electrical, record; open: rtl

What follows from them:

- The crossings fault of runs p20 and p22 is closed, and so is the drop: 1.94% on VDD (13.6 mV) and
  1.70% on VSS at 172 mW.
- The setup misses at SS are mostly input-port registers (``ref0_``/``ref1_`` response data into
  ``u_interp.head_data``, ``src_data`` into ``u_source.write_data``, ``recon_in_data``, ``scan_in``),
  each a few ps short, and the ingest's clock gates on ``mot_valid``. The flow's extraction sees one
  of them. The port budgets count from the tree's mean arrival, and the tree is deeper and wider
  than in run p22.
- ``src_valid`` lost its input buffer in the setup repair after placement: the placed netlist
  already has the port on an AND gate.
- The rtl item is the same as on the layout of ab41384 (run p24).
- clocks: ``u_cost.half_sum[1]`` is clocked 135 ps after the core_clk mean at SS; the flow's own
  figure after routing put it at +143.7 ps. That branch of the tree is late, and with the port
  budgets counted from the mean it also costs setup at the input ports.
- record: no row in ``runs/signoff.csv``; the whole run was not made with ``--record``.

The CI run of commit f58e7c2, whose flow files equal those of f9e3fd2, passed all 21 steps in 49
minutes with ``flow.setup`` listed, and gave the same final netlist (same checksum).

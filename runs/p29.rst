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

Sign-off
--------

Lines from the report (``build/signoff/full``), trimmed. The run took 2 hours on eight threads, most
of it the timing audit behind exceptions, constrained, clocks and sdc.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  bench        13 of 13 items passed
   PASS  crossings    5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   FAIL  slack        38 of 39 items passed
           fail setup/func/SS: -0.002577 ns (at least 0), recon_in_data[258] to
                u_passthru.stage1_data[258]$_DFF_P_/D; 14 of 49665 endpoints miss, by 0.01413 ns in all
   PASS  corners      11 of 11 items passed
   PASS  macros       15 of 15 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 243 of 72774 compare points rest on 20000 random cycles
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          23 of 23 items passed
   PASS  goals        1 of 1 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_ctu=8102 synth_cells=92097 die_area_um2=42976 core_area_um2=41154
            cell_area_um2=18537 wire_length_um=1.0351e+06 power_mw=173.34 period_ns=0.694
            setup_slack_ns=-0.002577 hold_slack_ns=0.001728
   SIGNOFF FAIL mce (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna,
            rebuilt, levels, faults, record

What follows from them:

- Electrical passes: every port keeps its buffer. rtl passes: with the mirror-flag copies packed,
  every register has the RTL's next state.
- Clocks passes at every corner in both modes. The port registers lie within 19.0 ps of the core_clk
  mean at SS, 22.7 at TT and 25.6 at FF (34.7 ps allowed), ``u_passthru.stage1_data[409]`` the
  farthest. In run p25 ``u_cost.half_sum[1]`` was 135.1 ps after it. Clock-pin slew is 38.6 ps at TT.
- IR drop 1.94% on VDD (13.6 mV) and 1.76% on VSS at 173.3 mW. Coverage 99.35% of lines and 98.87% of
  branches. Mutants: 26 of 30 (86.7%), 20 of 20 in control logic.
- Slack fails on 14 pass-through inputs at SS by up to 2.6 ps. Each carries a row of up to eight
  hold buffers that the repair after global routing put in, while the global-route estimate put the
  first stage's clock up to 60 ps late. Sign-off's own timing of that path shows 45.8 ps of hold at
  FF and 146.7 ps at SS. Hold passes everywhere, +1.7 ps at FF (``scan_in[27]`` into its chain's
  first flop). Run p30 takes the surplus out.

Run p41: make signoff from a clean clone of the status-crossing mend
====================================================================

Run p41 is ``make signoff`` at commit 6fec6be, the AHB unit's crossing mend (an AHB reset clears the
status acknowledge and stops status copies, a core reset clears the configuration acknowledge), in a
clone made at that commit with an empty build folder, six threads for the flow and eight for sign-off.
The flow ran from the RTL to the final layout in 15 minutes, and the whole call took 97 minutes.

The same flow had run in the main working copy a few minutes earlier on the same RTL apart from
comments, and the netlist, the floorplan and the routed DEF of the two were byte for byte the same.

Sign-off
--------

.. code-block:: text

   PASS  slack        39 of 39 items passed, 552 s
   PASS  gatesim      24 of 24 items passed, 2877 s
   PASS  mutants      2 of 2 items passed, 3115 s
   PASS  clocks       16 of 16 items passed, 4162 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=172.83 period_ns=0.694 setup_slack_ns=0.003085 hold_slack_ns=0.008254 ...
   SIGNOFF PASS mce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==================== ===================================================================================
check                result
==================== ===================================================================================
slack                setup +3.1 ps (func, SS, ``mot_valid`` into ``u_ingest.count_q[0]``), +89.3 ps TT,
                     +104.9 ps FF; hold +8.3 ps (func, FF, ``mot_valid`` into ``u_ingest.slot_q[3]``),
                     +22.2 ps SS, +19.2 ps TT; shift setup +214.5 ps at SS; output drop +31.1 ps at SS
                     (``core_rst_n`` to ``mot_ready``)
clocks               clock-pin slew 30.9 ps at TT on 23,649 pins (at most 60); port registers within
                     28.8, 27.9 and 30.5 ps of the mean at SS, TT and FF (34.7 allowed)
power, ir            172.8 mW at TT on the workload; drop 1.95% on VDD (13.7 mV), 1.71% on VSS
coverage, mutants    lines 99.357% (2,317 of 2,332), branches 98.893% (893 of 903); 26 of 30 mutants and
                     20 of 20 in control logic, the survivors those of run p39
bench, gatesim       12 runs pass on the RTL, and on the synthesized and final netlists from four starts
others               lock, design, size, equiv, rtl, structure, crossings, placement, macros, grid,
                     routing, lvs, drc, corners, parasitics, electrical, sdc, constrained, exceptions and
                     goals pass; 100,900 timed endpoints, 15 exceptions on 1,304 of them
==================== ===================================================================================

``--record`` wrote ``runs/signoff.csv`` in the clone; that record was not committed, since the layout
that follows (run p42) replaces this one.

Own checks and views
--------------------

The four-state reset bench (1,581 samples), 8,102 cycles per CTU, list turnaround 7, scan shift
through all 40 chains, 10.4% SLVT, 61.9% utilization at floorplan, the clock figures and the reset drop
(``mot_ready`` 290.8 ps after ``core_rst_n`` at SS, slack +23.2 ps) passed. The views built and their
pins, pin order and GDS checks passed as before. ``make signoff`` printed ``make signoff: FAIL``: the
timing-model check failed on five items that the pending list does not hold.

.. code-block:: text

   FAIL hold/SS/ahb_lite      69   17   1    39.84    35.53   -4.45   +3.75  ahb_hresetn ahb_hrdata[11]
   FAIL setup/SS/ahb_lite     69   17   1   403.92   397.95   -5.97   -5.17  ahb_hrdata[24] ahb_hrdata[11]
   FAIL setup/SS/decoder_motion  71  0  58    3.09     6.40   +3.32   +0.00  mot_valid
   FAIL hold/FF/ahb_lite      69   17   1    14.26     9.32   -5.01   +4.45  ahb_hwdata[2] ahb_hrdata[5]
   FAIL setup/FF/ahb_lite     69   17   1   673.68   668.11   -5.61   -5.47  ahb_hrdata[25] ahb_hrdata[19]

Every AHB port read 3.4 to 6 ps apart between the model and the flat block, against 0.2 to 1.7 ps in
run p39. The cause lies in the clock tree of hclk. The clock split of the tree stage (``flow/
clock_split.tcl``) found clock gate ``u_ahb.clockgate$_65``, a sink of the root net ``clknet_0_hclk``,
across two SRAMs from the root buffer, and fed the new buffer from the root buffer's input, which is
the hclk port net. That net then ran from the pin at x = 50.7 um to (109.4, 33.6) um:

==================================== ================= =================
hclk port net and tree at SS          run p39           run p41
==================================== ================= =================
load on the port net                 5.3 fF            17.8 fF
slew at the root buffer's input      45 ps             144 ps
delay of the port net's driver       20.5 ps           59.0 ps
mean insertion after the ECO         150.6 ps          205.3 ps
sign-off's hclk reference register   149.2 ps          199.0 ps
==================================== ================= =================

The timing model lumps the port's wire into the pin's capacitance, so the longer wire put the model's
clock arrival a few ps away from the block's. ``mot_valid``'s setup item moved 3.3 ps for a reason
that was not traced; its slack is 3.1 ps, the closest of the block. Commit 8246afb feeds such a split
buffer from the leaf net instead, and run p42 lays the block out again from it.

======================================== ========================= =========================
Figure                                   run p39 (release 1.1)     run p41
======================================== ========================= =========================
Cells after synthesis (sign-off)         92,055                    92,112
Global route, SS / FF (ps)               -128.8 / -2.7             -121.0 / +39.0
Global route overflow (first / last)     0 / 0                     19 / 1, all with tracks
Routed setup at SS, router's extraction  +0.9                      +3.3
ECO's setup at SS / hold at FF, after    +9.5 / +5.2               +4.1 / +7.0
Sign-off setup / hold (ps)               +9.1 / +5.1               +3.1 / +8.3
Routed cells                             111,522                   111,846
Hold buffers (instances named hold*)     8,555                     8,844
SLVT share                               10.9%                     10.4%
Router DRC markers                       0                         0
Power at TT (sign-off)                   173.3 mW                  172.8 mW
======================================== ========================= =========================

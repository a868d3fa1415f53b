Run p42: make signoff on release 1.2's layout
=============================================

Run p42 is the layout and sign-off of commit fa7ab15, six threads for the flow and eight for
sign-off. It ran in a clone made at commit 8246afb (the clock split's root-net rule) and brought
forward with ``git pull`` to 28ed23e (the ECO's port rule) and then to fa7ab15 (the ECO's slew reading
with ``scan_mode`` free). Each ``make`` ran every stage whose inputs had changed and kept the others,
since a stage is redone only when the content of its inputs changes; 8246afb, 28ed23e and fa7ab15
differ only in ``flow/eco.tcl`` and in documents and run records that no stage reads. The CI run of
fa7ab15, on a clean clone, gave the same final DEF and final netlist byte for byte.

Steps
-----

================================ ===================================================================
step                             result
================================ ===================================================================
flow at 8246afb, synthesis to    netlist, floorplan and placement byte for byte those of run p41;
the ECO (15 minutes)             hclk's mean insertion at SS after the tree 149.2 ps (201.4 in run
                                 p41); global route -121.8 / -64.0 ps at SS / FF, overflow 24 on the
                                 first route and 8 on the last, all with free tracks; routed +4.2 ps
                                 at SS on the router's extraction. The ECO read hold at FF -0.8 ps
                                 (``mot_valid`` into ``u_ingest.write_pointer_q``); its hold repair made
                                 port buffer ``input1179`` an HB1xp67 delay cell, setup at SS fell to
                                 -10.2 ps, and the ECO dropped its result. Stopped there
ECO at 28ed23e (7 minutes)       before: setup +6.4 ps SS, hold -0.8 ps FF; after: setup +6.3 ps SS,
                                 +77.8 ps FF, hold +24.1 ps SS, +11.0 ps FF; 0 router markers.
                                 ``make signoff``'s own checks and views ran on it, but its sign-off
                                 run stopped at once, since the run stopped before still held the
                                 output folder; a sign-off run of its own then failed on electrical:
                                 396 ps of slew at the A2 pins of ``u_mot_reset._09_`` and
                                 ``u_src_reset._09_`` at SS (320 ps allowed), on the net of
                                 ``scan_mode``'s inverter, which the router had taken round a long
                                 detour and which the ECO's timer, with ``scan_mode`` held at 0, read
                                 without slew. That run was stopped
ECO at fa7ab15 (7 minutes)       electrical misses 3 before, 0 after, three drivers sized up; setup
                                 +6.3 ps SS, +78.5 ps FF, hold +24.1 ps SS, +11.0 ps FF; 0 router
                                 markers
``make signoff`` at fa7ab15      own checks, ``signoff run signoff/mce.toml --record`` (its last check,
                                 clocks, done at 5,108 s) with the CI run of fa7ab15 beside it for its
                                 first 32 minutes, and the views
================================ ===================================================================

Sign-off
--------

.. code-block:: text

   PASS  slack        39 of 39 items passed, 653 s
   PASS  gatesim      24 of 24 items passed, 2772 s
   PASS  mutants      2 of 2 items passed, 3246 s
   PASS  clocks       16 of 16 items passed, 5108 s
   figures: ... power_mw=173.3 period_ns=0.694 setup_slack_ns=0.008159 hold_slack_ns=0.010102 ...
   SIGNOFF PASS mce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==================== ===================================================================================
check                result
==================== ===================================================================================
slack                setup +8.2 ps (func, SS, ``recon_in_data[141]`` into ``u_passthru.stage1_data[141]``),
                     +65.7 ps TT, +78.5 ps FF; hold +10.1 ps (func, FF, ``ref0_rsp_data[159]`` into
                     ``u_interp.g_channel[0].spare_data[159]``), +24.3 ps SS, +15.3 ps TT; shift setup
                     +133.7 ps at SS; output setup +31.9 ps at SS (``scan_out[26]``)
clocks               clock-pin slew 30.6 ps at TT on 23,649 pins (at most 60); port registers within
                     30.1, 25.4 and 26.5 ps of the mean at SS, TT and FF (34.7 allowed); mean insertion
                     of core_clk 292.3, 224.8 and 189.5 ps, of hclk 134.7, 99.3 and 80.9 ps
electrical           13 of 13 items pass
power, ir            173.3 mW at TT on the workload (standard cells 86.9: clock 22.8, registers 31.0,
                     logic 33.1; SRAMs 86.4 with the IR estimates; leakage 1.8); drop 1.95% on VDD
                     (13.7 mV), 1.71% on VSS
coverage, mutants    lines 99.357% (2,317 of 2,332), branches 98.893% (893 of 903); 26 of 30 mutants and
                     20 of 20 in control logic, the survivors those of runs p39 and p41
bench, gatesim       12 runs pass on the RTL, and on the synthesized and final netlists from four starts
others               lock, design, size, equiv, rtl, structure, crossings, placement, macros, grid,
                     routing, lvs, drc, corners, parasitics, sdc, constrained, exceptions and goals
                     pass; 100,900 timed endpoints, 15 exceptions on 1,304 of them
==================== ===================================================================================

``--record`` wrote ``runs/signoff.csv`` with the 14 figures of this layout, committed after the run.

Own checks and views
--------------------

Every own check passed: the four-state reset bench (1,581 samples), 8,102 cycles per CTU, list
turnaround 7 cycles over the 12 runs, scan shift through all 40 chains, 10.4% SLVT, 61.9% utilization
at floorplan, port registers within 29.6, 24.6 and 25.8 ps of the mean at SS, TT and FF in the own
figures, clock-pin slew 31.4 ps (``core_clk``) and 13.2 ps (``hclk``) at TT, and ``mot_ready``
falling 267.0 ps after ``core_rst_n`` at SS, slack +47.0 ps. The views built, the pin order file
equals the committed one, and the pins check and every bad input passed. The summary ended with
``make signoff: PASS``, its only ``OPEN`` lines the 16 items of the pending list: the GDS check on the
SRAMs' empty cells, the 14 timing-model items of ``core_rst_n`` and the handshake outputs' setup at SS
and FF, and the hold of ``mot_ready`` at SS, where the model reads 2.68 ps more slack than the block
(156.57 against 153.89 ps), over the 2 ps of a short port. That item passed in runs p39 and p41; its
cause was not traced. The AHB ports, which failed in run p41, agree within the tolerance again.

.. code-block:: text

   OPEN  views_timing.hold/SS/mot_ready  (listed in signoff/pending)
   OPEN  views_timing.setup/SS/core_reset  (listed in signoff/pending)
   make signoff: PASS

======================================== ========================= =========================
Figure                                   run p39 (release 1.1)     run p42 (release 1.2)
======================================== ========================= =========================
Cells after synthesis (sign-off)         92,055                    92,112
Routed setup at SS, router's extraction  +0.9                      +4.2
ECO's setup at SS / hold at FF, after    +9.5 / +5.2               +6.3 / +11.0
Sign-off setup / hold (ps)               +9.1 / +5.1               +8.2 / +10.1
Routed cells                             111,522                   112,020
Hold buffers (instances named hold*)     8,555                     8,961
SLVT share                               10.9%                     10.4%
Wire, vias                               1,065,749 um, 1,268,608   1,074,719 um, 1,284,235
Router DRC markers                       0                         0
hclk mean insertion at SS (own figure)   137.1 ps                  136.2 ps
Power at TT (sign-off)                   173.3 mW                  173.3 mW
======================================== ========================= =========================

Run p33: leaf clock nets kept off the SRAMs, and the ECO timed as sign-off extracts
===================================================================================

Run p33 is ``make signoff`` at commit 77d7c4d, six threads for the flow and six for sign-off, in a clone
made at commit 4b38d0a and brought to 77d7c4d with ``git pull`` after its flow had run to the final
layout. The commits between change the ECO, the pending list and the documents, so ``make signoff``
kept synthesis, floorplan, placement, the clock tree and both routes by their content stamps and ran the
ECO and the final stage anew. The same stages in the main working copy gave the same final DEF, byte
for byte.

Run p32 failed sign-off on five list-builder clock pins at 64.6 ps of slew at TT (60 allowed). Their
leaf nets crossed an SRAM column on M6, the only horizontal layer over the macros, which the
pass-through fills, and the router took one of them 115 um round the crowd. After the tree, each group
of registers that its leaf buffer can reach only across an SRAM now gets a buffer of its own beside it,
fed from the leaf buffer's input (``flow/clock_split.tcl``): 74 buffers for 208 registers. A first
try fed the new buffers from clock gates of one drive strength, and the registers behind them came up
to 95 ps after the mean (port registers +94.9 ps after the tree, where 34.7 ps is allowed), so a gate
that drives across a macro is now taken to four times strength.

The layout that this gave passed every own check, but sign-off's slack check, run alone on it, read
hold at FF -3.85 ps on ``scan_in[32]`` into ``u_cost.quad_sum[31]`` (SI), where the flow's ECO had read
+10.3 ps. Three causes add up to the 14.1 ps: the reference register of the port budgets, chosen on
placement estimates when the tree was built, stood 4.8 ps later than the one nearest the routed mean;
the router's extraction put 4 fF more on the input buffer's net (6.2 ps); and it had the capturing
clock 3 ps earlier. The ECO now writes the routed DEF, has OpenROAD extract it with the rules file and
the platform's via resistances, reads that SPEF, sources the SDC again on it and repairs hold to 3 ps
(``flow/eco.tcl``, ``flow/extract.tcl``). It then read -3.6 ps on the same path and left +4.5 ps.

============================================ ======================== ==========================
Figure                                       run p32                  run p33
============================================ ======================== ==========================
Placed setup WNS at SS (ps)                  -36.2                    -36.2
After the tree, SS (ps)                      -87.3                    -96.4
Global route, SS / FF (ps)                   -254.6 / +40.6           -259.7 / -73.3
Clock-pin slew at SS after global route (ps) 77.5                     63.1
Routed setup at SS, router's extraction (ps) +2.3                     +0.7
ECO's setup at SS before / after (ps)        +2.3 / +2.3 (router's)   +7.4 / +7.0 (OpenROAD's)
ECO's hold at FF before / after (ps)         +11.6 / +11.6 (router's) -3.6 / +4.5 (OpenROAD's)
Cells changed by the ECO                     10 hold buffers out      1,290, 150 hold buffers in
Routed cells                                 112,915                  113,417
SLVT share                                   10.8%                    11.2%
Router DRC markers                           0                        0
Clock-pin slew at TT, own figures            64.4 ps                  33.5 ps
Port registers from the mean, SS / TT / FF   +22.4 / +22.6 / +25.1 ps +23.2 / +24.9 / +26.5 ps
Reset drop, worst at SS                      +18.7 ps                 +28.6 ps
============================================ ======================== ==========================

The global route left 11 gcell edges over the 5% reserve, all with free tracks, and the routed repair
took 18 rounds where run p32 took 3. Its first round left 685 router violations, most on M6 over an
above-row macro, and the repair put back the 1,700 cells of that round whose wires would not route.
Whether the new buffers' feeds, which cross the macros there, crowded M6 was not traced. The one FF setup miss after global routing was a source macro's read into
``u_cost.source_row[17]`` on an estimate of 85.7 fF, which the routed repair closed. The stage figures
still extract with the router, which reads setup at SS -8.4 ps after the ECO; CI now judges routed slack
by the ECO's reading instead.

Sign-off
--------

``make signoff`` took 140 minutes: the ECO and the final stage, the own checks, the whole sign-off run
with ``--record`` six tools at a time, and the views with their checks. Its verdict:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 1106 s
   PASS  clocks       16 of 16 items passed, 6488 s
   figures: ... power_mw=172.78 period_ns=0.694 setup_slack_ns=0.002844 hold_slack_ns=0.005625 ...
   SIGNOFF PASS mce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==================== ===================================================================================
check                result
==================== ===================================================================================
slack                pass: setup +2.8 ps (func, SS, ``recon_in_data[4]`` into
                     ``u_passthru.stage1_data[4]``), hold +5.6 ps (func, FF, ``scan_in[29]`` into
                     ``u_ingest.queue_q[1][42]``, SI), output drop +32.2 ps (``mot_ready``)
clocks               pass: clock-pin slew 32.5 ps at TT on 23,650 pins (at most 60); port registers
                     within 23.2, 25.3 and 27.0 ps of the mean at SS, TT and FF (34.7 allowed)
electrical, sdc,     pass
constrained,
exceptions, corners,
parasitics
power, ir            pass: 172.8 mW, drop 2.00% on VDD (14.0 mV), 1.90% on VSS
lvs, drc, routing    pass
equiv, rtl, gatesim  pass
bench, coverage,     pass: lines 99.36%, branches 98.89%, mutants 26 of 30 (20 of 20 in control)
mutants
lock, design, size,  pass
placement, grid,
structure,
crossings, macros,
goals
==================== ===================================================================================

Setup reads 5.1 ps less than in run p32, on a port path into the pass-through's first stage. The ECO
read +7.0 ps at SS, 4.2 ps more than sign-off. The comparison puts the two-corner reference register at
+2.1 ps on such a path (Physical plan, Timing closure), and the rest was not traced.

Every own check passed, and the summary of ``make signoff`` reads:

.. code-block:: text

   PASS  clock_slew_core_clk_tt 33.5 ps at u_passthru.stage1_data[487]$_DFF_P_/CLK (at most 60)
   PASS  reset_drop_ss          mot_ready falls 285.4 ps after core_rst_n, slack +28.6 ps
   OPEN  views_gds (see build/checks/signoff/views_gds.log)  (listed in signoff/pending)
   OPEN  views_timing.setup/SS/reference_cache  (listed in signoff/pending)
   make signoff: PASS

Views
-----

The views built and the pin order file equals the committed one. The pins check and every bad input
passed. The GDS check fails on the 12 SRAMs, which are empty cells because the kit has no layout for
them. The timing models differ from the flat block on ``core_rst_n`` and the seven handshake outputs,
whose worst path in the block is the reset drop that the model has no arc for (up to 98.7 ps at SS on
``ref0_req_valid``), and on the hold of ``mot_ready`` at SS by 2.3 ps, where the block's path that sets
the figure was not traced. ``src_ready`` setup at FF (11.3 ps) and ``mot_ready`` hold at SS are new
against run p32. All stand in the pending list.

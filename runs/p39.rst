Run p39: make signoff from a clean clone of the repaired design
================================================================

Run p39 is ``make signoff`` at commit dfaf1de in a clone made at that commit with an empty build
folder, six threads for the flow and eight for sign-off. One call ran the flow from the RTL to the
final layout in 12 minutes, then the own checks, the whole ``signoff run signoff/mce.toml --record``
and the views with their checks, 80 minutes in all. The CI run of commit 9de52bc ran beside its
sign-off part.

The flow gave run p37's routed DEF, final DEF and final netlist byte for byte, and the views
(LEF, both Liberty models, netlist) and the timing check's tables are those of run p37's views.

Sign-off
--------

.. code-block:: text

   PASS  slack        39 of 39 items passed, 359 s
   PASS  gatesim      24 of 24 items passed, 2187 s
   PASS  mutants      2 of 2 items passed, 2405 s
   PASS  clocks       16 of 16 items passed, 3537 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=173.27 period_ns=0.694 setup_slack_ns=0.009142 hold_slack_ns=0.00512 ...
   SIGNOFF PASS mce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==================== ===================================================================================
check                result
==================== ===================================================================================
slack                setup +9.1 ps (func, SS, ``mot_valid`` into ``u_ingest.count_q[1]``), +69.0 ps TT,
                     +85.6 ps FF; hold +5.1 ps (func, FF, ``mot_valid`` into ``u_ingest.ready_q``),
                     +24.1 ps SS, +16.6 ps TT; shift setup +281.6 ps at SS; output drop +40.7 ps at SS
                     (``core_rst_n`` to ``mot_ready``)
clocks               clock-pin slew 30.6 ps at TT on 23,649 pins (at most 60); port registers within
                     24.9, 22.4 and 25.0 ps of the mean at SS, TT and FF (34.7 allowed); mean insertion
                     of core_clk 287.6, 222.5 and 188.0 ps
power, ir            173.3 mW at TT on the workload (standard cells 86.9, SRAMs 86.4 with the IR
                     estimates, leakage 1.8); drop 1.96% on VDD (13.7 mV), 1.71% on VSS
coverage, mutants    lines 99.356% (2,313 of 2,328), branches 98.889% (890 of 900); 26 of 30 mutants and
                     20 of 20 in control logic, the survivors those of run p37
bench, gatesim       12 runs pass on the RTL, and on the synthesized and final netlists from four starts
others               lock, design, size, equiv, rtl, structure, crossings, placement, macros, grid,
                     routing, lvs, drc, corners, parasitics, electrical, sdc, constrained, exceptions and
                     goals pass; 100,900 timed endpoints, 15 exceptions on 1,304 of them
==================== ===================================================================================

``--record`` wrote ``runs/signoff.csv`` with the 14 figures of this layout, committed after the run
(commit 360a789).

Own checks and views
--------------------

Every own check passed: the four-state reset bench (1,581 samples), 8,102 cycles per CTU, list
turnaround 7 cycles over the 12 runs, scan shift through all 40 chains, 10.9% SLVT, 61.9% utilization
at floorplan, port registers within 25.8, 22.4 and 24.9 ps of the mean at SS, TT and FF in the own
figures, clock-pin slew 31.0 ps (``core_clk``) and 16.4 ps (``hclk``) at TT, and ``mot_ready`` falling
276.6 ps after ``core_rst_n`` at SS, slack +37.4 ps.

The views built, the pin order file equals the committed one, and the pins check and every bad input
passed, the timing check's among them. The timing check failed on the items of ``core_rst_n`` and of
the handshake outputs' setup, and passed every interface item. The summary's last lines:

.. code-block:: text

   OPEN  views_timing.setup/SS/ref1_req_valid  (listed in signoff/pending)
   OPEN  views_timing.setup/SS/ref1_rsp_ready  (listed in signoff/pending)
   OPEN  views_timing.setup/SS/src_ready  (listed in signoff/pending)
   make signoff: PASS

The 16 ``OPEN`` lines are the GDS check on the SRAMs' empty cells and the 15 timing-model items of
the pending list. Before this run the pending list had 12 rows, of which the four interface rows of
setup at SS and FF and the hold row of ``decoder_motion`` covered every port of those interfaces; now
each row names one port.

=========================== =================== =====================================
item listed                 release 1.0 (p33)   this layout (p39)
=========================== =================== =====================================
``core_rst_n`` SS / FF      332.8 / 211.1 ps    317.5 / 204.6 ps
``dec_valid`` SS / FF       81.5 / 30.0 ps      62.9 / 37.8 ps
``mot_ready`` SS / FF       71.0 / 16.4 ps      52.9 / 13.3 ps
``ref0_req_valid`` SS / FF  98.7 / 41.7 ps      57.2 / 30.9 ps
``ref1_req_valid`` SS / FF  (in the interface)  76.5 / 34.0 ps
``ref0_rsp_ready`` SS / FF  (in the interface)  59.2 / 30.3 ps
``ref1_rsp_ready`` SS / FF  (in the interface)  53.4 / 26.9 ps
``src_ready`` SS / FF       82.7 / 11.3 ps      32.4 ps / agrees (-0.25 ps)
``mot_ready`` hold at SS    2.3 ps              agrees (-0.02 ps)
=========================== =================== =====================================

In release 1.0 the reference cache's four handshake outputs shared one row, whose figures are the
interface's largest (98.7 ps at SS on ``ref0_req_valid``).

Run p35: the release bars on release 1.0
========================================

Run p35 is ``signoff run signoff/mce.toml --release -j 8`` at commit b750e33, the release commit of
1.0, on the layout that the stages of the main working copy hold for that commit. ``make -n signoff``
there named no stage to redo, so by their content stamps every stage's inputs were those of
b750e33. Its final DEF and netlist are byte for byte those of run p34, whose flow ran from a clean
clone of the same commit, and of run p33. A release run compares its figures with the sign-off record
and may not write one, so it ran without ``--record``; the record it compared with is
``runs/signoff.csv`` as run p33 wrote it.

It took 111 minutes, eight tools at a time, beside the flow of run p34 for its first 51 minutes.

.. code-block:: text

   signoff 1.6d: mce (block, asap7)
   PASS  slack        39 of 39 items passed, 700 s
   PASS  mutants      2 of 2 items passed, 3818 s
   PASS  clocks       16 of 16 items passed, 6629 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... power_mw=172.78 period_ns=0.694 setup_slack_ns=0.002844 hold_slack_ns=0.005625 ...
   SIGNOFF PASS mce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report says ``"release": true`` and lists no check that was not run. Against run p33's whole run
it adds one passing check, ``record``: each of the 16 recorded figures was measured again and lies
within the record's tolerance, and none differs. No ``[[fault]]`` and no ``[[extra_bench]]`` is
configured, so the release bars left no check out.

==================== ===================================================================================
check                result
==================== ===================================================================================
slack                setup +2.844 ps (func, SS, ``recon_in_data[4]`` into ``u_passthru.stage1_data[4]``);
                     hold +5.625 ps (func, FF, ``scan_in[29]`` into ``u_ingest.queue_q[1][42]``, SI);
                     ``mot_ready`` falls +32.2 ps inside its bound after ``core_rst_n`` at SS; shift
                     mode setup +206.8 ps at SS
clocks               clock-pin slew 32.495 ps at TT (at most 60) on 23,650 pins; port registers of
                     ``core_clk`` within 23.2, 25.3 and 27.0 ps of the mean at SS, TT and FF (at most
                     34.7), of ``hclk`` within 13.5 ps
power, ir            172.78 mW at TT on the workload; drop 2.003% on VDD (14.0 mV), 1.895% on VSS, at
                     ``output2190`` by the east edge (at most 2.5%)
coverage, mutants    lines 99.355%, branches 98.886%; 26 of 30 mutants caught (86.7%), 20 of 20 in
                     control logic; the four survivors are the ones that the verification notes list
bench, gatesim       9 bench runs and 18 gate-level items pass
lvs, drc, routing    pass; 0 router violations
goals, record        cycles per CTU 8,102 (at most 9,000); die 42,976 um2 (at most 42,976); the 16
                     recorded figures agree
others               lock, design, size, placement, grid, structure, crossings, macros, equiv, rtl,
                     corners, parasitics, electrical, sdc, constrained and exceptions pass
==================== ===================================================================================

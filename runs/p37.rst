Run p37: the layout of the repaired RTL
=======================================

Run p37 is the flow in the main working copy, six threads, on the RTL of commit 9d05fdb, the RTL
freeze of the repair, with the ECO of commit 8aad9b7. The commits between change the bench, the unit
benches and the documents, which no stage reads, so by the content stamps every stage up to the routed
layout is that of 9d05fdb and only the ECO and the final stage ran again for 8aad9b7. The flow took 18
minutes from synthesis to the final layout, and the ECO with the final stage 4 minutes.

The first try of the repaired RTL stopped after global routing: ``overflow.py`` found no overflow line
after the congestion table. The incremental routes after the repair ended with no edge over the
adjusted capacity, and the router then prints only its demand summary (GRT-9012), not GRT-9010. The
script now reads each incremental route on its own (commit 443a62a). Rebuilt from its RTL, release
1.0's global route reads as before: overflow 11, no edge without free tracks.

The routed layout met timing narrowly. With the ECO of release 1.0, which repaired setup only below
zero, the ECO read setup +1.1 ps at SS before and +1.3 ps after, and sign-off's slack check alone read
+1.7 ps. The worst paths ran from ``mot_valid`` (380 ps of input budget) into the ingest's control
registers, whose clocks arrive 21 ps before the mean. The ECO now repairs setup where it reads under
5 ps, with the clock tree and the cells' places kept (commit 8aad9b7). It resized two cells on those
paths and took out nine hold buffers, and sign-off's slack check then read setup +9.1 ps and hold
+5.1 ps.

.. code-block:: text

   before setup_slow 1.1 hold_slow 24.1 setup_fast 85.6 hold_fast 7.3 electrical 0
   hold buffers taken out 9
   cells changed 2, nets routed again 14
   after setup_slow 9.5 hold_slow 24.1 setup_fast 85.6 hold_fast 5.2 electrical 0

   PASS  slack        39 of 39 items passed, 322 s
   figures: period_ns=0.694 setup_slack_ns=0.009142 hold_slack_ns=0.00512

============================================= ========================= =========================
Figure                                        run p33 (release 1.0)     run p37
============================================= ========================= =========================
Cells after synthesis                         92,313                    92,067
Utilization at the frozen core                62.0%                     61.9%
Placed setup WNS at SS (ps)                   -36.2                     -3.2
Global route, SS / FF (ps)                    -259.7 / -73.3            -128.8 / -2.7
Global route overflow (first route / last)    20 / 11, all with tracks  0 / 0
Routed setup at SS, router's extraction (ps)  +0.7                      +0.9
ECO's setup at SS, after (ps)                 +7.0                      +9.5
ECO's hold at FF, after (ps)                  +4.5                      +5.2
Sign-off slack check, setup / hold (ps)       +2.8 / +5.6               +9.1 / +5.1
Routed cells                                  113,417                   111,522
Hold buffers in the final netlist             9,626                     8,556
SLVT share                                    11.2%                     10.9%
Router DRC markers                            0                         0
Clock-pin slew at SS, router's extraction     63.1 ps after global route 38.3 ps routed
============================================= ========================= =========================

The first detailed route left 71 violations after six rounds, which the routed repair's rounds then
cleared, so the route ended with 0 markers. The router names most of its late violations over
``u_source.u_luma0.u_ram`` on M6, as in run p33; that was not traced further.

Beside the slack check, sign-off's bench, coverage and mutant checks ran on the RTL (``signoff run
--only bench,coverage,mutants``) and passed: 12 runs, and 26 of 30 mutants with the four survivors
of release 1.0, now at lines 731, 903 and 747 of ``mce_list.sv`` and in ``u_temporal.result_flag0``.

The views built on this layout (``make views``). The timing-model check failed only the items of
``core_rst_n`` and the handshake outputs, which the pending list names, and every interface item of
the data ports passed. ``setup/FF/src_ready`` (-0.25 ps) and ``hold/SS/mot_ready`` (-0.02 ps), listed
since run p33, agree on this layout. The check's bad input no longer failed, though:

.. code-block:: text

   PASS setup/FF/pass_through              873  153       0   178.63   178.56   -0.50   -3.44  recon_out_data[510] recon_out_valid

Its 3 ps fault on ``recon_out_valid``'s clock-to-output had stayed within the 8 ps that a pin with
over 4 fF is allowed, which this pin now has. The fault is now 10 ps (commit dfaf1de), and the item
fails on it by 10.8 ps. The whole sign-off ran from a clean clone in run p39.

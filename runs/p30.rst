Run p30: CI run of commit daf993e, the ECO that takes out hold padding beyond need
=================================================================================

The whole sign-off of run p29 read setup 2.6 ps short at SS on 14 pass-through inputs
(``recon_in_data[258]`` into ``u_passthru.stage1_data[258]``, 14 ends, -14.1 ps in all). Each of
those paths carried a row of up to eight hold buffers that the repair after global routing had put
in while the global-route estimate placed the first stage's clock up to 60 ps late; routed and
extracted, the same path held 45.8 ps of hold at FF and 146.7 ps at SS in sign-off's own timing.

Commit daf993e has the ECO stage take such buffers out: on paths under 10 ps of setup slack at SS,
the hold buffers in the row right before the endpoint go, nearest first, while each corner keeps
15 ps of hold, by the buffers' own delays on the routed layout; their nets are routed again.

The ECO was first run on a copy of run p29's build: 203 hold buffers out, 202 nets routed again, the
flow's setup at SS from -19.5 ps (before the ECO; p29's own ECO had reached -0.0 ps by sizing) to
+10.0 ps, hold unchanged at +16.1 ps SS and +6.4 ps FF, 0 router violations, and the final netlist
proved equal to the RTL. ``signoff run signoff/mce.toml --only slack,electrical`` on that layout:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1045 s
   PASS  slack        39 of 39 items passed, 1047 s
   figures: period_ns=0.694 setup_slack_ns=0.00824 hold_slack_ns=0.001728

The CI run of commit daf993e on a clean clone with an empty home folder, six threads, then passed
all 21 steps in 48 minutes and gave the same final netlist as that copy, byte for byte. On the clone,
``signoff run signoff/mce.toml --only slack,electrical --record`` passed both checks again (setup
+8.24 ps, hold +1.73 ps) and renewed their figures in ``runs/signoff.csv``, which the whole run of
p29 had written; sign-off writes that file, and it is committed as written.

============================== ==================
Figure (routed, extracted)     run p30
============================== ==================
Cells                          114,574
SLVT share                     16.0%
Utilization                    67.2%
Setup WNS at SS / FF (ps)      +10.0 / +135.6
Setup TNS at SS (ps)           0
Hold WNS at SS / FF (ps)       +16.1 / +6.4
Router DRC markers             0
============================== ==================

Everything before the ECO is run p29's. The clock figures are those of the placement estimate on the
final layout: core_clk flops at 307.9 to 340.2 ps at SS, the port registers within +12.9 ps of the
mean at SS, +15.5 ps at TT and +19.2 ps at FF; with the flow's extraction, +17.0 ps at SS
(``u_passthru.stage1_data[409]``). Every chain shifts its patterns back on the final netlist and SLVT
is 16.0% of 114,574 cells.

No whole sign-off run was made on this layout: the whole run takes over two hours, and the one of
run p29 was still running. Its checks other than slack and electrical judge a layout that differs
from this one by the 203 buffers and the 202 nets routed again.

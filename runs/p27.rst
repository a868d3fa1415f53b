Run p27: CI run of commit 45b1d82 on a clean clone
==================================================

The CI run of commit 45b1d82 (the RTL with the OR-form port gates and the packed mirror-flag copies,
the flow of run p26) on a clean clone with an empty home folder, six threads: 21 steps passed, 0
failed, 47 minutes. ``signoff run signoff/mce.toml --only rtl`` then ran on its layout.

Layout
------

============================== ================== ================== ==================
Figure                         placed             after the tree     routed, extracted
============================== ================== ================== ==================
Cells                          101,135            106,320            113,707
SLVT share                     12.4%              8.7%               10.4%
Utilization                    63.5%              65.6%              67.1%
Setup WNS at SS / FF (ps)      -31.9 / +108.5     +0.7 / +136.7      +0.8 / +120.4
Setup TNS at SS (ps)           -163.9             0                  0
Hold WNS at SS / FF (ps)       -7.3 / -9.6        +18.8 / +9.6       +19.8 / +6.5
============================== ================== ================== ==================

Synthesis gives 92,109 cells. Global routing left 4 edges over the reserve (33 at the first route),
none without a free track; the router left 0 violations; the ECO found nothing to mend. core_clk
reaches its registers at 314.4 to 342.6 ps after the tree and 307.5 to 354.3 ps routed (mean
320.3 ps); the latest port registers are again the pass-through's first stage, up to +34.0 ps
(``u_passthru.stage1_data[435]``), with 51.8 ps of clock-pin slew at SS; hclk 148.5 to 170.7 ps.

Own checks: every chain shifts its pattern on the final netlist, SLVT 10.4% of 113,707 cells, the
placed and final netlists are proved equal to the RTL, bench 9 of 9, coverage and mutants pass
(the mutant step took 500 s).

RTL comparison
--------------

.. code-block:: text

   FAIL  rtl          7 of 8 items passed, 1270 s
           fail pending/*: nothing fails under the pending row mce:rtl: remove the row
           note: not a full proof: 242 of 72774 compare points rest on 20000 random cycles
                 (u_interp.g_column[0].u_column.v2_value[10], ... and 239 more)

Every register now has the RTL's next state, the 2,048 tap-window flops included: with the mirror
flag's copies in a packed array, the check reads each column's window as depending on its own copy.
The item that fails is the pending row itself, which then went (commit fc7780a).

Runs p17 and p18: placement of the RTL after the timing and flop work
=====================================================================

Both runs took a clean copy of their commit through synthesis, floorplan, scan insertion and placement
with the project's Makefile on four threads. p17 is commit db05226, after the decision writer's keep
decision and the cost loop's read-ahead. p18 is commit 7ff4279, which only adds the registered rate
terms of the cost lanes (the rate path from LAMBDA had missed by 67 ps in p17).

============================ ========== ==========
Figure                       p17        p18
============================ ========== ==========
Cells after synthesis        93,902     93,942
Cells after placement        105,212    105,486
SLVT after placement         8.0%       7.5%
Utilization, floorplan       61.8%      61.9%
Setup WNS at SS (ps)         -66.9      -105.3
Setup TNS at SS (ns)         -5.69      -9.47
Setup WNS at FF (ps)         +103.5     +90.8
Longest core_clk scan chain  615        616
============================ ========== ==========

The rate path left the worst list in p18, as intended, but the worst slack moved to the row sums of the
cost lanes, where the predicted pixels come down from the columns: ``u_cost.pair_sum[34]`` at -105.3 ps,
``u_cost.quad_sum[7]`` at -84.6 and ``u_cost.folded[71]`` at -75.3, then ``u_ingest.macroblock_q`` at
-74.9, a list-store address at -69.1 and ``u_decide.final32_kept`` at -68.9. In p17 the same row sums
stood at -65.2. The two runs differ in 40 gates and their worst paths by about 40 ps, so the figure moves
with the placement more than with these changes. The row sums need the predicted pixels registered at the
cost lanes before the first difference, or the cost lanes placed closer under the columns.

The floorplan check fails only on the scan chains in both runs (core_clk chains of 615 and 616 flops,
over 600). Nothing after placement was run on these commits.

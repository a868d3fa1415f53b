Run p16: CI on a clean clone
============================

``.ci/run`` ran on commit f61dd64 in a fresh clone under /tmp, with an empty HOME, build/ as a plain
folder and six threads. It took 26 min 37 s and ended with exit 1: 11 steps passed and 3 failed. The
RTL is that of f61dd64, newer than the RTL of runs p9 to p15.

=================== ======= ===============================================================
Step                Time    Result
=================== ======= ===============================================================
lock, design        1 s     passed (lock not applicable in a clone)
bench, mutants      543 s   passed
synthesis           31 s    passed
floorplan           31 s    passed
place               79 s    passed
early sign-off      452 s   passed
floorplan check     31 s    failed: scan_chains, 39 core_clk chains of up to 616 flops
floorplan bad input 28 s    passed (fails on exactly the four planted faults)
equivalence         57 s    passed, EQUIVALENT, placed netlist against the RTL
clock tree          194 s   passed
global route        149 s   passed, 6 overflowing edges after the repair
detailed route      1 s     failed: refused while the global route overflows
final, routed check 0 s     not run, since the route failed (the script prints "passed")
=================== ======= ===============================================================

The scan chains hold 24,011 core_clk flops, so each of the 39 chains takes 616, over the 600 allowed.
That comes from the RTL's flop count. It was not listed in signoff/pending when the run started and
is listed now.

The global route ended with 33 overflowing edges (M2 6, M4 7, M6 20) and, after the repair, with 6,
each one track short: four on M6 over the SRAMs (x = 124, 194, 210 and 240 um), one at the top of the
above-row store and one at the south-east corner. The p15 settings left none on the older RTL. It is
listed as flow.route now.

=================================== ============
Figure (p16, RTL of f61dd64)        Value
=================================== ============
Cells after placement               105,486
Setup WNS / TNS at SS, placed       -105.3 ps / -9.5 ns
Setup WNS / TNS at SS, tree         -22.2 ps / -1.3 ns
Hold WNS SS / FF, tree              12.7 / 8.1 ps
core_clk latency, tree              452.7 to 504.2 ps
Tree skew (builder)                 29.6 ps
SRAMs from the mean, tree           -28.1 to -16.9 ps
Clock-pin slew at SS, tree          43.7 ps
Port registers from the mean, tree  +23.4 ps
Setup WNS / TNS at SS, global route -131.9 ps / -2.4 ns
Hold WNS SS / FF, global route      -2.4 / -20.1 ps
Global route overflow               6
=================================== ============

The AHB read path that set setup in every earlier run is gone with this RTL. At global route the
estimate again priced the clock high (499 to 574 ps, 118.5 ps of slew at ``u_cost.pair_sum[35]``),
as in p15, where extraction gave 196 to 239 ps. Detailed routing, the routed repair and the DRC count
were not reached in this run.

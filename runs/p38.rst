Run p38: make signoff from a clean clone, stopped before sign-off
=================================================================

Run p38 is ``make signoff`` at commit 8aad9b7 in a clone made at that commit with an empty build
folder, six threads for the flow. It was stopped during the sign-off run, because the views check of
run p37 on the same layout had shown that the timing-model check's bad input no longer failed (see
run p39), so the summary of this run could not have passed.

Before it was stopped, the flow had given the final DEF and the final netlist of run p37 byte for
byte, and every own check of the RTL and of the layout had passed: the four-state reset bench (1,581
samples), 8,102 cycles per CTU, list turnaround 7 cycles over the 12 runs, scan shift through all 40
chains, 10.9% SLVT, 61.9% utilization at floorplan, port registers within 25.8, 22.4 and 24.9 ps of
the mean at SS, TT and FF, clock-pin slew 31.0 ps at TT, and ``mot_ready`` falling 276.6 ps after
``core_rst_n`` at SS (slack +37.4 ps). No sign-off check finished.

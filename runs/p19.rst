Run p19: scan chains within 600 flops, global route without overflow, first clean detailed route
===============================================================================================

The run took commit 8e171a2 (RTL of the freeze, see below) through the whole flow in ``build/f2`` with
the project's Makefile, four threads up to global routing and six from detailed routing on. The global
route of commit d0bec86 and the stage report of 1bf408e plus the SPEF fix were used where noted.

Scan chains
-----------

Each horizontal filter of a column now registers its sum as two carry-save terms instead of four, which
takes 960 flops out of the 16 columns and leaves the function as it was (the column unit bench and the
nine bench runs pass). Synthesis gives 93,594 cells and 23,646 flops.

============================ ========== ==========
Figure                       p18        p19
============================ ========== ==========
Cells after synthesis        93,942     93,594
Cells after placement        105,486    105,073
Utilization, floorplan       61.9%      62.0%
core_clk chain flops         23,995     23,051
Longest core_clk chain       616        592
hclk chain                   581        581
Setup WNS at SS, placed (ps) -105.3     -74.7
============================ ========== ==========

The placed design still misses by 74.7 ps at SS. The worst ends are the cost lanes' fold
(``u_cost.folded[71]``, -74.7 ps), the rate table, and the vertical filter's sum in every column
(``v2_value[16]`` at -50 to -65 ps). After the clock tree and its repair the same design meets setup at
SS by 3.2 ps and hold by 19.0 ps at SS and 9.8 ps at FF.

Global route
------------

With 10% of the tracks kept back on M3, M5 and M7 and 5% on M2, M4 and M6, the route left one vertical
edge at the pin wall of the list store, one track over with free tracks. With 5% on every layer the
first route had 13 overflowing edges (M2 1, M4 3, M6 9) and the route after the repair none. The
pass-through held 50.9% of its wire on M6 and used 69.4% of the 1,331 M6 tracks over the macro band.

At global route the timing estimate read -176.2 ps at SS, on the pass-through's second stage and the
write data of the above-row store, with core_clk at 328.7 to 400.8 ps.

Detailed route
--------------

The router ended with 0 violations after five optimization passes, and the repair on the routed layout
kept it at 0. Timing on the routed layout, extracted and read back as SPEF:

=================================== ==========
Routed p19 database                 value
=================================== ==========
Setup WNS at SS / FF (ps)           +14.0 / +109.4
Hold WNS at SS / FF (ps)            +17.4 / +7.3
core_clk latency at SS (ps)         289.8 to 350.9
Clock-pin slew at SS (ps)           55.5
Pins over the slew limit            28 (up to 437.5 ps against 320)
Router DRC markers                  0
=================================== ==========

The stage report had timed the routed database without its extracted wires until this run: the
extraction reaches the timer only through a SPEF. Read that way the same database gave +7.3 ps of setup
and -36.0 ps of hold at SS, on the scan inputs of neighbouring flops, and core_clk at 164.0 to 226.4 ps.
The routed figures of run p15 came from the same report and are not extraction results either.

The slew misses are long nets driven by repair buffers. The ECO stage, run on this database, repaired
them with 30 resized cells and 32 buffers and added 363 hold buffers for its margin of 5 ps.

Open
----

This run's clock gates from synthesis still had their test enable tied low, which the scan shift
simulation found (every chain came back unknown). They now take scan_en after the floorplan (commit
2deafa1), which needs a new layout; the CI run of the following commit is the layout of record.

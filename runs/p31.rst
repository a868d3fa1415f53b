Run p31: global-route estimates from the extraction rules, clock trunks on M6 and M7
====================================================================================

Run p31 is the flow of commit 09f44f7, six threads, on the netlist of the RTL freeze.

The repair after global routing had padded hold on clocks that the global-route estimate put up to
60 ps late (run p29). We compared the estimate with extraction net by net on the clock tree of run
p28. Two causes stood out. The estimate took each layer's resistance and capacitance from the
platform's table, a fit made on other designs, where extraction uses the platform's rules; and
global routing put 60% of the trunk nets' wire on M4 and M5, where the router put 99% of it on M6 and
M7 (``clknet_1_0__f_core_clk``: 108.9 of 109.3 um). On the same routes, reading the rules after the
table brought core_clk's mean latency at SS from 361 to 330 ps, and routing the trunks on M6 and M7
to 326 ps, against 319 ps extracted.

Commit 09f44f7 makes both changes for every stage and fixes the outline at the frozen figures.

====================================== ============================ ============================
core_clk latency at SS (ps)            global-route estimate         extracted, routed
====================================== ============================ ============================
run p28 (table values, M4 to M7)       339 to 403, mean 361          305 to 354, mean 319
run p31 (rules, trunks on M6 and M7)   306 to 353, mean 323          314 to 361, mean 326
====================================== ============================ ============================

The hold-trimming ECO took out 6 buffers, where it took out 203 in run p29.

=================================== ============ ============
Figure                              run p30      run p31
=================================== ============ ============
Placed setup WNS at SS (ps)         +19.5        -147.0
Routed setup WNS at SS / FF (ps)    +10.0 / +135.6 +1.3 / +63.0
Routed hold WNS at SS / FF (ps)     +16.1 / +6.4 +17.7 / +11.1
Hold buffers taken out by the ECO   203          6
Routed cells                        114,574      113,199
Router DRC markers                  0            0
=================================== ============ ============

The placed figure is not comparable with earlier runs. The rules now set the placement estimate of
signal wires too, and with them the pass-through's second stage read 147 ps short before the tree,
where the platform's wire values had read it as met.

``signoff run signoff/mce.toml --only slack,electrical`` passed both checks: setup +8.47 ps and hold
+3.50 ps over every mode and corner. The layout figures, with the drop of the handshake outputs timed
through the port gates' reset arcs for the first time, found ``dec_valid`` falling 482 ps after
``core_rst_n`` at SS, 68 ps past its bound of 414 ps. Run p32 times that path in the flow.

Run p32: the reset drop timed, and make signoff from a clean clone
==================================================================

Run p32 is ``make signoff`` on a clean clone of commit db9922d, six threads for the flow and six for
sign-off. The commit keeps the timer's preset and clear arcs in the SDC, so that the drop of the
handshake outputs through the port gates' reset arcs is timed against the bound on ``core_rst_n`` less
each output's budget. Without them, run p31 let ``dec_valid`` fall 482 ps after the pin at SS, where
414 ps is allowed. That path ran from the pin's buffer through three repair buffers to the dec_ gate
at the east edge (232 ps) and through the flop's reset arc (117 ps), and no repair had seen it. Synthesis also reads the SDC, so the netlist changed
(92,325 cells against 92,109), and sign-off's equivalence check proves it equal to the RTL.

============================== ============ ============
Figure                         run p31      run p32
============================== ============ ============
Placed setup WNS at SS (ps)    -147.0       -36.2
After the tree, SS (ps)        -90.0        -87.3
Global route, SS (ps)          -149.4       -254.6
Routed setup SS / FF (ps)      +1.3 / +63.0 +2.3 / +66.9
Routed hold SS / FF (ps)       +17.7 / +11.1 +23.8 / +11.6
Hold buffers out in the ECO    6            10
Routed cells                   113,199      112,915
SLVT share                     11.2%        10.8%
Router DRC markers             0            0
Reset drop, worst at SS        -68.1 ps     +18.7 ps
============================== ============ ============

The global route's figure is the flow's estimate after its repair, and the routed repair closed it in
three rounds (extracted setup -169.0, -2.6, +3.2 ps). The worst ends after global routing are the list
builder's paths to its above-row macros, which stand in two macro columns apart (Floorplan, Bands).
The clock estimate after global routing agreed with extraction: core_clk 306.7 to 361.1 ps, mean
322.0, against 305.8 to 356.9 ps, mean 320.1, at SS.

The flow took 39 minutes in a worktree of the same inputs and gave the same global route and netlist,
byte for byte, as the clean clone.

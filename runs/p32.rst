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

Sign-off
--------

``make signoff`` took 183 minutes: the flow, the own checks (three minutes) and the whole sign-off run
with ``--record``, six tools at a time (140 minutes). Its verdict:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 8380 s
           fail slew/func/TT: 64.578 ps (at most 60), u_list.slot_body[92]$_DFFE_PP_/CLK; 5 of 23650 pins over
           fail slew/shift/TT: 64.578 ps (at most 60), u_list.slot_body[92]$_DFFE_PP_/CLK; 5 of 23650 pins over
   figures: ... power_mw=171.87 period_ns=0.694 setup_slack_ns=0.007866 hold_slack_ns=0.006443 ...
   SIGNOFF FAIL mce (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

==================== ===================================================================================
check                result
==================== ===================================================================================
slack                pass: setup +7.9 ps (func, SS), hold +6.4 ps (func, FF), 39 of 39 items
clocks               fail: clock-pin slew 64.6 ps at TT on 5 of 23,650 pins (at most 60); port
                     registers within 21.3 ps of the mean at SS (34.7 allowed)
electrical, sdc,     pass
constrained,
exceptions, corners,
parasitics
power, ir            pass: 171.9 mW, drop 1.95% (13.6 mV)
lvs, drc, routing    pass
equiv, rtl, gatesim  pass
bench, coverage,     pass: 9 runs, lines 99.35%, branches 98.89%, mutants 26 of 30 (20 of 20 in control)
mutants
lock, design, size,  pass
placement, grid,
structure,
crossings, macros,
goals
==================== ===================================================================================

The five pins are flops of the list builder behind two inferred clock gates. Three slot_body flops stand
across an SRAM column from their gated leaf buffer, whose net has 115 um of wire for sinks 25 um apart,
and read 70.0 ps at SS in the flow. The clock tree was built for 40 ps and read 41.5 ps at most on
placement estimates. On the global routes the list builder's pins read 77.5 ps, so the long branch came
with the route around the SRAM, and no step after the tree repairs clock-pin slew. We tried an ECO that gives such pins a leaf buffer of their own beside them
(one for 3 pins and one for 4, 55 ps at SS as the bound). It cut the slew, but the new stage made the
clock of ``u_list.list_body[156]`` late enough for setup to read -4.8 ps at SS, so the ECO stage
dropped its result and was taken back. The miss stands in the pending list.

Every own check passed on the layout. The layout figures were later run again with the clock-pin slew
added (64.4 ps at TT, against sign-off's 64.6 ps), and the summary of ``make signoff`` was made again
from this run's logs with the commit's pending list (``scripts/signoff/run.sh --logs``):

.. code-block:: text

   OPEN   clock_slew_core_clk_tt 64.4 ps at u_list.slot_body[92]$_DFFE_PP_/CLK (at most 60)  (listed in signoff/pending)
   PASS  reset_drop_ss          mot_ready falls 295.3 ps after core_rst_n, slack +18.7 ps
   OPEN  views_gds (see build/checks/signoff/views_gds.log)  (listed in signoff/pending)
   OPEN  views_timing.setup/SS/reference_cache  (listed in signoff/pending)
   make signoff: FAIL

It still fails, since the sign-off command's verdict was FAIL: the pending list did not hold the slew
miss when that run started. By sign-off's rules, a failure that the pending list holds gives SIGNOFF OPEN.

Views
-----

``make views`` and the checks of the views ran on the same layout in a clone of commit dc2c371 with the
flow's stages taken over from this run (the stage inputs are unchanged since db9922d). The views built
in 9 minutes, and the pin order file written from the layout equals the committed one. The pins check
and every bad input passed. The GDS check fails on the 12 SRAMs, which are empty cells because the kit
has no layout for them. The timing models agree with the flat block within the tolerances on every
port that a clock launches or captures, and differ on ``core_rst_n`` and the seven handshake outputs,
whose worst path in the block is the reset drop that the model has no arc for (up to 54.0 ps at SS on
``ref1_req_valid``). Both stand in the pending list.

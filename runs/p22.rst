Run p22: whole sign-off of the CI layout of 1ac259c, stopped before the timing audit ended
=========================================================================================

The layout is the CI run p22 of commit 1ac259c on a clean clone (the layout of run p20, with the scan
output buffers named without brackets). ``signoff run signoff/mce.toml --out build/signoff/full -j 8``
ran on it with the sign-off settings of commit 6f551a3. It was stopped after 85 minutes, once every
check but sdc, constrained, exceptions and clocks had reported, since the RTL and the power grid had
changed by then (see below). Fifty-seven minutes after it started, the timing audit of the routed layout had
written its second pass over the ports for 549 of the 1,962 ports.

Lines from the report, trimmed:

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        13 of 13 items passed
   PASS  equiv        6 of 6 items passed
   OPEN  crossings    4 of 6 items passed
           fail reset/core_rst_n: core_rst_n reaches u_interp.u_column_clock_gate.u_icg.ENA, which is
                no flip-flop, core_rst_n to u_ahb.pending_q: stage 1 of 2 (u_ahb.pending_q) must feed
                one flip-flop of its own clock and nothing else ...
           fail other/core_rst_n: core_rst_n: matches no crossing that an earlier entry has not taken
   PASS  coverage     3 of 3 items passed
   FAIL  parasitics   3 of 4 items passed
           fail pending/*: nothing fails under the pending row mce:parasitics: remove the row
   PASS  electrical   13 of 13 items passed
   PASS  slack        39 of 39 items passed
   PASS  corners      11 of 11 items passed
   PASS  macros       15 of 15 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  power        4 of 5 items passed
           fail pending/*: nothing fails under the pending row mce:power: remove the row
   OPEN  rtl          6 of 7 items passed
           fail random: 886 differences from the RTL in 64 random runs of 20000 cycles:
                u_interp.g_column[0].u_column.h1_terms[0] in cycle 0, ...
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 6.0377 % (at most 2.5), 42.3 mV at u_passthru.stage2_data[357]$_DFF_P_ (258.471, 7.83)
           fail drop/VSS: 5.7531 % (at most 2.5), 40.3 mV at u_passthru._2006_ (258.714, 7.56)
   PASS  routing      6 of 6 items passed
   FAIL  drc          3 of 4 items passed
           fail pending/*: nothing fails under the pending row mce:drc: remove the row
           note: the deck ran on 92 of the die's 459 windows; --seed draws others
           note: 47841 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  gatesim      18 of 18 items passed
   PASS  mutants      2 of 2 items passed

What follows from them:

- Slack passes in both modes at SS, TT and FF, structure passes, and the parasitics, power and drc
  checks fail only on their pending rows: the extraction now covers every loaded net, and the DRC
  markers (47,841 in 92 windows, mostly via enclosure under the wide straps and rules inside the kit's
  scan flop, tie and clock-gate cells) all lie in rules that the stock blocks break too. Those rows
  were taken out of the pending list.
- The core reset is the one crossing fault. Commit 5a6126e makes the core logic take the reset
  through a two-flop synchronizer that asserts on the clock, and gives the stream handshake outputs
  their own gate that drops with the pin (one per interface since commit c835f11). The shift-mode
  entry for core_rst_n matched nothing, since the shift constraints hold the pin high, and was removed.
- rtl: with the tap windows listed under [[retimed]], the random runs saw the 928 carry-save flops
  that they feed differ from the RTL in the first cycle. Commit ab41384 widens the window in a
  function rather than through a wire, which the checker had named the window's flops after, and
  drops the [[retimed]] entry. On the layout of that commit (run p24) the check matches the 2,048
  flops by name and still finds their next states different, although in the synthesized netlist
  each depends on the same three registers as in the RTL: the two ``head_data`` bits between which
  the mirror selects and ``head_mirror`` (traced for bits 0, 1 and 8 of column 0). The cause is not found; the item stays open.
- ir: the drop is spread over the whole die (10 to 20 mV at most places, 30 to 42 mV along the
  south edge and between the SRAMs) at 132 mW of instance power. Commit 339e5aa makes the grid denser
  (M5 straps 0.216 um every 5.4 um, M7 to M9 every 10.8 um). Our own estimate on this layout, with the
  same instance power (``scripts/layout/grid_estimate.tcl``), read 5.85% for the old grid and 1.81%
  for the new one.

Run p20: first whole sign-off, on the CI layout of 939a5aa
==========================================================

The layout is the CI run of commit 939a5aa (RTL of the freeze, 8e171a2) on a clean clone with an empty
home folder, on six threads: 20 steps passed, none failed, in 37 minutes. The same commit on four threads
in ``build/f3`` gave the same layout, down to the GDS. The whole ``signoff run signoff/mce.toml`` then
ran on it with ``-j 4``.

Layout
------

============================== ================== ================== ==================
Figure                         placed             after the tree     routed, extracted
============================== ================== ================== ==================
Cells                          103,513            111,705 (grt)      111,537
SLVT share                     12.4%              8.9% (grt)         15.3%
Utilization                    63.8%              65.8% (grt)        65.9%
Setup WNS at SS / FF (ps)      -59.8 / +104.6     +11.0 / +135.9     +6.1 / +84.0
Hold WNS at SS / FF (ps)       -7.1 / -9.5        +17.9 / +10.0      +20.6 / +7.8
============================== ================== ================== ==================

Global routing ended with 5 edges over the 5% reserve, all with free tracks (first route 12), so the
detailed route started; the router ended with 0 violations, and the repair on the routed layout ended
with no pin over a limit (with a fifth of each limit kept in hand). The ECO stage found nothing to
repair (``no miss, layout unchanged``). core_clk reaches its registers at 283.7 to 336.1 ps at SS, the
SRAMs at -21.3 to +8.9 ps from the registers' mean, with up to 60.6 ps of clock-pin slew at SS.

The CI run's own checks on the final layout: every one of the 40 chains shifts its patterns back (38
of 592 flops, one of 555, the hclk chain 581), the final netlist is proved equal to the RTL in 57 s,
the four-state reset bench sees no unknown control output, and the bench gives 8,102 cycles per CTU
and a worst list turnaround of 7 cycles.

Sign-off
--------

Lines from the report (``build/signoff/full``), trimmed:

.. code-block:: text

   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   OPEN  structure    4 of 6 items passed
           fail unread_input: 203 unread inputs not listed under [[allow]] ...: ahb_htrans[0], mot_data[100], ...
           fail drivers: 1 nets with drivers that can fight ...: scan_out[0]
   PASS  lvs          (the row in pending was left over)
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins
   PASS  equiv        (the row in pending was left over)
   OPEN  crossings    3 of 6 items passed
           fail unlisted/func: u_passthru.stage1_data[131] (core_clk) to scan_out[39] (hclk)
           fail reset/core_rst_n: core_rst_n reaches u_interp.u_column_clock_gate.u_icg.ENA, which is no
                flip-flop, core_rst_n to u_ahb.pending_q: stage 1 of 2 ...
           fail qualified/*config_hold_q*: scan_out[0] takes u_ahb.config_hold_q with no select ...
   PASS  coverage     3 of 3 items passed
   OPEN  parasitics   0 of 3 items passed
           fail SS: 76 of 120167 loaded nets have no or partial parasitics: scan_out[0]_net, ...
   PASS  electrical   (the row in pending was left over)
   OPEN  slack        39 of 45 items passed
           fail setup/shift/SS: -2.9218 ns, core_rst_n to u_ahb.u_core_reset_to_hclk.meta_q$_DFF_P_/D
           fail removal/shift/SS: -0.014697 ns, core_rst_n to u_core_reset.release_q[0]$_DFF_PN0_/RESETN
   PASS  corners      11 of 11 items passed
   PASS  bench        13 of 13 items passed
   PASS  macros, grid, placement, antenna (the rows in pending were left over)

Functional mode meets setup and hold at SS, TT and FF in sign-off's own timing. What failed, and what
follows:

- Unread inputs: the engine never reads ``ahb_htrans[0]``, bits 70 to 127 of a motion word and bytes 23
  to 31 of a reference response, all by the interface. They are listed under ``[[allow]]`` with that
  reason.
- Net name on scan_out[39]: all scan outputs came from synthesis tied to one net named ``scan_out[0]``.
  The stitching gave each port a net of its own, except the last, which kept that name. Read from the
  DEF, it put two drivers on scan_out[0], and the crossing check saw chain 0's last flop reach the hclk
  port and the hclk chain reach scan_out[0]. The stitching now renames that net (commit c8bc92b); the
  CI layout of that commit was not yet through sign-off when this record was written.
- Reset crossing: core_rst_n clears the two flops of the core's reset synchronizer at once, and their
  output feeds the synchronous resets of the core's registers and the ready gating, so the reset's
  assertion reaches the D inputs of 2,101 core_clk registers and the enable of the column clock gate
  without a synchronizer. The release is synchronous. Closing this takes an internal reset that also
  asserts on the clock, keeping the asynchronous drop only at the ready ports. That is an RTL change
  after the freeze, and it was not made.
- Shift mode timed core_rst_n as a core_clk input with 3 ns of input delay into the hclk side's reset
  synchronizer under the one-period crossing bound. The tester holds it high while it shifts, so the
  shift constraints now hold it at 1.
- Parasitics: the 40 scan output nets and 36 more nets at the ports show a node that the extraction
  leaves without a resistor, on the M5 pin-access stub at the die edge (for scan_out[10]_net, node
  ``*2004:19`` of 2.2 aF in the SS SPEF). The port itself is on the resistor network. Not changed.

Later in the same run:

.. code-block:: text

   OPEN  power / ir   error run: the parasitics do not fit the layout (net scan_out\[4\]_scan_buffer not found)
   OPEN  rtl          5 of 6 items passed
           fail registers: 2048 of 23660 registers' next states differ from the RTL:
                u_interp.g_column[0].u_column.w_taps[0], ...
   PASS  routing      (the row in pending was left over)
   ERROR sdc, exceptions, constrained, clocks
           error run: openroad had not finished after 60 minutes
   PASS  gatesim      (the row in pending was left over)

- The bracketed names of the scan output buffers stopped the power and drop analysis. The stitching now
  names new nets and buffers without brackets (commit 1ac259c), which left the layout unchanged in CI.
- The rtl check pairs registers by name and found the columns' tap windows (16 x 128 bits) with other
  next states, while the equivalence checker proves the final netlist equal to the RTL at its outputs
  in every CI run. They are listed as retimed, with that reason.
- The timing audit behind four checks ran over its time-out at this size; the configuration now gives
  every tool three times as long.
- The DRC deck was still running at 31 of 92 windows when the project's files were last updated, with
  25,930 items so far, most of them via enclosure rules (V5.M6.AUX.2 9,514, V4.M5.AUX.2 2,466,
  V7.M8.AUX.2 1,783) and spacing on M4 and M5, and some inside the standard cells (LIG.S.4-5,
  GATE.S.1). None of them was looked at in the layout yet.

After the run, a run of the sdc, constrained, exceptions and slack checks on the same layout with the
new shift constraints passed slack in both modes at every corner, and a run of structure and crossings
on the layout of commit 0d49189 (CI run p21) passed structure and failed crossings only on the core
reset.

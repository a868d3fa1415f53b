Run p2: first placement of the full RTL
=======================================

The full RTL (commit 667befc, with the working tree's edits of ``mce_cost.sv`` and ``mce_interp.sv``;
synthesis stamp a027e00d08856914) went through synthesis, floorplan and placement at SS and FF with scan
flops, clock gates, 5% OCV and 21 ps of setup uncertainty. Timing is read after detailed placement with
placement parasitics and ideal clocks, so no tree, no timing repair and no hold repair have run yet.
Run p1, on the RTL of commit 1b40d6c, went the same way and is in ``runs.csv`` for comparison.

Figures
-------

=========================== ============ ============
Figure                      p1           p2
=========================== ============ ============
Cells after synthesis       109,239      110,301
Registers after synthesis   24,260       about 26,400
Cells after placement       121,232      122,917
SLVT cells after placement  16.8%        12.0%
Cell area (um2)             18,854       19,587
Die (um)                    263.5 x 164.7 266.9 x 166.9
Utilization after placement 64.0%        64.0%
Setup WNS, SS (ps)          -381.8       -350.4
Setup TNS, SS (ps)          -178,292     -77,752
Hold WNS (ps)               -9.1         -8.4
=========================== ============ ============

Cells by unit after synthesis (p2): interpolation columns 63,552, interpolation control 7,834, list
builder 21,497, decision writer 5,531, register slave 3,374, cost lanes 2,628, pass-through 2,052,
motion ingest 2,294, scheduler 948, source buffer 532. The total is 41% over the planned 78,000 and at
the size that the sign-off machine is said to hold.

SLVT is barred in synthesis. The share above comes from the flow's repair at the floorplan, which swaps
threshold flavours on failing paths.

Failing paths (p1, by unit)
---------------------------

======================= ========= ======== ==========================================================
Unit                    Endpoints WNS (ps) Worst path
======================= ========= ======== ==========================================================
Cost lanes              182       -381.8   ``u_cost.pair_sum[1][2]`` to ``u_cost.row_cost[13]``
Register slave          1         -354.1   ``ahb_hresetn`` to ``u_ahb.u_ahb_reset_to_core.meta_q``
Decision writer         194       -332.5   ``u_decide.cu_residual[0]`` to ``u_decide.final32_kept``
List builder            911       -305.1   ``u_list.u_build.combined4[2]`` to ``u_list.u_build.first5[14]``
Interpolation columns   1,353     -213.5   ``u_interp.head_phase[1][3][1]`` to ``g_column[3].u_column.h1_terms[53]``
Interpolation control   347       -103.1   ``u_interp.req_y[26]``
Motion ingest           12        -50.1    SRAM ``u_ingest.u_motion1.u_ram`` read to ``mot_rd_data_q``
Ports                   3         -27.6    ``core_rst_n`` to ``mot_ready`` and ``src_ready``
======================= ========= ======== ==========================================================

The report stopped at 3,000 failing endpoints, so the counts are lower bounds.

Diagnosis
---------

The cost loop, the decision writer's 32x32 fold and the list builder's candidate assembly are each
a full adder chain or more deeper than one stage of 694 ps allows, at synthesis already (the synthesis
estimate missed the clock by 535 to 576 ps). No placement setting closes that: these need pipelining or
restructuring in the RTL. The interpolation columns lose most of their time on the response select
from ``u_interp`` into each column, which crosses the north band.

``ahb_hresetn`` is timed on hclk with its 1 ns budget and also reaches the core's synchronizer under
the crossing bound of 694 ps, so that path starts 1 ns late and cannot meet. Registering
``ahb_hresetn`` once on hclk before ``u_ahb_reset_to_core`` removes the port from the crossing.

The ready outputs are forced low from ``core_rst_n`` through logic, and the path crosses the die from the
south-west reset pin to the south-east ``mot_ready`` pin.

Floorplan and scan findings
---------------------------

Synthesis dropped ``u_list.u_above1`` and ``u_list.u_above2`` because nothing reads them, so the
layout has 10 SRAMs and the floorplan check fails ``macro_count``. The scan chains cannot keep to 600
flops: 650 hclk flops make one chain, and the core's 25,713 make 39 chains of 660. The floorplan check
fails ``scan_chains`` on both. All other floorplan checks pass (outline 1.600 to 1, utilization 64.4%,
orientations, keep-outs, pin edges and layers, supplies).

Early sign-off
--------------

``signoff run --early`` on the placed DEF of p2 passed lock, placement (taps, 122,917 cells), exceptions,
constrained and sdc in both modes at every corner, with 14 exceptions covering 5,468 endpoints and the
longest bound 0.694 ns (verdict SIGNOFF PARTIAL, 6.5 minutes).

Not run
-------

Clock tree, timing repair, routing and everything after. Equivalence of the placed netlist was started on
an earlier netlist and stopped unfinished, so it is unchecked here.

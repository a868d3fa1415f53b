===========================================
Merge-candidate engine: release 1.2
===========================================

Release 1.2 of ``mce_top`` is commit ``fa7ab15``. It mends the crossings of
the AHB unit around resets of the minimum length, which release 1.1 (commit
``dfaf1de``) can get wrong at its STATUS register, and 1.1 still has the
fault. The commits after ``fa7ab15`` record the release runs and change
documents, the pending list and the layout picture only.

.. contents::
   :local:
   :depth: 1

Changes from 1.1
================

============================== =========================================================
change                         effect at the ports
============================== =========================================================
status crossing across an AHB  an AHB reset clears the hclk side's status acknowledge,
reset                          and ``status_q`` takes no buffer while the reset is
                               low. In 1.1 an AHB reset of the minimum 3 ``hclk``
                               cycles, with ``hclk`` near a third of ``core_clk``,
                               could leave the core rewriting its status buffer while
                               hclk copied it, so that a STATUS read returned bits of
                               two states. STATUS now keeps the value it had at the
                               reset's first ``hclk`` edge until at most four ``hclk``
                               and three ``core_clk`` cycles after ``ahb_hresetn``
                               rises, where 1.1 took up to five ``hclk`` cycles
configuration crossing across  the core's acknowledge of the configuration handshake
a core reset                   clears in a core reset, as the hclk side's request
                               does, so no toggle from before the reset comes back
                               after it. 1.1 met its margins here; the crossing test
                               found no fault on 1.1's RTL
clock split on a root net      a clock gate on hclk's root net that crosses an SRAM
                               gets its split buffer from the root net, not from the
                               hclk port net, which in the first layout of the mend
                               (run p41) carried 17.8 fF and put hclk's insertion
                               50 ps higher
ECO hold repair and slew       the port nets and their buffers stay as routed in the
                               ECO's hold repair, which on this layout had made a port
                               buffer a delay cell and lost setup; and the ECO reads
                               and repairs slew with ``scan_mode`` free, as sign-off
                               does, which sized up the inverter of ``scan_mode`` to
                               the five port gates
============================== =========================================================

The minimum reset lengths stay 3 ``hclk`` cycles for ``ahb_hresetn`` and 16
``core_clk`` and 5 ``hclk`` cycles for ``core_rst_n``; the specification
(section Resets) now says what each covers. The AHB unit's crossing test
(verification notes, section Crossing test) runs with synchronizers that
resolve a change near the edge either way, fails on 1.1's RTL and passes on
1.2's, and CI runs it with two bad inputs that it must reject.

Rebuilding the release: on a clean checkout of commit ``fa7ab15``, ``make
signoff`` runs every stage from the RTL to the final layout, the own checks,
the whole ``signoff run`` with ``--record``, and the views with their checks.

Release runs
============

========= ========================================================================================
run       what was run, and its verdict
========= ========================================================================================
p41       ``make signoff`` from a clean clone of ``6fec6be``, the RTL mend alone: SIGNOFF PASS with
          28 checks passed (setup +3.1 ps, hold +8.3 ps), but the timing-model check of the views
          failed on the AHB ports, since the clock split had hung a buffer on the hclk port net.
          Not released
p42       the layout of ``fa7ab15``: the flow from the RTL, the ECO again after each of the two ECO
          changes, and ``make signoff``: SIGNOFF PASS with 28 checks passed (frozen, antenna,
          rebuilt, levels, faults and record not applicable); every own check passed, and the
          views' checks fail only on the 16 items of the pending list
========= ========================================================================================

The records are ``runs/p41.rst`` and ``runs/p42.rst``. Run p42 wrote the
sign-off record ``runs/signoff.csv``. No run under the release bars
(``signoff run --release``) was made for release 1.2: the sign-off run of the
final ECO ended too late in the working session to leave time for one, and
the comparison with the record that it adds stays to be run.

Figures
=======

The figures are run p42's sign-off report's, and its own checks' for
utilization, SLVT and scan.

======================================== ========================= =====================================
figure                                   specification             release 1.2
======================================== ========================= =====================================
setup slack, func, all corners           at least 0                +8.159 ps (SS, ``recon_in_data[141]``
                                                                   into ``u_passthru.stage1_data[141]``)
setup slack at TT and FF                 at least 0                +65.7 ps, +78.5 ps
hold slack                               at least 0                +10.10 ps (FF, ``ref0_rsp_data[159]``
                                                                   into
                                                                   ``u_interp.g_channel[0].spare_data``),
                                                                   +24.3 ps SS, +15.3 ps TT
shift mode setup at SS                   at least 0                +133.7 ps
drop of the handshake outputs            inside the bound on       ``mot_ready`` +47.0 ps at SS (own
                                         ``core_rst_n``            figure)
clock-pin slew at TT                     at most 60 ps             30.6 ps on 23,649 pins
port registers from the mean, core_clk   at most 34.7 ps           30.1, 25.4 and 26.5 ps at SS, TT, FF
clock insertion, core_clk (mean)         balanced by the top       292.3, 224.8 and 189.5 ps at SS, TT,
                                                                   FF
clock insertion, hclk (mean)             balanced by the top       134.7, 99.3 and 80.9 ps
power at TT, workload                    (limits on IR drop)       173.3 mW: 86.9 mW standard cells
                                                                   (22.8 clock, 31.0 registers, 33.1
                                                                   logic), 86.4 mW SRAMs with the IR
                                                                   estimates; leakage 1.8 mW
static IR drop                           at most 2.5% per rail     1.95% VDD (13.7 mV), 1.71% VSS
cycles per CTU                           at most 9,000             8,102
die                                      goal at most 42,976 um2   262.224 x 163.890 um, 42,975.9 um2
cells                                    about 78,000 planned      92,112 after synthesis, 112,020
                                                                   routed; 10.4% SLVT (at most 32%)
utilization                              62% at floorplan          61.9% at floorplan, 67.2% routed
wire                                     signals M2 to M7          1,074,719 um, 1,284,235 vias;
                                                                   router violations 0
coverage                                 90% lines and branches    99.357% and 98.893%
mutants                                  85% of all, 70% control   26 of 30 (86.7%), 20 of 20
scan                                     40 chains, at most 600    40 chains: 38 of 592 flops and one
                                         flops each                of 555 on ``core_clk``, one of 581
                                                                   on ``hclk``; each shifts its pattern
                                                                   on the final netlist
======================================== ========================= =====================================

Timed endpoints: 100,900, with 15 exceptions on 1,304 of them, each with its
reason in the constraints.

Open items and listed misses
============================

Every failing check of the release stands in ``signoff/pending`` with its
reason and figure. None of them is one of the sign-off command's checks, which
all pass.

=========================================== ====================================================
item                                        reason
=========================================== ====================================================
``own.views_gds``: the GDS check            the kit has no layout for its SRAMs, so the GDS
                                            view holds the twelve macros as empty cells, and
                                            the integrator places the memories' own layouts
``own.views_timing``, setup of              the timing model has no arc for ``core_rst_n``'s
``core_rst_n`` at SS and FF                 path through the port gates' reset, so its check
                                            counts the clock latency that the block's bound
                                            leaves out (319.0 ps apart at SS, 207.2 ps at FF)
``own.views_timing``, setup of each         in the block the worst path to each of them is the
handshake output: ``dec_valid``,            drop from ``core_rst_n`` through the port gate's
``mot_ready``, ``ref0_req_valid``,          reset arc, which the model lacks, so the model
``ref1_req_valid``, ``ref0_rsp_ready`` and  reads more slack: 2.1 to 97.9 ps, one row for each
``ref1_rsp_ready`` at SS and FF: 12 rows    port and corner with its figure. ``src_ready``
                                            agrees at both corners on this layout, and its
                                            row of 1.1 is gone
``own.views_timing``, hold of               the model's clock-to-``mot_ready`` minimum arc
``mot_ready`` at SS                         reads 2.68 ps more hold slack than the block's
                                            worst hold path (from ``u_mot_reset.release_q[1]``
                                            through the port gate), over the 2 ps allowed on a
                                            short port; the cause was not traced
=========================================== ====================================================

The block itself meets the bound on ``core_rst_n`` and the drop: sign-off
times both, and in run p42 the closest output, ``mot_ready``, falls 267.0 ps
after the pin at SS, 47.0 ps inside its bound in the own figures. Around the
timing model those ports read optimistic until the model carries the drop.
The Liberty models are estimates wherever a path passes an SRAM, since the
SRAMs have typical views only.

The bench's listed misses are those of release 1.1: the four surviving
mutants, all in the list builder, at lines 731, 903 and 747 of
``mce_list.sv`` and in ``u_list.u_temporal.result_flag0``; the two
list-builder branches that the bench of ``mce_top`` does not reach; and
``best_index``, read before its first write with no assertion on the read.
The verification notes also list what the bench does not reach: no top-bench
case has a partial CTU 16 or 32 pixels wide, and STATUS is never read across
an AHB reset while a CTU is in progress. The crossing test does not cover test
mode or both resets together, and its synchronizer model resolves each sample
in its first flop.

Known weaknesses
================

* The routed stage's own repair times on the router's extraction, which reads
  setup at SS about 10 ps worse than the ECO's on the final layout.
* The final layout holds 8,961 hold buffers (instances named hold*), 8.0% of
  its cells.
* The LEF abstract obstructs M1 to M9 over the whole die, so the top can route
  nothing over the block.
* The block has 112,020 cells routed against about 78,000 planned, and reads
  173.3 mW against about 100 mW planned (physical plan, section Power of the
  layout).
* The specification's power settings add an estimate for each SRAM (38 mW in
  all) on top of the SRAMs' own Liberty power (48.4 mW), so the total may
  count the SRAMs' power twice. The power and IR checks pass either way.
* The ECO repairs setup only where its own timer reads under 5 ps; it read
  +6.3 ps on this layout, and sign-off +8.2 ps.
* The router took the net of ``scan_mode``'s inverter round a long detour in
  this layout, which the ECO repaired by sizing its driver; the detour itself
  was not traced.

===========================================
Merge-candidate engine: release 1.1
===========================================

Release 1.1 of ``mce_top`` is commit ``dfaf1de``. It repairs five faults
that release 1.0 (commit ``b750e33``) shows at its ports, and 1.0 still has
them. The commits after ``dfaf1de`` record the release runs and change
documents, the sign-off record and the reason texts of the pending rows only.

.. contents::
   :local:
   :depth: 1

Changes from 1.0
================

============================== =========================================================
change                         effect at the ports
============================== =========================================================
combined candidates            combIdx 6 to 11 pair l0CandIdx and l1CandIdx as in
                               ITU-T H.265 Table 8-19; 1.0 had each pair exchanged, so
                               a list that reached them carried motion that an HEVC
                               decoder does not derive for that merge index
16x16 lists in quadrant order  a 16x16 list is built only when the quadrants before it
                               are final (a quadrant outside the picture counts as
                               final). With 8 columns, 1.0 hung in its first whole CTU
                               and missed the 7-cycle turnaround
64 requests outstanding        each reference channel keeps up to 64 requests
                               outstanding, where 1.0 kept 40; the workload stays
                               within 9,000 cycles per CTU up to a latency of 87 cycles
                               (run p36), where 1.0 read 11,341 cycles at 85
STATUS.BUSY                    1 from the CTU header on, where 1.0 raised it only once
                               a CTU's motion words were all in
STATUS after an AHB reset      an AHB reset alone keeps the core's last state in STATUS,
                               where 1.0 read a count of 0 until the core's next status
                               buffer
============================== =========================================================

The RTL is frozen at commit ``9d05fdb``, and the layout was run again from it.
The bench has three more runs (``combined``, ``latency``, ``status``), each
failing on 1.0's RTL, and the control unit bench runs the top bench at 8
columns (verification notes). The ECO now repairs setup where its timer reads
under 5 ps (physical plan, section Timing closure). The timing-model check of
the views makes an item for each handshake output, so that the interface items
judge every data port, and the documents close the gaps named in the
interface and the integration notes.

Rebuilding the release: on a clean checkout of commit ``dfaf1de``, ``make
signoff`` runs every stage from the RTL to the final layout, the own checks,
the whole ``signoff run`` with ``--record``, and the views with their checks,
and prints ``make signoff: PASS`` on its last line.

Release runs
============

========= ========================================================================================
run       what was run, and its verdict
========= ========================================================================================
p39       ``make signoff`` from a clean clone of ``dfaf1de``: the flow from the RTL to the final
          layout, six threads, in 12 minutes, then the own checks, ``signoff run --record`` with
          eight tools at a time and the views, 80 minutes in all. SIGNOFF PASS with 28 checks
          passed, every own check passed, and the summary ended ``make signoff: PASS`` with the
          16 listed items below as its only ``OPEN`` lines
p40       ``signoff run signoff/mce.toml --release`` on the same layout, eight tools at a time, in
          46 minutes: SIGNOFF PASS with 29 checks passed (frozen, antenna, rebuilt, levels and
          faults not applicable). The release bars add the comparison with the sign-off record,
          whose 16 figures all agree
========= ========================================================================================

The records are ``runs/p39.rst`` and ``runs/p40.rst``. The clean clone's final
DEF and netlist are byte for byte those of run p37, the layout run in the main
working copy; run p39 wrote the sign-off record ``runs/signoff.csv``, and the
release run compared its figures with that record.

Figures
=======

The figures are run p39's sign-off report's, and its own checks' for
utilization, SLVT and scan.

======================================== ========================= =====================================
figure                                   specification             release 1.1
======================================== ========================= =====================================
setup slack, func, all corners           at least 0                +9.142 ps (SS, ``mot_valid`` into
                                                                   ``u_ingest.count_q[1]``)
setup slack at TT and FF                 at least 0                +69.0 ps, +85.6 ps
hold slack                               at least 0                +5.12 ps (FF, ``mot_valid`` into
                                                                   ``u_ingest.ready_q``); +24.1 ps SS,
                                                                   +16.6 ps TT
shift mode setup at SS                   at least 0                +281.6 ps
drop of the handshake outputs            inside the bound on       ``mot_ready`` +40.7 ps at SS
                                         ``core_rst_n``
clock-pin slew at TT                     at most 60 ps             30.6 ps on 23,649 pins
port registers from the mean, core_clk   at most 34.7 ps           24.9, 22.4 and 25.0 ps at SS, TT, FF
clock insertion, core_clk (mean)         balanced by the top       287.6, 222.5 and 188.0 ps at SS, TT,
                                                                   FF
clock insertion, hclk (mean)             balanced by the top       135.5, 98.4 and 78.9 ps
power at TT, workload                    (limits on IR drop)       173.3 mW: 86.9 mW standard cells
                                                                   (22.8 clock, 31.0 registers, 33.1
                                                                   logic), 86.4 mW SRAMs with the IR
                                                                   estimates; leakage 1.8 mW
static IR drop                           at most 2.5% per rail     1.96% VDD (13.7 mV), 1.71% VSS
cycles per CTU                           at most 9,000             8,102
die                                      goal at most 42,976 um2   262.224 x 163.890 um, 42,975.9 um2
cells                                    about 78,000 planned      92,055 after synthesis, 111,522
                                                                   routed; 10.9% SLVT (at most 32%)
utilization                              62% at floorplan          61.9% at floorplan, 67.0% routed
wire                                     signals M2 to M7          1,065,749 um, 1,268,608 vias;
                                                                   router violations 0
coverage                                 90% lines and branches    99.356% and 98.889%
mutants                                  85% of all, 70% control   26 of 30 (86.7%), 20 of 20
scan                                     40 chains, at most 600    40 chains: 38 of 592 flops and one
                                         flops each                of 555 on ``core_clk``, one of 580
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
                                            leaves out (317.5 ps apart at SS, 204.6 ps at FF)
``own.views_timing``, setup of each         in the block the worst path to each of them is the
handshake output: ``dec_valid``,            drop from ``core_rst_n`` through the port gate's
``mot_ready``, ``ref0_req_valid``,          reset arc, which the model lacks, so the model
``ref1_req_valid``, ``ref0_rsp_ready`` and  reads more slack: 13.3 to 76.5 ps, one row for each
``ref1_rsp_ready`` at SS and FF, and        port and corner with its figure. ``src_ready``
``src_ready`` at SS: 13 rows                agrees at FF
=========================================== ====================================================

The block itself meets the bound on ``core_rst_n`` and the drop: sign-off
times both, and in run p39 the closest output, ``mot_ready``, falls 277 ps
after the pin at SS, 37 ps inside its bound. Around the timing model those
ports read optimistic until the model carries the drop. The Liberty models are
estimates wherever a path passes an SRAM, since the SRAMs have typical views
only.

The bench's listed misses are those of the verification notes (section
Results): the four surviving mutants of 1.0, all in the list builder, now at
lines 731, 903 and 747 of ``mce_list.sv`` and in
``u_list.u_temporal.result_flag0``; the two list-builder branches that the
bench of ``mce_top`` does not reach; and ``best_index``, read before its first
write with no assertion on the read. The verification notes also list what
the bench does not reach: no top-bench case has a partial CTU 16 or 32 pixels
wide, and STATUS is never read across an AHB reset while a CTU is in progress.

Known weaknesses
================

* The routed stage's own repair times on the router's extraction, which reads
  setup at SS about 10 ps worse than the ECO's on the final layout.
* The final layout holds 8,556 hold buffers, 7.7% of its cells.
* The LEF abstract obstructs M1 to M9 over the whole die, so the top can route
  nothing over the block.
* The block has 111,522 cells routed against about 78,000 planned, and reads
  173.3 mW against about 100 mW planned (physical plan, section Power of the
  layout).
* The specification's power settings add an estimate for each SRAM (38 mW in
  all) on top of the SRAMs' own Liberty power (48.4 mW), so the 173.3 mW may
  count the SRAMs' power twice. The power and IR checks pass either way.

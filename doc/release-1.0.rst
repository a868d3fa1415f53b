===========================================
Merge-candidate engine: release 1.0
===========================================

Release 1.0 of ``mce_top`` is commit ``b750e33``. The commits
after it record the release runs and change documents only: no RTL, bench,
constraint, flow script, sign-off configuration or pending row differs from
the release commit.

.. contents::
   :local:
   :depth: 1

Contents
========

=================== =====================================================================
part                what 1.0 holds
=================== =====================================================================
RTL                 ``rtl/``: ``mce_top`` and its units, frozen at commit ``bcba0ef``;
                    since then changed only by assertions, which synthesis does not read
Verification        ``tb/``, ``tests/``, ``model/``: the self-checking bench of
                    ``mce_top`` against the reference model, the four-state reset bench,
                    the unit benches and the cases that the model generates
                    (Verification)
Constraints         ``constraints/``: the ``func`` and ``shift`` modes, with the port
                    budgets, the clock uncertainty and derates, and a written reason for
                    every exception
Flow                ``flow/``, ``tools/``, ``Makefile``: synthesis, floorplan, power grid,
                    scan, placement, clock trees, routing, the scripted ECO on the routed
                    database, fill and GDS, each stage with a database under ``build/``
                    that is rebuilt when the content of its inputs changes
Sign-off            ``signoff/``: the configuration, the locked limits and the open items;
                    ``runs/signoff.csv``, the sign-off record of run p33
Views               built by ``make views`` into ``build/views``, not committed: GDS, LEF
                    abstract, Liberty at SS and FF, routed netlist with and without
                    supply pins, SPEF, and the SDC of both modes around the block
                    (integration notes, section Deliverables)
Pin order           ``doc/pin_order.csv``, generated from the final layout by
                    ``scripts/views/pin_order.py``; ``make`` compares it with the layout
Documents           ``doc/``: specification and physical plan, interface, integration
                    notes, design review, verification notes, these release notes;
                    ``runs/``: the record of each layout run that decided something
=================== =====================================================================

Rebuilding the release: on a clean checkout of commit ``b750e33``, ``make signoff`` runs
every stage from the RTL to the final layout, the own checks, the whole
``signoff run`` with ``--record``, and the views with their checks, and prints
``make signoff: PASS`` on its last line. ``make views`` builds the views alone
from the final layout.

Release runs
============

Both release runs are at commit ``b750e33``.

========= ========================================================================================
run       what was run, and its verdict
========= ========================================================================================
p34       ``make signoff`` from a clean clone: the flow from the RTL to the final layout, six
          threads, in 52 minutes, then the own checks, ``signoff run signoff/mce.toml --record``
          with eight tools at a time, and the views with their checks, in 124 minutes more. Sign-off gave SIGNOFF
          PASS with 28 checks passed, every own check passed, and the summary ended
          ``make signoff: PASS``, with the twelve listed items below as its only
          ``OPEN`` lines
p35       ``signoff run signoff/mce.toml --release`` on the same layout, byte for byte, eight
          tools at a time, in 111 minutes: SIGNOFF PASS with 29 checks passed (frozen,
          antenna, rebuilt, levels and faults not applicable). The release bars add the
          comparison with the sign-off record, whose 16 figures all agree
========= ========================================================================================

The records are ``runs/p34.rst`` and ``runs/p35.rst``. The clean clone's final
DEF and netlist are byte for byte those of run p33, which wrote the sign-off
record, and the release run compared its figures with that record.

Figures
=======

The figures are run p35's report's, and run p34's own checks' for utilization
and scan; both runs read the same layout.

======================================== ========================= =====================================
figure                                   specification             release 1.0
======================================== ========================= =====================================
setup slack, func, all corners           at least 0                +2.844 ps (SS, ``recon_in_data[4]``
                                                                   into ``u_passthru.stage1_data[4]``)
setup slack at TT and FF                 at least 0                +42.9 ps, +52.2 ps
hold slack                               at least 0                +5.625 ps (FF, ``scan_in[29]`` into a
                                                                   scan input); +14.6 ps SS, +7.9 ps TT
shift mode setup at SS                   at least 0                +206.8 ps
drop of the handshake outputs            inside the bound on       ``mot_ready`` +32.2 ps at SS
                                         ``core_rst_n``
clock-pin slew at TT                     at most 60 ps             32.5 ps on 23,650 pins
port registers from the mean, core_clk   at most 34.7 ps           23.2, 25.3 and 27.0 ps at SS, TT, FF
clock insertion, core_clk (mean)         balanced by the top       298.9, 231.0 and 195.3 ps at SS, TT,
                                                                   FF
clock insertion, hclk (mean)             balanced by the top       149.8, 108.5 and 86.4 ps
power at TT, workload                    (limits on IR drop)       172.8 mW: 86.4 mW standard cells
                                                                   (22.6 clock, 31.2 registers, 32.6
                                                                   logic), 86.4 mW SRAMs with the IR
                                                                   estimates; leakage 1.8 mW
static IR drop                           at most 2.5% per rail     2.00% VDD (14.0 mV), 1.90% VSS
cycles per CTU                           at most 9,000             8,102
die                                      goal at most 42,976 um2   262.224 x 163.890 um, 42,975.9 um2
cells                                    about 78,000 planned      92,313 after synthesis, 113,417
                                                                   routed; 11.2% SLVT (at most 32%)
utilization                              62% at floorplan          62.0% at floorplan, 66.9% routed
wire                                     signals M2 to M7          1,089,661 um, 1,316,011 vias;
                                                                   router violations 0
coverage                                 90% lines and branches    99.355% and 98.886%
mutants                                  85% of all, 70% control   26 of 30 (86.7%), 20 of 20
scan                                     40 chains, at most 600    40 chains: 38 of 592 flops and one
                                         flops each                of 556 on ``core_clk``, one of 580
                                                                   on ``hclk``; each shifts its pattern
                                                                   on the final netlist
======================================== ========================= =====================================

Timed endpoints: 100,902, with 15 exceptions on 1,304 of them, each with its
reason in the constraints.

Open items and listed misses
============================

Every failing check of the release stands in ``signoff/pending`` with its
reason. None of them is one of the sign-off command's checks, which all pass.

=========================================== ====================================================
item                                        reason
=========================================== ====================================================
``own.views_gds``: the GDS check            the kit has no layout for its SRAMs
                                            (``fakeram_256x64``, ``fakeram7_128x64``,
                                            ``fakeram_256x128``), so the GDS view holds the
                                            twelve macros as empty cells, and the integrator
                                            places the memories' own layouts
``own.views_timing``, setup of              the timing model has no arc for ``core_rst_n``'s
``core_rst_n`` at SS and FF                 path through the port gates' reset, so its check
                                            on ``core_rst_n`` counts the clock latency that the
                                            block's bound leaves out (333 ps apart at SS and
                                            211 ps at FF in runs p33 and p34)
``own.views_timing``, setup of the seven    in the block the worst path to each of them is the
handshake outputs at SS and FF              drop from ``core_rst_n`` through the port gate's
(``dec_valid``, ``mot_ready``,              reset arc, which the model lacks, so the model
``ref0_req_valid``, ``ref1_req_valid``, the reads more slack (up to 98.7 ps at SS on the
response readies and ``src_ready``): eight  reference cache's ports in runs p33 and p34); every other
rows                                        port of those interfaces agrees within 0.9 ps
``own.views_timing``, hold of               the model reads 2.3 ps more hold slack than the
``mot_ready`` at SS                         block (158.8 against 156.6 ps in runs p33 and p34), with 2 ps
                                            allowed. The block's figure is set by a register
                                            path, from ``u_mot_reset.release_q[1]`` through the
                                            port gate to the output buffer, which the model's
                                            clock-to-output arc stands for: the arc gives
                                            429.6 ps at the clock slew of the top around the
                                            model, where the path through the block takes
                                            427.2 ps. Why the written arc is 2.4 ps longer was
                                            not traced
=========================================== ====================================================

The block itself meets the bound on ``core_rst_n`` and the drop: sign-off
times both, and in run p33 the closest output, ``mot_ready``, falls 285 ps
after the pin at SS, 29 ps inside its bound. Around the timing model those
ports read optimistic until the model carries the drop.

The Liberty models are estimates wherever a path passes an SRAM, since the
SRAMs have typical views only; each model's header says so.

The bench passes and the sign-off command's coverage and mutant bars are met,
with these misses, each written down in the verification notes (section
Results):

* Four of the 30 mutants drawn over all modules survive the bench of
  ``mce_top``. Three of them, in the list builder, act only where a decision
  meets a read of its block in the cycle of the read's issue, which the bench
  of ``mce_top`` never reaches; the list builder's unit bench catches all
  three, but sign-off counts only the benches of ``mce_top``. The fourth, bit 1
  of ``u_list.u_temporal.result_flag0``, changes no output by reasoning, with
  no proof.
* The ``issue_kept`` and ``issue_skip`` arms of the list builder's slot logic
  are the two branches of ``mce_list`` that the bench of ``mce_top`` does not
  reach, for the same reason.
* ``best_index`` in the list builder has no reset, and its entries are read
  before the first committed result of their size. The value read reaches no
  output, by reasoning and in the four-state runs, but no assertion checks the
  read.

Known weaknesses
================

These are not failures of any check, and are written down so that the next
change of the block starts from them:

* Setup is thin: sign-off reads +2.8 ps at SS on a port path into the
  pass-through's first stage, where the ECO reads +7.0 ps. Of the 4.2 ps
  between them, 2.1 ps is the reference register of the port budgets, which
  the ECO takes at two corners; the rest was not traced.
* The routed stage's own repair still times on the router's extraction, which
  reads setup at SS 8.4 ps worse than the ECO's on the final layout, and it
  took 18 rounds in run p33 (3 in run p32). Its first round left 685 router
  violations, most on M6 over an above-row SRAM; whether the feeds of the
  clock tree's split buffers crowd M6 there was not traced.
* The final layout holds 9,626 hold buffers, 8.5% of its cells; how many sit
  on port paths, whose budgets leave a narrow window, was not counted. The
  setup-critical path from ``recon_in_data[4]`` passes four of them.
* The ECO's hold repair resized 1,139 cells and added 150 buffers to mend one
  endpoint and reach 3 ps. It holds setup, but is a larger change than the
  one miss needs.
* The LEF abstract obstructs M1 to M9 over the whole die, so the top can route
  nothing over the block.
* The block has 113,417 cells routed against about 78,000 planned, and reads
  172.8 mW against about 100 mW planned. The physical plan (section Power of
  the layout) names the largest parts and what would recover them.
* CI takes about an hour (63 minutes for commit ``69dbf57`` beside a whole
  sign-off run), against an aim of 30 minutes.
* The specification's power settings add an estimate for each SRAM (38 mW in
  all) on top of the SRAMs' own Liberty power (48.4 mW), so the 172.8 mW may
  count the SRAMs' power twice. The power and IR checks pass either way.

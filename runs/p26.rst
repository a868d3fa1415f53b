Run p26: the port gates mapped to one gate, core_rst_n beside the mot_ pins, and a tree of SLVT buffers
=======================================================================================================

A layout of the working tree after commit 9a62649 with the changes of commits bcba0ef (the port
reset gate as register OR test-mode pin, not yet the packed mirror-flag copies) and 45b1d82 in the
form of its first version (tree of BUFx12f_ASAP7_75t_SL alone), made with ``make final`` on eight
threads. Each change answers a result of run p25:

- The port reset gates. Written as a select, synthesis mapped each gate's test-mode bypass to an
  OA222 with a redundant term that kept an arc from ``core_rst_n`` to the gate's output with
  ``scan_mode`` at 0; the five gates shared that term's inverter and the placer held them together
  at the middle of the die, so the path to ``mot_ready`` crossed the die twice (-50.3 ps placed). As
  ``release_q[1] | (scan_mode & reset_n_in)`` each gate maps to one OAI21 whose pin arc the case
  analysis blocks.
- ``core_rst_n`` leads the ``mot_`` pins on the south edge, instead of the west end of that edge.
- The setup repair after placement takes out no buffers: it had removed ``src_valid``'s input buffer.
- The clock tree: BUFx12f in SLVT only, and no skew on purpose (``-max_skew 0``), so that the timing
  repairs leave the tree as built. In run p25 the builder picked cells of the main flavour, and the
  repairs after the tree moved port registers' clocks for their input paths (``u_cost.half_sum[1]``
  61 ps after the mean after the tree, 135 ps at sign-off).

Layout
------

============================== ================== ================== ==================
Figure                         placed             after the tree     routed, extracted
============================== ================== ================== ==================
Cells                          105,943            106,942            111,335
SLVT share                     8.3%               9.5%               17.8%
Utilization                    63.5%              65.0%              66.3%
Setup WNS at SS / FF (ps)      -33.5 / +142.9     +2.5 / +136.8      +3.3 / +126.8
Setup TNS at SS (ps)           -200.5             0                  0
Hold WNS at SS / FF (ps)       -1.7 / -7.0        +13.3 / +9.8       +15.2 / +5.9
============================== ================== ================== ==================

Synthesis gives 91,857 cells; die and core are those of run p25. The placed miss is now a register
path, ``u_list.u_lists0.u_ram`` through the decision writer's adder chain to
``u_decide.record_rd_addr[6]`` (-33.5 ps); no path from ``core_rst_n`` to an output is timed in
functional mode. The five port gates sit beside their pins.

The tree builder made 2,216 buffers for core_clk (3,440 in run p25), paths of 9 to 11 levels,
298 to 321 ps of insertion and 23.1 ps of skew by its own estimate; hclk 91 buffers, 130 to 141 ps.
After the tree the registers lie at 312.9 to 337.2 ps at SS, the port registers within 14.3 ps of
the mean. Global routing left 2 edges over the reserve (16 at the first route), none without a free
track; the router left 0 violations, and the ECO found nothing to mend.

Routed and extracted, core_clk reaches its registers at 305.3 to 353.5 ps at SS (mean 318.5 ps).
The latest are the first stage of the pass-through: 513 flops in the strip beside the west SRAMs,
20 to 35 ps after the mean, behind a BUFx12f (``clkbuf_leaf_7_core_clk``) that drives 61 fF over
65 x 50 um and a second tree level below it. ``u_passthru.stage1_data[14]`` at +35.0 ps is over the
34.7 ps that sign-off allows port registers. The tree of run p28 has two larger SLVT sizes for such
nets.

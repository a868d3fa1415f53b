=========================================
Merge-candidate engine: integration notes
=========================================

Each encoder core has one ``mce_top``, a flat block with its own timing views.
These notes say what the encoder core and the SoC must provide around it, what
the neighbors of the block must do with its outputs, and what the block owner
hands over. Ports, layouts and registers are in the interface document, and
the rules that the records follow are in the specification (section Function).

Clocks and resets
=================

=============== =============================================================
signal          what the SoC provides
=============== =============================================================
``core_clk``    1.44 GHz, the encoder core's clock
``hclk``        the AHB-Lite fabric's clock, at most 500 MHz, asynchronous to
                ``core_clk``
``core_rst_n``  the encoder core's reset, shared with the decoder, the
                reference cache, the source path, reconstruction and mode
                decision, asserted asynchronously
``ahb_hresetn`` the fabric's AHB-Lite reset, released synchronously to
                ``hclk`` by the fabric
``scan_mode``,  0 in functional operation
``scan_en``
=============== =============================================================

The top must balance its clocks to the insertion delay of the block's trees,
measured from the clock pin to the registers' clock pins on the extracted
layout of run p42 (the mean of early and late arrival). The port registers sit
within the spread given, so port budgets count from the mean.

=========== ======= =================== ========== =========================
clock       corner  insertion (ps)      mean (ps)  farthest port register
=========== ======= =================== ========== =========================
core_clk    SS      280.2 to 333.2      292.9      +29.6 ps from the mean
core_clk    TT      208.0 to 251.6      224.5      +24.6 ps
core_clk    FF      169.6 to 214.4      188.6      +25.8 ps
hclk        SS      126.9 to 158.8      136.2      +12.1 ps
hclk        TT      91.5 to 119.9       100.2      +9.6 ps
hclk        FF      73.0 to 99.7        81.5       +9.5 ps
=========== ======= =================== ========== =========================

The block synchronizes ``core_rst_n`` itself: its stream handshake outputs
drop as the pin falls, and its core logic takes the reset two or three
``core_clk`` edges later and leaves it at the third edge after the pin rises. It does not
synchronize ``ahb_hresetn``, which it uses as it arrives.

Both clocks must run while either reset is low. The minimum lengths are those
of the specification (section Resets):

=============== ============================================ =================
reset           minimum                                      at nominal clocks
=============== ============================================ =================
``core_rst_n``  16 ``core_clk`` and 5 ``hclk`` cycles,       11.1 ns
                whichever is longer
``ahb_hresetn`` 3 ``hclk`` cycles                            6 ns
=============== ============================================ =================

The two resets may come in any order and overlap in any way. At the ports a
reset of one domain alone does this:

=================== =========================================================
reset               ports
=================== =========================================================
``core_rst_n``      ``mot_ready``, ``src_ready``, ``ref0_rsp_ready``,
alone               ``ref1_rsp_ready``, ``ref0_req_valid``, ``ref1_req_valid``
                    and ``dec_valid`` fall as the pin falls, each within one
                    ``core_clk`` period less its output budget (closest at SS
                    in run p42: ``mot_ready``, 267 ps against 314 ps), and
                    stay low until the core has left reset and its registers
                    raise them. The AHB side keeps
                    answering, with CORE_RESET set in STATUS. The
                    pass-through keeps moving beats.
``ahb_hresetn``     ``ahb_hreadyout`` is high and ``ahb_hresp`` low from the
alone               second ``hclk`` edge. The streams keep flowing, and the
                    core finishes its CTU with the old configuration.
=================== =========================================================

After a core reset every ``core_clk`` stream restarts at a picture start, and the block
waits for the configuration that the hclk side sends by itself, so software
does not need to write the registers again. After an AHB reset the registers
hold their reset values, which the core takes before its next CTU, so software
must program them again.

Mode decision
=============

The records are valid for a mode decision that codes the CUs of the final
partition (records with ``final`` set) like this:

* a skip CU as skip, with the record's merge index;
* every other CU with its incoming motion after the 8x8 rule of the
  specification (section Motion conversion), with every block whose converted
  word is zero (an intra macroblock, or in a P slice a block that predicts from
  list 1 alone) coded intra.

No-skip CUs are 16x16 only, because a CU larger than 16x16 joins the final
partition only when it is skip. A no-skip 16x16 CU can hold up to four
different 8x8 motions, which mode decision may code in any HEVC way (four 8x8
CUs, or 2NxN and Nx2N partitions where the motion allows) as long as every 4x4
block ends up with exactly that motion. Any other coding changes the motion
field that the engine assumed for later CUs, and their merge indices then
point at other motion. Records without ``final`` are for information.

The encoder's slice header must match the configuration that the engine ran
with:

=================================== =========================================
syntax element                      value
=================================== =========================================
five_minus_max_num_merge_cand       0
log2_parallel_merge_level_minus2    0
slice_temporal_mvp_enabled_flag     TMVP_ENABLE
collocated_from_l0_flag             COL_FROM_L0, in B slices
collocated_ref_idx                  the picture whose motion comes on
                                    ``mot_`` as collocated blocks
num_ref_idx_l0/l1_active_minus1     NUM_REF
reference picture lists             the POC distances in POC_L0 and POC_L1,
                                    and the H.264 index map in MAP_L0 and
                                    MAP_L1
weighted prediction                 none
slices and tiles                    one of each per picture
=================================== =========================================

Collocated motion
=================

The collocated blocks on ``mot_`` must carry the final HEVC-coded motion of the
collocated picture, because that is what the HEVC decoder holds and derives its
temporal candidates from. H.264 motion of that picture is wrong wherever the
two differ.

The encoder core's motion writer returns the coded motion of every picture to
the decoder-side motion buffer that feeds ``mot_`` for later pictures. For the
engine's own output that motion is:

* in a skip CU of the final partition, the record's motion word in all its
  4x4 blocks;
* everywhere else, the converted incoming motion (after the 8x8 rule, the
  reference map and, in a P slice, with list 1 cleared).

The motion writer keeps the top-left 4x4 block of every 16x16 block, and turns
each reference index into the POC distance POC(picture) - POC(reference),
clipped to -128 to 127. For example, a 32x32 skip CU at (0, 0) of CTU (3, 2)
with motion word M gives collocated blocks 0, 1, 4 and 5 of CTU (3, 2) with the
vectors of M and the POC distances of M's references, whatever H.264 sent for
that area.

Reference cache
===============

The reference cache answers each request with 32 luma samples of one row. It
clamps coordinates outside the picture into it, which gives the standard's
padded reference, and it must clamp to the same picture size that PIC_SIZE
holds. At a change of picture size or references, the new picture's motion and
source words wait until the previous picture's last record has been sent.
Software writes the new registers then, and the cache changes pictures at the
same point. Rows of the previous picture that are requested after that record
belong to stopped candidates, and their data is not used.
Responses come back in request order, one for each request, and the
engine keeps at most 64 requests outstanding on each channel. With these, the
bench workload stays within 9,000 cycles per CTU up to a latency of 87 cycles
from request to response (run p36).

Pass-through
============

The 512-bit reconstructed-pixel bus enters at the west edge and leaves at the
east edge exactly two ``core_clk`` cycles later, in every state of the block,
core reset included. Its flops are never reset. Reconstruction must hold
``recon_in_valid`` low in its own reset (the same core reset), so that
``recon_out_valid`` is low two cycles after the reset is asserted. The block
adds no ready, so the reference cache must take every beat.

Pins and timing
===============

Every port goes straight to or from a flop, except the ready outputs, which
also pass the reset's AND. Budgets count from the mean clock arrival at the
block's registers, with a BUFx2 driver and a 5 fF load.

================== ======== ============================================ ========
interface          edge     ports                                        budget
================== ======== ============================================ ========
reference cache    north    ``ref0_``, ``ref1_``                         280 ps
source luma        south    ``src_``                                     310 ps
decoder motion     south    ``mot_``                                     380 ps
decision records   east     ``dec_``                                     280 ps
AHB-Lite           south    ``ahb_``                                     1 ns
pass-through       west in, ``recon_in_``, ``recon_out_``                350 ps
                   east out
clocks, resets,    south    ``core_clk``, ``hclk``, ``core_rst_n``,      3 ns in
test                        ``scan_``                                    shift
================== ======== ============================================ ========

The response bytes of both channels lie on the north edge in byte order, west
to east, with the request pins at the center. The pin order file gives the
exact position of every pin.

Scan
====

There are 40 chains, from ``scan_in[i]`` to ``scan_out[i]``, each of at most
600 flops. The chains are stitched by location in the layout, so ``scan_out``
is tied to 0 in the RTL and driven only in the netlist. Their clocks and
lengths in run p42:

============ ========== ============
chains       clock      flops each
============ ========== ============
0 to 37      core_clk   592
38           core_clk   555
39           hclk       581
============ ========== ============

Shift runs at 100 MHz on both clocks.

============= ========== ========== ==========================================
mode          scan_mode  scan_en    effect
============= ========== ========== ==========================================
functional    0          0          normal operation
shift         1          1          chains shift on both clocks; clock gates
                                    open, ``core_rst_n`` passes straight
                                    through the port gates
capture       1          0          one functional edge with the gates open
============= ========== ========== ==========================================

The core reset is the second flop of its synchronizer, which is in a scan
chain. The chain file written by the flow (``scan_chains.txt``) lists every
chain's first and last flop.

Power
=====

The block has one supply, ``VDD`` at 0.7 V, and its return ``VSS``, each fed
over 24 straps on M9. Sign-off's power check of run p42 reads 173.3 mW at TT
for the bench's workload at 1.44 GHz, about 248 mA on each rail:

======================================== =========
part                                     mW
======================================== =========
standard cells, clock tree included      86.9
SRAMs, from their typical-only views     48.4
SRAMs, estimates added for IR analysis   38.0
total                                    173.3
======================================== =========

The SRAM estimates that the IR analysis adds are 3 mW for each
``fakeram_256x64``, 2 mW for each ``fakeram7_128x64`` and 5 mW for each
``fakeram_256x128``. With them the static drop is 13.7 mV on ``VDD`` (1.95%)
and 12.0 mV on ``VSS`` (1.71%), both at ``u_list.u_lists0.u_ram``, against
2.5% allowed. The breakdown by kind of cell and by unit is in the
physical plan (section Power of the layout).

Deliverables
============

The block is handed over as the views below. ``make views`` builds them from
the final layout into ``build/views``, and the pin order file is kept in the
repository as ``doc/pin_order.csv``. The die is 262.224 x 163.890 um.

============== ============================= ==================================
view           files                         contents
============== ============================= ==================================
GDS            ``mce_top.gds``               the routed layout merged with the
                                             cells' layouts
LEF            ``mce_top.lef``               abstract at die size, with the
                                             signal pins on their edges (M5 on
                                             the north and south edges, M4 on
                                             the east and west edges), every
                                             layer obstructed over the whole
                                             die apart from the pins, and
                                             ``VDD`` and ``VSS`` as 24 straps
                                             each on M9
Liberty        ``mce_top_ss.lib``,           timing models at the SS and FF
               ``mce_top_ff.lib``            corners
netlist        ``mce_top.v``,                the routed netlist with the scan
               ``mce_top.pg.v``,             chains, the same netlist with
               ``mce_top_scan_chains.txt``   supply connections and physical
                                             cells, and each chain's clock,
                                             length, first and last flop
SPEF           ``mce_top.spef``              extracted parasitics of the routed
                                             layout
SDC            ``mce_top_MODE_CORNER.sdc``   constraints around the timing
                                             model, for the ``func`` and
                                             ``shift`` modes at SS and FF
pin order      ``doc/pin_order.csv``         every pin with its interface,
                                             edge, layer, position and order
============== ============================= ==================================

The kit ships no layout for its SRAMs (``fakeram_256x64``,
``fakeram7_128x64``, ``fakeram_256x128``), so their cells in the GDS are
empty and must be replaced with the memories' own layouts. Sign-off extracts
the SS, TT and FF corners with the kit's one set of ASAP7 rules, so one
extraction serves all three, and ``mce_top_ss.spef``, ``mce_top_tt.spef`` and
``mce_top_ff.spef`` name the same file.

Timing models
-------------

Each model is one Liberty cell, ``mce_top``, written at one corner in a session
of its own from the routed netlist and the extracted parasitics. It holds no
arc from an input to an output, since every port is registered.

=================================== ===========================================
arc                                 paths it stands for
=================================== ===========================================
setup and hold of an input against  the paths from the pin through its port
``core_clk`` or ``hclk``            buffer to every register that it reaches,
                                    with the clock tree to those registers, as
                                    tables over the clock's and the input's
                                    transition
clock to output                     the clock tree, the launching register and
                                    the output buffer; the late times stand in
                                    the groups without ``sdf_cond``, the early
                                    times in those with it
clock tree path of ``core_clk`` and the shortest and longest insertion delay to
``hclk``                            the registers
minimum period and pulse width      the register-to-register paths and the
                                    clock pins inside the block
=================================== ===========================================

The pass-through's first stage is the setup and hold of ``recon_in_valid`` and
``recon_in_data``: from the pin through the port buffer and any hold buffers
to the first-stage flop. Its second stage is the clock-to-output arc of
``recon_out_valid`` and ``recon_out_data``: from the clock pin through the tree
to the second-stage flop and on through the output buffer. The transfer from
the first stage to the second lies inside the block, so no arc stands for it,
and only the model's minimum period covers it. The block bounds ``core_rst_n`` to one core period without clock latency, and
since commit db9922d the timer keeps the port gates' reset arcs, so the worst
paths under that bound run through a gate's reset arc to the handshake
outputs. The model has no arc for the drop, and its checks on ``core_rst_n``
count from the clock at the registers, so the model carries neither the bound
nor the drop (section Checks of the views). The drop is timed on the block:
in run p42 the closest output is ``mot_ready``, which falls 267 ps after the
pin at SS, 47 ps inside its bound.

The setup and hold checks hold the block's derates, 5% and 10% on the SRAMs.
The delay arcs carry none, so the cell takes the derates of the cells around
it. The SRAMs have typical views only, and each model's header says that every
arc through them is an estimate. The clocks must be propagated: with an ideal
clock, OpenSTA takes the model's clock tree delay off the clock edge.

Constraints around the block
----------------------------

The SDC files repeat the block's own constraints for each mode and corner, with
two changes. The port budgets count from the clock arrival at a register near
the mean of the block's registers, which around the model has no pin, so each
input and output delay carries that register's arrival after the clock pin:
the late arrival for ``-max``, the early one for ``-min``, as the timer reads a
reference pin. The derates of the SRAMs are dropped, since they are inside the
model. A BUFx2 driver and a 5 fF load stay, as the budgets assume them. The models
are written in functional mode, so around them the shift constraints also time
the functional paths, and the arrivals are the functional mode's, on the same
clock tree.

Checks of the views
-------------------

=============================== ===============================================
target                          what it checks
=============================== ===============================================
``make check-pin-order``        ``doc/pin_order.csv`` against the final DEF's
                                pins; ``make pin-order`` writes the file anew
``make check-views-pins``       the LEF's pins, the netlists' ports, the RTL's
                                ports and the pin order file name the same pins
                                with the same directions, every signal pin lies
                                on its edge and layer, the supply pins on M9,
                                and the LEF's size is the die's
``make check-views-gds``        the GDS has one top cell with the routing, and a
                                cell with a layout for every placed master
``make check-views-timing``     setup and hold slack through every port, of the
                                model in a top of its own with the views' SDC,
                                against the flat routed block with its own SDC,
                                in sign-off's timer at SS and FF, in
                                functional mode
=============================== ===============================================

Each target has a ``-bad`` twin that runs the check on a bad input from
``tests/cases`` and passes only where the check names the faults in it.
``make check-views`` runs all eight. The timing check makes an item for each
interface and check, and one for each port with a cause of its own:
``core_rst_n`` and the seven handshake outputs (``dec_valid``, ``mot_ready``,
``ref0_req_valid``, ``ref1_req_valid``, ``ref0_rsp_ready``, ``ref1_rsp_ready``
and ``src_ready``). An interface's item thus judges its data ports alone, and a
port that cannot be compared fails it. The timing check's bad inputs put a
fault of 10 ps on ``recon_out_valid`` and of 3 ps on the hold of
``src_valid``, and one on ``dec_data[40]`` beside one on ``dec_valid``, which
must fail the decision records' item while only ``dec_valid``'s is listed.

The model lumps the wire from a pin to the block's first cell into the pin's
capacitance, which the driver outside then sees whole, so the timing check
allows 2 ps for ports with up to 4 fF on the pin and 8 ps for the others
(``scripts/views/timing_tolerances.txt``). On the layout of run p42 the timing
check agrees on every port that a clock launches or captures but one: the
model reads the hold of ``mot_ready`` at SS 2.68 ps better than the block,
whose worst hold path to it runs from ``u_mot_reset.release_q[1]`` through the
port gate; the cause was not traced. It fails on ``core_rst_n`` (319.0 ps at
SS) and on the setup of the handshake outputs, whose worst path in the block
is the reset drop (up to 97.9 ps at SS on ``ref1_req_valid``), except
``src_ready``. The GDS check fails on the SRAMs' empty cells. Each of these
stands in the pending list.

Open items
==========

These items are open in this hand-off, release 1.2 (commit ``fa7ab15``),
whose layout is run p42's. The release notes of 1.2 (section Open items and
listed misses) list them with the bench's listed misses and the known
weaknesses of the layout.

* The GDS holds the SRAMs as empty cells.
* The timing models carry neither the bound on ``core_rst_n`` nor the drop of
  the handshake outputs through the port gates, so around the model those
  ports read optimistic. The block itself meets both.
* The timing model reads the hold of ``mot_ready`` at SS 2.68 ps better than
  the block, over the check's 2 ps for a short port.
* The Liberty models are estimates wherever a path passes an SRAM, whose
  views are typical only.

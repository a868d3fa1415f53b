=====================================
Merge-candidate engine: interface
=====================================

``mce_top`` has six interfaces on two clocks. Everything on ``core_clk`` is a
valid/ready stream, except the pass-through, which has a valid and no ready.
The AHB-Lite slave is on ``hclk``. This document gives every port, the layout
of every stream word and record, and the register map, which together with the
rules in the specification (section Function) are enough to predict every
output bit.

Stream conventions
==================

A word moves on a rising edge of ``core_clk`` at which both valid and ready are
high. A sender holds valid and the word until the transfer, and ready may
change at any time. The engine's own valid outputs follow the same rule. Apart from
the fall of the ready and valid outputs in reset, no engine output depends
combinationally on an input, so each port is one flop and a wire away from the
pins.

While ``core_rst_n`` is low, and until the core logic has left reset, every
ready and valid output on ``core_clk`` is low, except ``recon_out_valid`` (section
Pass-through). Ready and valid outputs go low as the
reset is asserted, without waiting for a clock edge. The core logic takes the reset at the second or
third rising edge of ``core_clk`` after ``core_rst_n`` falls, through a two-flop synchronizer. No
word moves on a stream in the cycles between, since ready and valid are already low. The core leaves reset at the third rising
edge of ``core_clk`` after ``core_rst_n`` rises, so every ready output stays low
up to that edge and ``mot_ready`` and ``src_ready`` are high after it. The
first word can then be taken at the fourth edge. This holds when
``core_rst_n`` rises at least 50 ps after a rising edge and at least 50 ps
before the next one. In test mode (``scan_mode`` 1) the port gates pass
``core_rst_n`` straight through; the core reset is the second flop of its
synchronizer, which is in a scan chain, and it leaves reset at the third edge as
in functional operation.

Ports
=====

Clocks, resets and test
-----------------------

============== ===== ===== =====================================================
port           dir   width function
============== ===== ===== =====================================================
core_clk       in    1     core clock, 1.44 GHz
hclk           in    1     AHB-Lite clock, at most 500 MHz, asynchronous to
                           core_clk
core_rst_n     in    1     core reset, asserted low asynchronously
scan_mode      in    1     test mode: 0 in functional operation
scan_en        in    1     scan shift enable: 0 in functional operation
scan_in        in    40    scan chain inputs
scan_out       out   40    scan chain outputs
============== ===== ===== =====================================================

Reference cache, lists 0 and 1
------------------------------

Channel 0 serves reference picture list 0 and channel 1 list 1. ``N`` is 0 or
1.

================ ===== ===== ===================================================
port             dir   width function
================ ===== ===== ===================================================
refN_req_valid   out   1     request valid
refN_req_ready   in    1     request ready
refN_req_x       out   14    leftmost pixel column, two's complement
refN_req_y       out   14    pixel row, two's complement
refN_req_ref     out   3     reference index into list N
refN_rsp_valid   in    1     response valid
refN_rsp_ready   out   1     response ready
refN_rsp_data    in    256   32 reference pixels
================ ===== ===== ===================================================

A request asks for the 32 luma samples from column ``req_x`` to
``req_x + 31`` of row ``req_y`` in reference picture ``req_ref`` of the
channel's list. Byte ``i`` of the response (bits ``8i+7`` to ``8i``) holds the
sample at column ``req_x + i``. Coordinates outside the picture are clamped
into it by the cache, which gives the padded reference of the HEVC standard
(clause 8.5.3.3.3.1). Responses return in request order, one for each
request. The engine keeps at most 64 requests outstanding on each channel.
With ET_ENABLE set, which rows are requested for a candidate that early
termination stops, and how often, is free. Such rows can come after the CTU's
last record, and their data is not used.

Source luma
-----------

============ ===== ===== =====================================================
port         dir   width function
============ ===== ===== =====================================================
src_valid    in    1     source word valid
src_ready    out   1     source word ready
src_data     in    128   16 source pixels
============ ===== ===== =====================================================

Each CTU takes exactly 256 source words, in the CTU order of the motion
stream. Word ``k`` of a CTU carries row ``k / 4`` (integer division) and
columns ``16 * (k mod 4)`` to ``16 * (k mod 4) + 15`` of the CTU, byte ``i``
holding column ``16 * (k mod 4) + i``. Rows and columns outside the picture
are sent and ignored.

Decoder motion
--------------

============ ===== ===== =====================================================
port         dir   width function
============ ===== ===== =====================================================
mot_valid    in    1     motion word valid
mot_ready    out   1     motion word ready
mot_data     in    128   motion word
============ ===== ===== =====================================================

Each CTU takes exactly 164 motion words in this order:

========== ===== =====================================================
words      count contents
========== ===== =====================================================
0          1     CTU header
1 to 144   144   16 macroblocks in raster order, each a header and 8
                 block pairs
145 to 160 16    collocated blocks 0 to 15 of the CTU, raster order
161 to 163 3     collocated blocks of the next CTU at CTU offsets
                 (64, 16), (64, 32) and (64, 48)
========== ===== =====================================================

Bits 127 and 126 of each word give its kind (0 CTU header, 1 macroblock
header, 2 block pair, 3 collocated block). The engine counts words and does
not read these bits, which are there for tracing.

CTU header:

======== =====================================================
bits     field
======== =====================================================
6:0      ctu_x, CTU column in the picture
14:8     ctu_y, CTU row in the picture
125:15   reserved, 0 (other bits of the word are ignored)
======== =====================================================

The CTUs of a picture arrive in raster order, from (0, 0). The engine takes
the position from the header, and a new picture starts at the CTU with
``ctu_x`` and ``ctu_y`` both 0.

Macroblock header:

======== =====================================================
bits     field
======== =====================================================
0        intra: the macroblock has no motion
20:1     residual cost, unsigned
125:21   reserved, 0
======== =====================================================

The residual cost is the decoder's estimate of coding the macroblock with its
incoming motion. The cost of a 32x32 or 64x64 CU is the sum over its
macroblocks.

Block pair: two 4x4 blocks of H.264 motion. Pair ``p`` (0 to 7) of a macroblock
carries 4x4 blocks ``2p`` (bits 61:0) and ``2p + 1`` (bits 123:62), where a
4x4 block's index is ``4 * row + column`` within the macroblock. Each block
holds a list 0 half in its low 31 bits and a list 1 half above it:

======== =====================================================
bits     field of one half
======== =====================================================
13:0     horizontal vector, quarter pixels, two's complement
25:14    vertical vector, quarter pixels, two's complement
29:26    H.264 reference index
30       prediction flag
======== =====================================================

Bits 125:124 are ignored. Pairs of an intra macroblock are sent and ignored.

Collocated block: the motion of one 16x16 block of the collocated picture as
that picture was finally coded in HEVC, at the block's top-left 4x4 (the
standard's compressed motion). List 0's half is in bits 34:0 and list 1's in
bits 69:35, and bits 125:70 are ignored:

======== =====================================================
bits     field of one half
======== =====================================================
13:0     horizontal vector, quarter pixels, two's complement
25:14    vertical vector, quarter pixels, two's complement
33:26    POC distance from the collocated picture to the
         reference of that half, two's complement, clipped to
         -128 to 127
34       prediction flag
======== =====================================================

An intra collocated block has both flags 0. Blocks outside the picture are sent
and ignored. The collocated motion must be the motion that the HEVC decoder
will hold for that picture, which for the engine's own output means the skip
motion of skip CUs and the converted incoming motion elsewhere (integration
notes, section Collocated motion).

Decision records
----------------

============ ===== ===== =====================================================
port         dir   width function
============ ===== ===== =====================================================
dec_valid    out   1     record valid
dec_ready    in    1     record ready
dec_data     out   128   decision record
============ ===== ===== =====================================================

After a CTU's final partition is known, the engine sends one record for every
CU that it evaluated, in the evaluation order of the specification (section
CTU schedule): for each quadrant its four 16x16 CUs in z-order and then its
32x32 CU, and last the 64x64 CU.

========= =====================================================
bits      field
========= =====================================================
63:0      motion word of the best candidate, zero if none was evaluated
87:64     best merge cost, all ones if no candidate was evaluated
90:88     merge index of the best candidate
91        skip
92        final: the CU belongs to the final partition
94:93     size: 0 16x16, 1 32x32, 2 64x64
96:95     CU column in the CTU, in 16-pixel units
98:97     CU row in the CTU, in 16-pixel units
99        last record of the CTU
106:100   ctu_x
113:107   ctu_y
127:114   reserved, 0
========= =====================================================

Motion word
-----------

Motion is stored and sent as 64-bit words:

========= ====================================================
bits      field
========= ====================================================
13:0      list 0 horizontal vector, quarter pixels
25:14     list 0 vertical vector, quarter pixels
28:26     list 0 reference index (HEVC)
29        list 0 prediction flag
43:30     list 1 horizontal vector
55:44     list 1 vertical vector
58:56     list 1 reference index
59        list 1 prediction flag
63:60     0
========= ====================================================

A half whose prediction flag is 0 has its vector and reference index set to 0,
so that two words compare equal exactly when the standard's motion compares
equal. A vector fits the word when its horizontal part lies in -8192 to 8191
and its vertical part in -2048 to 2047, which are the H.264 limits for 2160p
(2,048 and 512 pixels). Only temporal candidates can break these limits
(specification, section Temporal candidate).

Pass-through
------------

================ ===== ===== ===============================================
port             dir   width function
================ ===== ===== ===============================================
recon_in_valid   in    1     beat valid
recon_in_data    in    512   reconstructed pixels
recon_out_valid  out   1     beat valid, two core_clk cycles later
recon_out_data   out   512   data, two core_clk cycles later
================ ===== ===== ===============================================

Every beat leaves exactly two cycles after it enters, in every state of the
engine, core reset included. The data path is never reset, so a beat offered
in the first cycle after ``core_rst_n`` rises passes unchanged. The valid path
is not reset either: reconstruction holds ``recon_in_valid`` low in its own
reset, which is the same reset, so ``recon_out_valid`` is low two cycles after
the reset is asserted and stays low until a beat enters.

AHB-Lite slave
==============

================ ===== ===== ===============================================
port             dir   width function
================ ===== ===== ===============================================
ahb_hresetn      in    1     AHB reset, low active, released on hclk
ahb_hsel         in    1     slave select
ahb_haddr        in    12    byte address
ahb_htrans       in    2     transfer kind
ahb_hwrite       in    1     write
ahb_hsize        in    3     transfer size
ahb_hwdata       in    32    write data
ahb_hready       in    1     previous transfer ends
ahb_hreadyout    out   1     this slave's ready
ahb_hrdata       out   32    read data
ahb_hresp        out   1     response: 0 OKAY, 1 ERROR
================ ===== ===== ===============================================

The slave takes an address phase when ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are high (NONSEQ or SEQ). IDLE and BUSY get an OKAY
response with no wait state. A transfer is answered with ERROR when its
address is not in the map, its address is not word aligned, its size is not
32 bits, or it writes the read-only STATUS register. ERROR takes the standard
two cycles (``ahb_hreadyout`` low, then high, ``ahb_hresp`` high in both) and
changes no register. All other transfers complete with OKAY and no wait
state. ``ahb_hreadyout`` is high in reset, so the first transfer after reset is
taken, and a write in the first address phase after ``ahb_hresetn`` rises
takes effect.

Register map
------------

Reserved bits read 0 and ignore writes.

======= ============ ====== ============ ======================================
offset  name         access reset        fields
======= ============ ====== ============ ======================================
0x000   CTRL         RW     0x00000000   0 RUN, 1 ET_ENABLE, 2 TMVP_ENABLE,
                                         3 SLICE_B, 4 COL_FROM_L0,
                                         5 NO_BACKWARD
0x004   LAMBDA       RW     0x00000000   15:0 rate multiplier, unsigned,
                                         4 fraction bits
0x008   SKIP_BIAS    RW     0x00000000   15:0 cost added to the best merge
                                         cost before the skip comparison
0x00C   PIC_SIZE     RW     0x08700F00   12:0 width, 28:16 height, in pixels,
                                         multiples of 16
0x010   NUM_REF      RW     0x00000000   2:0 active list 0 references minus 1,
                                         6:4 the same for list 1
0x020   POC_L0_LO    RW     0x00000000   POC distance of list 0 references 0
                                         to 3, 8 bits each from bit 0
0x024   POC_L0_HI    RW     0x00000000   list 0 references 4 to 7
0x028   POC_L1_LO    RW     0x00000000   list 1 references 0 to 3
0x02C   POC_L1_HI    RW     0x00000000   list 1 references 4 to 7
0x030   MAP_L0_LO    RW     0x76543210   HEVC list 0 index of H.264 list 0
                                         indices 0 to 7, 3 bits in each
                                         nibble from bit 0
0x034   MAP_L0_HI    RW     0x76543210   H.264 indices 8 to 15
0x038   MAP_L1_LO    RW     0x76543210   the same for list 1
0x03C   MAP_L1_HI    RW     0x76543210   H.264 list 1 indices 8 to 15
0x100   STATUS       RO     0x00040000   15:0 CTU_COUNT, 16 BUSY,
                                         17 CONFIG_PENDING, 18 CORE_RESET
======= ============ ====== ============ ======================================

The POC distance of a reference is ``POC(current) - POC(reference)``, which
software writes as an 8-bit two's complement number and which must lie in
-128 to 127 without clipping. NO_BACKWARD is the standard's
NoBackwardPredFlag, which software derives from the same distances.

The core never reads these registers directly. A write changes the register at
once and marks the configuration for sending. The hclk side copies all RW
registers into a holding register when a copy is marked and no transfer is in
flight, and sends it to the core. The core takes a snapshot only before it
starts a CTU, so every CTU runs with one configuration, which is the one from
the newest snapshot that had arrived when it started. STATUS comes back the
same way, so it lags the core by at most six hclk and four core_clk cycles,
except across an AHB reset alone (section Where requests meet).

STATUS fields:

=============== ==============================================================
field           meaning
=============== ==============================================================
CTU_COUNT       CTUs whose last record has been sent since the core left
                reset, modulo 65,536
BUSY            the core has taken a CTU header and not yet sent that CTU's last
                record
CONFIG_PENDING  a configuration is marked or in flight and the core has not
                taken it
CORE_RESET      the core is in reset as seen on hclk
=============== ==============================================================

Where requests meet
===================

============================================== =================================
case                                           outcome
============================================== =================================
AHB write while a snapshot is in flight        The register changes at once, the
                                               holding register does not. The
                                               new value goes in the next
                                               snapshot.
Two writes before the core's next CTU          The core takes the newest values;
                                               the older ones are never used.
Writes without a pause                         Each write starts the snapshot
                                               transfer over, so the core takes
                                               a configuration only after the
                                               registers stay unchanged for one
                                               whole two-part transfer.
AHB read of a register                         Returns the register, not the
                                               value that the core uses.
STATUS read while the core changes it          Returns the value of either
                                               side of the change: the order
                                               is free.
Ingest write and list builder read on a        The read goes first and the write
collocated macro in one cycle                  waits a cycle. The two touch
                                               different CTUs, so results do not
                                               depend on the order.
Motion or source words for the next CTU        Taken into the other half of the
while a CTU is worked                          store. A third CTU waits with
                                               ready low. A CTU's halves are
                                               freed when its records begin,
                                               after its final motion is
                                               written back and the previous
                                               CTU's last record has reached
                                               dec_data.
core reset alone                               Core logic and STATUS restart.
                                               Registers keep their values, and
                                               the hclk side sends a full
                                               snapshot, which the core waits
                                               for before its first CTU.
                                               Traffic restarts at a picture
                                               start.
AHB reset alone                                Registers take their reset values
                                               and a full snapshot is sent.
                                               STATUS keeps the value that it
                                               has at the reset's first hclk
                                               edge until at most four hclk and
                                               three core_clk cycles after
                                               ahb_hresetn rises, and then lags
                                               as at other times. The core
                                               finishes its CTU with the old
                                               configuration and takes the
                                               snapshot before the next one. A
                                               CTU that starts within one hclk
                                               and four core_clk cycles of
                                               ahb_hresetn falling may still run
                                               with the old configuration.
Both resets together                           As each alone; the core starts
                                               with reset values.
============================================== =================================

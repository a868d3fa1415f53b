# mce_top, one flat block on ASAP7
include = "signoff/mce.limits.toml"
design = "design.json"

# Every tool's time-out three times over: at 112,000 cells the constraint audit of the routed layout had not
# ended after 60 minutes (run p20)
patience = 3

# Synthesized netlist and the routed layout of the flow, with the GDS streamed from it
[files]
synth = "build/flow/synth/mce_top.v"
def = "build/flow/final/mce_top.def"
gds = "build/flow/final/mce_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/mce_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mce_shift.sdc"]

# Scan ports in functional mode carry no traffic, so their budgets are our own: half a period on each
# clock, with chain 39 on hclk.
[[timing.port]]
name = ["scan_in[39]", "scan_out[39]"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.347]
output_ns = [0.0, 0.347]

# SRAMs: the kit's views with our own behavioural models
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

# Scan chains are stitched after global placement.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones after the floorplan and the chains are stitched by location after global placement"

# Inputs that the engine never reads, by the interface
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "a transfer is taken when ahb_htrans[1] is high; NONSEQ and SEQ, and IDLE and BUSY, are answered alike"

[[allow]]
what = "unread_input"
names = [
  "mot_data[70]", "mot_data[71]", "mot_data[72]", "mot_data[73]", "mot_data[74]", "mot_data[75]",
  "mot_data[76]", "mot_data[77]", "mot_data[78]", "mot_data[79]", "mot_data[80]", "mot_data[81]",
  "mot_data[82]", "mot_data[83]", "mot_data[84]", "mot_data[85]", "mot_data[86]", "mot_data[87]",
  "mot_data[88]", "mot_data[89]", "mot_data[90]", "mot_data[91]", "mot_data[92]", "mot_data[93]",
  "mot_data[94]", "mot_data[95]", "mot_data[96]", "mot_data[97]", "mot_data[98]", "mot_data[99]",
  "mot_data[100]", "mot_data[101]", "mot_data[102]", "mot_data[103]", "mot_data[104]", "mot_data[105]",
  "mot_data[106]", "mot_data[107]", "mot_data[108]", "mot_data[109]", "mot_data[110]", "mot_data[111]",
  "mot_data[112]", "mot_data[113]", "mot_data[114]", "mot_data[115]", "mot_data[116]", "mot_data[117]",
  "mot_data[118]", "mot_data[119]", "mot_data[120]", "mot_data[121]", "mot_data[122]", "mot_data[123]",
  "mot_data[124]", "mot_data[125]", "mot_data[126]", "mot_data[127]",
]
reason = "bits 70 and up of a motion word carry the second 4x4 block of a pair, which the 8x8 rule never takes, the reserved fields and the word kind, which is there for tracing"

[[allow]]
what = "unread_input"
names = [
  "ref0_rsp_data[184]", "ref0_rsp_data[185]", "ref0_rsp_data[186]", "ref0_rsp_data[187]", "ref0_rsp_data[188]", "ref0_rsp_data[189]",
  "ref0_rsp_data[190]", "ref0_rsp_data[191]", "ref0_rsp_data[192]", "ref0_rsp_data[193]", "ref0_rsp_data[194]", "ref0_rsp_data[195]",
  "ref0_rsp_data[196]", "ref0_rsp_data[197]", "ref0_rsp_data[198]", "ref0_rsp_data[199]", "ref0_rsp_data[200]", "ref0_rsp_data[201]",
  "ref0_rsp_data[202]", "ref0_rsp_data[203]", "ref0_rsp_data[204]", "ref0_rsp_data[205]", "ref0_rsp_data[206]", "ref0_rsp_data[207]",
  "ref0_rsp_data[208]", "ref0_rsp_data[209]", "ref0_rsp_data[210]", "ref0_rsp_data[211]", "ref0_rsp_data[212]", "ref0_rsp_data[213]",
  "ref0_rsp_data[214]", "ref0_rsp_data[215]", "ref0_rsp_data[216]", "ref0_rsp_data[217]", "ref0_rsp_data[218]", "ref0_rsp_data[219]",
  "ref0_rsp_data[220]", "ref0_rsp_data[221]", "ref0_rsp_data[222]", "ref0_rsp_data[223]", "ref0_rsp_data[224]", "ref0_rsp_data[225]",
  "ref0_rsp_data[226]", "ref0_rsp_data[227]", "ref0_rsp_data[228]", "ref0_rsp_data[229]", "ref0_rsp_data[230]", "ref0_rsp_data[231]",
  "ref0_rsp_data[232]", "ref0_rsp_data[233]", "ref0_rsp_data[234]", "ref0_rsp_data[235]", "ref0_rsp_data[236]", "ref0_rsp_data[237]",
  "ref0_rsp_data[238]", "ref0_rsp_data[239]", "ref0_rsp_data[240]", "ref0_rsp_data[241]", "ref0_rsp_data[242]", "ref0_rsp_data[243]",
  "ref0_rsp_data[244]", "ref0_rsp_data[245]", "ref0_rsp_data[246]", "ref0_rsp_data[247]", "ref0_rsp_data[248]", "ref0_rsp_data[249]",
  "ref0_rsp_data[250]", "ref0_rsp_data[251]", "ref0_rsp_data[252]", "ref0_rsp_data[253]", "ref0_rsp_data[254]", "ref0_rsp_data[255]",
  "ref1_rsp_data[184]", "ref1_rsp_data[185]", "ref1_rsp_data[186]", "ref1_rsp_data[187]", "ref1_rsp_data[188]", "ref1_rsp_data[189]",
  "ref1_rsp_data[190]", "ref1_rsp_data[191]", "ref1_rsp_data[192]", "ref1_rsp_data[193]", "ref1_rsp_data[194]", "ref1_rsp_data[195]",
  "ref1_rsp_data[196]", "ref1_rsp_data[197]", "ref1_rsp_data[198]", "ref1_rsp_data[199]", "ref1_rsp_data[200]", "ref1_rsp_data[201]",
  "ref1_rsp_data[202]", "ref1_rsp_data[203]", "ref1_rsp_data[204]", "ref1_rsp_data[205]", "ref1_rsp_data[206]", "ref1_rsp_data[207]",
  "ref1_rsp_data[208]", "ref1_rsp_data[209]", "ref1_rsp_data[210]", "ref1_rsp_data[211]", "ref1_rsp_data[212]", "ref1_rsp_data[213]",
  "ref1_rsp_data[214]", "ref1_rsp_data[215]", "ref1_rsp_data[216]", "ref1_rsp_data[217]", "ref1_rsp_data[218]", "ref1_rsp_data[219]",
  "ref1_rsp_data[220]", "ref1_rsp_data[221]", "ref1_rsp_data[222]", "ref1_rsp_data[223]", "ref1_rsp_data[224]", "ref1_rsp_data[225]",
  "ref1_rsp_data[226]", "ref1_rsp_data[227]", "ref1_rsp_data[228]", "ref1_rsp_data[229]", "ref1_rsp_data[230]", "ref1_rsp_data[231]",
  "ref1_rsp_data[232]", "ref1_rsp_data[233]", "ref1_rsp_data[234]", "ref1_rsp_data[235]", "ref1_rsp_data[236]", "ref1_rsp_data[237]",
  "ref1_rsp_data[238]", "ref1_rsp_data[239]", "ref1_rsp_data[240]", "ref1_rsp_data[241]", "ref1_rsp_data[242]", "ref1_rsp_data[243]",
  "ref1_rsp_data[244]", "ref1_rsp_data[245]", "ref1_rsp_data[246]", "ref1_rsp_data[247]", "ref1_rsp_data[248]", "ref1_rsp_data[249]",
  "ref1_rsp_data[250]", "ref1_rsp_data[251]", "ref1_rsp_data[252]", "ref1_rsp_data[253]", "ref1_rsp_data[254]", "ref1_rsp_data[255]",
]
reason = "the 16 columns and their 8-tap filters take 23 of the 32 samples of a response; bytes 23 to 31 are never read"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "core_rst_n enters the core through a two-flop synchronizer (u_core_reset) that asserts and releases on core_clk, and the stream handshake gates through one synchronizer for each interface (u_mot_reset, u_src_reset, u_ref0_reset, u_ref1_reset, u_dec_reset) that clears at once and releases through two flops"

# Configuration and status handshake between hclk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["*ahb_reset_n_q", "*request_q", "*ack_q", "*withdraw_q", "*release_q*"]
reason = "request and acknowledge toggles, the withdraw request and each side's reset state cross through mce_sync"

[[crossing]]
scheme = "qualified"
from = ["*config_hold_q*", "*second_q", "*status_hold_q*"]
reason = "the holding register and its transfer kind change only with no transfer in flight; the core reads them on a synchronized request toggle and at a take while the acknowledge is held, and hclk copies the status buffer into status_q on a synchronized toggle"

# mce_top, one flat block on ASAP7
include = "signoff/mce.limits.toml"
design = "design.json"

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

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "core_rst_n is asserted asynchronously and released through mce_reset_sync"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "in shift scan_mode takes the reset synchronizers out of the path and the tester holds core_rst_n steady"

# Configuration and status handshake between hclk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["*ahb_reset_n_q", "*request_q", "*ack_q", "*withdraw_q", "*release_q*"]
reason = "request and acknowledge toggles, the withdraw request and each side's reset state cross through mce_sync"

[[crossing]]
scheme = "qualified"
from = ["*config_hold_q*", "*second_q", "*status_hold_q*"]
reason = "the holding register and its transfer kind change only with no transfer in flight; the core reads them on a synchronized request toggle and at a take while the acknowledge is held, and hclk copies the status buffer into status_q on a synchronized toggle"

# Merge-candidate engine: one flat block on ASAP7 (SS, TT, FF)
kind = "block"
kit = "asap7"
cells = 156000                     # ceiling: twice the planned 78,000 standard cells

[limits]
ir_drop_pct = 2.5                  # static drop on each rail

[routing]
top_layer = "M7"                   # signal and clock routing M1 to M7
top_supply_layer = "M9"            # M8 and M9 carry power

[power]
macro_mw.fakeram_256x64 = 3.0      # IR analysis estimates per macro
macro_mw.fakeram7_128x64 = 2.0
macro_mw.fakeram_256x128 = 5.0

[timing]
max_delay_ns = 0.694               # bound on each crossing and asynchronous input

# Clocks: the first entry that matches binds

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.694                  # 1.44 GHz
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.0                    # 500 MHz AHB-Lite fabric, asynchronous to core_clk
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # 100 MHz scan shift on every clock
uncertainty_ns = [0.008, 0.021]

# Port budgets by interface, functional mode

[[timing.port]]
name = ["ref0_*", "ref1_*"]        # reference cache, north edge
modes = ["func"]
input_ns = [0.0, 0.280]
output_ns = [0.0, 0.280]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["src_*"]                   # source luma stream, south edge
modes = ["func"]
input_ns = [0.0, 0.310]
output_ns = [0.0, 0.310]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["mot_*"]                   # decoder motion, south edge, far side of the die
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["dec_*"]                   # decision records to mode decision, east edge
modes = ["func"]
input_ns = [0.0, 0.280]
output_ns = [0.0, 0.280]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["ahb_*"]                   # AHB-Lite slave on hclk, south edge
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["recon_in_*", "recon_out_*"]   # 512-bit reconstructed-pixel pass-through, west to east
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]                       # clocks, resets and scan ports in functional mode
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]                       # every port during scan shift
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_cycles_per_ctu"    # FIGURE cycles_per_ctu of the sustained 4-CTU workload
max = 9000

[[goal]]
figure = "die_area_um2"            # outline at RTL freeze: 262.224 x 163.890 um, 1.6:1 at 62% utilization
max = 42976

# mce_top: merge-candidate engine

`mce_top` is the merge-candidate engine of an H.264-to-HEVC transcoder. It
takes the motion of a decoded H.264 picture, builds HEVC merge candidate lists
from it, interpolates each candidate's prediction with sixteen 8-tap luma
columns, and decides for every 16x16, 32x32 and 64x64 coding unit of a CTU
whether a merge candidate is good enough to code it as skip. It is one flat
block on ASAP7 at 1.44 GHz with twelve SRAM macros, and the transcoder has one
in each of its eight encoder cores.

![Routed layout of mce_top, run p25](doc/images/mce_route.png)

**Status: not signed off.** The RTL is frozen at commit `f9e3fd2`. Its layout
(run p25) routes with no router violation, and its whole `signoff run` passes
24 checks, among them crossings, structure, equivalence, gate-level simulation,
LVS, DRC, grid, parasitics, power, IR drop, sdc, constrained and exceptions. It
fails setup at SS in functional mode by 9.1 ps (179 input-port and clock-gate
endpoints), the port-register skew of the clocks check (one register 135 ps
after the core_clk mean at SS, 34.7 ps allowed), the port-buffer item of the
electrical check (`src_valid`), and the register-by-register RTL comparison of
the columns' tap windows; the record check has no row yet. Each open item
stands in `signoff/pending` with its figure.

## Targets and measured results

Run p25 is the CI run of commit `f9e3fd2` on a clean clone, six threads, and
its whole `signoff run` (see [runs/p25.rst](runs/p25.rst)). Placement figures
use ideal clocks and estimated wires; routed figures use the extracted layout.
"Flow" marks the flow's own timing, "sign-off" the sign-off command's.

| target | specification | measured | run, commit |
|---|---|---|---|
| core_clk setup, 694 ps, 5% OCV, 21 ps uncertainty | slack at least 0 | placed -50.3 ps (one port-to-port path; registers -15.9 ps); after the tree +1.3 ps SS; routed -4.7 ps SS, +121.8 ps FF (flow); sign-off: -9.1 ps at SS in func mode, 179 of 49,665 endpoints, TNS -0.52 ns; TT and FF pass | p25, f9e3fd2 |
| hold, 8 ps uncertainty | slack at least 0 | routed +11.4 ps SS, +5.2 ps FF (flow); sign-off passes at every corner in both modes | p25, f9e3fd2 |
| shift mode, 10 ns | slack at least 0 | sign-off passes at SS, TT and FF | p25, f9e3fd2 |
| hclk 500 MHz | slack at least 0 | sign-off passes | p25, f9e3fd2 |
| throughput | at most 9,000 cycles per CTU | 8,102 cycles per CTU (bench workload) | p25, f9e3fd2 |
| cells | about 78,000 planned | 91,928 after synthesis, 102,633 placed, 119,311 routed | p25, f9e3fd2 |
| SLVT share | at most 32% of cells | 8.9% routed (11.4% placed) | p25, f9e3fd2 |
| die outline | rectangle 1.6:1 at 62% | 262.224 x 163.890 um (1.600:1), 42,975.9 um2 | p25, f9e3fd2 |
| utilization | 62% at floorplan | 61.9% at floorplan, 67.7% routed | p25, f9e3fd2 |
| routing | signals M1 to M7, power M8 and M9 | global route 13 edges over the 5% reserve, none without a free track; 0 router violations; sign-off routing, LVS and DRC pass (the DRC markers all lie in rules that stock blocks break) | p25, f9e3fd2 |
| clock tree | skew bounded, SRAMs on the register tree, pin slew 60 ps at TT | core_clk flops 448 to 531 ps at SS, SRAMs -6.6 to +42.6 ps from their mean (placement estimate on the final layout); sign-off clocks: pin slew and tree pass; port registers fail, u_cost.half_sum[1] 135.1 ps after the mean at SS (34.7 ps allowed), 63 of 2,787 over at SS, 9 at TT and FF | p25, f9e3fd2 |
| static IR drop | at most 2.5% per rail | sign-off 1.94% on VDD (13.6 mV), 1.70% on VSS, at 172 mW, fed over the 24 M9 pins of each rail | p25, f9e3fd2 |
| scan | 40 chains (39 core_clk, 1 hclk), at most 600 flops | 38 of 592, one of 556, hclk 580; every chain shifts its pattern on the final netlist | p25, f9e3fd2 |
| bench, coverage, mutants | all runs pass, 90% lines and branches, 85% and 70% of mutants | 9 of 9 runs; lines 99.35%, branches 98.87%; 26 of 30 (86.7%), 20 of 20 in control logic | p25, f9e3fd2 |
| four-state reset, turnaround | no unknown control output after reset; 7 cycles | passes (1,581 samples); worst turnaround 7 cycles in 1,291 | p25, f9e3fd2 |
| equivalence with the RTL | proved | placed and final netlists proved in every CI run; sign-off's equiv passes; its rtl check fails on the tap windows (see Open) | p25, f9e3fd2 |

The target of the trial placement, no worse than -35 ps at SS with ideal
clocks, is met by the registers (-15.9 ps, after the setup repair that
placement now ends with) but not by the design as a whole: the path from
core_rst_n through the mot_ port gate's test bypass to mot_ready reads -50.3 ps
against its bound of one core period. The tree's repair closes both.

## RTL freeze and die outline

RTL freeze is declared at commit `f9e3fd2`. The freeze first declared at
`8e171a2` was reopened for changes that sign-off reports called for: the core
reset now asserts through its synchronizer, with no test-mode bypass (the
crossings check found the pin reaching 2,101 flops' data inputs), the stream
handshake outputs drop with the pin through one gate per interface, the tap
window is widened in a function, and assertions are off while their reset is
unknown. From here on an RTL change needs a reason from a report, a review or a
failing test. At the 62% starting utilization the synthesized netlist of the
freeze gives a die of 262.224 x 163.890 um (42,975.9 um2), a core of
257.904 x 159.570 um (41,154.7 um2), and 61.9% utilization at floorplan. That
outline is proposed as the goal on die_area_um2.

## What is closed and what is open

Closed:

- Specification, interface, integration notes and design review (`doc/`), the
  reference model, the RTL of every unit, and the self-checking testbench, all
  nine runs passing with coverage and mutant scores above their bars.
- Clock-domain crossings: sign-off passes every entry, the core reset included.
- Scan: 40 chains of at most 592 flops, stitched by location, each on one
  clock, with every clock gate opened by scan_en in shift; a shift through
  every chain of the final netlist returns its pattern.
- Power grid: M5 straps every 5.4 um and M7 to M9 every 10.8 um since the drop
  of 6.04% on the p22 layout; sign-off reads 1.94% on VDD and 1.70% on VSS.
- Clock trees, global route with a free track on every edge, detailed route
  without a router violation, fill and the GDS; DRC, LVS, routing,
  parasitics and grid pass in sign-off.
- Equivalence of the placed and the final netlist with the RTL in every CI run.

Open:

- Setup at SS, functional mode: sign-off reads -9.1 ps at
  `u_ingest.clockgate$_58/ENA` (from `mot_valid`) and 178 more endpoints, most
  of them input-port registers (`ref0_`/`ref1_` response data, `src_data`,
  `recon_in_data`, `scan_in`), each a few ps short. The flow sees one miss of
  4.7 ps, the clock gate, which the ECO's timing repair does not touch; it is
  listed as `flow.setup` in `signoff/pending`. Since the RTL changes of this
  freeze the clock tree is about 160 ps deeper (core_clk flops at 448 to
  531 ps against 284 to 336 ps in run p22), for a reason not yet found; the
  port budgets count from the tree's mean, so the wider spread costs the port
  registers.
- electrical, port buffers: `src_valid` reaches an AND gate with no buffer
  between. The setup repair after placement removed that input buffer (it is
  present after synthesis, gone in the placed netlist); the repair needs
  `-skip_buffer_removal` or the port buffered again afterwards.
- rtl: the 2,048 tap-window flops of the 16 columns have next states other
  than the RTL's in sign-off's register-by-register comparison, though each
  depends on the same registers as in the RTL, and the final netlist is proved
  equal to the RTL at its outputs in every CI run. The cause is not found.
- clocks, port registers: `u_cost.half_sum[1]` is clocked 135.1 ps after the
  core_clk mean at SS (bound 34.7 ps), and 62 more port registers are over at
  SS (9 at TT and FF). sdc, constrained and exceptions pass; the timing audit
  behind them ended 2 hours 18 minutes into the run.
- record: `runs/signoff.csv` has no row, since the whole run was not made with
  `--record`.
- The placement target of the trial, as above.

The CI run of commit `f58e7c2` (flow identical to `f9e3fd2`) on a clean clone
with an empty home folder passed all 21 steps in 49 minutes and gave the same
final netlist as run p25; the one setup miss that the flow sees stands in
`signoff/pending` as `flow.setup`.

## Building and testing

The test command is `bash .ci/run`. It runs the sign-off command's lock,
design, bench, coverage and mutant checks, the own RTL checks, the flow at
full size through detailed routing, the ECO and the GDS, early sign-off on the
placed layout, the floorplan and scan check, the router's markers and slack,
equivalence of the placed and final netlists with the RTL, and the layout
checks (scan shift through every chain, SLVT share, utilization, clock
figures). Every own check is also run on a bad input that it must reject. A
failing item of the project's own checks passes only where `signoff/pending`
lists it.

| target | what it does |
|---|---|
| `make synth` | synthesis of `mce_top` at the slow corner, cells by unit |
| `make floorplan`, `make place` | floorplan, power grid, scan insertion and placement |
| `make cts`, `make grt`, `make route` | clock trees, global route, detailed route with the repair on the routed layout |
| `make eco`, `make final` | the ECO on the routed database, then fill, the final DEF and the GDS |
| `make early` | `signoff run --early` on the placed layout |
| `make check-floorplan` | the floorplan and scan targets on the placed layout |
| `make equivalence`, `make equivalence-final` | the placed and the final netlist against the RTL |
| `make picture`, `make picture-route` | the placed and routed layout pictures |
| `scripts/checks/run_rtl_checks.sh DIR` | four-state reset, cycles per CTU and turnaround |
| `scripts/layout/run_layout_checks.sh DEF NETLIST CHAINS DIR` | scan shift, SLVT share, utilization and clock figures |
| `python3 model/gen_cases.py tests/cases` | regenerates the test cases from the reference model |

Each stage keeps its database under `build/` and runs again only when the
content of its inputs changes. The whole sign-off is `signoff run
signoff/mce.toml` after `make final`.

The project needs these tools on the machine: `signoff` (the sign-off
command, which judges the design and is configured in `signoff/`), the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst) with their versions and the step each one
runs, OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Verilator,
Yosys and Python 3. Everything that is specific to one of those tools lives in
`tools/`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench, the four-state reset bench and the SRAM behavioural models |
| `model/` | reference model and case generator |
| `tests/cases/` | generated test inputs and expected records, and the checks' bad inputs |
| `tests/unit/` | unit testbenches |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and ECO scripts |
| `signoff/` | sign-off configuration, locked limits and the open items |
| `scripts/` | the floorplan and scan check, the RTL checks and the layout checks |
| `runs/` | the table of layout runs and a record of each run that decided something |
| `doc/` | specification, interface, integration notes, design review, verification |
| `tools/` | tool-specific scripts and notes |

# mce_top: merge-candidate engine

`mce_top` is the merge-candidate engine of an H.264-to-HEVC transcoder. It
takes the motion of a decoded H.264 picture, builds HEVC merge candidate lists
from it, interpolates each candidate's prediction with sixteen 8-tap luma
columns, and decides for every 16x16, 32x32 and 64x64 coding unit of a CTU
whether a merge candidate is good enough to code it as skip. It is one flat
block on ASAP7 at 1.44 GHz with twelve SRAM macros, and the transcoder has one
in each of its eight encoder cores.

![Routed layout of mce_top, run p15](doc/images/mce_route.png)

**Status: not signed off.** The RTL, reference model and testbench are complete
and agree on every directed case. The layout was routed once, on older RTL
(run p15); on the current RTL the flow reaches global route, timing misses the
clock, and no layout has been through sign-off. The RTL is not frozen.

## Targets and measured results

Figures from runs that used the named commit. Placement runs time setup with
placement parasitics and ideal clocks; routed runs with extracted parasitics.
`signoff` has not yet judged a layout, so no figure below is signed off.

| target | specification | measured | run, commit |
|---|---|---|---|
| core_clk setup at SS, 694 ps, 5% OCV, 21 ps uncertainty | slack at least 0 | -105.3 ps WNS, -9.47 ns TNS after placement (-66.9 ps, -5.69 ns at db05226, before the rate-term change) | p18, 7ff4279 |
| same, after the clock tree and repair | slack at least 0 | -22.2 ps at SS, +103.4 ps at FF; -131.9 ps after global route | p16, f61dd64 |
| same, routed and extracted | slack at least 0 | -420.5 ps WNS (an AHB read path since fixed in the RTL), -9.6 ns TNS | p15, 1427447 |
| hold at SS and FF, 8 ps uncertainty | slack at least 0 | -38.1 / -29.3 ps routed, +17.3 / +5.4 ps after repair on the routed layout | p15, 1427447 |
| hclk 500 MHz | slack at least 0 | +563 ps worst at placement | p17, db05226 |
| throughput | at most 9,000 cycles per CTU | 8,102 cycles per CTU (bench workload) | bench on 7ff4279 |
| cells | about 78,000 planned | 93,942 after synthesis, 105,486 placed | p18, 7ff4279 |
| SLVT share | at most 32% of cells | 7.5% after placement | p18, 7ff4279 |
| outline | rectangle 1.6:1 | 264.384 x 165.240 um (1.600:1) | p18, 7ff4279 |
| starting utilization | 62% | 61.9% at floorplan, 63.8% placed | p18, 7ff4279 |
| routing layers | signals M1 to M7, power M8 and M9 | global route with no overflow, 1 router marker | p15, 1427447 |
| static IR drop | at most 2.5% per rail | not measured | |
| scan | 40 chains (39 core_clk, 1 hclk), at most 600 flops | 39 core_clk chains of up to 616 flops, hclk chain 581 | p18, 7ff4279 |
| bench, coverage, mutants | all runs pass, 90% lines and branches, 85% of mutants | 9 of 9 runs pass; coverage passes; 26 of 30 mutants (86.7%) and 19 of 20 in control logic | 7ff4279 |
| equivalence of the placed netlist with the RTL | proved | proved in 63 s | p3, dca1944, and every CI run |


## What is closed and what is open

Closed:

- The specification, interface, integration notes and design review (`doc/`),
  the reference model with its directed cases, the RTL of every unit, and the
  self-checking testbench. All nine bench runs pass, each record equal to the
  model's, and the sustained four-CTU workload measures 8,102 cycles per CTU.
- Synthesis, floorplan, scan insertion and placement at full size on the
  designed floorplan, with all twelve SRAMs upright; clock trees within 30 ps
  of skew, global route without overflow, detailed route with one router
  marker and a GDS in the flow (run p15, on older RTL). On the latest RTL the
  global route ends with 6 overflowing edges (run p16).
- Equivalence of the placed netlist with the RTL, in every CI run.
- Early sign-off on the placed layout (constraints, exceptions, taps) in both
  modes.

Open, each with its figure in `signoff/pending`:

- Setup at SS misses by 67 to 105 ps after placement, against 35 ps aimed for
  at this stage; the worst paths run from the columns into the cost lanes'
  row sums, and through the list builder and the decision writer, and the
  figure moves by about 40 to 60 ps between placements of the same logic.
- The core has 23,995 scan flops, so its 39 chains hold up to 616 flops
  against 600.
- Two surviving mutants point at missing tests (the next CTU's B2 from the
  corner register, and a bit-11 step in the 32x32 keep compare); three more
  are unobservable by reasoning but not proved (section Results of the
  verification document).
- The routed layout has not been through `signoff`, so every layout, timing,
  power, drop, DRC and LVS check is still open, and the RTL is not frozen.
- Synthesis gives 93,942 cells against the 78,000 planned; the specification
  (section Cells, area and power) gives the reason.

## Building and testing

The test command is `bash .ci/run`. It runs the sign-off command's lock,
design, bench and mutant checks, the flow at full size as far as it goes
(synthesis, floorplan, placement, clock tree, global and detailed route), early
sign-off on the placed layout, the floorplan and scan check, and equivalence of
the placed netlist with the RTL. A failing item of the project's own checks
passes only where `signoff/pending` lists it.

| target | what it does |
|---|---|
| `make synth` | synthesis of `mce_top` at the slow corner, cells by unit |
| `make floorplan`, `make place` | floorplan, power grid, scan insertion and placement |
| `make cts`, `make grt`, `make route`, `make final` | clock trees, global route, detailed route, the final DEF and GDS |
| `make early` | `signoff run --early` on the placed layout |
| `make check-floorplan` | the floorplan and scan targets on the placed layout |
| `make equivalence` | the placed netlist against the RTL |
| `make picture`, `make picture-route` | the placed and routed layout pictures |
| `python3 model/gen_cases.py tests/cases` | regenerates the test cases from the reference model |

Each stage keeps its database under `build/` and runs again only when the
content of its inputs changes.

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
| `tb/` | self-checking testbench and the SRAM behavioural models |
| `model/` | reference model and case generator |
| `tests/cases/` | generated test inputs and expected records |
| `tests/unit/` | unit testbenches |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | floorplan, power grid, scan, placement, clock tree and routing scripts |
| `signoff/` | sign-off configuration, locked limits and the open items |
| `scripts/` | the floorplan and scan check |
| `runs/` | the table of layout runs and a record of each run that decided something |
| `doc/` | specification, interface, integration notes, design review, verification |
| `tools/` | tool-specific scripts and notes |

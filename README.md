# mce_top: merge-candidate engine

`mce_top` is the merge-candidate engine of an H.264-to-HEVC transcoder. It
takes the motion of a decoded H.264 picture, builds HEVC merge candidate lists
from it, interpolates each candidate's prediction with sixteen 8-tap luma
columns, and decides for every 16x16, 32x32 and 64x64 coding unit of a CTU
whether a merge candidate is good enough to code it as skip. It is one flat
block on ASAP7 at 1.44 GHz with twelve SRAM macros, and the transcoder has one
in each of its eight encoder cores.

![Routed layout of mce_top, run p30](doc/images/mce_route.png)

**Status: not signed off.** No whole `signoff run` has passed. The last whole
run judged the layout of run p29 (commit `8451168`). It passed 27 checks:
lock, placement, size, design, structure, grid, bench, crossings, equiv,
coverage, lvs, parasitics, electrical, corners, macros, rtl, power, ir,
gatesim, routing, drc, mutants, exceptions, constrained, clocks, sdc and
goals. Slack failed, by 2.6 ps of setup at SS on 14 pass-through inputs. Commit
`daf993e` adds an ECO step that removes hold buffers the path does not need.
On that layout (run p30, which the CI run reproduces) sign-off's slack and
electrical checks pass, with setup at +8.2 ps and hold at +1.7 ps. No whole run
was made on run p30, so its other checks are known only from the p29 layout.
The two layouts differ by 203 hold buffers and the 202 nets routed again
around them. The record is in `runs/signoff.csv`: the whole run of p29 wrote
it, and the slack and electrical run of p30 renewed those two checks' figures.

## Targets and measured results

Run p29 is the CI run of commit `8451168` on a clean clone, six threads, and
its whole `signoff run` ([runs/p29.rst](runs/p29.rst)). Run p30 is the CI run
of commit `daf993e`, which adds the ECO step, and its `signoff run --only
slack,electrical` ([runs/p30.rst](runs/p30.rst)). Placement figures use ideal
clocks and estimated wires; routed figures use the extracted layout. "Flow"
marks the flow's own timing, "sign-off" the sign-off command's.

| target | specification | measured | run, commit |
|---|---|---|---|
| core_clk setup, 694 ps, 5% OCV, 21 ps uncertainty | slack at least 0 | placed +19.5 ps SS; after the tree +0.5 ps; routed, after the ECO, +10.0 ps SS and +135.6 ps FF (flow); sign-off +8.2 ps over all modes and corners | p30, daf993e |
| | | sign-off -2.6 ps at SS in func mode, 14 of 49,665 endpoints, TNS -14.1 ps (before the ECO step) | p29, 8451168 |
| hold, 8 ps uncertainty | slack at least 0 | routed +16.1 ps SS, +6.4 ps FF (flow); sign-off +1.7 ps over all modes and corners | p30, daf993e |
| shift mode, 10 ns | slack at least 0 | sign-off passes at SS, TT and FF | p30, daf993e |
| hclk 500 MHz | slack at least 0 | sign-off passes | p30, daf993e |
| throughput | at most 9,000 cycles per CTU | 8,102 cycles per CTU (bench workload) | p30, daf993e |
| cells | about 78,000 planned | 92,109 after synthesis, 101,088 placed, 114,574 routed | p30, daf993e |
| SLVT share | at most 32% of cells | 16.0% routed (12.9% placed) | p30, daf993e |
| die outline | rectangle 1.6:1 at 62% | 262.224 x 163.890 um (1.600:1), 42,975.9 um2 | p30, daf993e |
| utilization | 62% at floorplan | 61.9% at floorplan, 67.2% routed | p30, daf993e |
| routing | signals M1 to M7, power M8 and M9 | global route 5 edges over the 5% reserve, none without a free track; 0 router violations; sign-off routing, LVS and DRC pass (the DRC markers all lie in rules that stock blocks break) | p29, 8451168 |
| clock tree | skew bounded, SRAMs on the register tree, pin slew 60 ps at TT | core_clk flops 303.3 to 336.5 ps at SS (flow's extraction), port registers within +17.0 ps of the mean, SRAMs -11.5 to +11.8 ps; sign-off clocks passes: port registers within 19.0 ps of the mean at SS, 22.7 at TT, 25.6 at FF (34.7 allowed), clock-pin slew 38.6 ps at TT | p29, 8451168 |
| static IR drop | at most 2.5% per rail | sign-off 1.94% on VDD (13.6 mV), 1.76% on VSS, at 173 mW, fed over the 24 M9 pins of each rail | p29, 8451168 |
| scan | 40 chains (39 core_clk, 1 hclk), at most 600 flops | 38 of 592, one of 556, hclk 580; every chain shifts its pattern on the final netlist | p30, daf993e |
| bench, coverage, mutants | all runs pass, 90% lines and branches, 85% and 70% of mutants | 9 of 9 runs; lines 99.35%, branches 98.87%; 26 of 30 mutants (86.7%), 20 of 20 in control logic | p29, 8451168 |
| four-state reset, turnaround | no unknown control output after reset; 7 cycles | passes (1,581 samples); worst turnaround 7 cycles in 1,291 | p30, daf993e |
| equivalence with the RTL | proved | placed and final netlists proved in every CI run; sign-off's equiv and rtl pass | p29, 8451168 |

The target of the trial placement, no worse than -35 ps at SS with ideal
clocks, is met: +19.5 ps (run p29; -33.5 ps in run p26 before every port
kept its buffer).

## RTL freeze and die outline

RTL freeze is declared at commit `bcba0ef`. It reopens the freeze of
`f9e3fd2` for two changes that reports called for. Each port reset gate is now
written as its register ORed with scan_mode and the pin, which synthesis maps
to one gate. The select form came out with a redundant term that kept a timed
path from `core_rst_n` to `mot_ready`, -50.3 ps placed, in run p25. The
columns' mirror-flag copies are packed, so that sign-off's register-by-register
comparison matches the tap windows; rtl now passes. From here on an RTL change
needs a reason from a report, a review or a failing test. The die outline is
unchanged: 262.224 x 163.890 um (42,975.9 um2), a core of 257.904 x 159.570 um
(41,154.7 um2), 61.9% utilization at floorplan. It is proposed as the goal on
die_area_um2.

## What is closed and what is open

Closed:

- Specification, interface, integration notes and design review (`doc/`), the
  reference model, the RTL of every unit, and the self-checking testbench, all
  nine runs passing with coverage and mutant scores above their bars.
- Every sign-off check but slack on the layout of run p29, in one whole run:
  crossings, structure, equivalence and the register-by-register RTL
  comparison, gate-level simulation, LVS, DRC, grid, parasitics, power, IR
  drop, electrical (every port keeps its buffer), clocks (port registers
  within 5% of the period of the mean at every corner), sdc, constrained and
  exceptions.
- Slack and electrical on the layout of run p30 (commit `daf993e`).
- Clock tree of SLVT buffers with no skew on purpose: 303 to 337 ps at SS,
  against 447 to 607 ps in run p25.
- Scan: 40 chains of at most 592 flops, stitched by location, each on one
  clock; a shift through every chain of the final netlist returns its pattern.
- Global route with a free track on every edge, detailed route without a
  router violation, fill and the GDS.

Open:

- A whole sign-off run on the layout of commit `daf993e` (run p30). Only its
  slack and electrical checks have run; the other checks passed on the layout
  of run p29. That layout differs from p30 only by the 203 hold buffers that
  the ECO step removed and the nets it routed again.
- Hold at FF has 1.7 ps of margin in sign-off (`scan_in[27]` into its chain's
  first flop), and the flow's own timing reads hold about 5 ps more
  optimistically.
- The drop of the handshake outputs when `core_rst_n` falls is not timed. The
  timer does not propagate the port gate flops' clear arcs (Verification,
  section Clocks and resets).

The CI run of commit `daf993e` on a clean clone with an empty home folder
passed all 21 steps in 48 minutes.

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
| `make picture-units` | the placed cells coloured by unit |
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
Yosys, and Python 3 with NumPy and KLayout's Python module. Everything that is
specific to one of those tools lives in `tools/`.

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

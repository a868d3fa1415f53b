# mce_top: merge-candidate engine

`mce_top` is the merge-candidate engine of an H.264-to-HEVC transcoder. It
takes the motion of a decoded H.264 picture, builds HEVC merge candidate lists
from it, interpolates each candidate's prediction with sixteen 8-tap luma
columns, and decides for every 16x16, 32x32 and 64x64 coding unit of a CTU
whether a merge candidate is good enough to code it as skip. It is one flat
block on ASAP7 at 1.44 GHz with twelve SRAM macros, and the transcoder has one
in each of its eight encoder cores.

![Routed layout of mce_top, run p32](doc/images/mce_route.png)

**Status: not signed off.** `make signoff` on a clean clone of commit
`db9922d` (run p32) ran the flow, the own checks and the whole `signoff run`.
Sign-off passed 27 checks and failed one: `clocks`, on the clock-pin slew of
five list-builder flops at TT (64.6 ps, at most 60). Setup (+7.9 ps), hold
(+6.4 ps), electrical, power, IR drop, LVS, DRC, routing, equivalence, gate
simulation and the bench all pass. The own checks pass on that layout except
the same slew, and the views build. `signoff/pending` lists the slew miss, the
GDS's empty SRAM cells and the timing model's ports that the reset drop
decides, each with its figure and cause. The record is `runs/signoff.csv`,
written by that run.

## Targets and measured results

Run p32 is `make signoff` on a clean clone of commit `db9922d`, six threads
for the flow ([runs/p32.rst](runs/p32.rst)). The CI runs of commits `3ddd9e3`,
`4566820` and `084eb23` gave the same layout, byte for byte. "Flow" marks the flow's own
timing, "sign-off" the sign-off command's.

| target | specification | measured | run, commit |
|---|---|---|---|
| core_clk setup, 694 ps, 5% OCV, 21 ps uncertainty | slack at least 0 | sign-off +7.9 ps over all modes and corners; flow routed +2.3 ps SS, +66.9 ps FF | p32, db9922d |
| hold, 8 ps uncertainty | slack at least 0 | sign-off +6.4 ps (FF); flow +23.8 ps SS, +11.6 ps FF | p32, db9922d |
| shift mode, 10 ns; hclk 500 MHz | slack at least 0 | sign-off passes at SS, TT and FF (shift setup +102.9 ps at SS) | p32, db9922d |
| reset drop of the handshake outputs | within one period less the output budget | +18.7 ps at SS (`mot_ready`, 295 ps after `core_rst_n`), timed by sign-off and the flow | p32, db9922d |
| clock tree | port registers within 5% of the period of the mean; pin slew 60 ps at TT | port registers within 21.3 ps (SS); **slew 64.6 ps at TT on 5 pins: fails** | p32, db9922d |
| throughput | at most 9,000 cycles per CTU | 8,102 cycles per CTU (bench workload) | p32, db9922d |
| cells | about 78,000 planned | 92,325 after synthesis, 103,720 placed, 112,915 routed | p32, db9922d |
| SLVT share | at most 32% of cells | 10.8% routed | p32, db9922d |
| die outline | goal at most 42,976 um2 | 262.224 x 163.890 um, 42,975.9 um2, fixed in the flow settings | p32, db9922d |
| utilization | 62% at floorplan | 62.0% at floorplan, 66.8% routed | p32, db9922d |
| routing | signals M1 to M7, power M8 and M9 | global route 9 edges over the 5% reserve, none without a free track; 0 router violations; sign-off routing, LVS and DRC pass | p32, db9922d |
| power, static IR drop | at most 2.5% per rail | 171.9 mW at TT (sign-off); drop 1.95% (13.6 mV) | p32, db9922d |
| scan | 40 chains, at most 600 flops | 38 of 592, one of 556, hclk 580; every chain shifts its pattern on the final netlist | p32, db9922d |
| bench, coverage, mutants | all runs pass, 90% lines and branches, 85% and 70% of mutants | 9 of 9 runs; lines 99.35%, branches 98.89%; 26 of 30 (86.7%), 20 of 20 in control | p32, db9922d |
| four-state reset, turnaround | no unknown control output after reset; 7 cycles | passes (1,581 samples); worst turnaround 7 cycles in 1,291 | p32, db9922d |
| equivalence with the RTL | proved | sign-off's equiv and rtl pass; placed and final netlists proved in CI | p32, db9922d |

## RTL freeze and die outline

The RTL is frozen at commit `bcba0ef`. Since then the RTL has changed only by
assertions, which synthesis does not read: range assertions on the array reads
that synthesis warns of, and assertions held off until their unit's first
reset. The netlist changed once more, when the constraints made the timer keep
preset and clear arcs (commit `db9922d`), and sign-off proves it equal to the
RTL. The outline is fixed in the flow settings at 262.224 x 163.890 um, the
figures derived at freeze from that netlist at 62% utilization (Physical plan,
Floorplan), and the locked limits hold it as the goal on die_area_um2.

## What is closed and what is open

Closed:

- Every sign-off check but `clocks` on the layout of run p32, in one whole
  run from a clean clone: slack, electrical, sdc, constrained, exceptions,
  corners, parasitics, power, IR drop, LVS, DRC, routing, equivalence, the
  register-by-register RTL comparison, gate-level simulation, bench, coverage
  and mutants.
- The drop of the handshake outputs when `core_rst_n` falls is timed, by
  sign-off and in every stage of the flow, and judged at SS, TT and FF.
- The global-route estimates foretell extraction: core_clk's mean latency
  after global routing is 322.0 ps against 320.1 ps extracted, where it read
  40 ps late before, so the hold padding that the ECO had to take out is gone
  (10 buffers against 203).
- The two timers are compared difference by difference, with the margins that
  follow (Physical plan, Timing closure).
- Views for integration (`make views`): GDS, LEF abstract, Liberty at SS and
  FF, netlists, SPEF and SDC, with their checks and the pin order file
  ([doc/pin_order.csv](doc/pin_order.csv)); integration notes in
  [doc/integration.rst](doc/integration.rst).

Open:

- Clock-pin slew of 64.6 ps at TT on five list-builder flops, where 60 ps is
  allowed. They stand across an SRAM column from their gated leaf buffer. An
  ECO that gave them a buffer of their own cut the slew but cost setup
  (-4.8 ps) and was dropped.
- The GDS view holds the SRAMs as empty cells, since the kit has no layout for
  them.
- The timing models have no arc for the reset drop, so around the model the
  bound on `core_rst_n` and the handshake outputs' slack read optimistic.
- The flow's routed hold margin is not yet set from the timer comparison
  (9.5 ps on input ends, 6 ps elsewhere); the layout of run p32 meets sign-off
  with +6.4 ps at FF.
- CI takes about 40 minutes against an aim of 30. The flow alone takes 33 to
  39 minutes at six threads.

## Building and testing

The test command is `bash .ci/run`. Beside the flow it runs the sign-off
command's lock, design, bench, coverage and mutant checks, the own RTL checks
and the unit testbenches. In line it runs the flow at full size through
detailed routing, the ECO and the GDS, early sign-off on the placed layout,
the floorplan and scan check, the router's markers and slack, equivalence of
the placed and final netlists with the RTL, and the layout checks (scan shift
through every chain, SLVT share, utilization, clock figures, reset drop).
Every own check is also run on a bad input that it must reject. A failing
item of the project's own checks passes only where `signoff/pending` lists it.
The CI run of commit `084eb23` on a clean clone with an empty home folder
passed all 24 steps in 41 minutes, with the layout of run p32 byte for byte.

| target | what it does |
|---|---|
| `make signoff` | every stage to the final layout, `signoff run signoff/mce.toml --record`, the own checks, the views and their checks; summary in `build/signoff/summary.txt` |
| `make synth` | synthesis of `mce_top` at the slow corner, cells by unit |
| `make floorplan`, `make place` | floorplan, power grid, scan insertion and placement |
| `make cts`, `make grt`, `make route` | clock trees, global route, detailed route with the repair on the routed layout |
| `make eco`, `make final` | the ECO on the routed database, then fill, the final DEF and the GDS |
| `make views`, `make check-views` | the views for integration in `build/views`, and their checks |
| `make pin-order`, `make check-pin-order` | the pin order file from the final layout, and its comparison |
| `make early` | `signoff run --early` on the placed layout |
| `make check-floorplan` | the floorplan and scan targets on the placed layout |
| `make equivalence`, `make equivalence-final` | the placed and the final netlist against the RTL |
| `make picture`, `make picture-route`, `make picture-units` | the layout pictures |
| `scripts/checks/run_rtl_checks.sh DIR` | four-state reset, cycles per CTU and turnaround |
| `scripts/layout/run_layout_checks.sh DEF NETLIST CHAINS DIR [SPEF_DIR]` | scan shift, SLVT share, utilization, clock and reset-drop figures |
| `python3 scripts/power/breakdown.py TABLE` | power by kind of cell, threshold voltage and unit |
| `python3 model/gen_cases.py tests/cases` | regenerates the test cases from the reference model |

Each stage keeps its database under `build/` and runs again only when the
content of its inputs changes.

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
| `scripts/` | the floorplan and scan check, the RTL, layout and view checks, `make signoff`'s summary, the timer comparison and the power breakdown |
| `runs/` | the table of layout runs and a record of each run that decided something |
| `doc/` | specification, interface, integration notes, design review, verification |
| `tools/` | tool-specific scripts and notes |

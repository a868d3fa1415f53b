# mce_top: merge-candidate engine

`mce_top` is the merge-candidate engine of an H.264-to-HEVC transcoder. It
takes the motion of a decoded H.264 picture, builds HEVC merge candidate lists
from it, interpolates each candidate's prediction with sixteen 8-tap luma
columns, and decides for every 16x16, 32x32 and 64x64 coding unit of a CTU
whether a merge candidate is good enough to code it as skip. It is one flat
block on ASAP7 at 1.44 GHz with twelve SRAM macros, and the transcoder has one
in each of its eight encoder cores.

![Routed layout of mce_top, release 1.0 (runs p33 and p34, the same layout)](doc/images/mce_route.png)

**Release 1.0 is commit `b750e33`, signed off at level `mce`.**
On that commit `make signoff` ran from a clean clone (run p34): the flow from
the RTL to the final layout, the own checks, the whole `signoff run` with
SIGNOFF PASS, and the views with their checks, and it printed
`make signoff: PASS`. `signoff run signoff/mce.toml --release` on the same
layout (run p35) gave SIGNOFF PASS with 29 checks passed, the figures of the
sign-off record among them. Setup +2.8 ps, hold +5.6 ps, every clock pin
within 32.5 ps of slew at TT, power 172.8 mW and IR drop 2.00%. The views
build with `make views` (integration notes,
[doc/integration.rst](doc/integration.rst)), and two of their checks stay
listed in `signoff/pending`: the GDS check on the empty SRAM cells, and the
timing-model check on the ports that the reset drop decides. The release
notes, [doc/release-1.0.rst](doc/release-1.0.rst), give the contents, the
release runs' figures and every open item. The sign-off record is
`runs/signoff.csv`.

## Targets and measured results

Runs p34 and p35 are the release runs at commit `b750e33`
([runs/p34.rst](runs/p34.rst), [runs/p35.rst](runs/p35.rst)): p34 is
`make signoff` from a clean clone, six threads for the flow and eight for
sign-off, and p35 is `signoff run --release` on the same layout, byte for
byte. "Flow" marks the flow's own timing, "sign-off" the sign-off command's.

| target | specification | measured | run, commit |
|---|---|---|---|
| core_clk setup, 694 ps, 5% OCV, 21 ps uncertainty | slack at least 0 | sign-off +2.8 ps over all modes and corners (func, SS, `recon_in_data[4]` into the pass-through); flow ECO +7.0 ps SS, +52.8 ps FF on OpenROAD's extraction | p34 and p35, b750e33 |
| hold, 8 ps uncertainty | slack at least 0 | sign-off +5.6 ps (FF, `scan_in[29]` into a scan input); flow ECO +19.1 ps SS, +4.5 ps FF | p34 and p35, b750e33 |
| shift mode, 10 ns; hclk 500 MHz | slack at least 0 | sign-off passes at SS, TT and FF | p34 and p35, b750e33 |
| reset drop of the handshake outputs | within one period less the output budget | +28.6 ps at SS (`mot_ready`, 285 ps after `core_rst_n`) in the own figures, +32.2 ps in sign-off's | p34 and p35, b750e33 |
| clock tree | port registers within 5% of the period of the mean; pin slew 60 ps at TT | port registers within 23.2 ps (SS), 25.3 ps (TT), 27.0 ps (FF) of the mean; pin slew 32.5 ps at TT on 23,650 pins | p34 and p35, b750e33 |
| throughput | at most 9,000 cycles per CTU | 8,102 cycles per CTU (bench workload) | p34 and p35, b750e33 |
| cells | about 78,000 planned | 92,313 after synthesis, 113,417 routed | p34 and p35, b750e33 |
| SLVT share | at most 32% of cells | 11.2% routed | p34, b750e33 |
| die outline | goal at most 42,976 um2 | 262.224 x 163.890 um, 42,975.9 um2, fixed in the flow settings | p34 and p35, b750e33 |
| utilization | 62% at floorplan | 62.0% at floorplan, 66.9% routed | p34, b750e33 |
| routing | signals M1 to M7, power M8 and M9 | global route 11 edges over the 5% reserve, none without a free track; 0 router violations; sign-off routing, LVS and DRC pass | p34 and p35, b750e33 |
| power, static IR drop | at most 2.5% per rail | 172.8 mW at TT (sign-off); drop 2.00% on VDD (14 mV), 1.90% on VSS | p34 and p35, b750e33 |
| scan | 40 chains, at most 600 flops | 38 of 592, one of 556, hclk 580; every chain shifts its pattern on the final netlist | p34, b750e33 |
| bench, coverage, mutants | all runs pass, 90% lines and branches, 85% and 70% of mutants | all runs pass; lines 99.36%, branches 98.89%; 26 of 30 (86.7%), 20 of 20 in control | p34 and p35, b750e33 |
| four-state reset, turnaround | no unknown control output after reset; 7 cycles | passes (1,581 samples); worst turnaround 7 cycles | p34, b750e33 |
| equivalence with the RTL | proved | sign-off's equiv and rtl pass; placed and final netlists proved in CI | p34 and p35, b750e33 |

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

- Release 1.0: every sign-off check on the release layout, in the whole run
  of `make signoff` from a clean clone (run p34) and under the release bars
  (run p35): slack,
  clocks, electrical, sdc, constrained, exceptions, corners, parasitics,
  power, IR drop, LVS, DRC, routing, equivalence, the register-by-register RTL
  comparison, gate-level simulation, bench, coverage and mutants, and under
  the release bars the comparison with the sign-off record.
- Clock-pin slew: registers that their leaf buffer can reach only across an
  SRAM get a buffer of their own after the tree (Physical plan, Bands), and
  the worst pin reads 32.5 ps at TT where run p32 read 64.6 ps.
- The ECO times the routed layout on OpenROAD's extraction with the SDC
  sourced again, as sign-off does, and reads hold within 0.3 ps of sign-off on
  the worst path (Physical plan, Timing closure).
- The drop of the handshake outputs when `core_rst_n` falls is timed, by
  sign-off and in every stage of the flow, and judged at SS, TT and FF.
- Views for integration (`make views`): GDS, LEF abstract, Liberty at SS and
  FF, netlists, SPEF and SDC, with their checks and the pin order file
  ([doc/pin_order.csv](doc/pin_order.csv)); integration notes in
  [doc/integration.rst](doc/integration.rst).

Open:

- The GDS view holds the SRAMs as empty cells, since the kit has no layout for
  them.
- The timing models have no arc for the reset drop, so around the model the
  bound on `core_rst_n` and the handshake outputs' slack read optimistic.
- The repairs inside the routed stage still read the router's extraction,
  which puts setup at SS 8.4 ps worse than the ECO's reading on the final
  layout, and took 18 rounds in runs p33 and p34.
- Setup at +2.8 ps is thin, and 2.1 ps of the 4.2 ps between the ECO's
  reading and sign-off's is explained; the rest was not traced.
- CI took 63 minutes for commit `69dbf57` while the whole sign-off ran beside
  it, against an aim of 30. The flow alone takes 33 to 54 minutes at six
  threads (52 minutes in run p34).

The release notes list every open item and listed miss with its reason.

## Building and testing

The test command is `bash .ci/run`. Beside the flow it runs the sign-off
command's lock, design, bench, coverage and mutant checks, the own RTL checks
and the unit testbenches. In line it runs the flow at full size through
detailed routing, the ECO and the GDS, early sign-off on the placed layout,
the floorplan and scan check, the router's markers and the ECO's slack, equivalence of
the placed and final netlists with the RTL, and the layout checks (scan shift
through every chain, SLVT share, utilization, clock figures, reset drop).
Every own check is also run on a bad input that it must reject. A failing
item of the project's own checks passes only where `signoff/pending` lists it.
The CI run of commit `69dbf57` on a clean clone with an empty home folder
passed all 24 steps in 63 minutes, beside a whole sign-off run, with the
layout of run p33 byte for byte.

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

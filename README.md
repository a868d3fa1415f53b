# mce_top: merge-candidate engine

`mce_top` is the merge-candidate engine of an H.264-to-HEVC transcoder. It
takes the motion of a decoded H.264 picture, builds HEVC merge candidate lists
from it, interpolates each candidate's prediction with sixteen 8-tap luma
columns, and decides for every 16x16, 32x32 and 64x64 coding unit of a CTU
whether a merge candidate is good enough to code it as skip. It is one flat
block on ASAP7 at 1.44 GHz with twelve SRAM macros, and the transcoder has one
in each of its eight encoder cores.

![Routed layout of mce_top, release 1.1 (runs p37 and p39, the same layout)](doc/images/mce_route.png)

**Release 1.1 is commit `dfaf1de`, signed off at level `mce`.**
On that commit `make signoff` ran from a clean clone (run p39): the flow from
the RTL to the final layout, the own checks, the whole `signoff run` with
SIGNOFF PASS (28 checks passed), and the views with their checks, and it
printed `make signoff: PASS`. `signoff run signoff/mce.toml --release` on the
same layout (run p40) gave SIGNOFF PASS with 29 checks passed, the figures of
the sign-off record among them. Setup +9.1 ps, hold +5.1 ps, every clock pin
within 30.6 ps of slew at TT, power 173.3 mW and IR drop 1.96%. Release 1.1
repairs five faults that release 1.0 (commit `b750e33`) shows at its ports,
and 1.0 still has them: combined candidates 6 to 11 out of the standard's
order, a hang with 8 interpolation columns, 40 instead of 64 requests
outstanding, STATUS.BUSY low while a CTU's words arrive, and a CTU count of 0
in STATUS after an AHB reset alone. The release notes,
[doc/release-1.1.rst](doc/release-1.1.rst), give the changes, the release
runs' figures and every open item. The views build with `make views`
(integration notes, [doc/integration.rst](doc/integration.rst)); two of their
checks stay listed in `signoff/pending`, the GDS check on the empty SRAM cells
and the timing-model check on the ports that the reset drop decides. The
sign-off record is `runs/signoff.csv`.

## Targets and measured results

Run p39 is `make signoff` from a clean clone of commit `dfaf1de`
([runs/p39.rst](runs/p39.rst)), six threads for the flow and eight for
sign-off, and run p40 ([runs/p40.rst](runs/p40.rst)) is `signoff run
--release` on the same layout. Its layout is byte for byte that of run p37, the layout run in the
main working copy ([runs/p37.rst](runs/p37.rst)). "Flow" marks the flow's own
timing, "sign-off" the sign-off command's.

| target | specification | measured | run, commit |
|---|---|---|---|
| core_clk setup, 694 ps, 5% OCV, 21 ps uncertainty | slack at least 0 | sign-off +9.1 ps over all modes and corners (func, SS, `mot_valid` into the ingest); flow ECO +9.5 ps SS, +85.6 ps FF on OpenROAD's extraction | p39, dfaf1de; p40, 360a789 |
| hold, 8 ps uncertainty | slack at least 0 | sign-off +5.1 ps (FF, `mot_valid` into the ingest); flow ECO +24.1 ps SS, +5.2 ps FF | p39, dfaf1de; p40, 360a789 |
| shift mode, 10 ns; hclk 500 MHz | slack at least 0 | sign-off passes at SS, TT and FF (shift setup +281.6 ps at SS) | p39, dfaf1de; p40, 360a789 |
| reset drop of the handshake outputs | within one period less the output budget | +37.4 ps at SS (`mot_ready`, 276.6 ps after `core_rst_n`) in the own figures, +40.7 ps in sign-off's | p39, dfaf1de; p40, 360a789 |
| clock tree | port registers within 5% of the period of the mean; pin slew 60 ps at TT | port registers within 24.9 ps (SS), 22.4 ps (TT), 25.0 ps (FF) of the mean; pin slew 30.6 ps at TT on 23,649 pins | p39, dfaf1de; p40, 360a789 |
| throughput | at most 9,000 cycles per CTU | 8,102 cycles per CTU (bench workload); 8,924 with an 85-cycle reference cache | p39 and p36, dfaf1de and eb88254 |
| cells | about 78,000 planned | 92,055 after synthesis, 111,522 routed | p39, dfaf1de; p40, 360a789 |
| SLVT share | at most 32% of cells | 10.9% routed | p39, dfaf1de |
| die outline | goal at most 42,976 um2 | 262.224 x 163.890 um, 42,975.9 um2, fixed in the flow settings | p39, dfaf1de; p40, 360a789 |
| utilization | 62% at floorplan | 61.9% at floorplan, 67.0% routed | p39, dfaf1de |
| routing | signals M1 to M7, power M8 and M9 | global route with no edge over the 5% reserve; 0 router violations; sign-off routing, LVS and DRC pass | p39, dfaf1de; p40, 360a789 |
| power, static IR drop | at most 2.5% per rail | 173.3 mW at TT (sign-off); drop 1.96% on VDD (13.7 mV), 1.71% on VSS | p39, dfaf1de; p40, 360a789 |
| scan | 40 chains, at most 600 flops | 38 of 592, one of 555, hclk 580; every chain shifts its pattern on the final netlist | p39, dfaf1de |
| bench, coverage, mutants | all runs pass, 90% lines and branches, 85% and 70% of mutants | all 12 runs pass; lines 99.36%, branches 98.89%; 26 of 30 (86.7%), 20 of 20 in control | p39, dfaf1de; p40, 360a789 |
| four-state reset, turnaround | no unknown control output after reset; 7 cycles | passes (1,581 samples); worst turnaround 7 cycles, also at 8 columns in the control unit bench | p39, dfaf1de |
| equivalence with the RTL | proved | sign-off's equiv and rtl pass; placed and final netlists proved in CI | p39, dfaf1de; p40, 360a789 |

## RTL freeze and die outline

The RTL is frozen at commit `9d05fdb`, the repair of release 1.0's five faults
at its ports, and the layout was run again from that RTL. The outline stays as
it was fixed in the flow settings at the freeze of release 1.0, 262.224 x
163.890 um, the figures derived from that netlist at 62% utilization (Physical
plan, Floorplan); the netlist of this freeze fills 61.9% of the same core, and
the locked limits hold the outline as the goal on die_area_um2.

## What is closed and what is open

Closed:

- Release 1.1: every sign-off check on the release layout, in the whole run of
  `make signoff` from a clean clone (run p39) and under the release bars (run
  p40): slack, clocks, electrical, sdc,
  constrained, exceptions, corners, parasitics, power, IR drop, LVS, DRC,
  routing, equivalence, the register-by-register RTL comparison, gate-level
  simulation, bench, coverage and mutants, and under the release bars the
  comparison with the sign-off record.
- The five faults of release 1.0 at its ports, each with a bench run or unit
  bench that fails on 1.0's RTL and passes on 1.1's.
- The timing-model check judges every data port: each handshake output that
  the reset drop decides has an item of its own, and only those items are
  listed.
- Setup +9.1 ps at sign-off, where 1.0 read +2.8 ps: the ECO repairs setup
  where its timer reads under 5 ps.
- The drop of the handshake outputs when `core_rst_n` falls is timed, by
  sign-off and in every stage of the flow, and judged at SS, TT and FF.

Open:

- The GDS view holds the SRAMs as empty cells, since the kit has no layout for
  them.
- The timing models have no arc for the reset drop, so around the model the
  bound on `core_rst_n` and the handshake outputs' setup read optimistic.
- The repairs inside the routed stage still read the router's extraction,
  which puts setup at SS about 10 ps worse than the ECO's reading on the final
  layout.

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
The CI run of commit `67f7433` on a clean clone with an empty home folder
passed all 24 steps in 18 minutes, beside run p40, with the layout of run p37
byte for byte.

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

# mce_top: merge-candidate engine

`mce_top` is the merge-candidate engine of an H.264-to-HEVC transcoder. It
takes the motion of a decoded H.264 picture, builds HEVC merge candidate lists
from it, interpolates each candidate's prediction with sixteen 8-tap luma
columns, and decides for every 16x16, 32x32 and 64x64 coding unit of a CTU
whether a merge candidate is good enough to code it as skip. It is one flat
block on ASAP7 at 1.44 GHz with twelve SRAM macros, and the transcoder has one
in each of its eight encoder cores.

![Routed layout of mce_top, run p20](doc/images/mce_route.png)

**Status: not signed off.** The RTL is frozen at commit `8e171a2`. The layout
routes with no router violation and meets setup and hold in functional mode at
SS, TT and FF in sign-off's own timing (run p20). The whole sign-off run of
that layout leaves open items, each in `signoff/pending` with its figure: the
DRC deck's via enclosure and spacing items, the core reset's asynchronous
assertion into synchronous logic (crossings), 76 nets with a floating
pin-access node in extraction, and power and drop, which stopped on names that
the flow has changed since. Shift-mode timing and the scan-output net name
were fixed after that run, and sign-off passed them on the layouts that
followed.

## Targets and measured results

Run p20 is the CI run of commit `939a5aa` on a clean clone, six threads, and
its whole `signoff run`. The flow is deterministic: the same commit on four
threads gave the same layout, stage for stage. Placement figures use ideal
clocks and estimated wires; routed figures use the extracted layout.

| target | specification | measured | run, commit |
|---|---|---|---|
| core_clk setup, 694 ps, 5% OCV, 21 ps uncertainty | slack at least 0 | placed -59.8 ps (ideal clocks); after the tree +11.0 ps SS; routed +6.1 ps SS, +84.0 ps FF (flow); sign-off func mode passes at SS, TT and FF | p20, 939a5aa |
| hold, 8 ps uncertainty | slack at least 0 | routed +20.6 ps SS, +7.8 ps FF (flow); sign-off func mode passes at every corner | p20, 939a5aa |
| shift mode, 10 ns | slack at least 0 | sign-off: setup -2.92 ns and removal -14.7 ps at SS, all on core_rst_n; with core_rst_n held high by the shift constraints, slack passes in both modes at every corner | p20, 939a5aa; constraints of 1cf27cb |
| hclk 500 MHz | slack at least 0 | met in sign-off func mode | p20, 939a5aa |
| throughput | at most 9,000 cycles per CTU | 8,102 cycles per CTU (bench workload) | CI p20, 939a5aa |
| cells | about 78,000 planned | 93,594 after synthesis, 103,513 placed, 111,537 routed | p20, 939a5aa |
| SLVT share | at most 32% of cells | 15.3% routed (12.4% placed) | p20, 939a5aa |
| die outline | rectangle 1.6:1 at 62% | 262.656 x 164.160 um (1.600:1), 43,117.6 um2 | p20, 939a5aa |
| utilization | 62% at floorplan | 62.0% at floorplan, 65.9% routed | p20, 939a5aa |
| routing | signals M1 to M7, power M8 and M9 | global route 5 edges over the 5% reserve, none without a free track; 0 router violations; LVS and antenna pass in sign-off; the DRC deck finds via enclosure and spacing items (see Open) | p20, 939a5aa |
| clock tree | skew bounded, SRAMs on the register tree, pin slew 60 ps at TT | core_clk 283.7 to 336.1 ps at SS, SRAMs -21.3 to +8.9 ps from the register mean, pin slew 60.6 ps at SS | p20, 939a5aa |
| static IR drop | at most 2.5% per rail | not measured: sign-off's run stopped on the scan buffers' names (see Open) | p20, 939a5aa |
| scan | 40 chains (39 core_clk, 1 hclk), at most 600 flops | 38 of 592, one of 555, hclk 581; every chain shifts its pattern on the final netlist | p20, 939a5aa |
| bench, coverage, mutants | all runs pass, 90% lines and branches, 85% and 70% of mutants | 9 of 9 runs; lines 99.35%, branches 98.87%; 26 of 30 (86.7%), 20 of 20 in control logic | p20, 939a5aa |
| four-state reset, turnaround | no unknown control output after reset; 7 cycles | passes (1,581 samples); worst turnaround 7 cycles in 1,291 | CI p20, 939a5aa |
| equivalence with the RTL | proved | placed and final netlists proved in about a minute each; sign-off's equivalence passes | p20, 939a5aa |

The issue-2 target for the trial placement, no worse than -35 ps at SS with
ideal clocks, was not met: placement reads -59.8 ps (-74.7 ps in run p19),
on the cost lanes' fold and the columns' vertical sums. The clock tree and its
repair close it, and the routed layout meets setup.

## RTL freeze and die outline

RTL freeze is declared at commit `8e171a2`. From there on an RTL change needs
a reason from a report, a review or a failing test. At the 62% starting
utilization the synthesized netlist of the freeze gives a die of
262.656 x 164.160 um (43,117.6 um2), a core of 258.336 x 159.840 um
(41,292.4 um2), and 62.0% utilization at floorplan. That outline is proposed as
the goal on die_area_um2.

## What is closed and what is open

Closed:

- Specification, interface, integration notes and design review (`doc/`), the
  reference model, the RTL of every unit, and the self-checking testbench, all
  nine runs passing with coverage and mutant scores above their bars.
- Scan: 40 chains of at most 592 flops, stitched by location, each on one
  clock, with every clock gate opened by scan_en in shift; a shift through
  every chain of the final netlist returns its pattern.
- Clock trees, global route without a short edge, detailed route without a
  router violation, the ECO stage (it finds nothing to repair on this layout),
  fill and the GDS; setup and hold met at every corner in functional mode.
- Equivalence of the placed and the final netlist with the RTL in every CI run.

Open, each with its figure in `signoff/pending`:

- DRC: the kit's deck found 25,930 items in the first 31 of 92 windows of the
  p20 GDS, mostly via enclosure on M4 to M8 (V5.M6.AUX.2 alone 9,514) and
  spacing on M4 and M5, and also rules inside the standard cells. Nothing has
  been changed for them yet.
- Crossings: the core reset asserts at once, and the synchronized reset feeds
  the synchronous resets and the ready gating of the core's registers, so
  sign-off sees core_rst_n reach 2,101 core_clk registers and the column clock
  gate's enable. The fix (an internal reset that asserts on the clock, with the
  asynchronous drop kept only at the ready ports) is an RTL change after the
  freeze and has not been made.
- Parasitics: 76 nets, the 40 scan output nets among them, keep a node on their
  pin-access stub at the die edge that the extraction leaves without a
  resistor.
- Power and IR drop stopped on the scan output buffers' bracketed names in run
  p20; the flow names them without brackets since (commit 1ac259c), and that
  layout is not yet judged.
- The timing audit behind the sdc, constrained, exceptions and clocks checks
  ran over its 60-minute limit on the routed layout; every tool now gets three
  times its limit (`patience = 3`), not yet tried. The early run of those
  checks on the placed layout passes in every CI run.
- rtl: the columns' tap windows (2,048 registers) have next states other than
  the RTL's register by register, while the final netlist is proved equal to
  the RTL at its outputs; they are listed as retimed since, not yet judged.
  Gate-level simulation and routing pass.
- Placement timing of the trial (issue target -35 ps with ideal clocks) is
  missed, as above.

Closed after run p20, by sign-off runs of single checks:

- Shift mode: with core_rst_n held high by the shift constraints, the slack
  check passes in both modes at every corner on the p20 layout.
- Structure: with the unread inputs listed (the interface never uses them) and
  the scan output net renamed, the structure check passes on the layout of
  commit 0d49189 (CI run p21), and the crossings check fails there only on the
  core reset.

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

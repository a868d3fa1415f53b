# mce_top: merge-candidate engine

`mce_top` is the merge-candidate engine of an H.264-to-HEVC transcoder. It
takes the motion of a decoded H.264 picture, builds HEVC merge candidate lists
from it, interpolates each candidate's prediction with sixteen 8-tap luma
columns, and decides for every 16x16, 32x32 and 64x64 coding unit of a CTU
whether a merge candidate is good enough to code it as skip. It is one flat
block on ASAP7 at 1.44 GHz with twelve SRAM macros, and the transcoder has one
in each of its eight encoder cores.

![Routed layout of mce_top, release 1.2 (run p42)](doc/images/mce_route.png)

**Release 1.2 is commit `fa7ab15`, signed off at level `mce`.**
It mends the AHB unit's crossings around resets of the minimum length: an AHB
reset of 3 `hclk` cycles with `hclk` near a third of `core_clk` could leave the
core rewriting its status buffer while hclk copied it, so that release 1.1
(commit `dfaf1de`) could return a STATUS that mixed two states. Release 1.1
still has that fault. The block was laid out again from the mended RTL (run
p42) with three flow changes: the clock split no longer hangs a buffer on a
clock port's net, which the first layout of the mend (run p41) called for; the
ECO's hold repair leaves the port buffers as routed; and the ECO reads and
repairs slew with `scan_mode` free, as sign-off does. The last two came from
run p42's first ECO and first sign-off.
On commit `fa7ab15` `make signoff` gave SIGNOFF PASS (28 checks passed) with
setup +8.2 ps, hold +10.1 ps, every clock pin within 30.6 ps of slew at TT,
power 173.3 mW and IR drop 1.95%; every own check passed, and the views'
checks fail only on the items of the pending list. No run under the release
bars (`signoff run --release`) was made for 1.2. The release notes,
[doc/release-1.2.rst](doc/release-1.2.rst), give the changes, the release
runs' figures and every open item. The views build with `make views`
(integration notes, [doc/integration.rst](doc/integration.rst)); three of their
checks stay listed in `signoff/pending`: the GDS check on the empty SRAM cells,
the timing-model check on the ports that the reset drop decides, and the
model's hold on `mot_ready`. The sign-off record is `runs/signoff.csv`.
No ECO script or metal-change patch of an earlier layout stands in the tree;
the flow's ECO stage (`flow/eco.tcl`) is part of every layout run.

## Targets and measured results

Run p42 ([runs/p42.rst](runs/p42.rst)) is the layout of commit `fa7ab15` and
`make signoff` on it, six threads for the flow and eight for sign-off; the
figures below are its own. Run p41 ([runs/p41.rst](runs/p41.rst)) was the
first layout of the mended RTL. "Flow" marks the flow's own timing, "sign-off"
the sign-off command's.

| target | specification | measured | run, commit |
|---|---|---|---|
| core_clk setup, 694 ps, 5% OCV, 21 ps uncertainty | slack at least 0 | sign-off +8.2 ps over all modes and corners (func, SS, `recon_in_data[141]` into the pass-through); flow ECO +6.3 ps SS, +78.5 ps FF on OpenROAD's extraction | p42, fa7ab15 |
| hold, 8 ps uncertainty | slack at least 0 | sign-off +10.1 ps (FF, `ref0_rsp_data[159]` into the interpolator); flow ECO +24.1 ps SS, +11.0 ps FF | p42, fa7ab15 |
| shift mode, 10 ns; hclk 500 MHz | slack at least 0 | sign-off passes at SS, TT and FF (shift setup +133.7 ps at SS) | p42, fa7ab15 |
| reset drop of the handshake outputs | within one period less the output budget | +47.0 ps at SS (`mot_ready`, 267.0 ps after `core_rst_n`) in the own figures; sign-off's worst output setup, `scan_out[26]`, +31.9 ps at SS | p42, fa7ab15 |
| clock tree | port registers within 5% of the period of the mean; pin slew 60 ps at TT | port registers within 30.1 ps (SS), 25.4 ps (TT), 26.5 ps (FF) of the mean; pin slew 30.6 ps at TT on 23,649 pins | p42, fa7ab15 |
| throughput | at most 9,000 cycles per CTU | 8,102 cycles per CTU (bench workload); 8,924 with an 85-cycle reference cache | p42, fa7ab15; p36, eb88254 |
| cells | about 78,000 planned | 92,112 after synthesis, 112,020 routed | p42, fa7ab15 |
| SLVT share | at most 32% of cells | 10.4% routed | p42, fa7ab15 |
| die outline | goal at most 42,976 um2 | 262.224 x 163.890 um, 42,975.9 um2, fixed in the flow settings | p42, fa7ab15 |
| utilization | 62% at floorplan | 61.9% at floorplan, 67.2% routed | p42, fa7ab15 |
| routing | signals M1 to M7, power M8 and M9 | global route with no edge over the 5% reserve without free tracks; 0 router violations; sign-off routing, LVS and DRC pass | p42, fa7ab15 |
| power, static IR drop | at most 2.5% per rail | 173.3 mW at TT (sign-off); drop 1.95% on VDD (13.7 mV), 1.71% on VSS | p42, fa7ab15 |
| scan | 40 chains, at most 600 flops | 38 of 592, one of 555, hclk 581; every chain shifts its pattern on the final netlist | p42, fa7ab15 |
| bench, coverage, mutants | all runs pass, 90% lines and branches, 85% and 70% of mutants | all 12 runs pass; lines 99.36%, branches 98.89%; 26 of 30 (86.7%), 20 of 20 in control | p42, fa7ab15 |
| crossing test of the AHB unit | every copy of the status buffer and every take of a transfer at least one core_clk period after a change, after resets of the minimum length | passes (21,997 AHB resets, 9,941 core resets); fails on release 1.1's RTL (95 copies within a period of a change) | unit bench, 6fec6be and 92143c9 |
| four-state reset, turnaround | no unknown control output or record after reset, reserved record bits 0; 7 cycles | passes (12,025 samples, the first CTU's 21 records); worst turnaround 7 cycles | RTL checks, ee492d2 (RTL of fa7ab15) |
| equivalence with the RTL | proved | sign-off's equiv and rtl pass; placed and final netlists proved in CI | p42, fa7ab15; CI of fa7ab15 |

## RTL and die outline

The RTL of release 1.2 is commit `6fec6be`: the freeze of release 1.1 (commit
`9d05fdb`) with the AHB unit's crossing mend. The outline stays as it was fixed
in the flow settings at the freeze of release 1.0, 262.224 x 163.890 um, the
figures derived from that netlist at 62% utilization (Physical plan,
Floorplan); this netlist fills 61.9% of the same core, and the locked limits
hold the outline as the goal on die_area_um2.

## What is closed and what is open

Closed:

- Release 1.2: every sign-off check on the release layout in `make signoff`
  (run p42): slack, clocks, electrical, sdc, constrained, exceptions, corners,
  parasitics, power, IR drop, LVS, DRC, routing, equivalence, the
  register-by-register RTL comparison, gate-level simulation, bench, coverage
  and mutants.
- The status crossing across a minimum-length AHB reset: the crossing test,
  with synchronizers that resolve near the edge either way, fails on release
  1.1's RTL and passes on 1.2's; CI runs it with two bad inputs that it must
  reject.
- The hclk port net carries no split buffer again, and the timing model agrees
  with the block on every AHB port.
- The five faults of release 1.0 at its ports, closed in release 1.1, each
  with a bench run or unit bench that fails on 1.0's RTL.
- The drop of the handshake outputs when `core_rst_n` falls is timed, by
  sign-off and in every stage of the flow, and judged at SS, TT and FF.
- The four-state check runs until the first CTU's last record has left, and
  its record monitor fails a record that is not known or whose reserved bits
  are not 0, so a record field that the RTL leaves unassigned (0 in the
  two-state bench) fails it; CI runs it on three bad copies of the decision
  unit that it must reject.

Open:

- The GDS view holds the SRAMs as empty cells, since the kit has no layout for
  them.
- The timing models have no arc for the reset drop, so around the model the
  bound on `core_rst_n` and the handshake outputs' setup read optimistic.
- The timing model reads the hold of `mot_ready` at SS 2.68 ps better than the
  block, over its 2 ps tolerance; the cause was not traced.
- The repairs inside the routed stage still read the router's extraction,
  which puts setup at SS about 10 ps worse than the ECO's reading on the final
  layout.
- The crossing test covers neither test mode nor both resets together, and its
  synchronizer model resolves each sample in the first flop.

The release notes list every open item and listed miss with its reason.

## Building and testing

The test command is `bash .ci/run`. Beside the flow it runs the sign-off
command's lock, design, bench, coverage and mutant checks, the own RTL checks
and the unit testbenches, among them the AHB unit's crossing test and its two
bad inputs. In line it runs the flow at full size through
detailed routing, the ECO and the GDS, early sign-off on the placed layout,
the floorplan and scan check, the router's markers and the ECO's slack, equivalence of
the placed and final netlists with the RTL, and the layout checks (scan shift
through every chain, SLVT share, utilization, clock figures, reset drop).
Every own check is also run on a bad input that it must reject. A failing
item of the project's own checks passes only where `signoff/pending` lists it.
The CI run of commit `fa7ab15` on a clean clone with an empty home folder
passed all 24 steps in 32 minutes, beside run p42's sign-off, with the layout
of run p42. The CI run of commit `6ed60aa` (the record monitor; RTL of
`fa7ab15`) on a clean clone with an empty home folder passed all 24 steps in
20 minutes.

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
| `tb/` | self-checking testbench, the four-state reset bench with its record monitor, and the SRAM behavioural models |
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

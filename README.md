# Crawfish-WGR

Crawfish-WGR is the work-graph record router of one compute die of a two-die
GPU, in ASAP7 at 1.06 GHz (943 ps). Four engine-slice partitions, one
database placed four times (R0, MY, MX, R180), surround a 5x5 crossbar
partition of 128-bit flits. The top holds the APB register block, the
queue-pressure aggregation and the die-to-die adapter. Each slice steers a
record to its home engine by a 256-entry node map, or keeps it local when the
home engine's queues are above a programmed threshold, and queues it in one of
four 256-flit SRAM banks toward the crossbar.

![Floorplan of the routed top of run 23: the slice in four placements around the crossbar, the SRAMs, the top's cells by module and the clock trunk](doc/images/wgr_top_floorplan.png)

The floorplan of the routed top of run 23, drawn by `scripts/layout_picture.py`
(`make picture`) from the final databases of the top, the slice and the
crossbar. One slice database is placed four times (u_slice0 R0, u_slice1 MY,
u_slice2 MX, u_slice3 R180) around the crossbar, and the black corner mark
sits at each partition's origin. Each slice holds four 256x128 bank SRAMs and
the 256x32 node map, drawn with a dark edge on their pin side. The top's own
cells are coloured by module, and the red line is the clock trunk from the
`clk` port to the five partition clock pins. Routed pictures of each level
and drop maps of the grid are in `doc/images/`.

Release 1.0 is the commit that holds run 23's records
([runs/23](runs/23_clean_release_run.rst)), tagged `v1.0`. Run 23 is one
uninterrupted `make signoff` of commit c616238 from a fresh clone with an
empty build folder, in 5 h 01 min on 15 cores, with no step stopped,
repeated or held: `make signoff: every step passed`. Every level passes
the sign-off command against budget version 2, figures recorded:
`SIGNOFF PASS` for the crossbar (setup +14.4 ps, hold +5.1 ps), the slice
(+7.2 ps, +4.9 ps) and the top (+37.3 ps, +2.2 ps), and
`signoff run --release` then gave `SIGNOFF PASS` on each level, the lock
and record checks included. Flat timing of the whole router, with the
slice in its four placements, meets setup and hold in `func` and `shift`
at SS and FF (setup +8.1 ps, hold +2.2 ps), and every slice port meets
version 2 in every placement. The tag `v1.0` first marked commit 7739929,
which holds run 22's records; run 22 passed every level too, but was
resumed once after a flow fix, so the tag was moved to the record of the
uninterrupted run. The flow does not repeat exactly: the crossbar of run 23
differs from run 22's in one cell's flip after the tree stage, and its
setup margin is +14.4 ps against +29.4 ps there (runs/23, section 2), so
each figure below names its run. Two targets are not met and stay in
`signoff/pending`: the routed cell count (180,156 against about 105,000)
and the SRAM power that the locked limits count twice; the top's clock
pins spread 23.0 ps on routed wires against a 10 ps target. Run 24 tried a
third trunk arrangement on run 23's build, from the top's tree stage on,
and brought the spread to 12.4 ps; it was not kept, since it put the
crossbar's flops 60 ps after the slices' and the top's hold at FF at
+0.1 ps ([runs/24](runs/24_crossbar_group_beside_pair.rst)). Every input
of the flow at this commit is release 1.0's; since then only the routed
clock-pin report (`make clock-pins`) and records were added. The RTL
was frozen at commit f43741c; two changes since have a sign-off report as
their reason: the registered in-flight read-back (commit 6740b7d, run 09)
and the slice's `xb_rx` capture register on enable flops in place of a clock
gate (commit f07df16, runs 15 and 17).

## Status

The table below gives the state of each part of the hand-off.

| Part | State |
|---|---|
| RTL, all levels at full size | Frozen at f43741c (24 modules); two changes since, each with its reason (6740b7d, f07df16) |
| Testbench, twelve runs, and the crossbar's own testbench, nine runs | All pass; top-level mutants 30 of 30 (one more proved equivalent, one set aside by the command's own rule) and 20 of 20 in run 23's sign-off and release runs of the top (29 of 30 in earlier runs), slice 29 of 30 and 18 of 20, crossbar 30 of 30 and 20 of 20 with its own testbench (`tb/wgr_xbar_tb.sv`; 26 of 30 and 17 of 20 with the top-level testbench alone, as a release counts them), the survivors argued in section 4 of [doc/design_review.rst](doc/design_review.rst) and what the crossbar testbench leaves open in section 5; 100% of lines and branches, measured in CI |
| Murphi models (`make model`) | Both pass at their smallest colliding sizes; the replaced rules fail as expected ([doc/models.rst](doc/models.rst)) |
| Four-state reset check | Passes on the RTL (Icarus); fails on its deliberate fault |
| Scan shift | Passes through every chain of each placed partition and of the assembled top (nine chains, 4,597 shift cycles, Icarus, on the netlists; run 23); each fails on its deliberate fault |
| Clock tree, routing, repair on the routed database, GDS, hand-off views | Every level with no router violation (run 23); the repair stage (`flow/eco.tcl`) with late port registers and delay-cell edges on the top, the clock nets with a non-default rule held out of its route, three rounds, a buffer for each hold miss on a path that its repair left unchanged, and a late port register's delay cell bypassed by odb (commit cec5036, the cause of run 22's stop); views (LEF, Liberty at SS, TT and FF, netlist, SPEF, GDS) and the stand-alone SDC by `make handoff-LEVEL` |
| Full `signoff run`, func and shift | Budget version 2, run 23, figures recorded: crossbar PASS (setup +14.4 ps, hold +5.1 ps), slice PASS (+7.2 ps, +4.9 ps), top PASS (+37.3 ps, +2.2 ps at FF, IR 0.99%, levels passed on the partitions' own runs); `--release` PASS at every level, lock and record checks included ([runs/23](runs/23_clean_release_run.rst)). Run 22 passed every level too (crossbar +29.4 / +5.5 ps, top +53.6 / +0.05 ps). Version 1: crossbar and slice PASS (run 18), top FAIL (run 20) |
| Flat timing (`make flat-timing`) | Run 23, four slice placements, func and shift, SS and FF: PASS, setup +8.1 ps, hold +2.2 ps; every slice port meets version 2 in every placement (engine ports +41.4 ps setup, +28.0 ps hold at worst). Run 20 against version 1 failed on hold only (-2.8 ps) ([doc/budget_slack.rst](doc/budget_slack.rst)) |
| Budget version 2 | Derived once from run 20's flat timing (`make budgets-v2`, both input tables in `runs/`), in use since commit 77d71e5 ([doc/constraint_set.rst](doc/constraint_set.rst), section 6.11), and closed at every level and flat in runs 22 and 23; both versions' slack at every slice port by placement in [doc/budget_slack.rst](doc/budget_slack.rst) (`make budget-table`, runs 20 and 23) |
| CI (`.ci/run`) | 19 of 19 steps pass on a fresh clone of commit f92f916 with an empty HOME, in 15 min 02 s on an idle machine of 15 cores (the slice placement chain is the longest; c616238 took 16 min 35 s beside run 23); the landing of 7e8a92b took 854 s in CI. `.ci/run` installs pytest for the `python3` that PATH gives (pip, else the distribution's package, else the system Python put first on PATH), since a pyenv Python could not import the distribution's pytest and stopped the last CI run after 2 s |

## Targets and results

Each figure names the run that gave it. The function figures come from the
bench on the RTL of the commit that holds this README.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, sign-off slack (setup at SS, hold at every corner) | >= 0 | budget version 2, run 23: crossbar +14.4 / +5.1 ps, slice +7.2 / +4.9 ps, top +37.3 / +2.2 ps (hold at FF on a scan hop of the pressure block); run 22: crossbar +29.4 / +5.5 ps, top +53.6 / +0.05 ps; version 1: crossbar +25.5 / +6.4 ps and slice +3.8 / +4.7 ps (run 18), top hold -2.8 ps at FF (run 20) | [runs/23](runs/23_clean_release_run.rst), [runs/22](runs/22_release_run.rst), [runs/18](runs/18_capture_enable_run.rst), [runs/20](runs/20_top_trunk_held.rst) |
| Core clock, flat across the hierarchy | >= 0 | run 23: setup +8.1 ps at SS, hold +2.9 ps at SS and +2.2 ps at FF; engine ports +41.4 ps setup and +28.0 ps hold at worst | [runs/23](runs/23_clean_release_run.rst), [doc/budget_slack.rst](doc/budget_slack.rst) |
| Top clock, port to partition pin and spread | 150 ps, 10 ps | 139.5 to 162.5 ps routed, spread 23.0 ps (`make clock-pins`); 137.5 to 154.9 ps and 17.4 ps at the tree stage (`reports/5_1_clock_structure.txt`; runs 21 and 22 the same to 0.1 ps); neither target met. Run 24's arrangement, not kept: 155.9 to 168.3 ps, 12.4 ps routed | run 23, [runs/24](runs/24_crossbar_group_beside_pair.rst), specification 8.2 |
| Sustained rate, lowest of ten port rates | 100% | 100% | bench `+test=workload`, `FIGURE port_rate_pct` |
| Crossbar credit loop | <= 5 cycles | 5 cycles | bench `+test=workload`, `FIGURE credit_loop_cycles` |
| Cells, synthesized | 105,000 | 126,950 (4 x 27,476 + 10,823 + 6,223) | synthesis of runs 12 to 14 |
| Cells, as routed | about 105,000 | 180,156 (4 x 37,134 + 18,074 + 13,546, the sign-off command's placed cells); synthesis and the scan swap gave 127,781 | run 23; breakdown by kind of runs 18 and 20 in specification 14.6 (`make cell-breakdown`) |
| SRAMs | 20 | 20 | netlists |
| Slice utilization, outline | 54%, 2:1 | 203.04 x 101.52 um (held from run 08), 58.0% after placement | [runs/12](runs/12_slice_fixes.rst) |
| Crossbar utilization, outline | 52%, square | 69.12 x 69.12 um, derived at 52%, 56.3% after placement repair | [runs/04](runs/04_placement.rst) |
| Top outline, channels | channels <= 12 um | 434.16 x 313.20 um, 12 um channels, 8 um edge strips | [runs/14](runs/14_top_assembly.rst) |
| SLVT share per level | <= 35% | 0% at every level (RVT and LVT only) | final databases |
| Static IR drop | top 2.5%, partitions 0.5% | crossbar 0.25% on VDD and 0.25% on VSS, slice 0.17% and 0.25%, top 0.73% and 0.99% at the bumps with the partitions' power counted (run 23, as run 22; run 20's top gave 0.44% and 0.43% without it) | drop maps in `doc/images/` (run 23) |
| Sign-off at every level | SIGNOFF PASS | crossbar, slice and top PASS against budget version 2, figures recorded, and `--release` PASS at each, from one uninterrupted `make signoff` of a fresh clone (run 23) | [runs/23](runs/23_clean_release_run.rst) |

Each reset is tested alone by the bench, in mid-traffic and with an access
in the first cycle after it ends: the core reset `rst_n` in
`+test=core_reset`, the APB reset `presetn` in `+test=apb`, and a reset of
the other die (`d2d_peer_up` low) in `+test=link`. What each run checks is
listed in section 3 of [doc/design_review.rst](doc/design_review.rst).

## Use

The test command that `.ci/run` calls is

    make ci

It runs the model tests, `signoff run --only lock,design,bench,coverage,mutants`
on the top (whose bench covers every module, so coverage is measured there)
and `--only lock,design,bench` on each partition, the four-state reset check,
the slice flow through placement with the floorplan and scan-shift checks,
and `signoff run --early` on every level. Each project check also runs once
on its deliberate fault and must fail there. Other targets:

| Target | What it does |
|---|---|
| `make place-wgr_slice` (and `wgr_xbar`, `wgr_top`) | Flow from synthesis through placement and timing at SS |
| `make handoff-wgr_slice` (and `wgr_xbar`, `wgr_top`) | Clock tree, routing, final database, GDS and hand-off views of a level; the top takes the partitions' views and GDS |
| `make signoff` | Every level to its views (crossbar and slice side by side), the sign-off command on each as its views are written (`--record`, one level at a time, crossbar, slice, top; `RELEASE=1` adds `--release`), flat timing, and the project's own checks with their deliberate faults (outside CI, hours); failed steps listed in build/signoff_failed.txt |
| `make flat-timing`, `make flat-timing-bad` | Flat timing of every level's final netlist and SPEF from the sign-off runs, and its deliberate fault |
| `make scan-shift-wgr_slice` (and `wgr_xbar`), `make scan-shift-top`, `make scan-shift-bad`, `make scan-shift-top-bad` | Shift simulation through every scan chain, and the deliberate faults |
| `make bumps`, `make bumps-check`, `make bumps-check-bad` | Bump feed points of the top's IR check (`signoff/wgr_top_power.toml`), written from its grid |
| `make model` | Murphi models of the credit and link protocol and of the bank pipeline (needs the Debian package rumur) |
| `make xcheck`, `make xcheck-bad` | Four-state reset check in Icarus, and its deliberate fault |
| `make handoff-sdc-wgr_slice` (and `wgr_xbar`, `wgr_top`), `make handoff-sdc-bad` | Stand-alone func and shift SDC of a level with budgets and reference pins resolved, read back as an integrator would, and its deliberate fault |
| `make budgets-v2 FLAT=... PORTS=... RUN=...`, `make budgets-v2-bad` | Budget version 2 derived once from a named flat-timing run (run 20's tables are in `runs/`), and its deliberate fault |
| `make budget-table`, `make budget-table-bad` | Slack at every slice port by placement and budget version ([doc/budget_slack.rst](doc/budget_slack.rst)) |
| `make cell-breakdown`, `make cell-breakdown-bad` | Routed cells of each level by kind |
| `make clock-pins`, `make clock-pins-bad` | The top's trunk buffers and partition clock pins at SS on the final database and its SPEF (arrival, slew, spread; a report, no verdict), and its deliberate fault |
| `make drop-maps` | Static-drop pictures of each level from its last sign-off |
| `make picture`, `make pictures` | Floorplan picture of the top, and the other layout pictures |
| `make test` | Reference model tests |

`designs/wgr_slice.json` and `designs/wgr_xbar.json` are written from
`design.json` by `scripts/write_designs.py` (`make designs`).

## Tools

The project needs the installed `signoff` command, which is its sign-off,
together with OpenROAD and OpenSTA, Yosys (with `read_slang`), Verilator,
Icarus Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, and rumur for `make model`.

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | The specification, with floorplan, clocking and derived sizes |
| [doc/interface.rst](doc/interface.rst) | Ports, registers and the outcome of concurrent requests |
| [doc/integration.rst](doc/integration.rst) | Integration notes |
| [doc/flat_timing.rst](doc/flat_timing.rst) | The flat timing check, what it reads and reports |
| [doc/constraint_set.rst](doc/constraint_set.rst) | The partition constraint set in four placements, budget versions and their flat timing |
| [doc/budget_slack.rst](doc/budget_slack.rst) | Slack at every slice port in each placement by budget version, generated by `make budget-table` |
| [doc/design_review.rst](doc/design_review.rst) | Review findings with their fixes and tests |
| [doc/models.rst](doc/models.rst) | Murphi models, what they check and leave out |
| [runs/](runs/index.rst) | Run table and records |

# Crawfish-WGR

Crawfish-WGR is the work-graph record router of one compute die of a two-die
GPU, in ASAP7 at 1.06 GHz (943 ps). Four engine-slice partitions, one
database placed four times (R0, MY, MX, R180), surround a 5x5 crossbar
partition of 128-bit flits. The top holds the APB register block, the
queue-pressure aggregation and the die-to-die adapter. Each slice steers a
record to its home engine by a 256-entry node map, or keeps it local when the
home engine's queues are above a programmed threshold, and queues it in one of
four 256-flit SRAM banks toward the crossbar.

![Floorplan of the routed top of run 29: the slice in four placements around the crossbar, the SRAMs, the top's cells by module and the clock trunk](doc/images/wgr_top_floorplan.png)

The floorplan of the routed top of run 29, drawn by `scripts/layout_picture.py`
(`make picture`) from the final databases of the top, the slice and the
crossbar. One slice database is placed four times (u_slice0 R0, u_slice1 MY,
u_slice2 MX, u_slice3 R180) around the crossbar, and the black corner mark
sits at each partition's origin. Each slice holds four 256x128 bank SRAMs and
the 256x32 node map, drawn with a dark edge on their pin side. The top's own
cells are coloured by module, and the red line is the clock trunk from the
`clk` port to the five partition clock pins. Routed pictures of each level
and drop maps of the grid (run 26) are in `doc/images/`.

The routed design as it stands is run 29's ([runs/29](runs/29_top_clocks_on_routed_wires_run.rst)).
It is `make signoff` of commit fc22ec6 from a fresh clone, whose build folder
held run 28's results. The partitions' inputs had not changed since, so their
stages did not run again; the top was built from its tree stage on. The run
stopped in the top's third repair round on a check of the flow's own, which
commit 277aece mends. The rest of the top's flow, its sign-off and flat timing
then ran by hand in the clone with the flow's commands, from the repair
database that the round had written.

The results of run 29:

- The crossbar (setup +29.4 ps, hold +5.5 ps) and the slice (+7.2 ps,
  +4.9 ps) pass the sign-off command.
- The top's sign-off run failed only on the two pending rows for its setup
  and port skew, under which nothing failed any more; the sign-off command
  asks for such rows to be removed. With them removed, as in this commit,
  `signoff run --only slack,clocks` on the same databases passes both:
  setup +16.4 ps at SS (`p4_in_valid` into the crossbar), hold +8.0 ps at
  FF, and port skew 29.8 ps at SS, 36.4 ps at TT and 36.8 ps at FF against
  47.15 ps.
  Every other check of the top passes, DRC, LVS, IR drop and mutants among
  them (27 of 29 checks).
- Flat timing passes: setup +8.1 ps at SS, hold +4.9 ps at FF, every slice
  port within its budget in all four placements.

The top's repair rounds (`flow/eco_top.tcl`, specification section 8.2)
align its clocks again on each round's extracted wires. They hold the slices'
mean 20 ps after the mean of the top's registers, from which the top's port
budgets and its port skew count, and they hold the port registers around
that mean. In the final database the slices' mean lies 24.0 ps after the
registers' mean and the port registers lie from -8.2 to +32.8 ps around it
(SS).

The design is not signed off by the requirements' measure. Their measure is
one clean run, and run 29 is neither built from an empty folder nor
uninterrupted. A `make signoff` of commit 277aece would run the top's three
repair rounds again, and has not been run. `signoff run --release` was not
run.

Release 1.0 (commit 7e8a92b, run 23, one uninterrupted `make signoff` of
a fresh clone) is the last design that passed every step in one run, against
the old, optimistic views; its RTL lacks both crossing fixes. The flow does
not repeat exactly: run 27's crossbar repeats run 25's, run 26's repeated run
23's (runs/23, section 2), so each figure below names its run. Two items stay
in `signoff/pending`: the routed cell count and the top's clock pins. Runs/26,
section 6, runs/27, section 4, and runs/29 give the cause of each and the best
figure reached. The RTL was frozen at commit f43741c; four changes since have
a reason of record: the registered in-flight read-back (commit 6740b7d, run
09), the slice's `xb_rx` capture register on enable flops in place of a clock
gate (commit f07df16, runs 15 and 17), and the APB crossing (commits bc061fb,
run 25, and 3de9fa9, run 26). No ECO script or metal patch belongs to an
earlier layout.

## Status

The table below gives the state of each part of the hand-off.

| Part | State |
|---|---|
| RTL, all levels at full size | Frozen at f43741c (24 modules); four changes since, each with its reason (6740b7d, f07df16, bc061fb, 3de9fa9) |
| Testbench, twelve runs, and the crossbar's own testbench, nine runs | All pass; top-level mutants 29 of 30 and 20 of 20 in the top's sign-off run of run 26, as in run 25's last and in runs 27 and 29, whose proof showed the one left equivalent (the one left, the crossbar's `in_valid` stuck at 1 in its input write enable, was proved equivalent in run 25's second repair, whose proof ended; run 23: 30 of 30 and 20 of 20); `make apb-crossing` passes over eight seeds with skewed synchronizers and fails 8 of 8 on its deliberate fault, slice 29 of 30 and 18 of 20, crossbar 30 of 30 and 20 of 20 with its own testbench (`tb/wgr_xbar_tb.sv`; 26 of 30 and 17 of 20 with the top-level testbench alone, as a release counts them), the survivors argued in section 4 of [doc/design_review.rst](doc/design_review.rst) and what the crossbar testbench leaves open in section 5; 100% of lines and branches, measured in CI |
| Murphi models (`make model`) | Both pass at their smallest colliding sizes; the replaced rules fail as expected ([doc/models.rst](doc/models.rst)) |
| Four-state reset check | Passes on the RTL (Icarus); fails on its deliberate fault |
| Scan shift | Passes through every chain of each placed partition and of the assembled top (nine chains, 4,597 shift cycles, Icarus, on the netlists; run 29); each fails on its deliberate fault |
| Clock tree, routing, repair on the routed database, GDS, hand-off views | Every level with no router violation (run 29); the repair stage (`flow/eco.tcl`) with late port registers and delay-cell edges, at the top (`flow/eco_top.tcl`) with its clocks aligned again on each round's extracted wires, the clock nets with a non-default rule held out of its route, three rounds, a buffer for each hold miss on a path that its repair left unchanged, and a late port register's delay cell bypassed by odb (commit cec5036, the cause of run 22's stop); views (LEF, Liberty at SS, TT and FF with derated setup and hold arcs and an 80 ps input limit, netlist, SPEF, GDS) and the stand-alone SDC by `make handoff-LEVEL` |
| Full `signoff run`, func and shift | Budget version 2, run 29 (`make signoff` of commit fc22ec6 on run 28's partitions, the top's last steps by hand, [runs/29](runs/29_top_clocks_on_routed_wires_run.rst)): crossbar PASS (setup +29.4 ps, hold +5.5 ps), slice PASS (+7.2 ps, +4.9 ps), top: setup +16.4 ps at SS, hold +8.0 ps at FF, port skew 29.8 / 36.4 / 36.8 ps at SS / TT / FF against 47.15 ps, clock slew 41.7 ps; its run failed only on the two pending rows under which nothing failed, which this commit removes (`--only slack,clocks` with them removed: PASS) every other check passes, DRC, LVS, IR and mutants among them; `--release` not run. Run 27 (one `make signoff` of commit 41de2cb): top FAIL, setup -35.1 ps at SS on eight engine-port paths into the slices, port skew 75.9 ps at SS against 47.15 ps. Run 26 (old views, now known to be optimistic by 14 to 73 ps at partition inputs): every level PASS, top +25.0 / +3.6 ps. Run 25 passed every level and `--release` (top +47.1 / +8.6 ps). Run 23 (release 1.0) passed every level too: crossbar +14.4 / +5.1 ps, slice +7.2 / +4.9 ps, top +37.3 / +2.2 ps. Version 1: crossbar and slice PASS (run 18), top FAIL (run 20) |
| Flat timing (`make flat-timing`) | Run 29, four slice placements, func and shift, SS and FF: PASS, setup +8.1 ps at SS, hold +4.9 ps at FF; every slice port meets its budget in every placement ([runs/29](runs/29_top_clocks_on_routed_wires_run.rst), section 5). Run 27: FAIL on hold, -17.0 ps at FF from the `d2d_rx_flit` inputs to the D2D adapter's receive registers. Run 26: FAIL, setup -14.6 ps at SS into `u_slice3`, which the top's sign-off against the old views passed by 53.8 ps. Run 25: PASS, setup +8.1 ps, hold +4.9 ps. Run 23: PASS, setup +8.1 ps, hold +2.2 ps. Run 20 against version 1 failed on hold only (-2.8 ps) ([doc/budget_slack.rst](doc/budget_slack.rst)) |
| Budget version 2 | Derived once from run 20's flat timing (`make budgets-v2`, both input tables in `runs/`), in use since commit 77d71e5 ([doc/constraint_set.rst](doc/constraint_set.rst), section 6.11), and closed at every level and flat in runs 22, 23 and 29, with the top's registers 24.0 ps ahead of the slices' mean in run 29 (specification 8.2); both versions' slack at every slice port by placement in [doc/budget_slack.rst](doc/budget_slack.rst) (`make budget-table`, runs 20 and 23) |
| CI (`.ci/run`) | 21 of 21 steps pass on a fresh clone of commit d0c51e3 with an empty HOME, in 25 min 20 s on a machine of 15 cores at 2.0 GHz, and on fc22ec6 in 31 min 55 s beside run 29's top flow; 6596346: 21 of 21 in 26 min 54 s; 41de2cb: 21 of 21 in 15 min 21 s beside run 27's partitions; fe4a4d7: 19 of 19 in 16 min 37 s on an idle machine of 15 cores. `.ci/run` installs pytest for the `python3` that PATH gives (pip, else the distribution's package, else the system Python put first on PATH) |

## Targets and results

Each figure names the run that gave it. The function figures come from the
bench on the RTL of the commit that holds this README.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, sign-off slack (setup at SS, hold at every corner) | >= 0 | budget version 2, run 29: crossbar +29.4 / +5.5 ps, slice +7.2 / +4.9 ps, top +16.4 / +8.0 ps (its two pending rows taken out, see Status); run 27 (derated views): top not met, -35.1 / +7.1 ps; run 26 (old views): top +25.0 / +3.6 ps; run 25: top +47.1 / +8.6 ps; run 23: crossbar +14.4 / +5.1 ps, slice +7.2 / +4.9 ps, top +37.3 / +2.2 ps; version 1: crossbar +25.5 / +6.4 ps and slice +3.8 / +4.7 ps (run 18), top hold -2.8 ps at FF (run 20) | [runs/29](runs/29_top_clocks_on_routed_wires_run.rst), [runs/27](runs/27_derated_views_run.rst), [runs/26](runs/26_crossing_order_run.rst), [runs/25](runs/25_apb_crossing_run.rst), [runs/23](runs/23_clean_release_run.rst), [runs/18](runs/18_capture_enable_run.rst), [runs/20](runs/20_top_trunk_held.rst) |
| Core clock, flat across the hierarchy | >= 0 | run 29: setup +8.1 ps at SS, hold +4.9 ps at FF (inside the slices, as alone), engine ports +30.2 ps setup and +20.3 ps hold at worst; run 27: not met, hold -17.0 ps at FF (`d2d_rx_flit` inputs); run 26: not met, setup -14.6 ps at SS; run 25: setup +8.1 ps, hold +4.9 ps; run 23: setup +8.1 ps, hold +2.2 ps | [runs/29](runs/29_top_clocks_on_routed_wires_run.rst), [runs/27](runs/27_derated_views_run.rst), [runs/26](runs/26_crossing_order_run.rst), [runs/25](runs/25_apb_crossing_run.rst), [doc/budget_slack.rst](doc/budget_slack.rst) |
| Top clock, port to partition pin and spread | 150 ps and the partition delay, 10 ps | run 29: 264.7 to 285.3 ps routed with six partition delay cells, spread 20.6 ps, the slices within 5.7 ps and the crossbar 15 ps ahead (`make clock-pins`); run 27: 145.6 to 172.5 ps, 26.9 ps; run 26: 38.8 ps; run 25: 31.7 ps; run 23: 23.0 ps; neither target met. Run 24's arrangement, not kept: 12.4 ps routed, the best figure reached, with the crossbar's mean 60 ps after the slices' | [runs/29](runs/29_top_clocks_on_routed_wires_run.rst), [runs/27](runs/27_derated_views_run.rst), [runs/24](runs/24_crossbar_group_beside_pair.rst), specification 8.2 |
| Sustained rate, lowest of ten port rates | 100% | 100% | bench `+test=workload`, `FIGURE port_rate_pct` |
| Crossbar credit loop | <= 5 cycles | 5 cycles | bench `+test=workload`, `FIGURE credit_loop_cycles` |
| Cells, synthesized | 105,000 | 126,950 (4 x 27,476 + 10,823 + 6,223) | synthesis of runs 12 to 14 |
| Cells, as routed | about 105,000 | 184,125 (4 x 37,134 + 18,111 + 17,478, the sign-off command's placed cells, run 29; run 27: 184,754, run 26: 182,087, run 25: 181,706, run 23: 180,156); synthesis and the scan swap gave 127,805; the top's tree stage and repair make the difference (runs/26, section 6.2, and runs/27, section 4) | run 29; breakdown by kind of runs 18 and 20 in specification 14.6 (`make cell-breakdown`) |
| SRAMs | 20 | 20 | netlists |
| Slice utilization, outline | 54%, 2:1 | 203.04 x 101.52 um (held from run 08), 58.0% after placement | [runs/12](runs/12_slice_fixes.rst) |
| Crossbar utilization, outline | 52%, square | 69.12 x 69.12 um, derived at 52%, 56.3% after placement repair | [runs/04](runs/04_placement.rst) |
| Top outline, channels | channels <= 12 um | 434.16 x 313.20 um, 12 um channels, 8 um edge strips | [runs/14](runs/14_top_assembly.rst) |
| SLVT share per level | <= 35% | 0% at every level (RVT and LVT only) | final databases |
| Static IR drop | top 2.5%, partitions 0.5% | crossbar 0.25% on VDD and 0.25% on VSS, slice 0.15% and 0.25%, the top's check passes in run 29 (its figure not read out); top 0.66% at worst at the bumps with the partitions' power counted (run 27; run 26: 0.51% and 0.66%; run 25: top 0.54% and 0.66%; run 23, with the slice's SRAM power counted twice: slice 0.17% and 0.25%, top 0.73% and 0.99%) | drop maps in `doc/images/` (run 26) |
| Sign-off at every level | SIGNOFF PASS | run 29: crossbar and slice PASS; the top's run FAIL only on its two pending rows for setup and port skew, under which nothing failed, and PASS on those two checks with the rows removed (`--only slack,clocks`); flat timing PASS; not one clean run; run 27: top FAIL (setup, port skew), flat timing FAIL; run 26: every level PASS against the old views, flat timing failed; run 25: every level PASS, `--release` PASS, in steps; run 23 (release 1.0): every level PASS from one uninterrupted `make signoff` | [runs/29](runs/29_top_clocks_on_routed_wires_run.rst), [runs/27](runs/27_derated_views_run.rst), [runs/26](runs/26_crossing_order_run.rst), [runs/25](runs/25_apb_crossing_run.rst), [runs/23](runs/23_clean_release_run.rst) |

Each reset is tested alone by the bench, in mid-traffic and with an access
in the first cycle after it ends: the core reset `rst_n` in
`+test=core_reset`, the APB reset `presetn` in `+test=apb`, and a reset of
the other die (`d2d_peer_up` low) in `+test=link`. `+test=apb` also writes
THRESHOLD0 and CTRL across core resets of 3 and 4 cycles at every twelfth
of a `pclk` period, at 10 and 20 ns, across pairs of resets a few cycles
apart and across a reset with `pclk` stopped (226 writes), and fails on the
RTL before commit bc061fb. `make apb-crossing` runs the same test with a
simulation-only synchronizer model (`tb/models/wgr_sync_skew.sv`) that
delays each change of a synchronizer's input by a random 0 to 300 ps, so
that two synchronizers take changes made on one edge one `clk` edge apart
in either order, over eight seeds; it fails on the RTL before commit
3de9fa9 (`make apb-crossing-bad`, 8 of 8 seeds). What each run checks is
listed in section 3 of [doc/design_review.rst](doc/design_review.rst).

## Use

The test command that `.ci/run` calls is

    make ci

It runs the model tests, `signoff run --only lock,design,bench,coverage,mutants`
on the top (whose bench covers every module, so coverage is measured there)
and `--only lock,design,bench` on each partition, the four-state reset check,
the APB crossing test with skewed synchronizers,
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
| `make apb-crossing`, `make apb-crossing-bad` | The APB test over eight seeds with synchronizers that take a change up to 300 ps late at random (Verilator), and its deliberate fault (the core takes the echo as low after one edge) |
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

# Crawfish-WGR

Crawfish-WGR is the work-graph record router of one compute die of a two-die
GPU, in ASAP7 at 1.06 GHz (943 ps). Four engine-slice partitions, one
database placed four times (R0, MY, MX, R180), surround a 5x5 crossbar
partition of 128-bit flits. The top holds the APB register block, the
queue-pressure aggregation and the die-to-die adapter. Each slice steers a
record to its home engine by a 256-entry node map, or keeps it local when the
home engine's queues are above a programmed threshold, and queues it in one of
four 256-flit SRAM banks toward the crossbar.

![Floorplan of the routed top of run 20: the slice in four placements around the crossbar, the SRAMs, the top's cells by module and the clock trunk](doc/images/wgr_top_floorplan.png)

The floorplan of the routed top of run 20 (on run 18's partitions), drawn by `scripts/layout_picture.py`
(`make picture`) from the final databases of the top, the slice and the
crossbar. One slice database is placed four times (u_slice0 R0, u_slice1 MY,
u_slice2 MX, u_slice3 R180) around the crossbar, and the black corner mark
sits at each partition's origin. Each slice holds four 256x128 bank SRAMs and
the 256x32 node map, drawn with a dark edge on their pin side. The top's own
cells are coloured by module, and the red line is the clock trunk from the
`clk` port to the five partition clock pins. Routed pictures of each level
and drop maps of the grid are in `doc/images/`.

The design is **not signed off**. Every level is routed to GDS and has had
the whole sign-off command run on it in both modes. Budget version 2 of the
partition port budgets, derived once from run 20's flat timing, is in use
since commit 77d71e5, and run 21, a `make signoff` from a fresh clone against
it, was under way when this README was written
([runs/21](runs/21_clean_budget_v2.rst)): both partitions pass every check
against it (SIGNOFF PASS, their figures recorded), and the top was in its
first detailed route. Against version 1, both partitions passed every check in run 18,
and the top of run 20 (on run 18's partitions,
[runs/20](runs/20_top_trunk_held.rst)) passed every check but two: hold
missed by 2.8 ps at FF at one endpoint of the D2D adapter, and its levels
check found no partition run of its own on the partition GDS it read. The
repair stage now gives a buffer to a hold miss whose path its repair left
unchanged, the cause of that endpoint; run 20's last repair round repeated
with that step met hold in sign-off's slack check (+2.8 ps). Flat timing of
run 20 met setup everywhere and every slice port against version 1 in all
four placements, and failed only on that endpoint. The RTL
was frozen at commit f43741c; two changes since have a sign-off report as
their reason: the registered in-flight read-back (commit 6740b7d, run 09)
and the slice's `xb_rx` capture register on enable flops in place of a clock
gate (commit f07df16, runs 15 and 17).

## Status

The table below gives the state of each part of the hand-off.

| Part | State |
|---|---|
| RTL, all levels at full size | Frozen at f43741c (24 modules); two changes since, each with its reason (6740b7d, f07df16) |
| Testbench, twelve runs | All pass; top-level mutants 29 of 30 (one more proved equivalent) and 20 of 20, slice 29 of 30 and 18 of 20, crossbar 26 of 30 and 17 of 20, the survivors argued in section 4 of [doc/design_review.rst](doc/design_review.rst); 100% of lines and branches, measured in CI |
| Murphi models (`make model`) | Both pass at their smallest colliding sizes; the replaced rules fail as expected ([doc/models.rst](doc/models.rst)) |
| Four-state reset check | Passes on the RTL (Icarus); fails on its deliberate fault |
| Scan shift | Passes through every chain of each placed partition (run 18) and of the assembled top of run 20 (nine chains, 4,597 shift cycles, Icarus, on the netlists); each fails on its deliberate fault |
| Clock tree, routing, repair on the routed database, GDS, hand-off views | Every level; the partitions with no router violation (runs 18 and 21); the top with no router violation and its clock trunk connected (run 20; run 19's repair route had left the trunk's centre net open); the repair stage (`flow/eco.tcl`) in the flow since run 15, with late port registers and delay-cell edges on the top since run 19, the clock nets with a non-default rule held out of its route and a third round since run 20, and a buffer for each hold miss on a path that its repair left unchanged since run 21; views (LEF, Liberty at SS, TT and FF, netlist, SPEF, GDS) and the stand-alone SDC by `make handoff-LEVEL` |
| Full `signoff run`, func and shift | Budget version 2: crossbar PASS (run 21, recorded: setup +29.4 ps, hold +5.5 ps) and slice PASS (run 21, recorded: setup +7.2 ps, hold +4.9 ps); top not yet run against it ([runs/21](runs/21_clean_budget_v2.rst)). Version 1: crossbar PASS (runs 15, 17 and 18) and slice PASS (run 18), both from `make signoff` on a fresh clone of f07df16; top FAIL (run 20, figures not recorded): levels (no partition run of its own on the GDS it read) and hold -2.8 ps at FF at one endpoint; every other check passed, routing, lvs, parasitics and drc among them ([runs/20](runs/20_top_trunk_held.rst), [runs/18](runs/18_capture_enable_run.rst)) |
| Flat timing (`make flat-timing`) | Run on the sign-off netlists and SPEF of run 18's partitions and run 20's top, four slice placements, func and shift, SS and FF: FAIL on hold only, -2.8 ps at FF at the top's own endpoint; setup +3.8 ps at SS; every slice port meets version 1 in every placement (engine ports +26.5 ps setup, +9.2 ps hold at worst) ([doc/budget_slack.rst](doc/budget_slack.rst), [runs/20](runs/20_top_trunk_held.rst)) |
| Budget version 2 | Derived once from run 20's flat timing (`make budgets-v2`, both input tables in `runs/`) and in use since commit 77d71e5 ([doc/constraint_set.rst](doc/constraint_set.rst), section 6.11); every sign-off and flat-timing figure in this README was made against version 1, and no level has yet been closed against version 2 (`signoff/pending`) |
| CI (`.ci/run`) | 19 of 19 steps pass on a fresh clone of commit 69bc5db with an empty HOME and a bare PATH, in 37 min at low priority beside run 21 (load about 20 on 15 cores); the slice placement now takes eight threads (2,073 s there, against 2,172 s at four threads beside run 20), so the wall time was not cut to the aim of 20 min; later commits change documents, records, `runs/signoff.csv`, `signoff/pending` and drop maps, on which `signoff run --only lock,design` passed at every level |

## Targets and results

Each figure names the run that gave it. The function figures come from the
bench on the RTL of the commit that holds this README.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, sign-off slack (setup at SS, hold at every corner) | >= 0 | budget version 2: crossbar +29.4 / +5.5 ps and slice +7.2 / +4.9 ps (run 21); version 1: crossbar +25.5 / +6.4 ps (runs 15, 17, 18), slice +3.8 / +4.7 ps (run 18), top +47.7 ps setup and hold -2.8 ps at FF at one endpoint (run 20), the top +48.0 / +2.8 ps in a slack-only trial of the new repair step on run 20's database | [runs/18](runs/18_capture_enable_run.rst), [runs/20](runs/20_top_trunk_held.rst), [runs/21](runs/21_clean_budget_v2.rst) |
| Core clock, flat across the hierarchy | >= 0 | setup +3.8 ps at SS; hold +13.2 ps at SS and -2.8 ps at FF (the top's own endpoint); engine ports +26.5 ps setup and +9.2 ps hold at worst | [runs/20](runs/20_top_trunk_held.rst) |
| Top clock, port to partition pin and spread | 150 ps, 10 ps | 142.4 to 172.9 ps, spread 30.5 ps | [runs/14](runs/14_top_assembly.rst), specification 8.2 |
| Sustained rate, lowest of ten port rates | 100% | 100% | bench `+test=workload`, `FIGURE port_rate_pct` |
| Crossbar credit loop | <= 5 cycles | 5 cycles | bench `+test=workload`, `FIGURE credit_loop_cycles` |
| Cells, synthesized | 105,000 | 126,950 (4 x 27,476 + 10,823 + 6,223) | synthesis of runs 12 to 14 |
| Cells, as routed | about 105,000 | 179,641 (4 x 36,938 + 17,767 + 14,122): synthesis and the scan swap gave 127,792, and timing repair 26,951, hold buffers 18,356 and clock trees 6,542 | runs 18 and 20; breakdown by kind in specification 14.6 (`make cell-breakdown`) |
| SRAMs | 20 | 20 | netlists |
| Slice utilization, outline | 54%, 2:1 | 203.04 x 101.52 um (held from run 08), 58.0% after placement | [runs/12](runs/12_slice_fixes.rst) |
| Crossbar utilization, outline | 52%, square | 69.12 x 69.12 um, derived at 52%, 56.3% after placement repair | [runs/04](runs/04_placement.rst) |
| Top outline, channels | channels <= 12 um | 434.16 x 313.20 um, 12 um channels, 8 um edge strips | [runs/14](runs/14_top_assembly.rst) |
| SLVT share per level | <= 35% | 0% at every level (RVT and LVT only) | final databases |
| Static IR drop | top 2.5%, partitions 0.5% | crossbar 0.25% on VDD and 0.25% on VSS, slice 0.17% and 0.25% (run 21; run 18: 0.25% and 0.26%, 0.18% and 0.17%); top 0.44% on VDD and 0.43% on VSS at the bumps (run 20, without the partitions' power, see its levels check; run 19 gave 0.73% and 0.99%) | drop maps in `doc/images/` (partitions run 21, top run 20) |
| Sign-off at every level | SIGNOFF PASS | budget version 2: crossbar PASS and slice PASS (run 21), top not yet run; version 1: crossbar PASS (runs 15, 17, 18), slice PASS (run 18), top FAIL (run 20, on run 18's partitions): levels, and hold at FF at one endpoint | runs 18, 20 and 21 |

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

# Crawfish-WGR

Crawfish-WGR is the work-graph record router of one compute die of a two-die
GPU, in ASAP7 at 1.06 GHz (943 ps). Four engine-slice partitions, one
database placed four times (R0, MY, MX, R180), surround a 5x5 crossbar
partition of 128-bit flits. The top holds the APB register block, the
queue-pressure aggregation and the die-to-die adapter. Each slice steers a
record to its home engine by a 256-entry node map, or keeps it local when the
home engine's queues are above a programmed threshold, and queues it in one of
four 256-flit SRAM banks toward the crossbar.

![Top level after placement, with the placed slice and crossbar databases drawn in their four orientations](doc/images/wgr_top_placed.png)

The picture shows the placed top (run 04) with the slice database drawn in its
R0, MY, MX and R180 placements and the crossbar in the centre. The large
blocks in each slice are its four bank SRAMs and, at the outer edge, the node
map SRAM. It is made by `make picture` (`scripts/placement_dump.py` and
`scripts/placement_picture.py`).

The design is **not signed off**. The RTL, testbench, models, constraints and
the flow through placement are complete at full size, and every level is
placed within 5% of the period. Both partitions are routed to GDS with no DRC marker; the crossbar's
sign-off is open only on its recorded figures, and the slice fails on its
clock tree (run 08). The slice's clock gating, the top's assembly, flat timing
and budget version 2 are the next work, and every open item stands in
`signoff/pending`. The RTL is not frozen yet.

## Status

The table below gives the state of each part of the hand-off.

| Part | State |
|---|---|
| RTL, all levels at full size | Complete, 24 modules, crossbar depth 5, bank head depth 3 |
| Testbench, eleven runs | All pass on the RTL; top-level mutants 30 of 30 and 20 of 20 caught, the crossbar's own draw 26 of 30 and 17 of 20; 100% of lines and branches covered |
| Murphi models (`make model`) | Both pass at their smallest colliding sizes; the replaced rules fail as expected ([doc/models.rst](doc/models.rst)) |
| Four-state reset check, scan shift simulation | Pass on the RTL and on the placed partitions; each fails on its deliberate fault |
| Early sign-off (`--early`) | PARTIAL (no failure) at every level |
| Placement | Every level, WNS within -47 ps ([runs/04](runs/04_placement.rst)) |
| Clock tree, routing, GDS, hand-off views | Crossbar routed to GDS with no router violation, setup +16.1 ps at SS, hold +1.2 ps at FF ([runs/05](runs/05_crossbar_to_gds.rst)); slice routed to GDS with no router violation ([runs/08](runs/08_partition_signoff.rst)); top not started |
| Full `signoff run` | Crossbar open only on the record; slice fails on slack, clocks, electrical, IR and its own mutant draw ([runs/08](runs/08_partition_signoff.rst)); top not run |
| Flat timing, budget version 2 | Not run |

## Targets and results

Each figure names the run that gave it. The function figures come from the
bench on the RTL of the commit that holds this README.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS after placement | 943 ps, WNS >= -47 ps | slice -18.8 ps, crossbar +19.2 ps, top -14.3 ps (partitions as placed abstracts) | [runs/04](runs/04_placement.rst) |
| Core clock, sign-off slack of the routed partitions | setup and hold >= 0 at SS and FF | crossbar setup +18.4 ps, hold +6.4 ps; slice setup -44.6 ps, hold -15.4 ps | [runs/08](runs/08_partition_signoff.rst) |
| Sustained rate, lowest of ten port rates | 100% | 100% | bench `+test=workload`, `FIGURE port_rate_pct` |
| Crossbar credit loop | <= 5 cycles | 5 cycles | bench `+test=workload`, `FIGURE credit_loop_cycles` |
| Cells, synthesized | 105,000 | 112,472 (4 x 23,854 + 10,823 + 6,233) | [runs/01](runs/01_first_synthesis.rst) |
| Cells, placed | about 105,000 | 139,018 (4 x 29,330 + 13,277 + 9,421), 32% over | [runs/04](runs/04_placement.rst) |
| SRAMs | 20 | 20 | netlists |
| Slice utilization, outline | 54%, 2:1 | 203.04 x 101.52 um, 2:1, derived at 54%, 56.8% after placement repair | [runs/04](runs/04_placement.rst) |
| Crossbar utilization, outline | 52%, square | 69.12 x 69.12 um, derived at 52%, 56.3% after placement repair | [runs/04](runs/04_placement.rst) |
| SLVT share per level | <= 35% | 0% at every level (RVT and LVT only) | [runs/04](runs/04_placement.rst) |
| Static IR drop | top 2.5%, partitions 0.5% | crossbar 0.25%; slice 0.83% on VSS; top not measured | [runs/06](runs/06_crossbar_signoff.rst) |
| Sign-off at every level | SIGNOFF PASS | crossbar open only on the record; slice FAIL (slack, clocks, electrical, IR, mutants); top not run | [runs/08](runs/08_partition_signoff.rst) | [runs/06](runs/06_crossbar_signoff.rst) |

## Use

The test command that `.ci/run` calls is

    make ci

It runs the model tests, `signoff run --only lock,design,bench,coverage,mutants`
on the top (whose bench covers every module) and `--only lock,design,bench` on
each partition, the four-state reset check, the slice flow through placement
with the floorplan and scan-shift checks, and `signoff run --early` on every
level. Each project check also runs once on its deliberate fault and must
fail there. Other targets:

| Target | What it does |
|---|---|
| `make place-wgr_slice` (and `wgr_xbar`, `wgr_top`) | Flow from synthesis through placement and timing at SS |
| `make gds-wgr_xbar` (and `wgr_slice`) | Clock tree, routing, final database, GDS and views of a partition |
| `make signoff` | Every level to GDS, the sign-off command on each, and the project's own checks (outside CI, hours) |
| `make model` | Murphi models of the credit and link protocol and of the bank pipeline (needs the Debian package rumur) |
| `make xcheck`, `make xcheck-bad` | Four-state reset check in Icarus, and its deliberate fault |
| `make scan-shift-wgr_xbar`, `make scan-shift-bad` | Shift simulation through every scan chain, and its deliberate fault |
| `make test` | Reference model tests |

`designs/wgr_slice.json` and `designs/wgr_xbar.json` are written from
`design.json` by `scripts/write_designs.py` (`make designs`).

## Tools

The project needs the installed `signoff` command, which is its sign-off,
together with OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog,
KLayout, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and
rumur for `make model`.

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | The specification, with floorplan, clocking and derived sizes |
| [doc/interface.rst](doc/interface.rst) | Ports, registers and the outcome of concurrent requests |
| [doc/integration.rst](doc/integration.rst) | Integration notes |
| [doc/design_review.rst](doc/design_review.rst) | Review findings with their fixes and tests |
| [doc/models.rst](doc/models.rst) | Murphi models, what they check and leave out |
| [runs/](runs/index.rst) | Run table and records |

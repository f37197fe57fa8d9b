=====================================================================
Run 21: make signoff from a fresh clone, against budget version 2
=====================================================================

1 Run
=====

Budget version 2 was derived once from run 20's flat timing and taken into
use by commit 77d71e5 (Crawfish-WGR Partition Constraint Set, section
6.11). Every level's constraints change with it, so every level is closed
again. Run 21 is ``make signoff`` on a fresh clone of 77d71e5 with an empty
build folder, started at 15:10 UTC on 2026-12-23 on the same machine as
runs 18 to 20 (15 cores at 2.0 GHz, 47 GiB), with the default
``SIGNOFF_JOBS = 3`` and ``THREADS = 4`` (routes at the thread counts of
``flow/backend.mk``).

At 16:20, while both partitions were in their first detailed route and no
level had reached its repair stage, the clone was moved to commit 9848ed7.
Among the flow's inputs only ``flow/eco.tcl`` changed between the two
commits (section 3), and no stage had read it yet; the other changes were
documents and records.

A session lasts eight hours, and the run needs about ten on this machine
(runs 18 and 20: about 4.7 h for the slice to its views, 4 h for the top
after both partitions' views, 2.5 h for the top's sign-off). Its state when
this record was written is given in section 4; the stages that ended stay
in the clone's build folder, and a later ``make signoff`` in the same clone
goes on from them.

2 Budget version 2
==================

``make budgets-v2 FLAT=runs/flat_timing_run20.csv
PORTS=runs/partition_ports_run20.csv.gz RUN=20`` wrote
``constraints/budgets_v2.tcl``. Both input tables are committed: the flat
table as run 20 wrote it, the partition port table compressed (the
derivation now reads ``.gz`` files). The candidate that the same command
wrote from run 20's build folder in the session before differed only in the
two header lines that name the inputs. ``scripts/derive_budgets.py
--port-limits`` then wrote the partitions' sign-off port limits
(``signoff/wgr_slice_ports.toml``, ``signoff/wgr_xbar_ports.toml``). The
values and the reason for each change are in the constraint set document,
section 6.11.

3 Repair stage: hold misses on unchanged paths
==============================================

Run 20's top ended with hold -2.8 ps at FF at
``u_d2d_adapter.rx_pin_flit[91]$_DFF_P_/SI``, a scan hop from
``rx_stage_flit[50]`` QN with no cell between. The flow's reports show the
same path at -2.8 ps after each of the three repair rounds' routes, with the
same cells and the same clock arrivals (277.3 ps launch, 337.0 ps capture at
FF), while each round's repair summary estimated every hold endpoint at
+5.0 ps or better. Round 3's repair was run again on run 20's second-round
database in a scratch folder, with the path reported at each step:

==============================  ===========  =========  ===========  ===========
State (FF)                      QN load      QN slew    QN delay     Hold slack
==============================  ===========  =========  ===========  ===========
Before the repair (extracted)   9.6 fF       64.5 ps    55.7 ps      -2.8 ps
After the gate and port steps   9.6 fF       64.5 ps    55.7 ps      -2.8 ps
After the hold repair           15.3 fF      92.6 ps    67.3 ps      +11.4 ps
==============================  ===========  =========  ===========  ===========

No cell of the path changed: the QN net keeps its two loads, the SI pin and
an inverter 79 um away. After the hold repair the net was timed on its
placement estimate (15.3 fF against the 9.6 fF extracted), which slowed the
launch flop's output and its slew and made the endpoint look mended. After
the route the net came out as before, and so did the slack. Why the repair
dropped this net's extracted parasitics was not traced.

Commit 9848ed7 lists the hold misses ahead of the hold repair, each with the
nets of its path and the cells and masters on them. After the repair, a miss
whose path is unchanged keeps its routed slack, whatever the estimate reads,
and joins the endpoints that get a BUFx2 of their own at the pin where setup
has room. The repair log prints each such endpoint.

The trial: round 3 with this step on run 20's second-round database
(``5_4_eco.odb`` and its SPEF), its route at eight threads, finish and GDS,
all in a scratch folder beside run 20's clone, and then ``signoff run
--only parasitics,slack`` on that top with run 20's partitions (budget
version 1). The repair log read:

.. code-block:: text

   eco: hold miss on a path that the repair left unchanged: u_d2d_adapter.rx_pin_flit[91]$_DFF_P_/SI
   eco: 131 hold misses ahead of the hold repair, 1 of them on paths that it left unchanged

With the new buffer the endpoint was estimated at +28.2 ps at FF. The route
ended with no violation. The round's figures on the flow's extraction and
the sign-off figures were:

======================  ==========  ============  =============================
Figure                  Run 20      Trial         Worst endpoint of the trial
======================  ==========  ============  =============================
Flow setup, SS          +50.2 ps    +50.2 ps
Flow hold, SS           +13.2 ps    +13.2 ps
Flow hold, FF           -2.8 ps     -1.4 ps       ``rx_pin_flit[100]`` D, from
                                                  the port ``d2d_rx_flit[100]``
Sign-off setup          +47.7 ps    +48.0 ps
Sign-off hold           -2.8 ps     +2.8 ps       ``rx_pin_flit[100]``, FF
======================  ==========  ============  =============================

.. code-block:: text

   PASS  slack        30 of 30 items passed, 266 s
   figures: period_ns=0.943 setup_slack_ns=0.047996 hold_slack_ns=0.002773
   SIGNOFF PARTIAL wgr_top_probe (not signed off): 2 passed; not run: ...

The flow's three FF misses at the receive pin flops (-1.4, -1.0 and
-0.7 ps) were in run 20's round 3 reports as well, and the sign-off of
both runs met them; why the flow and sign-off differ at those ports was
not traced. The trial is no sign-off of the
top: only two checks ran, on a copy of the configuration that points at the
scratch files, and with the partitions of budget version 1.

4 Partitions
============

Both partitions ran every stage from synthesis to their views without a
stage failing, and with no router violation after any route. The figures
are the flow's, on its own extraction, setup at SS and hold at the worse of
SS and FF (ps):

==================  ==============  ==============  =======================
Stage               Slice           Crossbar        Run 18 slice, crossbar
==================  ==============  ==============  =======================
Tree stage          0.0 / 0.5       23.1 / 2.5
Global route        9.4 / 3.9       16.9 / 6.7      6.6 / 3.7 (slice)
Detailed route      -28.7 / -1.3    29.4 / 4.1
Repair round 1      1.5 / 3.6       29.4 / 5.5
Repair round 3      8.1 / 4.9       29.4 / 5.5
==================  ==============  ==============  =======================

Round 1 of the slice mended 12 setup endpoints (-28.7 ps, TNS -149.4 ps), 2
hold endpoints at FF and 41 slew pins. In no round of either partition did
the new step of section 3 find a miss on a path that the repair left
unchanged (14 misses ahead of the slice's first hold repair, none on such a
path). The slice's repair routes took 1,594, 2,012 and 1,852 s (run 18:
3,410 and 3,421 s for two rounds), its first detailed route 5,969 s.

The crossbar's sign-off run (``signoff run signoff/wgr_xbar.toml -j 4
--record``) gave:

.. code-block:: text

   SIGNOFF PASS wgr_xbar: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=6.3841 period_ns=0.943 setup_slack_ns=0.029357 hold_slack_ns=0.005476 timed_endpoints=18362 ...

Port skew 40.6 ps at SS (limit 47.15 ps), clock slew 28.4 ps at TT, IR
drop 0.25% on both rails.

The slice's sign-off run followed (``-j 4 --record``, 2,301 s, drc 2,139 s
of it):

.. code-block:: text

   SIGNOFF PASS wgr_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   figures: ... die_area_um2=20613 ... cell_area_um2=5988.9 wire_length_um=3.8393e+05 power_mw=39.897 period_ns=0.943 setup_slack_ns=0.007239 hold_slack_ns=0.004908 timed_endpoints=30312 ...

Port skew 38.0 ps at SS, clock slew 51.2 ps at TT (limit 60), IR drop
0.17% on VDD and 0.25% on VSS (limit 0.5%), mutants 29 of 30 and 18 of 20.
Both partitions' figures replace their earlier rows in ``runs/signoff.csv``
(runs 15 and 18); the top's rows there are still run 19's.

5 State at the end of the session
=================================

The top started once both partitions' views were written (19:14) and ran
from synthesis through global route in about 19 minutes. Its tree stage
gave partition pins at 137.6 to 155.0 ps, 17.4 ps apart, slices' mean flop
arrival 524.6 to 527.3 ps, the crossbar's 565.6 ps and the top registers'
568.2 ps at SS (run 20: 16.1 ps, 530.4 to 532.9, 571.2 and 571.9 ps), so
the offsets that version 2 carries came out within 6 ps of run 20's. Global
route left setup -21.0 ps at SS (TNS -111.4 ps) on the APB crossing into
the register block, against -16.1 ps in run 20, whose detailed route then
came out at +34.0 ps; hold +5.0 ps, no overflow.

When this record was written (20:25) the top was in its first detailed
route, and the top's repair rounds, its sign-off, flat timing, the
assembled scan check and the project's own checks of ``make signoff`` had
not run. No figure of the top in this record is a sign-off figure. The
clone and its build folder stay in ``/var/cache``; ``make signoff`` run
again in that clone goes on from the last stage that ended, and its record
is to be completed here.

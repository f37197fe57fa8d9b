======================================================================
Run 23: one uninterrupted make signoff from a fresh clone, release 1.0
======================================================================

1 Run
=====

Run 23 is ``make signoff THREADS=4`` on a fresh clone of commit c616238
with an empty build folder, started at 02:52 UTC on 2026-12-24 on a
machine of 15 cores (AMD EPYC) and 47 GiB, with the default
``SIGNOFF_JOBS = 3`` (routes at the thread counts of ``flow/backend.mk``).
The clone lies beside the locked limits, so the sign-off command's lock
check ran in it. Nothing was stopped, resumed or held with ``-o``: the one
command ran from an empty build folder to its last step, and the clone was
not touched while it ran. A CI run of the same commit (``.ci/run``, niced)
ran beside it for its first 17 minutes.

Between commit 7739929 (run 22's record) and c616238 only the README,
``signoff/pending`` (the top_clock_pins row), and the CI entry's install
of pytest changed. No flow input changed, so the run should repeat run 22
at every stage; section 2 gives where it did not.

2 Partitions
============

The flow's figures after each stage, on its own extraction, setup at SS
and hold at the worse of SS and FF (ps; the repair rounds give their
estimates after repair):

==================  ==============  ==============  ==============
Stage               Slice           Crossbar        Crossbar,
                                                    run 22
==================  ==============  ==============  ==============
Tree stage          0.0 / 0.5       23.1 / 2.5      23.1 / 2.5
Global route        9.4 / 3.9       14.2 / 7.0      16.9 / 6.7
Detailed route      -28.7 / -2.8    13.4 / 3.2      26.7 / 4.0
Repair round 1      10.3 / 5.0      13.6 / 5.1      29.4 / 5.5
Repair round 3      10.1 / 5.0      13.6 / 5.1      29.4 / 5.5
==================  ==============  ==============  ==============

The slice repeated run 22 exactly: its final database is the same file,
byte for byte, and its sign-off figures are the same. The crossbar did
not. Its databases are the same through placement (``4_5_timing.odb``
equal), and after the tree stage one cell differs, in orientation only:

.. code-block:: text

   run 22  _14645_ OA211x2_ASAP7_75t_L 26136 50490 MX
   run 23  _14645_ OA211x2_ASAP7_75t_L 26136 50490 R180

The tree stage's repair ends with ``detailed_placement`` and
``optimize_mirroring`` (``flow/cts_repair.tcl``), and the mirroring pass
is the step that sets a cell's flip within its row; the thread count was
the same in both runs. The slice's tree stage also differs from run 22 in
one cell's flip (``hold16606``, MY against R0), which the global route
stage's own legalisation took back, so that its routed databases agree.
The crossbar's global route then differs, and its setup after repair is
+13.6 ps in place of +29.4 ps. The OpenROAD project has merged a change
titled "dpl: make optimize_mirroring deterministic" (pull request 10573);
whether the installed build (26Q2) holds it was not checked. This run
shows that the flow does not repeat exactly at the crossbar, so that a
figure of a routed database names the run that made it.

The sign-off runs of ``make signoff`` (``-j 4 --record``):

.. code-block:: text

   SIGNOFF PASS wgr_xbar: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=2953.8 wire_length_um=1.5352e+05 power_mw=6.3951 period_ns=0.943 setup_slack_ns=0.014362 hold_slack_ns=0.005106 timed_endpoints=18362 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS wgr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=5988.9 wire_length_um=3.8393e+05 power_mw=39.897 period_ns=0.943 setup_slack_ns=0.007239 hold_slack_ns=0.004908 timed_endpoints=30312 exceptions=4 excepted_endpoints=0

The crossbar's setup is +14.4 ps at SS (``p3_in_valid`` to an input
entry's clock-gate enable), hold +5.1 ps at FF (``p3_out_flit[93]`` to
its output); its port skew is 40.2 ps at SS against 47.15. The slice's
figures are run 22's: +7.2 ps setup, +4.9 ps hold. Stage times (seconds,
``logs/runtime.txt``):

==========================  =========  =========
Stage                       Slice      Crossbar
==========================  =========  =========
Global placement            430        116
Detailed route              2,972      3,398
Repair routes, rounds 1-3   1,105,     998, 55,
                            999,       53
                            1,020
Sign-off run                1,465      1,004
==========================  =========  =========

3 Top routed and repaired
=========================

The top started its tree stage at 05:17, once both partitions' views were
written, 2 h 24 min after the run began (its synthesis and placement ran
beside the partitions from the start). The crossbar's views differ from
run 22's (section 2), so the top's stages differ from run 22 from the tree
stage on. The trunk brings the five partition clock pins to 137.5 to
154.9 ps at SS, 17.4 ps apart (``reports/5_1_clock_structure.txt``), as in
run 22. The global route gave -19.5 ps setup (TNS -117.1 ps), hold
+5.0 ps and no overflow (run 22: -21.0 ps, -111.4 ps).

The flow's figures after each stage (ps; setup at SS; the routed column's
hold is the first round's reading before repair, and each round's column
is its estimate after repair):

======================  ==========  ========  ========  ========
Figure (flow)           Routed      Round 1   Round 2   Round 3
======================  ==========  ========  ========  ========
Setup at SS             +39.8       +32.7     +36.1     +35.7
Hold at SS              -8.2        +5.2      +5.1      +5.1
Hold at FF              -5.7        +5.1      +5.0      +5.0
Hold misses before      -           68        86        121
Changed cells, nets     -           216,      146,      212,
                                    692       495       742
Clock cells to LVT      -           66        33        64
Route time              2,106 s     950 s     1,707 s   825 s
Router violations       0           0         0         0
======================  ==========  ========  ========  ========

No hold miss in any round was on a path that its repair left unchanged.
The second round's route stopped once on DRT-1231 (a scan-enable pin of
``u_d2d_adapter.fifo_entry[487]`` without an access point); the repair
stage's own second attempt destroyed that net's wires too and routed
clean, as the stage is written to do. No step of the run was repeated by
hand.

The gate step's LVT swaps (``gates_late_to_lvt`` in
``flow/clock_gates.tcl``) were traced in this run's and run 22's logs. A
group behind a clock gate is swapped to LVT when its mean arrival lies
more than ``ECO_GATE_LVT_PS`` (20 ps) after the mean of all gated flops,
and that mean counts the swapped groups too. The four threshold-register
gates of the register block (``u_regs.gen_threshold[0..3]``) stay about
600 ps late after their swap in round 1, are listed again in every round,
and swap nothing more; each round's swaps pull the gated mean earlier, and
further gates, mostly the D2D adapter's entry gates, then lie beyond the
20 ps and are swapped in the next round:

=====  ===========================  ===========================
Round  Run 22: gated mean, gates    Run 23: gated mean, gates
       swapped, cells               swapped, cells
=====  ===========================  ===========================
1      552.6 ps, 10, 161            557.4 ps, 7, 66
2      541.6 ps, 13, 250            552.6 ps, 6, 33
3      522.1 ps, 11, 160            550.5 ps, 7, 64
=====  ===========================  ===========================

The step measures against a reference that its own swaps move, so it
ratchets; a fixed reference (the tree stage's gated mean) would stop it.
The flow is unchanged in this release, and the point stays open.

4 Top signed off
================

The sign-off run of ``make signoff`` (``signoff run signoff/wgr_top.toml
-j 8 --record``, 07:01 to 07:47, drc 2,709 s of it) gave:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 48 s
   PASS  clocks       16 of 16 items passed, 214 s
   PASS  ir           2 of 2 items passed, 699 s
   PASS  lvs          7 of 7 items passed, 1030 s
   PASS  drc          3 of 3 items passed, 2709 s
   PASS  levels       2 of 2 items passed, 0 s
   figures: ... synth_cells=6218 ... cell_area_um2=2381.5 wire_length_um=3.0383e+05 power_mw=170.72 period_ns=0.943 setup_slack_ns=0.037329 hold_slack_ns=0.002197 timed_endpoints=18858 ...
   SIGNOFF PASS wgr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +37.3 ps at SS, at the output ``d2d_rx_credit`` (register to
port); the worst register path is +44.8 ps, from ``eng1_out_ready`` to the
slice pin. Hold +2.2 ps at FF on a scan hop of the pressure block
(``u_pressure.occupancy_q[82]`` QN to ``occupancy_q[1]`` SI), +2.9 ps at
SS and +2.7 ps at TT, both on scan hops of the D2D adapter's FIFO. The
clock-pin slew is 52.1 ps at TT (limit 60 ps), the port skew 23.1 ps at SS
(limit 47.15 ps), and the IR drop at the bumps, with the partitions' power
counted, 0.73% on VDD and 0.99% on VSS against 2.5%. The levels check read
both partitions' runs of section 2. Against run 22 the top has less setup
margin (+53.6 ps there) and more hold margin at FF (+0.05 ps there), and a
clock-pin slew 7 ps further from its limit (59.4 ps there).

Placed cells (the sign-off command's figure): slice 37,134, crossbar
18,074, top 13,546; 180,156 in all with the slice four times (run 22:
180,715).

5 The project's own checks
==========================

Every check of ``make signoff`` beside the sign-off runs passed, and each
deliberate fault failed as it must:

.. code-block:: text

   XCHECK PASS 600 cycles, 15 controls known
   XCHECK FAIL 598 cycles with an unknown control                  (deliberate fault)
   HANDOFF PASS wgr_xbar: LEF, Liberty at slow, typical, fast, SDC of func, shift on the final netlist
   HANDOFF PASS wgr_slice: LEF, Liberty at slow, typical, fast, SDC of func, shift on the final netlist
   HANDOFF PASS wgr_top: LEF, Liberty at slow, typical, fast, SDC of func, shift on the final netlist
   SCAN PASS 8 chains, 659 shift cycles                            (crossbar)
   SCAN PASS 8 chains, 1015 shift cycles                           (slice)
   SCAN FAIL 1 of 8 chains broken                                  (deliberate fault)
   SCAN PASS 9 chains, 4597 shift cycles                           (top)
   SCAN FAIL 1 of 9 chains broken                                  (deliberate fault)
   bumps: signoff/wgr_top_power.toml matches build/flow/wgr_top/3_4_pdn.odb
   bumps: no M9 straps on VDD                                      (deliberate fault)
   make signoff: every step passed

The make ended at 07:53:50, 5 h 01 min after it began, with exit status 0
and no ``build/signoff_failed.txt``.

6 Flat timing
=============

``make flat-timing`` read the three sign-off runs of sections 2 and 4 (the
slice's netlist and SPEF in all four placements) and passed:

.. code-block:: text

   Worst slack (ps)
     mode   corner     setup      hold  runtime
     func   SS           8.1       2.9    175 s
     shift  SS         626.9       2.9    173 s
     func   FF         206.4       2.2    176 s
     shift  FF         791.0       2.2    180 s
   FLAT TIMING PASS setup 8.1 ps, hold 2.2 ps, func shift at SS FF

Setup +8.1 ps at SS ends at ``u_slice1/u_inflight.inc_pending_value[7]``
(``u_slice0`` in run 22); hold is the top's own, on the same scan hops as
its sign-off. Hold inside each slice is the same flat as alone (7.7 ps at
SS, 4.9 ps at FF in every placement); the crossbar's is 5.9 ps flat at FF
against 5.1 ps alone. Every slice port meets budget version 2 in every
placement; the engine ports, the tightest group, at +41.4 ps setup
(``u_slice1``) and +28.0 ps hold (``u_slice2``). The table is committed as
``runs/flat_timing_run23.csv``, ``BUDGET_V2`` names it, and
``make budget-table`` wrote doc/budget_slack.rst from it and run 20's
table. The check's deliberate fault failed as it must (``FLAT TIMING FAIL
... driven nets without parasitics, by driver: u_slice2 37345``).

7 Release runs
==============

``signoff run signoff/LEVEL.toml --release -j N --out build/release/LEVEL``
ran on each level in the same clone once its ``make signoff`` run had
recorded its figures: the crossbar's from 04:54 to 05:13, the slice's
from 05:37 to 06:02, the top's from 07:03 to 07:48 beside the top's own
sign-off run, whose figures it read for its record check at its end:

.. code-block:: text

   SIGNOFF PASS wgr_xbar: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS wgr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS wgr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lock check ran and passed at each level (the clone lies beside the
locked limits), and so did the record check against the figures that
this run wrote to ``runs/signoff.csv`` (16, 16 and 18 items). At a release
the crossbar's mutant check counts the top-level testbench only: 26 of 30
and 17 of 20, at its bars; ``make signoff``'s run, with the crossbar's own
testbench, caught 30 of 30 and 20 of 20. The top's runs caught 30 of 30
(one more proved equivalent, one set aside by the command's rule) and 20
of 20; the slice's 29 of 30 and 18 of 20.

8 What the run is and is not
============================

Run 23 is one uninterrupted ``make signoff`` of commit c616238 from a
fresh clone with an empty build folder, followed by ``--release`` on each
level: every level passes the sign-off command, figures recorded, flat
timing passes, and every project check and deliberate fault behaves as it
must. The commit that holds this record adds only records, documents, the
budget table's version-2 input (``BUDGET_V2`` in the Makefile, which no
stage of the flow reads), the layout pictures and drop maps drawn from
this run's databases (``make pictures drop-maps``), and the cell counts of
``signoff/pending``; it is release 1.0, tagged ``v1.0``.

Open, as before: the top's ten-picosecond pin spread, the routed cell
count and the SRAM power rows of ``signoff/pending``; the gate step's
ratchet (section 3); and the flow's one non-repeating step (section 2).
Margins are thin at the crossbar's hold (+5.1 ps) and the top's hold at FF
(+2.2 ps), each on a scan hop or a port register.

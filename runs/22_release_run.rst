=====================================================================
Run 22: make signoff from a fresh clone, the release run
=====================================================================

1 Run
=====

Run 22 is ``make signoff`` on a fresh clone of commit 8ae58b6 with an
empty build folder, started at 21:12 UTC on 2026-12-23 on a machine of 15
cores (AMD EPYC) and 47 GiB, with the default ``SIGNOFF_JOBS = 3`` and
``THREADS = 4`` (routes at the thread counts of ``flow/backend.mk``). Its
flow inputs are those of run 21 (commit 9848ed7 onward changed only
documents, records, CI and the sign-off port limits written from budget
version 2 before run 21 began), so the two runs should give the same
databases.

At 23:13, after both partitions' sign-off runs had started and before the
top's, the clone was moved to commit 8bc5be6. Between the two commits only
``signoff/pending`` (the top's slack and levels rows taken out), the
crossbar's own testbench and its ``[[extra_bench]]`` entry, and documents
changed. The crossbar's sign-off run of ``make signoff`` had ended before
the move, so it ran without the new testbench.

2 Partitions
============

Both partitions gave the same figures at every stage as in run 21, and the
same sign-off figures. The figures are the flow's, on its own extraction,
setup at SS and hold at the worse of SS and FF (ps):

==================  ==============  ==============
Stage               Slice           Crossbar
==================  ==============  ==============
Tree stage          0.0 / 0.5       23.1 / 2.5
Global route        9.4 / 3.9       16.9 / 6.7
Detailed route      -28.7 / -1.3    26.7 / 4.0
Repair round 1      1.5 / 3.6       29.4 / 5.5
Repair round 3      8.1 / 4.9       29.4 / 5.5
==================  ==============  ==============

The sign-off runs of ``make signoff`` (``-j 4 --record``) gave:

.. code-block:: text

   SIGNOFF PASS wgr_xbar: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=6.3841 period_ns=0.943 setup_slack_ns=0.029357 hold_slack_ns=0.005476 timed_endpoints=18362 ...
   SIGNOFF PASS wgr_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=5988.9 wire_length_um=3.8393e+05 power_mw=39.897 period_ns=0.943 setup_slack_ns=0.007239 hold_slack_ns=0.004908 ...

Both wrote the same figures to ``runs/signoff.csv`` as run 21, so that file
did not change. Stage times (``logs/runtime.txt``, seconds) on this machine
against run 21's 2.0 GHz cores:

==========================  =========  =========  ===================
Stage                       Slice      Crossbar   Run 21, slice
==========================  =========  =========  ===================
Global placement            472        124
Detailed route              2,667      3,090      5,969
Repair routes, rounds 1-3   918, 750,  928, 50,   1,594, 2,012, 1,852
                            749        43
Sign-off run                1,245      about 900  2,301
==========================  =========  =========  ===================

The crossbar's first detailed route (four threads) took longer than the
slice's (eight threads), but the slice's three repair rounds keep it the
longer of the two: the top started at 23:08, 1 h 56 min after the run
began.

3 Top: the third repair round stopped
=====================================

The top started at 23:08 and ran to its second repair round without a
stage failing. Its tree stage and global route gave the figures of run 21
(pins 137.6 to 155.0 ps, spread 17.4 ps; global route -21.0 ps setup, TNS
-111.4 ps, on the APB crossing, hold +5.0 ps, no overflow).

At 00:34 the third round's repair stopped:

.. code-block:: text

   clock gates: 160 clock cells behind late gates swapped to LVT
   eco: 0 steps up in delay cells for clock-pin slew
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

Run again with the Tcl stack printed, the error came from ``remove_buffers``
inside ``late_port_registers_advanced``: after the second round's route, a
leaf net's port registers arrived more than 35 ps after the port registers'
mean, and the step took out the tree stage's delay cell ahead of them.
Inside the incremental global route, ``remove_buffers`` merges the global
routes of the cell's input and output nets, and the merge found no segment
of one route at the cell's pin. In rounds 1 and 2 the step took out no cell
(their logs have no ``late round`` line), and no run since run 19 had
needed it after a detailed route.

Commit cec5036 bypasses the delay cell by odb instead: the loads move to
its input net, and the cell and its output net are deleted. Both nets then
lose their wires with the other changed nets, and are routed again. On the
second round's database the step took out three delay cells in two passes,
and the repair ended with the figures below (estimates on the changed
nets, ps):

.. code-block:: text

   port registers: late round 0, mean 525.5 ps, 2 delay cells taken out
   port registers: late round 1, mean 523.5 ps, 1 delay cells taken out
   port registers: 275, mean 523.5 ps, from 498.5 to 558.4 ps
                          before   repaired
   setup_wns_slow_ps        38.8       53.6
   hold_wns_fast_ps          0.4        5.2

The run was resumed at 00:57 from commit cec5036, with the sub-make of
``make signoff`` run directly (``make -k -j3 signoff-steps THREADS=4``) and
``-o`` on the top's second-round database and on both partitions' final
databases, so that the change to ``flow/eco.tcl``, an input of every
repair stage, did not repeat rounds that it does not alter: no partition
has a delay cell of the top's tree, and neither of the top's first two
rounds took one out. The partitions' GDS and views were written again from
their unchanged final databases, and their sign-off runs repeated on them.

4 Top routed, repaired and signed off
=====================================

The flow's figures after each stage (setup at SS, hold at the worse of SS
and FF, ps; the repaired column of each round is its estimate):

======================  ==========  ========  ========  ========
Figure (flow)           Routed      Round 1   Round 2   Round 3
======================  ==========  ========  ========  ========
Setup at SS             +32.4       +41.6     +38.8     +53.6
Hold at SS              -5.4        +2.8      +4.8      +4.9
Hold at FF              -5.7        +1.4      +0.4      +0.1
Hold misses before      -           213       98        43
Changed cells, nets     -           456,      221,      86,
                                    1,410     708       285
Clock cells to LVT      -           161       250       160
Route time              1,654 s     1,008 s   1,774 s   849 s
Router violations       0           0         0         0
======================  ==========  ========  ========  ========

No hold miss in any round was on a path that its repair left unchanged.
The sign-off run of ``make signoff`` (``signoff run signoff/wgr_top.toml
-j 8 --record``, 01:34 to 02:21, drc 2,807 s of it) gave:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 78 s
   PASS  clocks       16 of 16 items passed, 222 s
   PASS  ir           2 of 2 items passed, 929 s
   PASS  lvs          7 of 7 items passed, 1095 s
   PASS  drc          3 of 3 items passed, 2807 s
   PASS  levels       2 of 2 items passed, 0 s
   figures: ... synth_cells=6218 ... cell_area_um2=2421.4 wire_length_um=3.0381e+05 power_mw=170.76 period_ns=0.943 setup_slack_ns=0.053623 hold_slack_ns=5.1e-05 timed_endpoints=18858 ...
   SIGNOFF PASS wgr_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Setup +53.6 ps at SS (``u_d2d_adapter.fifo_count[0]`` to
``fifo_count[3]``). Hold +0.05 ps at FF, on a scan hop of the D2D
adapter's receive stage (``rx_stage_flit[32]`` QN to ``rx_pin_flit[87]``
SI), and +4.9 ps at SS. The hold margin at FF is thin: the repair stage
holds 5 ps on its estimates, and the route took it back to the flow's
+0.1 ps. Clock-pin slew 59.4 ps at TT (limit 60 ps), port skew 42.0 ps at
SS (limit 47.15 ps). IR drop 0.99% at the bumps with the partitions'
power counted, against 2.5% (run 20: 0.44%, without the partitions, whose
runs it did not find). All three levels now pass the sign-off command in
one run: crossbar, slice and top.

5 After the top's sign-off
==========================

``signoff-scan-top`` passed the top's shift check (``SCAN PASS 9 chains,
4597 shift cycles``) and its deliberate fault (``SCAN FAIL 1 of 9 chains
broken``). Its sub-make, run without the ``-o`` options of section 3,
then found the repair stage's input changed for both partitions, ran the
crossbar's three repair rounds again, and ran the slice's first repair
round until its route was killed for memory (the top's two sign-off runs
were running beside it). Neither partition's final database, GDS or views
were written again (file dates 22:46 and 23:06 for the databases, 00:58
and 00:57 for the GDS that every sign-off run of section 4 read). ``bumps-check`` was not reached there, and was run by
hand afterwards on the same files (``bumps: signoff/wgr_top_power.toml
matches build/flow/wgr_top/3_4_pdn.odb``). A clean ``make signoff`` has no
``-o`` and does not meet this.

6 Flat timing and budget version 2
==================================

``make flat-timing`` read the three sign-off runs of section 4 (the slice's
netlist and SPEF in all four placements) and passed in ``func`` and
``shift`` at SS and FF:

.. code-block:: text

   Worst slack (ps)
     mode   corner     setup      hold  runtime
     func   SS           8.1       4.9    185 s
     shift  SS         643.6       4.9    176 s
     func   FF         218.4       0.1    185 s
     shift  FF         796.3       0.1    175 s
   FLAT TIMING PASS setup 8.1 ps, hold 0.1 ps, func shift at SS FF

Hold inside each partition is the same flat as in its own sign-off (slice
7.7 ps at SS and 4.9 ps at FF in every placement, crossbar 5.5 ps at FF).
Every slice port meets budget version 2 in every placement. The table is
committed as ``runs/flat_timing_run22.csv`` and
``make budget-table`` (``BUDGET_V2 = 2 22 runs/flat_timing_run22.csv``)
wrote doc/budget_slack.rst from it and run 20's table. Version 2 gives the
scan ports a budget of their own in ``shift``, which the table's generator
had refused as a port that changes its budget between rows; it now asks
only direction and width to agree, and lists every budget of a group. At
worst (ps):

========  =====================  =====================
Group     Version 1, run 20      Version 2, run 22
========  =====================  =====================
Engine    26.5 setup, 9.2 hold   42.9 setup, 24.6 hold
Crossbar  200.6 setup, 51.4 hold 137.0 setup, 58.1 hold
Control   75.2 setup, 28.6 hold  58.5 setup, 28.6 hold
========  =====================  =====================

The flat-timing check's deliberate fault failed as it must (``FLAT TIMING
FAIL ... driven nets without parasitics, by driver: u_slice2 37345``).

7 Release runs
==============

``signoff run signoff/LEVEL.toml --release`` ran on each level in the
clone, the partitions' at 23:48 and 00:10 (on the first stream of their
GDS, from the final databases that every later run read), the top's from
01:34 beside the top's own sign-off run:

.. code-block:: text

   SIGNOFF PASS wgr_xbar: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS wgr_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS wgr_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check is not applicable in the clone, which has no lock beside
it. ``signoff run --only lock`` passes at every level on the main working
copy, and CI runs it. At a release the crossbar's mutant check counts only
the top-level testbench (26 of 30 and 17 of 20, at its bar); with the
crossbar's own testbench its repeated sign-off run of section 3 caught 30 of 30 and
20 of 20.

The partitions' GDS were streamed a second time at 00:57 from unchanged
final databases (section 3), so their release runs judged the first
stream, whose content differs from the second only in the file dates that
the GDS writer stores. The make signoff runs of both partitions, and the
top's levels check, judged the second.

8 What the run is and is not
============================

Every level passed the sign-off command, and the top's release run, from
one build folder, with flat timing met. The run is not one uninterrupted
``make signoff`` of the commit that holds this record: it stopped at the
top's third repair round on a flow error, and went on from commit cec5036
with ``-o`` on databases that the fix does not alter (section 3). A
``make signoff`` of this commit in a fresh clone from start to end has not
been run.

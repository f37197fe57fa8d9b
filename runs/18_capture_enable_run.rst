=====================================================================
Run 18: make signoff with the capture register on enable flops (partial)
=====================================================================

1 Run
=====

A fresh clone of commit f07df16 with an empty ``build/`` folder ran
``make signoff THREADS=4`` from 19:37 UTC on 2026-12-22, on a machine of 15
cores at 2.0 GHz with 47 GiB. No stage was taken from an earlier run. For
its first 35 minutes the CI command ran beside it, and for its first hour a
mutant run of the slice (``signoff run --only mutants -j 3``).

The one change against run 17 is in the RTL (commit f07df16): the slice's
``xb_rx`` capture register loads through enable flops on the free clock,
with ``xb_rx_valid`` as the enable, in place of its own clock gate. Runs 15
and 17 left that gate's enable 5.6 ps short of its setup time at SS, the
slice's only open item: the enable comes from a port 613 ps into the cycle,
and the gate is clocked about 220 ps ahead of the reference register, since
its 128 flops lie behind it and three buffer levels. An enable flop has the
whole cycle after the port. The slice and top benches and the top's
coverage passed on the changed RTL
(``signoff run --only lock,design,bench,coverage``), and the slice's
mutant draw is unchanged: 29 of 30 and 18 of 20, with the same survivors
9, 93 and 107 (``signoff run signoff/wgr_slice.toml --only mutants``).

2 Stage times
=============

From ``build/flow/LEVEL/logs/runtime.txt``, seconds, against run 17 on an
earlier machine of the same kind.

=======================  ==============  ==============  ==============  ==============
Stage                    Slice, run 18   Slice, run 17   Xbar, run 18    Xbar, run 17
=======================  ==============  ==============  ==============  ==============
Synthesis to placement   1,852           702             453             155
Clock tree               375             155             209             75
Global route             654             222             286             93
Detailed route           6,285           2,276           7,038           2,573
Repair, round 1 (route)  3,410           1,590           4,556           1,847
Repair, round 2 (route)  3,421           1,404           91              81
Final, GDS, views        422             179             227             93
=======================  ==============  ==============  ==============  ==============

The crossbar reached its views at about 23:37 and the slice at about 00:18
on 2026-12-23, and the top began its synthesis then.

The slice's placement shared the machine with the CI's own slice placement.
Detailed routing and the repair routes, which ran with nothing else beside
the two partitions, took 2.1 to 2.8 times as long as in run 17. At that rate a clean
``make signoff`` needs more than eight hours, most of it in the routes of
the slice, the crossbar and then the top; the top now takes twelve threads
for its routes (commit ae23629).

3 Partitions routed
===================

From ``reports/5_3_detail_route_summary.txt`` and the first repair round's
summary (the flow's extraction; the repair's figures on placement
estimates for the changed nets):

=====================  ==============  ==============
Figure (flow)          wgr_slice       wgr_xbar
=====================  ==============  ==============
Router violations      0               0
Setup at SS, routed    -36.2 ps        +25.6 ps
Hold, routed           -5.5 ps         +4.9 ps
Round 1 setup at SS    +10.2 ps        +25.6 ps
Round 1 hold at SS     +20.0 ps        +16.0 ps
Round 1 hold at FF     +5.0 ps         +6.1 ps
Round 1 changed cells  102             2
=====================  ==============  ==============

The slice's routed setup miss is the in-flight count increment
(``u_inflight.inc_pending_node[4]`` to ``u_inflight.count[133]``, 22
endpoints), which the repair stage mends.

After round 2 the slice's final stage reads setup +3.8 ps at SS and hold
+10.3 ps at SS and +1.7 ps at FF (``reports/6_final_summary.txt``, 36,938
cells, 5,967.1 um2, 43.1% RVT and 56.9% LVT). The crossbar's round 2
changed nothing and kept its routing.

4 Crossbar sign-off
===================

.. code-block:: text

   SIGNOFF PASS wgr_xbar: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

From ``build/signoff/wgr_xbar/report.json``: setup +25.5 ps at SS, hold
+6.4 ps at FF, 18,362 timed endpoints, port-register skew 43.6 ps (limit
47.2), clock-pin slew 30.5 ps at TT, IR drop 0.26%, power 6.38 mW, 0 DRC
violations, mutants 86.7% and 85%. Each of these figures equals run 15's
and run 17's, although the crossbar's tree target (the slice's mean arrival
at the tree stage) moved; why the tree came out the same was not looked
into. Its record check passed against ``runs/signoff.csv``.

5 Slice sign-off
================

The clone was moved from f07df16 to commit c4abc96 at 00:11, while the
slice was in its final stage and before its sign-off run. c4abc96 changes
no file that a flow stage reads: it removes the slice's capture-gate row
from ``signoff/pending`` (which that sign-off run reads), and carries the
README, this record, the sign-off targets of the Makefile and the top's
route thread count, which the running make had read at its start.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 768 s
   PASS  clocks       10 of 10 items passed, 1635 s
   PASS  drc          3 of 3 items passed, 2052 s
   PASS  mutants      2 of 2 items passed, 2222 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS wgr_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

=============================  ==============  ==============
Figure (sign-off)              Run 15 slice    Run 18 slice
=============================  ==============  ==============
Setup slack at SS              -5.6 ps         +3.8 ps
Hold slack (FF)                +3.5 ps         +4.7 ps
Timed endpoints                30,314          30,312
Synthesised cells              27,476          27,697
Cells as placed                36,304          36,938
Cell area                      5,928.6 um2     5,967.1 um2
Wire length                    379,905 um      384,707 um
Power                          39.83 mW        39.89 mW
Port-register skew, SS         35.0 ps         39.6 ps
Clock-pin slew, TT             46.5 ps         44.7 ps
Mutants, all and control       96.7%, 90%      96.7%, 90%
=============================  ==============  ==============

The worst setup path is ``check_node[0]`` to
``u_inflight.inc_pending_value[7]`` (``timing/func/SS/setup.rpt``), and
the worst hold path runs between two head entries of bank 1 at FF. The
capture gate's enable, the one open item of runs 15 and 17, no longer
exists. The record check passed against run 15's recorded figures (each
within 2%), so this run was not recorded again. The scan shift passed
through 7,095 of 7,095 scan flops.

6 Not reached
=============

At the time of this record the top was in its placement. Its tree, routes,
repair rounds, views and sign-off run, flat timing, the assembled scan
chains and ``signoff run --release`` were still ahead, and at this
machine's rate (section 2) they need several hours more. Release 1.0 is
therefore not cut from this run.

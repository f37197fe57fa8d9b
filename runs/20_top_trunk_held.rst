=====================================================================
Run 20: the top with the clock nets held through the repair route
=====================================================================

1 Run
=====

Run 19's clone (``/var/cache``) kept its build folder across the session
change: run 18's signed-off partitions and the top of run 19. This run moved
the clone to commits 6d29a9d and then 485423f (section 2) and resumed the
top with ``make handoff-wgr_top THREADS=4``, on the same machine (15 cores
at 2.0 GHz, 47 GiB), from 07:09 UTC on 2026-12-23.

The changed ``flow/eco.tcl`` moves the repair stage's stamp of every level,
so the partitions' repaired databases were held with
``-o build/flow/wgr_slice/5_4_eco.odb -o build/flow/wgr_xbar/5_4_eco.odb``:
they are run 18's, repaired without the new step. The make wrote the
partitions' views again from their final databases (content unchanged, so
the top's stamps held) and started the top at its first repair round; the
top's detailed route and everything before it are run 19's. A clean
``make`` runs the partitions' repair rounds again with the new step, since
their clock trees carry non-default rules too.

For its first 40 minutes the CI command ran beside the top, at low
priority.

2 Repair stage change
=====================

Run 19's first repair round rerouted the trunk's centre net
``clock_centre_net8834`` (rule ``clock_trunk``) and left it open, with no
violation reported (runs/19, section 7). Two readings of the router's
source (OpenROAD's ``drt``, ``io.cpp`` and ``FlexDR.cpp``, the public
repository, not necessarily the installed build) point at the mechanism:
it reads a kept wire at the layer's default width and drops the net's rule
from the segments it reads, and from its fourth iteration on it rips up and
routes again any net near a violation, the clock trunk included. Why it
then wrote an open net while counting it connected was not traced.

- 6d29a9d: the route step of the repair stage holds every net with a
  non-default rule whose wire the repair kept (67 nets in round 1 on this
  top: the trunk's two nets and the tree's ``CTS_NDR`` nets) as a special
  net while the router runs. Its segments and vias (from the wire's paths)
  and its patches (from the wire's codes) are copied to special wires,
  which the router reads as fixed metal at their drawn size and does not
  route; its own wire is detached, because the router's write-back
  destroys every wire attached to a net; its guides are taken off. After
  the route the same wire is attached again, the guides restored and the
  special wires removed. On round 1's repair database of run 19 (outside
  the flow) the round trip left all 67 wires and their guides as they were
  (shapes compared one by one), and the router read the held database
  (``Number of snets: 69``) and started routing.
- The first attempt of round 1 with that change routed to 0 violations in
  32 minutes and then stopped with signal 11 in
  ``dbITerm::setAccessPoint``, in the router's write-back of pin access, so
  no database was written. ``pin_access`` alone on the same held repair
  database crashed the same way in about a minute. The router gives a pin
  of a special net no access point of its own, and a cell whose pin access
  it recomputes keeps the old preferred point on such a pin. 485423f
  clears the preferred access points of the held nets' pins before the
  route; ``pin_access`` then passed on that database, and the route ran
  again.

3 Stage times
=============

From ``build/flow/wgr_top/logs/runtime.txt``, seconds, 12 route threads in
both runs.

=======================  =========  =========
Stage                    Run 20     Run 19
=======================  =========  =========
Repair, round 1          88         95
Repair, round 1 (route)  2,073      5,271
Repair, round 2          62         79
Repair, round 2 (route)  2,376      stopped
Repair, round 3          94         -
Repair, round 3 (route)  1,963      -
Final, GDS, views        237        153
=======================  =========  =========

Round 1's first route iteration took 14 minutes against 26 in run 19, and
the router's 72 M1 spacing markers of run 19's first iterations did not
appear.

4 Top routed and repaired
=========================

From the three rounds' summaries (``reports/5_4_eco_N_summary.txt``, the
flow's extraction after each route; the repaired column of each
``5_4_eco_N_repair_summary.txt`` is its estimate before routing):

======================  ===========  ========  ========  ========
Figure (flow)           Routed       Round 1   Round 2   Round 3
======================  ===========  ========  ========  ========
Setup at SS             +14.6 ps     +27.4 ps  +32.8 ps  +50.2 ps
Hold at SS              -21.9 ps     +1.7 ps   -6.7 ps   +13.2 ps
Hold at FF              -21.4 ps     -2.5 ps   -2.8 ps   -2.8 ps
Hold endpoints          335          1         15        4
Slew pins               10           0         0         0
Router violations       0            0         0         0
Changed cells, nets     -            241, 758  466, 1588 225, 778
Held nets               -            67        61        66
Clock cells to LVT      -            169       205       239
======================  ===========  ========  ========  ========

(The routed column is the repair stage's reading of run 19's detailed
route, with the SPEF of that stage.) Each round's repair estimated hold at
+5 ps or more at both corners; round 2's routed wires then gave 15 misses
among the D2D adapter's FIFO entries (scan hops between gated groups, up to
-6.7 ps at SS), which is why the third round was added (commit b1d8a27, a
stage of its own, ``5_5_eco``). Rounds 1 and 2 were held with ``-o
build/flow/wgr_top/5_4_eco.odb`` for it, since that change does not alter
them, and the partitions' final databases with ``-o`` on their
``6_final.odb``; a clean ``make`` runs the third round at every level.

After round 3 one endpoint misses at FF, in the flow's final summary
(``reports/6_final_summary.txt``):

.. code-block:: text

   Startpoint: u_d2d_adapter.rx_stage_flit[50]$_DFF_P_
   Endpoint:   u_d2d_adapter.rx_pin_flit[91]$_DFF_P_  (SI, from QN with no cell between)
   clock network delay 277.3 ps (launch), 337.0 ps (capture), corner fast
   slack -2.8 ps

The same endpoint read -2.8 ps after round 2, and round 3's repair
estimated it at +5.0 ps. Both flops' clock nets kept their wires in
rounds 2 and 3 (checked in the repair databases); the capture flop lies
behind a port delay cell. Why the estimate and the routed wires differ at
this endpoint was not traced. The final summary gives setup +29.2 ps at SS
and the hand-off SDC's reading (final netlist and SPEF) +50.6 ps; the two
read the parasitics differently and were not reconciled here.

The gate step swapped 169, 205 and 239 clock cells to LVT in the three
rounds: each round finds more gated groups over its 20 ps window, as the
gated mean moves with the swaps before. The port registers stayed inside
their window: 521.6 to 563.6 ps around 544.3 ps before round 3.

5 Sign-off run
==============

``signoff run signoff/wgr_top.toml -j 8 --record --out build/signoff/wgr_top``
from 11:44, with ``signoff/pending`` of commit cf02a10 (the open-trunk rows
taken out, a hold row for the top). It ended at about 13:15 (drc 5,257 s):

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   OPEN  slack        28 of 30 items passed
           fail hold/func/FF: -0.002802 ns, u_d2d_adapter.rx_stage_flit[50]$_DFF_P_/QN to
                u_d2d_adapter.rx_pin_flit[91]$_DFF_P_/SI; 1 of 8684 endpoints miss  [open: ...]
   PASS  clocks       16 of 16  port_skew/func/SS/clk: 0.040585 ns (at most 0.04715);
                                slew/func/TT: 53.323 ps (at most 60)
   PASS  routing      6 of 6
   PASS  lvs          7 of 7
   PASS  ir           2 of 2    drop/VDD 0.44157 %, drop/VSS 0.43357 % (at most 2.5)
   PASS  drc          3 of 3
   FAIL  levels       0 of 2 items passed
           fail wgr_slice: no run of its own has judged this GDS; see 'signoff help levels'
           fail wgr_xbar: no run of its own has judged this GDS; see 'signoff help levels'
   figures: ... cell_area_um2=2426.2 power_mw=4.766 setup_slack_ns=0.047711 hold_slack_ns=-0.002802 ...
   SIGNOFF FAIL wgr_top (not signed off): 26 passed; failed: levels; open: slack

The trunk is mended: parasitics, routing and LVS pass, where run 19 failed
all three on the open centre net. Every other check passes but levels. The
levels check found no sign-off run of each partition that judged the
partition GDS this run read: the partitions' final databases and GDS in
this clone were written again at 05:20 (session of run 19), after run 18's
partition sign-off runs, and those runs were not repeated on them. The same
cause leaves the partitions' power out of this run's power figure
(4.766 mW, against 170.69 mW in run 19, whose run read both partitions'
reports) and so out of its IR figures, which therefore do not stand. The
``--record`` figures that this run wrote into the clone's
``runs/signoff.csv`` were not taken into the repository for that reason;
``runs/signoff.csv`` keeps run 19's.

The next top sign-off needs the partitions' own sign-off runs on the GDS it
reads (``make signoff`` runs them in order), and one more repair of the
FF hold endpoint.


6 Flat timing
=============

``python3 scripts/flat_timing.py --out build/flat_timing`` (what ``make
flat-timing`` runs) on the sign-off folders of run 18's partitions and of
this run's top, from 11:53, beside the top's sign-off run. Its summary
(``runs/flat_timing_run20.csv`` is its table as written):

.. code-block:: text

   Worst slack (ps)
     mode   corner     setup      hold
     func   SS           3.8      13.2
     shift  SS         653.5      13.2
     func   FF         208.6      -2.8
     shift  FF         794.5      -2.8
   Slice ports by budget, worst over modes and corners (ps)
     instance  budget      value     setup      hold  ports  not met
     u_slice0  engine      454.0      26.7      12.0      6        0
     u_slice1  engine      454.0      26.5      12.2      6        0
     u_slice2  engine      454.0      28.4       9.2      6        0
     u_slice3  engine      454.0      28.2       9.4      6        0
     (crossbar ports 200.6 ps setup and 51.4 ps hold at worst, control
      ports 75.2 ps and 28.6 ps)
   FLAT TIMING FAIL hold -2.8 ps (func FF); hold -2.8 ps (shift FF)

The one failure is the top's own endpoint of section 4. Setup is met in
every mode and placement (+3.8 ps at SS, inside the slice, as in its own
sign-off), and hold inside every block is no worse flat than alone (the
slices +19.9 ps against +17.7 ps at SS, +4.7 ps at FF in both). Against
run 14 (setup -32.2 ps, hold -17.6 ps at SS and -32.9 ps at FF, ``xb_rx_flit``
into the slices) every slice port now meets budget version 1 in all four
placements. ``make budget-table`` now reads this run for version 1
(``doc/budget_slack.rst``).

7 Budget version 2, candidate
=============================

``scripts/derive_budgets.py --flat build/flat_timing --run 20`` (what
``make budgets-v2 FLAT=build/flat_timing RUN=20`` runs, written here to a
scratch file, not to ``constraints/``) derived a candidate from this flat
timing. Some of its changes against version 1 (ps):

===========================  =======  ===========  =======  ===========
Group                        v1 max   v2 max       v1 min   v2 min
===========================  =======  ===========  =======  ===========
Slice engine inputs          454      491          0        -21
Slice engine outputs         454      477          0        0
Slice control inputs         472      523          0        -1
Slice control outputs        472      562          0        -77
Crossbar port inputs         380      339          0        0
Crossbar port outputs        360      394          0        -39
Crossbar port 4 outputs      360      264          0        -60
===========================  =======  ===========  =======  ===========

It was not adopted: selecting it changes every level's constraints, and
re-closing both partitions and the top against it is a clean
``make signoff`` of about ten hours on this machine, which does not fit in
the rest of this session. ``signoff/pending`` lists it.

8 Assembled scan chains
=======================

``make scan-shift-top scan-shift-top-bad`` on this run's netlists (the
top's and run 18's partitions'): ``SCAN PASS 9 chains, 4597 shift
cycles``, and its deliberate fault gave ``SCAN FAIL 1 of 9 chains broken``
as it must.

9 Not run
=========

Budget version 2 was not adopted, so no partition was re-closed against
it; ``signoff run --release`` was not run on any level, and no release is
cut from this run. The partitions' own sign-off runs were not repeated on
their final GDS (section 5).

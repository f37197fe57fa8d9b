==============================================================
Run 19: the top on run 18's partitions, with late port repair
==============================================================

1 Run
=====

Run 18's clone (``/var/cache``, commit c4abc96) kept its build folder
across the session change: both partitions signed off, their views
written, and the top stopped in detailed routing when the session ended.
This run resumed the top in that clone with ``make handoff-wgr_top
THREADS=4``, on the same machine (15 cores at 2.0 GHz, 47 GiB), from
01:37 UTC on 2026-12-23. Before it, two changes to the repair stage went
in (section 2) and the clone was moved to commit 607e112.

The changed ``flow/eco.tcl`` and setting change the repair stage's stamp
of every level, so the partitions' repaired databases were held with
``-o build/flow/wgr_slice/5_4_eco.odb -o build/flow/wgr_xbar/5_4_eco.odb``:
they are run 18's, built with the repair stage of commit c4abc96. The two
new steps act only on the delay cells that the top's tree stage names
``clock_port_delay``, which neither partition has, so the partitions'
repair would have been the same; a clean ``make`` runs it again.

The top's global route ran again, since its stamp holds the route thread
count that commit ae23629 raised to 12 while run 18's make had read 4; its
tree stage and everything before it are run 18's.

2 Repair stage changes
======================

Run 17's first repair round found the top's 275 port registers between
497.2 and 572.4 ps around their mean of 515.8 ps, 56.6 ps late on one side
against the limit of 47.2 ps (5% of the period), and the stage only
delayed early ones. On run 18's database after global routing
(``estimate_parasitics -global_routing``, a trial outside the flow) they lay
between 591.6 and 640.1 ps around 606.7 ps, and 14 receive pin flops
behind BUFx2 delay cells had more than 60 ps of clock-pin slew at TT (up to
69.7 ps), which the stage, timed at SS and FF only, does not see.

- f9b3503: a leaf net with a port register more than ``ECO_PORT_LATE_PS``
  (35 ps) after the mean loses the delay cell that drives it, in up to
  three rounds, ahead of the early step. On the trial it took out three
  cells and brought the latest register from +33.4 to +19.0 ps with a
  window of 20 ps. ``remove_buffers`` is called for one cell at a time:
  given a list that comes out empty it removed all 6,906 buffers of the
  block on the trial.
- 607e112: a delay cell whose loads see more than 80 ps of clock slew at SS
  takes the next stronger buffer, before the estimates are switched on
  (a swap after that stopped the next repair command with EST-0104 on the
  trial). On the trial it took two steps and left at most 47.0 ps at TT.

3 Stage times
=============

From ``build/flow/wgr_top/logs/runtime.txt``, seconds. Run 19's route
stages ran on 12 threads, run 17's on 4 on an earlier machine of the same
kind.

=======================  =========  =========
Stage                    Run 19     Run 17
=======================  =========  =========
Global route             318        169
Detailed route           3,717      2,184
Repair, round 1          95         -
Repair, round 1 (route)  5,271      2,649
Repair, round 2          79         -
Repair, round 2 (route)  stopped    running
Final, GDS, views        153        -
=======================  =========  =========

4 Top routed and repaired
=========================

From ``reports/5_3_detail_route_summary.txt``, the repair rounds'
summaries and logs (the flow's extraction; round 2's repaired column is
its estimate before routing):

======================  ===========  ===========  ==============
Figure (flow)           Routed       Round 1      Round 2, est.
======================  ===========  ===========  ==============
Setup at SS             +34.0 ps     +35.3 ps     +28.4 ps
Hold at SS              -21.9 ps     +4.4 ps      +5.3 ps
Hold at FF              -21.4 ps     -4.1 ps      +5.0 ps
Hold endpoints          335          8            0
Slew pins               10           0            0
Router violations       0            0            -
======================  ===========  ===========  ==============

The port-register steps on the routed wires:

.. code-block:: text

   round 1: eco: 0 steps up in delay cells for clock-pin slew
            port registers: round 0, mean 545.2 ps, 1 leaf nets delayed
            port registers: 275, mean 545.5 ps, from 523.4 to 572.7 ps
   round 2: clock gates: 210 clock cells behind late gates swapped to LVT
            eco: 0 steps up in delay cells for clock-pin slew
            port registers: round 0, mean 549.8 ps, 1 leaf nets delayed
            port registers: 275, mean 549.9 ps, from 526.4 to 572.4 ps

On this run's routed wires no port register was more than 35 ps late and
no delay cell's edge was over 80 ps at SS, so neither new step changed a
cell; the spread stayed inside the window (-22.1 to +27.2 ps in round 1,
-23.5 to +22.5 ps in round 2). The late side that run 17 showed did not
appear with run 18's partitions.

5 Second repair round's route
=============================

Round 2 swapped 210 more clock cells behind late gates to LVT, inserted 162
hold buffers and changed 548 cells and 1,747 nets. Its route (12 threads,
from 04:17) came down to 5 violations by the fifth guides iteration and
then stopped in post-processing, after 54 minutes:

.. code-block:: text

   Error: clock_centre_net8834 3 pin not visited #guides = 88
   Error: checkConnectivity break, net clock_centre_net8834
   INSTTERM: clock_group_crossbar8859 BUFx2_ASAP7_75t_L A clock_centre_net8834
   INSTTERM: clock_group_north8861 BUFx12f_ASAP7_75t_L A clock_centre_net8834
   INSTTERM: clock_centre8862 BUFx16f_ASAP7_75t_L Y clock_centre_net8834
   [ERROR DRT-0206] checkConnectivity error.

``clock_centre_net8834`` is the trunk's centre net, which carries the
triple-width rule (section 8.2 of the specification), between the centre
buffer and the group buffers of the crossbar and the north slice pair.
``flow/eco_route.sh`` tries again only on DRT-1231, so the stage failed.
Why the router left the net open, and which rule of the repair stage took
its wires in round 2, was not looked into in this run; the three cells
named are LVT from the gate step (same footprints). A second attempt on
the same inputs at the pinned thread count would repeat the result, so none
was made.

6 Final stage from round 1
==========================

So that the top could have a sign-off run in this session, its final stage
took round 1's routed database: ``5_4_eco_1.odb`` and its SPEF were copied
by hand to ``5_4_eco.odb`` and ``5_4_eco.spef``, and ``make handoff-wgr_top``
ran with ``-o`` on that file. This step is not in the flow, and a clean
``make`` runs round 2 again. Round 1 leaves 8 hold endpoints at FF in the
flow's extraction (-4.1 ps), which ``signoff/pending`` lists.

7 The trunk's centre net is open after round 1
==============================================

The sign-off run's parasitics check found one loaded net with partial
parasitics at every corner, ``clock_centre_net8834``, the same net on which
round 2's router stopped. Its resistor network in the SPEF files, read as a
graph (a short script outside the flow, not kept):

=============================  ======================================================
SPEF                           Connected groups of the net's six pins
=============================  ======================================================
``5_3_detail_route.spef``      one group
``5_4_eco_1.spef``             two: the centre buffer with the crossbar's and the
                               north pair's group buffers; and the south pair's group
                               buffer (``clock_group_south8860``) with the two first
                               buffers of the top's register tree
=============================  ======================================================

Its wire in the databases (``dbWire`` length and shape count): 451 and 164
after detailed routing and in round 1's repair database, which kept it, and
689 and 247 after round 1's route. Round 1's router therefore routed the
net again, since it sweeps the whole block, and left the south slices and
the top's own registers cut off from the clock, while it reported no
violation (``drc_count 0``); round 2's router flagged the same net with
DRT-0206. The net carries the triple-width rule. Neither the flow's timing
nor its extraction stops on a net that its wires do not connect, and the
flow's figures after round 1 (section 4) and the sign-off run's clock and
slack figures on this database rest on partial parasitics for this net,
so they do not stand for the south slices and the top's registers.

The direction for the next run: keep the trunk's nets out of the repair
route, so that their first route stands, for example by fixing their wires
before the router runs; not tried here, since each route takes about 90
minutes on this machine.

8 Sign-off run
==============

``signoff run signoff/wgr_top.toml -j 8 --record --out build/signoff/wgr_top``
from 05:19, with ``signoff/pending`` of commit 632960c (the top's clocks,
electrical, drc and levels rows taken out, its slack row rewritten for
round 1). The failing lines, from its log:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 59 s
           fail SS: 1 of 16000 loaded nets have no or partial parasitics (unrouted or open?): clock_centre_net8834
   OPEN  slack        28 of 30 items passed, 61 s
           fail hold/func/FF: -0.004351 ns (at least 0), eng0_in_flit[22] to u_slice0/eng_in_flit[22]; 9 of 8684 endpoints miss
           fail hold/shift/FF: -0.004351 ns (at least 0), eng0_in_flit[22] to u_slice0/eng_in_flit[22]; 9 of 8684 endpoints miss
   FAIL  routing      4 of 6 items passed, 1149 s
           fail opens: 1 of 16002 signal nets open: clock_centre_net8834 (clock_group_crossbar8859/A on M1 at 179.469 123.795 um does not reach clkbuf_regs_0_clk/A)
           fail rules/Min_Area/M6: 2 in build/signoff/wgr_top/routing/violations.txt: clock_centre_net8834 at 193.836 119.760 um, ...
   FAIL  lvs          6 of 7 items passed, 1499 s
           fail opens: 1 of 16004 nets open: clock_centre_net8834

The drc check passed (3 of 3 items, 4,500 s), and so did every other
check: size, structure, design,
placement, equiv, electrical, corners, crossings, grid, bench, coverage,
clocks (16 of 16), constrained, exceptions, sdc, power, macros, gatesim,
ir, rtl, mutants, levels and goals. The clocks, electrical and levels items that failed in
run 14 pass here, but the clock and slack figures rest on partial
parasitics of the open net (section 7).

.. code-block:: text

   PASS  clocks  port_skew/func/SS/clk: 0.024182 ns (at most 0.04715), u_d2d_adapter.rx_pin_flit[111]$_DFF_P_/CLK
                 at 0.493, mean 0.5172; 0 of 274 port registers over
                 slew/func/TT: 53.318 ps (at most 60), u_d2d_adapter.rx_pin_flit[115]$_DFF_P_/CLK; 0 of 3206 pins over
   PASS  ir      drop/VDD: 0.734 % (at most 2.5); drop/VSS: 0.986 % (at most 2.5)
   N/A   record  16 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=2375.7 wire_length_um=3.039e+05 power_mw=170.69 period_ns=0.943
            setup_slack_ns=0.03582 hold_slack_ns=-0.004351 timed_endpoints=18858 ...
   SIGNOFF FAIL wgr_top (not signed off): 24 passed; failed: routing, lvs, parasitics; open: slack;
                not applicable: lock, frozen, antenna, rebuilt, faults, record

``--record`` wrote the top's figures into ``runs/signoff.csv`` from this
failing run (setup +35.8 ps, hold -4.4 ps, 2,375.7 um2, 170.69 mW), so the
next run's record check compares with a database whose trunk net is open.

9 Assembled scan chains
=======================

``make scan-shift-top scan-shift-top-bad`` on this run's netlists (the
top's and run 18's partitions'):

.. code-block:: text

   wgr_top: 3196 of 3196 scan flops on chains
   wgr_slice: 7095 of 7095 scan flops on chains
   wgr_xbar: 4241 of 4241 scan flops on chains
   SCAN PASS 9 chains, 4597 shift cycles

and its deliberate fault failed as it must. The shift runs on the netlists
and does not see the open net.

10 Not run
==========

Flat timing and budget version 2 were not run on this database, since its
trunk net is open; ``signoff run --release`` was not run on any level, and
no release is cut from this run.




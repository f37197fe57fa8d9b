=====================================================================
Run 24: the crossbar's group buffer beside the south pair's, not kept
=====================================================================

1 Run
=====

Run 24 tries a third arrangement of the top's trunk against the 10 ps
target between the five partition clock pins (specification 8.2). It ran
on 2026-12-24 in a clone of commit d569da2, with a copy of run 23's build
folder, on the machine of run 23 (15 cores, 47 GiB). The only flow input
that d569da2 changes is ``flow/cts_top.tcl``, so the content stamps
restarted the top at its tree stage; the partitions, their sign-off runs
and the top's synthesis and placement are run 23's, unchanged. The top ran
``make handoff-wgr_top THREADS=4`` from 08:48 to 10:39 UTC, then
``signoff run signoff/wgr_top.toml -j 8 --record`` (10:39 to 11:21),
flat timing, the assembled scan shift and the bump check. It is a trial
resumed from run 23's databases, not a clean run, and its recorded
figures stayed in its own clone: ``runs/signoff.csv`` keeps run 23's.

Reason. Run 23's routed top, read by ``make clock-pins`` (the top's final
database with its extraction, SS), has the crossbar's pin at 139.5 ps and
the slices' at 158.3 to 162.5 ps, 23.0 ps apart; its tree stage had
estimated 17.4 ps. The crossbar's group buffer stood at the crossbar's
pin, and even as a BUFx2 it drove 2.0 fF of pin where each slice pair's
BUFx12f drives 2 x 19.7 fF (the partitions' views). A trial on run 23's
tree-stage database, with placement estimates, moved only that buffer:

==============================  ==========  ==========  ===========
Crossbar group buffer           Crossbar    Slices      Spread
==============================  ==========  ==========  ===========
At its pin (run 23), BUFx2      137.7 ps    152.6 to    17.0 ps
                                            154.7 ps
At (205, 112) um, BUFx2         158.5 ps    as above    5.9 ps
At (205, 112) um, BUFx3         150.6 ps    as above    4.2 ps
==============================  ==========  ==========  ===========

Commit d569da2 therefore places the crossbar's group buffer beside the
group buffer of the slice pair on the pin's side of the crossbar, 12 um
nearer the pin: its input takes the same branch of the centre net as that
pair's, and its wire of about 34 um to the pin stands in for the slice
pins' load. The existing size step then chooses its size.

2 Tree stage and routes
=======================

The tree stage (81 s) put the buffer at (205.1, 110.0) um and chose a
BUFx4 (``reports/5_1_clock_structure.txt``):

.. code-block:: text

   cts: crossbar group buffer beside the south pair at (205.1, 110.0)
   cts: clock_group_crossbar8853 BUFx4_ASAP7_75t_L, pins at 157.6 ps, latest group 156.1 ps
   u_slice0     wgr_slice       153.0        525.3
   u_slice1     wgr_slice       152.0        524.3
   u_slice2     wgr_slice       154.7        527.0
   u_slice3     wgr_slice       153.7        526.0
   u_xbar       wgr_xbar        157.6        586.1
   top          registers           -        571.5
   pin_spread_ps 5.6

The crossbar's mean flop arrival moved from 566.0 ps (run 23) to
586.1 ps, 60 ps after the slices'. The global route gave -10.7 ps setup
(TNS -38.1 ps), hold +5.0 ps and no overflow (run 23: -19.5 ps). The flow's
figures after each stage (ps; setup at SS; the routed column's hold is the
first round's reading, each round's column its estimate after repair):

======================  ==========  ========  ========  ========
Figure (flow)           Routed      Round 1   Round 2   Round 3
======================  ==========  ========  ========  ========
Setup at SS             +29.0       +23.7     +25.4     +38.9
Hold at SS              -5.5        +5.1      +5.2      +6.4
Hold at FF              -15.3       +5.0      +5.0      +5.1
Hold misses before      -           218       211       28
Clock cells to LVT      -           99        159       282
Route time              1,640 s     1,819 s   1,744 s   826 s
Router violations       0           0         0         0
======================  ==========  ========  ========  ========

Rounds 1 and 2 each stopped once on DRT-1231 (a scan pin of a D2D FIFO
entry without an access point) and routed clean at the stage's own second
attempt. The gate step's gated mean fell from 565.1 to 561.9 to 549.0 ps
over the three rounds, the ratchet of runs/23, section 3. The hand-off
check on the final netlist and SPEF (the flow's extraction) read hold
-1.4 ps at FF, against +1.2 ps in run 23.

On the routed wires (``make clock-pins`` on the final database, SS):

.. code-block:: text

   clock_group_crossbar8853     BUFx4_ASAP7_75t_L         112.3     59.4    161.2     37.6   (205.3, 112.9)
   clock_group_south8854        BUFx12f_ASAP7_75t_L       114.8     65.1    160.0     52.7   (217.1, 110.2)
   clock_group_north8855        BUFx12f_ASAP7_75t_L       108.8     51.6    151.2     52.4   (217.1, 203.0)
   u_slice0     wgr_slice     157.3     54.7
   u_slice1     wgr_slice     155.9     53.7
   u_slice2     wgr_slice     164.5     53.9
   u_slice3     wgr_slice     164.4     53.8
   u_xbar       wgr_xbar      168.3     42.1
   pin_spread_ps 12.4

The spread fell from 23.0 to 12.4 ps and still misses 10 ps. Two things
the estimate did not show: the centre net's south branch, which now
carries the crossbar's group buffer too, reaches its group buffers 6.0 ps
after the north branch (3.0 ps in run 23), and the crossbar's 34 um wire
from a BUFx4 came out about 8 ps slower than estimated. The slices' pins
stay after the 150 ps target, at 155.9 to 164.5 ps.

3 Sign-off
==========

The sign-off run passed:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 47 s
   PASS  clocks       16 of 16 items passed, 244 s
   PASS  ir           2 of 2 items passed, 644 s
   PASS  lvs          7 of 7 items passed, 913 s
   PASS  drc          3 of 3 items passed, 2475 s
   PASS  levels       2 of 2 items passed, 0 s
   figures: ... cell_area_um2=2410.6 wire_length_um=3.0451e+05 power_mw=170.76 period_ns=0.943 setup_slack_ns=0.028563 hold_slack_ns=0.000111 timed_endpoints=18858 ...
   SIGNOFF PASS wgr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Against run 23's top:

==============================  ==================  ==================
Figure (sign-off)               Run 23              Run 24
==============================  ==================  ==================
Setup at SS                     +37.3 ps            +28.6 ps
                                (``d2d_rx_credit``  (the same output)
                                output)
Hold at FF                      +2.2 ps (scan hop   +0.1 ps
                                of the pressure     (``d2d_rx_flit[10]``
                                block)              to its pin flop)
Hold at SS                      +2.9 ps             +6.2 ps
Port skew at SS                 23.1 ps             39.2 ps (limit
                                                    47.15 ps)
Clock-pin slew at TT            52.1 ps             53.4 ps (limit 60)
IR drop, VDD / VSS              0.73% / 0.99%       0.73% / 0.99%
Cell area                       2,381.5 um2         2,410.6 um2
==============================  ==================  ==================

The FF hold endpoint is a D2D receive input whose external delay counts
from a transmit FIFO entry's gated clock; its capture flop's clock comes
through a delay cell of the repair stage's port step.

4 Flat timing, scan and bumps
=============================

``make flat-timing`` read run 24's top and run 23's partitions:

.. code-block:: text

   Worst slack (ps)
     mode   corner     setup      hold  runtime
     func   SS           8.1       6.2    196 s
     shift  SS         627.1       6.2    193 s
     func   FF         225.7       4.4    193 s
     shift  FF         792.7       4.4    188 s
   FLAT TIMING PASS setup 8.1 ps, hold 4.4 ps, func shift at SS FF

Every slice port meets budget version 2 in every placement. The engine
ports' worst is +36.2 ps setup (``u_slice1`` ``eng_out_ready``) and
+30.5 ps hold (``u_slice2`` ``eng_in_flit``), against +41.4 and +28.0 ps
in run 23. With the crossbar clocked later, the slices' crossbar ports
lose hold margin, as expected: their worst is +41.3 ps (``u_slice1``
``xb_tx_flit``) against +58.7 ps in run 23. The flat run's worst FF hold is
+4.4 ps, on a scan hop of the D2D FIFO, so it reads the input port path
that the top's own sign-off reads at +0.1 ps at +4.4 ps or more; why the
two differ on that path was not traced. The deliberate
fault failed as it must.

The assembled scan shift and the bump check passed on run 24's top, and
their deliberate faults failed as they must:

.. code-block:: text

   SCAN PASS 9 chains, 4597 shift cycles
   SCAN FAIL 1 of 9 chains broken                                  (deliberate fault)
   bumps: signoff/wgr_top_power.toml matches build/flow/wgr_top/3_4_pdn.odb
   bumps: no M9 straps on VDD                                      (deliberate fault)

5 Why it was not kept
=====================

The arrangement halves the routed pin spread, but:

- the spread, 12.4 ps, still misses the 10 ps target;
- the crossbar's flops move 20 ps further from the slices', to 60 ps
  after them (tree stage), away from the specification's target of the
  crossbar's mean at the slices';
- the top's hold at FF falls from +2.2 to +0.1 ps at sign-off, and the
  flow's own extraction reads it at -1.4 ps.

The commit after d569da2 reverts it, and the flow is again that of run 23
(release 1.0). The pin spread and the crossbar's mean cannot both meet
their targets while the crossbar's own tree is 428.5 ps against the
slice's 372.3 ps at hand-off: the crossbar's delay cells match its mean to
the slice's at the tree stage (456.3 against 455.2 ps), and from there to
the hand-off views the slice's mean falls by 83 ps and the crossbar's by
28 ps. The way to both is to match the crossbar's tree to the slice's
hand-off mean and then bring its pin level with the slices'; that takes
the crossbar and the top built again (specification 8.2). The three
arrangements tried (run 14's trunk, the balanced trunk of runs 20 to 23,
and this run's) are listed in ``signoff/pending``.

======================================================================
Run 25: every level rebuilt with the mended APB crossing
======================================================================

1 Run
=====

Commit bc061fb changes the top's APB crossing (``wgr_regs``,
``wgr_apb_frontend`` and their wiring in ``wgr_top``). Before it, the core
domain became active again about 7 ns after a core reset of four cycles, as
soon as it saw the request low, while the front end still held a view of
``core_active`` that was two ``pclk`` edges old. A write to THRESHOLD0 whose
access phase overlapped the reset was then raised on that old view, served
by the core, and ended with ``apb_pslverr``; THRESHOLD0 read 0x107 after
the reset. The bench's new sweep (``+test=apb``) failed in 104 of its 226
trials on the RTL before the change and passes on it.

Commit 057bca1 copied the locked limits, whose slice table no longer adds
SRAM power on top of the kit's models. Apart from the two repair settings
of the top that section 3 gives, no other flow input has changed since
release 1.0 (commit 7e8a92b): the partitions' RTL, constraints and scripts
are the same, so the slice and the crossbar were rebuilt only because the
build folder was empty on a new machine.

The run was started by hand in steps on a machine of 15 cores and 47 GiB,
in /work/main with a new, empty build folder, at a fixed ``THREADS=4`` and
the route thread counts of ``flow/backend.mk``, in the order that
``make signoff`` takes:

==========  ==============================================================
Time (UTC)  Step
==========  ==============================================================
03:33       ``make -k -j3 THREADS=4 handoff-wgr_slice handoff-wgr_xbar``
            (commit 3496c7f's flow, which the later commits do not touch)
05:07       ``signoff run signoff/wgr_xbar.toml -j 4 --record``
05:32       both partitions' views written; ``make THREADS=4
            handoff-wgr_top`` at bc061fb's RTL, and
            ``signoff run signoff/wgr_slice.toml -j 4 --record``
05:34       ``make scan-shift-wgr_xbar scan-shift-wgr_slice
            scan-shift-bad``
05:57       ``signoff run --release`` on the crossbar, then the slice
06:55       the top's sign-off run on its first route, stopped at 07:07
            (section 3.1)
07:15       ``make THREADS=4 handoff-wgr_top`` at commit 75f6c44, from the
            first repair round
07:50       the top's sign-off run, ``make scan-shift-top
            scan-shift-top-bad bumps-check bumps-check-bad``, ``make
            clock-pins clock-pins-bad`` and ``make xcheck xcheck-bad``
            beside it, then ``make flat-timing flat-timing-bad``
08:05       the top's third repair, ``make THREADS=4 handoff-wgr_top`` in
            a clone of 75f6c44 with ``ECO_HOLD_MARGIN`` 10 added and a
            copy of the build folder (section 3.3)
08:57       its sign-off run, its release run from 09:01, ``make
            scan-shift-top scan-shift-top-bad bumps-check bumps-check-bad``
            and ``make clock-pins clock-pins-bad`` beside it, then ``make
            flat-timing`` and ``make flat-timing-bad``
==========  ==============================================================

Two runs were stopped by hand: the top's first sign-off run, once it had
failed (section 3.1), and the top's release run on the second repair, once
that repair had failed on hold. Since the steps were started by hand, this
is not one uninterrupted ``make signoff``; section 7 says what that leaves
open.

2 Partitions
============

The flow's figures after each stage, on its own extraction (ps, setup at
SS, hold at the worse of SS and FF), against the runs that they repeat:

==================  ==============  ==============  ==============
Stage               Slice           Crossbar        Crossbar,
                    (run 23 alike)                  run 22
==================  ==============  ==============  ==============
Tree stage          0.0 / 0.5       23.1 / 2.5      23.1 / 2.5
Global route        9.4 / 3.9       16.9 / 6.7      16.9 / 6.7
Detailed route      -28.7 / -2.8    26.7 / 4.0      26.7 / 4.0
Repair round 1      10.3 / 5.0      29.4 / 5.5      29.4 / 5.5
Repair round 3      10.1 / 5.0      29.4 / 5.5      29.4 / 5.5
==================  ==============  ==============  ==============

The slice repeated run 23 at every stage. The crossbar repeated run 22 and
not run 23, whose tree stage had flipped one cell differently (runs/23,
section 2); the flow's mirroring step is still the one that does not
repeat.

.. code-block:: text

   SIGNOFF PASS wgr_xbar: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=2956.5 wire_length_um=1.5299e+05 power_mw=6.3588 period_ns=0.943 setup_slack_ns=0.029357 hold_slack_ns=0.005476 ...
   SIGNOFF PASS wgr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=5988.9 wire_length_um=3.8393e+05 power_mw=26.875 period_ns=0.943 setup_slack_ns=0.007239 hold_slack_ns=0.004908 ...

The crossbar passes at +29.4 ps setup and +5.5 ps hold (run 23: +14.4 and
+5.1 ps), the slice at +7.2 and +4.9 ps as in run 23. The slice's power
falls from 39.9 to 26.9 mW, since the limits no longer add 13 mW for its
SRAMs, and its drop from 0.17% to 0.15% on VDD (0.25% on VSS as before);
the crossbar drops 0.25% on both rails.

3 Top routed and repaired
=========================

The top's placement and tree stage ran at bc061fb's RTL once both
partitions' views were written. The trunk brings the five partition clock
pins to 140.7 to 159.0 ps at SS on placement estimates, 18.3 ps apart
(``reports/5_1_clock_structure.txt``; run 23: 137.5 to 154.9 ps, 17.4 ps).
The global route gave -3.3 ps setup (TNS -6.1 ps), hold +4.7 ps and no
overflow (run 23: -19.5 ps, -117.1 ps).

3.1 First route: port skew
--------------------------

The detailed route gave -2.1 ps setup and -13.7 ps hold at FF on the flow's
extraction, and the three repair rounds ended at +23.8 ps setup, +5.2 ps
hold at SS and +5.0 ps at FF (401, 124 and 240 cells changed; 228, 33 and
94 clock cells behind late gates swapped to LVT, against a gated mean of
548.6, 534.3 and 531.6 ps). The final database read +33.7 ps setup and
+0.3 ps hold at FF. Its sign-off run (06:55) passed slack, crossings,
equivalence, bench, gatesim, coverage, power and ir, and failed one check:

.. code-block:: text

   FAIL  clocks       13 of 16 items passed, 172 s
         fail port_skew/func/SS/clk: 0.06141 ns (at most 0.04715), u_pressure.occupancy_q[17]$_DFF_P_/CLK at 0.556, mean 0.4946; 87 of 274 port registers over
         fail port_skew/func/TT/clk: 0.059404 ns (at most 0.04715), u_pressure.occupancy_q[17]$_DFF_P_/CLK at 0.4286, mean 0.3692; 1 of 274 port registers over
         fail port_skew/func/FF/clk: 0.054505 ns (at most 0.04715), u_pressure.occupancy_q[17]$_DFF_P_/CLK at 0.3503, mean 0.2958; 1 of 274 port registers over

The mean is that of all 3,119 registers of ``clk`` at the top (494.6 ps at
SS). The 87 registers over it are the D2D pin registers (the 81 receive
pin flops at 542 to 549 ps, the link and credit flops at 545 to 549 ps)
and the pressure block's first scan flop (556 ps), each behind a chain of
the tree stage's delay cells (``clock_port_delay*``, six BUFx6f or BUFx2
deep). The repair rounds' port step measures the port registers against
their own mean, and takes out a delay cell only 35 ps after it
(``ECO_PORT_LATE_PS``); by the end of the tree stage that mean lay 20 ps
after the mean of all registers, and the gate step's LVT swaps moved the
latter about 30 ps further away. In run 23 the same check read 23.1 ps.

The sign-off run was stopped at 07:07, before its lvs, drc and mutant
checks, since the fix needs the repair rounds again. Commit 75f6c44 sets
``ECO_PORT_LATE_PS`` to 5 ps at the top: the repair then takes out the
last delay cell ahead of every leaf net whose port registers lie more than
5 ps after their mean. No other input changed, so the top ran again from
its first repair round on the same routed database.

3.2 Second repair: one hold miss
--------------------------------

From the same routed database, the first repair round's port step now took
out 22, 9 and 4 delay cells in its three passes and left the port registers
from 530.7 to 554.7 ps on the flow's estimates (545.6 to 594.4 ps before);
the second and third rounds took out 13 and 4 more and delayed a few leaf
nets again. The rounds changed 379, 127 and 209 cells, swapped 228, 33 and
94 clock cells behind late gates to LVT (gated mean 548.6, 534.1 and
531.5 ps), and repaired 199, 59 and 121 hold misses. The third round's
hold repair stopped short of its 5 ps margin (``RSZ-0064``, +0.7 ps at FF
on its estimates), and the final database read +36.4 ps setup, +2.7 ps
hold at SS and -0.8 ps at FF, on one endpoint.

Its sign-off run (07:50) passed the clocks check, so the port skew is
mended, and every other check it reached, lvs and ir included, except one:

.. code-block:: text

   FAIL  slack        26 of 30 items passed, 45 s
         fail hold/func/TT: -0.000177 ns (at least 0), u_d2d_adapter.fifo_entry[331]$_DFF_P_/QN to u_d2d_adapter.fifo_entry[1245]$_DFF_P_/SI; 1 of 8687 endpoints miss, by 0.000177 ns in all
         fail hold/func/FF: -0.000788 ns (at least 0), u_d2d_adapter.fifo_entry[331]$_DFF_P_/QN to u_d2d_adapter.fifo_entry[1245]$_DFF_P_/SI; 1 of 8687 endpoints miss, by 0.000788 ns in all

(and the same two in ``shift``). The path is a scan hop between two D2D
FIFO entries behind different clock gates, through one hold buffer
(``hold12671``, BUFx2). In the first route the third round's estimate had
likewise fallen from +5.0 to +0.3 ps on the final wires.

The sign-off run ended at 08:28 with this verdict:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 320 s
   PASS  ir           2 of 2 items passed, 663 s
   PASS  mutants      2 of 2 items passed, 748 s
   PASS  lvs          7 of 7 items passed, 769 s
   PASS  drc          3 of 3 items passed, 2271 s
   PASS  levels       2 of 2 items passed, 0 s
   figures: ... cell_area_um2=2456.4 ... power_mw=118.64 period_ns=0.943 setup_slack_ns=0.05633 hold_slack_ns=-0.000788 timed_endpoints=18866 ...
   SIGNOFF FAIL wgr_top (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +56.3 ps at SS, hold +2.7 ps at SS; the port skew 27.5 ps at SS
and 32.3 ps at FF (limit 47.15 ps), the clock-pin slew 52.7 ps at TT
(limit 60 ps), and the IR drop at the bumps, with the partitions' power
counted, 0.49% on VDD and 0.66% on VSS against 2.5% (run 23: 0.73% and
0.99%, with the slice's SRAM power counted twice). The mutant check caught
30 of 30 and 20 of 20. Placed cells: top 14,472, crossbar 18,111, slice
37,134; 181,119 in all with the slice four times.

On the routed wires the trunk brings the partition clock pins to 141.1 ps
(crossbar) and 162.6 to 172.7 ps (slices) at SS, 31.7 ps apart (``make
clock-pins``; run 23: 139.5 to 162.5 ps, 23.0 ps), against 18.3 ps at the
tree stage.

3.3 Third repair: hold margin of 10 ps
--------------------------------------

Both routes lost 1.5 to 4.7 ps of hold between the third round's estimate
and the final wires, so a margin of 5 ps leaves nothing. The top was
repaired again from the same routed database with ``ECO_HOLD_MARGIN`` at
10 ps, in a clone of 75f6c44 with that one setting added to
``flow/wgr_top.mk`` and a copy of the build folder, so that the sign-off
run above kept its files. The commit that holds this record carries the
setting.

The rounds changed 696, 311 and 312 cells, swapped 228, 65 and 158 clock
cells behind late gates to LVT (gated mean 548.6, 535.4 and 530.0 ps),
repaired 199, 86 and 80 hold misses, and each ended at +10.0 ps hold or
more on its estimates. The port step took out 35, 14 and 20 delay cells;
in the third round the port registers' own mean fell from 524.6 to
509.0 ps (flow figures). The final database read +54.5 ps setup and
+9.1 ps hold at SS, +8.6 ps at FF, with 15,059 cells.

.. code-block:: text

   PASS  slack        30 of 30 items passed, 68 s
   PASS  clocks       16 of 16 items passed, 423 s
   PASS  ir           2 of 2 items passed, 661 s
   PASS  lvs          7 of 7 items passed, 921 s
   PASS  mutants      2 of 2 items passed, 1178 s
   PASS  drc          3 of 3 items passed, 2506 s
   PASS  levels       2 of 2 items passed, 0 s
   figures: ... cell_area_um2=2498.8 wire_length_um=3.0634e+05 power_mw=118.63 period_ns=0.943 setup_slack_ns=0.047062 hold_slack_ns=0.008623 timed_endpoints=18866 ...
   SIGNOFF PASS wgr_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Setup is +47.1 ps at SS, from ``d2d_rx_flit[72]`` to its pin register,
whose clock the port step advanced; hold +9.1 ps at SS, +9.3 ps at TT and
+8.6 ps at FF, on scan hops of the D2D FIFO. The port skew is 28.8 ps at
SS and 22.5 ps at FF (limit 47.15 ps), the clock-pin slew 51.1 ps at TT
(limit 60 ps), and the IR drop at the bumps, with the partitions' power
counted, 0.54% on VDD and 0.66% on VSS. The mutant check caught 29 of 30
(the one left, ``in_valid`` stuck at 1 in the crossbar's input write
enable, was proved equivalent in the second repair's run, and this time
its proof did not end) and 20 of 20. The lock check is not applicable in
the clone, which does not lie beside the locked limits; it passed in
every run in /work/main. The levels check read the partitions' runs of
section 2, copied into the clone's build folder.

Placed cells: top 15,059, crossbar 18,111, slice 37,134; 181,706 in all
with the slice four times. The clock pins are those of the second repair
(141.1 to 172.7 ps, 31.7 ps apart); the trunk is the tree stage's.

4 The project's own checks
==========================

Every project check beside the sign-off runs passed on the third repair's
databases, and each deliberate fault failed as it must:

.. code-block:: text

   XCHECK PASS 600 cycles, 15 controls known
   XCHECK FAIL 598 cycles with an unknown control                  (deliberate fault)
   HANDOFF PASS wgr_xbar, wgr_slice, wgr_top: LEF, Liberty at slow, typical, fast, SDC of func, shift on the final netlist
   SCAN PASS 8 chains, 659 shift cycles                            (crossbar)
   SCAN PASS 8 chains, 1015 shift cycles                           (slice)
   SCAN FAIL 1 of 8 chains broken                                  (deliberate fault)
   SCAN PASS 9 chains, 4597 shift cycles                           (top)
   SCAN FAIL 1 of 9 chains broken                                  (deliberate fault)
   bumps: signoff/wgr_top_power.toml matches build/flow/wgr_top/3_4_pdn.odb
   bumps: no M9 straps on VDD                                      (deliberate fault)

``make clock-pins-bad`` failed as it must on both repairs. The four-state
check ran on the RTL in /work/main. The second repair's top passed the same
scan and bump checks.

5 Flat timing
=============

``make flat-timing`` read the three sign-off runs (the third repair at the
top) and passed:

.. code-block:: text

   Worst slack (ps)
     mode   corner     setup      hold  runtime
     func   SS           8.1       7.7    206 s
     shift  SS         638.7       7.7    201 s
     func   FF         242.0       4.9    214 s
     shift  FF         744.1       4.9    192 s
   FLAT TIMING PASS setup 8.1 ps, hold 4.9 ps, func shift at SS FF

Setup +8.1 ps at SS ends inside a slice, as in run 23; hold is the slice's
own at FF (+4.9 ps), and hold inside each block is the same flat as alone.
The check's deliberate fault failed as it must (``FLAT TIMING FAIL ...
143 driven nets without parasitics, by driver: u_slice2 37345, wgr_top
209, u_xbar 135``). The second repair's flat timing had failed on its top hold miss
(-0.8 ps at FF).

6 Release runs
==============

``signoff run signoff/LEVEL.toml --release`` ran on each level once its
own run had recorded its figures, and passed:

.. code-block:: text

   SIGNOFF PASS wgr_xbar: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS wgr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS wgr_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The partitions' release runs (``-j 2``, in /work/main) passed the lock and
record checks; the top's (``-j 6``, in the clone, 09:01 to 09:57, beside its
sign-off run) passed the record check against the figures that run wrote,
and its lock check was not applicable there. The top's release run on its second repair was stopped once
that repair had failed on hold.

7 What the run is and is not
============================

Run 25 rebuilt every level from an empty build folder with the mended APB
crossing, in steps started by hand, and every level passes the sign-off
command against budget version 2, figures recorded: the crossbar
(+29.4 / +5.5 ps) and the slice (+7.2 / +4.9 ps) in /work/main, the top
(+47.1 / +8.6 ps) on its third repair. Flat timing passes (+8.1 / +4.9
ps), and every project check and deliberate fault behaves as it must. The
top's first route failed on port skew and led to commit 75f6c44; its
second repair failed on one hold endpoint and led to the hold margin of
the commit that holds this record. Not run: one uninterrupted ``make
signoff`` of that commit from a fresh clone. The top's third repair ran in
a clone whose only difference from that commit is the setting's comment.

Open: the top's clock-pin targets (31.7 ps routed against 10 ps), the
routed cell count, and two steps of the repair stage that measure against a
reference they move themselves: the gate step's LVT swaps (228, 65 and 158
clock cells in the third repair) and, at 5 ps, the port step, which took
out 20 more delay cells in the third round as the port registers' mean
fell. The flow's mirroring step still does not repeat (section 2).

======================================================================
Run 29: the top's clocks aligned again on the routed wires
======================================================================

1 Run
=====

Run 27's top failed its sign-off on setup at the engine ports (-35.1 ps)
and on port skew (75.9 ps at SS), and clean checkouts of commit 2861177
failed the same two items on two other machines (-43.2 ps, and 80.4 ps at
``d2d_tx_flit[99]``). Run 28 rebuilt the top's tree stage to align the
slices and the port registers with the mean of the top's registers, on
placement estimates, and found that the global route's estimates put the
register tree 80 ps later than those estimates, so that the engine ports
missed again there (runs/28). Commit fc22ec6 aligns the top's clocks again
in each repair round on that round's extracted wires (``flow/eco_top.tcl``,
specification 8.2).

Run 29 is ``make signoff THREADS=4`` on a fresh clone of commit fc22ec6 in
/work/run30, started at 08:45 UTC on 2026-12-27 on a machine of 15 cores
(Intel Xeon at 2.0 GHz) and 47 GiB, with the default ``SIGNOFF_JOBS = 3``
and the route thread counts of ``flow/backend.mk``. Its build folder is a
link to run 28's build folder, which held both partitions complete to
their views and sign-off, and the top to its global route of commit
6d0019d. A stage runs again when the content of its inputs changes
(``flow/flow.mk``); since run 28 only the top's files changed, so the
partitions' stages did not run again, and the top's flow ran from its tree
stage on. The partitions' sign-off runs, the top's, flat timing and every
project check of ``make signoff`` ran in full. This is not a build from an
empty folder: on this machine the partitions take 4 h 26 min to their
views (runs/28), and a full ``make signoff`` about eight hours. No file of
the clone changed while the command ran; probes only read its build folder.
CI ran beside it on another fresh clone of fc22ec6 (``.ci/run`` with an
empty HOME): 21 of 21 steps in 31 min 55 s.

The run stopped at 12:04 in the top's third repair round, on the check
that ``flow/eco_top.tcl`` makes after ``flow/eco.tcl``: the alignment
had run twice in that round, not once, because ``repair_timing`` calls
``est::set_parasitics_src detailed_routing`` itself where it finds the
database routed. The second call changed nothing (no partition or port
delay cell, section 4), and the round had written its repair database
and summary before the check stopped it. Commit 277aece makes the
alignment run at the first call and fail only where it never ran; with a
copy of ``flow/eco.tcl`` that leaves out the call, the repair step fails
on that check as it must (``eco_top: the clock alignment did not run in
this repair round``, on run 28's placed top). The rest of the top's flow
ran by hand in the clone, still at fc22ec6, with the flow's own commands
(section 5). Commit 277aece changes ``flow/eco_top.tcl``, which the top's
repair stages hash, so a ``make signoff`` of it runs the top's three
repair rounds again; that has not been run.

2 Cause
=======

Run 28's trial top (tree stage of commit 19f398a, global route, no
detailed route) was read again in OpenSTA sessions kept outside the
repository. On placement estimates its registers' mean was 657.6 ps at SS
and the slices' pin 304.4 ps; on the global route's estimates 737.6 ps and
313.1 ps. Walking the clock path of single registers stage by stage, every
stage was slower on the route's estimates, by 5 to 20%, and the centre
buffer's net most: 44 ps on placement estimates and 87 ps on the route's,
from the centre buffer to the first buffer of the register block's branch
76 um to the east. Two reasons:

- The flow estimates every clock wire at M5's resistance (19 ohm/um, the
  ``set_wire_rc -clock -layer M5`` of ``flow/platform.tcl``). The global
  router applies the clock layers (M4 to M7 at the top) only to clock nets
  that drive no register, and takes the leaf nets on M2 and M3 (46 and 36
  ohm/um): 17,185 um of the clock nets' guides lay on M1 to M3 against
  11,564 um above.
- A fresh global route of the tree stage's database put the centre
  buffer's net on M4 and M5 (74 and 73 um). After an incremental pass that
  moved one of its cells by a site, the same net lay on M2 and M3 (74 and
  47 um) with 34 um on M5: the incremental route does not apply the clock
  layers to a net that it routes again. The global route stage's database
  of run 28 had this net on M2 and M3, and a fresh route of its tree
  stage's database gave a registers' mean of 730.5 ps against 737.6 ps.

The detailed route's extraction then differs from both estimates (run 27's
extracted mean lay 68 ps below its tree stage's estimate). The tree stage
cannot settle the alignment; the routed wires can.

3 Change
========

``flow/eco_top.tcl`` runs ``flow/eco.tcl`` for the top and, in each repair
round, aligns the clocks again on that round's extracted wires before any
repair, with the procedures of the tree stage, now in
``flow/clock_top.tcl``: late gated groups that hold a port register go to
LVT; the slices' mean is brought to 20 ps after the registers' mean by
partition delay cells added to or taken out of the inside of the chain;
port registers more than 35 ps after the registers' mean lose their delay
cell, and those more than 20 ps ahead of it get one. ``eco.tcl``'s own port
steps, which count from the port registers' own mean, stand at 40 ps at the
top. The tree stage runs as before; on run 28's placed database it gave
the same result as commit 19f398a (seven partition delay cells, pins at
288.0 to 304.6 ps, setup +4.5 ps on placement estimates).

4 The top's flow
================

The tree stage (377 s) put five gated groups into LVT, 11 rounds of port
delay cells and seven partition delay cells, with the slices' mean at
675.2 ps against the registers' 657.2 ps (placement estimates, SS). The
global route (517 s, overflow 0) gave -42.8 ps of setup on its estimates,
on the eight engine-port paths into the slices, and +4.5 ps of hold. The
detailed route (3,995 s, no violation) gave +24.4 ps of setup and -18.3 ps
of hold at FF on its extraction.

Each repair round, on the wires that the round before extracted (ps, SS
unless named; the alignment's figures are the mean clock arrivals after
it; setup and hold after the round's route):

==================================  ==========  ==========  ==========
Figure                              Round 1     Round 2     Round 3
==================================  ==========  ==========  ==========
Gated groups to LVT (eco.tcl)       14 (335     10 (127     13 (63
                                    cells)      cells)      cells)
Partition delay cells               -1 (6)      0 (6)       0 (6)
Slices' mean                        654.3       654.6       654.6
Registers' mean                     641.8       635.0       630.6
Port delay cells taken out          8           3           5
Port registers, from their mean     -18.7 to    -12.4 to    -7.9 to
                                    +31.2       +34.3       +33.4
Hold buffers                        209         24          138
Setup after the round's route       +16.4       +16.4
Hold at SS / FF after the route     -0.5 /      +11.8 /
                                    -1.9        +7.7
Route time (s)                      4,589       1,861
==================================  ==========  ==========  ==========

The first round's route stopped after 35 minutes with DRT-1231 (a pin
without an access point) at the D pin of
``u_d2d_adapter.fifo_entry[929]``; ``flow/eco_route.sh`` routed it again
with that pin's net unrouted, and the second attempt ended clean. The
second alignment found the slices 19.6 ps after the registers and left
the chain alone. The shared gate step of ``eco.tcl`` swapped late gated
groups to LVT in every round, which moved the registers' mean 11 ps
earlier over the three rounds; the third alignment found the slices 24.0
ps after the registers, inside half a delay cell of the 20 ps target, and
left the chain alone again.

5 The top's flow by hand, sign-off and flat timing
==================================================

In the clone, still at fc22ec6, from 12:11: the third round's route with
the command that ``make`` gives for it (``flow/eco_route.sh 3``, 1,609 s,
no violation), then ``make handoff-wgr_top``, which found every earlier
stage of every level up to date and ran the top's final database, GDS and
views; then the sign-off command on the top as ``make signoff`` calls it
(``signoff run signoff/wgr_top.toml -j 8 --record --out
build/signoff/wgr_top``), ``make flat-timing flat-timing-bad`` and ``make
scan-shift-bad scan-shift-top scan-shift-top-bad bumps-check
bumps-check-bad``. A first ``make flat-timing`` started beside the top's
sign-off run found that run's folder emptied and stopped on the missing
netlist and SPEF; it was run again once the sign-off run had written
them. The partitions' sign-off runs and the project's own checks had
passed in the first part of the run.

The third round's route took the top to setup +16.4 ps at SS and hold
+22.7 ps at SS and +8.0 ps at FF on the flow's final extraction (the
flow's own reference register). On the final database and its SPEF (an
OpenSTA session outside the repository, as the flow counts them) the
registers' mean is 630.6 ps, the slices' 651.9 to 657.6 ps, the
crossbar's 692.7 ps, the port registers lie from -8.2 to +32.8 ps around
the registers' mean, and ``eng3_in_valid`` reaches ``u_slice3`` with
+40.0 ps. Six partition delay cells and 113 port delay cells remain.
``make clock-pins`` puts the partition pins at 264.7 ps (crossbar) and
279.6 to 285.3 ps (slices), 20.6 ps apart.

The top's sign-off run (4,431 s, DRC the longest) failed only on its
two pending rows, under which nothing failed any more:

.. code-block:: text

   FAIL  slack        30 of 31 items passed, 70 s
         fail pending/setup/func/SS: nothing fails under the pending row wgr_top:slack:setup/func/SS: remove the row
   FAIL  clocks       16 of 17 items passed, 391 s
         fail pending/port_skew/*: nothing fails under the pending row wgr_top:clocks:port_skew/*: remove the row
   PASS  ir           2 of 2 items passed, 1319 s
   PASS  lvs          7 of 7 items passed, 1644 s
   PASS  mutants      2 of 2 items passed, 1159 s
   PASS  drc          3 of 3 items passed, 4431 s
   figures: ... cell_area_um2=2681.8 wire_length_um=3.2114e+05 power_mw=119.46 period_ns=0.943 setup_slack_ns=0.016387 hold_slack_ns=0.008049 timed_endpoints=18870 ...
   SIGNOFF FAIL wgr_top (not signed off): 27 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record

With the two rows removed from ``signoff/pending``, the same command with
``--only slack,clocks -v`` and an output folder of its own, on the same
databases, in a clone of the documents' commit:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 93 s
         pass setup/func/SS: 0.016387 ns (at least 0), p4_in_valid$_SDFF_PN0_/QN to u_xbar/p4_in_valid
         pass setup/func/TT: 0.1724 ns (at least 0), eng1_in_valid to u_slice1/eng_in_valid
         pass hold/func/FF: 0.008049 ns (at least 0), u_d2d_adapter.fifo_entry[824]$_DFF_P_/QN to u_d2d_adapter.fifo_entry[1603]$_DFF_P_/SI
   PASS  clocks       16 of 16 items passed, 321 s
         pass port_skew/func/SS/clk: 0.029758 ns (at most 0.04715), u_d2d_adapter.rx_pin_flit[47]$_DFF_P_/CLK at 0.6211, mean 0.5914; 0 of 274 port registers over
         pass slew/func/TT: 41.705 ps (at most 60), u_pressure.occupancy_q[7]$_DFF_P_/CLK; 0 of 3210 pins over
         pass port_skew/func/TT/clk: 0.036418 ns (at most 0.04715), u_d2d_adapter.rx_pin_flit[47]$_DFF_P_/CLK at 0.4753, mean 0.4389; 0 of 274 port registers over
         pass port_skew/func/FF/clk: 0.03683 ns (at most 0.04715), u_d2d_adapter.rx_pin_flit[47]$_DFF_P_/CLK at 0.3869, mean 0.35; 0 of 274 port registers over

The engine ports are no longer the worst setup paths: the worst is the
crossbar's ``p4_in_valid`` input from the top's register (+16.4 ps). The
top placed 17,478 cells (run 27: 18,107), 184,125 in all with the slice
four times. The mutant that survives is the one of runs 25 to 27 (the
crossbar's ``in_valid`` stuck at 1 in its input write enable).

Flat timing passes:

.. code-block:: text

   Worst slack (ps)
     mode   corner     setup      hold  runtime
     func   SS           8.1       7.7    316 s
     shift  SS         623.6       7.7    319 s
     func   FF         235.4       4.9    337 s
     shift  FF         728.6       4.9    319 s
   FLAT TIMING PASS setup 8.1 ps, hold 4.9 ps, func shift at SS FF

Every slice port meets its budget of version 2 in every placement; the
tightest is ``engine_in``, with +30.2 ps of setup (``u_slice1``) and
+20.3 ps of hold (``u_slice2``). The hold of each block flat equals its
own sign-off's, but for the crossbar at SS (30.1 against 21.3 ps). The
deliberate fault of the flat check failed as it must (``143 driven nets
without parasitics``). The D2D receive inputs that failed hold flat in
run 27 now pass.

6 Checks
========

- Partitions: ``SIGNOFF PASS wgr_xbar: 27 passed`` and ``SIGNOFF PASS
  wgr_slice: 28 passed``, with the figures of runs 27 and 28.
- ``make xcheck``, ``make apb-crossing`` (eight seeds), the scan shift of
  each partition and of the assembled top (nine chains, 4,597 shift
  cycles), the bump check and the stand-alone SDC of each level pass, and
  each deliberate fault fails.
- CI: 21 of 21 steps on a fresh clone of fc22ec6 with an empty HOME, in
  31 min 55 s beside the top's tree stage, global and detailed route, and
  on a fresh clone of d0c51e3, which holds this record's first version, in
  25 min 20 s.
- The check of ``flow/eco_top.tcl`` failed as it must on a copy of
  ``flow/eco.tcl`` without its call of ``est::set_parasitics_src``.
- ``duplicates --change --base 53ebd77`` reports one pair:
  ``early_port_registers_to_mean`` in ``flow/clock_top.tcl`` against
  ``early_port_registers_delayed`` in ``flow/clock_procs.tcl``, which
  counts from the port registers' own mean. It was left, since
  ``flow/clock_procs.tcl`` is hashed into the partitions' stages.

7 Open
======

- One clean ``make signoff`` of the final commit, from an empty build
  folder and uninterrupted, has not been run: on this machine it takes
  about eight hours.
- The routed cell count (184,125 against about 105,000) and the top's
  clock pin spread (20.6 ps against 10 ps) stay in ``signoff/pending``
  with their causes.
- The shared gate step of ``flow/eco.tcl`` took late gated groups into
  LVT in each of the three rounds. The four ``u_regs.gen_threshold``
  gates appear in rounds 2 and 3 with the same group arrivals (673.3 to
  676.5 ps), so the swap changed nothing there; this was not examined
  further.

======================================================================
Run 26: one make signoff from a fresh clone, crossing order mended
======================================================================

1 Run
=====

Commit 3de9fa9 changes the core side of the APB crossing (``wgr_regs``).
The front end can raise a request on the ``pclk`` edge at which its echo of
``core_active`` falls, and the core's two synchronizers can take those two
changes one ``clk`` edge apart. With the echo's fall taken first, the core
became active while its request synchronizer still showed the request low,
and then served a request raised before the reset. A flop on the echo's low
level now holds ``core_active`` low until the echo has been seen low at two
``clk`` edges in a row. The same commit adds ``make apb-crossing``, which
runs ``+test=apb`` (226 writes across core resets) with a synchronizer
model whose input delay is random per change, over eight seeds. Section 2
gives its results.

Run 26 is ``make signoff THREADS=4`` on a fresh clone of commit 3de9fa9
in /work/run27, beside the locked limits, with its build folder a link to
an empty folder under /var/cache, started at 11:05:46 UTC on 2026-12-25
on a machine of 15 cores (AMD EPYC) and 47 GiB, with the default
``SIGNOFF_JOBS = 3`` and the route thread counts of ``flow/backend.mk``.
Nothing was stopped, resumed or held, and no file of the clone changed
while the command ran; timing probes only read its build folder.

Beside it ran a trial of the top in a separate clone and build folder
(section 6), which took up to 12 threads while the partitions routed, and,
beside the top's sign-off run, CI on another fresh clone of 3de9fa9
(``.ci/run`` with an empty HOME, niced), which passed 21 of 21 steps in
18 min 13 s.

2 APB crossing test
===================

The run's own-checks step gave:

.. code-block:: text

   APB CROSSING PASS 8 seeds
   APB CROSSING FAIL 8 of 8 seeds                                  (deliberate fault)

The deliberate fault (``tests/cases/regs_echo_one_edge.patch``) is the rule
before commit 3de9fa9, under which ``core_active`` rises on one low sample
of the echo. With the model's delays of 0 to 300 ps, every seed fails on it:
refused writes to THRESHOLD0 read back 0x107 after the reset in seeds 1 and
3 to 7, and refused CTRL writes opened ingress after the reset in seeds 1,
2, 5 and 8. With the model's delay set to 0, the old rule passes, as the
zero-delay bench does. The mended RTL also passes with delays of up to
900 ps (seeds 11 to 14), and the first access at the time that Interface
7.11 promises is served in every seed.

The other places where two synchronized signals from one domain are
combined were read. The front end combines the acknowledge and
``core_active`` (``complete``, ``abort`` and ``start`` in
``wgr_apb_frontend``). They change on one ``clk`` edge only at a core reset,
where both fall. In every order of arrival the access then ends either
normally, if the acknowledge is seen first, or with ``apb_pslverr``; both
outcomes are allowed for an access that the core acknowledged before the
reset, and the reset clears what it wrote. No other signal crosses between
``pclk`` and ``clk`` apart from the held buses and the two resets
(Specification, table 8.3).

3 Partitions
============

The partitions' RTL, constraints and scripts are those of run 25. The
flow's figures after each stage, on its own extraction (ps, setup at SS,
hold at the worse of SS and FF; the repair rounds give their estimates
after repair):

==================  ==============  ==============
Stage               Slice           Crossbar
==================  ==============  ==============
Tree stage          0.0 / 0.5       23.1 / 2.5
Global route        9.4 / 3.9       14.2 / 7.0
Detailed route      -28.7 / -2.8    13.4 / 3.2
Repair round 1      10.3 / 5.0      13.6 / 5.1
Repair round 3      10.1 / 5.0      13.6 / 5.1
==================  ==============  ==============

The slice repeated runs 23 and 25: its final database is the same file,
byte for byte, as run 25's. The crossbar repeated run 23 at every stage and
not run 25, which had repeated run 22 (runs/23, section 2): the flow's
mirroring step still does not repeat. Its sign-off figures are run 23's.

.. code-block:: text

   SIGNOFF PASS wgr_xbar: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=2953.8 wire_length_um=1.5352e+05 power_mw=6.3697 period_ns=0.943 setup_slack_ns=0.014362 hold_slack_ns=0.005106 timed_endpoints=18362 ...
   SIGNOFF PASS wgr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=5988.9 wire_length_um=3.8393e+05 power_mw=26.875 period_ns=0.943 setup_slack_ns=0.007239 hold_slack_ns=0.004908 timed_endpoints=30312 ...

The crossbar passes at +14.4 ps setup and +5.1 ps hold with 18,074 placed
cells, the slice at +7.2 and +4.9 ps with 37,134. Stage times (seconds,
``logs/runtime.txt``):

==========================  =========  =========
Stage                       Slice      Crossbar
==========================  =========  =========
Global placement            486        128
Detailed route              3,509      3,923
Repair routes, rounds 1-3   882, 772,  777, 40,
                            774        40
==========================  =========  =========

The slice's views were written at 13:22, 2 h 16 min after the run
began, and the top's flow started then, since its scan stage reads the
partitions' hand-off LEFs.

4 Top
=====

The top's flow ran from its scan stage at 13:22. The trunk brings the
five partition clock pins to 140.8 to 159.1 ps at SS on placement
estimates, 18.3 ps apart (``reports/5_1_clock_structure.txt``), as in run
25. The flow's figures after each stage (ps; setup at SS; hold at SS and
FF; each round's column is its estimate after repair):

======================  ==========  ========  ========  ========  ========
Figure (flow)           Detailed    Round 1   Round 2   Round 3   Final
                        route
======================  ==========  ========  ========  ========  ========
Setup at SS             -7.7        +27.6     +24.4     +17.8     +11.2
Hold at SS              -3.7        +16.8     +11.2     +10.0     +9.5
Hold at FF              -33.4       +10.0     +10.0     +10.0     +3.6
Hold misses before      -           200       11        0         -
Changed cells           -           880       457       164       -
Clock cells to LVT      -           99        134       323       -
Port delay cells out    -           63        18        8         -
Route time (s)          1,736       988       827       781       -
======================  ==========  ========  ========  ========  ========

The tree stage gave +12.2 ps setup and +1.7 ps hold, the global route
-51.3 ps setup (section 6.3) and +4.7 ps hold, with no overflow. The
detailed route's hold at FF (-33.4 ps, 1,206.7 ps in all) is the worst of
the recent runs (run 23: -5.7 ps, run 25: -13.7 ps). The third round's
estimate lost 6.4 ps of hold at FF on the final wires, as run 25's did.

.. code-block:: text

   PASS  slack        30 of 30 items passed, 53 s
   PASS  clocks       16 of 16 items passed, 389 s
   PASS  ir           2 of 2 items passed, 651 s
   PASS  lvs          7 of 7 items passed, 902 s
   PASS  mutants      2 of 2 items passed, 1088 s
   PASS  drc          3 of 3 items passed, 2325 s
   PASS  levels       2 of 2 items passed, 0 s
   figures: ... cell_area_um2=2527 wire_length_um=3.0619e+05 power_mw=118.83 period_ns=0.943 setup_slack_ns=0.024962 hold_slack_ns=0.003627 timed_endpoints=18870 ...
   SIGNOFF PASS wgr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +25.0 ps at SS; hold +9.5 ps at SS, +10.9 ps at TT and +3.6 ps at
FF. The port skew is 28.8 ps at SS and 28.1 ps at FF (limit 47.15 ps), the
clock slew 40.4 ps at TT (limit 60 ps), at ``cfg_req_valid[3]``, and the
IR drop at the bumps, with the partitions' power counted, 0.51% on VDD and
0.66% on VSS against 2.5%. The lock check passed in the clone. The mutant
check caught 29 of 30 and 20 of 20; the one left is the crossbar's
``in_valid`` stuck at 1 in its input write enable, as in run 25's third
repair, whose proof did not end in either run (run 25's second repair
proved it equivalent). Placed cells: top 15,477, crossbar 18,074, slice
37,134; 182,087 in all with the slice four times.

5 Flat timing and the project's own checks
==========================================

``make signoff``'s own checks gave, in the order that they ended:

.. code-block:: text

   XCHECK PASS 600 cycles, 15 controls known
   XCHECK FAIL 598 cycles with an unknown control                  (deliberate fault)
   APB CROSSING PASS 8 seeds
   APB CROSSING FAIL 8 of 8 seeds                                  (deliberate fault)
   HANDOFF PASS wgr_xbar, wgr_slice, wgr_top: LEF, Liberty at slow, typical, fast, SDC of func, shift on the final netlist
   SCAN PASS 8 chains, 659 shift cycles                            (crossbar)
   SCAN PASS 8 chains, 1015 shift cycles                           (slice)
   SCAN FAIL 1 of 8 chains broken                                  (deliberate fault)
   SCAN PASS 9 chains, 4597 shift cycles                           (top)
   SCAN FAIL 1 of 9 chains broken                                  (deliberate fault)
   bumps: signoff/wgr_top_power.toml matches build/flow/wgr_top/3_4_pdn.odb
   bumps: no M9 straps on VDD                                      (deliberate fault)
   FLAT TIMING FAIL setup -14.6 ps (func SS)

Flat timing failed, so ``make signoff`` ended with exit status 2 at
15:35:35, 4 h 30 min after it began, and listed ``make flat-timing
flat-timing-bad`` as its failed step. Every level's sign-off run passed.
The flat figures:

.. code-block:: text

   Worst slack (ps)
     mode   corner     setup      hold  runtime
     func   SS         -14.6       7.7    184 s
     shift  SS         604.1       7.7    178 s
     func   FF         232.2       3.5    187 s
     shift  FF         710.8       3.5    186 s

Hold passes (+3.5 ps at FF, the top's own, 0.1 ps below its sign-off).
Four paths miss setup at SS, by 14.6, 11.3, 9.8 and 4.2 ps, all from the
top's ``cfg_req_valid[3]`` through ``u_slice3``'s ``cfg_req_valid`` pin
(budget ``control_in_2``, 322 ps) to its ``read_node`` registers 6, 7, 5
and 0. Every other slice port meets its budget in every placement, and
each partition alone repeats its sign-off (the slice alone meets this
port's budget by 73.9 ps). The worst:

.. code-block:: text

   cfg_req_valid[3]$_SDFF_PN0_/CLK                      608.2   (clkbuf_regs_0_clk 103.7 ps, leaf 145.4 ps)
   wire7444/Y                                           859.3
   u_slice3/hold18527/Y (BUFx2)                         987.9
   u_slice3/fanout15839/Y (BUFx2, 16 loads)            1216.4
   u_slice3/_34759_/Y (NAND2x1, 122 ps slew)           1301.0
   u_slice3/read_node[6]$_DFF_P_/D                     1412.7   required 1398.2, slack -14.6

The launching register is the top's latest: its clock passes the register
tree's far root buffer (``clkbuf_regs_0_clk``, section 6.1) and a leaf of
145 ps, and arrives 122 ps after the top's mean. The top's own sign-off
times the same path against the slice's Liberty view and gives +53.8 ps:
918.2 ps at the pin, with 179.8 ps of slew, against a setup time of
-97.0 ps. Flat, the slice's path from the pin to ``read_node[6]`` takes
494.5 ps and its clock 353.2 ps, so the view's setup for this pin is about
68 ps lower than the flat netlist gives at this slew. The view's setup and
hold arcs are scalars (85.3 ps rising, 97.0 ps falling at SS for this
pin), taken at the input slew of the slice's own constraints, so the top's
timing cannot see that the slice's input buffer, a 16-load buffer and a
NAND2 behind the pin are slower at 180 ps of slew. The top's SDC limits
transitions to 320 ps, so its repair left the long net from ``wire7444``
at that slew. A transition limit at the partitions' input pins near the
slew that their views assume would close this gap; it is not built. Run
25's top, with another placement, had no path through this pin within
8 ps.

The deliberate fault of the flat check failed as it must (``143 driven
nets without parasitics, by driver: u_slice2 37345, wgr_top 209, u_xbar
135``).

6 Clock pins and placed cells
=============================

6.1 Partition clock pins
------------------------

On the routed wires (``make clock-pins``, run in the clone after the run)
the trunk brings the partition pins to 141.0 ps (crossbar), 163.2 and
164.2 ps (south slices) and 178.3 and 179.8 ps (north slices) at SS, 38.8
ps apart, against 150 ps and 10 ps (run 25: 141.1 to 172.7 ps, 31.7 ps;
run 23: 139.5 to 162.5 ps, 23.0 ps). The north group buffer's input
arrives at 125.7 ps with 95.2 ps of slew, the south one's at 113.5 ps
with 65.4 ps.

The cause was read on run 25's routed top and on this run's. The centre
buffer's net carries, beside the three group buffers, the first buffers of
the top's register tree, which the tree builder places at the centroids of
their sinks. One of them (``clkbuf_regs_0_clk``, the root of a tree of 400
registers) stands 76 um east of the centre. On run 25's routed centre net
the north group buffer's input arrives at 120.8 ps with 82.6 ps of slew,
the south one's at 113.0 ps with 64.1 ps, and ``clkbuf_regs_0_clk``'s at
132.2 ps with 110.5 ps. The north slices' pins then arrive 10 ps after the
south ones, on top of the crossbar's earlier pin, which budget version 2
allows for. The tree stage balances the groups on placement estimates,
which do not show the branch of the routed net. How far run 23's routed
net differed is not known, since its databases were not kept.

A trial on a separate clone of commit 3de9fa9 (run 25's partition views,
the top from synthesis) gave the register tree's first buffers a buffer of
their own beside the centre buffer, on the trunk's rule, both driven by the
root buffer, so that the centre net carries only the group buffers:

.. code-block:: text

   -set centre [insert_ahead $trunk_cell [concat $group_inputs $branch_loads] $centre_point clock_centre]
   -insert_ahead $trunk_cell [input_of $centre] $root_point clock_root
   +set centre [insert_ahead $trunk_cell $group_inputs $centre_point clock_centre]
   +set register_centre [insert_ahead $trunk_cell $branch_loads $centre_point clock_register_centre]
   +insert_ahead $trunk_cell [list [input_of $centre] [input_of $register_centre]] $root_point clock_root

(and the register centre's net added to ``trunk_nets``). The partition pins
at SS (ps; crossbar, then the four slices):

=========================  =======================  =======================
Parasitics                 As committed             Trial
=========================  =======================  =======================
Tree stage, placement      140.8; 156.8 to 159.1    139.4; 154.8 to 156.0
                           (18.3 apart)             (16.6 apart)
Global route               150.4; 166.1 to 175.7    147.0; 162.7 to 163.8
                           (25.3 apart)             (16.8 apart)
Detailed route, SPEF       140.2; 164.9 to 180.9    175.9; 192.4 to 196.8
                           (40.7 apart)             (20.9 apart)
Top registers' mean, GR    599.8                    605.2
=========================  =======================  =======================

The "as committed" column is the same top in the trial's build folder, with
run 25's crossbar, so it differs from this run's top. The trial's own
first attempt, without the trunk's rule on the new net, put the registers'
mean 36 ps later at global route (635.5 ps). Its detailed route ran on 4
threads (the flow uses 12), and there the root net reached the two centre
buffers with 167 ps of slew, against 79 ps as committed, which made every
pin about 30 ps later. That was not explained in the time available. The
change was not put into this run, which had started from commit 3de9fa9,
and it needs the routed root net understood and a full route and repair
before it can be.

6.2 Placed cells
----------------

The sign-off command counts 182,087 placed cells: slice 37,134 (four
times), crossbar 18,074 and top 15,477 (run 25: 181,706 with top 15,059
and crossbar 18,111; run 23: 180,156 with top 13,546 and crossbar
18,074). The partitions repeat earlier runs, so the difference is the
top's. Its placement holds about the same count in every run (9,837 cells
in run 25, 9,813 here); the rest comes from the tree stage and the
repair.

The top's hold buffers are most of the difference: 4,740 of its 15,477
cells here and 4,331 of 15,059 in run 25. Of this run's, 3,335 end on scan
inputs (``SI``), 3,159 of them in the D2D adapter, whose FIFO entries sit
behind one clock gate each and are chained by location, so that most scan
hops cross from one gate's branch to another's. Their count follows the
routed database's hold at FF before repair (run 23: -5.7 ps, run 25:
-13.7 ps, this run: -33.4 ps) and the repair margin (5 ps until run 25,
whose second repair missed hold by 0.8 ps with it, and 10 ps since). The
tree stage's hold repair already added 3,807 cells here against 3,245 in
run 25. Stitching the FIFO's chains one clock gate at a time would take
most of these hops off the gated branches' skew; it is not built.

6.3 Reference register at global and detailed route
---------------------------------------------------

The global-route and detailed-route stages read the SDC before any
parasitics, so ``at_mean_arrival`` picks its reference register on zero
wire delay. On global-route parasitics that register
(``u_d2d_adapter.fifo_entry[1801]``) lies at 646.1 ps, 48 ps after the
mean of the top's registers (597.8 ps), and the stage reports -51.3 ps of
setup on the engine ports' paths into the slices, which sign-off, reading
the SDC after the parasitics, measures from a register near the mean. The
stage's repair works against that reference. The repair rounds read the SDC
after the SPEF and are not affected. Run 25's stage had, by chance, a
reference 2.4 ps after the mean (597.2 against 594.8 ps), and read -3.3 ps.

7 What the run is and is not
============================

Run 26 is one ``make signoff`` of commit 3de9fa9 from a fresh clone with
an empty build folder, uninterrupted, and every level passes the sign-off
command against budget version 2, figures recorded: the crossbar (+14.4 /
+5.1 ps), the slice (+7.2 / +4.9 ps) and the top (+25.0 / +3.6 ps). Every
project check and deliberate fault behaves as it must, except flat timing,
which misses setup by 14.6 ps on four paths from the top's
``cfg_req_valid[3]`` into ``u_slice3``. The design is therefore not signed
off by the requirements' measure, and the miss stands in
``signoff/pending``.

Between commit 3de9fa9 and the commit that holds this record only the
README, the documents, ``signoff/pending``, ``runs/`` and the pictures
changed; no flow input did. ``signoff run --release`` was not run on
this run's databases.

Open: flat timing (section 5), the partition clock pins (38.8 ps routed,
section 6.1), the placed cells (182,087, section 6.2), the stale
reference register of the global-route and detailed-route stages (section
6.3), the crossbar's non-repeating mirroring step (section 3), and the
repair stage's two steps that measure against references they move
(323 clock cells swapped to LVT in round 3, and the port step).

======================================================================
Run 27: one make signoff with derated partition views
======================================================================

1 Run
=====

Run 26 ended with flat timing 14.6 ps short on four paths into
``u_slice3``, which the top's sign-off, timed against the slice's Liberty
view, passed by 53.8 ps. Section 2 gives the cause found on run 26's
databases: the partition views' setup and hold arcs had lost the
constraints' derates, and their setup arcs held at one input slew only.
Commit 41de2cb writes the views with derated arcs and an input transition
limit (``flow/view_checks.tcl``, Integration section 1.1).

Run 27 is ``make signoff THREADS=4`` on a fresh clone of commit 41de2cb
in /work/run28, beside the locked limits, with its build folder a link to
an empty folder under /var/cache, started at 17:42:47 UTC on 2026-12-25
on a machine of 15 cores (AMD EPYC) and 47 GiB, with the default
``SIGNOFF_JOBS = 3`` and the route thread counts of ``flow/backend.mk``.
Nothing was stopped, resumed or held, and no file of the clone changed
while the command ran; probes only read its build folder. Beside it ran CI
on another fresh clone of 41de2cb (``.ci/run`` with an empty HOME), which
passed 21 of 21 steps in 15 min 21 s, and, while the top routed, trials of
the top's placement in a third folder (section 4.2).

The run ended at 21:42:48 with exit status 2, 4 h 0 min after it began.
The crossbar and the slice pass the sign-off command; the top fails it on
setup (-35.1 ps at SS) and port skew (75.9 ps at SS); flat timing fails on
hold (-17.0 ps at FF) and passes setup (+5.0 ps at SS). Every project check
of ``make signoff`` passes and each deliberate fault fails.

2 Why the top's sign-off passed what flat timing failed
=======================================================

Run 26's databases were read again in OpenSTA sessions kept outside the
repository: the top's routed netlist with its SS parasitics against the
views, and the flat netlist of flat timing, each giving the worst setup
slack through every partition input pin (2,303 pins, ``func``, SS).

The top's timing against the views was more optimistic than flat timing at
every one of them, by 14.0 to 73.2 ps (median 36.3 ps). Two causes add up.

**The views lost the derates.** OpenSTA's ``write_timing_model`` sets the
SDC's derating factors aside while it builds a model
(``MakeTimingModel::saveSdc``), so each setup arc is the nominal data delay
minus the nominal clock latency plus the setup time. For ``cfg_req_valid``
falling, in the session that writes the slice's SS view, the data take
456.9 ps and the clock 344.1 ps to ``read_node[6]``, derated as the SDC
says, with a setup time of 24.0 ps. Undone, 456.9 / 1.05 - 344.1 / 0.95 +
24.0 = 96.9 ps, the view's 96.96 ps; derated, the arc is 136.8 ps. The top
derates its own cells and the arcs' delays but not a check arc, so the 5%
late derate on the data path and the 5% early derate on the clock path
inside a partition were lost at every input, 39.9 ps at ``cfg_req_valid``.
The hold arcs were optimistic by the same mechanism: the rewritten slow
view's hold arcs lie 26 to 36 ps above the model's.

**The setup arcs hold at one slew.** Each arc is a scalar taken at the slew
of the view session's driver (``BUFx4`` on the pin, 16.8 ps at
``cfg_req_valid``). The slice alone, with its inputs driven at 180 ps,
loses up to 32.2 ps of setup slack against its own driver (30.1 ps at
``cfg_req_valid``); at 80 ps, up to 13.1 ps. The crossbar loses up to 38.4
and 19.2 ps. The top's SDC limited every net to the kit's 320 ps, and
``u_slice3/cfg_req_valid`` had 180 ps.

**The change (commit 41de2cb).** ``flow/view_checks.tcl`` runs in each view
session after ``write_timing_model``. For every input and every clock that
the model gives it an arc to, it sets a zero input delay on that clock and
measures, with the derates, the largest setup margin (data arrival minus
capture clock latency plus setup time, as the model defines it) at an input
slew of 80 ps and the largest hold margin at 10 ps, and writes them over
the model's values. Each such input then carries ``max_transition : 80``,
so that the top's repair keeps its drivers within the slew of the arcs.
``scan_en`` and ``scan_mode`` are held constant in functional operation and
have hundreds of picoseconds at the shift period; they get no limit of
their own, and their setup arcs are measured at the top's 320 ps. The views
are written without a driver on any port (the SDCs' ``writing_views``
branch), so that the script sets each slew.

**Checked on run 26's databases before this run.** With views rewritten so,
the top's timing through each partition input came within -28.4 to +28.8 ps
of flat timing (median 6.8 ps pessimistic), the optimistic side only at
pins whose slew was above 80 ps, which the new limit forbids. The top's
worst setup slack against them, before any repair, was -4.5 ps (at
``u_slice3/cfg_req_valid``). ``repair_design`` on that database with the
new views buffered 452 nets (454 buffers) and left three ``scan_en`` pins
above 80 ps, which led to the free list above. Hold at FF against the new
fast views: worst +3.2 ps at a partition input (``u_slice0/scan_in[0]``,
+17.4 ps against the old view), four inputs under 10 ps.

3 Partitions
============

The partitions' netlists, layouts and constraints in the flow are those of
run 26; only their views changed. The slice's final database is the same
file, byte for byte, as runs 25 and 26; the crossbar's is run 25's (the
flow's mirroring step alternates between two results, runs/23, section 2).

.. code-block:: text

   SIGNOFF PASS wgr_xbar: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: ... setup_slack_ns=0.029357 hold_slack_ns=0.005476 timed_endpoints=18362 ...
   SIGNOFF PASS wgr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... setup_slack_ns=0.007239 hold_slack_ns=0.004908 timed_endpoints=30312 ...

Each view session logged its rewrite, for instance:

.. code-block:: text

   view_checks: build/flow/wgr_slice/views/wgr_slice_slow.lib: 1628 check values derated, 406 inputs limited to 80 ps
   view_checks: build/flow/wgr_xbar/views/wgr_xbar_slow.lib: 2764 check values derated, 690 inputs limited to 80 ps

The three view sessions of the slice took 83 to 85 s each (run 26: 32 to
38 s). The slice's last view was written at 19:27:50, 1 h 45 min after the
run began, and the top's scan stage started then.

4 Top
=====

The top's flow ran from its scan stage at 19:27. The flow's figures after
each stage (ps; setup at SS, hold at SS and FF; the repair rounds give
their figures after the round's route):

======================  ==========  ========  ========  ========  ========
Figure (flow)           Detailed    Round 1   Round 2   Round 3   Final
                        route
======================  ==========  ========  ========  ========  ========
Setup at SS             -52.4       -69.9     -62.1     -33.7     +6.4
Hold at SS              -86.6       +2.4      +11.5     +22.4     -6.4
Hold at FF              -77.6       +3.7      +7.1      +7.1      -14.6
Changed cells           -           1,024     610       193       -
Route time (s)          1,433       1,040     831       755       -
======================  ==========  ========  ========  ========  ========

The tree stage gave -81.1 ps setup and the global route -188.2 ps, at the
output port ``d2d_tx_flit[99]``; that stage reads the SDC before any
parasitics (runs/26, section 6.3). The final report reads the SDC after the SPEF and measures from another
reference register, so its figures differ from the sign-off command's:

.. code-block:: text

   FAIL  slack        29 of 30 items passed, 45 s
         fail setup/func/SS: -0.035147 ns (at least 0), eng3_in_valid to u_slice3/eng_in_valid; 8 of 8739 endpoints miss, by 0.2486 ns in all
   FAIL  clocks       14 of 16 items passed, 207 s
         fail port_skew/func/SS/clk: 0.075938 ns (at most 0.04715), p4_in_flit[117]$_DFF_P_/CLK at 0.6405, mean 0.5645; 2 of 274 port registers over
         fail port_skew/func/TT/clk: 0.057578 ns (at most 0.04715), d2d_tx_flit[99]$_DFF_P_/CLK at 0.479, mean 0.4215; 2 of 274 port registers over
   PASS  ir           2 of 2 items passed, 530 s
   PASS  lvs          7 of 7 items passed, 803 s
   PASS  mutants      2 of 2 items passed, 1099 s
   PASS  drc          3 of 3 items passed, 2157 s
   figures: ... cell_area_um2=2762.1 wire_length_um=3.0759e+05 power_mw=119.46 period_ns=0.943 setup_slack_ns=-0.035147 hold_slack_ns=0.007093 timed_endpoints=18870 ...
   SIGNOFF FAIL wgr_top (not signed off): 27 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record

Hold passes at every corner (+7.1 ps at FF), clock slew is 41.3 ps, and the
IR drop at the bumps 0.66% at worst. The eight setup misses are the engine
ports' ``valid`` and ``ready`` inputs into the four slices. The top placed
18,107 cells (run 26: 15,477), 184,754 in all with the slice four times. On
the routed wires (``make clock-pins``, run in the clone after the run) the
partition clock pins lie at 145.6 ps (crossbar) and 166.3 to 172.5 ps
(slices) at SS, 26.9 ps apart (run 26: 38.8 ps). The floorplan picture
(``make picture``) was drawn in the clone after the run.

4.1 The top's register tree
---------------------------

The top's netlist and floorplan are run 26's, byte for byte, up to the
power grid (``3_4_pdn.odb``). Global placement is timing-driven, and with
the new views the critical paths and so the placement changed: the top
placed 10,559 cells against 9,808, and the D2D adapter's output registers
``d2d_tx_valid``, ``d2d_tx_dest`` and some of ``d2d_tx_flit``, behind the
gate of ``u_d2d_adapter.tx_pin_clk``, came to rest 100 to 155 um west of
their pins (x from 273 um, against 424 to 429 um in run 26). That gate's
130 sinks then spread over 115 um (run 26: 3 um), and its branch became
the longest of the register tree. The tree builder balances the latency of
every gated branch against the longest one, with 32 delay buffers against
19 in run 26, so the D2D FIFO's 2,080 registers arrive 95 ps later on
average (697.5 against 602.7 ps at SS on placement estimates), and the
mean of the top's registers, from which the top's port budgets count
(Specification 8.2), comes 69 ps later before the port-register rounds
(632.7 against 563.8 ps; the slices' mean is 529.9 ps).

Every path from a top input port into a slice counts from that mean. The
engine ports' paths are a port buffer and a wire (21 ps), so they lost the
69 ps, and with the derated arcs (``eng_in_valid``: setup 43.3 ps, against
5.7 ps in the old view) they missed by about 70 ps after the first repair
round, where run 26 had +49 ps:

.. code-block:: text

   Run 26 (old view)                           Run 27
   clock network delay (propagated)  555.5     clock network delay (propagated)  638.3
   input external delay              424.0     input external delay              424.0
   u_slice3/eng_in_valid arrival    1001.0     u_slice3/eng_in_valid arrival    1083.8
   u_slice3/clk                     1055.7     u_slice3/clk                     1057.3
   library setup time                 -5.7     library setup time                -43.3
   slack                             +49.0     slack                             -69.9

No repair on the top can mend these paths: their top part is one buffer.

4.2 Trials of the placement
---------------------------

Two trials ran the top's flow from the power grid to the tree stage in a
separate folder, with this run's views:

=================================  =================  ============  ==================
Global placement                   Delay buffers      Registers'    ``d2d_tx_valid`` x
                                   (tree balancing)   mean, tree    (um)
=================================  =================  ============  ==================
Run 26 (old views)                 19                 563.8         427.2
Run 27, as committed               32                 632.7         272.3
Trial, not timing-driven           30                 643.8         267.2
Trial, port registers moved to     80                 958.4         at the pin
their ports, then legalized
=================================  =================  ============  ==================

Neither helps. Moving every port register to its port spreads the other
gated branches (the APB and configuration registers) and makes the tree
far later. The lever is the tree's balancing of gated branches against the
longest one, or placing the registers of each gated branch together; with
the derated views, the top's registers' mean has about 40 ps less room
above the slices' than in run 26, and none with this placement. Neither is
built.

5 Flat timing and the project's own checks
==========================================

``make signoff``'s own checks gave:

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
   FLAT TIMING FAIL hold -12.4 ps (func SS); hold -12.4 ps (shift SS); hold -17.0 ps (func FF); 1 more

The hand-off check read the rewritten views with their ``max_transition``
attributes. Flat timing:

.. code-block:: text

   Worst slack (ps)
     mode   corner     setup      hold  runtime
     func   SS           5.0     -12.4    170 s
     shift  SS         626.1     -12.4    165 s
     func   FF         140.2     -17.0    172 s
     shift  FF         728.3     -17.0    166 s

Setup passes flat. Run 26's miss through ``cfg_req_valid`` is gone: that
budget group (``control_in_2``) has +38.1 ps at worst, at ``u_slice3``. The
worst setup path is the top's own ``d2d_tx_flit[99]`` to its port (+5.0 ps).
Hold misses on paths from the ``d2d_rx_flit`` inputs to the D2D adapter's
``rx_pin_flit`` registers, by 17.0 ps at FF at ``d2d_rx_flit[105]``. The
tree stage put six port delay cells ahead of those registers, which then
arrive at 344.8 ps at FF, 55 ps after the flat check's reference register
(``u_slice0/prs_occupancy[33]``, near the mean of the whole design, at
289.3 ps). The top's own sign-off measures from a register near the mean
of the top's registers and passes hold there, but fails the port skew,
which is the same spread. Every block's hold flat equals its own
sign-off's, except the crossbar's at SS (30.1 against 21.3 ps).

The deliberate fault of the flat check failed as it must (``143 driven
nets without parasitics, by driver: u_slice2 37345, wgr_top 296, u_xbar
48``).

6 What the run is and is not
============================

Run 27 is one ``make signoff`` of commit 41de2cb from a fresh clone with
an empty build folder, uninterrupted. The partitions pass the sign-off
command; the top does not, and flat timing fails on hold. The design is not
signed off by the requirements' measure, and ``signoff run --release`` was
not run.

The views are now right where they were wrong: the top's timing against
them agreed with flat timing within 29 ps on run 26's databases, against
14 to 73 ps of optimism before. What the run shows is that the top's
clock tree, and with it the reference of the top's port budgets, moves by
tens of picoseconds with the placement, and that the old views hid about
40 ps of the partitions' margin that the top had used. Two things are left
for the top:

- The register tree's gated branches are balanced against the longest
  one. A branch whose registers spread (here ``u_d2d_adapter.tx_pin_clk``)
  delays every other gated branch, and with it the mean from which the
  top's ports count. Building the gated branches to a fixed latency, or
  keeping each gated branch's registers together in placement, is not
  built.
- The port-register rounds of the tree stage delay registers to the port
  registers' mean, and the D2D adapter's receive registers then ended 55
  ps after the whole design's mean, which fails the port skew and flat
  hold. Their delay cells were chosen against the top's own mean.

Scripts and patches of ECOs that this layout no longer needs: none.

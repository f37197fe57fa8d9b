===========================
Crawfish-WGR Flat Timing
===========================

The flat timing check times ``wgr_top`` as one design, with the routed netlist
and the extracted parasitics of every level. Paths that cross a partition edge
are then timed with the real clock arrival at each of the four slice
placements, which neither the partitions' sign-off nor the top's sign-off
sees. The check runs in OpenSTA (``sta``), one session for each mode and
corner, and is started by ``make flat-timing``. It reads the outputs of the
sign-off command of each level and writes its results to
``build/flat_timing``.


1 Inputs
========

Each level is read from its sign-off output folder, by default
``build/signoff/LEVEL``. The option ``--run LEVEL=DIR`` names another folder,
and ``--spef INSTANCE=FILE`` replaces the parasitics of one block instance.

=============  ====================  ==============================  ===============================
Level          Netlist               Parasitics                      Also read
=============  ====================  ==============================  ===============================
``wgr_top``    ``layout/final.v``    ``parasitics/CORNER.spef``,     ``constraints/wgr_top_func.sdc``,
                                     read for the whole design       ``constraints/wgr_top_shift.sdc``
``wgr_slice``  ``layout/final.v``    ``parasitics/CORNER.spef``,     ``report.json`` (hold alone),
                                     read for ``u_slice0`` to        ``constraints/wgr_slice.sdc``
                                     ``u_slice3``
``wgr_xbar``   ``layout/final.v``    ``parasitics/CORNER.spef``,     ``report.json`` (hold alone)
                                     read for ``u_xbar``
=============  ====================  ==============================  ===============================

The cells are timed with the ASAP7 NLDM Liberty of the corner from
``$FLOW_HOME/platforms/asap7/lib/NLDM``, in the groups and threshold voltages
that the flow uses (RVT and LVT), with the views of ``fakeram_256x128`` and
``fakeram7_256x32``. The sequential views are copied at run time without the
condition ``(ENA) + (!ENA * SE)`` on the clock arcs of the ICG cells. In
``shift`` case analysis holds that condition true, and OpenSTA then passes no
clock edge through the ICG, which left about 48,000 endpoints untimed.

The port budgets are the values of ``constraints/budgets_v1.tcl``, assigned to
the slice ports by the port groups of ``constraints/wgr_slice.sdc``.


2 Analysis
==========

Each session loads one corner only, because a session with several corners
mixes their clock latencies. The three netlists are linked under ``wgr_top``.
The top SPEF is read for the whole design and each block SPEF with
``read_spef -path`` for its instance, before the constraints. The constraints
are the top's sign-off SDC of the mode, read with ``::clock_tree_built`` set,
so that the port delays count from the measured mean clock arrival. Clocks are
propagated. The analysis is on-chip variation with the SDC's derates and with
clock reconvergence pessimism removed, and recovery, removal and clock-gating
checks are on.

The top's SDC names no SRAM, so the check applies the partitions' SRAM derate
(``sram_derate_early`` and ``sram_derate_late`` of the budget file) to the two
SRAM cells, as ``constraints/wgr_slice.sdc`` does.

Note that the mean clock arrival that the top's SDC measures counts every
register of the flat design, the partitions' included, while the top's own
sign-off counts the top's registers only. The paths at the top's ports can
therefore differ slightly from the top's sign-off. Paths between levels do not
depend on it.

A slice port is searched with ``find_timing_paths -through`` on all its bits.
Ports whose fan-out cones share no pin are searched in one call, because each
endpoint is then reached through one port only. This gave the same figures as
one call for each port in a quarter of the time.


3 Results
=========

The check writes the files below into its output folder.

===============================  ===================================================================
File                             Content
===============================  ===================================================================
``flat_timing.csv``              One row for each mode and corner of the design, of each block
                                 instance and of each slice port
``summary.txt``                  Worst slack, block hold, slice ports by budget, failures, verdict
``MODE_CORNER/setup.rpt``        Five worst setup paths of each path group, clocks expanded
``MODE_CORNER/hold.rpt``         The same for hold
``MODE_CORNER/parasitics.rpt``   Output of ``report_parasitic_annotation -report_unannotated``
``MODE_CORNER/check_setup.rpt``  Output of ``check_setup -verbose``, empty when clean
``MODE_CORNER/sta.log``          Session log
``liberty/CORNER/``              Run-time copies of the sequential Liberty
===============================  ===================================================================

The rows of ``flat_timing.csv`` are of three records, and times are in ps.

==========  ======================================  ==========================================================
Record      Columns                                 Meaning
==========  ======================================  ==========================================================
``design``  ``setup_ps``, ``setup_at``,             Worst setup and hold slack of the mode and corner, with
            ``hold_ps``, ``hold_at``                their endpoints
``block``   ``hold_ps``, ``hold_at``,               Worst hold of the paths launched and captured inside the
            ``alone_hold_ps``                       instance, and the block's own worst hold in its sign-off
                                                    report (``hold_slack_MODE_CORNER_ns``, ports included)
``port``    ``direction``, ``width``, ``budget``,   Worst setup and hold slack of the paths that enter the
            ``budget_ps``, ``setup_ps``,            slice through an input or leave it through an output, on
            ``setup_at``, ``hold_ps``,              any bit, with the bit of each and the port's budget
            ``hold_at``, ``met``                    (``slice_engine_delay``, ``slice_crossbar_delay``,
                                                    ``slice_control_delay`` or ``clock``)
==========  ======================================  ==========================================================

A port is met when neither its setup nor its hold slack is negative. A port
that no path crosses in the mode is marked ``no path``. This is the case of
``clk``, of ``slice_id``, which is tied, and of ``scan_en`` and ``scan_mode``,
which case analysis holds in both modes.


4 Verdict
=========

The check passes when every session ends and the worst setup and hold slack
of every mode and corner are zero or more. Its last line is
``FLAT TIMING PASS`` with the worst setup and hold slack, or
``FLAT TIMING FAIL`` with the first causes, and it then exits with 1. The
check fails on each of the following.

* A missing netlist, SPEF, SDC, budget file, sign-off report or Liberty file,
  or a SPEF of another design than its level.
* A block instance without a SPEF, or a SPEF for an instance that the top
  does not hold.
* A cell that no Liberty or netlist defines.
* Any net with a load that ``report_parasitic_annotation`` lists as
  unannotated, and any partially annotated net. Outputs that drive nothing,
  such as the clock tree's dummy loads, are not counted.
* An error of ``sta``, or a session that ends with another status than 0.
* A message of a constraint that matches nothing (STA-0349, 0351, 0352, 0353,
  0361, 0363, 0366 or 0471) in a session log.
* Anything that ``check_setup`` reports, such as an unclocked register or an
  unconstrained endpoint.
* A line of the session's results or of the annotation report that the check
  cannot read, or results without their closing line.
* A slice port that the slice SDC gives no budget, or more than one.
* A session that runs beyond its time limit (30 minutes by default).
* A negative worst setup or hold slack in any mode and corner.


5 Bad-input test
================

``make flat-timing-bad`` runs ``func`` at SS with
``tests/cases/flat_timing_one_net.spef`` read for ``u_slice2``. That file is a
slice SPEF cut short after its first net, so almost every net of that copy has
no parasitics. The target succeeds only when the check exits with 1 and its
last line names the nets of ``u_slice2`` without parasitics.


6 Runtime
=========

A session reads about 185,000 cells (four slices of 39,700, the crossbar of
17,200 and the placed top of 9,400) and 0.4 GB of SPEF. The four sessions run at once by
default, with the four threads shared between them (``--jobs``,
``--threads``). Each session needs about 3.3 GB of memory.

The runs below were made on the development inputs of section 7, on a shared
machine with a load of 12 to 19.

========  ============  ========  ==================  ==============
Sessions  Threads each  Modes     Corners             Wall time
========  ============  ========  ==================  ==============
4         1             both      SS and FF           5.4 to 6.3 min
2         2             both      SS                  5.0 min
1         4             ``func``  SS, bad-input test  1.3 min
========  ============  ========  ==================  ==============

In the run of two sessions, reading the netlists and SPEF took about 70 s,
the SDC with its clock measurement about 80 s, ``check_setup`` and the worst
paths about 50 s, and block hold with the slice ports about 100 s.


7 Status
========

The top's own sign-off times each partition against its Liberty view, and
this check against the partition's netlist and parasitics, so the two
differ by what the view leaves out. Until commit 41de2cb the views carried
``write_timing_model``'s nominal setup and hold arcs, without the
constraints' derates and at one input slew; on run 26's databases the
top's timing against them was 14 to 73 ps more optimistic than this check
at every partition input, and run 26's top passed its sign-off while this
check missed by 14.6 ps. The views are now written with derated arcs and
an input transition limit (Integration, section 1.1); on the same
databases the two then agreed within 29 ps, the view's side pessimistic by
6.8 ps at the median (runs/27, section 2).

The check was first run on development inputs (a top netlist from the placed
top and placement parasitics), whose figures are not a record. Its first run
on the routed levels (run 10) read the sign-off runs of the top, the slice
(run 09) and the crossbar, and failed with setup -39.8 ps and hold -47.3 ps
at SS and hold -43.7 ps at FF, all at slice ports. Run 10's record lists
each placement's worst port slack against budget version 1.

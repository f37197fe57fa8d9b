=================================
Crawfish-WGR Integration Notes
=================================

Crawfish-WGR is delivered as one hard block, ``wgr_top``, that routes
work-graph records between the four shader engines of a compute die and the
die-to-die (D2D) PHY. Each die of the GPU carries one instance. The block
holds four placements of the engine slice ``wgr_slice`` and one crossbar
``wgr_xbar`` as hard partitions. The block's behaviour is given in
Crawfish-WGR Specification and its ports and registers in Crawfish-WGR
Interface. These notes give what chip integration must supply and what it can
rely on.


1 Hand-off views
================

1.1 Files
---------

``make handoff-LEVEL`` builds the views of a level from the repository, and
``make handoff-sdc-LEVEL`` writes its stand-alone constraints and reads every
view back (section 1.2). The files are listed below, in
``build/flow/LEVEL/``.

==========  ====================================  ================================================================
View        File                                  Content
==========  ====================================  ================================================================
GDS         ``6_final.gds``                       Layout, with the partitions' own layouts at the top
LEF         ``views/LEVEL.lef``                   Abstract with signal pins, supply pins and obstructions
Liberty     ``views/LEVEL_slow.lib`` and          Timing model at SS, TT and FF
            ``_typical``, ``_fast``
Netlist     ``6_final.v``                         Gate-level Verilog of the final database
SPEF        ``6_final.spef``                      Extracted parasitics, one set for every corner
SDC         ``handoff/LEVEL_func.sdc``,           Constraints of each mode with every value resolved
            ``handoff/LEVEL_shift.sdc``
==========  ====================================  ================================================================

The hand-off SDC sources nothing. It is written by
``scripts/handoff_sdc.tcl`` from the level's own mode files on its final
database, with the budgets of ``constraints/budgets_v1.tcl`` as numbers and
each port delay's reference pin named (section 2.1). Its header lists the
mean clock arrival from which the budgets count. ``6_final.sdc`` is the
flow's own record of the flow-mode constraints and is not meant for
integration.

The timing models are written by OpenSTA's ``write_timing_model`` from the
routed database with its SPEF, one corner a session. They give each clock
pin its earliest and latest internal arrival as clock-tree-path arcs.
``write_timing_model`` sets the constraints' derates aside while it builds
the model, so its setup and hold arcs would carry nominal delays, and its
setup arcs hold only at the session's input slew. ``flow/view_checks.tcl``
therefore measures every input's setup and hold arcs again in the same
session, with the derates of Specification section 8.1 (5% late on the data
path and 5% early on the clock path for setup, the reverse for hold): the
setup arcs at an input slew of 80 ps, the hold arcs at 10 ps. Each input
then carries ``max_transition : 80``, so that a driver at the top cannot
make the partition's path behind the pin slower than its setup arc says.
``scan_en`` and ``scan_mode``, held constant in functional operation, carry
no limit of their own; their setup arcs are measured at the top's 320 ps. ``VDD`` and ``VSS`` appear
in them as input pins of no capacitance, without ``pg_pin`` groups, so a tool
that checks supply pins must take them from the LEF. The supply pins of the
partitions are their M6 straps, and those of ``wgr_top`` its M9 straps.

The SRAMs ``fakeram_256x128`` and ``fakeram7_256x32`` have no layout in the
ASAP7 platform, so the GDS holds them as empty cells (section 11).
Behavioural simulation needs a memory model that replaces the stored word on
a write. The behavioural model supplied with the platform ORs the write data
into the stored word, and the design does not rely on that.

The pins are placed on the die edges as given in section 14.1 of the
Specification. Engine ports 0 and 1 are on the north edge, 2 and 3 on the
south edge, the D2D port on the east edge, and APB, scan, clocks and resets on
the west edge.

1.2 Views read back
-------------------

``make handoff-sdc-LEVEL`` reads the views as an integrator reads them. It
reads the LEF with the kit's technology LEF in OpenROAD and compares its pins
with the ports of each Liberty file, read alone in OpenSTA. It then reads the
final netlist with the kit's Liberty at SS and FF (the partitions' Liberty at
the top), the SPEF and each hand-off SDC in OpenSTA, and fails on any
constraint that matches nothing (STA-0349 and the like), on a finding of
``check_setup`` and on any difference between the constraints as OpenSTA
writes them back and those of the source files on the final database. The
results on the databases of runs 08 to 10 are listed below.

==============  ====  ==============================  ==========================  ===============================
Level           Run   LEF                             Liberty at SS, TT and FF    Hand-off SDC, func and shift
==============  ====  ==============================  ==========================  ===============================
``wgr_slice``   09    203.04 x 101.52 um, 755 pins    753 signal ports, as LEF    2,275 lines each, as the source
``wgr_xbar``    08    69.12 x 69.12 um, 1,364 pins    1,362 signal ports, as LEF  4,098 lines each, as the source
``wgr_top``     10    434.16 x 313.20 um, 1,417 pins  1,415 signal ports, as LEF  4,321 and 4,269 lines, as the
                                                                                  source
==============  ====  ==============================  ==========================  ===============================

Every read passed. The ports of each Liberty file match the LEF's signal
pins in name and direction. No constraint matched nothing, ``check_setup``
found nothing, and the lines counted are those of the constraints as OpenSTA
wrote them back, the same in both sessions.

The worst slacks of that read-back are listed below in ps. They come from
the flow's SPEF without a new extraction and from one reference pin for all
corners, so they differ from the sign-off figures of the runs by a few ps.

==============  ============  ===========  ===========
Level           Setup at SS   Hold at SS   Hold at FF
==============  ============  ===========  ===========
``wgr_slice``   -12.1         0.0          1.5
``wgr_xbar``    19.4          19.2         2.3
``wgr_top``     -31.3         -18.5        -47.5
==============  ============  ===========  ===========

The check fails as it must on a crossbar SDC with a misspelt reference pin
(``make handoff-sdc-bad``). Its comparison of LEF and Liberty pins has not
been run on a faulty view.


2 Clocks
========

The block needs the two clocks of section 8.1 of the Specification. ``clk``
and ``pclk`` are independent and can have any phase relation. Both must run
while their resets are asserted, because every reset is synchronous inside the
block. ``pclk`` may stop between APB accesses. In ``shift`` the tester drives
both clocks at the shift period, and no chain mixes them. The block's
constraints include the clock uncertainty of that section.

2.1 Clock arrival
-----------------

Every port budget counts from the mean clock arrival at the level's own
flops, taken midway between early and late arrival. The hand-off SDC names,
for each clock, the flop whose arrival is nearest that mean at SS, TT and FF
as the reference pin of its port delays. The arrivals at each level are
listed below in ps, from ``scripts/handoff_sdc.tcl`` on the final database
and SPEF of each run. The SRAMs, and at the top the partitions, are left
out.

==============  ====  ======  =====  ======  ========  ======  =======
Level           Run   Clock   Flops  Corner  Earliest  Mean    Latest
==============  ====  ======  =====  ======  ========  ======  =======
``wgr_slice``   29    clk     7,095  SS      337.4     395.5   435.6
\               \     \       \      TT      235.0     276.4   307.3
\               \     \       \      FF      175.2     207.2   233.4
``wgr_xbar``    29    clk     4,241  SS      388.5     405.9   446.4
\               \     \       \      TT      263.0     276.0   306.5
\               \     \       \      FF      190.5     201.0   225.0
``wgr_top``     29    clk     3,120  SS      354.8     591.4   637.9
\               \     \       \      TT      274.9     434.9   470.6
\               \     \       \      FF      222.0     342.6   377.4
``wgr_top``     29    pclk    90     SS      197.7     207.5   248.0
\               \     \       \      TT      137.4     144.2   174.7
\               \     \       \      FF      102.6     108.3   132.0
==============  ====  ======  =====  ======  ========  ======  =======

The reference pin lies within 0.1 ps (slice) and 0.2 ps (crossbar) of the
mean in the partitions, and within 2.2 ps (``clk``) and 0.4 ps (``pclk``) at
the top (run 29). The partitions' databases of run 29 are run 28's, built
in the same folder.

The flow writes its own mean beside each partition's views
(``views/LEVEL_CORNER_clock.txt``), from the late arrival at every flop, in
the session that writes the views, whose clock port has no driver. At SS it
is 372.3 ps for the slice and 428.0 ps for the crossbar (run 29). The top's
trunk drives the five partition pins through the same stages. On run 29's
final database and its extraction at SS, counted as the flow counts them
(late arrival; a partition's mean is its pin arrival plus its view's mean),
the top's registers' mean is 630.6 ps, the slices' 651.9 to 657.6 ps (654.6
ps on average) and the crossbar's 692.7 ps: the top's registers lie 24.0 ps
ahead of the slices and the crossbar 38.1 ps after them (Specification,
section 8.2). Budget version 2, derived when the crossbar's and the top
registers' means lay about 40 ps after the slices', still holds against
these offsets: flat timing of run 29 passes with setup +8.1 ps and hold
+4.9 ps, and every slice port meets its budget in all four placements.


3 Resets
========

``rst_n`` resets the core domain and ``presetn`` the APB domain. Both may be
asserted asynchronously and must meet the durations below.

=============  ==========================================  ==================================
Reset          Minimum assertion                           Condition
=============  ==========================================  ==================================
``rst_n``      3 cycles of ``clk``                         ``clk`` running
``presetn``    3 cycles of ``pclk``                        ``pclk`` running
=============  ==========================================  ==================================

Each reset enters only its two-flop reset synchronizer, and the SDC bounds
that path by one core period. Both resets are applied at power-up, in any
order. Each can later be applied alone. A core reset alone loses the records
inside the router, returns every register to its reset value and drops the D2D
link, which the other die notices. An APB reset alone leaves traffic and
registers untouched. The details are in section 9 of the Specification, and
the testbench runs that apply each reset alone are named in section 3 of the
`Design review <design_review.rst>`_.

After a core reset, software must wait for the node map clear, write the
configuration and set the routing enable again (Specification, section 11.1).
Accesses are refused with ``apb_pslverr`` until the front end has seen the
core domain active again. An access whose ``apb_psel`` rises at least 3
``pclk`` cycles after ``rst_n`` rises and 6 after it fell is performed
normally, so a driver that retries a refused access needs no timer.

An engine that is reset while the router runs must keep its
``engN_in_valid`` and ``engN_out_ready`` low for the time of its reset, so
that no record is handed over to logic in reset.


4 Strap
=======

The engine index of each slice (``slice_id``) is tied inside ``wgr_top``, so
the block has no strap pins. Both dies use the same block. The node map marks a
home on the other die by HOME[2], which is relative to the die, so no die
identity is needed.


5 Port budgets
==============

Every port of every level is given an input or output delay outside it,
counted from the mean clock arrival of section 2.1, with a minimum delay of 0
for hold. Version 1 of the budgets is ``constraints/budgets_v1.tcl``, and its
values are listed below.

==========  ===========================================================  ========  ========
Level       Ports                                                        Input     Output
==========  ===========================================================  ========  ========
Top         ``eng*``                                                     424 ps    424 ps
Top         ``d2d_*``                                                    472 ps    472 ps
Top         ``apb_*``                                                    5 ns      5 ns
Top         ``scan_*`` on ``clk`` and ``pclk``                           472 ps    472 ps
Slice       ``eng_in_*``, ``eng_out_*``                                  454 ps    454 ps
Slice       ``xb_*``                                                     613 ps    613 ps
Slice       ``cfg_*``, ``prs_*``, ``slice_id``, ``rst_n``, ``scan_*``    472 ps    472 ps
Crossbar    ``p*_in_*`` and ``p*_out_credit``                            380 ps
Crossbar    ``p*_out_*`` and ``p*_in_credit``                                      360 ps
Crossbar    ``p4_link_up``, ``p4_credit_init``, ``rst_n``, ``idle``,     472 ps    472 ps
            ``scan_*``
==========  ===========================================================  ========  ========

Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output loaded with
4 fF. ``rst_n`` and ``presetn`` of the top have no budget of their own
(section 3). The derivation of each value is given in Crawfish-WGR Partition
Constraint Set, section 4.

Version 2 (``constraints/budgets_v2.tcl``) was derived once from run 20's
flat timing and is the version that ``constraints/budgets.tcl`` selects
since commit 77d71e5. The top's budgets are the same in both versions. The
partition values that change are listed below (max and min, ps); the
derivation and the reason for each change are in Crawfish-WGR Partition
Constraint Set, section 6.11.

==========  ===========================================================  ==============  ==============
Level       Ports                                                        Input           Output
==========  ===========================================================  ==============  ==============
Slice       ``eng_in_*``, ``eng_out_ready``                              491 / -21
Slice       ``eng_out_*``, ``eng_in_ready``                                              477 / 0
Slice       ``cfg_req_*`` but ``cfg_req_valid``, ``cfg_threshold``,      523 / -1
            ``cfg_enable``, ``prs_*``, ``rst_n``, ``slice_id``,
            ``scan_en``, ``scan_mode``, ``scan_in`` in ``func``
Slice       ``cfg_req_valid``                                            322 / 0
Slice       ``scan_in`` and ``scan_out`` in ``shift``                    725 / 0         686 / 0
Slice       ``cfg_rsp_*``, ``cfg_clear_done``, ``cfg_idle``,                             562 / -77
            ``prs_occupancy``, ``scan_out`` in ``func``
Crossbar    ``p*_in_*`` and ``p*_out_credit``, but ``p4_in_valid``       339 / 0
            (``p4_in_peer`` 339 / -23)
Crossbar    ``p4_in_valid``                                              32 / -23
Crossbar    ``p*_out_*`` of ports 0 to 3, ``p*_in_credit``,                              394 / -39
            ``p4_out_peer`` (``p0`` to ``p3_out_peer`` 394 / -60)
Crossbar    ``p4_out_flit``, ``p4_out_valid``                                            264 / -60
Crossbar    ``p4_link_up``, ``p4_credit_init``, ``rst_n``, ``scan_en``,  276 / 0         307 / 0
            ``scan_mode``, ``scan_in`` in ``func``; ``idle``
            (``scan_out`` in ``func`` 307 / -18)
Crossbar    ``scan_in`` and ``scan_out`` in ``shift``                    533 / 0         383 / -18
==========  ===========================================================  ==============  ==============

The slice's ``xb_*`` ports keep 613 ps and 0 in both versions. A negative
min delay asks the partition to hold its data that long before (inputs) or
after (outputs) the reference edge. The hand-off views and SDCs of runs 18
to 20 carry version 1. Run 22 closed every level against version 2 (SIGNOFF
PASS at the crossbar, the slice and the top), and its flat timing met every
slice port in all four placements. Run 23, the release run (one
uninterrupted ``make signoff`` from a fresh clone), did the same; its table
and run 20's are in doc/budget_slack.rst.


6 D2D PHY
=========

The D2D port assumes a PHY with the properties below.

- The PHY adds L = 2 cycles in each direction, counted as in section 6.3 of
  the Specification.
- Flit, dest, valid, credit and ``d2d_link_up`` travel with the same latency
  in each direction, so that the link state stays aligned with the records
  and credits. ``d2d_peer_up`` must never pass through more stages than the
  data and credit inputs.
- Every signal arrives synchronous to the receiving die's ``clk``. The PHY
  neither drops nor duplicates a record or a credit while both dies' link
  signals are high.
- ``d2d_peer_up`` must be low while the PHY itself is not ready. The PHY can
  gate the other die's ``d2d_link_up`` with its own ready signal.
- The other die runs this block or follows the same link rules
  (Specification, section 10).

Every ``d2d_*`` output comes from a flop, and every ``d2d_*`` input, with
``d2d_peer_up``, is captured by a flop at the pin. Each has 472 ps outside
the block (section 5). ``d2d_tx_dest`` and ``d2d_tx_flit`` carry no meaning
while ``d2d_tx_valid`` is low, so the PHY must qualify them with
``d2d_tx_valid``. ``d2d_tx_credit`` and ``d2d_rx_credit`` return one credit
in each cycle in which they are high.

A slower PHY is served by the receive FIFO depth ``D2D_RX_DEPTH``, the
D2D_CREDITS register of the other die and the D2D adapter parameter
``PHY_CYCLES``, which must all follow L. The table below gives their values for
L from 2 to 6, with the minimum low time of ``d2d_link_up`` that
``PHY_CYCLES`` sets.

===  ==================  ==================  ================  ==========================
L    ``D2D_RX_DEPTH``    D2D_CREDITS         ``PHY_CYCLES``    ``d2d_link_up`` low time
===  ==================  ==================  ================  ==========================
2    16                  16                  2                 8 cycles
3    18                  18                  3                 10 cycles
4    20                  20                  4                 12 cycles
5    22                  22                  5                 14 cycles
6    24                  24                  6                 16 cycles
===  ==================  ==================  ================  ==========================

The receive FIFO depth follows the loop of 12 + 2L cycles, D2D_CREDITS on
the other die equals that depth, and the low time covers the round trip of the
link state (Specification, sections 6.3 and 10.1). D2D_CREDITS has five bits,
so the scheme serves L up to 9.
A slower PHY with the 16-entry FIFO leaves port 4 below full rate.


7 Engine links
==============

Each engine link uses the valid and ready handshake of section 2.1 of
Crawfish-WGR Interface, with the port budgets of section 5. An engine must
accept every record delivered to it whatever the state of its own ingress. If
an engine makes ``engN_out_ready`` wait for ``engN_in_ready``, the router can
stop.


8 APB
=====

The APB slave has a 16-bit byte address and takes 32-bit accesses without
protection or write strobes. It sits on ``pclk``, which runs at up to
100 MHz, the period that the constraints time. Every access reaches the core
domain through a request and an acknowledge, each passed by a two-flop
synchronizer, with the address, data and read data held in registers while
they cross. The held buses are constrained to one core period, which is
shorter than the synchronizers take, so they are stable when they are used.

Every access has at least one wait state. An access that the front end refuses
(an unmapped address, a write to a read-only register, or any access during
which the front end has seen the core domain inactive) ends after one wait
state with ``apb_pslverr``, or after up to three if it begins within about one
``pclk`` cycle after a core reset asserts (Interface, section 7.11). Any other
access has at most 16 wait states outside the node map clear. A driver
therefore reads STATUS until it completes without error before it configures
the router. After an APB reset, the first access waits until the front end has
seen the acknowledge low.


9 Scan
======

The block has 9 scan chains. Chains 0 to 7 run on ``clk`` and chain 8 on
``pclk``. ``scan_en`` selects shift and also enables every clock gate, so every
gated clock runs during shift. ``scan_mode`` is held at 1 throughout test. Both
must be 0 in functional operation. The flops of the synchronizers are not on a
chain. The modes are defined in section 12 of the Specification.

In ``shift`` the case analysis holds each clock gate's test enable at 1, and
OpenSTA then passes no clock edge through the kit's ICG cells, whose arcs are
conditioned on their enables. The read-back of section 1.2 and flat timing
therefore use a run-time copy of the kit's SEQ Liberty without that
condition. An integrator who times ``shift`` with the kit's own Liberty will
find the gated flops unclocked.


10 Power
========

10.1 Supply pins and grid
-------------------------

The block has one supply pair, VDD and VSS, at 0.7 V nominal. The grid of
the databases of runs 08 to 10 is listed below by layer.

=====  ========================================  ==============================================
Layer  Partitions                                Top
=====  ========================================  ==============================================
M1     Rails on every row                        Rails on every row
M2     Rails on every row                        Rails on every row
M4     SRAM supply pins, reached from M5
M5     Straps 0.12 um wide, 5.4 um pitch         Straps 0.12 um wide, 5.4 um pitch
M6     Straps 0.288 um wide, 10.8 um pitch,      Straps 0.288 um wide, 5.4 um pitch
       the partition's supply pins
M7                                               Straps 0.544 um wide, 21.6 um pitch, down to
                                                 the partitions' M6 straps
M8                                               Straps 1.6 um wide, 25 um pitch
M9                                               Straps 1.6 um wide, 25 um pitch, the block's
                                                 supply pins and bumps
=====  ========================================  ==============================================

Partitions route signals on M2 to M6 and the top on M2 to M7, so M8 and M9
carry power only (Specification, section 14.5). ``flow/pdn_partition.tcl``
now gives a partition with SRAMs M5 straps every 2.7 um and M6 straps every
5.4 um, with extra straps beside the SRAM halos, which the next slice
database will carry. The crossbar's grid is unchanged.

10.2 IR drop by level
---------------------

The specification allows 3% of static IR drop on each rail, and because a
partition's drop adds to the top's, it gives 2.5% to the top and 0.5% to each
partition. The measured drops are listed below, from the sign-off command on
each run's database. Those of the slice and the top rest on the SRAM power
figures of section 11.

==============  ======  ========================  =====
Level           Share   Worst drop                Run
==============  ======  ========================  =====
``wgr_top``     2.5%    0.66% on VSS, 0.54% on    25
                        VDD
``wgr_slice``   0.5%    0.25% on VSS, 0.15% on    25
                        VDD
``wgr_xbar``    0.5%    0.25% on both rails       25
==============  ======  ========================  =====

Every level is within its share. The top's figure is measured with the grid
fed at the bumps below, with the partitions' power counted, and each
partition's with ideal supplies on its M6 pins.

10.3 Bumps
----------

The top's IR check feeds each rail at bumps on a 50 um grid, written from the
top's grid by ``scripts/bumps.py`` into ``signoff/wgr_top_power.toml``
(``make bumps``). The plan is listed below, in um from the block's origin.

=====  ===================================  =========  =========  ==================
Rail   Bump centres                         Columns    Rows       Bumps
=====  ===================================  =========  =========  ==================
VDD    x = 34.28 + 50 i, y = 25 + 50 j      8          6          48
VSS    x = 56.08 + 50 i, y = 50 + 50 j      8          6          48
=====  ===================================  =========  =========  ==================

Each column sits on an M9 strap of its rail, the one nearest the 50 um grid
(25 um for VDD, 50 um for VSS, offset by half a pitch in both axes). A bump
feeds its strap at five points along a 16 um pad. ``make bumps-check`` holds
the committed file to the grid of the database.


11 Estimates
============

The SRAMs are represented by models without real data, and every figure that
rests on them is an estimate.

- The SRAM timing views are typical only. Each gives one clock-to-output
  delay and one setup and hold time, which every level uses at SS, TT and FF
  with a derate of 10% (0.90 early, 1.10 late) in place of the 5% of the
  cells.
- The SRAM LEF views are abstracts with pins and obstructions and no layout,
  so the GDS holds the SRAMs as empty cells.
- The SRAM power is what the kit's SRAM Liberty states, about 3 mW for each
  ``fakeram_256x128`` and each ``fakeram7_256x32`` at 1.06 GHz (Specification,
  section 15.2).

The reported figures that these touch are listed below.

====================================  =================================================================
Figure                                Why it is an estimate
====================================  =================================================================
Timing of every path to or from an    Typical-only SRAM views at every corner, in the slice's sign-off,
SRAM, at every level                  in the slice's timing views used by the top, and in flat timing
Static IR drop of the slice and the   SRAM current from fixed power figures, and SRAMs without layout
top                                   in the grid
Power of the slice and the top        The slice's 26.9 mW of run 27 holds about 15 mW for its five SRAMs
                                      from the kit's models, and the top counts each slice with that
                                      figure
DRC and LVS over the SRAM areas       The SRAMs are empty cells, so nothing inside their outlines is
                                      checked
====================================  =================================================================

The crossbar has no SRAM, and none of its figures is touched.

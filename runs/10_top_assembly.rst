===========================================
Run 10: top assembled with routed partitions
===========================================

1 Runs
======

The top ran from synthesis to hand-off views (``make handoff-wgr_top``, 4
threads, detailed route on 8) with the routed slice of run 09 and the routed
crossbar of run 08 as hard macros: their abstract LEF, their timing views at
SS, TT and FF, and their GDS. Four development runs came first, in a scratch
folder, with the run-08 partition views. They changed the clock tree script,
the pin placement, the top's placement density, one RTL stage and the top's
constraints, and are recorded here because each decided something.

2 Development runs
==================

The first development run stopped in the clock tree builder on a null name
(``Signal 11`` after ``Total number of sinks after clustering: 0``), with macro
clusters of one sink. The top's tree then took the partitions' cluster
settings. The second run built a tree whose flops arrived between 518 and
1,247 ps, balanced by the builder to the latest flop inside each partition.
Its worst paths showed three faults of the setup:

.. code-block:: text

   Startpoint: eng3_in_valid (input port clocked by clk)
   Endpoint: u_slice3 (rising edge-triggered flip-flop clocked by clk)
                     1240.8 1240.8   clock network delay (propagated)
               426.1  141.3 1838.3 ^ u_slice3/eng_in_valid (wgr_slice)
                            -350.3   slack (VIOLATED)

   Startpoint: d2d_rx_valid (input port clocked by clk)
   Endpoint: u_d2d_adapter.u_rx_pin_gate.u_icg
                      848.3 1791.3   clock network delay (propagated)
                             -46.1   slack (VIOLATED)

- The engine pins of the top were spread evenly over each half edge, so the
  pins of the mirrored slices lay up to 208 um from their top pins. The top's
  engine pins now face their slice's pins (``flow/pins.py``).
- The top's flops arrived about 150 ps after the slices' mean flop arrival,
  from which the slices' port budgets count. Each partition's views now carry
  its mean flop arrival, and the top's tree script delays each partition pin
  by BUFx4 stages until the two means agree within one stage. In run 10 they
  agree within 18.5 ps.
- A clock gate enabled straight from the ``d2d_rx_valid`` port is clocked
  about 370 ps ahead of the mean arrival, which left the port's 472 ps budget
  no time at the gate. The adapter's pin stage now captures on every edge and
  is read only behind ``rx_pin_valid``.

The first detailed route took 34 minutes for its first pass and ended it with
4,575 violations, most on M2. The die-to-die adapter had been packed to about
70% of three 20 um bins beside the crossbar's port 4 at a placement density of
0.60. The density is now 0.35, and the densest bin holds 41%. The route was
stopped in its second pass to free memory for the slice. Scan data between
partitions and the core scan outputs were also timed at 943 ps in every mode,
which the SDC now times over the 10 ns shift period outside shift mode, with
the proof written beside the exception.

3 First pass
============

Run 10 went twice through the back end. The first pass reached GDS with no
router violation (setup -27.0 ps at SS, hold -44.8 ps at FF) and was signed
off far enough to show three faults that the second pass mends:

.. code-block:: text

   structure   unread_input: 2 unread inputs not listed under [[allow]]: apb_paddr[0], apb_paddr[1]
   crossings   unlisted/func: 84 crossings with no [[crossing]] entry: apb_ack (clk) to u_apb_frontend.u_ack_sync.meta (pclk), ...
   electrical  slew/func/SS: 13 pins over; worst u_slice0/slice_id[1] 1.035 ns (at most 0.32)

Synthesis had left one tie cell of each kind for the whole top, and those two
nets ran to every partition's ``slice_id`` and strap pins. The top's clock
tree stage now splits them (``repair_tie_fanout``, 4 high and 7 low tie cells
in the second pass). The APB handshake's synchronisers, resets and held data
are listed as crossings, and the byte-offset address bits as unread. The
first pass also failed ``clocks`` on the port skew of two pressure registers
(75 ps against 47) and on the clock-pin slew of 25 flops (101 ps at TT
against 60); these were not changed. Its scan shift through all nine
assembled chains passed (Icarus, 34 minutes).

4 Figures
=========

The slacks after each stage of the second pass are listed below, in ps at SS
unless noted.

==============  =======  ========  =========  ======================================
Stage           WNS      TNS       Hold WNS   Notes
==============  =======  ========  =========  ======================================
Placement       1.3      0.0       -58.0      9,797 cells of the top's own
Clock tree      -12.0    -23.4     -37.3      2,968 hold buffers, pins within 18.5 ps
Global route    -31.5    -158.3    -46.0      overflow 0
Detailed route  -29.6    -108.9    -42.9 FF   0 violations in 5 passes, 42 min
Final           -29.6    -108.9    -20.1      14,427 cells, FF hold -42.9
==============  =======  ========  =========  ======================================

5 Sign-off
==========

The whole sign-off command ran on the second pass
(``signoff run signoff/wgr_top.toml -j 6``, 65 minutes, most of it DRC in
282 windows). It ended ``SIGNOFF FAIL wgr_top (not signed off): 24 passed;
failed: ir, slack, clocks, electrical, record; open: levels``. Equivalence,
structure, crossings, parasitics, corners, grid, placement, exceptions,
bench, coverage, mutants, constraints, SDC, macros, power, gate simulation,
routing, RTL, DRC and LVS pass, and levels is open on the slice's own
pending items. The record had no row for the top. The failing items, as the
command printed them:

.. code-block:: text

   electrical  slew/func/SS: 4 pins over; worst u_pressure.occupancy_q[65]$_DFF_P_/D 0.3727 ns (at most 0.32)
   slack       setup/func/SS: -0.030238 ns, eng2_out_ready to u_slice2/eng_out_ready; 8 of 8733 endpoints miss
   slack       hold/func/FF: -0.040317 ns, eng3_out_ready to u_slice3/eng_out_ready; 128 of 8684 endpoints miss
   clocks      port_skew/func/SS/clk: 0.075513 ns (at most 0.04715), u_pressure.occupancy_q[0]$_DFF_P_/CLK
   clocks      slew/func/TT: 94.792 ps (at most 60), u_d2d_adapter.rx_credit_stage$_SDFF_PN0_/CLK; 25 of 3206 pins over
   ir          drop/VDD: 7.5137 % (at most 2.5), 52.6 mV at u_slice1 (324.552, 253.637)
   ir          drop/VSS: 8.3426 % (at most 2.5), 58.4 mV at u_slice3 (324.552, 59.947)

The supplies were fed at the bumps (``signoff/wgr_top_power.toml``), each
rail on a 50 um grid with five points under each 16 um pad.

6 Flat timing
=============

``make flat-timing`` linked the top's, the slice's and the crossbar's final
netlists from their sign-off runs with their extracted SPEF, the slice once
for each of its four placements, and timed func and shift at SS and FF:

.. code-block:: text

   mode   corner     setup      hold  runtime
   func   SS         -39.8     -47.3    305 s
   shift  SS         596.5     -47.3    294 s
   func   FF         196.4     -43.7    312 s
   shift  FF         784.4     -43.7    309 s

The worst slack at the slice ports of each placement, over both modes and
corners, is listed below against budget version 1, in ps.

==========  ========================  ======  =======  ======  =====  =======
Instance    Budget                    Value   Setup    Hold    Ports  Not met
==========  ========================  ======  =======  ======  =====  =======
u_slice0    ``slice_control_delay``   472     119.5    -27.3   20     2
u_slice0    ``slice_crossbar_delay``  613     171.8    48.8    8      0
u_slice0    ``slice_engine_delay``    454     -11.5    -26.3   6      2
u_slice1    ``slice_control_delay``   472     -33.9    -11.7   20     2
u_slice1    ``slice_crossbar_delay``  613     130.0    19.3    8      0
u_slice1    ``slice_engine_delay``    454     -4.5     -40.4   6      2
u_slice2    ``slice_control_delay``   472     99.8     -36.3   20     3
u_slice2    ``slice_crossbar_delay``  613     177.4    49.0    8      0
u_slice2    ``slice_engine_delay``    454     -39.8    -13.8   6      2
u_slice3    ``slice_control_delay``   472     -22.1    30.9    20     1
u_slice3    ``slice_crossbar_delay``  613     88.8     21.0    8      0
u_slice3    ``slice_engine_delay``    454     7.6      -47.3   6      2
==========  ========================  ======  =======  ======  =====  =======

Hold inside each slice reads 18.2 ps at SS flat against 0.6 ps alone, and
-0.2 ps at FF against -0.6 ps alone; the crossbar's reads 4.8 ps at FF flat
against 6.4 ps alone.

7 Diagnosis
===========

Every slack miss lies at a slice port, on both sides of the same window.
The top's tree reaches the flops about 1.1 ns after the clock pin, because
each partition pin is driven about 690 ps after the root and the partition's
own tree adds about 420 ps. The port budgets count from the mean arrival,
which is not derated, while the capture clock is, so the 5% derate adds
about 55 ps to both edges of each port's window at the top, against about
21 ps inside the slice alone. Moving budget version 1 cannot close a window
that misses on both sides. A registered ``eng_out_ready`` inside the slice,
or a shorter trunk to the partition pins, can.

The drop sits over the slices. The partitions are fed from M8 through M7
straps of 0.544 um at a 21.6 um pitch, so by estimate each M7 strap over a
slice carries about 5 mA over about 12 um of strap, some 45 mV. The M7
layer is almost free of signals (225 um of wire in the first development
route), so wider and denser M7 straps are the next grid. This estimate was
not tested by a run.

8 Open
======

The top's grid, the engine-port window, the two pressure registers' skew,
the adapter's clock slew and four slew pins are open, each in
``signoff/pending``. The scan shift through the second pass's assembled
chains passed in Icarus (``make scan-shift-top``, nine chains, 4,597 shift
cycles, 36 minutes).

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

3 Figures
=========

The slacks after each stage of run 10 are listed below, in ps at SS.

==============  =======  ========  ========  ====================================
Stage           WNS      TNS       Hold WNS  Notes
==============  =======  ========  ========  ====================================
Placement       1.3      0.0       -58.0     9,797 cells of the top's own
Clock tree      -12.0    -23.4     -37.3     2,968 hold buffers
Global route    -31.5    -126.3    -46.7     overflow 0, 824 hold buffers
==============  =======  ========  ========  ====================================

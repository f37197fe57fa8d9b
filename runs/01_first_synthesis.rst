==========================================
Run 01: first synthesis and the size plan
==========================================

1 Run
=====

Each level was synthesized from the full RTL with the project's flow
(``make synth-wgr_slice``, ``synth-wgr_xbar``, ``synth-wgr_top``; Yosys with
``read_slang``, SS Liberty, RVT and LVT). The crossbar buffer depth was 5.
The counts below are Yosys's own ``stat`` lines from ``1_synth_stat.txt``.

.. code-block:: text

   wgr_slice    23854   4100.8 cells
   wgr_xbar     10823 1.99E+03 cells
   wgr_top       6233 1.25E+03 cells

2 Diagnosis
===========

The slice is 33% above its 18,000-cell estimate, and the in-flight counter
array alone is about 10,700 cells (unit synthesis with the same libraries),
as the size plan expected. The crossbar is 55% below its 24,000-cell estimate,
because its five 5-entry buffers and output registers are plain clock-gated
flops with one-hot selects. The top's own logic is 6,233 cells against 9,000.

The router totals 4 x 23,854 + 10,823 + 6,233 = 112,472 cells at depth 5. A
depth of 6 adds about 2,300 crossbar cells (one entry of 133 bits per input
and wider age matrices) and moves the total further from 105,000.

3 Decision
==========

The crossbar depth stays at 5, the nearer total. The planned sizes and the
outlines in the specification are corrected from the measured areas: the
flow derives each partition's outline from its synthesized area after the
scan swap, with the SRAMs, at 54% (slice, 2:1) and 52% (crossbar, square). Every level stays well inside
its locked ``cells`` ceiling (36,000, 48,000 and 18,000).

=============  ==========  ============  ==========
Level          Estimate    Synthesized   Change
=============  ==========  ============  ==========
``wgr_slice``  18,000      23,854        +33%
``wgr_xbar``   24,000      10,823        -55%
``wgr_top``    9,000       6,233         -31%
Router         105,000     112,472       +7%
=============  ==========  ============  ==========

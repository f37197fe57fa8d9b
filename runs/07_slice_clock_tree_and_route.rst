===================================================
Run 07: slice clock tree and global route
===================================================

1 Run
=====

The slice ran the back-end stages from its placed database of run 04
(``make route-wgr_slice``, 4 threads): clock tree with two-corner repair and
global route on M2 to M6. Detailed routing was started and had not finished
when this record was written. The global router's report and the worst
paths after it:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              241095        107296           44.50%             0 /  0 /  0
   M3              461151        229254           49.71%             0 /  0 /  0
   M4              389447        126194           32.40%             0 /  0 /  0
   M5              439113        108616           24.74%             0 /  0 /  0
   M6              406998         92454           22.72%             0 /  0 /  0

   Startpoint: eng_out_ready (input port clocked by clk)
   Endpoint: u_delivery.delivery_empty$_SDFF_PN1_
                                -38.8   slack (VIOLATED)
   Startpoint: xb_rx_flit[118] (input port clocked by clk)
   Endpoint: u_delivery.capture_flit[118]$_DFF_P_
                                -20.3   slack (VIOLATED)

The detailed router's first pass ended with 17,692 violations.

2 Figures
=========

The slacks after each stage are listed below, in ps.

==============  ======  =======  =========  =========  ========
Stage           WNS     TNS      Hold WNS   Hold TNS   Overflow
==============  ======  =======  =========  =========  ========
Placement       -18.8   -18.8    0.1        -          -
Clock tree      -64.1   -264.8   -12.5      -590.0     -
Global route    -38.8   -93.2    -20.3      -1525.3    0
==============  ======  =======  =========  =========  ========

3 Diagnosis
===========

Setup is limited by the same path as at placement: ``eng_out_ready`` reaches
the delivery FIFO's empty flag through about ten levels of logic after its
454 ps input budget. A registered ready in front of the FIFO's pop is the RTL
change that removes it. Hold misses sit on the ``xb_rx_flit`` inputs, whose
minimum input delay of 0 ps meets a capture register right behind the pin;
they need hold buffers at the pins, and the repair after global route left
1,525 ps of hold TNS. Routing demand is below 50% on every layer, so the placement does
not limit routing.

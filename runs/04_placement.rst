=========================================
Run 04: every level through placement
=========================================

1 Run
=====

Each level ran the project's flow from synthesis through timing-driven
global placement, chain stitching, repair and detailed placement
(``make place-wgr_slice``, ``place-wgr_xbar``, ``place-wgr_top``, 4 threads
each). Timing is at SS with 5% OCV, 30 ps setup uncertainty and ideal clocks;
the top reads the partitions as abstract views written from their placed
databases, so its figures are estimates until the partitions are routed. The
summary lines are from ``reports/4_summary.txt`` of each level.

.. code-block:: text

   wgr_slice  cells 29330  utilization_pct 56.8  setup_wns_ps -18.8  setup_tns_ps -18.8  hold_wns_ps 0.1
   wgr_xbar   cells 13277  utilization_pct 56.3  setup_wns_ps  19.2  setup_tns_ps   0.0  hold_wns_ps 3.6
   wgr_top    cells  9421  utilization_pct 66.5  setup_wns_ps -14.3  setup_tns_ps -29.1  hold_wns_ps 5.7

The slice's worst path, from ``reports/4_setup.rpt``:

.. code-block:: text

   Startpoint: eng_out_ready (input port clocked by clk)
   Endpoint: u_delivery.delivery_empty$_SDFF_PN1_
                                889.4   data arrival time
                                870.6   data required time
                                -18.8   slack (VIOLATED)

2 Diagnosis
===========

Every level is within the 5% bar (WNS no worse than -47 ps). The slice's only
failing endpoint is the delivery FIFO's empty flag, reached from
``eng_out_ready`` through about ten levels of logic after the 454 ps input
budget (the top's 424 ps plus its buffer and wire). The top's worst path is a
scan output. The slice grew from 23,854 synthesized cells to 29,330 placed cells. The
placed count includes the buffers and resized cells that placement repair
adds; its breakdown by cause was not measured.

3 Next
======

The ``eng_out_ready`` path is the first RTL change to weigh if it survives the
clock tree and routing: a registered ready in front of the delivery FIFO's pop
removes the input-to-flag chain. Placed cell counts are 4 x 29,330 + 13,277 +
9,421 = 139,018 against the 105,000 estimate.

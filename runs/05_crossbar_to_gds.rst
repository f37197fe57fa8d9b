=====================================
Run 05: crossbar from placement to GDS
=====================================

1 Run
=====

The crossbar ran the back-end stages from its placed database
(``make gds-wgr_xbar``, 4 threads): clock tree with setup and hold repair
against propagated clocks at SS and FF, global route on M2 to M6 with antenna
repair, detailed route, and the final database, GDS and views. Timing is the
flow's own, from its extracted parasitics, at SS with 5% OCV. The global
router's congestion report:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2               69852         41466           59.36%             0 /  0 /  0
   M3              151427         97475           64.37%             0 /  0 /  0
   M4              127163         62564           49.20%             0 /  0 /  0
   M5              122168         44544           36.46%             0 /  0 /  0
   M6               93596          6021            6.43%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 181293 um

The detailed router ended with no violation, after 70 minutes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 04:13:35, elapsed time = 01:07:06

2 Figures
=========

The setup and hold slacks after each stage are listed below, in ps.

==============  ======  ======  =========  ========  =====
Stage           WNS     TNS     Hold WNS   Overflow  DRC
==============  ======  ======  =========  ========  =====
Placement       19.2    0.0     3.6        -         -
Clock tree      18.3    0.0     3.0        -         -
Global route    6.3     0.0     1.3        0         -
Final           16.1    0.0     1.2 (FF)   0         0
==============  ======  ======  =========  ========  =====

The worst setup path runs from ``p3_in_valid`` (380 ps budget) into an input
buffer's request register. The final netlist has 16,129 cells, 0% SLVT.

3 Note
======

Detailed routing took 67 of the run's minutes at 4 threads, with global-route
usage at most 64% (M3). This is the first routed database from which the
sign-off command can judge a level; its verdict is in the pending list.

======================================
Run 06: first sign-off of the crossbar
======================================

1 Run
=====

The sign-off command ran every check on the routed crossbar of run 05
(``signoff run signoff/wgr_xbar.toml -j 8``). Its verdict was SIGNOFF FAIL.
The failing items, as the command printed them:

.. code-block:: text

   mutants    all | 83.333 % (at least 85), 25 of 30 caught
   equiv      registers | 4241 of 4241 registers' next states differ from the synthesised netlist
   rtl        registers | 4241 of 4251 registers' next states differ from the RTL
   structure  unread_input | 1 unread inputs not listed under [[allow]] what = "unread_input": scan_mode
   slack      hold/func/FF | -0.000731 ns (at least 0), p1_in_flit[0] to g_input[1].u_input.entry_flit[128]$_DFF_P_/D
   record     run | runs/signoff.csv has no row for wgr_xbar

Every other check passed, among them gatesim, crossings, placement, grid,
routing, power, ir, drc, lvs, corners, clocks, electrical, sdc, constrained
and exceptions, and setup in both modes at both corners.

2 Diagnosis and fixes
=====================

The equivalence and RTL checks compared the scan-stitched netlist with scan
enabled, because the configuration did not state the scan insertion. With an
``[[inserted]]`` entry (scan_en and scan_mode held at 0, scan ports added) and
``scan_mode`` listed as an unread input with its reason, the three checks
were run again (``--only equiv,rtl,structure``):

.. code-block:: text

   PASS  structure    7 of 7 items passed, 12 s
   PASS  equiv        5 of 5 items passed, 18 s
   PASS  rtl          5 of 5 items passed, 24 s

The crossbar's own mutant draw left survivors in the input buffers' age
order and in the output arbiters' pointer advance. A contention run
(``+test=hotspot``: round-robin shares, age order for every input and output,
varied flit bits) raised the draw to 26 of 30 and 17 of 20
(``--only bench,mutants``). The seven survivors left sit on paths from a
slice's input to its own output and from port 4 to port 4, which the routing
rule never uses, so the top's ports cannot reach them. The hold miss is one endpoint by 0.7 ps at FF and is left
for a hold ECO on the routed database.

==============  =======================  =======================
Check           Before                   After
==============  =======================  =======================
equiv           FAIL, 4241 registers     PASS
rtl             FAIL, 4241 registers     PASS
structure       FAIL, scan_mode unread   PASS
mutants         25 of 30                 26 of 30 (bar 26)
slack (hold)    -0.7 ps, 1 endpoint      open
==============  =======================  =======================

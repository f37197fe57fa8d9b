==============================================
Run 09: slice with enable flops, to sign-off
==============================================

1 Run
=====

The slice's 512 small clock gates (one for each in-flight counter, one for
each of bank 0's peer entries) were replaced by enable flops on the free
clock, and the slice ran again from synthesis to hand-off views
(``make handoff-wgr_slice``, 4 threads, detailed route on 8). Its outline was
held at that of run 08 (``FLOORPLAN_HEIGHT``), on which the top's floorplan
is built, and the clock tree was built with the stock insertion delay, since
the settings that served the small gates (no padding, no tree behind gates of
up to 12 flops) no longer apply. The whole sign-off command ran afterwards
(``signoff run signoff/wgr_slice.toml -j 4``).

The first clock tree of this run still had the old settings and was stopped
after it reported hold -176.2 ps with 309 ps of skew between the head-buffer
flops and the in-flight counters. The first detailed route was killed by the
kernel's out-of-memory handler when a development route of the top ran beside
it (15 GB each). Both were run again and are not counted below.

2 Figures
=========

The slacks after each stage are listed below, in ps at SS unless noted.

==============  =======  =======  ========  ==============================
Stage           WNS      TNS      Hold WNS  Notes
==============  =======  =======  ========  ==============================
Synthesis       -        -        -         27,421 cells (23,849 in run 08)
Placement       -0.7     -0.7     0.4       32,591 cells, 58.0% utilization
Clock tree      -14.2    -14.2    1.6       1,459 hold buffers (7,742)
Global route    -28.0    -31.5    2.1       overflow 0, 173 hold buffers
Detailed route  -14.7    -51.3    -1.9      0 violations in 6 passes, 50 min
Final           -14.7    -51.3    -1.9      36,468 cells (39,668), FF hold -0.2
Sign-off        -12.1    -44.6    -0.6 FF   see below
==============  =======  =======  ========  ==============================

The router's violations fell 18,688, 4,462, 4,036, 175, 1 and 0 over its
passes. Sign-off's failing items, as the command printed them:

.. code-block:: text

   slack       setup/func/SS -0.01208 ns, read_node[0]$_DFF_P_/QN to cfg_rsp_rdata[6]$_DFFE_PP_/D; 7 of 14811 endpoints miss
   slack       hold/func/FF -0.000647 ns, xb_rx_flit[55] to u_delivery.capture_flit[55]$_DFF_P_/D; 2 of 14811 endpoints miss
   clocks      slew/func/TT 151.65 ps (at most 60), g_bank[0].u_bank.g_head[1].entry_flit[20]$_DFF_P_/CLK; 149 of 7094 pins over
   electrical  slew/func/SS 7 pins over; worst _33289_/B2 0.3252 ns (at most 0.32)
   ir          drop/VSS 0.83957 % (at most 0.5), 5.88 mV at clkbuf_1_0__f_clk (120.798, 80.46)

Port skew, which failed at 145 ps in run 08, passes, and so do the slice's
own mutants after the boundary run was added to the bench (27 of 30 and 18
of 20).

3 Diagnosis
===========

The enable flops removed the cause found in run 08. The tree has one arrival
group, hold buffers fell by four fifths, and setup moved from -44.6 to
-12.1 ps. What remains is small and local. The worst setup path reads the
in-flight count for the configuration response, and the worst hold path is a
crossbar flit input. The clock slew misses are all behind the bank head
buffers' clock gates, where an ICGx1 drives a tree of about 130 flops, and
the seven slew pins are on long nets of the in-flight array. Each of these
is a repair on the routed database.

The VSS drop sits at the same place as in run 08 (x = 120.8 um), now at a
clock buffer, although the hold buffers that crowded that spot are gone. The
spot is in the 10 um channel between bank 2 (ending at 118.24 um) and bank 3
(starting at 128.24 um). The M5 straps of the 5.4 um pitch cross that channel
at 120.12 um (VSS), 120.31 um (VDD), 125.52 um (VSS) and 125.71 um (VDD).
The first VSS strap lies inside bank 2's 2 um halo, where the grid takes no
via down to the rails, while the first VDD strap lies just outside it, so the
channel's west cells would reach VSS over about 5 um of M1 and M2 rail and
VDD over less than one. That would explain VSS dropping 0.84% where VDD
drops 0.45%. This was read from the grid's shapes and not tested by a run.
The fix is in the grid: straps placed clear of the halos, or a finer M5
pitch in the channel.

4 Open
======

A scripted repair on the routed slice (slew, setup and hold, then the clock
gates of the head buffers resized) and the channel's grid are the next work.
They were not run here, because the top was built on this slice's views and
a new slice would have sent the top back to its floorplan.

===========================================
Run 08: both partitions routed and signed
===========================================

1 Run
=====

Both partitions ran from placement to GDS (``make gds-wgr_xbar`` and
``gds-wgr_slice``, 4 threads) and then the whole sign-off command. The
crossbar's hold margin at global route was raised to 10 ps after run 06. The
slice's final, GDS and view steps were run by hand after comment-only edits
of the clock tree and global route scripts changed their stamps, so
``make final-wgr_slice`` redoes the slice from the clock tree. Failing items
as the command printed them:

.. code-block:: text

   wgr_xbar   slack   nothing fails under the pending row wgr_xbar:slack:hold/func/FF: remove the row
   wgr_xbar   record  runs/signoff.csv has no row for wgr_xbar
   wgr_slice  slack   setup/func/SS -0.044552 ns, eng_out_ready to u_delivery.delivery_empty$_SDFF_PN1_/D; 98 of ...
   wgr_slice  slack   hold/func/SS -0.015435 ns, u_inflight.count[860]$_DFF_P_/QN to u_inflight.count[81]$_DFF_P
   wgr_slice  clocks  port_skew/func/SS/clk 0.14536 ns (at most 0.04715); slew/func/TT 193.1 ps (at most 60)
   wgr_slice  electrical  slew/func/SS 22 pins over; worst 0.3532 ns (at most 0.32)
   wgr_slice  ir      drop/VSS 0.833 % (at most 0.5), 5.83 mV at (120.798, 74.52)
   wgr_slice  mutants all 80 % (at least 85), 24 of 30 caught

2 Figures
=========

The stage figures are listed below. WNS and TNS are setup slack, hold the
worst of both corners, in ps.

==========  ================  =======================  =======================
Level       Stage             WNS / TNS / hold         Notes
==========  ================  =======================  =======================
wgr_xbar    detailed route    14.4 / 0 / 6.4           0 DRC, 63 minutes
wgr_xbar    sign-off          18.4 / 0 / 6.4           only ``record`` open
wgr_slice   clock tree        -64.1 / -265 / -12.5     7,742 hold buffers
wgr_slice   detailed route    -31.7 / -262 / -15.4     0 DRC, 94 minutes
wgr_slice   sign-off          -44.6 / -953 / -15.4     22 checks pass
==========  ================  =======================  =======================

3 Diagnosis
===========

The slice has 541 clock gates, and 512 of them gate 2 to 9 flops each (the
per-node gates of the in-flight counters and the per-entry gates of bank 0's
peer array). The tree builder puts the gates on a separate tree and pads the
ungated flops, which left three clock-arrival groups about 150 ps apart. That
explains the port skew, the clock-pin slew (an ICGx1 driving up to 12 flops
unbuffered), most of the hold buffers, and the setup miss, whose capture
register is clocked 145 ps before the mean arrival the budgets count from.
The crossbar, with 30 gates of about 130 flops each, passes every clock check.
The next fix is in the RTL: plain enable flops in place of the small gate
groups, then chains ordered within each gate's group, a slew repair after
detailed routing, and a look at the slice's VSS grid.

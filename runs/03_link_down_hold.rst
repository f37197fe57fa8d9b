=================================================
Run 03: D2D link-down hold time
=================================================

1 Run
=====

The credit and link message model (configuration ``credit_link_drain_only``)
and the D2D adapter's unit bench (two adapters facing each other through a
2-cycle PHY) ran the link rule with ``d2d_link_up`` held low for 4 cycles
after a drop. The model's own lines:

.. code-block:: text

   Assertion failed: credit_link_drain_only.m:567.9-62: link drop answers an answering drop
   5891 states, 18682 rules fired in 0s.

2 Diagnosis
===========

A die that leaves a short core reset still sees the other die's old
``d2d_peer_up``, loads its credits and counts credits sent before the drop.
The two dies then drop each other in turn, and the link never settles. The
bench showed the same endless cycling with resets of 1 to 5 cycles. With the
plan's first rule, which loads 16 credits at link-up whatever the receiver
holds, the model overruns the receive FIFO (``credit_link_plan``: transmit
credits exceed the receive FIFO).

3 Fix and result
================

``d2d_link_up`` stays low for 2(L + 2) = 8 cycles after a drop, longer than
the link-state round trip, and until the receive FIFO is empty with no credit
pending. The model then finds no error in 2,442,371 states, and the bench
links up exactly once per die after local resets of 3 to 200 cycles.

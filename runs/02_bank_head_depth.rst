======================================================
Run 02: egress bank head depth after a stall
======================================================

1 Run
=====

The bank pipeline model (``make model``, configuration
``bank_pipeline_head_two``) and the bank's unit simulation ran the rule set of
the specification with a 2-entry head buffer. The SRAM read and
``push_ready`` are decided from registered state, so that the ingress commit
is not chained behind the scheduler. The model's own lines:

.. code-block:: text

   Assertion failed: bank_pipeline_head_two.m:251.7-85: bank misses a cycle after the stall ends
   237249 states, 2189760 rules fired in 12s.

2 Diagnosis
===========

With two head entries and a registered read decision, a read can only be
issued when one entry is free counting the read in flight. After any stall
that leaves records in the SRAM, the bank pops two flits in every three
cycles for as long as ingress keeps pushing. The unit simulation measured the
same two-thirds rate. The original bypass rule of the plan (configuration
``bank_pipeline_plan``) instead drops to half rate after a stall, and dropping
the read-in-flight condition (``bank_pipeline_same_edge``) loses a record.

3 Fix and result
================

``HEAD_DEPTH`` is 3 and an arriving record lands behind a returning read in
the same edge. The model then finds no error, and the unit simulation shows
no bubble after stalls of 1 to 300 cycles.

==============================  ======================  =========================
Configuration                   Result before           Result after
==============================  ======================  =========================
Head depth 2, registered read   two flits in 3 cycles   (replaced)
Head depth 3, land behind read  (new)                   no error, 300,827 states
==============================  ======================  =========================

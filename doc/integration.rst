=================================
Crawfish-WGR Integration Notes
=================================

Crawfish-WGR is delivered as one hard block, ``wgr_top``, that routes
work-graph records between the four shader engines of a compute die and the
die-to-die (D2D) PHY. Each die of the GPU carries one instance. The block's
behaviour is given in Crawfish-WGR Specification and its ports and registers
in Crawfish-WGR Interface. These notes give what chip integration must supply
and what it can rely on.


1 Hand-off views
================

The Makefile builds the views below from the repository.

==========  ===============================================================
View        Content
==========  ===============================================================
GDS         Layout of ``wgr_top`` with its partitions
LEF         Abstract with pins, obstructions and the M8 and M9 power grid
Liberty     Timing model at the sign-off corners
Netlist     Gate-level Verilog after the last ECO
SPEF        Extracted parasitics
SDC         Constraints of the ``func`` and ``shift`` modes
==========  ===============================================================

The GDS refers to the ASAP7 macros ``fakeram_256x128`` and
``fakeram7_256x32``, whose layouts come from the ASAP7 platform. Behavioural
simulation needs a memory model that replaces the stored word on a write. The
behavioural model supplied with the platform ORs the write data into the
stored word, and the design does not rely on that.

The pins are placed on the die edges as given in section 14.1 of the
Specification. Engine ports 0 and 1 are on the north edge, 2 and 3 on the
south edge, the D2D port on the east edge, and APB, scan, clocks and resets on
the west edge.


2 Clocks
========

The block needs the two clocks of section 8.1 of the Specification. ``clk``
and ``pclk`` are independent and can have any phase relation. Both must run
while their resets are asserted, because every reset is synchronous inside the
block. In ``shift`` the tester drives both clocks at the shift period, and no
chain mixes them. The block's constraints already include the clock
uncertainty of that section, and its budgets count from the mean clock arrival
at the partition clock pins.


3 Resets
========

``rst_n`` resets the core domain and ``presetn`` the APB domain. Both may be
asserted asynchronously and must meet the durations below.

=============  ==========================================  ==================================
Reset          Minimum assertion                           Condition
=============  ==========================================  ==================================
``rst_n``      3 cycles of ``clk``                         ``clk`` running
``presetn``    3 cycles of ``pclk``                        ``pclk`` running
=============  ==========================================  ==================================

Both resets are applied at power-up, in any order. Each can later be applied
alone. A core reset alone loses the records inside the router, returns every
register to its reset value and drops the D2D link, which the other die
notices. An APB reset alone leaves traffic and registers untouched. The
details are in section 9 of the Specification.

After a core reset, software must wait for the node map clear, write the
configuration and set the routing enable again (Specification, section 11.1).

An engine that is reset while the router runs must keep its
``engN_in_valid`` and ``engN_out_ready`` low for the time of its reset, so
that no record is handed over to logic in reset.


4 Strap
=======

The engine index of each slice (``slice_id``) is tied inside ``wgr_top``, so
the block has no strap pins. Both dies use the same block. The node map marks a
home on the other die by HOME[2], which is relative to the die, so no die
identity is needed.


5 D2D PHY
=========

The D2D port assumes a PHY with the properties below.

- The PHY adds L = 2 cycles in each direction, counted as in section 6.3 of
  the Specification.
- Flit, dest, valid, credit and ``d2d_link_up`` travel with the same latency
  in each direction, so that the link state stays aligned with the records
  and credits.
- Every signal arrives synchronous to the receiving die's ``clk``. The PHY
  neither drops nor duplicates a record or a credit while both dies' link
  signals are high.
- ``d2d_peer_up`` must be low while the PHY itself is not ready. The PHY can
  gate the other die's ``d2d_link_up`` with its own ready signal.
- The other die runs this block or follows the same link rules
  (Specification, section 10).

A slower PHY is served by the receive FIFO depth ``D2D_RX_DEPTH``, the
D2D_CREDITS register of the other die and the D2D adapter parameter
``PHY_CYCLES``, which must all follow L. The table below gives their values for
L from 2 to 6, with the minimum low time of ``d2d_link_up`` that
``PHY_CYCLES`` sets.

===  ==================  ==================  ================  ==========================
L    ``D2D_RX_DEPTH``    D2D_CREDITS         ``PHY_CYCLES``    ``d2d_link_up`` low time
===  ==================  ==================  ================  ==========================
2    16                  16                  2                 8 cycles
3    18                  18                  3                 10 cycles
4    20                  20                  4                 12 cycles
5    22                  22                  5                 14 cycles
6    24                  24                  6                 16 cycles
===  ==================  ==================  ================  ==========================

The receive FIFO depth follows the loop of 12 + 2L cycles, D2D_CREDITS on
the other die equals that depth, and the low time covers the round trip of the
link state (Specification, sections 6.3 and 10.1). D2D_CREDITS has five bits,
so the scheme serves L up to 9.
A slower PHY with the 16-entry FIFO leaves port 4 below full rate.


6 Engine links
==============

Each engine link uses the valid and ready handshake of section 2.1 of
Crawfish-WGR Interface, with the port budgets of section 13.1 of the
Specification. An engine must accept every record delivered to it whatever the
state of its own ingress. If an engine makes ``engN_out_ready`` wait for
``engN_in_ready``, the router can stop.


7 APB
=====

The APB slave has a 16-bit byte address and takes 32-bit accesses without
protection or write strobes. It sits on ``pclk`` and inserts wait states for
every access that reaches the core domain. Accesses end with ``apb_pslverr``
while the core domain is in reset, so a driver reads STATUS until it completes
without error before it configures the router.


8 Scan
======

The block has 9 scan chains. Chains 0 to 7 run on ``clk`` and chain 8 on
``pclk``. ``scan_en`` selects shift and also enables every clock gate, so every
gated clock runs during shift. ``scan_mode`` is held at 1 throughout test. Both
must be 0 in functional operation. The
flops of the synchronizers are not on a chain. The modes are defined in
section 12 of the Specification.


9 Power
=======

The block has one supply pair, VDD and VSS. Its grid ends on M8 and M9, which
carry power only and are fed from bumps (Specification, section 14.5). The block uses 3% of
static IR drop on each rail inside its boundary, shared out between its top
and its partitions as given in section 15.1 of the Specification. The IR
analysis takes the SRAM power figures of section 15.2 of the Specification.


10 Estimates
============

The figures below are estimates and are marked so wherever they are reported.

- Timing of every path to or from an SRAM, because the SRAM Liberty models
  are typical-only and are used unchanged at SS and FF.
- Static IR drop, because the SRAM power is a fixed figure per macro and the
  SRAM views are abstract.
- The cell counts and outlines of the size plan until the first synthesis
  fills the table of section 14.6 of the Specification.

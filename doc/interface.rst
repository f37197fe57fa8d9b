=========================
Crawfish-WGR Interface
=========================

Crawfish-WGR is seen from outside as four engine links, one die-to-die (D2D)
link, an APB slave, two clocks with their resets, and scan. Inside, four engine
slices and a crossbar are connected by the top. This document gives every port
of the three levels, the timing of each handshake, the registers, and the
outcome wherever two requests can meet on one resource. Behaviour, sizes and
their derivation are given in Crawfish-WGR Specification, which is cited below
as the Specification.

Signals are active high except ``rst_n`` and ``presetn``. Buses are numbered
from bit 0. A reset value is the value that an output holds from the third
clock edge at which its level's reset is sampled low. Outputs marked
undefined carry a meaningful value only while the matching valid is high.
Inputs have no reset value.


1 Top ports
===========

1.1 Clocks and resets
---------------------

The clock and reset pins of ``wgr_top`` are listed below.

===========  ====  =====  ==========  ===================================================
Port         Dir   Width  Clock       Meaning
===========  ====  =====  ==========  ===================================================
``clk``      in    1                  Core clock
``rst_n``    in    1      none        Core reset, asserted low, asynchronous at the pin
``pclk``     in    1                  APB clock, asynchronous to ``clk``
``presetn``  in    1      none        APB reset, asserted low, asynchronous at the pin
===========  ====  =====  ==========  ===================================================

1.2 Engine links
----------------

Each engine ``N`` (0 to 3) has one link into the router and one out of it. The
ports are listed below.

=====================  ====  =====  =====  ==========  ==============================================
Port                   Dir   Width  Clock  Reset       Meaning
=====================  ====  =====  =====  ==========  ==============================================
``engN_in_valid``      in    1      clk                The engine offers a record
``engN_in_ready``      out   1      clk    0           The router accepts a record
``engN_in_flit``       in    128    clk                Record, with its node in bits [7:0]
``engN_out_valid``     out   1      clk    0           The router delivers a record
``engN_out_ready``     in    1      clk                The engine accepts a record
``engN_out_flit``      out   128    clk    undefined   Delivered record
=====================  ====  =====  =====  ==========  ==============================================

1.3 D2D link
------------

The D2D link connects to the PHY toward the other die. Its ports are listed
below.

=====================  ====  =====  =====  ==========  ==============================================
Port                   Dir   Width  Clock  Reset       Meaning
=====================  ====  =====  =====  ==========  ==============================================
``d2d_tx_valid``       out   1      clk    0           A record is sent to the other die
``d2d_tx_dest``        out   2      clk    undefined   Engine on the other die that receives it
``d2d_tx_flit``        out   128    clk    undefined   Record
``d2d_tx_credit``      in    1      clk                One transmit credit returned per cycle high
``d2d_rx_valid``       in    1      clk                A record arrives from the other die
``d2d_rx_dest``        in    2      clk                Engine on this die that receives it
``d2d_rx_flit``        in    128    clk                Record
``d2d_rx_credit``      out   1      clk    0           One receive FIFO entry freed per cycle high
``d2d_link_up``        out   1      clk    0           This die is ready for the link
``d2d_peer_up``        in    1      clk                The other die's ``d2d_link_up``
=====================  ====  =====  =====  ==========  ==============================================

1.4 APB
-------

The APB slave ports are listed below.

=================  ====  =====  =====  =====  =================================================
Port               Dir   Width  Clock  Reset  Meaning
=================  ====  =====  =====  =====  =================================================
``apb_psel``       in    1      pclk          Slave selected
``apb_penable``    in    1      pclk          Access phase
``apb_pwrite``     in    1      pclk          1 for a write, 0 for a read
``apb_paddr``      in    16     pclk          Byte address, bits [1:0] ignored
``apb_pwdata``     in    32     pclk          Write data
``apb_prdata``     out   32     pclk   0      Read data
``apb_pready``     out   1      pclk   0      The access ends in this cycle
``apb_pslverr``    out   1      pclk   0      The access ends with an error
=================  ====  =====  =====  =====  =================================================

1.5 Scan
--------

The scan ports are listed below. Their use is given in section 12 of the
Specification.

================  ====  =====  ============  ==============================================
Port              Dir   Width  Clock         Meaning
================  ====  =====  ============  ==============================================
``scan_en``       in    1      static        Shift enable and clock gate test enable
``scan_mode``     in    1      static        1 throughout test
``scan_in``       in    9      clk, pclk     Chain inputs, chain 8 on ``pclk``
``scan_out``      out   9      clk, pclk     Chain outputs, chain 8 on ``pclk``
================  ====  =====  ============  ==============================================


2 Handshake timing
==================

2.1 Engine links
----------------

The engine links use a valid and ready handshake. A record is transferred at
each rising edge of ``clk`` at which valid and ready are both high.

- ``engN_in_ready`` comes from a register and does not depend on
  ``engN_in_valid`` in the same cycle. The router can raise or lower it in any
  cycle. The router does not require an engine to keep offering a record that
  has not been transferred.
- ``engN_out_valid`` and ``engN_out_flit`` come from registers. Once
  ``engN_out_valid`` is high it stays high, and ``engN_out_flit`` stays
  unchanged, until the record is transferred. The only exception is a core
  reset, which lowers ``engN_out_valid`` without a transfer (Specification,
  section 9.1).
- ``engN_out_ready`` can change in any cycle.
- With ready held high the router accepts, and delivers, one record per cycle.

The example below shows a delivery that the engine holds off for one cycle.

=====  ==================  ==================  ==================  ============
Cycle  ``engN_out_valid``  ``engN_out_flit``   ``engN_out_ready``  Transfer
=====  ==================  ==================  ==================  ============
1      1                   A                   1                   A
2      1                   B                   0
3      1                   B                   1                   B
4      0                   undefined           1
=====  ==================  ==================  ==================  ============

2.2 Credit interfaces
---------------------

Records between the slices, the crossbar and the D2D link move against
credits. Each credit interface is listed below with the buffer that its
credits count and the credits that the sender holds after reset. ``pS``
stands for the crossbar port with the slice's index.

.. list-table::
   :header-rows: 1
   :widths: 26 30 26 18

   * - Flits
     - Credits
     - Buffer counted
     - Credits after reset
   * - Slice ``s`` ``xb_tx_*`` to crossbar ``pS_in_*``
     - ``pS_in_credit`` to ``xb_tx_credit``
     - Crossbar input buffer
     - ``XBAR_DEPTH``
   * - Crossbar ``pS_out_*`` to slice ``s`` ``xb_rx_*``
     - ``xb_rx_credit`` to ``pS_out_credit``
     - Slice delivery FIFO
     - ``DELIVERY_DEPTH``
   * - D2D receive FIFO to crossbar ``p4_in_*``
     - ``p4_in_credit``
     - Crossbar input buffer
     - ``XBAR_DEPTH``
   * - Crossbar ``p4_out_*`` through ``d2d_tx_*``
     - ``d2d_tx_credit`` to ``p4_out_credit``
     - Other die's receive FIFO
     - 0, then D2D_CREDITS at link-up
   * - ``d2d_rx_*`` into the receive FIFO
     - ``d2d_rx_credit``
     - This die's receive FIFO
     - Held by the other die

Every credit interface follows these rules.

- Valid is high for one cycle per flit, and the sideband and flit are valid
  in that cycle. Valid can be high in consecutive cycles.
- The receiver takes every flit. There is no ready signal.
- The sender sends a flit only against a credit that it holds. A flit sent
  without a credit is a protocol error, after which the receiver's behaviour
  is undefined. The testbench checks that it never happens.
- Each cycle in which a credit signal is high returns one credit. Credit
  signals can be high in consecutive cycles.
- A credit is returned when the flit leaves the buffer that the credit
  counts. The credit loops are derived in section 6 of the Specification.
- No credit is exchanged at the end of a reset, because both sides of every
  internal interface are reset together.

2.3 D2D link
------------

The D2D link carries records with the credit rules of section 2.2 and two
link state signals. The rules below are those seen at the pins. The link
state rules are given in section 10 of the Specification.

- ``d2d_link_up`` is a register output. ``d2d_peer_up`` is the other die's
  ``d2d_link_up`` after the PHY.
- A record at ``d2d_rx_*`` in cycle c is accepted when ``d2d_peer_up`` is
  high in cycle c and ``d2d_link_up`` is high in cycle c + 2. Any other
  arrival is discarded.
- ``d2d_tx_valid`` and ``d2d_rx_credit`` are high only in a cycle that
  follows a cycle in which ``d2d_link_up`` was high.
- Pulses on ``d2d_tx_credit`` have no effect while the link is not active.
- The PHY carries the flit, dest, valid, credit and link state signals with
  one latency L in each direction.

2.4 Configuration request and response
--------------------------------------

The top reaches a slice's node map and in-flight counters through the ``cfg_*``
ports, with one request at a time for each slice.

- ``cfg_req_valid`` is high for one cycle. ``cfg_req_write``,
  ``cfg_req_target``, ``cfg_req_node`` and ``cfg_req_wdata`` are valid in that
  cycle.
- ``cfg_rsp_valid`` is high for one cycle for every request, reads and writes
  alike, in a later cycle. For a read, ``cfg_rsp_rdata`` is valid in that
  cycle. For a write its value has no meaning.
- The latency is not fixed. A node map access waits while the node map clear
  is running.
- The top sends no new request to a slice before that slice's response to the
  previous one.
- Target 0 is the node map. Target 1 is the in-flight counter array, whose
  count is returned in bits [8:0]. A write to target 1 has no effect and is
  answered.

The example below shows a read of node 5 that is answered three cycles later.
The latency in the example is only an illustration.

=====  =================  =================  =================  =================  =================
Cycle  ``cfg_req_valid``  ``cfg_req_write``  ``cfg_req_node``   ``cfg_rsp_valid``  ``cfg_rsp_rdata``
=====  =================  =================  =================  =================  =================
1      1                  0                  5                  0
2      0                                                        0
3      0                                                        0
4      0                                                        1                  entry 5
=====  =================  =================  =================  =================  =================

``cfg_enable`` and ``cfg_threshold`` are register levels from the top and can
change in any cycle. ``cfg_clear_done`` and ``cfg_idle`` are register levels
from the slice.

2.5 Pressure broadcast
----------------------

Pressure moves without a handshake. Every pressure signal is a register output
that can change in every cycle, and its receiver samples it in every cycle.

- ``prs_occupancy`` holds bank ``b``'s occupancy in bits [9b+8:9b].
- ``prs_pressure`` holds destination ``d``'s pressure in bits [10d+9:10d],
  with destination 4 the D2D port.
- ``prs_d2d_up`` is high while the D2D link is active. It changes one cycle
  after ``p4_link_up``.

2.6 APB
-------

The APB slave follows the AMBA APB protocol with ``pready`` and ``pslverr``,
without protection or write strobes. Every access is 32 bits wide.

- The slave decodes the address in the setup phase (``apb_psel`` high,
  ``apb_penable`` low).
- An access to an unmapped address, a write to a read-only register, and an
  access while the core domain is not active end after one wait state, with
  ``apb_pready`` and ``apb_pslverr`` high in the second cycle of the access
  phase. They have no effect. Section 7.11 gives the accesses that meet a
  core reset.
- Every other access holds ``apb_pready`` low for a number of wait states and
  ends with ``apb_pready`` high for one cycle. Outside the node map clear an
  access has at most 16 wait states. During the clear a node map access waits
  until the clear ends.
- ``apb_prdata`` carries the read data in the cycle in which ``apb_pready`` is
  high for a read without error, and is 0 in every other cycle.
- ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` come from registers.
  ``apb_pready`` is low outside the access phase.


3 Slice ports
=============

The ports of ``wgr_slice`` are listed below. Every port is on ``clk``.

===========================  ====  =====  ==========  ============================================================
Port                         Dir   Width  Reset       Meaning
===========================  ====  =====  ==========  ============================================================
``clk``                      in    1                  Core clock
``rst_n``                    in    1                  Core reset from the top, synchronous, asserted low
``slice_id``                 in    2                  Index of the slice and its engine, a static strap
``eng_in_valid``             in    1                  As ``engN_in_valid``
``eng_in_ready``             out   1      0           As ``engN_in_ready``
``eng_in_flit``              in    128                As ``engN_in_flit``
``eng_out_valid``            out   1      0           As ``engN_out_valid``
``eng_out_ready``            in    1                  As ``engN_out_ready``
``eng_out_flit``             out   128    undefined   As ``engN_out_flit``
``xb_tx_valid``              out   1      0           A flit is sent to the crossbar
``xb_tx_dest``               out   3      undefined   Crossbar output of the flit
``xb_tx_peer``               out   2      undefined   Engine on the other die, used with dest 4
``xb_tx_flit``               out   128    undefined   Flit
``xb_tx_credit``             in    1                  One crossbar input entry freed per cycle high
``xb_rx_valid``              in    1                  A flit arrives from the crossbar
``xb_rx_flit``               in    128                Flit
``xb_rx_credit``             out   1      0           One delivery FIFO entry freed per cycle high
``cfg_req_valid``            in    1                  Configuration request
``cfg_req_write``            in    1                  1 for a write
``cfg_req_target``           in    1                  0 for the node map, 1 for the in-flight counters
``cfg_req_node``             in    8                  Node
``cfg_req_wdata``            in    32                 Write data
``cfg_rsp_valid``            out   1      0           Configuration response
``cfg_rsp_rdata``            out   32     undefined   Read data
``cfg_enable``               in    1                  CTRL.ROUTE_EN
``cfg_threshold``            in    40                 THRESHOLDc in bits [10c+9:10c]
``cfg_clear_done``           out   1      0           The node map clear has ended
``cfg_idle``                 out   1      1           The slice holds no record
``prs_occupancy``            out   36     0           Occupancy of bank ``b`` in bits [9b+8:9b]
``prs_pressure``             in    50                 Pressure of destination ``d`` in bits [10d+9:10d]
``prs_d2d_up``               in    1                  The D2D link is active
``scan_en``                  in    1                  As at the top
``scan_mode``                in    1                  As at the top
``scan_in``                  in    8                  Chain inputs
``scan_out``                 out   8                  Chain outputs, tied to 0 in the RTL
===========================  ====  =====  ==========  ============================================================


4 Crossbar ports
================

The ports of ``wgr_xbar`` are listed below. Every port is on ``clk``.
``pK`` stands for ports ``p0`` to ``p4``.

===========================  ====  =====  ==========  ============================================================
Port                         Dir   Width  Reset       Meaning
===========================  ====  =====  ==========  ============================================================
``clk``                      in    1                  Core clock
``rst_n``                    in    1                  Core reset from the top, synchronous, asserted low
``pK_in_valid``              in    1                  A flit arrives at input K
``pK_in_dest``               in    3                  Output of the flit, 0 to 4
``pK_in_peer``               in    2                  Engine on the other die, carried to output 4
``pK_in_flit``               in    128                Flit
``pK_in_credit``             out   1      0           One input K entry freed per cycle high
``pK_out_valid``             out   1      0           A flit leaves output K
``pK_out_peer``              out   2      undefined   Peer of the flit
``pK_out_flit``              out   128    undefined   Flit
``pK_out_credit``            in    1                  One downstream entry freed per cycle high
``p4_link_up``               in    1                  The D2D link is active
``p4_credit_init``           in    5                  Credits loaded at the rise of ``p4_link_up``
``idle``                     out   1      1           No entry valid, no grant pending, no output valid
``scan_en``                  in    1                  As at the top
``scan_mode``                in    1                  As at the top
``scan_in``                  in    8                  Chain inputs
``scan_out``                 out   8                  Chain outputs, tied to 0 in the RTL
===========================  ====  =====  ==========  ============================================================

A ``pK_in_dest`` value above 4 is a protocol error. The slices never send a
flit to their own output, and the crossbar does not check for it.


5 Connections at the top
========================

The top connects the levels as listed below. ``S`` stands for the index
``s`` of the slice.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Signal
     - Connection
   * - Slice ``s`` ``eng_in_*``, ``eng_out_*``
     - Pins ``engS_in_*``, ``engS_out_*`` through the port buffers
   * - Slice ``s`` ``xb_tx_*``, ``xb_tx_credit``
     - Crossbar ``pS_in_*``, ``pS_in_credit``
   * - Slice ``s`` ``xb_rx_*``, ``xb_rx_credit``
     - Crossbar ``pS_out_valid``, ``pS_out_flit``, ``pS_out_credit``. Outputs ``p0_out_peer`` to ``p3_out_peer`` are left open.
   * - Crossbar ``p4_in_*``, ``p4_in_credit``
     - D2D receive FIFO, with ``p4_in_dest`` = {0, stored ``d2d_rx_dest``} and ``p4_in_peer`` = 0
   * - Crossbar ``p4_out_*``, ``p4_out_credit``
     - D2D transmit stages, with ``d2d_tx_dest`` = ``p4_out_peer``
   * - Crossbar ``p4_link_up``
     - Link register of the D2D adapter
   * - Slice ``prs_d2d_up``
     - ``p4_link_up`` delayed by one register in the pressure aggregation
   * - Crossbar ``p4_credit_init``
     - D2D_CREDITS
   * - Slice ``cfg_*``
     - Register block, ``cfg_enable`` and ``cfg_threshold`` to all four slices
   * - Slice ``prs_*``
     - Pressure aggregation
   * - Slice ``slice_id``
     - Tied to ``s``
   * - ``rst_n`` of every partition
     - The core reset from the top's synchronizer, with equal delay
   * - ``scan_en``, ``scan_mode``
     - Top pins
   * - ``scan_in``, ``scan_out``
     - Chains 0 to 7 in the order ``u_slice0``, ``u_slice1``, ``u_slice2``, ``u_slice3``, ``u_xbar``


6 Registers
===========

6.1 Register map
----------------

The registers are 32-bit words at byte offsets in ``apb_paddr``. They are
listed below. Every register is in the core domain.

==================================  ==================  ======  ===========  ==================================================
Offset                              Name                Access  Reset        Content
==================================  ==================  ======  ===========  ==================================================
0x0000                              CTRL                RW      0x00000000   Routing enable
0x0004                              STATUS              RO      0x00000002   Clear done, router idle, link state
0x0008                              D2D_CREDITS         RW      0x00000010   Transmit credits loaded at link-up
0x0010 + 4c, c = 0 to 3             THRESHOLDc          RW      0x000003FF   Threshold of class c
0x0020 + 4d, d = 0 to 4             PRESSUREd           RO      see 6.6      Pressure of destination d
0x1000 + 4n, n = 0 to 255           NODE_MAP[n]         RW      0x00000000   Entry n, written to all slices, read from slice 0
0x2000 + 0x400s + 4n, s = 0 to 3    NODE_MAP_S[s][n]    RW      0x00000000   Entry n of slice s
0x3000 + 0x400s + 4n, s = 0 to 3    INFLIGHT[s][n]      RO      0x00000000   In-flight count of node n in slice s
==================================  ==================  ======  ===========  ==================================================

Every other offset is unmapped, and an access to it ends with
``apb_pslverr``. A write to an RO register ends with ``apb_pslverr`` and has no
effect. Bits not listed below read as 0, and writes to them are ignored. The
node map reset values apply once the node map clear has ended.

6.2 CTRL
--------

The fields of CTRL are listed below.

=====  ===========  ======  =====  ================================================================
Bits   Field        Access  Reset  Meaning
=====  ===========  ======  =====  ================================================================
0      ROUTE_EN     RW      0      1 lets ingress accept records once the node map clear has ended
=====  ===========  ======  =====  ================================================================

6.3 STATUS
----------

The fields of STATUS are listed below.

=====  ===========  ======  =====  ================================================================
Bits   Field        Access  Reset  Meaning
=====  ===========  ======  =====  ================================================================
0      CLEAR_DONE   RO      0      All four slices have ended the node map clear
1      ROUTER_IDLE  RO      1      No record is held anywhere in the router (Specification, section 5.2)
2      LINK_UP      RO      0      Value of ``d2d_link_up``
3      PEER_UP      RO      0      Value of ``d2d_peer_up``, registered
=====  ===========  ======  =====  ================================================================

6.4 D2D_CREDITS
---------------

The fields of D2D_CREDITS are listed below.

=====  ===========  ======  =====  ================================================================
Bits   Field        Access  Reset  Meaning
=====  ===========  ======  =====  ================================================================
4:0    CREDITS      RW      16     Transmit credits loaded when the link becomes active
=====  ===========  ======  =====  ================================================================

The value must be at least 1 and at most the other die's receive FIFO depth.
At 0 no record can leave for the other die, and the crossbar inputs fill with
flits for output 4. A larger value than the depth overruns the other die. The
router checks neither.

6.5 THRESHOLD0 to THRESHOLD3
----------------------------

The fields of each THRESHOLDc are listed below.

=====  ===========  ======  =====  ================================================================
Bits   Field        Access  Reset  Meaning
=====  ===========  ======  =====  ================================================================
9:0    THRESHOLD    RW      1023   A record of class c goes home while its home's pressure is at or below this value
=====  ===========  ======  =====  ================================================================

6.6 PRESSURE0 to PRESSURE4
--------------------------

The fields of each PRESSUREd are listed below. PRESSURE4 is the D2D port.

=====  ===========  ======  ==================  ================================================
Bits   Field        Access  Reset               Meaning
=====  ===========  ======  ==================  ================================================
9:0    PRESSURE     RO      0, 1023 for d = 4   Pressure as broadcast to the slices
=====  ===========  ======  ==================  ================================================

PRESSURE4 reads 1023 while the D2D link is not active.

6.7 NODE_MAP and NODE_MAP_S
---------------------------

Each word holds one node map entry in the format of section 2.2 of the
Specification. A write to NODE_MAP[n] is applied to entry n of all four
slices. A read of NODE_MAP[n] is sent to slice 0 alone and returns its entry.
NODE_MAP_S[s][n] reads
and writes slice s alone. Every bit of an entry can be read and written.

6.8 INFLIGHT
------------

The fields of each INFLIGHT[s][n] are listed below.

=====  ===========  ======  =====  ================================================================
Bits   Field        Access  Reset  Meaning
=====  ===========  ======  =====  ================================================================
8:0    COUNT        RO      0      Records of node n committed to a bank of slice s and not yet sent to the crossbar
=====  ===========  ======  =====  ================================================================


7 Concurrent requests
=====================

This section gives the outcome wherever two requests can meet on one address
or resource, or states that their order is free.

7.1 Node map port
-----------------

The node map SRAM of each slice has one port, shared by ingress lookups and
configuration accesses.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Configuration access and ingress lookup in the same cycle, any nodes
     - The configuration access is performed. The lookup is repeated in the
       next cycle and the ingress pipeline holds for that cycle.
   * - Configuration write of node n and lookup of node n in the same cycle
     - The write is performed first, and the repeated lookup returns the new
       entry.
   * - Configuration write of node n while records of node n are in the
       pipeline
     - A record whose lookup was performed before the write keeps the decision
       made from the old entry. A record looked up after the write uses the
       new entry.
   * - Configuration read of node n and lookup of node n in the same cycle
     - The read is performed first. Both return the same entry.
   * - Write through NODE_MAP to four slices
     - Each slice applies the write in the cycle in which it performs it. Which
       records of different slices see the old or the new entry around that
       cycle is free.
   * - Two configuration accesses
     - They cannot meet, because the top sends one request at a time.

7.2 Bank SRAM port
------------------

Each egress bank SRAM has one port, shared by ingress writes and the reads that
refill the head buffer.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Read and ingress write of one bank in the same cycle
     - The read is performed. ``push_ready`` is low, the record waits in the
       last ingress stage and the engine's later records wait behind it.
   * - Accesses to different banks
     - Independent, each bank has its own SRAM.
   * - A record that bypasses the SRAM while the last SRAM read is returning
     - Both enter the head buffer on the same edge, the returning record
       ahead of the new one.
   * - A scheduler pop and an ingress push into the head buffer of one bank in
       the same cycle
     - Both are performed.

7.3 In-flight counter
---------------------

Each node's counter takes increments from ingress, decrements from the
scheduler and reads from the configuration port.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Increment and decrement of one node in the same cycle
     - The counter is unchanged.
   * - Increment of one node and decrement of another in the same cycle
     - Both are applied.
   * - Configuration read in a cycle in which the node is updated
     - The read returns the value before that edge's update.
   * - A record bound for a bank whose node's counter is at its maximum
     - The record waits in the last ingress stage, with the engine's later
       records behind it, until the cycle after a decrement of the node. The
       counter never exceeds its maximum and never goes below 0.
   * - Ingress check in the cycle of a decrement of the same node
     - The check sees the value before the edge, so a record that sees the
       maximum commits one cycle later.
   * - Configuration read of a counter and ingress
     - The read takes the counter port for one cycle, and the ingress
       pipeline holds for that cycle.

7.4 Delivery merge
------------------

The ``eng_out`` register of a slice is fed from the delivery FIFO and the local
FIFO.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Both FIFOs hold a record when ``eng_out`` can load
     - Round robin. The FIFO that was not served last is served. After reset
       the delivery FIFO is served first. A record that passes the empty
       delivery FIFO straight from the ``xb_rx`` register is served as the
       delivery FIFO's, in the round robin and after reset.
   * - Order between a record from the crossbar and a local record
     - Free. No order is defined between the two paths.

7.5 Crossbar arbitration
------------------------

The crossbar's allocator resolves requests within an input and between inputs.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Several entries of one input for one output
     - The oldest entry requests. Flits of one input leave for one output in
       arrival order.
   * - One input requests several outputs
     - The input's round-robin arbiter chooses one among the outputs that hold
       a credit. Its priority moves past the chosen output only if the output
       grants it.
   * - Several inputs choose one output
     - The output's round-robin arbiter grants one. The others request again
       in the next cycle and can choose another output then.
   * - A request for an output without credit
     - Not offered. An entry for another output of the same input can be
       granted instead.
   * - A request for output 4 while ``p4_link_up`` is low
     - Granted without credit, and the flit is discarded.
   * - Priority after reset
     - Index 0 first in every arbiter.

7.6 Bank scheduler
------------------

The scheduler of a slice chooses one bank per cycle.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Several banks hold a head record
     - Round robin. The bank after the last one served has priority. After
       reset bank 0 has priority.
   * - Bank 0 holds a record while ``prs_d2d_up`` is low
     - Bank 0 is not served and keeps its records.
   * - No crossbar credit
     - No bank is served.

7.7 Registers and hardware status
---------------------------------

Software and hardware share the register block as follows.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - APB write and hardware update
     - They never meet on one bit. Every RW bit is written only by software,
       and every bit updated by hardware is RO.
   * - Read of STATUS, PRESSUREd or INFLIGHT while the value changes
     - The read returns the value of one ``clk`` cycle, with every bit of the
       word from that cycle.
   * - Write to an RO register
     - Ends with ``apb_pslverr`` without effect.

7.8 Writes that change routing
------------------------------

A register write reaches traffic that is already moving, with the outcomes
below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - THRESHOLDc write and steering decisions
     - A decision made after the write has ended on APB uses the new value. A
       decision made while the write is in progress uses the old or the new
       value, which is free. All four slices change on the same edge.
   * - Pressure change and steering decisions
     - A decision uses pressure formed a few cycles earlier, within the bound
       given in section 7 of the Specification.
   * - CTRL.ROUTE_EN cleared and records offered
     - A record offered while the write is in progress may or may not be
       accepted. No record is accepted after the write has ended on APB.
       Records already accepted are routed and delivered.
   * - D2D_CREDITS write
     - Takes effect at the next link-up. If the write and a link-up fall in the
       same cycle, the old or the new value is loaded, which is free.

7.9 D2D link down and up
------------------------

The link state meets records and credits at the pins and inside the crossbar.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - A record at ``d2d_rx_*`` near a fall of ``d2d_peer_up`` or
       ``d2d_link_up``
     - Accepted when ``d2d_peer_up`` is high in the record's cycle and
       ``d2d_link_up`` is high two cycles later (section 2.3).
   * - A ``d2d_tx_credit`` pulse while the link is not active
     - Ignored.
   * - A credit captured in the cycle in which ``p4_link_up`` rises
     - Ignored. The counter is loaded from ``p4_credit_init``.
   * - Records in bank 0 when the link stops being active
     - Kept, and sent after the link is active again.
   * - Records for output 4 in the crossbar or the transmit stages when the
       link stops being active
     - Those in the transmit stages are discarded. Output 4 discards those in
       the crossbar input buffers only while the link is not active, and sends
       those that remain, in order, once it is active again (Specification,
       section 10.3).
   * - Records in the receive FIFO when the link stops being active
     - Delivered to this die's engines.
   * - Core reset and a fall of ``d2d_peer_up`` in the same cycle
     - The core reset governs, and ``d2d_link_up`` stays low for the minimum
       time after the reset ends.
   * - Link becomes active
     - ``prs_d2d_up`` rises one cycle after ``p4_link_up``, so no record from
       bank 0 reaches output 4 before its credits are loaded.

7.10 Configuration access during the node map clear
---------------------------------------------------

The node map clear runs after every core reset (Specification, section 3.2).

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Node map read or write, common or per slice, during the clear
     - Waits with ``apb_pready`` low until the clear has ended, then is
       performed. A write is never overwritten by the clear, and a read
       returns 0 or the value written since.
   * - INFLIGHT read during the clear
     - Performed at once. The counters are reset by the core reset and do
       not take part in the clear.
   * - CTRL, THRESHOLDc, D2D_CREDITS, STATUS or PRESSUREd during the clear
     - Performed at once. ROUTE_EN can be set before the clear ends, and
       ingress then opens when the clear ends.

7.11 APB access around a reset
------------------------------

Each reset can meet an APB access as below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Access starting while the core domain is in reset and seen as not
       active
     - Ends with ``apb_pslverr`` after one wait state and without effect. An
       access whose ``apb_psel`` rises less than one ``pclk`` cycle plus three
       ``clk`` cycles after ``rst_n`` falls can end with ``apb_pslverr`` after two
       or three wait states, also without effect.
   * - Access in progress when the core reset asserts
     - Ends with ``apb_pslverr`` without effect, unless the core domain
       acknowledged it before the reset. It is never performed after the
       reset, because the core domain becomes active again only once the
       front end has seen ``core_active`` low and every request raised before
       then has reached the core domain, and the front end refuses or ends
       every transfer during which it has seen ``core_active`` low
       (Specification, section 5.1).
   * - Access in the first cycles after ``rst_n`` rises
     - Ends with ``apb_pslverr`` without effect if the front end has seen the
       core domain as not active since the access's setup phase, and otherwise
       is performed normally. An access whose ``apb_psel`` rises at least 3
       ``pclk`` cycles after ``rst_n`` rises and at least 6 cycles after it
       fell is performed normally. A node map access then also waits for the
       clear.
   * - First access after ``pclk`` runs again, with a core reset while it
       was stopped
     - Can end with ``apb_pslverr`` without effect, because the front end
       sees the reset only once ``pclk`` runs.
   * - ``presetn`` asserted during an access
     - The access is abandoned on APB. In the core domain it is either
       performed or dropped, and a write through NODE_MAP is performed in all
       four slices or in none.
   * - Access in the first cycle after ``presetn`` rises
     - Waits until the front end has seen the acknowledge low, then proceeds
       normally. It ends with ``apb_pslverr`` only if the front end has seen
       the core domain as not active since the access's setup phase.
   * - Any access while ``presetn`` is low
     - From the third ``pclk`` edge at which ``presetn`` is sampled low,
       ``apb_pready`` stays low and nothing is performed.

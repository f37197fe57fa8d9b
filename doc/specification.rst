=============================
Crawfish-WGR Specification
=============================

Crawfish-WGR is the work-graph record router of one compute die of a two-die
GPU. It moves records between the four shader engines of its die and the
die-to-die (D2D) port that leads to the other die. Every record is one 128-bit
flit. An engine hands a record to the router, the router looks up the home
engine of the record's consumer node and delivers the record there, or keeps it
on the producing engine when the home engine is congested and the node allows
it. The router is built in ASAP7 and runs at 1.06 GHz (943 ps).

The ports, registers and the outcome of concurrent requests are specified in
Crawfish-WGR Interface. Clocks, resets and assumptions for chip integration are
given in Crawfish-WGR Integration Notes.


1 Design
========

The router is built as three levels. The engine slice is one partition that is
placed four times, once per engine. The crossbar is one partition in the centre
of the die. The top holds the configuration registers, the pressure aggregation
and the D2D adapter. The planned sizes of the levels are listed below.

==============  ===============  ==============================  ==========================================================
Level           Module           Instances                       Planned size
==============  ===============  ==============================  ==========================================================
Engine slice    ``wgr_slice``    ``u_slice0`` to ``u_slice3``    18,000 cells, 4 ``fakeram_256x128``, 1 ``fakeram7_256x32``
Crossbar        ``wgr_xbar``     ``u_xbar``                      24,000 cells at buffer depth 5
Top             ``wgr_top``                                      9,000 cells of its own
==============  ===============  ==============================  ==========================================================

The router holds 105,000 cells and 20 SRAMs as placed. One slice database, with
one constraint set and one pin placement, serves all four placements.

Each port carries one flit per cycle when traffic is sustained. This is
136 Gb/s per port and 678 Gb/s across the five crossbar ports.


2 Records and routing
=====================

2.1 Record format
-----------------

A record is a 128-bit flit. Bits [7:0] hold the record's consumer node, and the
router never changes any bit of a flit. Inside the router a flit travels with a
sideband that the slice adds when it steers the record. The sideband fields are
listed below.

=========  =====  ===============================================================
Field      Width  Meaning
=========  =====  ===============================================================
dest       3      Crossbar output. 0 to 3 are the engines of this die, 4 is the D2D port.
peer       2      Engine on the other die. It is used only with dest 4.
=========  =====  ===============================================================

On the D2D link the peer field travels as ``d2d_tx_dest``. At the receiving die
it arrives as ``d2d_rx_dest`` and selects the crossbar output, so records that
arrive from the other die are not steered again.

2.2 Node map entry
------------------

Each slice holds a node map of 256 entries of 32 bits, one per node. The fields
of an entry are listed below.

=======  ===========  ============================================================
Bits     Field        Meaning
=======  ===========  ============================================================
2:0      HOME         Home engine. Values 0 to 3 are engines of this die. Values 4 to 7 are engine HOME[1:0] of the other die.
3        ORDERED      When set, every record of the node goes home.
5:4      CLASS        Threshold class, which selects one of the four thresholds.
31:6     SOFTWARE     Stored for software. These bits have no effect on routing.
=======  ===========  ============================================================

The node map is cleared to zero after every core reset, so every node is
initially homed on engine 0 of this die, unordered, in class 0.

2.3 Routing rule
----------------

Slice ``s`` serves engine ``s``. Its index comes from the strap input
``slice_id``. For a record of node ``n`` the slice reads entry ``n`` and
selects a pressure index ``p``, which is 4 when HOME[2] is set and HOME[1:0]
otherwise. It then steers the record as follows.

1. If ORDERED is set, the record goes home.
2. If HOME[2] is set and the D2D link is not active (``prs_d2d_up`` low), the
   record stays on engine ``s``.
3. Otherwise the record goes home when ``pressure[p] <= threshold[CLASS]`` and
   stays on engine ``s`` when the pressure is above the threshold.
4. A record that stays, or whose home is engine ``s`` of this die, is written
   to the local FIFO and delivered to engine ``s``.
5. A record whose home is engine ``h`` of this die, with ``h`` not equal to
   ``s``, is written to egress bank ``(h - s) mod 4`` with dest ``h``.
6. A record whose home is on the other die is written to egress bank 0 with
   dest 4 and peer HOME[1:0].

The egress banks of slice ``s`` therefore serve the destinations below.

=======  ============================  =====================
Bank     Destination                   Pressure index
=======  ============================  =====================
0        D2D port (dest 4)             4
1        engine ``(s + 1) mod 4``      ``(s + 1) mod 4``
2        engine ``(s + 2) mod 4``      ``(s + 2) mod 4``
3        engine ``(s + 3) mod 4``      ``(s + 3) mod 4``
=======  ============================  =====================

Rule 2 keeps records for the other die on their producing engine while the
link is down, whatever the threshold. A threshold of 1023 otherwise disables
steering for its class, because the pressure never exceeds 1023.

2.4 Order
---------

Order is kept by queues alone. The records from one producer engine to one
destination pass through one egress bank, one crossbar input buffer, which
keeps order for each output, and one delivery FIFO. They are therefore
delivered in the order in which the producer handed them over. Records of an
ordered node always take this one path, so they reach the home engine in
order, provided the node map entry is not changed while records of the node
are in the router (section 11.2). Records of an unordered node can take two
paths, and no order is defined between them. No order is defined between
records of different producers. Records that cross the D2D link keep their
order, but a link drop can remove some of them (section 10.3).


3 Engine slice
==============

The slice contains the units below. Each unit is one module.

=====================  =========================  ==========================================================
Unit                   Module                     Contents
=====================  =========================  ==========================================================
Ingress                ``wgr_slice_ingress``      Skid buffer, capture, node map read, steering
Node map               ``wgr_slice_nodemap``      One ``wgr_sram_256x32``, hardware clear, port arbitration
In-flight counters     ``wgr_slice_inflight``     256 counters of 9 bits
Egress bank            ``wgr_slice_bank``         One ``wgr_sram_256x128`` and a head buffer, four instances
Bank scheduler         ``wgr_slice_sched``        Round robin over banks, crossbar credit counter, ``xb_tx`` register
Delivery path          ``wgr_slice_delivery``     ``xb_rx`` capture register, delivery FIFO, local FIFO, merge, ``eng_out`` register
Configuration port     ``wgr_slice_cfg``          Node map and counter access, status and control inputs
=====================  =========================  ==========================================================

3.1 Ingress
-----------

``eng_in_ready`` is a register. A two-entry skid buffer takes the record that
can arrive in the cycle after the pipeline stops. The ingress pipeline has
three stages. The first captures the record, the second reads the node map and
the third makes the steering decision of section 2.3 and commits the record to
an egress bank or to the local FIFO. The steering decision is taken once, as
the record enters the third stage. A record that cannot be committed waits in
the third stage with that decision and holds every later record of the engine
behind it.

A record bound for a bank is held in the third stage while the in-flight
counter of its node is at 511. Records bound for the local FIFO are never held
by the counter.

Ingress accepts no record until the node map clear has finished and the
routing enable (CTRL.ROUTE_EN) is set. Clearing ROUTE_EN stops ingress from
accepting further records. Records already accepted are routed and delivered.

3.2 Node map
------------

The node map is one single-port ``fakeram7_256x32``. After every core reset
the slice writes zero to all 256 entries, one per cycle, and then asserts
``cfg_clear_done``. Configuration accesses wait until the clear has ended, so
a configuration write is never overwritten by the clear. When a configuration
access and an ingress lookup need the port in the same cycle, the
configuration access is performed and the lookup is repeated in the next cycle.

3.3 In-flight counters
----------------------

Each node has a 9-bit counter of its records that have been committed to an
egress bank of this slice and not yet sent to the crossbar. A commit adds one
and the load of the record into ``xb_tx`` subtracts one, so a counter takes at
most two updates in a cycle. An increment and a decrement of the same node in
the same cycle leave the counter unchanged. The ingress hold at 511 keeps the
counter from wrapping. The counters are flops and can be read through the
configuration port.

A zero counter does not show that a node's records have left the router,
because records in the crossbar and in delivery FIFOs are not counted. The
remap procedure of section 11.2 therefore waits for the router to be idle.

3.4 Egress banks
----------------

Each bank is a FIFO of 256 records in one single-port ``fakeram_256x128``
followed by a head buffer of ``HEAD_DEPTH`` flop entries from which the
scheduler takes records. Bank 0 also keeps the 2-bit peer of every entry in a
256 x 2 flop array, because its SRAM holds exactly the flit. A bank holds at
most ``256 + HEAD_DEPTH`` records. Its occupancy counts the records in the
SRAM, in the head buffer and in a read in flight.

When a bank has to read and write its SRAM in the same cycle, the read is
performed and the write waits. A crossbar input can therefore drain a bank at
full rate, while ingress waits. ``push_ready`` toward ingress is formed from
the bank's registered state only, so that the commit path does not follow the
scheduler.

A record bypasses the SRAM and goes straight into the head buffer when the
SRAM holds no record of the bank and a head entry will still be free after any
read that is returning. When the SRAM has just become empty and its last read
is returning, the new record is written into the head buffer behind the
returning record on the same edge. In every other case the record is written
into the SRAM. These rules keep order in every case and let a bank return to
full rate as soon as its SRAM is empty.

The depth of the head buffer is 2 or 3. It must be the smaller of the two with
which a bank whose SRAM holds records gives the scheduler one record every
cycle, while the crossbar input has credit and ``push_ready`` is formed from
registered state only. ``HEAD_DEPTH`` in ``wgr_pkg`` holds the value in use.

The SRAM read data is captured only in the cycle after a read, because the
macro's output is undefined after a cycle without an access.

3.5 Bank scheduler
------------------

The scheduler selects one bank with a record in its head buffer in each cycle,
in round-robin order. Bank 0 is left out while the D2D link is not active.
Selection also needs a crossbar credit. The credit counter starts at the
crossbar buffer depth ``XBAR_DEPTH`` and is decremented for every record
loaded into ``xb_tx``. A credit pulse on ``xb_tx_credit`` is captured in a
register and counted at the next edge, and a record may be loaded into
``xb_tx`` on the edge at which the captured credit is counted. The selected
record is loaded into the ``xb_tx`` register with its dest and peer, and its
node's in-flight counter is decremented.

3.6 Delivery path
-----------------

Records from the crossbar are captured in the ``xb_rx`` register and written
into the delivery FIFO of ``DELIVERY_DEPTH`` entries. A record that finds the
FIFO empty and the ``eng_out`` register free passes from the ``xb_rx``
register straight into ``eng_out``. When a record leaves the ``xb_rx``
register or the FIFO toward ``eng_out``, a one-cycle credit pulse is
registered onto ``xb_rx_credit``.
Records that stay local enter the local FIFO of ``LOCAL_DEPTH`` entries. A
round-robin merge of the two FIFOs loads the ``eng_out`` register whenever
``eng_out_valid`` is low or ``eng_out_ready`` is high, so an engine that is
always ready receives one record per cycle.

3.7 Configuration port and status
---------------------------------

The configuration port takes one request at a time from the top. Target 0 is
the node map, which can be read and written. Target 1 is the in-flight counter
array, which can only be read. The port also registers the routing enable, the
four thresholds, the pressure broadcast and the link state for use inside the
slice. The slice reports its bank occupancies on ``prs_occupancy``, the end of
the node map clear on ``cfg_clear_done``, and on ``cfg_idle`` that its
ingress pipeline, banks, ``xb_tx`` register, ``xb_rx`` register, delivery FIFO,
local FIFO and ``eng_out`` register are all empty.


4 Crossbar
==========

4.1 Input buffers and allocation
--------------------------------

The crossbar has five ports. Ports 0 to 3 connect to the slices and port 4 to
the D2D adapter. Each input has a buffer of ``XBAR_DEPTH`` entries of
133 bits, which hold the flit, dest and peer. An arriving flit takes any free
entry, and the input keeps the age order of its entries.

Entries are allocated out of order. In each input, the oldest valid entry that
has not been granted requests its output, for each output. Order therefore
holds for each pair of input and output, and a flit for a busy output does not
block the flits behind it that go elsewhere. Requests are formed from the
entry state registered at the write edge, and a granted entry leaves the
request set at the grant edge, so an input can be granted in every cycle.

The allocator is separable and input first. Each input has a round-robin
arbiter over the outputs that it requests and that hold a credit. Each output
has a round-robin arbiter over the inputs that chose it. An arbiter's priority
moves to the position after the winner only when the request is granted by
both stages. After reset, index 0 has the highest priority in every arbiter.

4.2 Switch and credits
----------------------

The switch is a 5:1 multiplexer per output into an output register. At the
edge at which a flit enters the output register, its buffer entry is freed and
a one-cycle credit pulse to the input's sender is registered. The output
register drives ``out_valid`` for one cycle per flit, and the receiver must
take every flit, because the crossbar sends only against credit.

Each output holds a credit counter for the buffer downstream of it. The
counters of outputs 0 to 3 start at ``DELIVERY_DEPTH``. A credit pulse on
``out_credit`` is captured in a register and counted at the next edge, and the
allocator may use the captured credit in the grant registered on that edge. The
counter is decremented at the grant edge.

4.3 Port 4
----------

The credit counter of output 4 is held at zero while ``p4_link_up`` is low and
is loaded from ``p4_credit_init`` on the edge at which ``p4_link_up`` is first
seen high. Credits that arrive while ``p4_link_up`` is low, or in the cycle in
which it rises, are dropped. While ``p4_link_up`` is low, output 4 grants
without credit and discards each granted flit (``p4_out_valid`` stays low), so
that flits for the other die that are already in the input buffers drain and
do not block their inputs.

The crossbar reports on ``idle`` that no input entry is valid, no grant is
pending and no output register is valid.


5 Top
=====

5.1 APB front end
-----------------

The APB front end runs on ``pclk``. It decodes every address in the ``pclk``
domain. An access to an unmapped address, a write to a read-only register and
any access while the core domain is not active end with ``apb_pslverr`` after
one wait state, without reaching the core domain. For every other access the front
end holds the address, write data and direction in registers and raises a
request toward the core domain. The core domain synchronizes the request,
performs the access, and raises an acknowledge with the read data and error
held. The front end synchronizes the acknowledge, ends the access with
``apb_pready`` high for one cycle, lowers the request and waits for the
acknowledge to fall before it raises the next request. This is a four-phase
handshake over two-flop synchronizers.

The core domain tells the front end whether it is active through
``core_active``, which the front end synchronizes and sends back as an echo.
After its own reset the core domain raises ``core_active`` only once it has
seen the echo low at two ``clk`` edges in a row and the request low at the
second. A core reset, however short, therefore holds ``core_active`` low until
the front end has seen it low, and a request raised before the reset is never
served after it. The front end can raise a request on the ``pclk`` edge at
which the echo falls, and the two synchronizers can deliver those two changes
one ``clk`` edge apart in either order. The front end raises no request while
its view of ``core_active`` is low, so by the second ``clk`` edge at which the
echo is seen low, the request synchronizer shows every request raised before
the echo fell. The synchronizer of ``core_active`` in the front end is not
reset by ``presetn``, so the echo and the front end's view stay true through an
APB reset.

The front end refuses an access, with ``apb_pslverr`` after one wait state, if
it has seen ``core_active`` low at any edge since the access's setup phase. It
ends an access whose request is already raised with ``apb_pslverr`` as soon as
it sees ``core_active`` low, and lowers the request. ``core_active`` falls
within three ``clk`` cycles of ``rst_n`` falling, and the front end sees it
low two ``pclk`` edges later. An access whose ``apb_psel`` rises less than one
``pclk`` cycle after ``core_active`` falls can therefore end after two or three
wait states. Every core reset that overlaps a transfer is seen at one of the
transfer's edges, so an access that ends with ``apb_pslverr`` has no effect
after the reset, and no access that overlaps a core reset is performed after
it. The core domain still completes an access that it has started when the
synchronized request falls, but it does not acknowledge it.

After an APB reset the acknowledge synchronizer starts at 1, so the front end
raises no request until it has seen the acknowledge low.

5.2 Register block
------------------

The register block is in the core domain. It holds the routing enable, the
four class thresholds and the D2D transmit credit count, and it returns status,
pressure, node map entries and in-flight counts. A node map write through the
common window is sent to the four slices in the same cycle, and the access is
acknowledged when all four have responded. A read through the common window
is sent to slice 0 alone and returns its copy. The per-slice windows reach one
slice. No register bit
is written by both software and hardware. The register map is given in
Crawfish-WGR Interface.

STATUS.ROUTER_IDLE is 1 when, at one clock edge, every slice and the crossbar
report idle and the D2D transmit stages, receive stages, receive FIFO and
port 4 input register are empty. Each level's idle signal is registered with
the same delay, so a record that moves between two levels at that edge is
always counted by one of them.

5.3 Pressure aggregation
------------------------

Each slice reports the occupancy of its four banks. The top sums them by
absolute destination. Bank 0 of every slice counts toward destination 4, and
bank ``b`` of slice ``s`` counts toward engine ``(s + b) mod 4``. Each sum is
saturated at 1023, registered and broadcast to all four slices on
``prs_pressure``. While the D2D link is not active, ``pressure[4]`` is forced
to 1023 and ``prs_d2d_up`` is low. Pressure counts only records queued in
egress banks.

5.4 D2D adapter
---------------

The transmit side passes crossbar output 4 through two register stages to the
``d2d_tx_*`` pins. Transmit credits from ``d2d_tx_credit`` pass through two
stages to ``p4_out_credit``. The receive side passes ``d2d_rx_*`` through two
stages into the receive FIFO of ``D2D_RX_DEPTH`` entries, which is placed next
to crossbar port 4. The FIFO feeds crossbar input 4 through a register and a
credit counter of its own, exactly as a slice feeds its input. When a record
leaves the FIFO, a credit is returned on ``d2d_rx_credit`` through two stages,
of which the first is set on the edge at which the record leaves.
``d2d_peer_up`` is captured in one register at the pins, and each received
record is judged with the ``d2d_peer_up`` of its own cycle. Both stages of each
direction sit on the pin side of the adapter. The link rules are given in
section 10.

The adapter drives ``p4_link_up`` from its link register, and ``prs_d2d_up``
follows one cycle later. Output 4 therefore has its credits loaded before any
slice serves bank 0 again, and the slices stop serving bank 0 a few cycles
after output 4 starts to discard.


6 Flow control and buffer depths
================================

Every buffer in the record path is sized from the credit loop that refills it.
A buffer of depth D on a loop of R cycles sustains D/R flits per cycle, so full
rate needs D of at least R.

6.1 Crossbar input loop
-----------------------

The loop from the slice's flit register to its credit counter is shown below,
edge by edge.

=====  ========  ===========================================================
Edge   Level     Event
=====  ========  ===========================================================
0      slice     Flit loaded into ``xb_tx``, credit counter decremented
1      crossbar  Flit written into the input buffer
2      crossbar  Output grant registered
3      crossbar  Flit in the output register, entry freed, credit pulse registered
4      slice     Credit captured from ``xb_tx_credit``
5      slice     Counter incremented, and the captured credit lets a flit load ``xb_tx``
=====  ========  ===========================================================

The loop is 5 cycles, so ``XBAR_DEPTH`` must be at least 5. At depth 4 a port
would carry four flits in five cycles (80%). The D2D receive FIFO feeds input 4
through the same loop.

6.2 Delivery loop
-----------------

The loop from a crossbar output's credit counter through the slice's delivery
FIFO is shown below, edge by edge.

=====  ========  ===========================================================
Edge   Level     Event
=====  ========  ===========================================================
0      crossbar  Grant registered, output credit counter decremented
1      crossbar  Flit in the output register
2      slice     Flit captured in the ``xb_rx`` register
3      slice     Flit written into the delivery FIFO
4      slice     Flit leaves the FIFO into ``eng_out``, credit pulse registered
5      crossbar  Credit captured from ``out_credit``
6      crossbar  Counter incremented, and the captured credit is used in this grant
=====  ========  ===========================================================

The loop is 6 cycles, so ``DELIVERY_DEPTH`` must be at least 6, and it is 6.
The figure assumes that a record can leave the delivery FIFO on the edge after
it is written. A record that passes the empty FIFO leaves one edge earlier.
Each further stage in this path adds one cycle to the loop and one entry to
the depth.

6.3 D2D loop
------------

The loop from crossbar output 4 through the other die's receive FIFO and back
is shown below, edge by edge. L is the number of cycles that the PHY adds in
each direction, so that a value driven from a register at one die's pins at
edge k is captured at edge k + 1 + L by the first register at the other die's
pins.

=========  ==========  ========================================================
Edge       Die         Event
=========  ==========  ========================================================
0          this        Grant to output 4 registered, credit counter decremented
1          this        Flit in crossbar output register 4
2          this        Transmit stage 1
3          this        Transmit stage 2 drives ``d2d_tx_*``
4 + L      other       Receive stage 1
5 + L      other       Receive stage 2
6 + L      other       Flit written into the receive FIFO
7 + L      other       Flit leaves the FIFO toward crossbar input 4, credit stage 1 set
8 + L      other       Credit stage 2 drives ``d2d_rx_credit``
9 + 2L     this        Credit stage 1
10 + 2L    this        Credit stage 2 drives ``p4_out_credit``
11 + 2L    this        Credit captured in the crossbar
12 + 2L    this        Counter incremented, and the captured credit is used in this grant
=========  ==========  ========================================================

The loop is 12 + 2L cycles. The PHY is taken as L = 2, which makes the loop
16 cycles and sets ``D2D_RX_DEPTH`` at 16. The transmit credits loaded at
link-up (D2D_CREDITS) must not exceed the other die's receive FIFO depth, and
full rate needs them equal to it. The depth
is a parameter, so that a slower PHY can be served by a deeper FIFO. At L = 3
a 16-entry FIFO would carry 16 flits in 18 cycles (89%).

6.4 Other buffers
-----------------

The remaining buffers are sized as follows.

- The ingress skid buffer has two entries, the least that keeps full rate
  behind a registered ``eng_in_ready``.
- The local FIFO has four entries. Its loop, from the commit of a record to
  the commit that uses the entry it frees, is 2 cycles, and the further
  entries absorb the merge's alternation.
- The head buffer follows the rule of section 3.4.
- Each egress bank holds 256 records in its SRAM, which is the size of the
  macro.

6.5 Summary
-----------

The buffer depths and the loops that set them are summarized below.

====================  ==================  ==========  ====================
Buffer                Parameter           Loop        Depth
====================  ==================  ==========  ====================
Crossbar input        ``XBAR_DEPTH``      5 cycles    5
Delivery FIFO         ``DELIVERY_DEPTH``  6 cycles    6
D2D receive FIFO      ``D2D_RX_DEPTH``    12 + 2L     16 at L = 2
Local FIFO            ``LOCAL_DEPTH``     2 cycles    4
Ingress skid buffer                       2 cycles    2
Egress bank           ``BANK_DEPTH``                  256 plus the head buffer
====================  ==================  ==========  ====================

The crossbar depth is set from the first synthesis to 5 or 6 (section 14.6).
Depth 6 keeps full rate with one cycle of margin.

6.6 Stopped outputs
-------------------

An input buffer is shared by all outputs. When an engine stops accepting
records, its delivery FIFO fills, its crossbar output runs out of credit and
flits for it collect in the input buffers. Out-of-order allocation lets flits
for other outputs pass them while free entries remain. An input buffer that is
filled with flits for the stopped output stops its input, and with it every
bank of that slice. The banks for the stopped engine then fill, the pressure
for that engine rises, and records of unordered nodes stay on their producing
engines once the pressure exceeds their threshold. Records of ordered nodes
wait, and a bank that is full stops its slice's ingress. Full rate returns as
soon as the engine accepts records again. The router makes progress as long as
every engine eventually accepts every record delivered to it, whatever the
state of its own ingress.


7 Pressure steering
===================

Pressure steering keeps unordered records local when the home engine's queues
are long. The pressure of a destination is the number of records queued for it
in the egress banks of all four slices (section 5.3). Each of the four classes
has a 10-bit threshold, and a node's class selects its threshold. A record goes
home while the pressure of its home is at or below the threshold.

The pressure that a steering decision uses is formed from bank occupancies at
most 6 cycles earlier. The four slices receive each new pressure and each new
threshold on the same edge. Steering at the threshold is therefore not exact
in time, and a check of steering in a testbench compares against pressure that
has been stable for at least 8 cycles. A threshold written through APB is used
by every steering decision made after the write has completed on APB.


8 Clocking
==========

8.1 Clocks
----------

The router has two clocks, which are listed below with their periods in each
mode.

=========  ==================  ===========  ===================================================
Clock      Functional          Scan shift   Domain
=========  ==================  ===========  ===================================================
``clk``    943 ps (1.06 GHz)   10 ns        Slices, crossbar, register block, pressure, D2D adapter
``pclk``   10 ns (100 MHz)     10 ns        APB front end
=========  ==================  ===========  ===================================================

``pclk`` is asynchronous to ``clk``. Clock uncertainty is 30 ps for setup and
8 ps for hold. Setup is signed off at SS (0.63 V, 100 C) with 5% OCV, and hold
at SS and FF. Every D2D signal is synchronous to ``clk``, because the PHY
delivers it in the local clock domain.

8.2 Clock distribution
----------------------

``clk`` enters at the middle of the west edge and is carried by a trunk of
three buffer stages to the five partition clock pins. The root buffer stands
at the port. It drives a centre buffer in the channel west of the crossbar,
level with the port, over 177 um of wire. The centre buffer drives one buffer
for each group of pins: the north slices (``u_slice0``, ``u_slice1``), the
south slices (``u_slice2``, ``u_slice3``) and the crossbar. Each slice's
``clk`` pin ends its ``xb_*`` pin group at the slice's south-east corner, so
the four placements bring the slice pins together in pairs at the channels
north and south of the crossbar, 84 um from the centre. Every pin therefore
sees the same stages: the three buffers, and any partition delay cells
between the centre buffer and the group buffers (below). The trunk's
buffers are LVT (BUFx16f and BUFx12f). The nets from the root to the group
buffers take triple width and double spacing; the group nets, which end on
the partitions' minimum-width clock pins, keep the default rule (runs 14
and 16). The script is ``flow/cts_top.tcl``.

The top's own registers (register block, pressure aggregation, D2D adapter)
hang from the centre buffer on a tree of their own, which the tree builder
roots at the centre, between the register block to the west and the D2D
adapter to the east. About 2,700 of its 3,100 registers on ``clk`` sit
behind 26 clock gates, among them the 16 entries of the D2D receive FIFO,
whose bits spread over the FIFO's whole area, so the tree is deep: its mean
came out at 632.7 ps at SS in run 27's tree stage, against the slices' mean
of 529.9 ps with the trunk alone. The tree stage therefore works in four
steps, each against the mean of all the top's registers, from which
sign-off counts the top's port budgets and its port skew:

1. Before the tree is built, every flop that a ``d2d_*`` port reaches
   through buffers and at most one gate (the D2D pin stage) is moved beside
   its pin, together with the cells between them, so that the transmit pin
   stage's gated branch lines the east edge and no port path runs out to
   the middle row and back.
2. A gated group that holds a port register and arrives more than 20 ps
   after the registers' mean takes its gate and the buffers below it in
   LVT. The transmit pin stage is such a group, since its 130 flops line
   over 150 um of the edge.
3. The port registers of each leaf net that arrives more than 20 ps before
   the registers' mean get a delay cell of their own, in up to twelve
   rounds: a BUFx2, or a BUFx4f or BUFx6f for more than 8 or 16 loads,
   since a BUFx2 on 20 receive pin flops gave them 69 ps of clock slew at
   TT in run 14 (limit 60). The D2D receive pin stage and the flops at the
   scan chains' ends hang from the ungated part of the tree and arrive
   ahead of the mean.
4. The partitions' means are their pin arrival plus their own tree's mean
   from the hand-off views. An engine port's path into a slice is one
   buffer at the top, counted from the registers' mean and captured at the
   slice's pin with its early derate, so the slices' mean is held 20 ps
   after the registers' mean. Where the top's registers come out later
   than that, delay cells (BUFx16f) between the centre buffer and the group
   buffers bring the slices' mean there, to within half of the last cell's
   delay. Every partition pin passes the same cells, so the pins keep their
   spread. Where the registers come out earlier, delay cells at the head of
   their branch bring them there instead.

The tree stage sets these on placement estimates, and the top's repair
rounds set them again on the routed wires (below). On run 29's top the tree
stage took five gated groups into LVT and put seven delay cells ahead of the
partition groups, with the slices' mean at 675.2 ps against the registers'
657.2 ps (placement estimates).

``pclk`` enters at the west edge and drives only the APB front end.

The crossbar's own tree is shallower than the slice's (292 ps against 417 ps
at SS in runs 08 and 09), and the trunk drives both at the same time. The
crossbar therefore takes delay cells between its clock port and its tree
until its mean flop arrival at the tree stage meets the slice's at the same
stage (``CTS_TARGET_LEVEL`` in ``flow/wgr_xbar.mk``).

The slice clocks 28 groups of 128 to 133 flops through clock gates (FIFO
entries, head buffers and the output register) and about 3,500 flops on the
free clock. Until run 17 the ``xb_rx`` capture register had a gate of its own;
its enable is ``xb_rx_valid``, which reaches the slice 613 ps into the cycle,
and a gate clocked about 220 ps ahead of the reference register missed its
setup time by 5.6 ps at sign-off (runs 15 and 17). The capture register is
now an enable flop group on the free clock (run 18). The tree builder clocks each gate from its macro
tree level with the flops and builds three levels below the gate. Routed,
run 12's gated groups arrived 45 to 145 ps after the ungated flops (433 ps at
SS), and the delivery capture flops 87 ps after the port registers' mean.
After the tree, ``flow/clock_gates.tcl`` therefore swaps a gate and the
buffers below it to LVT where its group arrives more than 10 ps after the
gated mean (same footprints), and puts delay cells ahead of each branch that
holds no gate until the ungated flops' mean meets the gated mean plus 30 ps,
the lag that routing added to the gated groups in run 12. The gates' own
clock pins stay where the builder put them, so that their enables keep their
setup time. The repair stage on the routed database runs the LVT step again
with the extracted wires (groups more than 20 ps late), and puts delay cells
ahead of the port registers of any leaf net that arrives more than 25 ps
before the port registers' mean. The crossbar runs the same two scripts.

On the top the routed wires move the port registers apart: run 17's first
repair round found them between 497.2 and 572.4 ps around a mean of
515.8 ps, against 530.1 to 588.1 ps around 547.1 ps on the tree stage's
estimates, because the tree's long nets come out faster than estimated and
the delay cells do not. The repair stage therefore also works on the late
side and on the delay cells' edges (``flow/eco.tcl``, each round on the
wires that the round before extracted):

- a delay cell whose loads see more than 80 ps of clock slew at SS takes
  the next stronger buffer, since the stage does not time TT, where the
  sign-off limit is 60 ps, and the ratio of TT to SS is about 0.7 on these
  nets;
- a leaf net with a port register more than 35 ps after the port
  registers' mean (``ECO_PORT_LATE_PS``) loses the delay cell that drives
  it, which is about 50 ps at SS, so that the register lands inside the
  47 ps window;
- the early side then gets delay cells as before (25 ps).

The top's repair rounds (``flow/eco_top.tcl``, which runs ``flow/eco.tcl``)
first align its clocks again on each round's extracted wires, with the
procedures of the tree stage (``flow/clock_top.tcl``) and against the mean
of all the top's registers, as sign-off measures: the slices' mean is
brought to 20 ps after the registers' mean by partition delay cells added
to or taken out of the inside of the chain, so that the long trunk nets
keep their pins and their route; a late gated group that holds a port
register goes to LVT; a port register more than 35 ps after the mean loses
its delay cell; and the port registers of a leaf net more than 20 ps ahead
of it get one. The tree stage cannot settle these on its estimates, which
time every clock wire at M5's resistance (19 ohm/um): the global router
takes the leaf nets on M2 and M3 (46 and 36 ohm/um), and its incremental
passes moved a rerouted trunk net from M4 and M5 to M2 and M3. On run 28's
placed top the global route's estimates put the register tree 80 ps later
than the tree stage's. ``eco.tcl``'s own port steps, which count from the
port registers' own mean, stand at 40 ps at the top.

The trunk and the tree's nets keep their first detailed route through every
repair round (three since run 20). In run 19 the first round's route rerouted the trunk's
centre net (rule ``clock_trunk``, three widths and two spacings) and left it
open, with no violation reported: the south slice pair's group buffer and
the head of the top's register tree were cut off from the centre buffer, and
sign-off failed routing, LVS and parasitics on that net. The router reads a
kept wire at its layer's default width, whatever the net's non-default
rule, and from its fourth iteration on it routes again any net near a
violation. The route step of the repair stage (``flow/eco.tcl``) therefore
holds every net with a non-default rule whose wire the repair kept as a
special net while the router runs: its segments, vias and patches are copied
to special wires, which the router takes as fixed metal at their drawn size,
and its own wire is detached, since the router's write-back destroys every
wire attached to a net. Their pins lose their preferred access points,
since the router left a stale one on a pin of a special net and its
write-back stopped on it (run 20). After the route the same wire is attached
again and the copies go.

Every budget counts from the mean flop arrival, and the 5% derate acts on
the part of two clock paths that they do not share. Below the trunk's centre
this is each side's own tree, so a path between a slice and the top's
registers loses about 5% of 450 ps on each side, against 5% of 1,100 ps with
run 10's tree.

The targets, their derivation and the figures of run 29's final database
and its extraction (SS; the pins from ``make clock-pins``, the means as the
flow counts them, each partition's as its pin arrival plus its view's mean)
are listed below.

==========================================  ================  ========================  ===============================================
Figure at SS                                Target            Run 29, routed            Derivation
==========================================  ================  ========================  ===============================================
Port to partition pin                       150 ps and delay  264.7 to 285.3 ps         Three stages of about 35 ps, 260 um of wire, and six partition delay cells
Spread of the five partition pins           10 ps             20.6 ps                   Equal stages, pins in pairs at equal distance
Mean slice flop arrival                     registers + 20    651.9 to 657.6 ps         Pin arrival plus the slice's own 372.3 ps
Mean crossbar flop arrival                  as slices         692.7 ps                  Pin arrival plus the crossbar's own 428.0 ps
Top registers' mean                         slices - 20       630.6 ps                  Partition delay cells, or branch delay cells at the register tree's head
Port registers, from the registers' mean    47 ps             -8.2 to +32.8 ps          5% of the period, the sign-off limit
==========================================  ================  ========================  ===============================================

The four slice pins lie within 5.7 ps of each other (279.6 to 285.3 ps),
and the crossbar's pin 15 ps ahead of them. The crossbar's pin is 36 um
from the centre buffer, against 84 um for the slice pairs, and loads its
group buffer with 2.0 fF against 19.7 fF for each slice pin (the
partitions' views), so the same stages bring it early although its group
buffer is the smallest (BUFx2). Its own tree is 428.0 ps at SS against the
slice's 372.3 ps (their hand-off views), so its flops come 38 ps after the
slices' mean even so. A crossbar pin level with the slices' would put them
later still: run 24 put the crossbar's group buffer beside the south pair's
(commit d569da2, not kept) and reached 12.4 ps of spread routed, with the
crossbar's mean 60 ps after the slices' and the top's hold at FF at
+0.1 ps (runs/24). With the crossbar's present tree the pin spread and the
crossbar's mean cannot both meet their targets; matching the crossbar's
tree to the slice's hand-off mean and then bringing its pin level with the
slices' would meet both, which takes the crossbar and the top built again.

Budget version 2 was derived from run 20's flat timing, when the
crossbar's and the top registers' means lay about 40 ps after the slices'
(Crawfish-WGR Partition Constraint Set, section 6.11). In run 29 the top's
registers lie 24.0 ps ahead of the slices' mean and the crossbar 38.1 ps
after it, and the budgets still hold: flat timing passes with setup
+8.1 ps and hold +4.9 ps, and every slice port meets its budget in all four
placements (the tightest, ``engine_in``, by +30.2 ps of setup and +20.3 ps
of hold).


8.3 Clock-domain crossings
--------------------------

Every signal that crosses between ``pclk`` and ``clk`` is listed below with
its method.

=========================  ================  ============================================================
Signal                     Direction         Method
=========================  ================  ============================================================
request                    pclk to clk       ``wgr_sync``, reset value 1
address, data, direction   pclk to clk       Held in registers while the request is high
acknowledge                clk to pclk       ``wgr_sync``, reset value 1
read data, error           clk to pclk       Held in registers while the acknowledge is high
core active                clk to pclk       ``wgr_sync``, not reset
core active echo           pclk to clk       ``wgr_sync``, reset value 1, taken as low after two edges
``rst_n``                  pin to clk        ``wgr_reset_sync``
``presetn``                pin to pclk       ``wgr_reset_sync``
=========================  ================  ============================================================

The held buses are constrained with a datapath-only maximum delay of one period
of the receiving clock. This is shorter than the two cycles that the
synchronized request or acknowledge needs, so the data is stable when it is
used.


9 Resets
========

9.1 Reset scheme
----------------

``rst_n`` resets the core domain and ``presetn`` the APB domain. Each passes
through a two-flop ``wgr_reset_sync`` in its own domain, which synchronizes
both assertion and release. The core reset is distributed with equal delay to
the top's core logic and to the ``rst_n`` port of each of the five partitions,
so every level enters and leaves reset on the same edge.

Inside each level, the ``rst_n`` port clears only the flops that drive
handshake outputs (ready, valid and credit outputs, ``cfg_rsp_valid``,
``d2d_link_up`` and ``apb_pready``). A one-flop copy of the reset clears all
other logic one edge later. Handshake outputs therefore close at a clock edge,
one edge before the logic behind them resets, and never inside a receiver's
setup window. Every flop uses a synchronous reset, because the ASAP7 library
has no scan flop with an asynchronous reset. Flops that hold only data (flits,
FIFO entries, addresses) are not reset.

A handshake output opens only on a condition computed by logic that is out of
reset. Therefore no port accepts or offers a transfer while the logic behind
it is in reset. A transfer whose valid and ready are both high at the edge at
which a level first samples its reset completes on both sides, because both
sides see the same registered handshake. The record is then lost with the rest
of the router's contents.

9.2 Core reset alone
--------------------

A core reset while ``presetn`` stays high has the following effects.

- Every record inside the router is lost, including records in the banks,
  the crossbar, the delivery and local FIFOs and the D2D adapter.
- Every register returns to its reset value, so ROUTE_EN is cleared.
- The in-flight counters are cleared, and after the reset ends the node map
  is cleared by hardware (section 3.2).
- ``d2d_link_up`` falls, so the other die stops sending and discards records
  in transit from this die (section 10).
- The APB front end keeps running. An access that overlaps the core reset
  ends with ``apb_pslverr`` and has no effect, unless the core domain
  acknowledged it before the reset. A register write that completes before
  the reset is erased by it like every other register value. An access
  whose ``apb_psel`` rises at least 3 ``pclk`` cycles after ``rst_n`` rises
  and at least 6 cycles after it fell is performed normally. An earlier one
  can end with ``apb_pslverr`` without effect (section 5.1), and so can the
  first access after ``pclk`` runs again if it was stopped during the reset.
- After the reset, ingress stays closed until the node map clear has ended and
  software has set ROUTE_EN again.

9.3 APB reset alone
-------------------

An APB reset while ``rst_n`` stays high leaves traffic and every register
untouched. The APB transfer in progress is abandoned. If the core domain has
already performed it, the access stays performed, otherwise the core domain
drops it when it sees the request fall. A node map write through the common
window reaches the four slices in one cycle, so it is performed in all slices
or in none. After the reset ends, the first access waits until the front end
has seen the acknowledge low and then proceeds normally.

9.4 Ports during reset
----------------------

The state of each port group during a core reset, and the condition on which
it opens afterwards, are listed below.

=====================  ================================  =================================================
Port group             During core reset                 Opens when
=====================  ================================  =================================================
``eng*_in``            ``eng*_in_ready`` low             Node map clear ended and ROUTE_EN set
``eng*_out``           ``eng*_out_valid`` low            A record is delivered
``d2d_tx``             ``d2d_tx_valid`` low              Link active (section 10)
``d2d_rx``             Arrivals discarded                Link active
``d2d_*_credit``       No credit returned, credits       Link active
                       ignored
``d2d_link_up``        Low                               Section 10.1
APB                    ``apb_pslverr``                   Core active seen in the ``pclk`` domain
=====================  ================================  =================================================

From the third ``pclk`` edge at which ``presetn`` is sampled low,
``apb_pready`` stays low and no APB access completes. An access that is
ending can still complete in the first one or two cycles, because
``presetn`` passes a two-flop synchronizer. The crossbar and slice credit counters are reset together with the
buffers that they count, so no credit is exchanged at the end of a reset.


10 D2D link
===========

10.1 Link state
---------------

The other die's ``d2d_link_up`` is seen here as ``d2d_peer_up``. The link is
active in a cycle in which ``d2d_link_up`` is high and ``d2d_peer_up`` was
high two cycles earlier, as the receive rule of Interface section 2.3 takes
it. ``d2d_link_up`` is low during a core reset. It falls at the end of an
active cycle c when ``d2d_peer_up`` was low in cycle c - 1. So when
``d2d_peer_up`` is high for one cycle only, two cycles before this die raises
``d2d_link_up``, the link is active for one cycle and ``d2d_link_up`` falls
again at the next edge. ``d2d_link_up`` rises again only when all of the
following hold.

- The core domain is out of reset.
- It has been low for at least 2(L + 2) cycles (8 at L = 2), counted from
  its fall or from the end of the core reset (the second ``clk`` edge at
  which ``rst_n`` is sampled high), whichever is later.
- The receive FIFO and receive stages are empty and no credit is pending in
  the credit return stages.

A low ``d2d_peer_up`` while the link is not active does not lower
``d2d_link_up``, so both dies can raise their own signal and wait for the
other.

The minimum low time is set by the round trip of the link state. When one
die's ``d2d_link_up`` falls at an edge, the other die's input register holds
the fall L + 1 edges later and its own ``d2d_link_up`` falls on the next edge.
That reply reaches the first die's input register 2L + 3 edges after the first
fall. A die that raised its signal before holding the reply would still see
the other die's old high level, become active, drop again when the reply
arrives, and the two dies would keep restarting each other. The signal
therefore stays low for at least 2L + 4 cycles. The D2D adapter derives this
time from its parameter ``PHY_CYCLES``, which is L.

10.2 Operation while not active
-------------------------------

While the link is not active the router behaves as follows.

- The credit count of crossbar output 4 is held at zero, and flits granted to
  output 4 are discarded.
- No record is sent and no credit is returned. ``d2d_tx_valid`` and
  ``d2d_rx_credit`` are high only in a cycle that follows a cycle in which
  ``d2d_link_up`` was high. A record or credit sent in the cycle in which
  ``d2d_link_up`` falls is discarded by the other die.
- A record at the ``d2d_rx_*`` pins in cycle c is accepted when
  ``d2d_peer_up`` is high in cycle c and ``d2d_link_up`` is high in cycle
  c + 2, which is when the second receive stage judges it. All other arrivals
  are discarded.
- Pulses on ``d2d_tx_credit`` have no effect, because the credit count is
  held at zero.
- Records already in the receive FIFO are delivered to this die's engines.
- Bank 0 of every slice is left out by the scheduler and keeps its records.
- ``pressure[4]`` reads 1023, and records of unordered nodes homed on the
  other die stay on their producing engines (section 2.3). Records of ordered
  nodes homed on the other die wait in bank 0, and a full bank 0 stops its
  slice's ingress.

At the edge at which the link becomes active, the crossbar loads D2D_CREDITS
into the credit counter of output 4, and bank 0 is served again. Because each
die raises ``d2d_link_up`` only with an empty receive FIFO, the credits loaded
by the other die never exceed the free entries.

10.3 Records lost at a drop
---------------------------

When the link stops being active, the records below are lost. Every other
record is delivered, no record is delivered twice, and the records that are
delivered keep the order of section 2.4.

- Records for the other die that have left bank 0 and have not reached the
  ``d2d_tx_*`` pins: flits in the transmit stages, and flits that output 4
  takes from the crossbar input buffers while the link is not active. Those
  that still wait in the input buffers when the link is active again are
  sent, in order.
- Records that reach the other die's receive pins while its link is not
  active.
- Every record inside a die whose core domain is reset (section 9.2).

A record that an engine hands over after the link is active again is not
affected by the earlier drop.


11 Software procedures
======================

11.1 Start-up
-------------

After both resets the router is brought into service as follows.

1. Read STATUS until the read completes without ``apb_pslverr`` and
   CLEAR_DONE is 1.
2. Write the thresholds. Write D2D_CREDITS if the other die's receive FIFO
   depth differs from its reset value. A new D2D_CREDITS value takes effect
   at the next link-up.
3. Write the node map through the common window.
4. Set ROUTE_EN.

The D2D link comes up by itself once both dies are out of reset.

11.2 Remap
----------

A node map entry can be changed at any time for an unordered node. The home
or the ORDERED flag of an ordered node is changed as follows, so that its
records stay in order.

1. Clear ROUTE_EN on both dies, or stop every engine from producing records
   of the node.
2. Read STATUS on each die until ROUTER_IDLE is 1.
3. Read STATUS on both dies once more. If either shows ROUTER_IDLE at 0,
   return to step 2.
4. Write the new entry through the common window on both dies.
5. Set ROUTE_EN again on both dies.

A record crosses the link at most once, and every APB read lasts longer than a
crossing. Two rounds of reads that both show idle on both dies therefore leave
no record of the node in either router or on the link.


12 Modes, scan and clock gating
===============================

The router has a functional mode and a scan shift mode, which are defined
below.

==========  ===========  =============  =====================================
Mode        ``scan_en``  ``scan_mode``  Clocks
==========  ===========  =============  =====================================
``func``    0            0              ``clk`` 943 ps, ``pclk`` 10 ns
``shift``   1            1              ``clk`` and ``pclk`` 10 ns
==========  ===========  =============  =====================================

The design is fully scanned. Every flop is on a chain except the flops of
``wgr_sync`` and ``wgr_reset_sync``, and no chain mixes clocks. Each partition
has 8 chains on ``clk``. The top has 9 chains, which are listed below.

=========  =======  ========================================================================
Chains     Clock    Path
=========  =======  ========================================================================
0 to 7     clk      ``scan_in[i]``, ``u_slice0`` to ``u_slice3``, ``u_xbar``, the top's ``clk`` flops, ``scan_out[i]``
8          pclk     ``scan_in[8]``, the top's ``pclk`` flops, ``scan_out[8]``
=========  =======  ========================================================================

In the RTL the partition chains are connected in this order and each level's
own ``scan_out`` is tied to 0. The flow stitches the flops into the chains.

Wide register groups with a common enable (FIFO entries, head buffers, the
top's capture registers) are clock gated through ``wgr_clock_gate``. The
slice's ``xb_rx`` capture register is the exception: its enable is an input
that arrives 613 ps into the cycle, too late for a gate clocked ahead of its
group, so it loads through enable flops on the free clock. Its test enable is
``scan_en``, so every gated clock runs during shift. Narrow groups use enable
flops on the free clock instead: the slice's 256 in-flight counters of 9 bits
and bank 0's 256 peer entries of 2 bits each had a gate of their own at first,
and those 512 small branches split the slice's clock tree into arrival groups
about 150 ps apart (run 08). ``scan_mode`` is held at 1
throughout test and is carried to every partition.

The flow's own constraints leave ``scan_en`` and ``scan_mode`` free in both
modes, so that shift paths through gated clock branches receive hold repair.
OpenSTA treats a clock gate whose test enable is held at 1 by case analysis as
passing no edge, which would hide those paths. Only the sign-off modes hold the
two signals by case analysis.


13 Timing budgets
=================

13.1 Top ports
--------------

The top's port budgets are delays outside the router, which are listed below.

==============  ============  ============  ===========================================
Ports           Input delay   Output delay  Share of the period
==============  ============  ============  ===========================================
``eng*``        424 ps        424 ps        45% of ``clk``
``d2d_*``       472 ps        472 ps        50% of ``clk``, because the PHY sits across the die
``apb_*``       5 ns          5 ns          50% of ``pclk``
``scan_in*``    472 ps                      50% of ``clk``, in both modes
``scan_out*``                 472 ps        50% of ``clk``, in both modes
==============  ============  ============  ===========================================

``rst_n`` and ``presetn`` are asynchronous and reach only their synchronizers.
``scan_en`` and ``scan_mode`` are held by case analysis in both sign-off modes.
Only the flow's own constraints time ``scan_en``, over the shift period.

13.2 Slice and crossbar boundary
--------------------------------

The slice's ``xb_*`` ports carry 613 ps (65%) of input and output delay. With
30 ps of uncertainty this leaves 943 - 30 - 613 = 300 ps inside the slice,
between the pin and a register, in every orientation. Every budget version
keeps these ports at 613 ps or more.

The crossbar's first budgets are 380 ps of input delay and 360 ps of output
delay, which leave 533 ps and 553 ps inside the crossbar. A path between the
two partitions has 913 ps after uncertainty. The budgets share it as shown
below.

==================  ======  =========  ========  =====
Direction           Slice   Channel    Crossbar  Total
==================  ======  =========  ========  =====
Slice to crossbar   300 ps  80 ps      533 ps    913 ps
Crossbar to slice   300 ps  60 ps      553 ps    913 ps
==================  ======  =========  ========  =====

The channel between the partitions is at most 12 um wide, so 60 to 80 ps
covers its wire and the pin buffers. Both sides register every port right at
the pin.

13.3 Partition budgets, version 1
---------------------------------

The first budget version is written before assembly. Its partition port
budgets are listed below.

=========  ==============================================  ============  ============
Level      Ports                                           Input delay   Output delay
=========  ==============================================  ============  ============
Slice      ``eng_in_*``, ``eng_out_*``                     454 ps        454 ps
Slice      ``xb_*``                                        613 ps        613 ps
Slice      ``cfg_*``, ``prs_*``, ``slice_id``              472 ps        472 ps
Crossbar   ``p*_in_*`` and ``p*_out_credit`` (inputs)      380 ps
Crossbar   ``p*_out_*`` and ``p*_in_credit`` (outputs)                   360 ps
Crossbar   ``p4_link_up``, ``p4_credit_init``, ``idle``    472 ps        472 ps
Both       ``scan_*`` in ``shift``                         5 ns          5 ns
=========  ==============================================  ============  ============

The slice's ``eng_*`` budget is the top's 424 ps plus 30 ps for the top's port
buffer and the wire across the 8 um edge strip. ``cfg_*`` and ``prs_*`` are
registered on both sides and are budgeted at 50%. ``slice_id`` is tied to a
constant at the top and needs no exception. On the top's side of crossbar
port 4, the path from the port 4 input register to the crossbar pin has 380 ps
and the path from the crossbar pin to the first transmit stage has 360 ps,
which is what a slice and its channel have together.

13.4 Version 2
--------------

The second version is derived once from flat timing with extracted parasitics
across both levels. Both partitions are then closed again against it. The
slice's constraint set stays identical across the four placements, and the
slack at every slice port is recorded per placement.


14 Floorplan
============

14.1 Die
--------

The die is about 392 x 302 um and is set by the partitions. The placement of
the partitions and the top's own regions is shown below.

=======  ==================================  ====================  ================================
Row      West                                Centre                East
=======  ==================================  ====================  ================================
North    ``u_slice0`` (R0)                   12 um channel         ``u_slice1`` (MY)
Middle   APB front end, register block,      ``u_xbar`` (R0)       D2D adapter, first stages at
         pressure aggregation                                      the east edge
South    ``u_slice2`` (MX)                   12 um channel         ``u_slice3`` (R180)
=======  ==================================  ====================  ================================

Channels between partitions are 12 um, and an 8 um strip along each die edge
holds the port buffers. The die size follows from these figures.

- The width is 8 + 182 + 12 + 182 + 8 = 392 um.
- The height is 8 + 91 + 12 + 80 + 12 + 91 + 8 = 302 um.

The middle row leaves a region of 136 x 80 um on each side of the crossbar for
the top's own logic, which needs a small part of it. The die size is therefore
set by the slices and the crossbar.

Engine ports 0 and 1 are on the north edge, 2 and 3 on the south edge, the
D2D port on the east edge, and APB, scan, clocks and resets on the west edge.

14.2 Slice
----------

The slice outline is a 2:1 rectangle, about 182 x 91 um, at 54% utilization of
standard cells and macros. In R0 the engine edge is north and the crossbar
edge south. The ``xb_*`` pins lie at the east end of the south edge, so the
mirrored and rotated copies bring them to the corner next to the crossbar. The
``cfg_*``, ``prs_*``, ``slice_id``, ``scan_*`` and ``rst_n`` pins lie on the
south edge west of them. The regions of the slice are listed below.

=========  ============  ============================================================
Region     Width         Contents
=========  ============  ============================================================
West       47.5 um       Ingress below the ``eng_in_*`` pins, node map SRAM with its pins toward ingress, steering, in-flight counters
Middle     86.9 um       The four bank SRAMs as two facing pairs, each pair around a 10 um channel for pin access and bank logic
East       47.5 um       Bank scheduler, bank mux and ``xb_tx`` register at the south-east pins, delivery and local FIFOs, ``eng_out`` register below its pins
=========  ============  ============================================================

The middle region holds bank 0 (MY), a channel, bank 1 (R0), then bank 2 (MY),
a channel and bank 3 (R0), which is 4 x 16.72 + 2 x 10 = 86.9 um. The SRAMs
have their pins on one long edge, so each pair faces its channel. The SRAMs
stand 84 um high in the 91 um outline, with a 2 um keep-out at each end. The
west and east regions share the remaining width equally.

The macros block M1 to M4. East-west signals cross them on M6 and north-south
signals on M5. The slice's M5 straps stand every 2.7 um and its M6 straps,
which are its supply pins, every 5.4 um (section 14.5), so the straps take
about 12% of each of those layers' tracks.

14.3 Crossbar
-------------

The crossbar is a square of about 80 um at 52% utilization, because it is
bound by wires. Each input buffer sits next to its port's pins, the allocator
in the centre and each output register next to its output pins. Ports 0 and 1
are on the north edge (west and east halves), ports 2 and 3 on the south edge,
and port 4 with ``p4_link_up`` and ``p4_credit_init`` on the east edge. The
pin order of ports 1 and 3 mirrors that of ports 0 and 2 to match the flipped
slices. ``clk``, ``rst_n``, ``idle`` and ``scan_*`` are on the west edge.

14.4 Pin counts
---------------

The pin counts of the crowded edges are listed below.

======================================  ======  ==========  ===================================
Edge                                    Pins    Length      Pitch needed
======================================  ======  ==========  ===================================
Slice ``xb_*`` group                    265     40 um       0.151 um
Crossbar north or south (two ports)     534     80 um       0.150 um
Crossbar east (port 4 and link)         273     80 um       0.293 um
Slice engine edge                       260     182 um      0.700 um
Die north or south (two engines)        520     392 um      0.754 um
Die east (D2D)                          266     302 um      1.135 um
Die west (APB, scan, clocks, resets)    109     302 um      2.771 um
======================================  ======  ==========  ===================================

On every third M5 track (0.144 um) the slice group needs 38.2 um and the two
ports of a crossbar edge need 76.9 um of their 80 um. These edges are the
tightest in the design, because eight 128-bit buses converge on the crossbar.
The ``xb_*`` group of each slice lies opposite its crossbar port, so the buses
cross the 12 um channel straight on M5.

14.5 Layers and power grid
--------------------------

Partitions route signals on M1 to M6, and their grids end on M6. The
partition grid has M1 and M2 rails, M5 straps, which cross the SRAMs' M4 power
pins, and M6 straps, which are the partition's supply pins. The top routes
signals on M7 over the partitions and on M1 to M7 in its own regions. M8 and
M9 carry power only and are fed at bumps on a 50 um pitch. Sections 15.3
and 15.4 derive the grids.

14.6 Size from the first synthesis
----------------------------------

The outlines above are first figures. They are derived again from the areas of
the first synthesis with the formulas below, where A_s and A_x are the
standard-cell areas of the slice and the crossbar.

- The slice's macro area is 4 x 16.72 x 84 + 8.36 x 42 = 5,969 um².
- The slice height is H_s = sqrt((A_s + 5,969) / (2 x 0.54)), and its width
  is W_s = 2 H_s.
- The crossbar side is S_x = sqrt(A_x / 0.52).
- The die width is 2 W_s + 12 + 16, and the die height is
  2 H_s + S_x + 24 + 16.

The first figures assume 2,974 um² of standard cells in a slice (0.165 um² per
cell) and 3,328 um² in the crossbar (0.139 um² per cell). The slice height must
stay at 88 um or more for the SRAMs and their keep-out, which holds while A_s
is at least 2,394 um². The crossbar depth is then set to 5 or 6, whichever
brings the total nearer 105,000 cells. The in-flight counter array is
synthesized first, because it is the largest unit of the slice.

The table below gives the plan against the first synthesis (run 01 of the run
records) and the outlines that the flow derived from it. The flow sizes each
partition from its standard-cell area after the scan swap, which is larger
than the synthesized area because every flop becomes a scan flop.

================================  ================  ==========================
Quantity                          Plan              First synthesis
================================  ================  ==========================
Slice cells                       18,000            23,854
Slice standard-cell area A_s      2,974 um²         4,101 um² (4,617 scanned)
Slice outline W_s x H_s           182 x 91 um       203.04 x 101.52 um
Crossbar depth                    5                 5
Crossbar cells                    24,000            10,823
Crossbar standard-cell area A_x   3,328 um²         1,990 um²
Crossbar side S_x                 80 um             69.12 um
Top cells                         9,000             6,233
Die                               392 x 302 um      434.16 x 313.20 um
Total cells                       105,000           112,472
================================  ================  ==========================

Depth 5 is kept, because depth 6 adds about 2,300 crossbar cells and moves the
total further from 105,000. The slice is 33% above its estimate and the
crossbar 55% below, so the die is about 11% wider and 4% taller than planned.

As routed, the router holds 179,641 cells, of which synthesis and the scan
swap gave 127,792. Depth 5 is still the nearer of the two settings to
105,000 cells, so the corrected figures above stand, and no logic is added
or removed to meet the plan. The table below splits the routed count of each
level by kind, from the final databases of run 18 (slice and crossbar) and
run 20 (top) as ``make cell-breakdown`` reads them. The router column counts
the slice four times.

.. table:: Cells as routed, by kind

   ===================  =============  ================  ===========  ========
   Kind                 Slice, run 18  Crossbar, run 18  Top, run 20  Router
   ===================  =============  ================  ===========  ========
   Logic                20,565         6,543             2,981        91,784
   Scan flops           7,095          4,241             3,196        35,817
   Other flops          0              0                 10           10
   Clock gates          28             30                28           170
   Clock tree           1,177          993               841          6,542
   Hold buffers         2,869          3,497             3,383        18,356
   Timing repair        5,204          2,463             3,672        26,951
   Tie cells            0              0                 11           11
   Cells                36,938         17,767            14,122       179,641
   Tap and endcap       3,450          746               8,772        23,318
   ===================  =============  ================  ===========  ========

The count is the ``cells`` figure of the flow's final summary. It leaves out
the SRAMs and partitions, every master of type CORE_SPACER (fill and decap
cells) and every master of type CORE_WELLTAP, so the tap and endcap cells
below the total are not part of it. Flops, clock gates and tie cells are
classed by their master, and the other cells by the instance names that
synthesis and the back-end tools give them. The other flops are the top's ten
synchronizer and reset flops, which stay out of the scan chains. The back end
adds 51,849 cells, 29% of the router: timing repair 26,951 (among them
repair_design's fanout buffers 10,265, load-slew repeaters 5,637 and long-wire
repeaters 5,011, and 5,775 port buffers), hold repair 18,356, and the clock
trees 6,542, of which 2,224 are dummy loads. The top's hold buffers are
3,383, against 3,691 in run 10 before the trunk.


15 Power and IR drop
====================

15.1 IR drop budget
-------------------

The static IR drop is at most 3% on each rail. A cell inside a partition is fed
through the top's grid and then the partition's grid, so the two drops add.
The budget is therefore split into 2.5% for the top and 0.5% for each
partition.

15.2 SRAM power
---------------

The specification gives 3 mW for each ``fakeram_256x128`` and 1 mW for each
``fakeram7_256x32`` at full rate, 13 mW in a slice's SRAMs. The kit's SRAM
models give about 3 mW for each of both kinds at 1.06 GHz, which meets the
first figure and exceeds the second, so the IR analysis takes the models'
power and adds nothing (about 15 mW in a slice's SRAMs). Standard-cell power
comes from the activity of the sustained workload.

15.3 Partition grid
-------------------

The grids are sized from the current that each instance draws on each rail
at full rate. The powers below are those of the sign-off runs that sized
them, from the activity of the sustained workload, with the specification's
SRAM powers then added to the models' own. Run 27, without that addition,
gives 26.9 mW for each slice and 119.5 mW for the router.

================  ========  ================  ==================
Instance          Power     Current per rail  Source
================  ========  ================  ==================
Slice, each       39.9 mW   57.0 mA           sign-off, run 09
Crossbar          6.3 mW    9.0 mA            sign-off, run 08
Top's own cells   5.4 mW    7.7 mA            sign-off, run 10
Router            171.3 mW  244.8 mA          sign-off, run 10
================  ========  ================  ==================

A partition has M1 and M2 rails on its rows, M5 straps in VSS-VDD pairs and
M6 straps, which are its supply pins. The slice's SRAMs draw 28 mW of its
40 mW through thin M4 pins, so the slice has its M5 pairs every 2.7 um and its
M6 pins every 5.4 um, 19 on each net. The crossbar has no SRAM and is bound by
wires, so it keeps M5 pairs every 5.4 um and M6 pins every 10.8 um.

Rows end at each SRAM's 2 um halo, and a strap that falls inside a halo takes
no via to the rails. In run 09 the first VSS strap of the channel between
banks 2 and 3 lay inside bank 2's halo, and the channel's cells dropped
5.88 mV. Each halo edge that faces rows now gets a strap of each net just
outside it, wherever the pairs leave none within 0.5 um and there is room.

15.4 Top grid
-------------

The IR solver joins a hardened partition to the top's grid at one node, which
it ties to the middle of each of the partition's pin shapes. A slice's
57.0 mA therefore enters the top's grid on the vertical centre line of its
outline, in every placement, at 3.0 mA a pin. From the bumps the current
spreads in M9, crosses to M8, runs sideways in M8 to that line, and goes down
through M7 and V6 to the pins. The top's layers are listed below.

=====  ========  =========  =========  ======================================================
Layer  Width     Spacing    Pitch      Extent and vias
=====  ========  =========  =========  ======================================================
M5     0.12 um   0.072 um   5.4 um     Channels and edge strips, as in the partitions
M6     0.288 um  0.096 um   5.4 um     Channels and edge strips
M7     0.544 um  0.072 um   5.373 um   Whole die, one pair astride each partition's centre line; 21 V6 cuts at each crossing
M8     1.8 um    1.0 um     5.6 um     Whole die; 161 V7 cuts at each crossing with M7
M9     1.8 um    1.0 um     5.6 um     Whole die, fed at the bumps; 256 V8 cuts at each crossing with M8
=====  ========  =========  =========  ======================================================

The M7 pitch is the one nearest 5.4 um that fits a whole number of steps
between the centre lines of the two slice columns, 214.92 um apart. Each net
then reaches a pin within 0.04 um of its middle. The pairs leave about three
quarters of the M7 tracks to the top's signals, which route only short
stretches on M7 (134 um in 65 nets in run 10). M8 and M9 take the widest
straps below the 2 um width limit, with the 1 um spacing that the technology
asks between wide straps, so each net covers a third of each layer
(1.25 ohm a square). The bumps of each rail stand on a 50 um grid centred on
the die, the VSS grid half a pitch off the VDD grid, and a bump's 16 um pad
lands on every M9 strap of its rail beneath it.

The drop at the slice that drops most on each rail is split by step in the
table below. Each figure is the part of the drop that goes when the step's
layer is made ideal, one step after another from the bumps down, so the steps
add up to the total. The figures come from an exploratory solve with
OpenROAD's IR solver on run 10's placement, with its sign-off powers and the
slice pins of the new partition grid. The bump current is the average over
the 45 VDD and 48 VSS bumps.

================================  =====  ========  ========  ============  ==================  ==================
Step                              Layer  Width     Pitch     Current       VSS, ``u_slice1``   VDD, ``u_slice2``
================================  =====  ========  ========  ============  ==================  ==================
Bump pads and spreading           M9     1.8 um    5.6 um    5.3 mA/bump   1.88 mV             2.28 mV
M9 to M8                          V8     256 cuts  5.6 um    5.3 mA/bump   0.29 mV             0.12 mV
Sideways run to the centre line   M8     1.8 um    5.6 um    57.0 mA       2.67 mV             0.67 mV
M8 to M7                          V7     161 cuts  5.6 um    57.0 mA       0.33 mV             0.35 mV
Down the pair to each pin         M7     0.544 um  5.373 um  3.0 mA/pin    0.64 mV             0.81 mV
M7 to the pins, and the pins      V6     21 cuts   5.4 um    3.0 mA/pin    1.06 mV             1.06 mV
Top                                                                        6.87 mV (0.98%)     5.29 mV (0.76%)
Inside the slice                  M1-M6                                    1.18 mV (0.17%)     1.36 mV (0.19%)
Router                                                                     8.05 mV (1.15%)     6.65 mV (0.95%)
================================  =====  ========  ========  ============  ==================  ==================

The sideways run in M8 sets the width of M8 and M9. A slice's centre line lies
7.5 um from the nearest VDD bump column and 17.5 um from the nearest VSS
column, so VSS has the longer run. With the pads' inner edges d1 = 9.5 um and
d2 = 24.5 um from the line on either side, over the slice height H of
101.5 um, the run is R = R_s d1 d2 / ((d1 + d2) H) = 0.072 ohm. R_s is
1.06 ohm a square, that of M8 together with the slice's M6 pins. At 57.0 mA
this is 4.1 mV, against 4.8 mV in the solve for the bumps, M9, V8 and M8
together. A V6 array of 21 cuts is 0.39 ohm, or 1.2 mV at 3.0 mA a pin,
against 1.06 mV in the solve. The worst rail thus uses 0.98% of the top's
2.5%.

The same solve on the grids of run 10 gave the figures below. It matches the
sign-off of run 10 to within 0.06% of the supply, so it was used to compare
grids ahead of the next sign-off runs, which will give the sign-off figures
of the new grids. The three rows with a new grid or new slice pins at the top
take the partitions' powers alone, which moves the partitions' drop by
0.2 mV at most.

==================================================  ================  ================
Grid                                                VDD               VSS
==================================================  ================  ================
Run 10, sign-off                                    52.6 mV (7.51%)   58.4 mV (8.34%)
Run 10, exploratory solve                           52.6 mV (7.51%)   58.0 mV (8.28%)
Run 10's top grid, new slice pins                   36.5 mV (5.22%)   41.3 mV (5.90%)
New top grid, run 09's slice pins                   7.7 mV (1.10%)    9.1 mV (1.30%)
New top grid, new slice pins                        5.3 mV (0.76%)    6.9 mV (0.98%)
Slice, run 09, sign-off                             3.15 mV (0.45%)   5.88 mV (0.84%)
Slice, new grid on run 09's placement, solve        1.36 mV (0.19%)   1.18 mV (0.17%)
==================================================  ================  ================

``make drop-maps`` draws each level's drop from its last sign-off run
(``doc/images/LEVEL_ir_vdd.png`` and ``_ir_vss.png``). Each instance is
coloured over its outline on a scale from no drop to the level's share, and
drops beyond the share are red.

15.5 Estimates
--------------

The SRAM views are abstract and typical-only. The Liberty models give one
clock-to-output delay (218 ps) and one setup and hold time (50 ps) at the
typical corner, which are used unchanged at SS and FF, and the LEF views give
pins and obstructions only. Every timing figure on a path to or from an SRAM,
and every IR figure, is therefore an estimate.


16 Verification figures
=======================

The testbench reports the two figures below from the sustained workload, a
permutation in which every crossbar port carries one flit per cycle, with the
other die modelled at L = 2.

=======================  ==========  =============================================================
Figure                   Target      Definition
=======================  ==========  =============================================================
``port_rate_pct``        100%        Lowest of the ten crossbar port rates (five inputs, five outputs) over a window of at least 2,000 cycles, in percent of one flit per cycle
``credit_loop_cycles``   5 or fewer  Longest measured slice credit loop, from the load of ``xb_tx`` to the count of its returned credit
=======================  ==========  =============================================================

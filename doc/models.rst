Protocol models
===============

Two Murphi models check the router's credit and link-state protocol and its
egress bank pipeline at the smallest sizes at which requests collide.
``credit_link.m`` is a message model of the credit loops and of the D2D link
between two dies, and ``bank_pipeline.m`` is a cycle model of one egress bank,
the bank scheduler and the crossbar input buffer.  ``make model`` generates
each checker with rumur, compiles it with ``gcc -O2 -mcx16`` and runs it with
a limit of 300 s.  A configuration passes only with its expected outcome: no
error for the rules that the specification adopts, and the stated
counterexample for each rule that it replaced.  The runs are not part of CI.


1. Runs
-------

The configurations and their results are listed below.  Times are for a
15-thread machine; counterexamples run on one thread, so that rumur's
breadth-first search returns the shortest trace.  ``credit_link`` takes 35 s
on one thread, and ``make model`` takes about two minutes with compilation.

.. list-table::
   :header-rows: 1
   :widths: 30 40 14 6 10

   * - Configuration
     - Rule under check
     - States
     - Time
     - Result
   * - ``credit_link``
     - link_up held low for one round trip after every drop
     - 2,442,371
     - 4 s
     - no error
   * - ``credit_link_plan``
     - link_up raised as soon as the die is out of reset
     - 129,300
     - 1 s
     - credit overrun
   * - ``credit_link_drain_only``
     - link_up held low only until the receive side drains
     - 5,891
     - <1 s
     - drop answers a drop
   * - ``credit_link_drain_only_credits``
     - as above, without the drop check
     - 156,483
     - 1 s
     - credit overrun
   * - ``credit_link_blocked_output``
     - output 4 keeps its entries while the link is down
     - 31,437
     - <1 s
     - deadlock
   * - ``bank_pipeline``
     - bypass behind the returning read, head depth 3
     - 300,827
     - 2 s
     - no error
   * - ``bank_pipeline_plan``
     - no bypass while a read is in flight
     - 378,588
     - 18 s
     - half rate
   * - ``bank_pipeline_same_edge``
     - bypass while a read is in flight, both into one head entry
     - 337,355
     - 16 s
     - record lost
   * - ``bank_pipeline_head_two``
     - head depth 2
     - 237,249
     - 11 s
     - two thirds rate
   * - ``bank_pipeline_buffer_four``
     - crossbar input buffer depth 4
     - 17,274
     - 1 s
     - four flits in five cycles

Each counterexample configuration is the source model with one or two
constants changed (one line removed for ``credit_link_drain_only_credits``),
written to ``build/murphi/`` with its log.


2. Message model
----------------

2.1 Structure
~~~~~~~~~~~~~

The sender die holds one slice with two banks, the crossbar input buffer,
output 0 with the delivery FIFO of a local engine, and output 4 with the two
transmit stages.  The receiver die holds the receive FIFO and its credit return
stages.  Each wire between the dies is an in-order queue of flits or credits
and of the link_up changes of the die that drives it.  Every rule is one event
(a message sent or taken, a counter updated, a reset asserted or released), and
rumur explores every order of events.

The model sizes are compared with the design below.

.. list-table::
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - Crossbar input buffer
     - 2 entries
     - 5 entries
   * - Delivery FIFO
     - 1 entry
     - 6 entries
   * - Receive FIFO and credits loaded at link-up
     - 2
     - 16
   * - Banks in the slice
     - 1 local, 1 for the other die
     - 3 local, 1 for the other die
   * - Records in flight on each wire
     - 3 and a link_up change
     - bounded by credits

2.2 Link rules
~~~~~~~~~~~~~~

A die's link is active while its own link_up and the peer's link_up, as it
sees it, are both high and the die is out of reset.  On the rising edge of
active the sender loads the transmit credits, and while it is not active the
count is 0, credits are ignored and arrivals are discarded.  A die drops its
link_up on a core reset, and under rules 1 and 2 also when it sees the peer's
link_up fall.  The rules set when link_up rises again.

.. list-table::
   :header-rows: 1

   * - Rule
     - link_up rises when
   * - 0
     - the die is out of reset
   * - 1
     - also the receive FIFO is empty, no credit is in the return stages and the
       transmit stages are empty
   * - 2
     - also the peer has seen the drop, and every link_up change that the peer
       sent before it saw the drop has arrived

Rule 2 is the untimed form of a minimum low time that is longer than the
link-state round trip, given in section 4.

2.3 Properties
~~~~~~~~~~~~~~

The properties are checked in every reachable state.

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - No overflow
     - A flit that reaches a full input buffer, delivery FIFO or active receive
       FIFO, or a credit that would raise a counter above its buffer depth, is
       an error.
   * - Unexpected messages
     - A flit at the sender, a credit at the receiver, or a link_up change equal
       to the level already seen, is an error.
   * - No duplication, order
     - The stream to the other die carries one red and later one blue record
       among white ones.  Red or blue delivered twice, or blue delivered while
       red is neither delivered nor lost, is an error.
   * - Loss only where allowed
     - Records leave the model only when delivered or at the places listed in
       section 4.  When the model is empty, red and blue must have been
       delivered or lost there.
   * - No credit while down
     - The transmit count is 0 whenever the sender's link is not active.
   * - Link settles
     - A drop never answers a drop that was itself an answer, so link_up cannot
       toggle back and forth between the dies.
   * - No deadlock
     - Faults end either with both dies running or with the receiver held in
       reset, and no record enters after that.  Every path must then end with
       the model empty and both links active, or, with the receiver held in
       reset, with the local records delivered.  Any other state without an
       enabled rule is reported by rumur.

2.4 Decisions
~~~~~~~~~~~~~

The model rests on the following choices.

- Records are told apart by colour, so the check covers any record by data
  independence.  Only the stream to the other die is coloured; local order is
  checked in the pipeline model.
- Each wire is in order.  Flits and credits may lag a link_up change, as
  they do behind the model's transmit and return stages, but never overtake
  one, so the RTL must not give ``d2d_peer_up`` more stages than the data and
  credit inputs.
- The part of the minimum low time of link_up that covers the transmit stages
  is represented by those stages being empty before link_up rises.
- A reset leaves the peer's link_up, as sampled, at the level on the wire.
- Data never takes the last slot of a wire, so that a reset can always send its
  link_up change.
- The receiver does not transmit and the sender does not receive.  The link
  rules are the same on both dies, so the reverse direction is the mirror image.

2.5 Left out
~~~~~~~~~~~~

The model leaves out cycle timing, the reverse data direction, pressure
steering and the node map, the other crossbar inputs, crossbar input 4 behind
the receive FIFO (each record leaving the receive FIFO counts as delivered), the
local FIFO and the delivery merge, and the APB domain.


3. Pipeline model
-----------------

3.1 Structure
~~~~~~~~~~~~~

One rule is one clock edge, with the bank, the scheduler and the crossbar input
updated together from the state before the edge.  The edges of the crossbar
credit loop are those of the plan: the flit loads ``xb_tx`` (edge 0), is written
into the input buffer (1), is granted (2), leaves through the output register,
which frees the entry and sets the credit (3), the slice captures the credit
(4) and counts it, so that a flit loads ``xb_tx`` at the same edge (5).

The inputs of each edge are a record from ingress (none, white, red or blue), a
head flit in another bank bound for output 1, and a downstream credit at each
crossbar output.  The model sizes are listed below.

.. list-table::
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - Bank SRAM
     - 2 records
     - 256 records
   * - Head buffer
     - 3 entries
     - 2 entries in the plan
   * - Crossbar input buffer and slice credits
     - 5
     - 5
   * - Banks
     - 1, and one source for another output
     - 4
   * - Crossbar outputs
     - 2
     - 5

3.2 Bank rules
~~~~~~~~~~~~~~

Every bank decision is taken from registered state, so that ``push_ready`` has
no path from the scheduler.

.. list-table::
   :header-rows: 1

   * - Decision
     - Rule
   * - SRAM read
     - The SRAM holds a record and the head entries plus the read in flight are
       fewer than the head depth.
   * - Bypass allowed
     - The SRAM holds none and the head entries plus the read in flight are
       fewer than the head depth.  Rule 0 also needs no read in flight.
   * - ``push_ready``
     - The SRAM is not full, and either a bypass is allowed or no read is issued
       in this cycle.  A read has priority over a write.
   * - Head write
     - A returning read is written first and a bypassed record behind it, at
       the same edge.  Rule 1 writes both into one entry and the read wins.
   * - Pop
     - The head is valid, a credit is counted or captured, and the round robin
       between the bank and the other source selects the bank.

3.3 Properties
~~~~~~~~~~~~~~

The properties are checked at every edge.

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - Order, no duplication
     - As in the message model, for the bank's records at output 0.
   * - No loss
     - When the pipeline is empty, red and blue have been delivered.
   * - No overflow
     - Head buffer, SRAM, input buffer and slice credit count stay within their
       depths, and the SRAM never reads and writes in one cycle.
   * - Progress
     - A head that is valid with a credit counted waits one cycle at most for
       the round robin, and the oldest entry for an output that has a credit
       waits one cycle at most for the allocator.
   * - Throughput
     - Once a stall ends for good (ingress pushes every cycle, the other source
       is empty, both outputs have credits), the bank pops at every edge from
       the fourth on while it holds records.

The first three edges after the stall are exempt because a credit freed at the
end of the stall needs them to reach the counter.  The throughput
counterexamples exempt 20 edges, ten times the SRAM depth, to show that the
lost rate does not recover.

3.4 Decisions
~~~~~~~~~~~~~

The model rests on the following choices.

- The head buffer has 3 entries.  With 2 entries and the registered read rule,
  a bank that has written to its SRAM during a stall settles into a
  three-cycle pattern (SRAM write, SRAM read, read and bypass landing
  together) and carries two flits in three cycles for as long as ingress keeps
  pushing (``bank_pipeline_head_two``).  A read decision that looked at the pop
  would need ``push_ready`` to depend on the scheduler.
- The other three banks are one source with its own output, enough to make
  two outputs' requests meet in the input buffer and the round robin choose.
- A crossbar output's downstream credit is an input of each edge, so that
  every stall pattern is explored.
- Ingress may offer a different record after a refused push.  The ingress
  pipeline and skid buffer are outside the model.

3.5 Left out
~~~~~~~~~~~~

The model leaves out the ingress pipeline, the node map and in-flight counters,
pressure, the other crossbar inputs and output arbitration between them, the
delivery path, reset, the SRAM's undefined read data in cycles without a read,
and the sideband fields.


4. Results for the specification
--------------------------------

The models add the following rules to the specification.

- After every drop, ``d2d_link_up`` stays low for longer than the link-state
  round trip, so that a die never raises it while it still sees the peer's
  link_up from before the drop.  One way takes L cycles of PHY and S flops from
  the ``d2d_peer_up`` pin to the link logic, and the peer answers one cycle
  after it sees the drop, so the round trip is 2(L + S) + 1 cycles and the
  minimum low time is 2(L + S) + 2 cycles.  With the single input register of
  the specification (S = 1) this is 2L + 4 cycles, 8 at L = 2.  A hold of four
  cycles is enough only when the core reset before it lasts the rest of the
  round trip.
- Records are lost only in a die that resets (banks, crossbar buffers, delivery
  FIFOs, transmit stages, receive FIFO), at crossbar output 4 and in the
  transmit stages while the link is not active, and on arrival at a die whose
  link is not active.  Records that the sender sends before it sees the peer's
  drop belong to the last group.
- The bank's head buffer has 3 entries (``HEAD_DEPTH``), and its read,
  bypass and ``push_ready`` decisions are those of section 3.2.
- A crossbar input buffer of 5 entries sustains one flit per cycle for a
  single stream.  At 4 entries a port carries four flits in five cycles.
- A bank returns to one flit per cycle from the fourth cycle after a stall
  ends, which the stall run measures.  With the bypass rule of the plan it
  stays at half rate, and with a two-entry head buffer at two thirds, while
  ingress keeps pushing.


5. Counterexamples as test cases
--------------------------------

Each counterexample is a directed case for the testbench.  The traces are
shortened from ``build/murphi/NAME.log``.

5.1 Credit overrun after a short sender reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``credit_link_plan`` and ``credit_link_drain_only_credits``, for runs
``+test=core_reset`` and ``+test=link``.  Run D2D traffic at full rate,
reset one die's core for the minimum three cycles while the other die is
returning credits, and check that the transmit count never exceeds 16 and the
peer's receive FIFO never overflows.

.. code-block:: text

   step   event
   1-5    both dies raise link_up and see each other; the sender loads 2 credits
   6-12   one record crosses, leaves the receive FIFO, its credit is on the wire
   13-14  the sender's core resets (link_up falls) and leaves reset
   15     the sender raises link_up, still sees the receiver's link_up high,
          is active and loads 2 credits
   16     the old credit arrives: 3 credits for 2 entries

5.2 Link drop answering an answer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``credit_link_drain_only``, for run ``+test=core_reset``.  After a core reset
of minimum length, each die's link_up must fall once and rise once, and the
transmit credits must load once.

.. code-block:: text

   step   event
   1-4    both links up and active
   5      the sender's core resets; link_up falls
   6      the receiver sees the drop and answers with its own drop
   7-8    the sender leaves reset and raises link_up while it still sees the
          receiver's old link_up, so it is active and loads credits
   9      the answer arrives while the sender's link_up is high: the sender
          drops again, and the receiver will answer again

5.3 Local traffic stopped by a down link
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``credit_link_blocked_output``, for run ``+test=link``.  Hold the other die
down, offer records for it and local records from the same engine, and check
that local records keep flowing at full rate.

.. code-block:: text

   step   event
   1-7    two records for the other die fill the input buffer; a local record
          waits in its bank with no credit left
   8-9    the sender's link_up rises and the receiver sees it
   10-11  the receiver's core resets and stays in reset
          output 4 holds no credit, so the buffer never drains: deadlock

5.4 Half rate after a stall
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``bank_pipeline_plan``, for run ``+test=stall``.  Stall one output until a few
records wait in the SRAM, release it while ingress keeps pushing, and check one
pop per cycle from the fourth cycle on.

.. code-block:: text

   edge   event
   1-4    both outputs stalled: other banks' flits and the bank's records
          take four credits; two records in the head
   5-8    stall ends; the last credit is used, the head fills (3), two
          records are written to the SRAM, and the first credit comes back
   9-10   the SRAM drains at one read per edge while the head pops
   11     the last read returns; the pushed record may not bypass a read in
          flight, so it is written to the SRAM
   12     SRAM read issued, ingress waits, the head pops and is empty
   13     the read returns and the next record is written to the SRAM: no pop
   14-25  edges 12 and 13 repeat, one flit every two cycles

5.5 Record lost beside a returning read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``bank_pipeline_same_edge``, for runs ``+test=ordered`` and ``+test=random``.
Send an ordered node's stream with credit stalls so that a record arrives in
the cycle after the last SRAM read is issued, and check that every record is
delivered in order.

.. code-block:: text

   edge   event
   1-6    outputs mostly stalled: the head fills (3) and one white record is
          written to the SRAM
   7      SRAM read issued
   8      red record pushed: the SRAM is empty and a head entry is free, so it
          bypasses; the read returns at the same edge into the same entry
   9-12   the pipeline drains without the red record

5.6 Bubble with a two-entry head buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``bank_pipeline_head_two``, for run ``+test=stall``.  The check of 5.4 fails
in the same way with a two-entry head buffer and a single record written to
the SRAM.

.. code-block:: text

   edge   event
   1-3    both outputs stalled: other banks' flits take three credits; one
          record in the head
   4-7    stall ends; the last two credits are used, the head fills (2), and
          the next record is written to the SRAM as a credit comes back
   8      SRAM read issued, ingress waits, the head pops and is empty
   9      the read returns and the next record lands behind it (head 2), but
          the head was empty before the edge: no pop
   10     the head pops; the next record is written to the SRAM, because the
          head was full before the edge
   11-24  edges 8 to 10 repeat, two flits every three cycles

5.7 Input buffer of four entries
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``bank_pipeline_buffer_four``, for run ``+test=workload``.  A single stream from one input to one output must carry
one flit per cycle, which holds at 5 entries.

.. code-block:: text

   edge   event
   1      another bank's flit takes a credit; stall ends
   2-4    the bank pops at every edge, credits 2, 1, 0
   5      no credit: the first credit is counted at the fifth edge after its
          flit left

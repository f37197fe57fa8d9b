Design review
=============

The plan of Crawfish-WGR was reviewed before design work, and every finding
was shown with a failing case.  Rows R1 to R13 are the findings on the plan,
S1 to S6 those of the review of the changes that followed, and S7 a fault
found in the released design.  M1 and M2 were found
by the protocol models (Protocol models, section 4).


1. Findings
-----------

Each finding is listed with its failing case, its fix or the reason for none,
and the test or run that covers it.  Testbench runs are named ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 32 20

   * - No.
     - Severity
     - Failing case
     - Fix or reason
     - Covered by
   * - R1
     - serious
     - With requests taken from the input FIFO head, one stream from one input
       to one output is granted every other cycle (50%), or the credit loop
       grows to 6 cycles (83%).
     - Requests come from entry state registered at the write edge, a granted
       entry leaves the request set at the grant edge, and each output takes
       its oldest entry.
     - ``+test=workload`` (single streams and ``port_rate_pct``); ``make
       model`` (``bank_pipeline``, ``bank_pipeline_buffer_four``)
   * - R2
     - serious
     - Engine 1 holds ``eng1_out_ready`` low; output 1 runs out of credits,
       every input buffer head becomes a flit for output 1, and all five ports
       stop, then the other die.
     - Flits for other outputs pass a blocked one while entries remain.  A
       buffer full of flits for a stopped output still stops its input, as the
       specification states, and pressure steering relieves it.  Lanes per
       destination would need four times the buffer.
     - ``+test=stall`` (other ports measured during the stall, no loss, order,
       full rate after); ``make model`` progress checks
   * - R3
     - serious
     - A record bypasses into the head buffer while the last SRAM read is in
       flight and lands beside the returning record, so a record is lost or an
       ordered node is reordered.
     - Bypass only when the SRAM holds none and a head entry stays free; a
       record that arrives while the last read returns is written behind it
       (S3).
     - ``+test=ordered`` with credit stalls around the bypass threshold;
       ``+test=random``; ``make model`` (``bank_pipeline_same_edge``)
   * - R4
     - serious
     - The D2D loop is 12 + 2L cycles, so a PHY of L = 3 gives 89% on port 4
       with 16 entries, and a receive stage between the FIFO and port 4
       stretches the crossbar loop.
     - L = 2, receive FIFO depth 16 derived from it and kept as a parameter,
       FIFO next to port 4, both adapter stages on the pin side.
     - ``+test=workload`` with the peer at L = 2; ``+test=link``
   * - R5
     - serious
     - One die resets alone: the other die's transmit credits stay at 0 for
       good, or are reloaded while the peer still holds flits and overrun it.
     - ``d2d_link_up`` and ``d2d_peer_up``; the count is 0 while either side is
       down and loads at link-up; arrivals are discarded while down; lost
       records are stated.  Completed by S1 and M1.
     - ``+test=core_reset``, ``+test=link``, each followed by traffic at
       full rate; ``make model`` (``credit_link``)
   * - R6
     - serious
     - In ``shift``, case analysis holds each clock gate's test enable at 1,
       which OpenSTA treats as passing no edge, so hold is never repaired on
       chain links into gated registers and sign-off fails hold at FF.
     - The flow's SDC leaves ``scan_en`` and ``scan_mode`` free; only the
       sign-off modes use case analysis.
     - ``signoff run`` in ``shift`` at FF on each level; flat timing in
       ``shift``
   * - R7
     - serious
     - An APB write to node 200 in the first cycles after core reset is
       overwritten by the hardware clear, and reads during the clear return
       uncleared data.
     - Configuration accesses to the node map wait until the clear ends; a
       status bit shows that it has ended.
     - ``+test=core_reset`` (node 255 written and read back in the first cycle
       after reset)
   * - R8
     - serious
     - 256 counters of 11 bits with three updates per cycle synthesized to
       about 21,700 cells, more than the planned slice, so the outline cannot
       hold 54%.
     - Only records queued for the crossbar are counted (two updates per
       cycle), in 9 bits with ingress held at 511; the counter array is
       synthesized first, and the size plan and outline follow the measured
       area.
     - First synthesis cell and area count per unit in ``runs/``; utilization
       script on the placed slice
   * - R9
     - serious, not taken
     - The ``cells`` limits at twice the estimates let the size target pass at
       three times the plan.
     - None: ``cells`` is a ceiling on the synthesized count, which synthesis
       settings alone move by half.  The placed count per level is reported
       against the estimates by the project's own count.
     - Placed cell count per level in the README targets table
   * - R10
     - serious, not taken as a lock
     - The slice limits lock no ``xb_*`` budget, so an SDC with less than
       613 ps would pass.
     - Partition budgets are revised once from flat timing, so they stay in the
       slice's sign-off configuration, which holds ``xb_*`` at 613 ps or more
       in both versions.
     - Slice ``sdc`` check against the configuration; budget table of both
       versions
   * - R11
     - minor
     - The slice region widths sum to more than the outline, and M5 cannot
       carry east-west signals over the SRAMs.
     - Widths derived from the measured outline; east-west on M6, north-south
       on M5, sparse M6 straps over the SRAMs.
     - Floorplan check script; global-route congestion at the SRAM channels
   * - R12
     - minor
     - A zero in-flight counter does not show that a node's records have left
       the crossbar and the delivery FIFOs, so a remap can reorder.
     - Router-idle status bit; the specification gives the remap procedure.
     - ``+test=ordered`` (ordered node remapped after router idle, order checked)
   * - R13
     - minor
     - A handshake completes on the edge at which reset asserts, because ready
       is a synchronously reset register.
     - Superseded by S4, see section 2.
     - ``+test=core_reset``, read as in section 2
   * - S1
     - serious
     - One die resets while the other's receive FIFO holds records or credits
       are on their way back; at link-up the restarted die loads 16 credits
       and overruns the FIFO.
     - link_up stays low during core reset and after any drop until the
       receive FIFO is empty and no credit is in the return stages; credits
       load on the rising edge of link active.
     - ``+test=core_reset``, ``+test=link``; ``make model``
       (``credit_link_plan``)
   * - S2
     - serious
     - While the other die is down, D2D records fill a crossbar input buffer
       behind output 4, which has no credit, and the local records of that
       input stop.
     - The scheduler masks bank 0 while ``prs_d2d_up`` is low, output 4 grants
       without a credit and discards while ``p4_link_up`` is low, and
       pressure 4 reads 1023, so non-ordered records for the other die stay
       local.
     - ``+test=link``, ``+test=steer``; ``make model``
       (``credit_link_blocked_output``)
   * - S3
     - serious
     - After a stall the SRAM drains, the last read in flight forbids the
       bypass, the next record is written into the SRAM, and the bank
       alternates write and read at half rate while ingress keeps pushing.
     - A record that arrives while the SRAM is empty and its last read returns
       lands in the head buffer behind that read at the same edge.
     - ``+test=stall`` (one flit per cycle from the fourth cycle after the
       stall); ``make model`` (``bank_pipeline_plan``)
   * - S4
     - serious
     - Ready, valid and credit outputs gated by the asynchronously asserted
       reset change at any time in the cycle, inside the receiver's setup
       window.
     - Resets assert and release through a synchronizer; a partition's
       ``rst_n`` clears only the handshake flops, and a one-flop copy resets the
       rest one edge later; no output is gated by reset; every partition
       releases on the same edge.
     - ``+test=core_reset``, ``+test=apb`` (reset in mid-traffic, access
       in the first cycle after); timing of the reset paths in sign-off
   * - S5
     - serious
     - The crossbar's output 4 credit counter cannot be loaded, so the top can
       neither hold it at 0 while the link is down nor load the programmed
       credits at link-up.
     - Crossbar inputs ``p4_link_up`` and ``p4_credit_init``; the count is 0
       while ``p4_link_up`` is low and loads on its rising edge.
     - ``+test=link`` with ``D2D_CREDITS`` below 16 and after a reset of the
       other die
   * - S6
     - serious
     - After a reset of the APB domain alone the core still holds ack for the
       aborted access, and the next request completes on that ack with the old
       data.
     - The core abandons an access when the synchronized request falls, and
       the ack synchronizer resets to 1, so no request is raised before ack has
       been seen low.
     - ``+test=apb``
   * - S7
     - serious
     - A write to THRESHOLD0 is in its access phase when a core reset of four
       ``clk`` cycles asserts and ends within one ``pclk`` period. The core
       becomes active again on seeing the request low, 7 ns after the reset,
       before the front end has seen it inactive; the front end then raises
       the request on its two-edge-old view, the core performs the write, and
       the front end ends the access with ``apb_pslverr``. THRESHOLD0 reads the
       new value after the reset. The same write is performed when the front
       end raises the request on the ``pclk`` edge at which its echo of
       ``core_active`` falls and the core's synchronizers take the echo's fall
       one ``clk`` edge before the request's rise.
     - The core raises ``core_active`` after a reset only once the front end's
       echo of it has been low at two ``clk`` edges in a row and the request
       is low, and the front end refuses or ends every transfer during which
       it has seen ``core_active`` low, from its setup phase on
       (Specification, section 5.1).
     - ``+test=apb`` (writes to THRESHOLD0 and CTRL across core resets of 3
       and 4 cycles at every twelfth of a ``pclk`` period, at 10 and 20 ns,
       and pairs of resets a few cycles apart); ``make apb-crossing`` (the
       same writes with synchronizers that take a change one ``clk`` edge
       apart at random)
   * - M1
     - serious
     - With link_up held low only until the receive side drains, a die that
       leaves a short core reset raises link_up while it still sees the peer's
       link_up from before the drop.  It loads credits, counts credits sent
       before the drop (overrun), and the peer's answering drop brings it down
       again, which can repeat.
     - After every drop, link_up stays low for longer than the link-state
       round trip (Protocol models, section 4).
     - ``+test=core_reset``, ``+test=link`` with a three-cycle reset;
       ``make model`` (``credit_link_drain_only``,
       ``credit_link_drain_only_credits``)
   * - M2
     - serious
     - With a two-entry head buffer and read and ``push_ready`` decisions from
       registered state, a bank that wrote to its SRAM during a stall settles
       at two flits in three cycles for as long as ingress keeps pushing.
     - Head buffer of 3 entries.
     - ``+test=stall``; ``make model`` (``bank_pipeline_head_two``)


2. Reset handshake test
-----------------------

The fix of R13 gated the ready, valid and credit outputs with the
asynchronously asserted reset.  S4 replaces it with synchronous resets, so the
outputs change only after a clock edge, and a transfer can still complete
while reset passes through the synchronizer.  The R13 run therefore asserts
``rst_n`` with valid and ready high on every port and checks the following.

- Every edge at which ready and valid are both high is a transfer on both
  sides, up to the edge at which the outputs close.
- The outputs close a fixed number of edges after ``rst_n`` falls, as the
  specification gives, and no output changes between edges.
- No transfer completes after the outputs close until reset ends and the
  router opens again.
- Each record accepted before the outputs close is delivered once or lost
  inside the reset die, and no record is delivered twice.


3. Resets alone
---------------

Each reset is applied alone in the top-level testbench, once in mid-traffic
and once followed by an access in the first cycle after it ends.  The runs
that do so are listed below, with what the testbench checks in each.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - In mid-traffic
     - First cycle after it ends
   * - ``rst_n``
     - ``+test=core_reset``: asserted for 100 cycles while valid and ready
       are high on every engine port and records cross the link, and for 3
       cycles during irregular traffic.  Handshake outputs must be closed
       from the third edge of the reset and change only at ``clk`` edges,
       each record must be delivered once or lost in the reset, and after the
       3-cycle reset each link signal falls and rises once.
     - ``+test=core_reset``: an APB write of node 255 starts in the first
       ``pclk`` cycle after ``rst_n`` rises and is repeated until it
       completes, and the entry then reads back in all four slices.  The
       engines hold ``engN_in_valid`` high through the release, and
       ``engN_in_ready`` must stay low until the 256-cycle node map clear has
       ended.  ``+test=apb`` repeats the APB access after four 10-cycle
       resets.
   * - ``presetn``
     - ``+test=apb``: asserted at seven points during a per-slice node map
       write, a common node map write and a register read, while the four
       engines and the other die send records.  A cut write must leave the
       old or the new entry, alike in all four slices for the common window,
       a completed write must be kept, and every record must be delivered.
     - ``+test=apb``: a read starts in the first ``pclk`` cycle after
       ``presetn`` rises and must end without ``apb_pslverr`` and with the
       right data.  An access offered while ``presetn`` is low must not
       complete.
   * - Other die (``d2d_peer_up`` low)
     - ``+test=link``: the other die resets while every port carries one
       flit per cycle through the link, and again for 3 cycles with this
       die's receive FIFO full.  Engine outputs 1 to 3, which carry local
       records, must keep one flit per cycle, ``d2d_link_up`` must stay low
       until the FIFO has drained, each link signal falls and rises once,
       and no credit may be overrun.
     - ``+test=link``: the other die sends at every cycle it may, so its
       first record leaves in its first active cycle after the reset.  Every
       record that arrives with ``d2d_peer_up`` and ``d2d_link_up`` high must
       be delivered, and records for the other die leave only after a cycle
       with ``d2d_link_up`` high and within the loaded credits.


4. Surviving mutants
--------------------

The mutant check of ``signoff run`` draws its mutants inside each partition
and runs the top-level testbench on the router with the mutated partition in
place.  The survivors of the slice and crossbar draws (default seed) are
listed below with the test that now catches each of them, or the reason why
no port of the router can show it.  Mutant numbers are those of the
command's ``mutants.csv``.  With the two new checks the slice draw catches
29 of 30 and 18 of 20 (``signoff run signoff/wgr_slice.toml --only
mutants``).  The crossbar draw caught 26 of 30 and 17 of 20 with the
top-level testbench alone.  The crossbar's own testbench
(``tb/wgr_xbar_tb.sv``, an ``[[extra_bench]]`` of ``signoff/wgr_xbar.toml``)
drives every input toward every output, its own index included, and with
it the draw catches 30 of 30 and 20 of 20 (``signoff run
signoff/wgr_xbar.toml --only design,bench,coverage,mutants``).  At a
release the command counts the design's own testbench only, so the
crossbar's figures there stay at 26 of 30 and 17 of 20.

.. list-table::
   :header-rows: 1
   :widths: 12 34 54

   * - Mutant
     - Change
     - Test or reason
   * - Slice 14
     - Bit 5 of node 139's in-flight count stuck at 0 in the configuration
       read multiplexer.
     - ``+test=boundary``: node 139 holds 40 records in bank 2 of slice 0,
       and ``INFLIGHT[0][139]`` must read 40.
   * - Slice 29
     - Bit 8 of the increment value stuck at 0 in the write of node 195's
       counter.
     - ``+test=boundary``: node 195 is counted up to 256 in bank 3 of
       slice 0, and ``INFLIGHT[0][195]`` must read 256, then 0 after
       draining.
   * - Slice 9
     - Write enable of bank 3's SRAM stuck at 1.
     - Equivalent.  The SRAM is enabled only for a read or a write, never
       both in one cycle, so the mutant only turns each read into a read
       and write of the same entry.  The kit's model of
       ``fakeram_256x128`` returns the old contents in a write cycle, so the
       read data are unchanged.  The entry written is the one just read,
       which is free once the read pointer has moved past it and is written
       again before it is next read.
   * - Slice 93
     - ``read_returning`` of bank 2 loses its reset and follows the SRAM read
       during reset.
     - Equivalent for every core reset of the specified length.  The SRAM
       count is cleared at the first reset edge, so no read is issued after
       it and ``read_returning`` is low from the second edge on.  The head
       buffer's count and slot pointers are held in reset at that edge, so
       only the data of one head entry can differ, and that entry is written
       again before it is counted.  ``rst_n`` is asserted for at least 3
       cycles (Integration Notes, section 3), which gives the slice at least
       two reset edges.  Only a reset of one edge, outside that minimum, can
       leave ``read_returning`` high after the reset.
   * - Slice 107
     - After a node map write the configuration answer keeps the previous
       ``cfg_rsp_rdata`` instead of 0.
     - Not visible at the router's ports.  The interface leaves
       ``cfg_rsp_rdata`` undefined in the answer to a write (Interface,
       section 2.4).  The APB front end drives ``apb_prdata`` to 0 for every
       write, and a read answer loads its own data into ``cfg_rsp_rdata`` in
       its answer cycle, so the held value never reaches ``apb_prdata``.
       Because the value is undefined at the slice's own port as well, no
       testbench may check it, and the mutant stays a survivor.
   * - Crossbar 2, 23, 26, 27, 93, 96, 97
     - Age order and request terms of input 0 toward output 0 (93, 96),
       input 1 toward output 1 (23), input 2 toward output 2 (26) and input
       3 toward output 3 (2), bit 19 of input 1's flit as selected at
       output 1 (27), and the request clear of input 4 toward output 4 (97).
     - Not reachable from the router's ports, since slice ``s`` never sends
       to dest ``s`` and port 4 never to dest 4 (Specification, section
       2.3).  The crossbar's own testbench catches all seven: ``+test=pairs``
       sends every input to every output with random payloads, and a
       reference model predicts each output's flit and each credit in every
       cycle (mutant 27 fails there with ``p1_out_flit differs from flit 17
       from input 1 to output 1``).


5. Crossbar testbench limits
----------------------------

The crossbar's own testbench has nine runs (``+test=pairs``, ``rate``,
``hotspot``, ``stall``, ``link``, ``reset`` and ``random`` with seeds 1 to
3).  Where the documents leave a behaviour open, it accepts each reading, and
the points below are not tested.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Point
     - What the testbench does
   * - The edge at which output 4 acts on a change of ``p4_link_up``
     - Runs one reference model for each reading (the sampling edge, or one
       edge later) and fails only when neither matches.  The design acts one
       edge later.
   * - A credit on ``p4_out_credit`` in the cycle after the link rises
     - Not tested; credits and ``p4_credit_init`` changes stay at least 3
       cycles from a link change, apart from stray pulses in the exact rise
       and fall cycles, which must be dropped.
   * - ``idle`` in the cycle of a flit discarded at output 4
     - Either value is accepted.  ``idle`` is otherwise checked one cycle
       after the state it reports (Specification, section 5.2).
   * - Outputs in the first two cycles of a reset
     - Not checked, since the interface does not define them.
   * - A flit sent during reset, or toward a dest above 4
     - Not sent; both are protocol errors.

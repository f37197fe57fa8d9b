-- ============================================================================
-- credit_link.m  --  credit and link-state messages across two dies
-- ============================================================================

-- Link rule 0 raises link_up as soon as the die is out of reset, 1 also
-- waits until the die's receive side has drained, and 2 also waits one
-- link-state round trip after every drop.
const
  LINK_RULE        : 2;
  DRAIN_WHILE_DOWN : true;

  BUFFER_DEPTH     : 2;
  DELIVERY_DEPTH   : 1;
  RECEIVE_DEPTH    : 2;
  QUEUE_SLOTS      : 2;
  WIRE_SLOTS       : 4;

type
  die_t     : enum { SENDER, RECEIVER };
  stream_t  : enum { LOCAL, REMOTE };
  colour_t  : enum { WHITE, RED, BLUE };
  kind_t    : enum { FLIT, CREDIT, UP, DOWN };
  mode_t    : enum { FAULTS, SETTLED_UP, SETTLED_DOWN };

  slot_t    : 0..QUEUE_SLOTS-1;
  wire_t    : 0..WIRE_SLOTS-1;

  flit_t : record
    stream : stream_t;
    colour : colour_t;
  end;

  queue_t : record
    count : 0..QUEUE_SLOTS;
    entry : array [slot_t] of flit_t;
  end;

  message_t : record
    kind   : kind_t;
    flit   : flit_t;
    stale  : boolean;
    answer : boolean;
  end;

  channel_t : record
    count : 0..WIRE_SLOTS;
    entry : array [wire_t] of message_t;
  end;

  link_t : record
    in_reset : boolean;
    up       : boolean;
    peer     : boolean;
  end;

  bank_t : record
    valid : boolean;
    flit  : flit_t;
  end;

  check_t : record
    phase     : 0..2;
    got_red   : boolean;
    got_blue  : boolean;
    lost_red  : boolean;
    lost_blue : boolean;
  end;

var
  -- Sender die: slice, crossbar and transmit side
  bank             : array [stream_t] of bank_t;
  slice_credits    : 0..BUFFER_DEPTH;
  slice_wire       : queue_t;
  buffer_credits   : 0..BUFFER_DEPTH;
  input_buffer     : queue_t;
  output_credits   : 0..DELIVERY_DEPTH;
  output_wire      : queue_t;
  delivery         : queue_t;
  delivery_credits : 0..DELIVERY_DEPTH;
  transmit_credits : 0..RECEIVE_DEPTH;
  transmit_pipe    : queue_t;

  -- Receiver die: receive FIFO and credit return
  receive_fifo     : queue_t;
  return_pipe      : 0..RECEIVE_DEPTH;

  -- Link state and the wires between the dies, indexed by the sending die
  link             : array [die_t] of link_t;
  wire             : array [die_t] of channel_t;

  -- Checking
  check            : array [stream_t] of check_t;
  mode             : mode_t;

-- ============================================================================
-- Functions and procedures
-- ============================================================================

function other(d : die_t) : die_t;
begin
  if d = SENDER then
    return RECEIVER;
  end;
  return SENDER;
end;

function active(d : die_t) : boolean;
begin
  return link[d].up & link[d].peer & !link[d].in_reset;
end;

procedure push(var q : queue_t; f : flit_t);
begin
  assert q.count < QUEUE_SLOTS "model queue too short";
  q.entry[q.count] := f;
  q.count := q.count + 1;
end;

procedure remove(var q : queue_t; i : slot_t);
begin
  for j : slot_t do
    if j >= i & j + 1 < q.count then
      q.entry[j] := q.entry[j + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.entry[q.count];
end;

procedure send(d : die_t; kind : kind_t; f : flit_t);
var
  m : message_t;
begin
  assert wire[d].count < WIRE_SLOTS "model wire too short";
  undefine m;
  m.kind := kind;
  m.stale := false;
  m.answer := false;
  if kind = FLIT then
    m.flit := f;
  end;
  wire[d].entry[wire[d].count] := m;
  wire[d].count := wire[d].count + 1;
end;

procedure take(d : die_t);
begin
  for j : wire_t do
    if j + 1 < wire[d].count then
      wire[d].entry[j] := wire[d].entry[j + 1];
    end;
  end;
  wire[d].count := wire[d].count - 1;
  undefine wire[d].entry[wire[d].count];
end;

-- Lost record, allowed at the caller
procedure lose(f : flit_t);
begin
  if f.colour = RED then
    check[f.stream].lost_red := true;
  elsif f.colour = BLUE then
    check[f.stream].lost_blue := true;
  end;
end;

procedure lose_queue(var q : queue_t);
begin
  for j : slot_t do
    if j < q.count then
      lose(q.entry[j]);
    end;
  end;
  q.count := 0;
  undefine q.entry;
end;

procedure deliver(f : flit_t);
begin
  if f.colour = RED then
    assert !check[f.stream].got_red "record delivered twice";
    check[f.stream].got_red := true;
  elsif f.colour = BLUE then
    assert !check[f.stream].got_blue "record delivered twice";
    assert check[f.stream].got_red | check[f.stream].lost_red "records of one stream delivered out of order";
    check[f.stream].got_blue := true;
  end;
end;

-- Transmit credits load on the rising edge of active and clear on its fall
procedure follow_active(d : die_t; before : boolean);
begin
  if d = SENDER then
    if active(d) & !before then
      transmit_credits := RECEIVE_DEPTH;
    elsif !active(d) then
      transmit_credits := 0;
    end;
  end;
end;

function wire_has_down(d : die_t) : boolean;
begin
  for j : wire_t do
    if j < wire[d].count then
      if wire[d].entry[j].kind = DOWN then
        return true;
      end;
    end;
  end;
  return false;
end;

function wire_has_stale(d : die_t) : boolean;
begin
  for j : wire_t do
    if j < wire[d].count then
      if wire[d].entry[j].stale then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Link-state edges sent before a peer drop was seen are older than one round trip
procedure mark_stale(d : die_t);
begin
  for j : wire_t do
    if j < wire[d].count then
      if wire[d].entry[j].kind = UP | wire[d].entry[j].kind = DOWN then
        wire[d].entry[j].stale := true;
      end;
    end;
  end;
end;

procedure drop_link(d : die_t);
var
  none : flit_t;
begin
  undefine none;
  link[d].up := false;
  send(d, DOWN, none);
end;

function receiver_drained(d : die_t) : boolean;
begin
  if d = RECEIVER then
    return receive_fifo.count = 0 & return_pipe = 0;
  end;
  return true;
end;

function transmitter_drained(d : die_t) : boolean;
begin
  if d = SENDER then
    return transmit_pipe.count = 0;
  end;
  return true;
end;

function may_raise(d : die_t) : boolean;
begin
  if link[d].in_reset | link[d].up | wire[d].count = WIRE_SLOTS then
    return false;
  end;
  if LINK_RULE = 0 then
    return true;
  end;
  if !receiver_drained(d) | !transmitter_drained(d) then
    return false;
  end;
  if LINK_RULE = 1 then
    return true;
  end;
  return !wire_has_down(d) & !wire_has_stale(other(d));
end;

function drained() : boolean;
begin
  return !bank[LOCAL].valid & !bank[REMOTE].valid
       & slice_wire.count = 0 & input_buffer.count = 0
       & output_wire.count = 0 & delivery.count = 0
       & transmit_pipe.count = 0 & receive_fifo.count = 0
       & wire[SENDER].count = 0 & wire[RECEIVER].count = 0
       & buffer_credits = 0 & delivery_credits = 0 & return_pipe = 0;
end;

function local_drained() : boolean;
var
  found : boolean;
begin
  found := bank[LOCAL].valid;
  for j : slot_t do
    if j < slice_wire.count then
      found := found | slice_wire.entry[j].stream = LOCAL;
    end;
    if j < input_buffer.count then
      found := found | input_buffer.entry[j].stream = LOCAL;
    end;
  end;
  return !found & output_wire.count = 0 & delivery.count = 0;
end;

function oldest(s : stream_t) : 0..QUEUE_SLOTS;
begin
  for j : slot_t do
    if j < input_buffer.count then
      if input_buffer.entry[j].stream = s then
        return j;
      end;
    end;
  end;
  return QUEUE_SLOTS;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate "power-up"
begin
  undefine bank;
  bank[LOCAL].valid := false;
  bank[REMOTE].valid := false;
  slice_credits := BUFFER_DEPTH;
  buffer_credits := 0;
  output_credits := DELIVERY_DEPTH;
  delivery_credits := 0;
  transmit_credits := 0;
  return_pipe := 0;

  undefine slice_wire;
  slice_wire.count := 0;
  undefine input_buffer;
  input_buffer.count := 0;
  undefine output_wire;
  output_wire.count := 0;
  undefine delivery;
  delivery.count := 0;
  undefine transmit_pipe;
  transmit_pipe.count := 0;
  undefine receive_fifo;
  receive_fifo.count := 0;

  for d : die_t do
    link[d].in_reset := false;
    link[d].up := false;
    link[d].peer := false;
    undefine wire[d];
    wire[d].count := 0;
  end;

  for s : stream_t do
    check[s].phase := 0;
    check[s].got_red := false;
    check[s].got_blue := false;
    check[s].lost_red := false;
    check[s].lost_blue := false;
  end;

  mode := FAULTS;
end;

-- ============================================================================
-- Sender die: ingress, slice and crossbar input
-- ============================================================================

ruleset s : stream_t; c : colour_t do
  rule "engine commits a record to a bank"
    mode = FAULTS & !link[SENDER].in_reset & !bank[s].valid
    & (c = WHITE | (s = REMOTE & c = RED & check[s].phase = 0)
                 | (s = REMOTE & c = BLUE & check[s].phase = 1))
  ==>
  begin
    bank[s].valid := true;
    bank[s].flit.stream := s;
    bank[s].flit.colour := c;
    if c = RED then
      check[s].phase := 1;
    elsif c = BLUE then
      check[s].phase := 2;
    end;
  end;
end;

-- Bank 0 waits while the link is down
ruleset s : stream_t do
  rule "scheduler sends a bank head to the crossbar"
    !link[SENDER].in_reset & bank[s].valid & slice_credits > 0
    & (s = LOCAL | !DRAIN_WHILE_DOWN | active(SENDER))
  ==>
  begin
    push(slice_wire, bank[s].flit);
    slice_credits := slice_credits - 1;
    bank[s].valid := false;
    undefine bank[s].flit;
  end;
end;

rule "flit written into the crossbar input buffer"
  !link[SENDER].in_reset & slice_wire.count > 0
==>
begin
  assert input_buffer.count < BUFFER_DEPTH "crossbar input buffer overflow";
  push(input_buffer, slice_wire.entry[0]);
  remove(slice_wire, 0);
end;

rule "input buffer credit reaches the slice"
  !link[SENDER].in_reset & buffer_credits > 0
==>
begin
  assert slice_credits < BUFFER_DEPTH "slice credit above the input buffer depth";
  slice_credits := slice_credits + 1;
  buffer_credits := buffer_credits - 1;
end;

-- ============================================================================
-- Sender die: crossbar outputs
-- ============================================================================

rule "output 0 grants its oldest entry"
  !link[SENDER].in_reset & oldest(LOCAL) < QUEUE_SLOTS & output_credits > 0
==>
var
  i : slot_t;
begin
  i := oldest(LOCAL);
  push(output_wire, input_buffer.entry[i]);
  remove(input_buffer, i);
  output_credits := output_credits - 1;
  buffer_credits := buffer_credits + 1;
end;

-- While the link is down, output 4 grants without a credit and discards
rule "output 4 grants its oldest entry"
  !link[SENDER].in_reset & oldest(REMOTE) < QUEUE_SLOTS
  & ((active(SENDER) & transmit_credits > 0) | (!active(SENDER) & DRAIN_WHILE_DOWN))
==>
var
  i : slot_t;
begin
  i := oldest(REMOTE);
  if active(SENDER) then
    push(transmit_pipe, input_buffer.entry[i]);
    transmit_credits := transmit_credits - 1;
  else
    lose(input_buffer.entry[i]);
  end;
  remove(input_buffer, i);
  buffer_credits := buffer_credits + 1;
end;

rule "flit written into the delivery FIFO"
  !link[SENDER].in_reset & output_wire.count > 0
==>
begin
  assert delivery.count < DELIVERY_DEPTH "delivery FIFO overflow";
  push(delivery, output_wire.entry[0]);
  remove(output_wire, 0);
end;

rule "engine takes a record from the delivery FIFO"
  !link[SENDER].in_reset & delivery.count > 0
==>
begin
  deliver(delivery.entry[0]);
  remove(delivery, 0);
  delivery_credits := delivery_credits + 1;
end;

rule "delivery credit reaches output 0"
  !link[SENDER].in_reset & delivery_credits > 0
==>
begin
  assert output_credits < DELIVERY_DEPTH "output credit above the delivery FIFO depth";
  output_credits := output_credits + 1;
  delivery_credits := delivery_credits - 1;
end;

-- Data keeps one wire slot free for a link-state edge
rule "transmit stage drives the link"
  !link[SENDER].in_reset & transmit_pipe.count > 0
  & (!active(SENDER) | wire[SENDER].count + 2 <= WIRE_SLOTS)
==>
begin
  if active(SENDER) then
    send(SENDER, FLIT, transmit_pipe.entry[0]);
  else
    lose(transmit_pipe.entry[0]);
  end;
  remove(transmit_pipe, 0);
end;

-- ============================================================================
-- Receiver die
-- ============================================================================

rule "receive FIFO entry enters the crossbar"
  !link[RECEIVER].in_reset & receive_fifo.count > 0
==>
begin
  deliver(receive_fifo.entry[0]);
  remove(receive_fifo, 0);
  if active(RECEIVER) then
    return_pipe := return_pipe + 1;
  end;
end;

rule "return stage drives a credit"
  !link[RECEIVER].in_reset & return_pipe > 0
  & wire[RECEIVER].count + 2 <= WIRE_SLOTS
==>
var
  none : flit_t;
begin
  undefine none;
  send(RECEIVER, CREDIT, none);
  return_pipe := return_pipe - 1;
end;

-- ============================================================================
-- Arrivals from the wires
-- ============================================================================

ruleset d : die_t do
  rule "message arrives from the peer"
    wire[other(d)].count > 0
    & (wire[other(d)].entry[0].kind != DOWN | !link[d].up | wire[d].count < WIRE_SLOTS)
  ==>
  var
    m      : message_t;
    before : boolean;
  begin
    m := wire[other(d)].entry[0];
    take(other(d));
    before := active(d);

    switch m.kind
    case FLIT:
      assert d = RECEIVER "flit arrives at the sender";
      if active(d) then
        assert receive_fifo.count < RECEIVE_DEPTH "receive FIFO overflow";
        push(receive_fifo, m.flit);
      else
        lose(m.flit);
      end;

    case CREDIT:
      assert d = SENDER "credit arrives at the receiver";
      if active(d) then
        assert transmit_credits < RECEIVE_DEPTH "transmit credits exceed the receive FIFO";
        transmit_credits := transmit_credits + 1;
      end;

    case UP:
      assert !link[d].peer "peer link-up seen twice";
      link[d].peer := true;

    case DOWN:
      assert link[d].peer "peer link-down seen twice";
      link[d].peer := false;
      mark_stale(d);
      if LINK_RULE >= 1 & link[d].up then
        assert !m.answer "link drop answers an answering drop";
        drop_link(d);
        wire[d].entry[wire[d].count - 1].stale := true;
        wire[d].entry[wire[d].count - 1].answer := true;
      end;
    end;

    follow_active(d, before);
  end;

  rule "link_up rises"
    may_raise(d)
  ==>
  var
    before : boolean;
    none   : flit_t;
  begin
    before := active(d);
    undefine none;
    link[d].up := true;
    send(d, UP, none);
    follow_active(d, before);
  end;
end;

-- ============================================================================
-- Resets and the end of faults
-- ============================================================================

ruleset d : die_t do
  rule "core reset of one die"
    mode = FAULTS & !link[d].in_reset
    & (!link[d].up | wire[d].count < WIRE_SLOTS)
  ==>
  begin
    if link[d].up then
      drop_link(d);
    end;
    link[d].in_reset := true;

    if d = SENDER then
      for s : stream_t do
        if bank[s].valid then
          lose(bank[s].flit);
        end;
        bank[s].valid := false;
        undefine bank[s].flit;
      end;
      lose_queue(slice_wire);
      lose_queue(input_buffer);
      lose_queue(output_wire);
      lose_queue(delivery);
      lose_queue(transmit_pipe);
      slice_credits := BUFFER_DEPTH;
      buffer_credits := 0;
      output_credits := DELIVERY_DEPTH;
      delivery_credits := 0;
      transmit_credits := 0;
    else
      lose_queue(receive_fifo);
      return_pipe := 0;
    end;
  end;

  rule "core reset ends"
    link[d].in_reset & !(mode = SETTLED_DOWN & d = RECEIVER)
  ==>
  begin
    link[d].in_reset := false;
  end;
end;

-- Once faults end no record enters, so every path ends in one of these
rule "idle with records drained and the link up"
  mode = SETTLED_UP & drained() & active(SENDER) & active(RECEIVER)
==>
begin
end;

rule "idle with local records drained and the other die down"
  mode = SETTLED_DOWN & local_drained()
==>
begin
end;

rule "faults end with both dies running"
  mode = FAULTS
==>
begin
  mode := SETTLED_UP;
end;

rule "faults end with the receiver die held in reset"
  mode = FAULTS & link[RECEIVER].in_reset
==>
begin
  mode := SETTLED_DOWN;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "every record delivered or lost where allowed"
  drained() ->
    forall s : stream_t do
      (check[s].phase >= 1 -> check[s].got_red | check[s].lost_red)
      & (check[s].phase = 2 -> check[s].got_blue | check[s].lost_blue)
    end;

invariant "no transmit credit while the link is down"
  !active(SENDER) -> transmit_credits = 0;


cover "receive FIFO full while the link is up"
  receive_fifo.count = RECEIVE_DEPTH & active(RECEIVER);

cover "input buffer holds both streams"
  input_buffer.count = 2 & input_buffer.entry[0].stream != input_buffer.entry[1].stream;

cover "record lost at a drop and a later one delivered"
  check[REMOTE].lost_red & check[REMOTE].got_blue;

cover "records delivered across the link"
  check[REMOTE].got_red & check[REMOTE].got_blue;

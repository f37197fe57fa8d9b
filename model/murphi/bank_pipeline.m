-- ============================================================================
-- bank_pipeline.m  --  egress bank to crossbar input, cycle by cycle
-- ============================================================================

-- Bypass rule 0 needs an empty SRAM, no read in flight and a free head
-- entry, 1 drops the read-in-flight condition, and 2 also lets a record land
-- behind the last returning read.
const
  BYPASS_RULE   : 2;
  HEAD_DEPTH    : 3;
  SRAM_DEPTH    : 2;
  BUFFER_DEPTH  : 5;
  EXEMPT_CYCLES : 3;

type
  colour_t      : enum { WHITE, RED, BLUE };
  push_t        : enum { IDLE, PUSH_WHITE, PUSH_RED, PUSH_BLUE };
  output_t      : 0..1;
  head_slot_t   : 0..HEAD_DEPTH-1;
  sram_slot_t   : 0..SRAM_DEPTH-1;
  buffer_slot_t : 0..BUFFER_DEPTH-1;

  entry_t : record
    output : output_t;
    colour : colour_t;
  end;

var
  -- Egress bank
  sram           : record
                     count : 0..SRAM_DEPTH;
                     entry : array [sram_slot_t] of colour_t;
                   end;
  read_valid     : boolean;
  read_colour    : colour_t;
  head           : record
                     count : 0..HEAD_DEPTH;
                     entry : array [head_slot_t] of colour_t;
                   end;

  -- Bank scheduler and xb_tx
  bank_turn      : boolean;
  credits        : 0..BUFFER_DEPTH;
  credit_capture : boolean;
  transmit_valid : boolean;
  transmit       : entry_t;

  -- Crossbar input buffer in age order
  buffer         : record
                     count : 0..BUFFER_DEPTH;
                     entry : array [buffer_slot_t] of entry_t;
                   end;
  grant_valid    : boolean;
  grant_slot     : buffer_slot_t;
  output_turn    : output_t;
  credit_pulse   : boolean;

  -- Checking
  phase          : 0..2;
  got_red        : boolean;
  got_blue       : boolean;
  steady         : boolean;
  steady_cycles  : 0..EXEMPT_CYCLES;
  bank_wait      : 0..2;
  grant_wait     : array [output_t] of 0..2;

-- ============================================================================
-- Functions and procedures
-- ============================================================================

function bit(b : boolean) : 0..1;
begin
  if b then
    return 1;
  end;
  return 0;
end;

function read_issue() : boolean;
begin
  return sram.count > 0 & head.count + bit(read_valid) < HEAD_DEPTH;
end;

-- Registered state only, so push_ready has no path from the scheduler
function bypass_allowed() : boolean;
begin
  if sram.count > 0 then
    return false;
  end;
  if BYPASS_RULE = 0 then
    return !read_valid & head.count < HEAD_DEPTH;
  end;
  return head.count + bit(read_valid) < HEAD_DEPTH;
end;

function push_ready() : boolean;
begin
  return sram.count < SRAM_DEPTH & (bypass_allowed() | !read_issue());
end;

function bank_records() : 0..SRAM_DEPTH + 1 + HEAD_DEPTH;
begin
  return sram.count + bit(read_valid) + head.count;
end;

-- Oldest entry for an output that is not already granted
function oldest(o : output_t) : 0..BUFFER_DEPTH;
begin
  for j : buffer_slot_t do
    if j < buffer.count then
      if buffer.entry[j].output = o & !(grant_valid & grant_slot = j) then
        return j;
      end;
    end;
  end;
  return BUFFER_DEPTH;
end;

procedure deliver(c : colour_t);
begin
  if c = RED then
    assert !got_red "record delivered twice";
    got_red := true;
  elsif c = BLUE then
    assert !got_blue "record delivered twice";
    assert got_red "records of one bank delivered out of order";
    got_blue := true;
  end;
end;

procedure head_append(c : colour_t);
begin
  assert head.count < HEAD_DEPTH "head buffer overflow";
  head.entry[head.count] := c;
  head.count := head.count + 1;
end;

function drained() : boolean;
begin
  return bank_records() = 0 & !transmit_valid & buffer.count = 0 & !grant_valid;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate "after reset"
begin
  undefine sram;
  sram.count := 0;
  read_valid := false;
  undefine read_colour;
  undefine head;
  head.count := 0;

  bank_turn := true;
  credits := BUFFER_DEPTH;
  credit_capture := false;
  transmit_valid := false;
  undefine transmit;

  undefine buffer;
  buffer.count := 0;
  grant_valid := false;
  undefine grant_slot;
  output_turn := 0;
  credit_pulse := false;

  phase := 0;
  got_red := false;
  got_blue := false;
  steady := false;
  steady_cycles := 0;
  bank_wait := 0;
  grant_wait[0] := 0;
  grant_wait[1] := 0;
end;

-- ============================================================================
-- One clock edge
-- ============================================================================

-- Inputs are an ingress record, a head in another bank (for output 1) and a
-- downstream credit at each crossbar output.  Once the stall ends, ingress
-- pushes every cycle, the other banks are empty and both outputs accept.
ruleset push : push_t; other : boolean; ready0 : boolean; ready1 : boolean do
  rule "clock edge"
    (push != PUSH_RED | phase = 0) & (push != PUSH_BLUE | phase = 1)
    & (!steady | (push = PUSH_WHITE & !other & ready0 & ready1))
  ==>
  var
    accept      : boolean;
    bypass      : boolean;
    read        : boolean;
    available   : boolean;
    pop_bank    : boolean;
    pop_other   : boolean;
    popped      : colour_t;
    pushed      : colour_t;
    request     : array [output_t] of 0..BUFFER_DEPTH;
    ready       : array [output_t] of boolean;
    granted     : 0..BUFFER_DEPTH;
    granted_out : output_t;
    next_grant  : buffer_slot_t;
    pulse       : boolean;
  begin
    -- Bank decisions
    read := read_issue();
    accept := push != IDLE & push_ready();
    bypass := accept & bypass_allowed();
    undefine pushed;
    if push = PUSH_WHITE then
      pushed := WHITE;
    elsif push = PUSH_RED then
      pushed := RED;
    elsif push = PUSH_BLUE then
      pushed := BLUE;
    end;

    -- Scheduler: round robin, a captured credit counts this cycle
    available := credits > 0 | credit_capture;
    pop_bank := false;
    pop_other := false;
    if available then
      if head.count > 0 & (bank_turn | !other) then
        pop_bank := true;
      elsif other then
        pop_other := true;
      end;
    end;

    -- Crossbar allocation from registered entry state
    ready[0] := ready0;
    ready[1] := ready1;
    granted := BUFFER_DEPTH;
    undefine granted_out;
    for o : output_t do
      request[o] := oldest(o);
    end;
    for k : output_t do
      if granted = BUFFER_DEPTH then
        if request[(output_turn + k) % 2] < BUFFER_DEPTH & ready[(output_turn + k) % 2] then
          granted_out := (output_turn + k) % 2;
          granted := request[granted_out];
        end;
      end;
    end;

    -- Progress
    if steady & steady_cycles = EXEMPT_CYCLES then
      assert pop_bank | bank_records() = 0 "bank misses a cycle after the stall ends";
    end;
    if available & head.count > 0 & !pop_bank then
      bank_wait := bank_wait + 1;
    else
      bank_wait := 0;
    end;
    for o : output_t do
      if request[o] < BUFFER_DEPTH & ready[o] & !(granted < BUFFER_DEPTH & granted_out = o) then
        grant_wait[o] := grant_wait[o] + 1;
      else
        grant_wait[o] := 0;
      end;
    end;

    -- Edge 3: output register, entry freed, credit set
    if grant_valid then
      if buffer.entry[grant_slot].output = 0 then
        deliver(buffer.entry[grant_slot].colour);
      end;
    end;

    -- Edge 2: grant registered, in slot numbers after the release
    if granted < BUFFER_DEPTH then
      next_grant := granted;
      if grant_valid & grant_slot < granted then
        next_grant := granted - 1;
      end;
      output_turn := (granted_out + 1) % 2;
    end;

    -- Edge 1: xb_tx written into the buffer, release shifts younger entries
    if transmit_valid then
      assert buffer.count < BUFFER_DEPTH "crossbar input buffer overflow";
    end;
    if grant_valid then
      for j : buffer_slot_t do
        if j >= grant_slot & j + 1 < buffer.count then
          buffer.entry[j] := buffer.entry[j + 1];
        end;
      end;
      buffer.count := buffer.count - 1;
      undefine buffer.entry[buffer.count];
    end;
    if transmit_valid then
      buffer.entry[buffer.count] := transmit;
      buffer.count := buffer.count + 1;
    end;
    pulse := credit_pulse;
    credit_pulse := grant_valid;
    grant_valid := granted < BUFFER_DEPTH;
    if grant_valid then
      grant_slot := next_grant;
    else
      undefine grant_slot;
    end;

    -- Edges 4 and 5: credit captured, then counted
    assert credits + bit(credit_capture) - bit(pop_bank | pop_other) <= BUFFER_DEPTH
      "slice credit above the input buffer depth";
    credits := credits + bit(credit_capture) - bit(pop_bank | pop_other);
    credit_capture := pulse;

    -- Edge 0: xb_tx loads from the bank mux
    undefine popped;
    if pop_bank then
      popped := head.entry[0];
      for j : head_slot_t do
        if j + 1 < head.count then
          head.entry[j] := head.entry[j + 1];
        end;
      end;
      head.count := head.count - 1;
      undefine head.entry[head.count];
      bank_turn := false;
    elsif pop_other then
      bank_turn := true;
    end;
    transmit_valid := pop_bank | pop_other;
    if pop_bank then
      transmit.output := 0;
      transmit.colour := popped;
    elsif pop_other then
      transmit.output := 1;
      transmit.colour := WHITE;
    else
      undefine transmit;
    end;

    -- Returning read lands first, a bypassed record behind it
    if read_valid then
      head_append(read_colour);
    end;
    -- Under rule 1 both writes target the same head entry and the read wins
    if bypass & !(BYPASS_RULE = 1 & read_valid) then
      head_append(pushed);
    end;

    -- SRAM port: a read has priority over a write
    if read then
      read_valid := true;
      read_colour := sram.entry[0];
      for j : sram_slot_t do
        if j + 1 < sram.count then
          sram.entry[j] := sram.entry[j + 1];
        end;
      end;
      sram.count := sram.count - 1;
      undefine sram.entry[sram.count];
    else
      read_valid := false;
      undefine read_colour;
    end;
    if accept & !bypass then
      assert !read "SRAM read and write in one cycle";
      sram.entry[sram.count] := pushed;
      sram.count := sram.count + 1;
    end;

    -- Colour phases
    if accept & push = PUSH_RED then
      phase := 1;
    elsif accept & push = PUSH_BLUE then
      phase := 2;
    end;
    if steady & steady_cycles < EXEMPT_CYCLES then
      steady_cycles := steady_cycles + 1;
    end;
  end;
end;

rule "stall ends for good"
  !steady
==>
begin
  steady := true;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "every record delivered once the pipeline drains"
  drained() -> ((phase >= 1 -> got_red) & (phase = 2 -> got_blue));

invariant "a poppable head waits one cycle at most"
  bank_wait <= 1;

invariant "a requesting entry with a ready output waits one cycle at most"
  grant_wait[0] <= 1 & grant_wait[1] <= 1;

cover "SRAM full"
  sram.count = SRAM_DEPTH;

cover "crossbar input buffer full"
  buffer.count = BUFFER_DEPTH;

cover "both outputs request"
  oldest(0) < BUFFER_DEPTH & oldest(1) < BUFFER_DEPTH;

cover "a record may land behind the last returning read"
  sram.count = 0 & read_valid & head.count > 0 & head.count + 1 < HEAD_DEPTH;

cover "records delivered in order"
  got_blue;

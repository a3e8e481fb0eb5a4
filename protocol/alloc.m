-- ============================================================================
-- alloc.m : buffer controller allocation pipeline, cycle by cycle
-- ============================================================================

-- ============================================================================
-- Sizes
-- ============================================================================
const
  INPUTS     : 2;
  OUTPUTS    : 2;
  CHUNKS     : 5;
  RESV_WIDE  : 3;
  RESV_NARROW: 2;
  SPARES     : 2;
  MAX_LENGTH : 2;

  -- A chunk lasts as many cycles as there are inputs, so that one grant per
  -- cycle is exactly enough, as with eight inputs and eight flits
  FLITS      : INPUTS;

type
  Input   : 0..INPUTS-1;
  Output  : 0..OUTPUTS-1;
  Chunk   : scalarset(CHUNKS);
  Flit    : 0..FLITS-1;
  Length  : 1..MAX_LENGTH;
  Spare   : 0..SPARES-1;
  Credits : 0..RESV_WIDE;
  Choice  : 0..1+MAX_LENGTH*OUTPUTS;

  Writer : record
    chunk     : Chunk;
    flit      : Flit;
    length    : Length;
    remaining : 0..MAX_LENGTH;
    output    : Output;
    wire      : Chunk;
    wire_flit : Flit;
    staged    : Chunk;
    staged_flit : Flit;
  end;

  Reader : record
    busy      : boolean;
    input     : Input;
    chunk     : Chunk;
    flit      : Flit;
    reading   : boolean;
    remaining : 0..MAX_LENGTH;
    count     : 0..MAX_LENGTH;
    previous  : Chunk;
  end;

  Packet : record
    head   : Chunk;
    length : Length;
    tag    : boolean;
  end;

-- ============================================================================
-- Tables
-- ============================================================================
var
  free_map    : array [Chunk] of boolean;
  next_free   : Chunk;
  spare       : array [Input] of array [Spare] of Chunk;
  spares      : array [Input] of 0..SPARES;
  request     : array [Input] of boolean;
  grant_next  : Input;
  tail        : array [Input] of Chunk;
  next_chunk  : array [Chunk] of Chunk;
  owner       : array [Chunk] of Input;
  started     : array [Chunk] of boolean;
  departure   : array [Output] of array [0..CHUNKS-1] of Packet;
  departures  : array [Output] of 0..CHUNKS;
  credit_due  : array [Input] of Credits;
  sender      : array [Input] of Credits;
  writer      : array [Input] of Writer;
  reader      : array [Output] of Reader;

  -- Checker state, not hardware
  written     : array [Chunk] of 0..FLITS;
  index       : array [Chunk] of 0..MAX_LENGTH-1;
  flow_tag    : array [Input] of array [Output] of boolean;
  expect_tag  : array [Input] of array [Output] of boolean;

-- ============================================================================
-- Helpers
-- ============================================================================
function resv(i: Input): Credits;
begin
  if i = 0 then
    return RESV_WIDE;
  end;
  return RESV_NARROW;
end;

function data_chunks(i: Input): 0..CHUNKS;
var
  count: 0..CHUNKS;
begin
  count := 0;
  for c: Chunk do
    if !isundefined(owner[c]) & owner[c] = i & started[c] then
      count := count + 1;
    end;
  end;
  if !isundefined(writer[i].staged) & writer[i].staged_flit = 0 then
    count := count + 1;
  end;
  if !isundefined(writer[i].wire) & writer[i].wire_flit = 0 then
    count := count + 1;
  end;
  return count;
end;

-- Spares stay within the reservation that the sender may still use
function spare_limit(i: Input): 0..SPARES;
begin
  if resv(i) - data_chunks(i) < SPARES then
    return resv(i) - data_chunks(i);
  end;
  return SPARES;
end;

procedure add_spare(i: Input; c: Chunk);
begin
  assert spares[i] < SPARES "spare list overflow";
  spare[i][spares[i]] := c;
  spares[i] := spares[i] + 1;
  owner[c] := i;
  undefine next_chunk[c];
  if !isundefined(tail[i]) then
    next_chunk[tail[i]] := c;
  end;
  tail[i] := c;
end;

procedure take_spare(i: Input);
begin
  for s: 0..SPARES-2 do
    if s + 1 < spares[i] then
      spare[i][s] := spare[i][s + 1];
    else
      undefine spare[i][s];
    end;
  end;
  undefine spare[i][SPARES - 1];
  spares[i] := spares[i] - 1;
end;

procedure free_chunk(c: Chunk);
var
  i: Input;
begin
  i := owner[c];
  started[c] := false;
  undefine written[c];
  undefine index[c];
  if !isundefined(tail[i]) & tail[i] = c then
    undefine tail[i];
  end;
  assert credit_due[i] < resv(i) "credit queue overflow";
  credit_due[i] := credit_due[i] + 1;
  if spares[i] < spare_limit(i) then
    add_spare(i, c);
  else
    undefine owner[c];
    undefine next_chunk[c];
    free_map[c] := true;
  end;
end;

procedure pick_next_free();
begin
  undefine next_free;
  for c: Chunk do
    if free_map[c] & isundefined(next_free) then
      next_free := c;
    end;
  end;
end;

procedure start_chunk(o: Output; c: Chunk);
begin
  reader[o].chunk := c;
  reader[o].flit := 0;
  reader[o].reading := true;
end;

-- ============================================================================
-- Reset
-- ============================================================================
-- Spares are taken before the reset credits leave
startstate "after reset"
begin
  undefine next_chunk;
  undefine owner;
  undefine tail;
  undefine spare;
  undefine written;
  undefine index;
  undefine departure;
  undefine writer;
  undefine reader;
  for c: Chunk do
    free_map[c] := true;
    started[c] := false;
  end;
  for i: Input do
    spares[i] := 0;
    for s: Spare do
      pick_next_free();
      free_map[next_free] := false;
      add_spare(i, next_free);
    end;
    request[i] := false;
    credit_due[i] := 0;
    sender[i] := resv(i);
    writer[i].remaining := 0;
    for o: Output do
      flow_tag[i][o] := false;
      expect_tag[i][o] := false;
    end;
  end;
  for o: Output do
    departures[o] := 0;
    reader[o].busy := false;
    reader[o].reading := false;
    reader[o].remaining := 0;
  end;
  pick_next_free();
  grant_next := 0;
end;

-- ============================================================================
-- One clock cycle
-- ============================================================================
-- Choice per input: 0 idle, 1 next chunk, 2 and up start a packet.
-- A sender pauses inside a packet only while it has no credit. Input 1 sends
-- to output 0 only, which keeps the run under five minutes.
ruleset choice0: Choice; choice1: Choice do
  rule "clock"
    forall i: Input do
      (i = 0 ? choice0 : choice1) = 0
        & (writer[i].remaining = 0 | !isundefined(writer[i].chunk) | sender[i] = 0)
      | (i = 0 ? choice0 : choice1) = 1
        & writer[i].remaining > 0 & isundefined(writer[i].chunk) & sender[i] > 0
      | (i = 0 ? choice0 : choice1) >= 2
        & writer[i].remaining = 0 & isundefined(writer[i].chunk) & sender[i] > 0
        & (i = 0 | ((i = 0 ? choice0 : choice1) - 2) % OUTPUTS = 0)
    end
  ==>
  var
    choice   : Choice;
    freed    : array [Output] of Chunk;
    slot_used: array [Input] of boolean;
    head     : Packet;
    winner   : Input;
    c        : Chunk;
  begin
    undefine freed;
    for i: Input do
      slot_used[i] := false;
      for o: Output do
        if reader[o].reading & reader[o].input = i then
          slot_used[i] := true;
        end;
      end;
    end;

    -- Reads, from the tables as they stood at the clock edge
    for o: Output do
      if reader[o].reading then
        c := reader[o].chunk;
        assert written[c] > reader[o].flit "flit read before it was written";
        if reader[o].flit = FLITS - 1 then
          reader[o].reading := false;
          reader[o].remaining := reader[o].remaining - 1;
          undefine reader[o].chunk;
          undefine reader[o].flit;
          if reader[o].remaining = 0 then
            freed[o] := c;
            reader[o].busy := false;
            undefine reader[o].input;
            undefine reader[o].count;
          else
            -- Hold the chunk until the next one starts, because its link may
            -- not be written yet and freeing it would lose the packet
            reader[o].previous := c;
          end;
        else
          reader[o].flit := reader[o].flit + 1;
        end;
      elsif reader[o].busy then
        c := reader[o].previous;
        if !isundefined(next_chunk[c]) then
          if started[next_chunk[c]] & !slot_used[reader[o].input] then
            assert owner[next_chunk[c]] = reader[o].input "packet followed into another input";
            assert index[next_chunk[c]] = reader[o].count "chunk out of order";
            reader[o].count := reader[o].count + 1;
            slot_used[reader[o].input] := true;
            start_chunk(o, next_chunk[c]);
            freed[o] := c;
            undefine reader[o].previous;
          end;
        end;
      elsif departures[o] > 0 then
        head := departure[o][0];
        if started[head.head] & !slot_used[owner[head.head]] then
          assert head.tag = expect_tag[owner[head.head]][o] "packet out of order";
          expect_tag[owner[head.head]][o] := !head.tag;
          slot_used[owner[head.head]] := true;
          reader[o].busy := true;
          reader[o].input := owner[head.head];
          reader[o].remaining := head.length;
          assert index[head.head] = 0 "packet starts mid-packet";
          reader[o].count := 1;
          start_chunk(o, head.head);
          for k: 0..CHUNKS-2 do
            departure[o][k] := departure[o][k + 1];
          end;
          undefine departure[o][CHUNKS-1];
          departures[o] := departures[o] - 1;
        end;
      end;
    end;

    -- Bank writes of the staged flits, then the wire stage, then new flits.
    -- The wire stage puts the bank write one cycle after the grant, so that
    -- only the started bit keeps the head read behind its write.
    for i: Input do
      if !isundefined(writer[i].staged) then
        written[writer[i].staged] := writer[i].staged_flit + 1;
        if writer[i].staged_flit = 0 then
          started[writer[i].staged] := true;
        end;
        undefine writer[i].staged;
        undefine writer[i].staged_flit;
      end;

      if !isundefined(writer[i].wire) then
        writer[i].staged := writer[i].wire;
        writer[i].staged_flit := writer[i].wire_flit;
        undefine writer[i].wire;
        undefine writer[i].wire_flit;
      end;

      choice := (i = 0 ? choice0 : choice1);
      if !isundefined(writer[i].chunk) then
        writer[i].wire := writer[i].chunk;
        writer[i].wire_flit := writer[i].flit;
        if writer[i].flit = FLITS - 1 then
          undefine writer[i].chunk;
          undefine writer[i].flit;
        else
          writer[i].flit := writer[i].flit + 1;
        end;
      elsif choice != 0 then
        assert spares[i] > 0 "flit 0 arrived with no spare chunk";
        c := spare[i][0];
        take_spare(i);
        written[c] := 0;
        sender[i] := sender[i] - 1;
        if choice >= 2 then
          writer[i].length := (choice - 2) / OUTPUTS + 1;
          writer[i].remaining := writer[i].length;
          writer[i].output := (choice - 2) % OUTPUTS;

          -- Switch allocation grants as flit 0 arrives
          head.head := c;
          head.length := writer[i].remaining;
          head.tag := flow_tag[i][writer[i].output];
          flow_tag[i][writer[i].output] := !head.tag;
          departure[writer[i].output][departures[writer[i].output]] := head;
          departures[writer[i].output] := departures[writer[i].output] + 1;
        end;
        index[c] := writer[i].length - writer[i].remaining;
        writer[i].remaining := writer[i].remaining - 1;
        if writer[i].remaining = 0 then
          undefine writer[i].length;
          undefine writer[i].output;
        end;
        writer[i].wire := c;
        writer[i].wire_flit := 0;
        if FLITS > 1 then
          writer[i].chunk := c;
          writer[i].flit := 1;
        end;
      end;
    end;

    -- Frees: back to the owner as a spare, or to the map
    for o: Output do
      if !isundefined(freed[o]) then
        free_chunk(freed[o]);
      end;
    end;

    -- One grant per cycle from the registered request and next free index
    undefine winner;
    if !isundefined(next_free) then
      for k: Input do
        if isundefined(winner) & request[(grant_next + k) % INPUTS] then
          winner := (grant_next + k) % INPUTS;
        end;
      end;
      if !isundefined(winner) then
        free_map[next_free] := false;
        add_spare(winner, next_free);
        grant_next := (winner + 1) % INPUTS;
      end;
    end;

    -- Credit return, one per cycle per input
    for i: Input do
      if credit_due[i] > 0 then
        credit_due[i] := credit_due[i] - 1;
        sender[i] := sender[i] + 1;
      end;
    end;

    -- Registers for the next cycle
    for i: Input do
      request[i] := spares[i] < spare_limit(i);
    end;
    pick_next_free();
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================
invariant "every chunk in exactly one place"
  forall c: Chunk do
    (free_map[c] ? 1 : 0)
    + (exists i: Input do exists s: Spare do
         !isundefined(spare[i][s]) & spare[i][s] = c end end ? 1 : 0)
    + (started[c] | exists i: Input do
         !isundefined(writer[i].staged) & writer[i].staged = c
         | !isundefined(writer[i].wire) & writer[i].wire = c end ? 1 : 0)
    = 1
  end;

invariant "spares within the usable reservation"
  forall i: Input do spares[i] <= spare_limit(i) end;

invariant "credits balance"
  forall i: Input do
    sender[i] + credit_due[i] + data_chunks(i) = resv(i)
  end;

invariant "links stay within one input"
  forall c: Chunk do
    isundefined(next_chunk[c])
    | !isundefined(owner[c]) & !isundefined(owner[next_chunk[c]])
      & owner[next_chunk[c]] = owner[c]
  end;

liveness "buffer drains"
  forall i: Input do sender[i] = resv(i) & writer[i].remaining = 0 end;

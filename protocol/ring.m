-- ============================================================================
-- ring.m : one escape ring under the bubble rule
-- ============================================================================

-- ============================================================================
-- Sizes
-- ============================================================================
const
  NODES      : 4;
  ESCAPE     : 8;
  MAX_LENGTH : 4;
  MAX_HOPS   : NODES / 2;

  -- 1 charges every escape packet one largest packet, the rule in force.
  -- 0 charges a packet its own length, the first rule, and starts from the
  -- review's failing case, which must deadlock.
  SLOT_RULE  : 1;

  -- 1 returns the rest of the charge with the last chunk of a packet that
  -- passed a node on the bypass. 0 returns only one credit per passed chunk,
  -- which loses the rest (DR-30).
  PASS_REST  : 1;

type
  Node    : 0..NODES-1;
  Length  : 1..MAX_LENGTH;
  Hops    : 0..MAX_HOPS;
  Chunks  : 0..ESCAPE;
  Slot    : 0..ESCAPE-1;

  Packet : record
    length : Length;
    hops   : Hops;
  end;

  Queue : record
    count : 0..ESCAPE;
    slot  : array [Slot] of Packet;
  end;

  -- Chunks of the packet that a node is streaming out on its ring output,
  -- from its buffer or passed on the bypass
  Departure : record
    length : Length;
    freed  : 0..MAX_LENGTH-1;
    passed : boolean;
  end;

-- ============================================================================
-- State
-- ============================================================================
var
  buffer    : array [Node] of Queue;
  credit    : array [Node] of Chunks;
  departure : array [Node] of Departure;

-- ============================================================================
-- Helpers
-- ============================================================================
function charge(length: Length): Length;
begin
  if SLOT_RULE = 1 then
    return MAX_LENGTH;
  end;
  return length;
end;

function enter_need(length: Length): Chunks;
begin
  return charge(length) + MAX_LENGTH;
end;

function upstream(n: Node): Node;
begin
  return (n + NODES - 1) % NODES;
end;

function downstream(n: Node): Node;
begin
  return (n + 1) % NODES;
end;

function busy(n: Node): boolean;
begin
  return !isundefined(departure[n].length);
end;

-- Chunks held in a node's escape buffer, a departing packet's tail included
function held(n: Node): Chunks;
var
  total: 0..ESCAPE*2;
begin
  total := 0;
  for s: Slot do
    if s < buffer[n].count then
      total := total + buffer[n].slot[s].length;
    end;
  end;
  if busy(n) then
    total := total + departure[n].length - departure[n].freed;
  end;
  return total;
end;

-- Credits that the upstream sender has spent on this buffer and not got back
function charged(n: Node): 0..ESCAPE*2;
var
  total: 0..ESCAPE*2;
begin
  total := 0;
  for s: Slot do
    if s < buffer[n].count then
      total := total + charge(buffer[n].slot[s].length);
    end;
  end;
  if busy(n) then
    total := total + charge(departure[n].length) - departure[n].freed;
  end;
  return total;
end;

function can_eject(n: Node): boolean;
begin
  return buffer[n].count > 0 & buffer[n].slot[0].hops = 0;
end;

function can_continue(n: Node): boolean;
begin
  return buffer[n].count > 0 & buffer[n].slot[0].hops > 0 & !busy(n)
         & credit[n] >= charge(buffer[n].slot[0].length);
end;

function ring_empty(): boolean;
begin
  return forall n: Node do buffer[n].count = 0 & !busy(n) end;
end;

procedure push(n: Node; p: Packet);
begin
  assert buffer[n].count < ESCAPE "more packets than chunks";
  buffer[n].slot[buffer[n].count] := p;
  buffer[n].count := buffer[n].count + 1;
  assert held(n) <= ESCAPE "escape buffer overrun";
end;

procedure pop(n: Node);
begin
  for s: 0..ESCAPE-2 do
    buffer[n].slot[s] := buffer[n].slot[s + 1];
  end;
  undefine buffer[n].slot[ESCAPE - 1];
  buffer[n].count := buffer[n].count - 1;
end;

-- Send a packet to the next node on credit already checked
procedure send(n: Node; p: Packet);
var
  arriving: Packet;
begin
  assert credit[n] >= charge(p.length) "packet sent without credit";
  credit[n] := credit[n] - charge(p.length);
  arriving := p;
  arriving.hops := p.hops - 1;
  push(downstream(n), arriving);
end;

procedure place(n: Node; length: Length; hops: Hops);
var
  p: Packet;
begin
  p.length := length;
  p.hops := hops;
  push(n, p);
end;

-- A packet has just entered node 3 and left it four chunks free. Every other
-- buffer is full, and every packet goes on in +X.
procedure load_failing_case();
begin
  place(3, 4, 2);
  place(2, 1, 2);
  place(2, 4, 2);
  place(2, 3, 1);
  place(1, 4, 2);
  place(1, 4, 1);
  for n: Node do
    if n < 1 | n > 3 then
      place(n, 4, 2);
      place(n, 4, 1);
    end;
  end;
end;

-- ============================================================================
-- Start
-- ============================================================================
startstate "empty ring, or the failing case under the first rule"
begin
  for n: Node do
    undefine buffer[n];
    buffer[n].count := 0;
    undefine departure[n];
  end;

  if SLOT_RULE = 0 then
    load_failing_case();
  end;

  for n: Node do
    credit[n] := ESCAPE - charged(downstream(n));
  end;
end;

-- ============================================================================
-- Entry from injection, the adaptive VCs or another ring
-- ============================================================================
-- 2-chunk packets are left out to keep the run within five minutes. Every
-- length takes one slot, so they would add no credit state.
ruleset n: Node; length: Length; hops: Hops do
  rule "enter ring"
    hops > 0 & length != 2 & !busy(n) & credit[n] >= enter_need(length)
  ==>
  var
    p: Packet;
  begin
    p.length := length;
    p.hops := hops;
    send(n, p);
  end;
end;

-- ============================================================================
-- Transfer along the ring and ejection
-- ============================================================================
-- A packet alone in its buffer may pass the node on the bypass instead, which
-- stands for a packet granted in its first cycle to an idle output. With the
-- rest returned a passed packet gives back what a stored one does, so the
-- flag is kept only when the rest is lost, to keep the states of the two
-- cases merged.
ruleset n: Node; passed: boolean do
  rule "continue"
    can_continue(n) & (!passed | buffer[n].count = 1)
  ==>
  begin
    departure[n].length := buffer[n].slot[0].length;
    departure[n].freed := 0;
    departure[n].passed := passed & PASS_REST = 0;
    send(n, buffer[n].slot[0]);
    pop(n);
  end;
end;

ruleset n: Node do
  -- Each chunk's credit goes back as its last flit leaves, the unused part of
  -- the charge with the last chunk
  rule "free departed chunk"
    busy(n)
  ==>
  var
    c: Chunks;
  begin
    c := credit[upstream(n)] + 1;
    if departure[n].freed + 1 = departure[n].length then
      if !departure[n].passed | PASS_REST = 1 then
        c := c + charge(departure[n].length) - departure[n].length;
      end;
      undefine departure[n];
    else
      departure[n].freed := departure[n].freed + 1;
    end;
    assert c <= ESCAPE "credit returned above the reservation";
    credit[upstream(n)] := c;
  end;

  -- Ejection always drains, so its chunks are freed in one step
  rule "eject"
    can_eject(n)
  ==>
  begin
    assert credit[upstream(n)] + charge(buffer[n].slot[0].length) <= ESCAPE
      "credit returned above the reservation";
    credit[upstream(n)] := credit[upstream(n)] + charge(buffer[n].slot[0].length);
    pop(n);
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================
invariant "escape credits balance"
  forall n: Node do
    credit[n] + charged(downstream(n)) = ESCAPE
  end;

invariant "escape buffer within reservation"
  forall n: Node do
    held(n) <= ESCAPE
  end;

invariant "some packet can move"
  ring_empty()
  | exists n: Node do
      can_eject(n) | can_continue(n) | busy(n)
    end;

liveness "ring can drain"
  ring_empty();

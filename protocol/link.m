-- ============================================================================
-- link.m : link credits, bubble rule, phases and link reset
-- ============================================================================

-- ============================================================================
-- Sizes
-- ============================================================================
const
  NODES        : 4;
  LINK_VCS     : 3;
  INJECT       : 3;
  MAX_LENGTH   : 4;
  RESV_ADAPT   : 4;
  RESV_ESCAPE  : 8;
  RESV_INJECT  : 4;
  MAX_LIVE     : 3;
  QUEUE_DEPTH  : 3;

  -- Release timing in steps of 16 cycles (skew 16 cycles, hold 32 cycles)
  SKEW_STEPS   : 1;
  HOLD_STEPS   : 2;

type
  Node      : 0..NODES-1;
  Vc        : 0..LINK_VCS-1;
  Input     : 0..INJECT;
  Length    : 1..MAX_LENGTH;
  Chunks    : 0..RESV_ESCAPE;
  Slot      : 0..QUEUE_DEPTH-1;
  Tick      : 0..SKEW_STEPS+HOLD_STEPS;
  PortState : enum { IN_RESET, HOLDING, OPEN };
  Route     : enum { ONE_HOP, TWO_HOPS, VIA_TWO };

  Packet : record
    length  : Length;
    dest    : Node;
    inter   : Node;
    ivalid  : boolean;
    arrived : 0..MAX_LENGTH;
  end;

  Queue : record
    count   : 0..QUEUE_DEPTH;
    used    : Chunks;
    charged : Chunks;
    slot    : array [Slot] of Packet;
  end;

  Messaging : record
    released : boolean;
    credit   : 0..RESV_INJECT;
    packet   : Packet;
    sent     : 0..MAX_LENGTH;
  end;

-- ============================================================================
-- State
-- ============================================================================
var
  queue       : array [Node] of array [Input] of Queue;
  credit      : array [Node] of array [Vc] of Chunks;
  port        : array [Node] of PortState;
  released_at : array [Node] of Tick;
  unit        : array [Node] of Messaging;
  tick        : Tick;
  releasing   : boolean;
  live        : 0..MAX_LIVE;

-- ============================================================================
-- Helpers
-- ============================================================================
function reservation(i: Input): Chunks;
begin
  if i = 0 then
    return RESV_ADAPT;
  elsif i = INJECT then
    return RESV_INJECT;
  end;
  return RESV_ESCAPE;
end;

function upstream(n: Node): Node;
begin
  return (n + NODES - 1) % NODES;
end;

function head_target(n: Node; i: Input): Node;
begin
  if queue[n][i].slot[0].ivalid then
    return queue[n][i].slot[0].inter;
  end;
  return queue[n][i].slot[0].dest;
end;

function head_phase(n: Node; i: Input): Vc;
begin
  if queue[n][i].slot[0].ivalid then
    return 1;
  end;
  return 2;
end;

function head_ready(n: Node; i: Input): boolean;
begin
  if port[n] != OPEN | queue[n][i].count = 0 then
    return false;
  end;
  return i != INJECT | queue[n][i].slot[0].arrived = queue[n][i].slot[0].length;
end;

-- An escape VC charges every packet one largest packet, so that its free
-- space comes in whole packet slots
function charge(vc: Input; length: Length): Chunks;
begin
  if vc = 1 | vc = 2 then
    return MAX_LENGTH;
  end;
  return length;
end;

-- Entering a new escape ring needs one slot of room behind the packet
function escape_need(n: Node; i: Input): Chunks;
begin
  if i = head_phase(n, i) then
    return MAX_LENGTH;
  end;
  return 2 * MAX_LENGTH;
end;

function can_eject(n: Node; i: Input): boolean;
begin
  return head_ready(n, i) & head_target(n, i) = n;
end;

function can_adapt(n: Node; i: Input): boolean;
begin
  return head_ready(n, i) & head_target(n, i) != n
         & credit[n][0] >= queue[n][i].slot[0].length;
end;

function can_escape(n: Node; i: Input): boolean;
begin
  return head_ready(n, i) & head_target(n, i) != n
         & credit[n][0] < queue[n][i].slot[0].length
         & credit[n][head_phase(n, i)] >= escape_need(n, i);
end;

-- Swap to the destination on arrival at the intermediate node
procedure push(var q: Queue; p: Packet; here: Node; chunks: Length; credits: Length);
begin
  assert q.count < QUEUE_DEPTH "queue model too shallow";
  q.slot[q.count] := p;
  if p.ivalid & p.inter = here then
    q.slot[q.count].ivalid := false;
  end;
  if !q.slot[q.count].ivalid then
    undefine q.slot[q.count].inter;
  end;
  q.count := q.count + 1;
  q.used := q.used + chunks;
  q.charged := q.charged + credits;
end;

-- Free the head packet and return its charge as credits
procedure pop(n: Node; i: Input);
var
  length: Length;
  credits: Chunks;
begin
  length := queue[n][i].slot[0].length;
  credits := charge(i, length);
  for s: 0..QUEUE_DEPTH-2 do
    queue[n][i].slot[s] := queue[n][i].slot[s + 1];
  end;
  queue[n][i].count := queue[n][i].count - 1;
  queue[n][i].used := queue[n][i].used - length;
  queue[n][i].charged := queue[n][i].charged - credits;
  undefine queue[n][i].slot[QUEUE_DEPTH - 1];

  if i = INJECT then
    assert unit[n].released "credit to a messaging unit in reset";
    unit[n].credit := unit[n].credit + length;
  else
    assert port[upstream(n)] != IN_RESET "credit to a sender in reset";
    credit[upstream(n)][i] := credit[upstream(n)][i] + credits;
  end;
end;

procedure hop(n: Node; i: Input; vc: Vc);
var
  p: Packet;
  there: Node;
begin
  p := queue[n][i].slot[0];
  undefine p.arrived;
  there := (n + 1) % NODES;
  assert port[there] = OPEN "packet sent to a closed port";
  assert credit[n][vc] >= charge(vc, p.length) "packet sent without credit";
  credit[n][vc] := credit[n][vc] - charge(vc, p.length);
  pop(n, i);
  push(queue[there][vc], p, there, p.length, charge(vc, p.length));
  assert queue[there][vc].charged <= reservation(vc) "credit overrun";
end;

-- ============================================================================
-- Link reset and release
-- ============================================================================
startstate "every link in reset"
begin
  for n: Node do
    for i: Input do
      undefine queue[n][i];
      queue[n][i].count := 0;
      queue[n][i].used := 0;
      queue[n][i].charged := 0;
    end;
    for vc: Vc do
      credit[n][vc] := 0;
    end;
    port[n] := IN_RESET;
    undefine released_at[n];
    undefine unit[n];
    unit[n].released := false;
    unit[n].credit := 0;
    unit[n].sent := 0;
  end;
  tick := 0;
  releasing := true;
  live := 0;
end;

ruleset n: Node do
  rule "router release"
    releasing & port[n] = IN_RESET & tick <= SKEW_STEPS
  ==>
  begin
    port[n] := HOLDING;
    released_at[n] := tick;
  end;

  rule "messaging unit release"
    releasing & !unit[n].released & tick <= SKEW_STEPS
  ==>
  begin
    unit[n].released := true;
  end;

  rule "credit hold ends"
    releasing & port[n] = HOLDING & tick >= released_at[n] + HOLD_STEPS
  ==>
  begin
    assert port[upstream(n)] != IN_RESET "reset credits to a sender in reset";
    assert unit[n].released "reset credits to a messaging unit in reset";
    port[n] := OPEN;
    undefine released_at[n];
    for vc: Vc do
      credit[upstream(n)][vc] := reservation(vc);
    end;
    unit[n].credit := RESV_INJECT;
    if forall m: Node do port[m] = OPEN end then
      releasing := false;
      undefine tick;
    end;
  end;
end;

-- Time waits for every late release and every due credit return
rule "sixteen cycles pass"
  releasing
  & exists m: Node do port[m] != IN_RESET | unit[m].released end
  & (tick < SKEW_STEPS
     | forall m: Node do port[m] != IN_RESET & unit[m].released end)
  & forall m: Node do
      port[m] != HOLDING | tick < released_at[m] + HOLD_STEPS
    end
==>
begin
  tick := tick + 1;
end;

-- ============================================================================
-- Injection
-- ============================================================================
-- At most one packet is live while a router still holds its credits, to keep
-- the release steps from multiplying the traffic states
ruleset n: Node; length: Length; route: Route do
  rule "messaging unit starts packet"
    unit[n].credit > 0 & isundefined(unit[n].packet.length)
    & (length = 1 | length = MAX_LENGTH)
    & (live < MAX_LIVE & !releasing | live = 0)
  ==>
  begin
    unit[n].packet.length := length;
    unit[n].packet.ivalid := route = VIA_TWO;
    switch route
      case ONE_HOP:
        unit[n].packet.dest := (n + 1) % NODES;
      case TWO_HOPS:
        unit[n].packet.dest := (n + 2) % NODES;
      case VIA_TWO:
        unit[n].packet.inter := (n + 2) % NODES;
        unit[n].packet.dest := (n + 3) % NODES;
    end;
    live := live + 1;
  end;
end;

-- Injection takes one credit per chunk
ruleset n: Node do
  rule "messaging unit sends chunk"
    !isundefined(unit[n].packet.length) & unit[n].credit > 0
  ==>
  var
    last: Slot;
  begin
    assert port[n] = OPEN "chunk injected into a closed port";
    unit[n].credit := unit[n].credit - 1;
    if unit[n].sent = 0 then
      unit[n].packet.arrived := 1;
      push(queue[n][INJECT], unit[n].packet, n, 1, 1);
    else
      last := queue[n][INJECT].count - 1;
      queue[n][INJECT].slot[last].arrived := queue[n][INJECT].slot[last].arrived + 1;
      queue[n][INJECT].used := queue[n][INJECT].used + 1;
      queue[n][INJECT].charged := queue[n][INJECT].charged + 1;
    end;
    assert queue[n][INJECT].used <= RESV_INJECT "injection credit overrun";

    unit[n].sent := unit[n].sent + 1;
    if unit[n].sent = unit[n].packet.length then
      undefine unit[n].packet;
      unit[n].sent := 0;
    end;
  end;
end;

-- ============================================================================
-- Allocation and transfer
-- ============================================================================
ruleset n: Node; i: Input do
  rule "eject"
    can_eject(n, i)
  ==>
  begin
    assert !queue[n][i].slot[0].ivalid & queue[n][i].slot[0].dest = n
      "packet ejected away from its destination";
    pop(n, i);
    live := live - 1;
  end;

  rule "adaptive hop"
    can_adapt(n, i)
  ==>
  begin
    hop(n, i, 0);
  end;

  rule "escape hop"
    can_escape(n, i)
  ==>
  begin
    hop(n, i, head_phase(n, i));
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================
invariant "link credits balance"
  releasing | forall n: Node do forall vc: Vc do
    credit[n][vc] + queue[(n + 1) % NODES][vc].charged = reservation(vc)
  end end;

invariant "injection credits balance"
  releasing | forall n: Node do
    unit[n].credit + queue[n][INJECT].used = RESV_INJECT
  end;

invariant "some packet can move"
  releasing | live = 0
  | exists n: Node do
      (!isundefined(unit[n].packet.length) & unit[n].credit > 0)
      | exists i: Input do
          can_eject(n, i) | can_adapt(n, i) | can_escape(n, i)
        end
    end;

liveness "every packet can be delivered"
  live = 0;

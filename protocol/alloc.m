-- ============================================================================
-- alloc.m : central buffer lanes, bypass and allocation, cycle by cycle
-- ============================================================================

-- ============================================================================
-- Sizes
-- ============================================================================
const
  INPUTS       : 2;
  OUTPUTS      : 2;
  CHUNKS       : 6;
  RESV_NARROW  : 1;
  SPARE_CHUNKS : 2;
  SPARE_SLOTS  : 4;
  MAX_LENGTH   : 4;
  QUEUE        : CHUNKS;

  -- One chunk more than the spare list holds, so that the list and not the
  -- reservation bounds the spares of input 0
  RESV_WIDE    : 5;

  -- Flits per chunk, banks and bank phases. Three is the fewest at which a
  -- head takes its spare before the next chunk of its input is decoded.
  FLITS        : 3;

  -- Stage of the staging line that feeds the bypass, counted from the bus
  TAP          : 2;

  -- 1 sends packets of both inputs to both outputs. 0 sends every packet to
  -- output 1, which is small enough for Rumur to prove that the buffer
  -- drains.
  CROSSING     : 1;
  DRAIN        : 0;

type
  Input   : 0..INPUTS-1;
  Output  : 0..OUTPUTS-1;
  Chunk   : scalarset(CHUNKS);
  Lane    : 0..FLITS-1;
  Stage   : 0..FLITS-1;
  Length  : 1..MAX_LENGTH;
  Index   : 0..MAX_LENGTH-1;
  Credits : 0..RESV_WIDE;
  Choice  : 0..1+MAX_LENGTH*OUTPUTS;

  -- A flit on an input's bus or in its staging line
  Flit : record
    valid   : boolean;
    lane    : Lane;
    store   : boolean;
    chunk   : Chunk;
    start   : boolean;
    link    : boolean;
    prev    : Chunk;
    head    : boolean;
    output  : Output;
    tag     : boolean;
    index   : Index;
    final   : boolean;
    passing : boolean;
  end;

  -- Upstream sender and the input's decode stage
  Source : record
    flit      : 0..FLITS;
    remaining : 0..MAX_LENGTH;
    output    : Output;
    tag       : boolean;
    index     : Index;
    length    : Length;
    chunk     : Chunk;
    bypassed  : boolean;
  end;

  Entry : record
    valid  : boolean;
    chunk  : Chunk;
    input  : Input;
    output : Output;
    length : Length;
    tag    : boolean;
  end;

  -- Banked packet on an output
  Reader : record
    busy      : boolean;
    input     : Input;
    tag       : boolean;
    remaining : 0..MAX_LENGTH;
    count     : Index;
    chunk     : Chunk;
    flit      : 0..FLITS;
    next      : Chunk;
    freed     : boolean;
  end;

  -- Bypassed packet on an output
  Stream : record
    active : boolean;
    input  : Input;
    tag    : boolean;
    length : Length;
    taken  : 0..MAX_LENGTH*FLITS;
  end;

  Word : record
    valid  : boolean;
    chunk  : Chunk;
    lane   : Lane;
    input  : Input;
    tag    : boolean;
    index  : Index;
  end;

  Free : record
    valid : boolean;
    chunk : Chunk;
    input : Input;
    await : boolean;
  end;

  Content : record
    output : Output;
    tag    : boolean;
    index  : Index;
  end;

-- ============================================================================
-- Registers and tables
-- ============================================================================
var
  phase       : Lane;

  -- Inputs
  source      : array [Input] of Source;
  line        : array [Input] of array [Stage] of Flit;
  crossbar    : array [Input] of Flit;
  arrival     : array [Input] of Entry;
  sender      : array [Input] of Credits;
  credit_due  : array [Input] of Credits;

  -- Switch allocation and outputs
  pulse       : array [Output] of Entry;
  granted     : array [Output] of Entry;
  departure   : array [Output] of array [0..QUEUE-1] of Entry;
  departures  : array [Output] of 0..QUEUE;
  reader      : array [Output] of Reader;
  stream      : array [Output] of Stream;
  address     : array [Output] of Word;
  data        : array [Output] of Word;
  pass_due    : array [Output] of Free;

  -- Buffer controller
  free_map    : array [Chunk] of boolean;
  lookahead   : Chunk;
  spare       : array [Input] of array [0..SPARE_SLOTS-1] of Chunk;
  spares      : array [Input] of 0..SPARE_SLOTS;
  held        : array [Input] of 0..RESV_WIDE;
  alloc_next  : Input;
  owner       : array [Chunk] of Input;
  started     : array [Chunk] of boolean;
  linked      : array [Chunk] of boolean;
  link        : array [Chunk] of Chunk;

  -- Checker state, not hardware
  holding     : array [Chunk] of boolean;
  content     : array [Chunk] of Content;
  written     : array [Chunk] of array [Lane] of boolean;
  awaiting    : array [Chunk] of boolean;
  passing     : array [Input] of 0..MAX_LENGTH*2;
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

function read_turn(o: Output): Lane;
begin
  return (FLITS - 1 - o) % FLITS;
end;

function table_turn(o: Output): Lane;
begin
  return o % FLITS;
end;

function is_spare(i: Input; c: Chunk): boolean;
begin
  return exists s: 0..SPARE_SLOTS-1 do
    s < spares[i] & !isundefined(spare[i][s]) & spare[i][s] = c
  end;
end;

function head_flit(f: Flit): boolean;
begin
  return f.valid & f.head & f.lane = 0;
end;

-- A head whose credit is spent and whose spare is not taken yet
function heads_unpaired(i: Input): 0..2;
var
  count: 0..2;
begin
  count := 0;
  for s: 0..1 do
    if head_flit(line[i][s]) & !line[i][s].passing then
      count := count + 1;
    end;
  end;
  return count;
end;

function chunks_holding(i: Input): 0..CHUNKS;
var
  count: 0..CHUNKS;
begin
  count := 0;
  for c: Chunk do
    if holding[c] & owner[c] = i then
      count := count + 1;
    end;
  end;
  return count;
end;

function chunks_owned(i: Input): 0..CHUNKS;
var
  count: 0..CHUNKS;
begin
  count := 0;
  for c: Chunk do
    if !isundefined(owner[c]) & owner[c] = i then
      count := count + 1;
    end;
  end;
  return count;
end;

function output_idle(o: Output): boolean;
begin
  return !reader[o].busy & !stream[o].active;
end;

-- A flow with nothing in flight has its order tags reset, so that states
-- differ only in what is in flight
function flow_idle(i: Input; o: Output): boolean;
begin
  return flow_tag[i][o] = expect_tag[i][o]
    & !(exists s: Stage do line[i][s].valid & line[i][s].output = o end)
    & !(crossbar[i].valid & crossbar[i].output = o)
    & !(exists c: Chunk do holding[c] & owner[c] = i & content[c].output = o end)
    & !(stream[o].active & stream[o].input = i)
    & !(reader[o].busy & reader[o].input = i)
    & !(address[o].valid & address[o].input = i)
    & !(data[o].valid & data[o].input = i);
end;

-- Packets that each sender may start. Input 0 sends 1 or 4 chunks, and
-- input 1 sends 1 chunk to output 0 or 2 chunks to output 1. Packets of 2
-- and 3 chunks on input 0 took the run past five minutes.
function offered(i: Input; choice: Choice): boolean;
var
  length : Length;
  output : Output;
begin
  length := (choice - 2) / OUTPUTS + 1;
  output := (choice - 2) % OUTPUTS;
  if i = 0 then
    return (length = 1 | length = MAX_LENGTH) & (CROSSING = 1 | output = 1);
  end;
  if CROSSING = 0 then
    return length <= 2 & output = 1;
  end;
  return length = 1 & output = 0 | length = 2 & output = 1;
end;

procedure clear_flit(var f: Flit);
begin
  undefine f;
  f.valid := false;
end;

procedure clear_entry(var e: Entry);
begin
  undefine e;
  e.valid := false;
end;

procedure clear_word(var w: Word);
begin
  undefine w;
  w.valid := false;
end;

procedure clear_free(var f: Free);
begin
  undefine f;
  f.valid := false;
end;

procedure take_spare(i: Input);
begin
  assert spares[i] > 0 "spare taken from an empty list";
  for s: 0..SPARE_SLOTS-2 do
    if s + 1 < spares[i] then
      spare[i][s] := spare[i][s + 1];
    else
      undefine spare[i][s];
    end;
  end;
  undefine spare[i][SPARE_SLOTS-1];
  spares[i] := spares[i] - 1;
end;

procedure add_spare(i: Input; c: Chunk);
begin
  assert spares[i] < SPARE_SLOTS "spare list overflow";
  spare[i][spares[i]] := c;
  spares[i] := spares[i] + 1;
  owner[c] := i;
  if spares[i] = SPARE_SLOTS then
    cover "spare list full" true;
  end;
end;

-- The chunk starts a life as data of its input
procedure hold_chunk(c: Chunk; f: Flit);
begin
  assert !holding[c] "chunk given out twice";
  holding[c] := true;
  content[c].output := f.output;
  content[c].tag := f.tag;
  content[c].index := f.index;
end;

-- ============================================================================
-- Reset
-- ============================================================================
-- Spares are taken before the reset credits leave
startstate "after reset"
begin
  phase := 0;
  undefine owner;
  undefine link;
  undefine spare;
  undefine content;
  undefine written;
  undefine lookahead;
  for c: Chunk do
    free_map[c] := true;
    started[c] := false;
    linked[c] := false;
    holding[c] := false;
    awaiting[c] := false;
  end;

  for i: Input do
    spares[i] := 0;
    for s: 0..SPARE_CHUNKS-1 do
      for c: Chunk do
        if free_map[c] & spares[i] = s & s < resv(i) then
          free_map[c] := false;
          add_spare(i, c);
        end;
      end;
    end;
    held[i] := spares[i];
    undefine source[i];
    source[i].flit := FLITS;
    source[i].remaining := 0;
    for s: Stage do
      clear_flit(line[i][s]);
    end;
    clear_flit(crossbar[i]);
    clear_entry(arrival[i]);
    sender[i] := resv(i);
    credit_due[i] := 0;
    passing[i] := 0;
    for o: Output do
      flow_tag[i][o] := false;
      expect_tag[i][o] := false;
    end;
  end;

  for o: Output do
    clear_entry(pulse[o]);
    clear_entry(granted[o]);
    for k: 0..QUEUE-1 do
      clear_entry(departure[o][k]);
    end;
    departures[o] := 0;
    undefine reader[o];
    reader[o].busy := false;
    undefine stream[o];
    stream[o].active := false;
    clear_word(address[o]);
    clear_word(data[o]);
    clear_free(pass_due[o]);
  end;

  for c: Chunk do
    if free_map[c] & isundefined(lookahead) then
      free_map[c] := false;
      lookahead := c;
    end;
  end;
  alloc_next := 0;
end;

-- ============================================================================
-- One clock cycle
-- ============================================================================
-- Sender choice per input: 0 idle, 1 next chunk, 2 and up a new packet of
-- length (choice - 2) / OUTPUTS + 1 to output (choice - 2) % OUTPUTS. A
-- sender may idle for any number of cycles between chunks, credit or not.
-- The winner of two heads that want one output is free, since the order
-- between inputs is.
ruleset choice0: Choice; choice1: Choice; favour: Input do
  rule "clock"
    (forall i: Input do
      (i = 0 ? choice0 : choice1) = 0
      | (i = 0 ? choice0 : choice1) = 1
        & source[i].flit = FLITS & source[i].remaining > 0 & sender[i] > 0
      | (i = 0 ? choice0 : choice1) >= 2
        & source[i].flit = FLITS & source[i].remaining = 0 & sender[i] > 0
        & offered(i, i = 0 ? choice0 : choice1)
    end)
    & (favour = 0
       | arrival[0].valid & arrival[1].valid & arrival[0].output = arrival[1].output)
  ==>
  var
    choice   : Choice;
    winner   : Input;
    bypass   : array [Output] of Entry;
    banked   : array [Output] of Entry;
    tap      : array [Input] of Flit;
    taken    : array [Input] of 0..OUTPUTS;
    heard    : Free;
    frees    : array [Output] of Free;
    reads    : array [Output] of Word;
    popped   : array [Input] of boolean;
    selected : Flit;
    f        : Flit;
    e        : Entry;
    c        : Chunk;
    nextc    : Chunk;
    known    : boolean;
    lane     : Lane;
    refill   : array [Input] of boolean;
    to_spare : array [Input] of boolean;
    request  : array [Input] of boolean;
    old_spares : array [Input] of 0..SPARE_SLOTS;
    load     : boolean;
    who      : Input;
  begin
    -- ------------------------------------------------------------------------
    -- Switch allocation from the registers at the clock edge
    -- ------------------------------------------------------------------------
    for o: Output do
      clear_entry(bypass[o]);
      clear_entry(banked[o]);
      undefine winner;
      for i: Input do
        if arrival[i].valid & arrival[i].output = o
           & (isundefined(winner) | i = favour) then
          winner := i;
        end;
      end;
      if !isundefined(winner) then
        e := arrival[winner];
        if head_flit(line[winner][0]) & departures[o] = 0 & !granted[o].valid
           & !pulse[o].valid
           & (output_idle(o) | stream[o].active & stream[o].input = winner) then
          bypass[o] := e;
          undefine bypass[o].chunk;
        else
          assert departures[o] + (granted[o].valid ? 1 : 0) < QUEUE "departure queue overflow";
          banked[o] := e;
        end;
        clear_entry(arrival[winner]);
      end;
    end;

    -- ------------------------------------------------------------------------
    -- Bypass pulses reach the inputs
    -- ------------------------------------------------------------------------
    -- The head's flits 0 and 1 are already staged. They stay in the line and
    -- are written into the spare that the input keeps, but they set no
    -- started bit, so no output reads them.
    for o: Output do
      if pulse[o].valid then
        e := pulse[o];
        source[e.input].bypassed := true;
        passing[e.input] := passing[e.input] + 1;
        for s: Stage do
          if line[e.input][s].valid & line[e.input][s].output = o
             & line[e.input][s].tag = e.tag & line[e.input][s].index = 0 then
            line[e.input][s].passing := true;
            line[e.input][s].start := false;
          end;
        end;
        if crossbar[e.input].valid & crossbar[e.input].output = o
           & crossbar[e.input].tag = e.tag & crossbar[e.input].index = 0 then
          if crossbar[e.input].start then
            cover "started bit of a bypassed head masked" true;
          end;
          crossbar[e.input].passing := true;
          crossbar[e.input].start := false;
        end;
      end;
    end;

    -- ------------------------------------------------------------------------
    -- Link broadcast, registered from the staged flit 0 of a body chunk
    -- ------------------------------------------------------------------------
    clear_free(heard);
    for i: Input do
      if crossbar[i].valid & crossbar[i].start & crossbar[i].link then
        assert !heard.valid "two link writes in one cycle";
        heard.valid := true;
        heard.chunk := crossbar[i].prev;
        heard.input := i;
      end;
    end;
    if heard.valid then
      for i: Input do
        if crossbar[i].valid & crossbar[i].start & crossbar[i].link then
          nextc := crossbar[i].chunk;
        end;
      end;
    end;

    -- ------------------------------------------------------------------------
    -- Outputs
    -- ------------------------------------------------------------------------
    for i: Input do
      tap[i] := line[i][TAP];
      taken[i] := 0;
    end;

    for o: Output do
      clear_free(frees[o]);
      clear_word(reads[o]);

      -- Pass credits of the chunks that ended on the bypass last cycle
      if pass_due[o].valid then
        assert credit_due[pass_due[o].input] < resv(pass_due[o].input) "credit queue overflow";
        credit_due[pass_due[o].input] := credit_due[pass_due[o].input] + 1;
        assert passing[pass_due[o].input] > 0 "pass credit without a bypassed chunk";
        passing[pass_due[o].input] := passing[pass_due[o].input] - 1;
        clear_free(pass_due[o]);
      end;

      -- Read crossbar: the banked word and the bypass tap
      if stream[o].active & tap[stream[o].input].valid then
        f := tap[stream[o].input];
        assert !data[o].valid "bypass collides with a banked read";
        assert f.passing & f.output = o & f.tag = stream[o].tag
          "bypass took a flit of another packet";
        assert f.index * FLITS + f.lane = stream[o].taken "bypassed flit out of order";
        if stream[o].taken = 0 then
          assert f.tag = expect_tag[stream[o].input][o] "packet out of order";
          expect_tag[stream[o].input][o] := !f.tag;
          cover "packet passed on the bypass" true;
        end;
        taken[stream[o].input] := taken[stream[o].input] + 1;
        stream[o].taken := stream[o].taken + 1;
        if f.lane = FLITS - 1 then
          pass_due[o].valid := true;
          pass_due[o].input := stream[o].input;
        end;
        if stream[o].taken = stream[o].length * FLITS then
          undefine stream[o];
          stream[o].active := false;
        end;
      end;
      if data[o].valid then
        if data[o].index = 0 & data[o].lane = 0 then
          assert data[o].tag = expect_tag[data[o].input][o] "packet out of order";
          expect_tag[data[o].input][o] := !data[o].tag;
        end;
        clear_word(data[o]);
      end;

      -- A bypass granted last cycle. A stream of the same input has always
      -- taken its last flit by now, so no bypass waits behind it.
      if pulse[o].valid then
        assert !reader[o].busy "bypass granted to an output with a banked packet";
        assert !stream[o].active "bypass held pending behind a stream";
        stream[o].active := true;
        stream[o].input := pulse[o].input;
        stream[o].tag := pulse[o].tag;
        stream[o].length := pulse[o].length;
        stream[o].taken := 0;
      end;

      -- Bank read of the address registered last cycle
      if address[o].valid then
        c := address[o].chunk;
        assert address[o].lane = (phase + o) % FLITS "read outside the output's turn";
        assert holding[c] & owner[c] = address[o].input
          "read of a chunk that is not its input's data";
        assert content[c].output = o & content[c].tag = address[o].tag
               & content[c].index = address[o].index "read of another packet's chunk";
        assert !isundefined(written[c][address[o].lane]) & written[c][address[o].lane]
          "flit read before it was written";
        reads[o] := address[o];
        data[o] := address[o];
        clear_word(address[o]);
      end;

      -- Banked packet: reads, link capture and the free of each chunk
      if reader[o].busy then
        if heard.valid & heard.input = reader[o].input & !isundefined(reader[o].chunk)
           & heard.chunk = reader[o].chunk & reader[o].remaining > 0
           & isundefined(reader[o].next) then
          known := true;
          reader[o].next := nextc;
          if reader[o].freed then
            cover "late link heard after a marked free" true;
          end;
        elsif !isundefined(reader[o].chunk) & reader[o].remaining > 0
              & isundefined(reader[o].next) & phase = table_turn(o)
              & linked[reader[o].chunk] then
          known := true;
          reader[o].next := link[reader[o].chunk];
          cover "link read from the table" true;
        else
          known := !isundefined(reader[o].next);
        end;

        if reader[o].flit < FLITS then
          address[o].valid := true;
          address[o].chunk := reader[o].chunk;
          address[o].lane := reader[o].flit;
          address[o].input := reader[o].input;
          address[o].tag := reader[o].tag;
          address[o].index := reader[o].count;
          reader[o].flit := reader[o].flit + 1;
        elsif !reader[o].freed
              & (reader[o].remaining = 0 | known | phase = table_turn(o)) then
          frees[o].valid := true;
          frees[o].chunk := reader[o].chunk;
          frees[o].input := reader[o].input;
          frees[o].await := reader[o].remaining > 0 & !known;
          reader[o].freed := true;
          if reader[o].remaining = 0 then
            undefine reader[o];
            reader[o].busy := false;
          end;
        end;

        -- Next chunk in the output's read turn
        if reader[o].busy & reader[o].freed & !isundefined(reader[o].next)
           & phase = read_turn(o) then
          c := reader[o].next;
          reader[o].chunk := c;
          reader[o].flit := 1;
          reader[o].freed := false;
          reader[o].count := reader[o].count + 1;
          reader[o].remaining := reader[o].remaining - 1;
          undefine reader[o].next;
          address[o].valid := true;
          address[o].chunk := c;
          address[o].lane := 0;
          address[o].input := reader[o].input;
          address[o].tag := reader[o].tag;
          address[o].index := reader[o].count;
        end;
      end;

      -- Banked head in the read turn, once its flit 0 is written
      if !reader[o].busy & !stream[o].active
         & phase = read_turn(o) & departures[o] > 0 then
        e := departure[o][0];
        if started[e.chunk] then
          reader[o].busy := true;
          reader[o].input := e.input;
          reader[o].tag := e.tag;
          reader[o].remaining := e.length - 1;
          reader[o].count := 0;
          reader[o].chunk := e.chunk;
          reader[o].flit := 1;
          reader[o].freed := false;
          undefine reader[o].next;
          address[o].valid := true;
          address[o].chunk := e.chunk;
          address[o].lane := 0;
          address[o].input := e.input;
          address[o].tag := e.tag;
          address[o].index := 0;
          for k: 0..QUEUE-2 do
            departure[o][k] := departure[o][k + 1];
          end;
          clear_entry(departure[o][QUEUE - 1]);
          departures[o] := departures[o] - 1;
        end;
      end;
    end;

    -- Every flit of a bypassed packet is taken exactly once at the tap
    for i: Input do
      if tap[i].valid & tap[i].passing then
        assert taken[i] = 1 "bypassed flit not taken";
      else
        assert taken[i] = 0 "flit taken from the bypass that was not passed";
      end;
    end;

    -- ------------------------------------------------------------------------
    -- Bank writes, started bits and links
    -- ------------------------------------------------------------------------
    for i: Input do
      f := crossbar[i];
      if f.valid then
        c := f.chunk;
        assert f.lane = (phase + i) % FLITS "write outside the input's turn";
        for o: Output do
          assert !(reads[o].valid & reads[o].chunk = c & reads[o].lane = f.lane)
            "read and write of one bank word in one cycle";
        end;
        if f.passing then
          assert owner[c] = i & is_spare(i, c) & !started[c]
            "bypassed head written into a chunk in use";
          undefine written[c][f.lane];
          cover "bypassed head written into a kept spare" true;
        else
          assert owner[c] = i & (holding[c] | is_spare(i, c) & spare[i][0] = c)
            "write into a chunk that its input does not hold";
          written[c][f.lane] := true;
        end;
        if f.start then
          assert !awaiting[c] | f.link & f.prev = c
            "late link would land on a chunk of another life";
          started[c] := true;
          linked[c] := false;
          undefine link[c];
          if f.link then
            assert awaiting[f.prev] "link written to a chunk that expects none";
            awaiting[f.prev] := false;
            if f.prev != c then
              linked[f.prev] := true;
              link[f.prev] := c;
            else
              cover "chunk linked to itself" true;
            end;
          end;
          awaiting[c] := !f.final;
        end;
      end;
    end;

    -- ------------------------------------------------------------------------
    -- Staging lines and decode
    -- ------------------------------------------------------------------------
    for i: Input do
      popped[i] := false;

      -- Write turn: the staged flit of lane phase + 1 + i
      lane := (phase + 1 + i) % FLITS;
      clear_flit(selected);
      for s: Stage do
        if line[i][s].valid & line[i][s].store & line[i][s].lane = lane then
          assert !selected.valid "two staged flits for one write turn";
          selected := line[i][s];
          line[i][s].store := false;
          line[i][s].start := false;
        end;
      end;
      crossbar[i] := selected;

      -- Head spare, two cycles after decode unless bypassed
      if head_flit(line[i][1]) & !line[i][1].passing then
        c := line[i][1].chunk;
        assert spares[i] > 0 & spare[i][0] = c "head spare not at the front";
        take_spare(i);
        hold_chunk(c, line[i][1]);
        popped[i] := true;
      end;

      -- Shift, the tap stage being the last. A written flit keeps its chunk
      -- only as a head whose spare is still to be taken.
      assert !(line[i][TAP].valid & line[i][TAP].store) "staged flit missed its write turn";
      for s: 0..TAP-1 do
        line[i][TAP - s] := line[i][TAP - 1 - s];
      end;
      for s: Stage do
        if line[i][s].valid & !line[i][s].store then
          undefine line[i][s].prev;
          undefine line[i][s].link;
          undefine line[i][s].final;
          line[i][s].start := false;
          if s = TAP | line[i][s].passing | !head_flit(line[i][s]) then
            undefine line[i][s].chunk;
          end;
        end;
      end;

      -- Decode
      choice := (i = 0 ? choice0 : choice1);
      clear_flit(f);
      if source[i].flit < FLITS then
        f.valid := true;
        f.lane := source[i].flit;
        f.store := !source[i].bypassed;
        if f.store then
          f.chunk := source[i].chunk;
        end;
        f.start := false;
        f.link := false;
        f.head := source[i].index = 0;
        f.output := source[i].output;
        f.tag := source[i].tag;
        f.index := source[i].index;
        f.final := source[i].remaining = 0;
        f.passing := source[i].bypassed;
        source[i].flit := source[i].flit + 1;
      elsif choice = 1 then
        sender[i] := sender[i] - 1;
        source[i].index := source[i].index + 1;
        source[i].remaining := source[i].remaining - 1;
        source[i].flit := 1;
        f.valid := true;
        f.lane := 0;
        f.head := false;
        f.output := source[i].output;
        f.tag := source[i].tag;
        f.index := source[i].index;
        f.final := source[i].remaining = 0;
        f.passing := source[i].bypassed;
        f.store := !source[i].bypassed;
        f.start := f.store;
        f.link := f.store;
        if source[i].bypassed then
          passing[i] := passing[i] + 1;
          undefine source[i].chunk;
        else
          assert spares[i] > 0 "chunk arrived with no spare";
          assert !popped[i] "two spares taken in one cycle";
          c := spare[i][0];
          take_spare(i);
          hold_chunk(c, f);
          popped[i] := true;
          f.chunk := c;
          f.prev := source[i].chunk;
          source[i].chunk := c;
        end;
      elsif choice >= 2 then
        sender[i] := sender[i] - 1;
        assert spares[i] > 0 "head arrived with no spare";
        assert !arrival[i].valid "arrival queue holds two heads";
        source[i].length := (choice - 2) / OUTPUTS + 1;
        source[i].remaining := source[i].length - 1;
        source[i].output := (choice - 2) % OUTPUTS;
        source[i].tag := flow_tag[i][source[i].output];
        flow_tag[i][source[i].output] := !source[i].tag;
        source[i].index := 0;
        source[i].chunk := spare[i][0];
        source[i].bypassed := false;
        source[i].flit := 1;
        f.valid := true;
        f.lane := 0;
        f.store := true;
        f.chunk := spare[i][0];
        f.start := true;
        f.link := false;
        f.head := true;
        f.output := source[i].output;
        f.tag := source[i].tag;
        f.index := 0;
        f.final := source[i].remaining = 0;
        f.passing := false;
        arrival[i].valid := true;
        arrival[i].chunk := spare[i][0];
        arrival[i].input := i;
        arrival[i].output := source[i].output;
        arrival[i].length := source[i].length;
        arrival[i].tag := source[i].tag;
      end;
      line[i][0] := f;

      -- Packet done at the sender
      if source[i].flit = FLITS & source[i].remaining = 0
         & !isundefined(source[i].length) then
        undefine source[i];
        source[i].flit := FLITS;
        source[i].remaining := 0;
      end;
    end;

    -- ------------------------------------------------------------------------
    -- Frees: back to the owner as a spare, or to the free map
    -- ------------------------------------------------------------------------
    -- Spare counts and requests come from the registers at the clock edge
    for i: Input do
      old_spares[i] := spares[i] + (popped[i] ? 1 : 0);
      refill[i] := false;
      to_spare[i] := false;
    end;
    for o: Output do
      if frees[o].valid & frees[o].await then
        assert !refill[frees[o].input] "two marked frees of one input";
        refill[frees[o].input] := true;
      end;
    end;
    for o: Output do
      if frees[o].valid then
        c := frees[o].chunk;
        who := frees[o].input;
        assert holding[c] & owner[c] = who "free of a chunk that is not data";
        holding[c] := false;
        started[c] := false;
        linked[c] := false;
        undefine link[c];
        undefine content[c];
        undefine written[c];
        assert credit_due[who] < resv(who) "credit queue overflow";
        credit_due[who] := credit_due[who] + 1;
        if frees[o].await then
          cover "chunk freed before its link" true;
          add_spare(who, c);
        elsif !refill[who] & !to_spare[who] & old_spares[who] < SPARE_CHUNKS then
          to_spare[who] := true;
          add_spare(who, c);
        else
          assert !awaiting[c] "chunk awaiting a link returned to the free map";
          undefine owner[c];
          free_map[c] := true;
          held[who] := held[who] - 1;
        end;
      end;
    end;

    -- ------------------------------------------------------------------------
    -- One chunk allocation per cycle
    -- ------------------------------------------------------------------------
    for i: Input do
      request[i] := old_spares[i] < SPARE_CHUNKS & held[i] < resv(i) & !refill[i] & !to_spare[i];
    end;
    load := isundefined(lookahead);
    if !isundefined(lookahead) then
      undefine winner;
      for k: Input do
        if isundefined(winner) & request[(alloc_next + k) % INPUTS] then
          winner := (alloc_next + k) % INPUTS;
        end;
      end;
      if !isundefined(winner) then
        add_spare(winner, lookahead);
        held[winner] := held[winner] + 1;
        alloc_next := (winner + 1) % INPUTS;
        undefine lookahead;
        load := true;
      end;
    end;
    if load then
      for c: Chunk do
        if free_map[c] & isundefined(lookahead) then
          free_map[c] := false;
          lookahead := c;
        end;
      end;
    end;

    -- ------------------------------------------------------------------------
    -- Credit return, one per cycle per input
    -- ------------------------------------------------------------------------
    for i: Input do
      if credit_due[i] > 0 then
        credit_due[i] := credit_due[i] - 1;
        sender[i] := sender[i] + 1;
      end;
    end;

    -- ------------------------------------------------------------------------
    -- Grant registers
    -- ------------------------------------------------------------------------
    for o: Output do
      if granted[o].valid then
        departure[o][departures[o]] := granted[o];
        departures[o] := departures[o] + 1;
      end;
      granted[o] := banked[o];
      pulse[o] := bypass[o];
      if banked[o].valid & !head_flit(line[banked[o].input][1]) then
        cover "banked after losing the first cycle" true;
      end;
    end;

    for i: Input do
      for o: Output do
        if flow_idle(i, o) then
          flow_tag[i][o] := false;
          expect_tag[i][o] := false;
        end;
      end;
    end;

    phase := (phase + 1) % FLITS;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================
invariant "every chunk in exactly one place"
  forall c: Chunk do
    (free_map[c] ? 1 : 0)
    + (!isundefined(lookahead) & lookahead = c ? 1 : 0)
    + (exists i: Input do is_spare(i, c) end ? 1 : 0)
    + (holding[c] ? 1 : 0)
    = 1
  end;

invariant "spare lists hold distinct chunks"
  forall i: Input do
    forall s: 0..SPARE_SLOTS-1 do
      forall t: 0..SPARE_SLOTS-1 do
        s >= t | t >= spares[i] | spare[i][s] != spare[i][t]
      end
    end
  end;

invariant "chunks held within the reservation"
  forall i: Input do
    held[i] = chunks_owned(i) & held[i] <= resv(i)
  end;

invariant "credits balance"
  forall i: Input do
    sender[i] + credit_due[i] + chunks_holding(i) + heads_unpaired(i) + passing[i]
      = resv(i)
  end;

-- A spare can keep a late link until its next flit 0 is written, and no
-- output reads the link of a chunk that has not started
invariant "links stay within one packet"
  forall c: Chunk do
    !started[c] | !linked[c]
    | holding[link[c]] & owner[link[c]] = owner[c]
      & content[link[c]].tag = content[c].tag
      & content[link[c]].index = content[c].index + 1
  end;

liveness "buffer drains"
  DRAIN = 0 | forall i: Input do
    sender[i] = resv(i) & source[i].flit = FLITS & source[i].remaining = 0
  end;

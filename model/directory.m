-- SIZES
const
  SLICE_COUNT: 2;
  TAG_COUNT: 2;
  FLOW_COUNT: 2;                -- flows a slice
  CELL_COUNT: 3;                -- cells a slice, one packet a cell
  IDENT_COUNT: 2;               -- lookup identifiers a slice
  PACKET_BUDGET: 3;             -- live packets in both slices together
  FIFO_DEPTH: 1;                -- verdict FIFO entries a slice
  VERDICT_LIMIT: 1;             -- verdicts on their way or queued, in both slices together
  PATH_DEPTH: 4;                -- answers and verdicts of one tag on their way to a slice

-- LIVENESS
-- The liveness proof runs on one thread and takes as long again as the search, so make model
-- proves it in a second run with PACKET_BUDGET at 2. At 0 every state passes it.
  CHECK_LIVENESS: 0;

-- ACTIONS
-- Port verdicts forward and timeouts drop (the default action at reset) unless these are set.
  PORT_DROPS: 0;
  SCANNER_FORWARDS: 0;

-- SCANNER
-- 1 keeps the scanner's candidate between its read and its dispatch, where a verdict cancels it.
  SCANNER_WINDOW: 0;

-- RETURN PATH ORDER
-- Set either to 0 to check the return path as the interface first stated it.
  ANSWERS_IN_TAG_ORDER: 1;      -- answers of one tag reach a slice in service order
  ANSWERS_BEHIND_VERDICTS: 1;   -- an answer never overtakes an earlier verdict of its tag

-- COVERAGE POINT
-- 1: a verdict covers what had its answer when the verdict reached the slice.
-- 0: what the slice holds when it takes the verdict from its FIFO.
  COVER_AT_ARRIVAL: 1;

type
  Slice: scalarset(SLICE_COUNT);
  Tag: scalarset(TAG_COUNT);
  Flow: scalarset(FLOW_COUNT);
  Packet: scalarset(CELL_COUNT);           -- named by the cell that holds it
  Ident: scalarset(IDENT_COUNT);

  Action: enum { FORWARD, DROP };          -- truncate walks as forward at this level
  Answer: enum { NEW, HIT, MISMATCH };
  PacketMask: array [Packet] of boolean;

  MessageKind: enum { ANSWER, VERDICT };
  Message: record
    kind: MessageKind;
    ident: Ident;
    answer: Answer;
    flow: Flow;
    action: Action;
    current: boolean;                      -- its context is still open, as the epoch compare finds
    eligible: PacketMask;                  -- packets whose lookup the directory served first
  end;

  Verdict: record
    tag: Tag;
    flow: Flow;
    action: Action;
    current: boolean;
    covered: PacketMask;                   -- fixed at arrival when COVER_AT_ARRIVAL is 1
  end;

  FlowState: enum { FREE, OFFERED, OPEN };
  FlowEntry: record
    state: FlowState;
    tag: Tag;
    chain: array [0..CELL_COUNT-1] of Packet;
    length: 0..CELL_COUNT;
  end;

  -- A packet is in reception (RECEIVING, then WAITING after its last beat) until it joins.
  PacketState: enum { IDLE, RECEIVING, WAITING, CHAINED, QUEUED };
  PacketEntry: record
    state: PacketState;
    tag: Tag;
    ident: Ident;
    candidate: Flow;
    answer: Answer;                        -- undefined until the answer arrives
    flow: Flow;
    last_beat: boolean;
    armed: boolean;
    action: Action;                        -- armed action
    arrival: 0..CELL_COUNT-1;              -- rank among live packets, 0 oldest
    served: boolean;                       -- the directory served its lookup hit or new
    detached: boolean;                     -- its context closed while a walker still holds it
  end;

  Walker: record
    queue: array [0..CELL_COUNT-1] of Packet;   -- packets to release, in order
    ends: array [0..CELL_COUNT-1] of boolean;   -- last packet of a job
    count: 0..CELL_COUNT;
  end;

  ReturnPath: record
    messages: array [0..PATH_DEPTH-1] of Message;
    count: 0..PATH_DEPTH;
  end;

  SliceEntry: record
    flows: array [Flow] of FlowEntry;
    packets: array [Packet] of PacketEntry;
    ident_busy: array [Ident] of boolean;
    ident_packet: array [Ident] of Packet;
    paths: array [Tag] of ReturnPath;     -- return path from the directory, one a tag
    fifo: array [0..FIFO_DEPTH-1] of Verdict;
    fifo_count: 0..FIFO_DEPTH;
    walkers: array [Action] of Walker;     -- FORWARD is the stream walker, DROP the drop walker
  end;

  DirectoryEntry: record
    valid: boolean;
    slice: Slice;
    flow: Flow;
  end;

  Scanner: record
    valid: boolean;
    tag: Tag;
    slice: Slice;
    flow: Flow;
    action: Action;
    current: boolean;
  end;

var
  slices: array [Slice] of SliceEntry;
  directory: array [Tag] of DirectoryEntry;
  credits: array [Slice] of 0..FIFO_DEPTH;
  scanner: Scanner;

-- QUERIES
function Other(a: Action): Action;
begin
  if a = FORWARD then
    return DROP;
  end;
  return FORWARD;
end;

function VerdictsOut(): 0..SLICE_COUNT*FIFO_DEPTH;
  var count: 0..SLICE_COUNT*FIFO_DEPTH;
begin
  count := 0;
  for s: Slice do
    count := count + FIFO_DEPTH - credits[s];
  end;
  return count;
end;

function VerdictPortReady(): boolean;
begin
  if VerdictsOut() + (scanner.valid ? 1 : 0) >= VERDICT_LIMIT then
    return false;
  end;
  for s: Slice do
    if credits[s] = 0 | (credits[s] = 1 & scanner.valid) then
      return false;
    end;
  end;
  return true;
end;

function InReception(s: Slice; p: Packet): boolean;
begin
  return slices[s].packets[p].state = RECEIVING | slices[s].packets[p].state = WAITING;
end;

function Receiving(s: Slice): boolean;
begin
  return exists p: Packet do slices[s].packets[p].state = RECEIVING end;
end;

function LivePackets(s: Slice): 0..CELL_COUNT;
  var count: 0..CELL_COUNT;
begin
  count := 0;
  for p: Packet do
    if slices[s].packets[p].state != IDLE then
      count := count + 1;
    end;
  end;
  return count;
end;

function TotalLivePackets(): 0..SLICE_COUNT*CELL_COUNT;
  var count: 0..SLICE_COUNT*CELL_COUNT;
begin
  count := 0;
  for s: Slice do
    count := count + LivePackets(s);
  end;
  return count;
end;

function ChainedPackets(s: Slice): 0..CELL_COUNT;
  var count: 0..CELL_COUNT;
begin
  count := 0;
  for p: Packet do
    if slices[s].packets[p].state = CHAINED then
      count := count + 1;
    end;
  end;
  return count;
end;

function ChainEntries(s: Slice): 0..FLOW_COUNT*CELL_COUNT;
  var count: 0..FLOW_COUNT*CELL_COUNT;
begin
  count := 0;
  for f: Flow do
    count := count + slices[s].flows[f].length;
  end;
  return count;
end;

-- A walker holds a flow while it has a packet of the flow's open context to release.
function Holds(s: Slice; a: Action; f: Flow): boolean;
begin
  alias w: slices[s].walkers[a] do
    for i := 0 to CELL_COUNT-1 do
      if i < w.count & slices[s].packets[w.queue[i]].flow = f
         & !slices[s].packets[w.queue[i]].detached then
        return true;
      end;
    end;
  end;
  return false;
end;

function TagInReception(s: Slice; t: Tag): boolean;
begin
  return exists p: Packet do InReception(s, p) & slices[s].packets[p].tag = t end;
end;

function Stale(s: Slice; v: Verdict): boolean;
begin
  alias fl: slices[s].flows[v.flow] do
    return !v.current | fl.state != OPEN | fl.tag != v.tag;
  end;
end;

-- a packet of the verdict's context in reception, answered and not yet armed
function Armable(s: Slice; p: Packet; f: Flow): boolean;
begin
  alias pk: slices[s].packets[p] do
    return InReception(s, p) & !isundefined(pk.answer) & pk.answer != MISMATCH
           & pk.flow = f & !pk.armed;
  end;
end;

function AlreadyCovered(s: Slice; p: Packet): boolean;
begin
  for i := 0 to FIFO_DEPTH-1 do
    if i < slices[s].fifo_count & slices[s].fifo[i].covered[p] then
      return true;
    end;
  end;
  return false;
end;

function CanTake(s: Slice; v: Verdict): boolean;
begin
  return Stale(s, v) | !Holds(s, Other(v.action), v.flow);
end;

-- Slots join in the order of their first beats.
function JoinReady(s: Slice; p: Packet): boolean;
begin
  alias pk: slices[s].packets[p] do
    return InReception(s, p) & pk.last_beat & !isundefined(pk.answer)
           & !exists q: Packet do
                InReception(s, q) & slices[s].packets[q].arrival < pk.arrival
              end;
  end;
end;

-- An answer may pass earlier messages of its tag only where the return path allows it.
function AnswerMayPass(s: Slice; t: Tag; i: 0..PATH_DEPTH-1): boolean;
begin
  alias path: slices[s].paths[t] do
    for j := 0 to PATH_DEPTH-1 do
      if j < i then
        if ANSWERS_IN_TAG_ORDER = 1 & path.messages[j].kind = ANSWER then
          return false;
        end;
        if ANSWERS_BEHIND_VERDICTS = 1 & path.messages[j].kind = VERDICT then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

-- HELPERS
procedure Deliver(s: Slice; t: Tag; m: Message);
begin
  alias path: slices[s].paths[t] do
    assert path.count < PATH_DEPTH "return path overflows";
    path.messages[path.count] := m;
    path.count := path.count + 1;
  end;
end;

procedure RemoveMessage(s: Slice; t: Tag; i: 0..PATH_DEPTH-1);
begin
  alias path: slices[s].paths[t] do
    for j := 0 to PATH_DEPTH-1 do
      if j >= i & j + 1 < path.count then
        path.messages[j] := path.messages[j + 1];
      end;
    end;
    path.count := path.count - 1;
    undefine path.messages[path.count];
  end;
end;

procedure FreeFlow(s: Slice; f: Flow);
begin
  undefine slices[s].flows[f];
  slices[s].flows[f].state := FREE;
  slices[s].flows[f].length := 0;
end;

procedure FreePacket(s: Slice; p: Packet);
  var rank: 0..CELL_COUNT-1;
begin
  alias sl: slices[s] do
    rank := sl.packets[p].arrival;
    for q: Packet do
      if q != p & sl.packets[q].state != IDLE & sl.packets[q].arrival > rank then
        sl.packets[q].arrival := sl.packets[q].arrival - 1;
      end;
    end;

    -- forget the cell in every verdict still in flight
    for t: Tag do
      for i := 0 to PATH_DEPTH-1 do
        if i < sl.paths[t].count & sl.paths[t].messages[i].kind = VERDICT then
          sl.paths[t].messages[i].eligible[p] := false;
        end;
      end;
    end;
    for i := 0 to FIFO_DEPTH-1 do
      if i < sl.fifo_count & sl.fifo[i].covered[p] then
        error "packet freed while a queued verdict covers it";
      end;
    end;

    undefine sl.packets[p];
    sl.packets[p].state := IDLE;
  end;
end;

procedure Append(s: Slice; a: Action; p: Packet; ends: boolean);
begin
  alias w: slices[s].walkers[a] do
    w.queue[w.count] := p;
    w.ends[w.count] := ends;
    w.count := w.count + 1;
  end;
  slices[s].packets[p].state := QUEUED;
end;

-- The close reaches the directory's valid map ahead of any later lookup, so it is applied here.
procedure Close(s: Slice; f: Flow);
  var t: Tag;
begin
  alias sl: slices[s] do
    t := sl.flows[f].tag;
    if !directory[t].valid then
      error "close for an idle tag";
    end;
    if directory[t].slice != s | directory[t].flow != f then
      error "close for a context the directory holds elsewhere";
    end;
    if sl.flows[f].length > 0 then
      error "close of a flow that still holds a chain";
    end;
    undefine directory[t];
    directory[t].valid := false;
    FreeFlow(s, f);

    -- verdicts still on their way now carry an old epoch
    for i := 0 to PATH_DEPTH-1 do
      if i < sl.paths[t].count & sl.paths[t].messages[i].kind = VERDICT
         & sl.paths[t].messages[i].flow = f then
        sl.paths[t].messages[i].current := false;
      end;
    end;
    for i := 0 to FIFO_DEPTH-1 do
      if i < sl.fifo_count & sl.fifo[i].tag = t & sl.fifo[i].flow = f then
        sl.fifo[i].current := false;
      end;
    end;
    if scanner.valid & scanner.tag = t & scanner.slice = s & scanner.flow = f then
      scanner.current := false;
    end;

    -- the walks go on, holding no flow
    for p: Packet do
      if sl.packets[p].state = QUEUED & sl.packets[p].flow = f & !sl.packets[p].detached then
        sl.packets[p].detached := true;
      end;
    end;
  end;
end;

-- A forwarded packet of an open context never leaves ahead of an older packet of that context,
-- unless that one is on its way to be dropped.
function InDropQueue(s: Slice; q: Packet): boolean;
begin
  alias w: slices[s].walkers[DROP] do
    for i := 0 to CELL_COUNT-1 do
      if i < w.count & w.queue[i] = q then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure CheckOrder(s: Slice; p: Packet);
begin
  alias sl: slices[s] do
    if !sl.packets[p].detached then
      for q: Packet do
        if q != p & sl.packets[q].state != IDLE & sl.packets[q].served & !sl.packets[q].detached
           & sl.packets[q].tag = sl.packets[p].tag & sl.packets[q].arrival < sl.packets[p].arrival
           & !InDropQueue(s, q) & !(sl.packets[q].armed & sl.packets[q].action = DROP) then
          error "packet leaves ahead of an older packet of its context";
        end;
      end;
    end;
  end;
end;

-- A verdict decided at the FIFO head: stale check, chain, armed packets and close.
procedure Decide(s: Slice; v: Verdict; at_arrival: boolean; eligible: PacketMask);
  var f: Flow;
  var covered: PacketMask;
  var taken: 0..CELL_COUNT;
begin
  alias sl: slices[s] do
    credits[s] := credits[s] + 1;
    if Stale(s, v) then
      if exists q: Packet do v.covered[q] end then
        error "verdict found stale after it covered packets";
      end;
      return;
    end;
    f := v.flow;

    if COVER_AT_ARRIVAL = 1 then
      covered := v.covered;
    else
      for q: Packet do
        covered[q] := (sl.packets[q].state = CHAINED & sl.packets[q].flow = f) | Armable(s, q, f);
      end;
    end;

    -- the verdict's own context, and only what the directory served ahead of it
    for q: Packet do
      if covered[q] then
        if !sl.packets[q].served | sl.packets[q].tag != v.tag | sl.packets[q].detached then
          error "verdict covers a packet of another context";
        end;
        if at_arrival & !eligible[q] then
          error "verdict covers a packet that arrived after it";
        end;
      end;
    end;

    -- the covered front of the chain leaves the flow with the verdict, and packets that joined
    -- after their answers passed it stay for a later verdict
    taken := 0;
    for j := 0 to CELL_COUNT-1 do
      if j < sl.flows[f].length then
        if covered[sl.flows[f].chain[j]] then
          if taken != j then
            error "verdict covers a packet behind one that it leaves";
          end;
          taken := taken + 1;
        end;
      end;
    end;
    for j := 0 to CELL_COUNT-1 do
      if j < taken then
        Append(s, v.action, sl.flows[f].chain[j], j + 1 = taken);
      end;
    end;
    for j := 0 to CELL_COUNT-1 do
      if j + taken < sl.flows[f].length then
        sl.flows[f].chain[j] := sl.flows[f].chain[j + taken];
      elsif j < sl.flows[f].length then
        undefine sl.flows[f].chain[j];
      end;
    end;
    sl.flows[f].length := sl.flows[f].length - taken;

    -- packets in reception are armed, each by the first verdict that reaches it
    for q: Packet do
      if covered[q] & sl.packets[q].state != QUEUED then
        if !Armable(s, q, f) then
          error "covered packet neither chained nor armable";
        end;
        sl.packets[q].armed := true;
        sl.packets[q].action := v.action;
      end;
    end;

    if sl.flows[f].length = 0 & !TagInReception(s, v.tag) then
      Close(s, f);
    end;
  end;
end;

procedure Join(s: Slice; p: Packet);
  var f: Flow;
begin
  alias sl: slices[s] do
  alias pk: sl.packets[p] do
    if pk.answer = MISMATCH then
      -- stored whole and freed unread by the drop walker
      FreePacket(s, p);
      return;
    end;
    f := pk.flow;
    if sl.flows[f].state != OPEN | sl.flows[f].tag != pk.tag then
      error "packet joins a flow that is not open for its tag";
    end;
    if pk.armed then
      Append(s, pk.action, p, true);
      if sl.flows[f].length = 0 & !TagInReception(s, pk.tag) then
        Close(s, f);
      end;
    else
      sl.flows[f].chain[sl.flows[f].length] := p;
      sl.flows[f].length := sl.flows[f].length + 1;
      pk.state := CHAINED;
    end;
  end;
  end;
end;

-- DIRECTORY
-- Requests of one tag share a bank and are served in arrival order, so each is served as it arrives.
procedure ServeLookup(t: Tag; s: Slice; i: Ident; candidate: Flow; p: Packet);
  var m: Message;
begin
  undefine m;
  m.kind := ANSWER;
  m.ident := i;
  if !directory[t].valid then
    directory[t].valid := true;
    directory[t].slice := s;
    directory[t].flow := candidate;
    m.answer := NEW;
    m.flow := candidate;
  elsif directory[t].slice = s then
    m.answer := HIT;
    m.flow := directory[t].flow;
  else
    m.answer := MISMATCH;
  end;
  slices[s].packets[p].served := m.answer != MISMATCH;
  Deliver(s, t, m);
end;

procedure Dispatch(s: Slice; t: Tag; f: Flow; a: Action; current: boolean);
  var m: Message;
begin
  assert credits[s] > 0 "verdict dispatched without a credit";
  credits[s] := credits[s] - 1;
  undefine m;
  m.kind := VERDICT;
  m.flow := f;
  m.action := a;
  m.current := current;
  for p: Packet do
    alias pk: slices[s].packets[p] do
      m.eligible[p] := pk.state != IDLE & pk.served & pk.tag = t;
    end;
  end;
  Deliver(s, t, m);
end;

-- START
startstate
begin
  for s: Slice do
    undefine slices[s];
    for f: Flow do
      FreeFlow(s, f);
    end;
    for p: Packet do
      slices[s].packets[p].state := IDLE;
    end;
    for i: Ident do
      slices[s].ident_busy[i] := false;
    end;
    for t: Tag do
      slices[s].paths[t].count := 0;
    end;
    slices[s].fifo_count := 0;
    for a: Action do
      slices[s].walkers[a].count := 0;
    end;
    credits[s] := FIFO_DEPTH;
  end;
  for t: Tag do
    undefine directory[t];
    directory[t].valid := false;
  end;
  undefine scanner;
  scanner.valid := false;
end;

-- INGRESS
ruleset s: Slice; t: Tag do
  rule "first beat sends lookup"
    !Receiving(s)
    & (TotalLivePackets() < PACKET_BUDGET)
    & (exists i: Ident do !slices[s].ident_busy[i] end)
    & (exists f: Flow do slices[s].flows[f].state = FREE end)
    & (exists p: Packet do slices[s].packets[p].state = IDLE end)
  ==>
    var p: Packet;
    var i: Ident;
    var f: Flow;
  begin
    alias sl: slices[s] do
      for q: Packet do
        if sl.packets[q].state = IDLE then p := q; end;
      end;
      for j: Ident do
        if !sl.ident_busy[j] then i := j; end;
      end;
      for g: Flow do
        if sl.flows[g].state = FREE then f := g; end;
      end;

      sl.packets[p].arrival := LivePackets(s);
      sl.packets[p].state := RECEIVING;
      sl.packets[p].tag := t;
      sl.packets[p].ident := i;
      sl.packets[p].candidate := f;
      sl.packets[p].last_beat := false;
      sl.packets[p].armed := false;
      sl.packets[p].detached := false;
      sl.ident_busy[i] := true;
      sl.ident_packet[i] := p;
      sl.flows[f].state := OFFERED;
      ServeLookup(t, s, i, f, p);
    end;
  end;
end;

ruleset s: Slice; p: Packet do
  rule "last beat"
    slices[s].packets[p].state = RECEIVING
  ==>
  begin
    slices[s].packets[p].state := WAITING;
    slices[s].packets[p].last_beat := true;
  end;

  rule "packet joins"
    JoinReady(s, p)
  ==>
  begin
    Join(s, p);
  end;
end;

-- VERDICT PORT AND SCANNER
ruleset t: Tag; a: Action do
  rule "verdict port accepts"
    directory[t].valid & (a = FORWARD | PORT_DROPS = 1) & VerdictPortReady()
  ==>
  begin
    Dispatch(directory[t].slice, t, directory[t].flow, a, true);

    -- a verdict passing the directory stage cancels the scanner's candidate
    if scanner.valid & scanner.tag = t then
      undefine scanner;
      scanner.valid := false;
    end;
  end;

  rule "scanner finds a timed-out context"
    !scanner.valid & directory[t].valid & credits[directory[t].slice] > 0
    & VerdictsOut() < VERDICT_LIMIT
    & (a = DROP | SCANNER_FORWARDS = 1)
  ==>
  begin
    if SCANNER_WINDOW = 0 then
      Dispatch(directory[t].slice, t, directory[t].flow, a, true);
    else
      scanner.valid := true;
      scanner.tag := t;
      scanner.slice := directory[t].slice;
      scanner.flow := directory[t].flow;
      scanner.action := a;
      scanner.current := true;
    end;
  end;
end;

rule "scanner issues default action"
  scanner.valid
==>
begin
  Dispatch(scanner.slice, scanner.tag, scanner.flow, scanner.action, scanner.current);
  undefine scanner;
  scanner.valid := false;
end;

-- SLICE RETURN PATH
ruleset s: Slice; t: Tag; i: 0..PATH_DEPTH-1 do
  rule "slice takes answer"
    i < slices[s].paths[t].count & slices[s].paths[t].messages[i].kind = ANSWER
    & AnswerMayPass(s, t, i)
  ==>
    var m: Message;
    var p: Packet;
    var c: Flow;
  begin
    m := slices[s].paths[t].messages[i];
    RemoveMessage(s, t, i);
    alias sl: slices[s] do
      if !sl.ident_busy[m.ident] then
        error "answer for an identifier with no lookup outstanding";
      end;
      p := sl.ident_packet[m.ident];
      sl.ident_busy[m.ident] := false;
      undefine sl.ident_packet[m.ident];
      alias pk: sl.packets[p] do
        if !InReception(s, p) | !isundefined(pk.answer) then
          error "answer for a packet not waiting for one";
        end;
        c := pk.candidate;
        if sl.flows[c].state != OFFERED then
          error "candidate flow not held while its lookup is outstanding";
        end;
        switch m.answer
        case NEW:
          if m.flow != c then
            error "new context on a flow other than the candidate";
          end;
          sl.flows[c].state := OPEN;
          sl.flows[c].tag := pk.tag;
          pk.flow := c;
        case HIT:
          if sl.flows[m.flow].state != OPEN | sl.flows[m.flow].tag != pk.tag then
            error "hit names a flow that is not open for the tag";
          end;
          FreeFlow(s, c);
          pk.flow := m.flow;
        case MISMATCH:
          FreeFlow(s, c);
        end;
        pk.answer := m.answer;
        undefine pk.ident;
        undefine pk.candidate;
      end;
    end;
  end;

  -- The FIFO head is the input register while the FIFO is empty, so such a verdict is decided on arrival.
  rule "slice takes dispatched verdict"
    i = 0 & slices[s].paths[t].count > 0 & slices[s].paths[t].messages[0].kind = VERDICT
  ==>
    var v: Verdict;
    var eligible: PacketMask;
  begin
    alias sl: slices[s] do
      if sl.fifo_count = FIFO_DEPTH then
        error "verdict arrives at a full FIFO";
      end;
      v.tag := t;
      v.flow := sl.paths[t].messages[0].flow;
      v.action := sl.paths[t].messages[0].action;
      v.current := sl.paths[t].messages[0].current;
      eligible := sl.paths[t].messages[0].eligible;
      for q: Packet do
        v.covered[q] := false;
      end;
      if !Stale(s, v) then
        for q: Packet do
          if eligible[q] & InReception(s, q) & isundefined(sl.packets[q].answer) then
            error "verdict arrives ahead of the answer of a packet it must cover";
          end;
          if COVER_AT_ARRIVAL = 1
             & ((sl.packets[q].state = CHAINED & sl.packets[q].flow = v.flow) | Armable(s, q, v.flow))
             & !AlreadyCovered(s, q) then
            v.covered[q] := true;
            if !eligible[q] then
              error "verdict covers a packet that arrived after it";
            end;
          end;
        end;
      end;
      RemoveMessage(s, t, 0);
      if sl.fifo_count = 0 & CanTake(s, v) then
        Decide(s, v, true, eligible);
      else
        sl.fifo[sl.fifo_count] := v;
        sl.fifo_count := sl.fifo_count + 1;
      end;
    end;
  end;
end;

-- RELEASE ENGINE
ruleset s: Slice do
  rule "verdict FIFO head taken"
    slices[s].fifo_count > 0 & CanTake(s, slices[s].fifo[0])
  ==>
    var v: Verdict;
    var none: PacketMask;
  begin
    alias sl: slices[s] do
      v := sl.fifo[0];
      for i := 0 to FIFO_DEPTH-1 do
        if i + 1 < sl.fifo_count then
          sl.fifo[i] := sl.fifo[i + 1];
        end;
      end;
      sl.fifo_count := sl.fifo_count - 1;
      undefine sl.fifo[sl.fifo_count];
      for q: Packet do
        none[q] := false;
      end;
      Decide(s, v, false, none);
    end;
  end;
end;

-- A walk releases its job's packets in chain order, so the job is taken as one step.
ruleset s: Slice; a: Action do
  rule "walker releases a job"
    slices[s].walkers[a].count > 0
  ==>
    var p: Packet;
    var done: boolean;
  begin
    alias w: slices[s].walkers[a] do
      done := false;
      while !done do
        p := w.queue[0];
        done := w.ends[0];
        if a = FORWARD then
          CheckOrder(s, p);
        end;
        for i := 0 to CELL_COUNT-1 do
          if i + 1 < w.count then
            w.queue[i] := w.queue[i + 1];
            w.ends[i] := w.ends[i + 1];
          end;
        end;
        w.count := w.count - 1;
        undefine w.queue[w.count];
        undefine w.ends[w.count];
        FreePacket(s, p);
      end;
    end;
  end;
end;

-- OWNERSHIP
invariant "a tag is open on at most one slice"
  forall t: Tag do forall s1: Slice do forall s2: Slice do
    (s1 != s2) ->
    !((exists f: Flow do slices[s1].flows[f].state = OPEN & slices[s1].flows[f].tag = t end)
      & (exists f: Flow do slices[s2].flows[f].state = OPEN & slices[s2].flows[f].tag = t end))
  end end end;

invariant "an open flow is the directory's entry for its tag"
  forall s: Slice do forall f: Flow do
    slices[s].flows[f].state = OPEN ->
      (directory[slices[s].flows[f].tag].valid
       & directory[slices[s].flows[f].tag].slice = s
       & directory[slices[s].flows[f].tag].flow = f)
  end end;

invariant "a flow is owned by at most one open context"
  forall t1: Tag do forall t2: Tag do
    (t1 != t2 & directory[t1].valid & directory[t2].valid) ->
      !(directory[t1].slice = directory[t2].slice & directory[t1].flow = directory[t2].flow)
  end end;

invariant "a chained cell is in exactly one chain, of an open flow"
  forall s: Slice do
    ChainedPackets(s) = ChainEntries(s)
    & forall f: Flow do forall j: 0..CELL_COUNT-1 do
        j < slices[s].flows[f].length ->
          (slices[s].flows[f].state = OPEN
           & slices[s].packets[slices[s].flows[f].chain[j]].state = CHAINED
           & slices[s].packets[slices[s].flows[f].chain[j]].flow = f)
      end end
    & forall p: Packet do
        slices[s].packets[p].state = CHAINED ->
          exists j: 0..CELL_COUNT-1 do
            j < slices[s].flows[slices[s].packets[p].flow].length
            & slices[s].flows[slices[s].packets[p].flow].chain[j] = p
          end
      end
  end;

invariant "a queued cell is in exactly one walker's queue"
  forall s: Slice do forall p: Packet do
    (slices[s].packets[p].state = QUEUED) =
      (exists a: Action do exists i: 0..CELL_COUNT-1 do
         i < slices[s].walkers[a].count & slices[s].walkers[a].queue[i] = p
       end end)
  end end;

invariant "an open context holds a chain or waits for a packet"
  forall s: Slice do forall f: Flow do
    (slices[s].flows[f].state = OPEN & slices[s].flows[f].length = 0)
    -> (Holds(s, FORWARD, f) | Holds(s, DROP, f)
        | exists p: Packet do
            InReception(s, p) & slices[s].packets[p].tag = slices[s].flows[f].tag
            & (isundefined(slices[s].packets[p].answer) | slices[s].packets[p].answer != MISMATCH)
          end)
  end end;

-- DEADLOCK
-- With no packet left, the invariants above leave no context open.
liveness "every packet can leave" CHECK_LIVENESS = 0 | TotalLivePackets() = 0;

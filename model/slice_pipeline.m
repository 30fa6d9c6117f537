-- SIZES
const
  CELL_COUNT: 3;
  FLOW_COUNT: 2;
  PACKET_CELLS: 2;              -- longest packet, one beat a cell
  FIFO_DEPTH: 2;                -- verdict FIFO entries
  QUEUE_DEPTH: 3;               -- ingress link writes waiting for the port
  JOB_DEPTH: 3;                 -- jobs a walker holds, the walk in progress first, one kept for a join

-- FLOW TABLE BYPASS
-- 0 removes the same-flow bypass from the word stage to the next read.
  BYPASS: 1;

-- EGRESS
-- 1 lets egress hold the stream walker in any cycle. The run then takes over five minutes.
  EGRESS_HOLDS: 0;

-- REWRITE ORDER
-- 0 lets a join go ahead while the previous old-tail rewrite still waits for the link port.
  JOIN_WAITS_FOR_REWRITE: 1;
-- 0 puts the old-tail rewrite below both walkers at the link port.
  REWRITE_BEFORE_WALKERS: 1;

type
  Cell: 0..CELL_COUNT-1;                   -- the allocator finds the first free cell, so no symmetry
  Flow: scalarset(FLOW_COUNT);
  Action: enum { FORWARD, DROP };          -- FORWARD uses the stream walker, DROP the drop walker
  Requester: enum { NOBODY, INGRESS, REWRITE, STREAM, DROPPER };

  Link: record
    next: Cell;                            -- undefined until a later packet's join rewrites it
    eop: boolean;
  end;

  LinkWrite: record
    cell: Cell;
    next: Cell;
    eop: boolean;
  end;

  Word: record
    filled: boolean;
    head: Cell;
    tail: Cell;
  end;

  OpKind: enum { JOIN, DECIDE };
  Op: record
    valid: boolean;
    kind: OpKind;
    flow: Flow;
    first: Cell;                           -- JOIN
    last: Cell;                            -- JOIN
    action: Action;                        -- DECIDE
    base: Word;                            -- word as the word stage sees it
  end;

  RxState: enum { RX_IDLE, RECEIVING, WAIT_ANSWER, JOIN_REQUEST, JOINING };
  Reception: record
    state: RxState;
    flow: Flow;
    answered: boolean;
    armed: boolean;
    action: Action;                        -- armed action
    first: Cell;
    last: Cell;
    cells: 0..PACKET_CELLS;
  end;

  Job: record
    flow: Flow;
    current: Cell;
    cut: Cell;
  end;

  GhostList: record                        -- cells in chain order, with packet ends
    cells: array [0..CELL_COUNT-1] of Cell;
    ends: array [0..CELL_COUNT-1] of boolean;
    length: 0..CELL_COUNT;
  end;

  Walker: record
    jobs: array [0..JOB_DEPTH-1] of Job;
    count: 0..JOB_DEPTH;
    ghost: array [0..JOB_DEPTH-1] of GhostList;
    walked: 0..CELL_COUNT;                 -- cells of the first job already freed
  end;

  FifoEntry: record
    flow: Flow;
    action: Action;
  end;

  Machine: record
    cell_free: array [Cell] of boolean;
    offer: Cell;                           -- offer register of the allocator
    rx: Reception;
    queue: array [0..QUEUE_DEPTH-1] of LinkWrite;
    queue_count: 0..QUEUE_DEPTH;
    rewrite: LinkWrite;                    -- old tail's rewrite, cell undefined when empty
    link: array [Cell] of Link;
    request: array [Requester] of boolean;
    grant: Requester;
    table: array [Flow] of Word;
    read_stage: Op;
    word_stage: Op;
    fifo: array [0..FIFO_DEPTH-1] of FifoEntry;
    fifo_count: 0..FIFO_DEPTH;
    walkers: array [Action] of Walker;
    chains: array [Flow] of GhostList;
  end;

var
  now: Machine;

-- QUERIES
function Other(a: Action): Action;
begin
  if a = FORWARD then
    return DROP;
  end;
  return FORWARD;
end;

function Holds(a: Action; f: Flow): boolean;
begin
  alias w: now.walkers[a] do
    for j := 0 to JOB_DEPTH-1 do
      if j < w.count & w.jobs[j].flow = f then
        return true;
      end;
    end;
  end;
  return false;
end;

-- A packet joins only once its own link words have left the queue.
function OwnWritesPending(): boolean;
begin
  for i := 0 to QUEUE_DEPTH-1 do
    if i < now.queue_count & (now.queue[i].cell = now.rx.first | now.queue[i].cell = now.rx.last) then
      return true;
    end;
  end;
  return false;
end;

function OwnedOnce(): boolean;
  var count: array [Cell] of 0..2*CELL_COUNT+3;
begin
  for c: Cell do
    if now.cell_free[c] then count[c] := 1; else count[c] := 0; end;
  end;
  if !isundefined(now.offer) then
    count[now.offer] := count[now.offer] + 1;
  end;
  if now.rx.state != RX_IDLE then
    count[now.rx.first] := count[now.rx.first] + 1;
    if now.rx.last != now.rx.first then
      count[now.rx.last] := count[now.rx.last] + 1;
    end;
  end;
  for f: Flow do
    for i := 0 to CELL_COUNT-1 do
      if i < now.chains[f].length then
        count[now.chains[f].cells[i]] := count[now.chains[f].cells[i]] + 1;
      end;
    end;
  end;
  for a: Action do
    alias w: now.walkers[a] do
      for j := 0 to JOB_DEPTH-1 do
        for i := 0 to CELL_COUNT-1 do
          if j < w.count & i < w.ghost[j].length & (j > 0 | i >= w.walked) then
            count[w.ghost[j].cells[i]] := count[w.ghost[j].cells[i]] + 1;
          end;
        end;
      end;
    end;
  end;
  return forall c: Cell do count[c] = 1 end;
end;

-- Nothing in flight: reception, link writes, flow-table stages, FIFO and walkers.
function Quiet(): boolean;
begin
  return now.rx.state = RX_IDLE & now.queue_count = 0 & isundefined(now.rewrite.cell)
         & !now.read_stage.valid & !now.word_stage.valid & now.fifo_count = 0
         & forall a: Action do now.walkers[a].count = 0 end;
end;

-- HELPERS
procedure Enqueue(var m: Machine; cell: Cell; next: Cell);
begin
  assert m.queue_count < QUEUE_DEPTH "ingress link write queue overflows";
  m.queue[m.queue_count].cell := cell;
  m.queue[m.queue_count].next := next;
  m.queue[m.queue_count].eop := false;
  m.queue_count := m.queue_count + 1;
end;

procedure EnqueueEnd(var m: Machine; cell: Cell);
begin
  assert m.queue_count < QUEUE_DEPTH "ingress link write queue overflows";
  m.queue[m.queue_count].cell := cell;
  undefine m.queue[m.queue_count].next;
  m.queue[m.queue_count].eop := true;
  m.queue_count := m.queue_count + 1;
end;

procedure WriteLink(var m: Machine; w: LinkWrite);
begin
  if m.cell_free[w.cell] then
    error "link write to a free cell";
  end;
  if isundefined(w.next) then
    undefine m.link[w.cell].next;
  else
    m.link[w.cell].next := w.next;
  end;
  m.link[w.cell].eop := w.eop;
end;

procedure FreeCell(var m: Machine; c: Cell);
begin
  if m.cell_free[c] then
    error "cell freed twice";
  end;
  m.cell_free[c] := true;
  undefine m.link[c];
end;

procedure ClearOp(var op: Op);
begin
  undefine op;
  op.valid := false;
end;

procedure AddJob(var m: Machine; a: Action; f: Flow; head: Cell; cut: Cell; g: GhostList);
begin
  alias w: m.walkers[a] do
    if w.count = JOB_DEPTH then
      error "walker job given without room";
    end;
    w.jobs[w.count].flow := f;
    w.jobs[w.count].current := head;
    w.jobs[w.count].cut := cut;
    w.ghost[w.count] := g;
    w.count := w.count + 1;
  end;
end;

procedure PopJob(var m: Machine; a: Action);
begin
  alias w: m.walkers[a] do
    for j := 0 to JOB_DEPTH-1 do
      if j + 1 < w.count then
        w.jobs[j] := w.jobs[j + 1];
        w.ghost[j] := w.ghost[j + 1];
      end;
    end;
    w.count := w.count - 1;
    undefine w.jobs[w.count];
    undefine w.ghost[w.count];
    w.walked := 0;
  end;
end;

-- START
startstate
begin
  undefine now;
  for c: Cell do
    now.cell_free[c] := true;
  end;
  now.rx.state := RX_IDLE;
  now.queue_count := 0;
  for r: Requester do
    now.request[r] := false;
  end;
  now.grant := NOBODY;
  for f: Flow do
    now.table[f].filled := false;
    now.chains[f].length := 0;
  end;
  ClearOp(now.read_stage);
  ClearOp(now.word_stage);
  now.fifo_count := 0;
  for a: Action do
    now.walkers[a].count := 0;
    now.walkers[a].walked := 0;
  end;
end;

-- CLOCK
-- One firing is one clk_core edge. Every unit reads "now" and writes "nx".
ruleset beat: boolean; last: boolean; packet_flow: Flow; answer: boolean;
        verdict: boolean; verdict_flow: Flow; verdict_action: Action; space: boolean do
  rule "clock"
    (beat | !last)
    & (!beat | now.rx.state = RX_IDLE | now.rx.state = RECEIVING)
    & (!beat | !isundefined(now.offer))
    & (!beat | now.queue_count + 2 <= QUEUE_DEPTH)
    & (!beat | now.rx.state != RECEIVING | now.rx.cells + 1 < PACKET_CELLS | last)
    & (!beat | now.rx.state != RX_IDLE | 1 < PACKET_CELLS | last)
    & (!answer | ((now.rx.state = RECEIVING | now.rx.state = WAIT_ANSWER) & !now.rx.answered)
                | (beat & now.rx.state = RX_IDLE))
    & (!verdict | now.fifo_count < FIFO_DEPTH)
    & (EGRESS_HOLDS = 0 -> space)
    & (EGRESS_HOLDS = 1 -> (!space | now.walkers[FORWARD].count > 0 | now.word_stage.valid))
  ==>
    var nx: Machine;
    var data: Link;
    var result: Word;
    var writes: boolean;
    var a: Action;
    var f: Flow;
    var c: Cell;
    var op: Op;
    var g: GhostList;
    var found: boolean;
  begin
    nx := now;

    -- LINK PORT
    switch now.grant
    case INGRESS:
      if now.queue_count > 0 then
        WriteLink(nx, now.queue[0]);
        for i := 0 to QUEUE_DEPTH-1 do
          if i + 1 < now.queue_count then
            nx.queue[i] := now.queue[i + 1];
          end;
        end;
        nx.queue_count := now.queue_count - 1;
        undefine nx.queue[nx.queue_count];
      end;
    case REWRITE:
      if !isundefined(now.rewrite.cell) then
        WriteLink(nx, now.rewrite);
        undefine nx.rewrite;
      end;
    case STREAM, DROPPER:
      if now.grant = STREAM then a := FORWARD; else a := DROP; end;
      alias w: now.walkers[a] do
        if w.count > 0 then
          alias job: w.jobs[0] do
            if w.ghost[0].cells[w.walked] != job.current then
              error "walker leaves the chain";
            end;
            if job.current = job.cut then
              -- the cut is freed without using its word
              if w.walked + 1 != w.ghost[0].length then
                error "walk ends before the cut of its chain";
              end;
              FreeCell(nx, job.current);
              PopJob(nx, a);
            else
              data := now.link[job.current];
              if isundefined(data.next) then
                error "walker reads a link that points nowhere";
              end;
              FreeCell(nx, job.current);
              nx.walkers[a].jobs[0].current := data.next;
              nx.walkers[a].walked := w.walked + 1;
            end;
          end;
        end;
      end;
    else
    end;

    -- FLOW TABLE WORD STAGE
    writes := false;
    if now.word_stage.valid then
      alias m: now.word_stage do
        f := m.flow;
        result := m.base;
        switch m.kind
        case JOIN:
          undefine g;
          g.cells[0] := m.first;
          g.ends[0] := m.first = m.last;
          g.length := 1;
          if m.first != m.last then
            g.cells[1] := m.last;
            g.ends[1] := true;
            g.length := 2;
          end;

          if now.rx.armed then
            -- an armed packet leaves the chain alone and becomes a run for its walker
            AddJob(nx, now.rx.action, f, m.first, m.last, g);
          else
            if !m.base.filled then
              result.filled := true;
              result.head := m.first;
            else
              if !isundefined(now.rewrite.cell) then
                error "second old-tail rewrite before the first was written";
              end;
              nx.rewrite.cell := m.base.tail;
              nx.rewrite.next := m.first;
              nx.rewrite.eop := true;
            end;
            result.tail := m.last;
            writes := true;

            alias h: nx.chains[f] do
              for i := 0 to PACKET_CELLS-1 do
                if i < g.length then
                  h.cells[h.length] := g.cells[i];
                  h.ends[h.length] := g.ends[i];
                  h.length := h.length + 1;
                end;
              end;
            end;
          end;
          undefine nx.rx;
          nx.rx.state := RX_IDLE;

        case DECIDE:
          a := m.action;
          if Holds(Other(a), f) | (m.base.filled & now.walkers[a].count >= JOB_DEPTH - 1) then
            -- the head verdict stays and is tried again
          else
            for i := 0 to FIFO_DEPTH-1 do
              if i + 1 < now.fifo_count then
                nx.fifo[i] := now.fifo[i + 1];
              end;
            end;
            nx.fifo_count := now.fifo_count - 1;
            undefine nx.fifo[nx.fifo_count];
            if now.fifo[0].flow != f | now.fifo[0].action != a then
              error "decision does not match the FIFO head";
            end;

            -- the chain leaves the flow with the verdict
            if m.base.filled then
              AddJob(nx, a, f, m.base.head, m.base.tail, now.chains[f]);
              result.filled := false;
              undefine result.head;
              undefine result.tail;
              writes := true;
              undefine nx.chains[f];
              nx.chains[f].length := 0;
            end;

            -- a packet in reception whose answer has arrived is armed, unless a verdict armed it
            if now.rx.state != RX_IDLE & now.rx.answered & now.rx.flow = f & !now.rx.armed then
              nx.rx.armed := true;
              nx.rx.action := a;
            end;
          end;
        end;
        if writes then
          nx.table[f] := result;
        end;
      end;
    end;

    -- FLOW TABLE READ STAGE, same-flow bypass from the word stage
    if now.read_stage.valid then
      nx.word_stage := now.read_stage;
      if BYPASS = 1 & writes & now.read_stage.flow = now.word_stage.flow then
        nx.word_stage.base := result;
      else
        nx.word_stage.base := now.table[now.read_stage.flow];
      end;
    else
      ClearOp(nx.word_stage);
    end;

    -- FLOW TABLE REQUESTS: a join first, then the FIFO head
    -- A join waits while a rewrite is pending or its run would find no room.
    undefine op;
    op.valid := false;
    if now.rx.state = JOIN_REQUEST & !OwnWritesPending()
       & (JOIN_WAITS_FOR_REWRITE = 0 | isundefined(now.rewrite.cell))
       & (!now.rx.armed | now.walkers[now.rx.action].count < JOB_DEPTH) then
      op.valid := true;
      op.kind := JOIN;
      op.flow := now.rx.flow;
      op.first := now.rx.first;
      op.last := now.rx.last;
      nx.rx.state := JOINING;
    end;
    if !op.valid & now.fifo_count > 0
       & !(now.word_stage.valid & now.word_stage.kind = DECIDE)
       & !(now.read_stage.valid & now.read_stage.kind = DECIDE) then
      alias h: now.fifo[0] do
        if !Holds(Other(h.action), h.flow) then
          op.valid := true;
          op.kind := DECIDE;
          op.flow := h.flow;
          op.action := h.action;
        end;
      end;
    end;
    nx.read_stage := op;

    -- INGRESS
    if beat then
      c := now.offer;
      undefine nx.offer;
      if now.rx.state = RX_IDLE then
        nx.rx.state := RECEIVING;
        nx.rx.flow := packet_flow;
        nx.rx.answered := answer;
        nx.rx.armed := false;
        nx.rx.first := c;
        nx.rx.cells := 1;
      else
        Enqueue(nx, now.rx.last, c);
        nx.rx.cells := now.rx.cells + 1;
        nx.rx.answered := now.rx.answered | answer;
      end;
      nx.rx.last := c;
      if last then
        EnqueueEnd(nx, c);
        if nx.rx.answered then
          nx.rx.state := JOIN_REQUEST;
        else
          nx.rx.state := WAIT_ANSWER;
        end;
      end;
    elsif answer then
      nx.rx.answered := true;
      if now.rx.state = WAIT_ANSWER then
        nx.rx.state := JOIN_REQUEST;
      end;
    end;

    -- CELL OFFER
    if isundefined(nx.offer) then
      found := false;
      for d: Cell do
        if !found & now.cell_free[d] & nx.cell_free[d] then
          nx.offer := d;
          nx.cell_free[d] := false;
          found := true;
        end;
      end;
    end;

    -- VERDICT FIFO INPUT
    if verdict then
      nx.fifo[nx.fifo_count].flow := verdict_flow;
      nx.fifo[nx.fifo_count].action := verdict_action;
      nx.fifo_count := nx.fifo_count + 1;
    end;

    -- LINK PORT REQUESTS AND GRANT, one cycle ahead
    if now.request[INGRESS] then
      nx.grant := INGRESS;
    elsif now.request[REWRITE] & REWRITE_BEFORE_WALKERS = 1 then
      nx.grant := REWRITE;
    elsif now.request[STREAM] then
      nx.grant := STREAM;
    elsif now.request[DROPPER] then
      nx.grant := DROPPER;
    elsif now.request[REWRITE] then
      nx.grant := REWRITE;
    else
      nx.grant := NOBODY;
    end;
    nx.request[INGRESS] := nx.queue_count > 0;
    nx.request[REWRITE] := !isundefined(nx.rewrite.cell);
    -- the stream walker reads only against free egress FIFO entries
    nx.request[STREAM] := nx.walkers[FORWARD].count > 0 & space;
    nx.request[DROPPER] := nx.walkers[DROP].count > 0;

    now := nx;
  end;
end;

-- FLOW TABLE AGAINST THE GHOST CHAIN
invariant "flow-table word matches the chain"
  forall f: Flow do
    now.table[f].filled = (now.chains[f].length > 0)
    & (now.chains[f].length > 0 ->
        (now.table[f].head = now.chains[f].cells[0]
         & now.table[f].tail = now.chains[f].cells[now.chains[f].length - 1]))
  end;

invariant "every cell has exactly one owner"
  OwnedOnce();

invariant "a chain ends with a packet"
  forall f: Flow do
    now.chains[f].length > 0 -> now.chains[f].ends[now.chains[f].length - 1]
  end;

-- DEADLOCK
liveness "the pipeline can always drain" Quiet();

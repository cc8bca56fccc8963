-- Queue manager messages between receive ports, queue manager and transmit ports.

const
  NPORT: 3;                              -- ports 0 and 1 face the ring
  NSLICE: 2;                             -- slice 0 serves ports 0 and 1, slice 1 serves port 2
  NCELL: 3;
  NDESC: 3;
  NPRIO: 2;
  LIMIT: 2;
  FRAMES: 2;                             -- frames received on port 2
  NRX: 2;                                -- port 2 receives any frame, port 0 one single-cell frame to port 1
  CHAN: 1;
  MAXFAIL: 2;                            -- ring port failures
  FENCE: true;
  SPLICE_BYPASS: true;
  CANCEL_ANSWER: true;                   -- false: no done or cut answers a cancel
  WHOLE_ANSWER: true;                    -- false: a frame let go whole is answered by its done after the MAC

type
  Port: 0..NPORT-1;
  Slice: 0..NSLICE-1;
  Cell: 0..NCELL-1;
  Desc: 0..NDESC-1;
  Prio: 0..NPRIO-1;
  CellCount: 0..NCELL;
  DescCount: 0..NDESC;
  Rx: 0..NRX-1;
  Frame: 0..NRX*FRAMES-1;
  Length: 1..2;
  Mask: array[Port] of boolean;

  Op: enum {ALLOC, NEXT, ENQUEUE, DISCARD, DONE, CUT, WHOLE, LEFT, R_ALLOC, R_NEXT, R_DISPATCH, R_CANCEL};

  Message: record
    op: Op;
    port: Port;
    cell: Cell;
    cell2: Cell;
    flag: boolean;                       -- previous valid, ok, skip, frame left whole
    length: Length;
    mask: Mask;
    prio: Prio;
    frame: Frame;                        -- ghost: the frame of a done or whole
  end;

  Channel: record
    count: 0..CHAN;
    entry: array[0..CHAN-1] of Message;
  end;

  RxState: enum {RX_IDLE, RX_ALLOC, RX_END, RX_READY, RX_DROP};
  RxAgent: record
    state: RxState;
    seq: 0..FRAMES;
    length: Length;
    have: 0..2;
    head: Cell;
    second: Cell;
  end;

  -- SENT: every beat is in the line and the MAC has not taken the last.
  -- HELD: a dispatch that moves beats waits for the left of a whole frame.
  TxState: enum {TX_IDLE, TX_SEND, TX_NEXT, TX_SENT, TX_HELD, TX_CUT, TX_CUT_NEXT, TX_WHOLE, TX_ABORTED};
  TxAgent: record
    state: TxState;
    head: Cell;
    cell: Cell;
    index: 0..1;
    length: Length;
    skip: boolean;
    frame: Frame;                        -- ghost
  end;

  -- the last beat of a frame let go whole, still in the line
  LineHold: record
    whole: boolean;
    cell: Cell;
    frame: Frame;                        -- ghost
  end;

  Parked: record
    valid: boolean;
    desc: Desc;
  end;

  LinkEntry: record
    next: Cell;
    count: 0..NPORT;
  end;

  DescEntry: record
    next: Desc;
    head: Cell;
    length: Length;
    flood: boolean;
    twin: boolean;
    origin: boolean;
  end;

  Queue: record
    head: Desc;
    tail: Desc;
    count: DescCount;
  end;

  Dispatched: record
    valid: boolean;
    desc: Desc;
    queue: Prio;
    next: Desc;
    cell: Cell;
    length: Length;
    flood: boolean;
    skip: boolean;
    cancelled: boolean;
  end;

  FrameGhost: record
    live: boolean;
    stored: boolean;
    rx: Port;
    seq: 0..FRAMES-1;
    length: Length;
    cells: array[0..1] of Cell;
    refs: 0..NPORT;
    sent: array[Port] of boolean;
    replayed: boolean;                   -- it left whole on a port that a splice took it from
  end;

  DescGhost: record
    target: Port;
    frame: Frame;
    epoch: 0..MAXFAIL*2;
    moved: 0..MAXFAIL*2;
  end;

var
  -- queue manager
  link: array[Cell] of LinkEntry;
  desc: array[Desc] of DescEntry;
  free_head: Cell;
  free_tail: Cell;
  free_cells: CellCount;
  dfree_head: Desc;
  dfree_tail: Desc;
  free_descs: DescCount;
  queue: array[Port] of array[Prio] of Queue;
  disp: array[Port] of Dispatched;
  fence_window: array[Slice] of boolean;
  fence_count: array[Slice] of 0..CHAN;
  answer_owed: array[Port] of boolean;
  parked: array[Port] of Parked;         -- a frame let go whole, out of its queue until its left
  splice_cancel: array[Port] of boolean; -- ghost: the port's last cancel came from a splice
  splice_pending: boolean;
  splice_from: Port;

  -- ring manager
  up: array[Port] of boolean;
  blocked: array[Port] of boolean;
  closed: boolean;
  failures: 0..MAXFAIL;

  -- slices
  request: array[Slice] of Channel;
  response: array[Slice] of Channel;
  rx: array[Rx] of RxAgent;
  tx: array[Port] of TxAgent;
  line: array[Port] of LineHold;

  -- ghost state
  owner: array[Cell] of 0..NRX*FRAMES;   -- NRX*FRAMES: free
  frame: array[Frame] of FrameGhost;
  ghost: array[Desc] of DescGhost;
  splices: 0..MAXFAIL*2;

-- SHARED PROCEDURES

function slice_of(p: Port): Slice;
begin
  if p < 2 then return 0; else return 1; endif;
end;

function rx_frames(r: Rx): 0..FRAMES;
begin
  if r = 0 then return FRAMES; else return 1; endif;
end;

function rx_port(r: Rx): Port;
begin
  if r = 0 then return 2; else return 0; endif;
end;

function other(p: Port): Port;
begin
  if p = 0 then return 1; else return 0; endif;
end;

function usable(p: Port): boolean;
begin
  return up[p] & !blocked[p];
end;

function drained(p: Port): boolean;
begin
  if p = 2 then
    return !up[p];
  else
    return !up[p] & !usable(other(p));
  endif;
end;

function fenced(s: Slice): boolean;
begin
  return FENCE & (fence_window[s] | fence_count[s] > 0);
end;

procedure send(var c: Channel; m: Message);
begin
  assert c.count < CHAN "channel overflow";
  c.entry[c.count] := m;
  c.count := c.count + 1;
end;

procedure send_request(s: Slice; m: Message);
begin
  send(request[s], m);
  if fence_window[s] then
    fence_count[s] := fence_count[s] + 1;
  endif;
end;

procedure pop(var c: Channel);
begin
  for i: 0..CHAN-1 do
    if i + 1 < c.count then
      c.entry[i] := c.entry[i + 1];
    endif;
  end;
  c.count := c.count - 1;
  undefine c.entry[c.count];
end;

-- CELL FREE LIST

procedure free_chain(head: Cell; last: Cell; length: Length);
var f: Frame;
begin
  f := owner[head];
  assert f < NRX*FRAMES "free of a free cell";
  assert frame[f].cells[length - 1] = last "free with a wrong last cell";
  for i: 0..1 do
    if i < length then
      assert owner[frame[f].cells[i]] = f "double free";
      owner[frame[f].cells[i]] := NRX*FRAMES;
    endif;
  end;
  undefine frame[f];
  frame[f].live := false;
  frame[f].stored := false;
  if free_cells = 0 then
    free_head := head;
  else
    link[free_tail].next := head;
  endif;
  undefine link[head].count;
  free_tail := last;
  free_cells := free_cells + length;
end;

-- QUEUES

procedure append(p: Port; q: Prio; d: Desc);
begin
  if queue[p][q].count = 0 then
    queue[p][q].head := d;
  else
    desc[queue[p][q].tail].next := d;
    if disp[p].valid & disp[p].queue = q & queue[p][q].count = 1 then
      disp[p].next := d;
    endif;
  endif;
  queue[p][q].tail := d;
  queue[p][q].count := queue[p][q].count + 1;
end;

procedure enqueue(m: Message);
var mask: Mask;
    twin: boolean;
    planned: 0..NPORT;
    copies: 0..NPORT;
    d: Desc;
    f: Frame;
begin
  mask := m.mask;
  for r: 0..1 do
    if mask[r] & !usable(r) & usable(other(r)) then
      mask[r] := false;
      mask[other(r)] := true;
    endif;
  end;
  mask[m.port] := false;
  planned := 0;
  for p: Port do
    if mask[p] then planned := planned + 1; endif;
  end;
  f := owner[m.cell];
  assert f < NRX*FRAMES & frame[f].live & !frame[f].stored "enqueue of a cell that is not a received frame";
  frame[f].stored := true;
  for p: Port do
    mask[p] := mask[p] & usable(p) & !drained(p) & queue[p][m.prio].count < LIMIT;
  end;
  twin := mask[0] & mask[1] & free_descs > 1;
  copies := 0;
  for p: Port do
    if mask[p] & usable(p) & !drained(p) & queue[p][m.prio].count < LIMIT & free_descs > 0 then
      d := dfree_head;
      if free_descs > 1 then
        dfree_head := desc[d].next;
      else
        undefine dfree_head;
        undefine dfree_tail;
      endif;
      free_descs := free_descs - 1;
      undefine desc[d];
      desc[d].head := m.cell;
      desc[d].length := m.length;
      desc[d].flood := planned > 1;
      desc[d].twin := twin;
      desc[d].origin := p = 1;
      ghost[d].target := p;
      ghost[d].frame := f;
      ghost[d].epoch := splices;
      ghost[d].moved := 0;
      append(p, m.prio, d);
      copies := copies + 1;
    endif;
  end;
  frame[f].refs := copies;
  if copies = 0 then
    free_chain(m.cell, frame[f].cells[m.length - 1], m.length);
  elsif planned > 1 then
    link[m.cell].count := copies;
  endif;
end;

procedure pop_head(p: Port);
var d: Desc;
    q: Prio;
begin
  d := disp[p].desc;
  q := disp[p].queue;
  assert queue[p][q].count > 0 & queue[p][q].head = d "done pops a descriptor that is not the head";
  queue[p][q].count := queue[p][q].count - 1;
  if queue[p][q].count > 0 then
    assert !isundefined(disp[p].next) "stale next at done";
    queue[p][q].head := disp[p].next;
  else
    undefine queue[p][q].head;
    undefine queue[p][q].tail;
  endif;
end;

procedure release(d: Desc; head: Cell; last: Cell; length: Length; flood: boolean);
var f: Frame;
begin
  f := ghost[d].frame;
  assert frame[f].refs > 0 "done of a frame without copies";
  frame[f].refs := frame[f].refs - 1;

  -- free the descriptor
  if free_descs = 0 then
    dfree_head := d;
  else
    desc[dfree_tail].next := d;
  endif;
  dfree_tail := d;
  free_descs := free_descs + 1;
  undefine desc[d].head;
  undefine desc[d].length;
  undefine desc[d].flood;
  undefine desc[d].twin;
  undefine desc[d].origin;
  undefine desc[d].next;
  undefine ghost[d];

  -- drop one reference
  if !flood then
    free_chain(head, last, length);
  else
    assert link[head].count = frame[f].refs + 1 "reference count differs from the copies";
    if link[head].count = 1 then
      free_chain(head, last, length);
    else
      link[head].count := link[head].count - 1;
    endif;
  endif;
end;

procedure done(p: Port; last: Cell);
begin
  if disp[p].valid then
    pop_head(p);
    release(disp[p].desc, disp[p].cell, last, disp[p].length, disp[p].flood);
    undefine disp[p];
    disp[p].valid := false;
  endif;
end;

-- A whole takes the frame out of its queue and keeps its descriptor and
-- cells until the left.
procedure park(p: Port);
begin
  if disp[p].valid then
    assert !parked[p].valid "second frame parked on one port";
    pop_head(p);
    parked[p].valid := true;
    parked[p].desc := disp[p].desc;
    undefine disp[p];
    disp[p].valid := false;
  endif;
end;

procedure left(p: Port; last: Cell);
var d: Desc;
begin
  if parked[p].valid then
    d := parked[p].desc;
    release(d, desc[d].head, last, desc[d].length, desc[d].flood);
    undefine parked[p];
    parked[p].valid := false;
  endif;
end;

procedure cancel(p: Port; by_splice: boolean);
var s: Slice;
    m: Message;
begin
  assert !answer_owed[p] "cancel before the last one was answered";
  s := slice_of(p);
  undefine m;
  m.op := R_CANCEL;
  m.port := p;
  send(response[s], m);
  disp[p].cancelled := true;
  fence_window[s] := true;
  fence_count[s] := request[s].count;
  answer_owed[p] := CANCEL_ANSWER;
  splice_cancel[p] := by_splice;
end;

-- SPLICE

procedure splice(f: Port);
var o: Port;
begin
  o := other(f);
  if disp[f].valid then
    if !disp[f].cancelled then
      cancel(f, true);
    endif;
    undefine disp[f];
    disp[f].valid := false;
  endif;
  for q: Prio do
    if queue[f][q].count > 0 then
      if queue[o][q].count = 0 then
        queue[o][q].head := queue[f][q].head;
      else
        desc[queue[o][q].tail].next := queue[f][q].head;
        if SPLICE_BYPASS & disp[o].valid & disp[o].queue = q & queue[o][q].count = 1 then
          disp[o].next := queue[f][q].head;
        endif;
      endif;
      queue[o][q].tail := queue[f][q].tail;
      queue[o][q].count := queue[o][q].count + queue[f][q].count;
      queue[f][q].count := 0;
      undefine queue[f][q].head;
      undefine queue[f][q].tail;
    endif;
  end;
end;

procedure mark_moved(f: Port);
var d: Desc;
    n: DescCount;
begin
  for q: Prio do
    n := queue[f][q].count;
    if n > 0 then
      d := queue[f][q].head;
      for i: 1..NDESC do
        if i <= n then
          ghost[d].moved := splices;
          if i < n then d := desc[d].next; endif;
        endif;
      end;
    endif;
  end;
end;

-- START

startstate
begin
  undefine link;
  undefine desc;
  for c: Cell do
    if c < NCELL - 1 then link[c].next := c + 1; endif;
    owner[c] := NRX*FRAMES;
  end;
  free_head := 0;
  free_tail := NCELL - 1;
  free_cells := NCELL;
  for d: Desc do
    if d < NDESC - 1 then desc[d].next := d + 1; endif;
  end;
  dfree_head := 0;
  dfree_tail := NDESC - 1;
  free_descs := NDESC;
  for p: Port do
    for q: Prio do
      undefine queue[p][q];
      queue[p][q].count := 0;
    end;
    undefine disp[p];
    disp[p].valid := false;
    up[p] := true;
    blocked[p] := false;
    undefine tx[p];
    tx[p].state := TX_IDLE;
    undefine line[p];
    line[p].whole := false;
    answer_owed[p] := false;
    splice_cancel[p] := false;
    undefine parked[p];
    parked[p].valid := false;
  end;
  blocked[1] := true;
  closed := true;
  failures := 0;
  for s: Slice do
    fence_window[s] := false;
    fence_count[s] := 0;
    undefine request[s];
    request[s].count := 0;
    undefine response[s];
    response[s].count := 0;
  end;
  splice_pending := false;
  undefine splice_from;
  for r: Rx do
    undefine rx[r];
    rx[r].state := RX_IDLE;
    rx[r].seq := 0;
  end;
  for f: Frame do
    undefine frame[f];
    frame[f].live := false;
    frame[f].stored := false;
  end;
  undefine ghost;
  splices := 0;
end;

-- RECEIVE PORTS

ruleset r: Rx; length: Length do
  rule "rx start"
    rx[r].state = RX_IDLE & rx[r].seq < rx_frames(r) & request[slice_of(rx_port(r))].count < CHAN
    & (r = 1 -> length = 1)
  ==>
  var m: Message;
  begin
    undefine m;
    m.op := ALLOC;
    m.port := rx_port(r);
    m.flag := false;
    send_request(slice_of(rx_port(r)), m);
    rx[r].state := RX_ALLOC;
    rx[r].length := length;
    rx[r].have := 0;
    frame[r * FRAMES + rx[r].seq].live := true;
    frame[r * FRAMES + rx[r].seq].rx := rx_port(r);
    frame[r * FRAMES + rx[r].seq].seq := rx[r].seq;
    frame[r * FRAMES + rx[r].seq].length := length;
    for p: Port do
      frame[r * FRAMES + rx[r].seq].sent[p] := false;
    end;
    frame[r * FRAMES + rx[r].seq].replayed := false;
  end;
end;

ruleset r: Rx do
  rule "rx drop for lack of cells"
    rx[r].state = RX_DROP & request[slice_of(rx_port(r))].count < CHAN
  ==>
  var m: Message;
  begin
    undefine m;
    m.op := DISCARD;
    m.port := rx_port(r);
    m.cell := rx[r].head;
    m.cell2 := rx[r].head;
    m.length := 1;
    send_request(slice_of(rx_port(r)), m);
    rx[r].seq := rx[r].seq + 1;
    undefine rx[r].head;
    undefine rx[r].second;
    undefine rx[r].have;
    undefine rx[r].length;
    rx[r].state := RX_IDLE;
  end;
end;

-- destination 0..NPORT-1 unicast, NPORT flood; a frame without cells is
-- the only discard here
ruleset r: Rx; target: 0..NPORT; prio: Prio do
  rule "rx end of frame"
    rx[r].state = RX_READY & request[slice_of(rx_port(r))].count < CHAN
    & (r = 1 -> target = 1 & prio = 0)
    & (target < NPORT -> target != rx_port(r))
  ==>
  var m: Message;
  begin
    undefine m;
    m.port := rx_port(r);
    m.cell := rx[r].head;
    m.op := ENQUEUE;
    if rx[r].length = 2 then m.cell2 := rx[r].second; endif;
    m.length := rx[r].length;
    m.prio := prio;
    for p: Port do
      if target = NPORT then
        m.mask[p] := usable(p) & p != rx_port(r);
      else
        m.mask[p] := p = target;
      endif;
    end;
    send_request(slice_of(rx_port(r)), m);
    rx[r].seq := rx[r].seq + 1;
    undefine rx[r].head;
    undefine rx[r].second;
    undefine rx[r].have;
    undefine rx[r].length;
    rx[r].state := RX_IDLE;
  end;
end;

-- TRANSMIT PORTS

procedure leave(p: Port; f: Frame);
begin
  if frame[f].live then
    assert !frame[f].sent[p] | frame[f].replayed "frame sent twice on one port";
    frame[f].sent[p] := true;
  endif;
end;

procedure tx_idle(p: Port);
begin
  undefine tx[p];
  tx[p].state := TX_IDLE;
end;

ruleset p: Port do
  rule "tx step"
    tx[p].state = TX_SEND
    & (request[slice_of(p)].count < CHAN | (tx[p].index + 1 = tx[p].length & !tx[p].skip))
  ==>
  var m: Message;
      f: Frame;
  begin
    f := owner[tx[p].head];
    assert f < NRX*FRAMES "transmit from a free cell";
    assert frame[f].cells[tx[p].index] = tx[p].cell & owner[tx[p].cell] = f "transmit reads a cell of another frame";
    undefine m;
    m.port := p;
    m.cell := tx[p].cell;
    if tx[p].index + 1 < tx[p].length then
      m.op := NEXT;
      tx[p].state := TX_NEXT;
      send_request(slice_of(p), m);
    elsif tx[p].skip then
      m.op := DONE;
      m.flag := false;
      tx_idle(p);
      send_request(slice_of(p), m);
    else
      tx[p].state := TX_SENT;
      undefine tx[p].head;
      undefine tx[p].index;
      undefine tx[p].length;
      undefine tx[p].skip;
    endif;
  end;

  -- The MAC takes the last beat as the done goes out. A cancel that meets
  -- the done waiting for its credit gets the same answer as one that
  -- meets SENT and lets the frame go whole.
  rule "tx frame leaves"
    tx[p].state = TX_SENT & request[slice_of(p)].count < CHAN
  ==>
  var m: Message;
  begin
    leave(p, tx[p].frame);
    undefine m;
    m.op := DONE;
    m.port := p;
    m.cell := tx[p].cell;
    m.flag := true;
    m.frame := tx[p].frame;
    tx_idle(p);
    if !WHOLE_ANSWER then
      undefine line[p];
      line[p].whole := false;
    endif;
    send_request(slice_of(p), m);
  end;

  rule "tx whole"
    tx[p].state = TX_WHOLE & request[slice_of(p)].count < CHAN
  ==>
  var m: Message;
  begin
    undefine m;
    m.op := WHOLE;
    m.port := p;
    m.cell := line[p].cell;
    m.frame := line[p].frame;
    tx_idle(p);
    send_request(slice_of(p), m);
  end;

  -- The MAC takes the held last beat as the left goes out. Nothing reads
  -- the line in between, so the two are one step.
  rule "tx left"
    WHOLE_ANSWER & line[p].whole & (tx[p].state = TX_IDLE | tx[p].state = TX_HELD)
    & request[slice_of(p)].count < CHAN
  ==>
  var m: Message;
  begin
    leave(p, line[p].frame);
    undefine m;
    m.op := LEFT;
    m.port := p;
    m.cell := line[p].cell;
    undefine line[p];
    line[p].whole := false;
    if tx[p].state = TX_HELD then
      tx[p].state := TX_SEND;
    endif;
    send_request(slice_of(p), m);
  end;

  rule "tx cut"
    (tx[p].state = TX_CUT | tx[p].state = TX_CUT_NEXT) & request[slice_of(p)].count < CHAN
  ==>
  var m: Message;
  begin
    undefine m;
    m.op := CUT;
    m.port := p;
    if tx[p].state = TX_CUT_NEXT then
      tx[p].state := TX_ABORTED;
    else
      tx_idle(p);
    endif;
    send_request(slice_of(p), m);
  end;
end;

-- SLICE TAKES A RESPONSE

ruleset s: Slice do
  rule "slice response"
    response[s].count > 0 & response[s].entry[0].op != R_CANCEL
  ==>
  var m: Message;
      r: Rx;
      p: Port;
      f: Frame;
  begin
    m := response[s].entry[0];
    pop(response[s]);
    p := m.port;
    switch m.op
    case R_ALLOC:
      if p = 2 then r := 0; else r := 1; endif;
      assert rx[r].state = RX_ALLOC "alloc answer not expected";
      f := r * FRAMES + rx[r].seq;
      if m.flag then
        frame[f].cells[rx[r].have] := m.cell;
        if rx[r].have = 0 then rx[r].head := m.cell; else rx[r].second := m.cell; endif;
        rx[r].have := rx[r].have + 1;
        if rx[r].have = rx[r].length then
          rx[r].state := RX_READY;
        else
          rx[r].state := RX_END;
        endif;
      else
        -- no free cell: return what was stored and drop the frame
        if rx[r].have > 0 then
          rx[r].length := rx[r].have;
          frame[f].length := rx[r].have;
          rx[r].state := RX_DROP;
        else
          undefine frame[f];
          frame[f].live := false;
          frame[f].stored := false;
          rx[r].seq := rx[r].seq + 1;
          undefine rx[r].length;
          undefine rx[r].have;
          rx[r].state := RX_IDLE;
        endif;
      endif;
    case R_NEXT:
      if tx[p].state = TX_ABORTED then
        tx_idle(p);
      elsif tx[p].state = TX_CUT_NEXT then
        tx[p].state := TX_CUT;
      else
        assert tx[p].state = TX_NEXT "next answer not expected";
        tx[p].index := tx[p].index + 1;
        tx[p].cell := m.cell;
        tx[p].state := TX_SEND;
      endif;
    case R_DISPATCH:
      assert tx[p].state = TX_IDLE "dispatch to a busy port";
      if line[p].whole & !m.flag then
        tx[p].state := TX_HELD;
      else
        tx[p].state := TX_SEND;
      endif;
      tx[p].head := m.cell;
      tx[p].cell := m.cell;
      tx[p].index := 0;
      tx[p].length := m.length;
      tx[p].skip := m.flag;
      tx[p].frame := owner[m.cell];
    else
      error "request on the response channel";
    endswitch;
  end;
end;

-- A frame with every beat in the line leaves whole when the MAC was offered
-- its last beat before the discard reached the last station, else it is cut.
ruleset s: Slice; whole: boolean do
  rule "slice takes a cancel"
    response[s].count > 0 & response[s].entry[0].op = R_CANCEL
    & (whole -> tx[response[s].entry[0].port].state = TX_SENT)
  ==>
  var p: Port;
  begin
    p := response[s].entry[0].port;
    pop(response[s]);
    fence_window[s] := false;
    switch tx[p].state
    case TX_IDLE:
    case TX_SEND, TX_HELD:
      tx_idle(p);
      if CANCEL_ANSWER then
        tx[p].state := TX_CUT;
      endif;
    case TX_NEXT:
      tx_idle(p);
      if CANCEL_ANSWER then
        tx[p].state := TX_CUT_NEXT;
      else
        tx[p].state := TX_ABORTED;
      endif;
    case TX_SENT:
      if !CANCEL_ANSWER then
        if whole then
          leave(p, tx[p].frame);
        endif;
        tx_idle(p);
      elsif !whole then
        tx_idle(p);
        tx[p].state := TX_CUT;
      else
        line[p].whole := true;
        line[p].cell := tx[p].cell;
        line[p].frame := tx[p].frame;
        if WHOLE_ANSWER then
          tx_idle(p);
          tx[p].state := TX_WHOLE;
        endif;
      endif;
    else
      error "cancel before the last one was answered";
    endswitch;
  end;
end;

-- receive side asks for its second cell
ruleset r: Rx do
  rule "rx second cell"
    rx[r].state = RX_END & request[slice_of(rx_port(r))].count < CHAN
  ==>
  var m: Message;
  begin
    undefine m;
    m.op := ALLOC;
    m.port := rx_port(r);
    m.cell := rx[r].head;
    m.flag := true;
    send_request(slice_of(rx_port(r)), m);
    rx[r].state := RX_ALLOC;
  end;
end;

-- QUEUE MANAGER

ruleset s: Slice do
  rule "qm request"
    !splice_pending & request[s].count > 0 & response[s].count < CHAN
  ==>
  var m: Message;
      a: Message;
      f: Frame;
  begin
    m := request[s].entry[0];
    pop(request[s]);
    if fence_count[s] > 0 then fence_count[s] := fence_count[s] - 1; endif;
    switch m.op
    case ALLOC:
      undefine a;
      a.op := R_ALLOC;
      a.port := m.port;
      if free_cells = 0 then
        a.flag := false;
      else
        a.flag := true;
        a.cell := free_head;
        assert owner[free_head] = NRX*FRAMES "allocated cell is not free";
        if m.port = 2 then f := 0; else f := FRAMES; endif;
        owner[free_head] := f + rx[f / FRAMES].seq;
        if m.flag then
          link[m.cell].next := free_head;
        endif;
        if free_cells > 1 then
          free_head := link[free_head].next;
        else
          undefine free_head;
          undefine free_tail;
        endif;
        free_cells := free_cells - 1;
      endif;
      send(response[s], a);
    case NEXT:
      undefine a;
      a.op := R_NEXT;
      a.port := m.port;
      a.cell := link[m.cell].next;
      send(response[s], a);
    case ENQUEUE:
      enqueue(m);
    case DISCARD:
      f := owner[m.cell];
      assert f < NRX*FRAMES & !frame[f].stored "discard of a stored frame";
      free_chain(m.cell, m.cell2, m.length);
    case DONE:
      if splice_cancel[m.port] & !disp[m.port].valid & m.flag then
        if frame[m.frame].live then
          frame[m.frame].replayed := true;
        endif;
      endif;
      done(m.port, m.cell);
      answer_owed[m.port] := false;
      splice_cancel[m.port] := false;
    case CUT:
      answer_owed[m.port] := false;
      splice_cancel[m.port] := false;
    case WHOLE:
      if splice_cancel[m.port] & !disp[m.port].valid then
        if frame[m.frame].live then
          frame[m.frame].replayed := true;
        endif;
      endif;
      park(m.port);
      answer_owed[m.port] := false;
      splice_cancel[m.port] := false;
    case LEFT:
      left(m.port, m.cell);
    else
      error "response on the request channel";
    endswitch;
  end;
end;

ruleset p: Port do
  rule "qm dispatch"
    !splice_pending & !disp[p].valid & !fenced(slice_of(p)) & !answer_owed[p]
    & (usable(p) | drained(p))
    & exists q: Prio do queue[p][q].count > 0 endexists
    & response[slice_of(p)].count < CHAN
  ==>
  var q: Prio;
      d: Desc;
      m: Message;
  begin
    for i: Prio do
      if queue[p][i].count > 0 then q := i; endif;
    end;
    d := queue[p][q].head;
    disp[p].valid := true;
    splice_cancel[p] := false;
    disp[p].desc := d;
    disp[p].queue := q;
    if isundefined(desc[d].next) then
      undefine disp[p].next;
    else
      disp[p].next := desc[d].next;
    endif;
    disp[p].cell := desc[d].head;
    disp[p].length := desc[d].length;
    disp[p].flood := desc[d].flood;
    disp[p].skip := drained(p) | (desc[d].twin & desc[d].origin != (p = 1));
    disp[p].cancelled := false;
    undefine m;
    m.op := R_DISPATCH;
    m.port := p;
    m.cell := desc[d].head;
    m.length := desc[d].length;
    m.flag := disp[p].skip;
    send(response[slice_of(p)], m);
  end;

  rule "qm drain cancel"
    !splice_pending & drained(p) & disp[p].valid & !disp[p].skip & !disp[p].cancelled
    & response[slice_of(p)].count < CHAN
  ==>
  begin
    cancel(p, false);
  end;

  rule "qm cancel ends"
    !splice_pending & disp[p].valid & disp[p].cancelled & !fenced(slice_of(p)) & !answer_owed[p]
  ==>
  begin
    undefine disp[p];
    disp[p].valid := false;
  end;
end;

rule "qm splice"
  splice_pending & (!disp[splice_from].valid | response[slice_of(splice_from)].count < CHAN)
==>
begin
  mark_moved(splice_from);
  splice(splice_from);
  splice_pending := false;
  undefine splice_from;
end;

-- RING MANAGER

procedure order_splice(f: Port);
begin
  assert !splice_pending "second splice while one is pending";
  splices := splices + 1;
  splice_pending := true;
  splice_from := f;
end;

ruleset r: 0..1 do
  -- A second failure comes only while the other ring port is down, so it
  -- drains the port.
  rule "ring port fails"
    up[r] & !splice_pending & failures < MAXFAIL & (failures = 0 | !up[other(r)])
  ==>
  begin
    failures := failures + 1;
    up[r] := false;
    if closed then
      closed := false;
      blocked[1] := false;
    endif;
    if usable(other(r)) then
      order_splice(r);
    endif;
  end;

  rule "ring port recovers"
    !up[r] & !splice_pending
  ==>
  begin
    up[r] := true;
  end;
end;

rule "ring closes"
  !closed & up[0] & up[1] & !splice_pending & failures < MAXFAIL
==>
begin
  closed := true;
  blocked[1] := true;
  order_splice(1);
end;

-- INVARIANTS

function cells_owned(): boolean;
var seen: array[Cell] of boolean;
    c: Cell;
    n: CellCount;
begin
  for i: Cell do seen[i] := false; end;
  n := 0;
  if free_cells > 0 then
    c := free_head;
    for i: 1..NCELL do
      if i <= free_cells then
        if seen[c] | owner[c] != NRX*FRAMES then return false; endif;
        seen[c] := true;
        n := n + 1;
        if i < free_cells then
          if isundefined(link[c].next) then return false; endif;
          c := link[c].next;
        elsif c != free_tail then
          return false;
        endif;
      endif;
    end;
  endif;
  for i: Cell do
    if owner[i] = NRX*FRAMES & !seen[i] then return false; endif;
  end;
  return true;
end;

function descs_owned(): boolean;
var seen: array[Desc] of boolean;
    refs: array[Frame] of 0..NDESC;
    d: Desc;
    f: Frame;
begin
  for i: Desc do seen[i] := false; end;
  for i: Frame do refs[i] := 0; end;
  if free_descs > 0 then
    d := dfree_head;
    for i: 1..NDESC do
      if i <= free_descs then
        if seen[d] then return false; endif;
        seen[d] := true;
        if i < free_descs then
          if isundefined(desc[d].next) then return false; endif;
          d := desc[d].next;
        elsif d != dfree_tail then
          return false;
        endif;
      endif;
    end;
  endif;
  for p: Port do
    for q: Prio do
      if queue[p][q].count > 0 then
        d := queue[p][q].head;
        for i: 1..NDESC do
          if i <= queue[p][q].count then
            if seen[d] then return false; endif;
            seen[d] := true;
            f := ghost[d].frame;
            if !frame[f].stored | frame[f].cells[0] != desc[d].head | frame[f].length != desc[d].length then
              return false;
            endif;
            refs[f] := refs[f] + 1;
            if i < queue[p][q].count then
              if isundefined(desc[d].next) then return false; endif;
              d := desc[d].next;
            elsif d != queue[p][q].tail then
              return false;
            endif;
          endif;
        end;
      endif;
    end;
  end;
  for p: Port do
    if parked[p].valid then
      d := parked[p].desc;
      if seen[d] then return false; endif;
      seen[d] := true;
      f := ghost[d].frame;
      if !frame[f].stored | frame[f].cells[0] != desc[d].head | frame[f].length != desc[d].length then
        return false;
      endif;
      refs[f] := refs[f] + 1;
    endif;
  end;
  for i: Desc do
    if !seen[i] then return false; endif;
  end;
  for i: Frame do
    if frame[i].stored then
      if refs[i] != frame[i].refs | refs[i] = 0 then return false; endif;
    endif;
  end;
  return true;
end;

-- A later copy from one receive port may stand ahead of an older one only
-- when the older one was moved by a splice ordered after the later one was
-- queued.
function queues_ordered(): boolean;
var list: array[1..NDESC] of Desc;
    a: Desc;
    b: Desc;
begin
  for p: Port do
    for q: Prio do
      if queue[p][q].count > 1 then
        list[1] := queue[p][q].head;
        for i: 2..NDESC do
          if i <= queue[p][q].count then list[i] := desc[list[i - 1]].next; endif;
        end;
        for i: 1..NDESC do
          for j: 1..NDESC do
            if i < j & j <= queue[p][q].count then
              a := list[i];
              b := list[j];
              if frame[ghost[a].frame].rx = frame[ghost[b].frame].rx
                 & frame[ghost[a].frame].seq > frame[ghost[b].frame].seq then
                if !(ghost[b].moved > ghost[a].epoch) then
                  return false;
                endif;
              endif;
            endif;
          end;
        end;
      endif;
    end;
  end;
  return true;
end;

invariant "every cell free or in one frame" cells_owned();
invariant "every descriptor free, parked or in one queue" descs_owned();
invariant "order per receive port and queue" queues_ordered();
invariant "dispatched frame is at a queue head"
  forall p: Port do
    disp[p].valid -> (queue[p][disp[p].queue].count > 0 & queue[p][disp[p].queue].head = disp[p].desc)
  endforall;

-- A copy waits in a queue of the port, not counting the dispatched frame.
function queued_behind(p: Port): boolean;
begin
  return exists q: Prio do
    queue[p][q].count > 1 | (queue[p][q].count = 1 & !(disp[p].valid & disp[p].queue = q))
  endexists;
end;

-- An answer to the port's cancel is on its way that the MAC does not hold
-- back: the cancel itself, a cut or whole still in the port, or a done, cut
-- or whole in the request channel.
function answer_coming(p: Port): boolean;
var s: Slice;
begin
  s := slice_of(p);
  if tx[p].state = TX_CUT | tx[p].state = TX_CUT_NEXT | tx[p].state = TX_WHOLE then
    return true;
  endif;
  for i: 0..CHAN-1 do
    if i < response[s].count then
      if response[s].entry[i].op = R_CANCEL & response[s].entry[i].port = p then return true; endif;
    endif;
    if i < request[s].count then
      if request[s].entry[i].port = p
         & (request[s].entry[i].op = DONE | request[s].entry[i].op = CUT | request[s].entry[i].op = WHOLE) then
        return true;
      endif;
    endif;
  end;
  return false;
end;

-- While the MAC holds the last beat of a frame let go whole on a drained
-- port, the copies queued behind it are not kept from their skip dispatch
-- by an answer that only the MAC can release.
invariant "no drained queue waits for the MAC"
  forall p: Port do
    (drained(p) & line[p].whole & answer_owed[p] & queued_behind(p)) -> answer_coming(p)
  endforall;

function quiet(): boolean;
begin
  return (forall r: Rx do rx[r].state = RX_IDLE & rx[r].seq = rx_frames(r) endforall)
    & (forall p: Port do
         tx[p].state = TX_IDLE & !line[p].whole & !disp[p].valid & !parked[p].valid & !answer_owed[p]
       endforall)
    & (forall s: Slice do request[s].count = 0 & response[s].count = 0 endforall)
    & !splice_pending & free_cells = NCELL & free_descs = NDESC;
end;

rule "all frames handled"
  quiet()
==>
begin
end;

liveness "every frame leaves or is released" quiet();

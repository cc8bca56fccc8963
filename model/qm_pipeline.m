-- Queue manager pipeline, one rule firing per clock cycle. The link engine
-- and the descriptor engine run side by side and meet in the hand-over queue.

const
  NPORT: 3;                              -- ports 0 and 1 face the ring
  NSLICE: 2;                             -- slice 0 serves ports 0 and 1, slice 1 serves port 2
  NCELL: 3;
  NDESC: 3;
  NPRIO: 2;
  LIMIT: 2;
  FRAMES: 2;                             -- frames received on port 2, the second of one cell
  PORT0_FRAMES: 0;                       -- frames received on port 0
  NRX: 2;
  DEPTH: 2;                              -- request buffer entries per slice
  WINDOW: 2;                             -- cycles after a cancel in which a done can still arrive
  MAXFAIL: 2;
  HDEPTH: 3;                             -- hand-over queue entries
  FENCE: true;
  SPLICE_BYPASS: true;
  ANSWER_HOLD: true;
  WITHDRAW: true;
  HANDOVER_ORDER: true;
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

  ReqOp: enum {ALLOC, NEXT, ENQUEUE, DISCARD, DONE, CUT, WHOLE, LEFT};
  Request: record
    op: ReqOp;
    port: Port;
    cell: Cell;
    cell2: Cell;
    flag: boolean;                       -- previous valid, frame left whole
    length: Length;
    mask: Mask;
    prio: Prio;
    marked: boolean;                     -- arrived before the fence closed
    frame: Frame;                        -- ghost: the frame of a done or whole
  end;
  Buffer: record
    count: 0..DEPTH;
    entry: array[0..DEPTH-1] of Request;
  end;

  RspOp: enum {R_ALLOC, R_NEXT, R_DISPATCH};
  Response: record
    valid: boolean;
    op: RspOp;
    port: Port;
    ok: boolean;
    cell: Cell;
    length: Length;
    skip: boolean;
    cancel: array[0..1] of boolean;
  end;

  Kind: enum {K_NONE, K_REQUEST, K_DISPATCH, K_SPLICE, K_CANCEL, K_UNCANCEL};
  Pick: record
    kind: Kind;
    slice: Slice;
    port: Port;
  end;
  -- With no frame received on port 0, no frame goes to port 2, so its link
  -- stays up.
  RingEvent: enum {NO_EVENT, FAIL0, FAIL1, RECOVER0, RECOVER1, CLOSE};
  Step: enum {S0, S1, E_READ, E_WRITE, E_APPEND};

  HandKind: enum {H_FREE, H_RELEASE, H_COUNT, H_WALK};
  HandItem: record
    kind: HandKind;
    head: Cell;
    last: Cell;
    length: Length;
    copies: 0..NPORT;
  end;
  LinkKind: enum {L_NONE, L_REQUEST, L_HAND};
  LinkPick: record
    kind: LinkKind;
    slice: Slice;
  end;
  LinkStep: enum {L0, L1, L2};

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
    unanswered: boolean;                 -- the dispatch answer has not gone out
    desc: Desc;
    queue: Prio;
    next: Desc;
    cell: Cell;
    length: Length;
    flood: boolean;
    skip: boolean;
    cancelled: boolean;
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
  -- JUDGE: a cancel met SENT, and the frame leaves whole or is cut.
  -- HELD: a dispatch that moves beats waits for the left of a whole frame.
  TxState: enum {TX_IDLE, TX_SEND, TX_NEXT, TX_SENT, TX_JUDGE, TX_HELD, TX_CUT, TX_CUT_NEXT, TX_ABORTED};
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

  FrameGhost: record
    live: boolean;
    stored: boolean;
    leaving: boolean;                    -- its chain free waits in the hand-over queue
    rx: Port;
    seq: 0..FRAMES-1;
    length: Length;
    cells: array[0..1] of Cell;
    refs: 0..NPORT;
    releases: 0..NPORT;                  -- reference drops queued for the link engine
    sent: array[Port] of boolean;
    replayed: boolean;                   -- it left whole on a port that a splice took it from
  end;

  DescGhost: record
    frame: Frame;
    epoch: 0..MAXFAIL*2;
    moved: 0..MAXFAIL*2;
  end;

var
  -- memories and their read data registers
  link: array[Cell] of LinkEntry;
  desc: array[Desc] of DescEntry;
  link_read: LinkEntry;
  desc_read: DescEntry;
  link_busy: boolean;
  desc_busy: boolean;

  -- queue manager state
  free_head: Cell;
  free_tail: Cell;
  free_cells: CellCount;
  dfree_head: Desc;
  dfree_tail: Desc;
  free_descs: DescCount;
  queue: array[Port] of array[Prio] of Queue;
  disp: array[Port] of Dispatched;
  capture: boolean;                      -- dispatch read data arrives this cycle
  capture_port: Port;
  buffer: array[Slice] of Buffer;
  window: array[Slice] of 0..WINDOW;
  answer_owed: array[Port] of boolean;   -- a cancel went out and its done, cut or whole has not been taken
  parked: array[Port] of Parked;         -- a frame let go whole, out of its queue until its left
  splice_cancel: array[Port] of boolean; -- ghost: the port's last cancel came from a splice
  response: array[Slice] of Response;
  splice_pending: boolean;
  splice_from: Port;
  view_up: array[Port] of boolean;       -- port view of the engines
  view_blocked: array[Port] of boolean;
  hand: array[0..HDEPTH-1] of HandItem;
  hand_count: 0..HDEPTH;

  -- descriptor engine
  kind: Kind;
  step: Step;
  op: Request;
  op_slice: Slice;
  op_port: Port;
  temp_mask: Mask;
  temp_twin: boolean;
  temp_flood: boolean;
  temp_copies: 0..NPORT;
  temp_port: Port;
  temp_desc: Desc;
  temp_epoch: 0..MAXFAIL*2;              -- ghost: ring state used by the enqueue

  -- link engine
  lkind: LinkKind;
  lstep: LinkStep;
  lop: Request;
  lop_slice: Slice;
  item: HandItem;
  link_taken: Cell;
  link_cell: Cell;
  link_left: 0..1;
  link_count: 0..NPORT;

  -- ring manager outputs
  up: array[Port] of boolean;
  blocked: array[Port] of boolean;
  splice_valid: boolean;
  splice_valid_from: Port;
  closed: boolean;
  failures: 0..MAXFAIL;

  -- slices
  rx: array[Rx] of RxAgent;
  tx: array[Port] of TxAgent;
  line: array[Port] of LineHold;

  -- ghost state
  owner: array[Cell] of 0..NRX*FRAMES;   -- NRX*FRAMES: free
  frame: array[Frame] of FrameGhost;
  ghost: array[Desc] of DescGhost;
  splices: 0..MAXFAIL*2;
  view_epoch: 0..MAXFAIL*2;
  pending_order: 0..MAXFAIL*2;

-- SHARED PROCEDURES

function slice_of(p: Port): Slice;
begin
  if p < 2 then return 0; else return 1; endif;
end;

function local_of(p: Port): 0..1;
begin
  if p = 1 then return 1; else return 0; endif;
end;

function rx_port(r: Rx): Port;
begin
  if r = 0 then return 2; else return 0; endif;
end;

function rx_of(p: Port): Rx;
begin
  if p = 2 then return 0; else return 1; endif;
end;

function rx_frames(r: Rx): 0..FRAMES;
begin
  if r = 0 then return FRAMES; else return PORT0_FRAMES; endif;
end;

function other(p: Port): Port;
begin
  if p = 0 then return 1; else return 0; endif;
end;

function usable(p: Port): boolean;
begin
  return view_up[p] & !view_blocked[p];
end;

function drained(p: Port): boolean;
begin
  if p = 2 then
    return !view_up[p];
  else
    return !view_up[p] & !usable(other(p));
  endif;
end;

function fenced(s: Slice): boolean;
begin
  return FENCE & (window[s] > 0
    | exists i: 0..DEPTH-1 do i < buffer[s].count & buffer[s].entry[i].marked endexists);
end;

function nonempty(p: Port): boolean;
begin
  return exists q: Prio do queue[p][q].count > 0 endexists;
end;


-- A done frees its port for the pick in its own cycle, unless it takes the
-- last frame of the port.
function port_idle(p: Port): boolean;
begin
  if !disp[p].valid then
    return true;
  endif;
  return kind = K_REQUEST & op.op = DONE & op.port = p
    & !(queue[p][disp[p].queue].count = 1
        & forall q: Prio do q = disp[p].queue | queue[p][q].count = 0 endforall);
end;

function can_dispatch(p: Port): boolean;
begin
  return !disp[p].valid & !fenced(slice_of(p)) & !answer_owed[p] & (usable(p) | drained(p)) & nonempty(p);
end;

function link_op(o: ReqOp): boolean;
begin
  return o = ALLOC | o = NEXT | o = DISCARD;
end;

procedure read_link(c: Cell);
begin
  assert !link_busy "link RAM used twice in one cycle";
  link_busy := true;
  link_read := link[c];
end;

procedure write_link_next(c: Cell; n: Cell);
begin
  assert !link_busy "link RAM used twice in one cycle";
  link_busy := true;
  link[c].next := n;
  undefine link[c].count;
end;

procedure write_link_count(c: Cell; n: 0..NPORT);
begin
  assert !link_busy "link RAM used twice in one cycle";
  link_busy := true;
  link[c].count := n;
end;

procedure read_desc(d: Desc);
begin
  assert !desc_busy "descriptor RAM used twice in one cycle";
  desc_busy := true;
  desc_read := desc[d];
end;

procedure write_desc_next(d: Desc; n: Desc);
begin
  assert !desc_busy "descriptor RAM used twice in one cycle";
  desc_busy := true;
  desc[d].next := n;
end;

procedure respond(s: Slice; o: RspOp; p: Port; ok: boolean; c: Cell);
begin
  assert !response[s].valid "two responses to one slice in one cycle";
  response[s].valid := true;
  response[s].op := o;
  response[s].port := p;
  response[s].ok := ok;
  if ok then response[s].cell := c; endif;
end;

-- CELL FREE LIST

procedure push_chain(head: Cell; last: Cell; length: Length);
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
    write_link_next(free_tail, head);
  endif;
  undefine link[head].count;
  free_tail := last;
  free_cells := free_cells + length;
end;

procedure hand_push(k: HandKind; head: Cell; last: Cell; length: Length; copies: 0..NPORT);
var i: HandItem;
begin
  assert hand_count < HDEPTH "hand-over queue overflow";
  undefine i;
  i.kind := k;
  i.head := head;
  switch k
  case H_FREE, H_RELEASE:
    i.last := last;
    i.length := length;
  case H_COUNT:
    i.copies := copies;
  case H_WALK:
    i.length := length;
  endswitch;
  if HANDOVER_ORDER | hand_count = 0 then
    hand[hand_count] := i;
  else
    -- without order the new item overtakes the waiting ones
    for j: 0..HDEPTH-2 do
      if HDEPTH - 1 - j <= hand_count then hand[HDEPTH - 1 - j] := hand[HDEPTH - 2 - j]; endif;
    end;
    hand[0] := i;
  endif;
  hand_count := hand_count + 1;
end;

-- CANCEL AND FENCE

procedure cancel(p: Port; by_splice: boolean);
var s: Slice;
begin
  assert !disp[p].unanswered "cancel of a dispatch that was never answered";
  assert !answer_owed[p] "cancel before the last one was answered";
  s := slice_of(p);
  response[s].cancel[local_of(p)] := true;
  for i: 0..DEPTH-1 do
    if i < buffer[s].count then buffer[s].entry[i].marked := true; endif;
  end;
  window[s] := WINDOW;
  answer_owed[p] := true;
  splice_cancel[p] := by_splice;
end;

-- A dispatch whose answer has not gone out is taken back without a cancel.
procedure take_back(p: Port);
begin
  undefine disp[p];
  disp[p].valid := false;
  disp[p].unanswered := false;
end;


-- LINK ENGINE

procedure engine_link(var last: boolean);
var f: Frame;
begin
  last := true;
  switch lkind
  case L_NONE:
  case L_REQUEST:
    switch lop.op
    case ALLOC:
      if lstep = L0 then
        if free_cells = 0 then
          respond(lop_slice, R_ALLOC, lop.port, false, 0);
        else
          read_link(free_head);
          respond(lop_slice, R_ALLOC, lop.port, true, free_head);
          assert owner[free_head] = NRX*FRAMES "allocated cell is not free";
          owner[free_head] := rx_of(lop.port) * FRAMES + rx[rx_of(lop.port)].seq;
          link_taken := free_head;
          free_cells := free_cells - 1;
          lstep := L1;
          last := false;
        endif;
      else
        if free_cells > 0 then
          free_head := link_read.next;
        else
          undefine free_head;
          undefine free_tail;
        endif;
        undefine link[link_taken];
        if lop.flag then
          write_link_next(lop.cell, link_taken);
        endif;
      endif;

    case NEXT:
      if lstep = L0 then
        read_link(lop.cell);
        lstep := L1;
        last := false;
      else
        respond(lop_slice, R_NEXT, lop.port, true, link_read.next);
      endif;

    case DISCARD:
      f := owner[lop.cell];
      assert f < NRX*FRAMES & !frame[f].stored "discard of a stored frame";
      push_chain(lop.cell, lop.cell2, lop.length);
    else
      error "descriptor engine request in the link engine";
    endswitch;

  case L_HAND:
    switch item.kind
    case H_FREE:
      f := owner[item.head];
      assert f < NRX*FRAMES & frame[f].leaving "chain freed before its last done";
      push_chain(item.head, item.last, item.length);

    case H_COUNT:
      write_link_count(item.head, item.copies);

    case H_RELEASE:
      if lstep = L0 then
        read_link(item.head);
        lstep := L1;
        last := false;
      elsif lstep = L1 then
        link_count := link_read.count;
        lstep := L2;
        last := false;
      else
        f := owner[item.head];
        assert f < NRX*FRAMES "reference dropped on a free cell";
        assert link_count = frame[f].refs + frame[f].releases "reference count differs from the copies";
        frame[f].releases := frame[f].releases - 1;
        if link_count = 1 then
          push_chain(item.head, item.last, item.length);
        else
          write_link_count(item.head, link_count - 1);
        endif;
        undefine link_count;
      endif;

    case H_WALK:
      if lstep = L0 then
        if link_left = 0 then
          f := owner[item.head];
          assert f < NRX*FRAMES & frame[f].leaving "walk of a frame with copies";
          push_chain(item.head, link_cell, item.length);
        else
          read_link(link_cell);
          lstep := L1;
          last := false;
        endif;
      else
        link_cell := link_read.next;
        link_left := link_left - 1;
        lstep := L0;
        last := false;
      endif;
    endswitch;
  endswitch;
end;

-- DESCRIPTOR ENGINE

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

-- free the descriptor and hand the chain free or reference drop over
procedure release(d: Desc; head: Cell; last: Cell; length: Length; flood: boolean);
var f: Frame;
begin
  f := ghost[d].frame;
  assert frame[f].refs > 0 "done of a frame without copies";
  frame[f].refs := frame[f].refs - 1;
  if free_descs = 0 then
    dfree_head := d;
  else
    write_desc_next(dfree_tail, d);
  endif;
  dfree_tail := d;
  free_descs := free_descs + 1;
  undefine desc[d];
  undefine ghost[d];
  if flood then
    frame[f].releases := frame[f].releases + 1;
    hand_push(H_RELEASE, head, last, length, 0);
  else
    hand_push(H_FREE, head, last, length, 0);
  endif;
  if frame[f].refs = 0 then
    frame[f].leaving := true;
  endif;
end;

procedure engine_request(var last: boolean);
var p: Port;
    f: Frame;
    q: Prio;
    planned: 0..NPORT;
    empty: boolean;
begin
  last := true;
  switch op.op
  case DONE:
    p := op.port;
    if splice_cancel[p] & !disp[p].valid & op.flag then
      if frame[op.frame].live then
        frame[op.frame].replayed := true;
      endif;
    endif;
    splice_cancel[p] := false;
    if disp[p].valid then
      assert !disp[p].unanswered "done of a dispatch that was never answered";
      pop_head(p);
      release(disp[p].desc, disp[p].cell, op.cell, disp[p].length, disp[p].flood);
      undefine disp[p];
      disp[p].valid := false;
      disp[p].unanswered := false;
    endif;

  case WHOLE:
    p := op.port;
    if splice_cancel[p] & !disp[p].valid then
      if frame[op.frame].live then
        frame[op.frame].replayed := true;
      endif;
    endif;
    splice_cancel[p] := false;
    if disp[p].valid then
      assert !disp[p].unanswered "whole of a dispatch that was never answered";
      assert !parked[p].valid "second frame parked on one port";
      pop_head(p);
      parked[p].valid := true;
      parked[p].desc := disp[p].desc;
      undefine disp[p];
      disp[p].valid := false;
      disp[p].unanswered := false;
    endif;

  -- The RTL registers the parked descriptor's read data for a cycle before
  -- the free. The model frees straight from the read data, one cycle sooner.
  case LEFT:
    p := op.port;
    if step = S0 then
      if parked[p].valid then
        read_desc(parked[p].desc);
      endif;
      step := S1;
      last := false;
    elsif parked[p].valid then
      release(parked[p].desc, desc_read.head, op.cell, desc_read.length, desc_read.flood);
      undefine desc_read;
      undefine parked[p];
      parked[p].valid := false;
    endif;

  case CUT:
    splice_cancel[op.port] := false;

  case ENQUEUE:
    switch step
    case S0:
      temp_mask := op.mask;
      for r: 0..1 do
        if temp_mask[r] & !usable(r) & usable(other(r)) then
          temp_mask[r] := false;
          temp_mask[other(r)] := true;
        endif;
      end;
      temp_mask[op.port] := false;
      planned := 0;
      for i: Port do
        if temp_mask[i] then planned := planned + 1; endif;
      end;
      temp_flood := planned > 1;
      temp_epoch := view_epoch;
      for i: Port do
        temp_mask[i] := temp_mask[i] & usable(i) & !drained(i) & queue[i][op.prio].count < LIMIT;
      end;
      temp_twin := temp_mask[0] & temp_mask[1] & free_descs > 1;
      temp_copies := 0;
      f := owner[op.cell];
      assert f < NRX*FRAMES & frame[f].live & !frame[f].stored "enqueue of a cell that is not a received frame";
      frame[f].stored := true;
      frame[f].leaving := false;
      frame[f].refs := 0;
      frame[f].releases := 0;
      -- the free head is read before the copies are known
      if free_descs > 0 then
        read_desc(dfree_head);
      endif;
      step := E_WRITE;
      last := false;

    case E_READ:
      read_desc(dfree_head);
      step := E_WRITE;
      last := false;

    case E_WRITE:
      if (exists i: Port do temp_mask[i] endexists) & free_descs > 0 then
        for i: Port do
          if temp_mask[i] & (i = 0 | !temp_mask[0]) & (i < 2 | !temp_mask[1]) then temp_port := i; endif;
        end;
        temp_desc := dfree_head;
        free_descs := free_descs - 1;
        if free_descs > 0 then
          dfree_head := desc_read.next;
        else
          undefine dfree_head;
          undefine dfree_tail;
        endif;
        assert !desc_busy "descriptor RAM used twice in one cycle";
        desc_busy := true;
        undefine desc[temp_desc];
        desc[temp_desc].head := op.cell;
        desc[temp_desc].length := op.length;
        desc[temp_desc].flood := temp_flood;
        desc[temp_desc].twin := temp_twin;
        desc[temp_desc].origin := temp_port = 1;
        ghost[temp_desc].frame := owner[op.cell];
        ghost[temp_desc].epoch := temp_epoch;
        ghost[temp_desc].moved := 0;
        step := E_APPEND;
        last := false;
      else
        f := owner[op.cell];
        frame[f].leaving := true;
        hand_push(H_WALK, op.cell, op.cell, op.length, 0);
      endif;

    case E_APPEND:
      p := temp_port;
      q := op.prio;
      empty := queue[p][q].count = 0;
      if empty then
        queue[p][q].head := temp_desc;
      else
        write_desc_next(queue[p][q].tail, temp_desc);
        if disp[p].valid & disp[p].queue = q & queue[p][q].count = 1 then
          disp[p].next := temp_desc;
        endif;
      endif;
      queue[p][q].tail := temp_desc;
      queue[p][q].count := queue[p][q].count + 1;
      f := owner[op.cell];
      frame[f].refs := frame[f].refs + 1;
      temp_mask[p] := false;
      temp_copies := temp_copies + 1;
      if (exists i: Port do temp_mask[i] endexists) & free_descs > 0 then
        if empty then
          read_desc(dfree_head);
          step := E_WRITE;
        else
          step := E_READ;
        endif;
        last := false;
      elsif temp_flood then
        hand_push(H_COUNT, op.cell, op.cell, op.length, temp_copies);
      endif;
    else
      error "bad enqueue step";
    endswitch;

  else
    error "link engine request in the descriptor engine";
  endswitch;
end;

procedure engine_dispatch();
var p: Port;
    q: Prio;
    d: Desc;
begin
  p := op_port;
  if can_dispatch(p) then
    for i: Prio do
      if queue[p][i].count > 0 then q := i; endif;
    end;
    d := queue[p][q].head;
    read_desc(d);
    disp[p].valid := true;
    disp[p].unanswered := true;
    splice_cancel[p] := false;
    disp[p].desc := d;
    disp[p].queue := q;
    disp[p].cancelled := false;
    disp[p].skip := false;
    capture := true;
    capture_port := p;
  endif;
end;

procedure engine_splice(var last: boolean);
var f: Port;
    o: Port;
    q: Prio;
    d: Desc;
begin
  f := splice_from;
  o := other(f);
  if step = S0 then
    q := 0;
    splice_pending := false;
    if disp[f].valid then
      if disp[f].unanswered & WITHDRAW then
        take_back(f);
      else
        if !disp[f].cancelled then
          cancel(f, true);
        endif;
        undefine disp[f];
        disp[f].valid := false;
        disp[f].unanswered := false;
      endif;
    endif;
    for i: Prio do
      if queue[f][i].count > 0 then
        d := queue[f][i].head;
        for j: 1..NDESC do
          if j <= queue[f][i].count then
            ghost[d].moved := pending_order;
            if j < queue[f][i].count then d := desc[d].next; endif;
          endif;
        end;
      endif;
    end;
  else
    q := NPRIO - 1;
  endif;

  if queue[f][q].count > 0 then
    if queue[o][q].count = 0 then
      queue[o][q].head := queue[f][q].head;
    else
      write_desc_next(queue[o][q].tail, queue[f][q].head);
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

  if step = S0 & NPRIO > 1 then
    step := S1;
    last := false;
  else
    last := true;
    undefine splice_from;
  endif;
end;

procedure engine_desc(var last: boolean);
var p: Port;
begin
  last := true;
  switch kind
  case K_NONE:
  case K_REQUEST:
    engine_request(last);
  case K_DISPATCH:
    engine_dispatch();
  case K_SPLICE:
    engine_splice(last);
  case K_CANCEL:
    p := op_port;
    if drained(p) & disp[p].valid & !disp[p].skip & !disp[p].cancelled then
      if disp[p].unanswered & WITHDRAW then
        take_back(p);
      else
        cancel(p, false);
        disp[p].cancelled := true;
      endif;
    endif;
  case K_UNCANCEL:
    p := op_port;
    if disp[p].valid & disp[p].cancelled & !fenced(slice_of(p)) & !answer_owed[p] then
      undefine disp[p];
      disp[p].valid := false;
      disp[p].unanswered := false;
    endif;
  endswitch;
end;

-- DISPATCH READ DATA AND ANSWERS

procedure take_read_data();
var p: Port;
begin
  if capture then
    p := capture_port;
    if isundefined(desc_read.next) then
      undefine disp[p].next;
    else
      disp[p].next := desc_read.next;
    endif;
    disp[p].cell := desc_read.head;
    disp[p].length := desc_read.length;
    disp[p].flood := desc_read.flood;
    disp[p].skip := drained(p) | (desc_read.twin & desc_read.origin != (p = 1));
    capture := false;
    undefine capture_port;
  endif;
end;

-- A dispatch answer takes a cycle in which its slice has no link engine
-- answer, and none while a splice or cancel runs. It goes out from the
-- dispatched state, never in the cycle of its own read data.
procedure send_answers(fresh: boolean; fresh_port: Port);
var found: boolean;
    eligible: boolean;
begin
  if !(ANSWER_HOLD & (kind = K_SPLICE | kind = K_CANCEL)) then
    for s: Slice do
      found := false;
      for p: Port do
        eligible := true;
        if fresh then
          if p = fresh_port then
            eligible := false;
          endif;
        endif;
        if eligible & !found & slice_of(p) = s & disp[p].valid & disp[p].unanswered & !response[s].valid then
          found := true;
          respond(s, R_DISPATCH, p, true, disp[p].cell);
          response[s].length := disp[p].length;
          response[s].skip := disp[p].skip;
          disp[p].unanswered := false;
        endif;
      end;
    end;
  endif;
end;

-- PICK

function select_desc(): Pick;
var c: Pick;
begin
  undefine c;
  c.kind := K_NONE;
  if splice_pending | splice_valid then
    c.kind := K_SPLICE;
    return c;
  endif;
  for p: Port do
    if c.kind = K_NONE & drained(p) & disp[p].valid & !disp[p].skip & !disp[p].cancelled then
      c.kind := K_CANCEL;
      c.port := p;
    endif;
  end;
  for p: Port do
    if c.kind = K_NONE & disp[p].valid & disp[p].cancelled & !fenced(slice_of(p)) & !answer_owed[p] then
      c.kind := K_UNCANCEL;
      c.port := p;
    endif;
  end;
  for p: Port do
    if c.kind = K_NONE & port_idle(p) & !fenced(slice_of(p)) & !answer_owed[p] & (usable(p) | drained(p))
       & nonempty(p) then
      c.kind := K_DISPATCH;
      c.port := p;
    endif;
  end;
  -- room for the item of the operation that ends now and for its own
  for i: Slice do
    if c.kind = K_NONE & buffer[i].count > 0 & !link_op(buffer[i].entry[0].op) & hand_count + 2 <= HDEPTH then
      c.kind := K_REQUEST;
      c.slice := i;
    endif;
  end;
  return c;
end;

function select_link(): LinkPick;
var c: LinkPick;
begin
  undefine c;
  c.kind := L_NONE;
  if hand_count > 0 then
    c.kind := L_HAND;
    return c;
  endif;
  for i: Slice do
    if c.kind = L_NONE & buffer[i].count > 0 & link_op(buffer[i].entry[0].op) then
      c.kind := L_REQUEST;
      c.slice := i;
    endif;
  end;
  return c;
end;

procedure pop_buffer(s: Slice; var r: Request);
begin
  r := buffer[s].entry[0];
  for i: 0..DEPTH-2 do
    if i + 1 < buffer[s].count then buffer[s].entry[i] := buffer[s].entry[i + 1]; endif;
  end;
  buffer[s].count := buffer[s].count - 1;
  undefine buffer[s].entry[buffer[s].count];
  undefine r.marked;
end;

procedure load_desc(c: Pick);
begin
  undefine op;
  undefine op_slice;
  undefine op_port;
  undefine temp_mask;
  undefine temp_twin;
  undefine temp_flood;
  undefine temp_copies;
  undefine temp_port;
  undefine temp_desc;
  undefine temp_epoch;
  kind := c.kind;
  step := S0;
  switch c.kind
  case K_REQUEST:
    op_slice := c.slice;
    pop_buffer(c.slice, op);
    if op.op = DONE | op.op = CUT | op.op = WHOLE then
      answer_owed[op.port] := false;
    endif;
  case K_DISPATCH, K_CANCEL, K_UNCANCEL:
    op_port := c.port;
  else
  endswitch;
end;

procedure load_link(c: LinkPick);
begin
  undefine lop;
  undefine lop_slice;
  undefine item;
  undefine link_taken;
  undefine link_cell;
  undefine link_left;
  lkind := c.kind;
  lstep := L0;
  switch c.kind
  case L_REQUEST:
    lop_slice := c.slice;
    pop_buffer(c.slice, lop);
  case L_HAND:
    item := hand[0];
    for i: 0..HDEPTH-2 do
      if i + 1 < hand_count then hand[i] := hand[i + 1]; endif;
    end;
    hand_count := hand_count - 1;
    undefine hand[hand_count];
    if item.kind = H_WALK then
      link_cell := item.head;
      link_left := item.length - 1;
    endif;
  else
  endswitch;
end;

-- RING MANAGER

procedure order_splice(f: Port);
begin
  assert !splice_pending & !splice_valid "second splice while one is pending";
  splices := splices + 1;
  pending_order := splices;
  splice_valid := true;
  splice_valid_from := f;
end;

procedure ring(e: RingEvent);
var r: Port;
begin
  switch e
  case NO_EVENT:
  case FAIL0, FAIL1:
    if e = FAIL0 then r := 0; else r := 1; endif;
    failures := failures + 1;
    up[r] := false;
    if closed then
      closed := false;
      blocked[1] := false;
    endif;
    if up[other(r)] & !blocked[other(r)] then
      order_splice(r);
    endif;
  case RECOVER0:
    up[0] := true;
  case RECOVER1:
    up[1] := true;
  case CLOSE:
    closed := true;
    blocked[1] := true;
    order_splice(1);
  endswitch;
end;

function ring_allowed(e: RingEvent): boolean;
begin
  switch e
  case NO_EVENT: return true;
  case FAIL0: return up[0] & failures < MAXFAIL & !splice_pending & !splice_valid;
  case FAIL1: return up[1] & failures < MAXFAIL & !splice_pending & !splice_valid;
  case RECOVER0: return !up[0];
  case RECOVER1: return !up[1];
  case CLOSE: return !closed & up[0] & up[1] & failures < MAXFAIL & !splice_pending & !splice_valid;
  endswitch;
  return false;
end;

-- SLICES TAKE THE RESPONSES

procedure arrive(s: Slice; m: Request);
begin
  assert buffer[s].count < DEPTH "request without a credit";
  buffer[s].entry[buffer[s].count] := m;
  buffer[s].entry[buffer[s].count].marked := window[s] > 0;
  buffer[s].count := buffer[s].count + 1;
end;

-- A port that has a credit drives its cut in the cycle after the cancel.
procedure cut(p: Port; next_owed: boolean);
var m: Request;
begin
  undefine tx[p];
  if buffer[slice_of(p)].count < DEPTH then
    undefine m;
    m.op := CUT;
    m.port := p;
    arrive(slice_of(p), m);
    if next_owed then tx[p].state := TX_ABORTED; else tx[p].state := TX_IDLE; endif;
  else
    if next_owed then tx[p].state := TX_CUT_NEXT; else tx[p].state := TX_CUT; endif;
  endif;
end;

-- The port reads its last cell and puts every beat in the line as soon as it
-- knows the cell, which saves a cycle per frame in the state space. The
-- message model keeps that read as a step of its own.
procedure last_cell(p: Port);
var f: Frame;
begin
  if !tx[p].skip & tx[p].index + 1 = tx[p].length then
    f := owner[tx[p].head];
    assert f < NRX*FRAMES "transmit from a free cell";
    assert frame[f].cells[tx[p].index] = tx[p].cell & owner[tx[p].cell] = f "transmit reads a cell of another frame";
    tx[p].state := TX_SENT;
    undefine tx[p].head;
    undefine tx[p].index;
    undefine tx[p].length;
    undefine tx[p].skip;
  endif;
end;

procedure deliver(s: Slice);
var r: Rx;
    p: Port;
    f: Frame;
begin
  for l: 0..1 do
    if response[s].cancel[l] then
      if s = 0 then p := l; else p := 2; endif;
      switch tx[p].state
      case TX_IDLE:
      case TX_SEND, TX_HELD:
        cut(p, false);
      case TX_NEXT:
        cut(p, true);
      case TX_SENT:
        tx[p].state := TX_JUDGE;
      else
        error "cancel before the last one was answered";
      endswitch;
    endif;
  end;
  if response[s].valid then
    p := response[s].port;
    assert !(response[s].op = R_DISPATCH & response[s].cancel[local_of(p)]) "dispatch answer and its cancel in one cycle";
    switch response[s].op
    case R_ALLOC:
      r := rx_of(p);
      assert rx[r].state = RX_ALLOC "alloc answer not expected";
      f := r * FRAMES + rx[r].seq;
      if response[s].ok then
        frame[f].cells[rx[r].have] := response[s].cell;
        if rx[r].have = 0 then rx[r].head := response[s].cell; else rx[r].second := response[s].cell; endif;
        rx[r].have := rx[r].have + 1;
        if rx[r].have = rx[r].length then rx[r].state := RX_READY; else rx[r].state := RX_END; endif;
      elsif rx[r].have > 0 then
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
    case R_NEXT:
      if tx[p].state = TX_ABORTED then
        undefine tx[p];
        tx[p].state := TX_IDLE;
      elsif tx[p].state = TX_CUT_NEXT then
        tx[p].state := TX_CUT;
      else
        assert tx[p].state = TX_NEXT "next answer not expected";
        tx[p].index := tx[p].index + 1;
        tx[p].cell := response[s].cell;
        tx[p].state := TX_SEND;
        last_cell(p);
      endif;
    case R_DISPATCH:
      assert tx[p].state = TX_IDLE "dispatch to a busy port";
      tx[p].state := TX_SEND;
      tx[p].head := response[s].cell;
      tx[p].cell := response[s].cell;
      tx[p].index := 0;
      tx[p].length := response[s].length;
      tx[p].skip := response[s].skip;
      tx[p].frame := owner[response[s].cell];
      if line[p].whole & !response[s].skip then
        tx[p].state := TX_HELD;
      else
        last_cell(p);
      endif;
    endswitch;
  endif;
  undefine response[s];
  response[s].valid := false;
  response[s].cancel[0] := false;
  response[s].cancel[1] := false;
end;

-- ONE CLOCK CYCLE

-- Both picks use the state before the cycle. The dispatch read data of the
-- cycle before is taken first, then the link engine runs a step and answers,
-- dispatch answers take the free response slots, and the descriptor engine
-- runs a step. Then this cycle's request enters its buffer, the ring
-- manager's outputs change, and the slices see the new responses.
procedure clock(arrival: boolean; s: Slice; m: Request; e: RingEvent);
var link_last: boolean;
    desc_last: boolean;
    fresh: boolean;
    fresh_port: Port;
    cl: LinkPick;
    cd: Pick;
begin
  link_busy := false;
  desc_busy := false;
  cl := select_link();
  cd := select_desc();
  fresh := capture;
  fresh_port := 0;
  if capture then
    fresh_port := capture_port;
  endif;
  take_read_data();
  engine_link(link_last);
  send_answers(fresh, fresh_port);
  engine_desc(desc_last);
  if link_last then
    load_link(cl);
  endif;
  if desc_last then
    load_desc(cd);
  endif;

  if arrival then
    arrive(s, m);
  endif;
  for i: Slice do
    if window[i] > 0 then window[i] := window[i] - 1; endif;
  end;

  -- port view, one cycle behind the ring manager, and splice order
  for p: Port do
    view_up[p] := up[p];
    view_blocked[p] := blocked[p];
  end;
  view_epoch := splices;
  if splice_valid then
    splice_pending := true;
    splice_from := splice_valid_from;
  endif;
  splice_valid := false;
  undefine splice_valid_from;
  ring(e);

  if !link_busy then undefine link_read; endif;
  if !desc_busy & !capture then undefine desc_read; endif;
  for i: Slice do deliver(i); end;
end;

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
  undefine link_read;
  undefine desc_read;
  link_busy := false;
  desc_busy := false;
  for p: Port do
    for q: Prio do
      undefine queue[p][q];
      queue[p][q].count := 0;
    end;
    undefine disp[p];
    disp[p].valid := false;
    disp[p].unanswered := false;
    answer_owed[p] := false;
    splice_cancel[p] := false;
    up[p] := true;
    blocked[p] := false;
    view_up[p] := true;
    view_blocked[p] := false;
    undefine tx[p];
    tx[p].state := TX_IDLE;
    undefine line[p];
    line[p].whole := false;
    undefine parked[p];
    parked[p].valid := false;
  end;
  blocked[1] := true;
  view_blocked[1] := true;
  closed := true;
  failures := 0;
  for s: Slice do
    window[s] := 0;
    undefine buffer[s];
    buffer[s].count := 0;
    undefine response[s];
    response[s].valid := false;
    response[s].cancel[0] := false;
    response[s].cancel[1] := false;
  end;
  splice_pending := false;
  undefine splice_from;
  splice_valid := false;
  undefine splice_valid_from;
  kind := K_NONE;
  step := S0;
  undefine op;
  undefine op_slice;
  undefine op_port;
  lkind := L_NONE;
  lstep := L0;
  undefine lop;
  undefine lop_slice;
  undefine item;
  undefine hand;
  hand_count := 0;
  capture := false;
  undefine capture_port;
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
  view_epoch := 0;
  pending_order := 0;
end;

-- CYCLES

ruleset e: RingEvent do
  rule "cycle without request"
    ring_allowed(e)
  ==>
  var m: Request;
  begin
    undefine m;
    clock(false, 0, m, e);
  end;
end;

ruleset r: Rx; length: Length do
  rule "rx starts a frame"
    rx[r].state = RX_IDLE & rx[r].seq < rx_frames(r) & buffer[slice_of(rx_port(r))].count < DEPTH
    & (rx[r].seq > 0 -> length = 1)
  ==>
  var m: Request;
      f: Frame;
  begin
    undefine m;
    m.op := ALLOC;
    m.port := rx_port(r);
    m.flag := false;
    rx[r].state := RX_ALLOC;
    rx[r].length := length;
    rx[r].have := 0;
    f := r * FRAMES + rx[r].seq;
    frame[f].live := true;
    frame[f].rx := rx_port(r);
    frame[f].seq := rx[r].seq;
    frame[f].length := length;
    for p: Port do frame[f].sent[p] := false; end;
    frame[f].replayed := false;
    clock(true, slice_of(rx_port(r)), m, NO_EVENT);
  end;
end;

ruleset r: Rx do
  rule "rx asks for its second cell"
    rx[r].state = RX_END & buffer[slice_of(rx_port(r))].count < DEPTH
  ==>
  var m: Request;
  begin
    undefine m;
    m.op := ALLOC;
    m.port := rx_port(r);
    m.cell := rx[r].head;
    m.flag := true;
    rx[r].state := RX_ALLOC;
    clock(true, slice_of(rx_port(r)), m, NO_EVENT);
  end;

  rule "rx drops for lack of cells"
    rx[r].state = RX_DROP & buffer[slice_of(rx_port(r))].count < DEPTH
  ==>
  var m: Request;
  begin
    undefine m;
    m.op := DISCARD;
    m.port := rx_port(r);
    m.cell := rx[r].head;
    m.cell2 := rx[r].head;
    m.length := 1;
    rx[r].seq := rx[r].seq + 1;
    undefine rx[r].head;
    undefine rx[r].second;
    undefine rx[r].have;
    undefine rx[r].length;
    rx[r].state := RX_IDLE;
    clock(true, slice_of(rx_port(r)), m, NO_EVENT);
  end;
end;

-- destination 0..NPORT-1 unicast, NPORT flood, NPORT+1 bad frame. The
-- first frame goes to priority 0 only, which keeps the run within its time.
ruleset r: Rx; target: 0..NPORT+1; prio: Prio do
  rule "rx ends a frame"
    rx[r].state = RX_READY & buffer[slice_of(rx_port(r))].count < DEPTH
    & (target = NPORT + 1 -> prio = 0)
    & (rx[r].seq = 0 -> prio = 0)
    & (target < NPORT -> target != rx_port(r))
  ==>
  var m: Request;
  begin
    undefine m;
    m.port := rx_port(r);
    m.cell := rx[r].head;
    m.length := rx[r].length;
    if target = NPORT + 1 then
      m.op := DISCARD;
      if rx[r].length = 2 then m.cell2 := rx[r].second; else m.cell2 := rx[r].head; endif;
    else
      m.op := ENQUEUE;
      if rx[r].length = 2 then m.cell2 := rx[r].second; endif;
      m.prio := prio;
      for p: Port do
        if target = NPORT then
          m.mask[p] := up[p] & !blocked[p] & p != rx_port(r);
        else
          m.mask[p] := p = target;
        endif;
      end;
    endif;
    rx[r].seq := rx[r].seq + 1;
    undefine rx[r].head;
    undefine rx[r].second;
    undefine rx[r].have;
    undefine rx[r].length;
    rx[r].state := RX_IDLE;
    clock(true, slice_of(rx_port(r)), m, NO_EVENT);
  end;
end;

procedure leave(p: Port; f: Frame);
begin
  if frame[f].live then
    assert !frame[f].sent[p] | frame[f].replayed "frame sent twice on one port";
    frame[f].sent[p] := true;
  endif;
end;

ruleset p: Port do
  rule "tx sends a cell"
    tx[p].state = TX_SEND & buffer[slice_of(p)].count < DEPTH
  ==>
  var m: Request;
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
    else
      m.op := DONE;
      m.flag := false;
      undefine tx[p];
      tx[p].state := TX_IDLE;
    endif;
    clock(true, slice_of(p), m, NO_EVENT);
  end;

  -- The MAC takes the last beat and the done goes out in one cycle.
  rule "tx frame leaves"
    (tx[p].state = TX_SENT | (tx[p].state = TX_JUDGE & !WHOLE_ANSWER)) & buffer[slice_of(p)].count < DEPTH
  ==>
  var m: Request;
  begin
    leave(p, tx[p].frame);
    undefine m;
    m.op := DONE;
    m.port := p;
    m.cell := tx[p].cell;
    m.flag := true;
    m.frame := tx[p].frame;
    undefine tx[p];
    tx[p].state := TX_IDLE;
    if !WHOLE_ANSWER then
      undefine line[p];
      line[p].whole := false;
    endif;
    clock(true, slice_of(p), m, NO_EVENT);
  end;

  rule "tx judges the frame whole"
    tx[p].state = TX_JUDGE & !WHOLE_ANSWER
  ==>
  var m: Request;
  begin
    tx[p].state := TX_SENT;
    line[p].whole := true;
    line[p].cell := tx[p].cell;
    line[p].frame := tx[p].frame;
    undefine m;
    clock(false, 0, m, NO_EVENT);
  end;

  rule "tx answers whole"
    tx[p].state = TX_JUDGE & WHOLE_ANSWER & buffer[slice_of(p)].count < DEPTH
  ==>
  var m: Request;
  begin
    undefine m;
    m.op := WHOLE;
    m.port := p;
    m.cell := tx[p].cell;
    m.frame := tx[p].frame;
    line[p].whole := true;
    line[p].cell := tx[p].cell;
    line[p].frame := tx[p].frame;
    undefine tx[p];
    tx[p].state := TX_IDLE;
    clock(true, slice_of(p), m, NO_EVENT);
  end;

  -- The MAC takes the held last beat and the left goes out in one cycle. A
  -- held dispatch starts with it.
  rule "tx sends left"
    WHOLE_ANSWER & line[p].whole & (tx[p].state = TX_IDLE | tx[p].state = TX_HELD)
    & buffer[slice_of(p)].count < DEPTH
  ==>
  var m: Request;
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
      last_cell(p);
    endif;
    clock(true, slice_of(p), m, NO_EVENT);
  end;

  rule "tx cuts the frame"
    (tx[p].state = TX_CUT | tx[p].state = TX_CUT_NEXT | tx[p].state = TX_JUDGE)
    & buffer[slice_of(p)].count < DEPTH
  ==>
  var m: Request;
  begin
    undefine m;
    m.op := CUT;
    m.port := p;
    if tx[p].state = TX_CUT_NEXT then
      tx[p].state := TX_ABORTED;
    else
      undefine tx[p];
      tx[p].state := TX_IDLE;
    endif;
    clock(true, slice_of(p), m, NO_EVENT);
  end;
end;

-- INVARIANTS

function boundary(): boolean;
begin
  return step = S0 & kind != K_SPLICE & !(kind = K_REQUEST & op.op = ENQUEUE) & lstep = L0 & !capture;
end;

function cells_owned(): boolean;
var seen: array[Cell] of boolean;
    c: Cell;
begin
  for i: Cell do seen[i] := false; end;
  if free_cells > 0 then
    c := free_head;
    for i: 1..NCELL do
      if i <= free_cells then
        if seen[c] | owner[c] != NRX*FRAMES then return false; endif;
        seen[c] := true;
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
      if frame[i].leaving then
        if refs[i] != 0 | frame[i].refs != 0 then return false; endif;
      elsif refs[i] != frame[i].refs | refs[i] = 0 then
        return false;
      endif;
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
                 & frame[ghost[a].frame].seq > frame[ghost[b].frame].seq
                 & !(ghost[b].moved > ghost[a].epoch) then
                return false;
              endif;
            endif;
          end;
        end;
      endif;
    end;
  end;
  return true;
end;

invariant "every cell free or in one frame" boundary() -> cells_owned();
invariant "every descriptor free, parked or in one queue" boundary() -> descs_owned();
invariant "order per receive port and queue" boundary() -> queues_ordered();
invariant "dispatched frame is at a queue head"
  boundary() -> forall p: Port do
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
-- back: a judge, a cut still in the port, or a done, cut or whole in the
-- request buffer.
function answer_coming(p: Port): boolean;
var s: Slice;
    o: ReqOp;
begin
  s := slice_of(p);
  if tx[p].state = TX_JUDGE | tx[p].state = TX_CUT | tx[p].state = TX_CUT_NEXT then
    return true;
  endif;
  for i: 0..DEPTH-1 do
    if i < buffer[s].count then
      o := buffer[s].entry[i].op;
      if buffer[s].entry[i].port = p & (o = DONE | o = CUT | o = WHOLE) then return true; endif;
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
    & (forall i: Slice do buffer[i].count = 0 endforall)
    & kind = K_NONE & lkind = L_NONE & hand_count = 0 & !capture & !splice_pending & !splice_valid
    & free_cells = NCELL & free_descs = NDESC;
end;

liveness "every frame leaves or is released" quiet();

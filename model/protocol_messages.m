-- sizes
const
  QUEUES: 2;
  BANKS: 2;
  SPARE_0: 2;
  SPARE_1: 1;
  CELLS: BANKS * QUEUES + SPARE_0 + SPARE_1;
  MAX_HELD: SPARE_0 + SPARE_1;
  FIFO_DEPTH: 1;
  WBUF_DEPTH: 2;
  RESP_DEPTH: 1;
  ANSWER_DEPTH: 1;
  ADMIT_RESERVE: 0;

type
  queue_t: 0..QUEUES - 1;
  bank_t: 0..BANKS - 1;
  cell_t: 0..CELLS - 1;
  held_t: 0..MAX_HELD;
  mode_t: enum { RUN, DRAIN, OUTSTANDING, QUIESCE, FLUSH };
  deq_state_t: enum { DEQ_IDLE, DEQ_READ };

  word_t: record
    next: cell_t;
    eop: boolean;
    tag: queue_t;
  end;

  posted_t: record
    cell: cell_t;
    word: word_t;
  end;

  response_t: record
    cell: cell_t;
    drop: boolean;
  end;

  answer_t: record
    empty: boolean;
    cell: cell_t;
    eop: boolean;
    tag: queue_t;
    behind: 0..RESP_DEPTH;
  end;

var
  -- queue records
  head: array [queue_t] of array [bank_t] of cell_t;
  tail: array [queue_t] of array [bank_t] of cell_t;
  enq_turn: array [queue_t] of bank_t;
  deq_turn: array [queue_t] of bank_t;
  occupancy: array [queue_t] of held_t;

  -- next-pointer banks and posted writes
  memory: array [cell_t] of word_t;
  wbuf: array [bank_t] of array [0..WBUF_DEPTH - 1] of posted_t;
  wcount: array [bank_t] of 0..WBUF_DEPTH;

  -- free-cell manager
  fifo: array [bank_t] of array [0..FIFO_DEPTH - 1] of cell_t;
  fcount: array [bank_t] of 0..FIFO_DEPTH;
  list_head: array [bank_t] of cell_t;
  lcount: array [bank_t] of 0..SPARE_0;
  refill: array [bank_t] of boolean;
  refill_cell: array [bank_t] of cell_t;

  -- dequeue pipeline
  deq_state: deq_state_t;
  deq_queue: queue_t;
  deq_bank: bank_t;
  deq_cell: cell_t;

  -- output fifos and active map
  resp: array [0..RESP_DEPTH - 1] of response_t;
  rcount: 0..RESP_DEPTH;
  answer: array [0..ANSWER_DEPTH - 1] of answer_t;
  acount: 0..ANSWER_DEPTH;
  active: array [queue_t] of boolean;

  -- control
  mode: mode_t;
  fatal: boolean;

  -- buffer block and scheduler
  at_buffer: array [cell_t] of boolean;
  requested: array [0..ANSWER_DEPTH] of queue_t;
  qcount: 0..ANSWER_DEPTH + 1;
  seen_active: array [queue_t] of boolean;

  -- reference
  order: array [queue_t] of array [0..MAX_HELD - 1] of cell_t;
  expect: array [cell_t] of word_t;
  free_order: array [bank_t] of array [0..SPARE_0 - 1] of cell_t;

-- bank 0 carries the free list; bank 1 keeps one spare cell
function bank_of(c: cell_t): bank_t;
begin
  return (c < QUEUES + SPARE_0) ? 0 : 1;
end;

function bank_base(b: bank_t): cell_t;
begin
  return (b = 0) ? 0 : QUEUES + SPARE_0;
end;

function bank_spare(b: bank_t): 0..SPARE_0;
begin
  return (b = 0) ? SPARE_0 : SPARE_1;
end;

function bank_free(b: bank_t): 0..CELLS;
begin
  return fcount[b] + lcount[b];
end;

function deq_busy(): 0..1;
begin
  return (deq_state = DEQ_IDLE) ? 0 : 1;
end;

function in_responses(c: cell_t): boolean;
begin
  for i: 0..RESP_DEPTH - 1 do
    if i < rcount & !resp[i].drop & resp[i].cell = c then
      return true;
    endif;
  endfor;
  return false;
end;

function outstanding(): 0..CELLS;
var n: 0..CELLS;
begin
  n := 0;
  for c: cell_t do
    if at_buffer[c] then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function owners_ok(): boolean;
var n: array [cell_t] of 0..3;
begin
  for c: cell_t do
    n[c] := at_buffer[c] ? 1 : 0;
  endfor;
  for q: queue_t do
    for j: bank_t do
      if n[tail[q][j]] = 3 then return false; endif;
      n[tail[q][j]] := n[tail[q][j]] + 1;
    endfor;
    for i: 0..MAX_HELD - 1 do
      if i < occupancy[q] then
        if n[order[q][i]] = 3 then return false; endif;
        n[order[q][i]] := n[order[q][i]] + 1;
      endif;
    endfor;
  endfor;
  for b: bank_t do
    for i: 0..FIFO_DEPTH - 1 do
      if i < fcount[b] then
        if n[fifo[b][i]] = 3 then return false; endif;
        n[fifo[b][i]] := n[fifo[b][i]] + 1;
      endif;
    endfor;
    for i: 0..SPARE_0 - 1 do
      if i < lcount[b] then
        if n[free_order[b][i]] = 3 then return false; endif;
        n[free_order[b][i]] := n[free_order[b][i]] + 1;
      endif;
    endfor;
  endfor;
  for i: 0..ANSWER_DEPTH - 1 do
    if i < acount & !answer[i].empty then
      if n[answer[i].cell] = 3 then return false; endif;
      n[answer[i].cell] := n[answer[i].cell] + 1;
    endif;
  endfor;
  return forall c: cell_t do n[c] = 1 endforall;
end;

-- crossbar read: newest posted write first
function bank_read(c: cell_t): word_t;
var b: bank_t;
begin
  b := bank_of(c);
  for k: 0..WBUF_DEPTH - 1 do
    if WBUF_DEPTH - 1 - k < wcount[b] & wbuf[b][WBUF_DEPTH - 1 - k].cell = c then
      return wbuf[b][WBUF_DEPTH - 1 - k].word;
    endif;
  endfor;
  assert !isundefined(memory[c].next) "bank read of a cell that holds no word";
  return memory[c];
end;

procedure post_write(c: cell_t; w: word_t);
var b: bank_t;
begin
  b := bank_of(c);
  assert wcount[b] < WBUF_DEPTH "posted write into a full buffer";
  wbuf[b][wcount[b]].cell := c;
  wbuf[b][wcount[b]].word := w;
  wcount[b] := wcount[b] + 1;
end;

-- the scheduler sees an event as it is sent; the pipeline model has the event fifo
procedure send_event(q: queue_t; nonempty: boolean);
begin
  if nonempty then
    assert !seen_active[q] "non-empty event for an active queue";
  else
    assert seen_active[q] "empty event for an inactive queue";
  endif;
  seen_active[q] := nonempty;
end;

procedure push_answer(empty: boolean; c: cell_t; w: word_t);
begin
  assert acount < ANSWER_DEPTH "answer fifo overflow";
  answer[acount].empty := empty;
  answer[acount].behind := rcount;
  if !empty then
    answer[acount].cell := c;
    answer[acount].eop := w.eop;
    answer[acount].tag := w.tag;
  endif;
  acount := acount + 1;
end;

procedure fifo_pop(b: bank_t);
begin
  for i: 0..FIFO_DEPTH - 1 do
    if i + 1 < fcount[b] then fifo[b][i] := fifo[b][i + 1]; endif;
  endfor;
  fcount[b] := fcount[b] - 1;
  undefine fifo[b][fcount[b]];
end;

procedure fifo_push(b: bank_t; c: cell_t);
begin
  assert fcount[b] < FIFO_DEPTH "bypass fifo overflow";
  fifo[b][fcount[b]] := c;
  fcount[b] := fcount[b] + 1;
end;

-- initialisation: every structure back to its first state
procedure rebuild();
var base: cell_t;
begin
  for b: bank_t do
    assert wcount[b] = 0 "rebuild with posted writes pending";
    assert !refill[b] "rebuild with a refill pop in flight";
  endfor;
  assert outstanding() = 0 "rebuild with cells outstanding at the buffer";

  undefine memory;
  undefine expect;
  undefine order;
  undefine wbuf;
  undefine fifo;
  undefine free_order;
  for b: bank_t do
    base := bank_base(b);
    for q: queue_t do
      head[q][b] := base + q;
      tail[q][b] := base + q;
    endfor;
    fcount[b] := 0;
    lcount[b] := 0;
    undefine list_head[b];
    for i: 0..SPARE_0 - 1 do
      if i < bank_spare(b) then
        if i < FIFO_DEPTH then
          fifo[b][i] := base + QUEUES + i;
          fcount[b] := fcount[b] + 1;
        else
          -- list linked in increasing order, the last next is don't-care
          if lcount[b] = 0 then list_head[b] := base + QUEUES + i; endif;
          free_order[b][lcount[b]] := base + QUEUES + i;
          memory[base + QUEUES + i].eop := false;
          memory[base + QUEUES + i].tag := 0;
          memory[base + QUEUES + i].next := (i + 1 < bank_spare(b)) ? base + QUEUES + i + 1 : base + QUEUES + i;
          expect[base + QUEUES + i] := memory[base + QUEUES + i];
          lcount[b] := lcount[b] + 1;
        endif;
      endif;
    endfor;
    wcount[b] := 0;
    refill[b] := false;
    undefine refill_cell[b];
  endfor;
  for q: queue_t do
    enq_turn[q] := q % BANKS;
    deq_turn[q] := q % BANKS;
    occupancy[q] := 0;
  endfor;
end;

startstate
begin
  for b: bank_t do
    wcount[b] := 0;
    refill[b] := false;
  endfor;
  for c: cell_t do
    at_buffer[c] := false;
  endfor;
  rebuild();
  deq_state := DEQ_IDLE;
  undefine deq_queue;
  undefine deq_bank;
  undefine deq_cell;
  undefine resp;
  undefine answer;
  rcount := 0;
  acount := 0;
  for q: queue_t do
    active[q] := false;
    seen_active[q] := false;
  endfor;
  mode := RUN;
  fatal := false;
  undefine requested;
  qcount := 0;
end;

-- enqueue pipeline
function enq_accepting(): boolean;
begin
  if mode != RUN | fatal then return false; endif;
  if rcount >= RESP_DEPTH then return false; endif;
  for b: bank_t do
    if wcount[b] >= WBUF_DEPTH then return false; endif;
    if fcount[b] < 1 & (lcount[b] > 0 | refill[b]) then return false; endif;
  endfor;
  return true;
end;

-- decision and commit in one step: the pipeline model covers what lies between
ruleset q: queue_t do
  rule "enqueue"
    enq_accepting()
  ==>
  var j: bank_t; f: 0..CELLS; admit: boolean; n: cell_t; t: cell_t; w: word_t;
  begin
    j := enq_turn[q];
    f := bank_free(j);

    -- every packet is one cell here; the pipeline model has the whole drop table
    admit := f > ADMIT_RESERVE;

    assert rcount < RESP_DEPTH "response fifo overflow";
    resp[rcount].drop := !admit;
    if admit then
      assert fcount[j] > 0 "allocation from an empty bypass fifo";
      n := fifo[j][0];
      fifo_pop(j);
      t := tail[q][j];
      w.next := n;
      w.eop := true;
      w.tag := q;
      post_write(t, w);
      expect[t] := w;
      order[q][occupancy[q]] := t;
      occupancy[q] := occupancy[q] + 1;
      tail[q][j] := n;
      enq_turn[q] := (j + 1) % BANKS;
      resp[rcount].cell := t;
      if !active[q] then
        active[q] := true;
        send_event(q, true);
      endif;
    else
      resp[rcount].cell := 0;
    endif;
    rcount := rcount + 1;
  end;
end;

-- dequeue pipeline
ruleset q: queue_t do
  rule "dequeue request and emptiness test"
    mode = RUN & !fatal & deq_state = DEQ_IDLE & acount < ANSWER_DEPTH
  ==>
  var w: word_t;
  begin
    requested[qcount] := q;
    qcount := qcount + 1;
    if occupancy[q] = 0 then
      undefine w;
      push_answer(true, 0, w);
    else
      deq_state := DEQ_READ;
      deq_queue := q;
      deq_bank := deq_turn[q];
      deq_cell := head[q][deq_bank];
    endif;
  end;
end;

rule "dequeue read, uncorrectable word"
  deq_state = DEQ_READ
==>
var w: word_t;
begin
  -- never followed: the head stays and the request is answered empty
  fatal := true;
  undefine w;
  push_answer(true, 0, w);
  deq_state := DEQ_IDLE;
  undefine deq_queue;
  undefine deq_bank;
  undefine deq_cell;
end;

rule "dequeue read and write-back"
  deq_state = DEQ_READ
==>
var q: queue_t; h: cell_t; w: word_t;
begin
  q := deq_queue;
  h := deq_cell;
  w := bank_read(h);
  if bank_of(w.next) != deq_bank then
    fatal := true;
    undefine w;
    push_answer(true, 0, w);
  else
    assert occupancy[q] > 0 & order[q][0] = h "cell out of enqueue order";
    assert w = expect[h] "descriptor changed";
    head[q][deq_bank] := w.next;
    deq_turn[q] := (deq_bank + 1) % BANKS;
    for i: 0..MAX_HELD - 2 do
      if i + 1 < occupancy[q] then order[q][i] := order[q][i + 1]; endif;
    endfor;
    occupancy[q] := occupancy[q] - 1;
    undefine order[q][occupancy[q]];
    undefine expect[h];
    undefine memory[h];
    push_answer(false, h, w);
    if occupancy[q] = 0 then
      assert active[q] "empty report for an inactive queue";
      active[q] := false;
      send_event(q, false);
    endif;
  endif;
  deq_state := DEQ_IDLE;
  undefine deq_queue;
  undefine deq_bank;
  undefine deq_cell;
end;

-- crossbar write-back; a write to a cell that is no longer live is dropped in the model
ruleset b: bank_t do
  rule "crossbar write-back"
    wcount[b] > 0
  ==>
  var c: cell_t;
  begin
    c := wbuf[b][0].cell;
    if isundefined(expect[c].next) then
      undefine memory[c];
    else
      memory[c] := wbuf[b][0].word;
    endif;
    for i: 0..WBUF_DEPTH - 2 do
      wbuf[b][i] := wbuf[b][i + 1];
    endfor;
    wcount[b] := wcount[b] - 1;
    undefine wbuf[b][wcount[b]];
  end;
end;

-- free port and free lists
function free_accepting(): boolean;
begin
  if !((mode = RUN & !fatal) | mode = DRAIN | mode = OUTSTANDING) then return false; endif;
  for b: bank_t do
    if wcount[b] >= WBUF_DEPTH then return false; endif;
    -- a pop in flight keeps one fifo entry and the list head
    if refill[b] & fcount[b] + 1 >= FIFO_DEPTH then return false; endif;
  endfor;
  return true;
end;

ruleset c: cell_t do
  rule "buffer frees a cell"
    at_buffer[c] & free_accepting()
  ==>
  var b: bank_t; w: word_t;
  begin
    at_buffer[c] := false;
    b := bank_of(c);
    if fcount[b] + (refill[b] ? 1 : 0) < FIFO_DEPTH then
      fifo_push(b, c);
    else
      assert !refill[b] "free-list push while a pop of that list is in flight";
      w.next := (lcount[b] > 0) ? list_head[b] : c;
      w.eop := false;
      w.tag := 0;
      post_write(c, w);
      expect[c] := w;
      for k: 0..SPARE_0 - 2 do
        if SPARE_0 - 1 - k <= lcount[b] then
          free_order[b][SPARE_0 - 1 - k] := free_order[b][SPARE_0 - 2 - k];
        endif;
      endfor;
      free_order[b][0] := c;
      list_head[b] := c;
      lcount[b] := lcount[b] + 1;
    endif;
  end;
end;

ruleset b: bank_t do
  rule "refill pop issued"
    !refill[b] & fcount[b] < (FIFO_DEPTH + 1) / 2 & lcount[b] > 0 & mode != QUIESCE & mode != FLUSH
  ==>
  begin
    refill[b] := true;
    refill_cell[b] := list_head[b];
  end;

  rule "refill pop returns"
    refill[b]
  ==>
  var h: cell_t; w: word_t;
  begin
    h := refill_cell[b];
    assert h = list_head[b] & h = free_order[b][0] "list head moved under a pop";
    w := bank_read(h);
    if bank_of(w.next) != b then
      fatal := true;
    else
      assert w = expect[h] "free-list word changed";
      fifo_push(b, h);
      for i: 0..SPARE_0 - 2 do
        if i + 1 < lcount[b] then free_order[b][i] := free_order[b][i + 1]; endif;
      endfor;
      lcount[b] := lcount[b] - 1;
      undefine free_order[b][lcount[b]];
      if lcount[b] > 0 then
        list_head[b] := w.next;
      else
        undefine list_head[b];
      endif;
      undefine expect[h];
      undefine memory[h];
    endif;
    refill[b] := false;
    undefine refill_cell[b];
  end;

  rule "refill pop returns uncorrectable"
    refill[b]
  ==>
  begin
    fatal := true;
      refill[b] := false;
    undefine refill_cell[b];
  end;
end;

-- buffer block and scheduler
rule "buffer takes a response"
  rcount > 0
==>
begin
  for i: 0..RESP_DEPTH - 1 do
    if i + 1 < rcount then resp[i] := resp[i + 1]; endif;
  endfor;
  rcount := rcount - 1;
  undefine resp[rcount];
  for i: 0..ANSWER_DEPTH - 1 do
    if i < acount & answer[i].behind > 0 then
      answer[i].behind := answer[i].behind - 1;
    endif;
  endfor;
end;

rule "scheduler takes an answer"
  acount > 0 & answer[0].behind = 0
==>
var q: queue_t;
begin
  assert qcount > 0 "answer without a request";
  q := requested[0];
  if !answer[0].empty then
    assert !in_responses(answer[0].cell) "cell sent east before its write address was taken";
    assert answer[0].tag = q "answer carries another queue's cell";
    at_buffer[answer[0].cell] := true;
  endif;
  for i: 0..ANSWER_DEPTH - 1 do
    if i + 1 < acount then answer[i] := answer[i + 1]; endif;
  endfor;
  acount := acount - 1;
  undefine answer[acount];
  for i: 0..ANSWER_DEPTH - 1 do
    if i + 1 < qcount then requested[i] := requested[i + 1]; endif;
  endfor;
  qcount := qcount - 1;
  undefine requested[qcount];
end;

-- initialisation command
rule "init command"
  mode = RUN
==>
begin
  mode := DRAIN;
end;

rule "init drained"
  mode = DRAIN & deq_state = DEQ_IDLE & rcount = 0 & acount = 0
  & forall b: bank_t do wcount[b] = 0 endforall
==>
begin
  mode := OUTSTANDING;
end;

rule "outstanding cells returned"
  mode = OUTSTANDING & outstanding() = 0
==>
begin
  mode := QUIESCE;
end;

rule "rebuild"
  mode = QUIESCE & forall b: bank_t do wcount[b] = 0 & !refill[b] endforall
==>
begin
  rebuild();
  mode := FLUSH;
end;

ruleset q: queue_t do
  rule "flush empty event"
    mode = FLUSH & active[q]
  ==>
  begin
    active[q] := false;
    send_event(q, false);
  end;
end;

rule "ports open"
  mode = FLUSH & forall q: queue_t do !active[q] endforall
==>
begin
  mode := RUN;
  fatal := false;
end;

-- properties
invariant "every cell has exactly one owner"
  owners_ok();

invariant "quiet scheduler view equals occupancy"
  (mode = RUN & deq_state = DEQ_IDLE)
  -> forall q: queue_t do seen_active[q] = (occupancy[q] > 0) endforall;

liveness "returns to quiet with ports open"
  mode = RUN & !fatal & deq_state = DEQ_IDLE
  & rcount = 0 & acount = 0
  & forall b: bank_t do wcount[b] = 0 & !refill[b] endforall;

-- sizes
const
  QUEUES: 2;
  MULTI_CELL_QUEUES: 0;
  BANKS: 4;
  SPARE_0: 1;
  CELLS: BANKS * QUEUES + SPARE_0 + BANKS - 1;
  MAX_HELD: SPARE_0 + BANKS - 1;
  FIFO_DEPTH: 2;
  WBUF_DEPTH: 6;
  RESP_DEPTH: 4;
  ANSWER_DEPTH: 5;
  COUNT_MOD: 4;
  QUEUE_CAP: 1;
  HOLD_CELLS: false;
  ADMIT_RESERVE: 0;
  WM_HIGH: 3;
  WM_OFFSET: 1;

type
  queue_t: 0..QUEUES - 1;
  bank_t: 0..BANKS - 1;
  cell_t: 0..CELLS - 1;
  count_t: 0..COUNT_MOD - 1;
  held_t: 0..MAX_HELD;
  packet_t: enum { PKT_IDLE, PKT_OPEN, PKT_TRUNC, PKT_REJECT };

  word_t: record
    next: cell_t;
    eop: boolean;
    tag: queue_t;
  end;

  posted_t: record
    cell: cell_t;
    word: word_t;
  end;

  enq1_t: record
    valid: boolean;
    queue: queue_t;
    eop: boolean;
  end;

  enq2_t: record
    valid: boolean;
    queue: queue_t;
    eop: boolean;
    tails: array [bank_t] of cell_t;
    turn: bank_t;
    state: packet_t;
    count: count_t;
  end;

  enq3_t: record
    valid: boolean;
    queue: queue_t;
    eop: boolean;
    admit: boolean;
    bank: bank_t;
    old_tail: cell_t;
    new_tail: cell_t;
    turn: bank_t;
    state: packet_t;
    count: count_t;
  end;

  deq1_t: record
    valid: boolean;
    queue: queue_t;
  end;

  deq2_t: record
    valid: boolean;
    queue: queue_t;
    heads: array [bank_t] of cell_t;
    turn: bank_t;
    count: count_t;
    copy: count_t;
    mark: boolean;
  end;

  -- D3 and D4
  deq3_t: record
    valid: boolean;
    queue: queue_t;
    empty: boolean;
    bank: bank_t;
    cell: cell_t;
    turn: bank_t;
    count: count_t;
    mark: boolean;
    after: held_t;
    word: word_t;
  end;

  response_t: record
    cell: cell_t;
    drop: boolean;
  end;

  answer_t: record
    empty: boolean;
    cell: cell_t;
    word: word_t;
    mark: boolean;
    queue: queue_t;
    behind: 0..RESP_DEPTH;
  end;

  event_t: record
    valid: boolean;
    queue: queue_t;
    nonempty: boolean;
  end;

var
  -- tail records, enqueued count and its copy (one table: both are written together)
  tail: array [queue_t] of array [bank_t] of cell_t;
  enq_turn: array [queue_t] of bank_t;
  packet: array [queue_t] of packet_t;
  enq_count: array [queue_t] of count_t;
  open_count: 0..QUEUES;

  -- head records, dequeued count and mark state
  head: array [queue_t] of array [bank_t] of cell_t;
  deq_turn: array [queue_t] of bank_t;
  deq_count: array [queue_t] of count_t;
  mark: array [queue_t] of boolean;

  -- pipeline registers
  e1: enq1_t;
  e2: enq2_t;
  e3: enq3_t;
  d1: deq1_t;
  d2: deq2_t;
  d3: deq3_t;
  d4: deq3_t;

  -- crossbar, one macro a bank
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
  take: array [bank_t] of boolean;
  freed: boolean;
  freed_cell: cell_t;

  -- output fifos and active map
  resp: array [0..RESP_DEPTH - 1] of response_t;
  rcount: 0..RESP_DEPTH;
  answer: array [0..ANSWER_DEPTH - 1] of answer_t;
  acount: 0..ANSWER_DEPTH;
  events: array [0..1] of event_t;
  active: array [queue_t] of boolean;

  -- buffer block and scheduler
  outstanding: array [0..MAX_HELD - 1] of cell_t;
  ocount: 0..MAX_HELD;
  seen_active: array [queue_t] of boolean;

  -- reference
  order: array [queue_t] of array [0..MAX_HELD - 1] of cell_t;
  held: array [queue_t] of held_t;
  expect: array [cell_t] of word_t;
  free_order: array [bank_t] of array [0..SPARE_0 - 1] of cell_t;
  ref_mark: array [queue_t] of boolean;

-- bank 0 has SPARE_0 spare cells and the only free list, banks 1 to 3 one spare cell each
function bank_base(b: bank_t): cell_t;
begin
  return (b = 0) ? 0 : QUEUES + SPARE_0 + (b - 1) * (QUEUES + 1);
end;

function bank_spare(b: bank_t): 0..SPARE_0;
begin
  return (b = 0) ? SPARE_0 : 1;
end;

function bank_of(c: cell_t): bank_t;
begin
  return (c < QUEUES + SPARE_0) ? 0 : (c - QUEUES - SPARE_0) / (QUEUES + 1) + 1;
end;

function bit(x: boolean): 0..1;
begin
  return x ? 1 : 0;
end;

function crossbar_read(c: cell_t): word_t;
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

procedure post(c: cell_t; w: word_t);
var b: bank_t;
begin
  b := bank_of(c);
  assert wcount[b] < WBUF_DEPTH "posted write into a full buffer";
  wbuf[b][wcount[b]].cell := c;
  wbuf[b][wcount[b]].word := w;
  wcount[b] := wcount[b] + 1;
end;

function wbuf_ok(): boolean;
var need: 0..8;
begin
  for b: bank_t do
    need := bit(e3.valid & e3.admit & e3.bank = b) + bit(e2.valid) + bit(e1.valid) + 1
            + bit(freed & bank_of(freed_cell) = b) + 1;
    if wcount[b] + need > WBUF_DEPTH then return false; endif;
  endfor;
  return true;
end;

function enq_ready(): boolean;
begin
  if rcount + bit(e1.valid) + bit(e2.valid) + bit(e3.valid) + 1 > RESP_DEPTH then return false; endif;
  if !wbuf_ok() then return false; endif;
  for b: bank_t do
    if (lcount[b] > 0 | refill[b]) & fcount[b] - bit(take[b]) < bit(e2.valid) + bit(e1.valid) + 1 then
      return false;
    endif;
  endfor;
  return true;
end;

function deq_ready(): boolean;
begin
  return acount + bit(d1.valid) + bit(d2.valid) + bit(d3.valid) + bit(d4.valid) + 1 <= ANSWER_DEPTH;
end;

function free_ready(): boolean;
begin
  return wbuf_ok();
end;

function owners_ok(): boolean;
var n: array [cell_t] of 0..3;
begin
  for c: cell_t do
    n[c] := 0;
  endfor;
  for q: queue_t do
    for j: bank_t do
      n[tail[q][j]] := n[tail[q][j]] + 1;
    endfor;
    for i: 0..MAX_HELD - 1 do
      if i < held[q] then n[order[q][i]] := n[order[q][i]] + 1; endif;
    endfor;
  endfor;
  for b: bank_t do
    -- a taken cell leaves the fifo a cycle after the decision
    for i: 0..FIFO_DEPTH - 1 do
      if i >= bit(take[b]) & i < fcount[b] then n[fifo[b][i]] := n[fifo[b][i]] + 1; endif;
    endfor;
    for i: 0..SPARE_0 - 1 do
      if i < lcount[b] then n[free_order[b][i]] := n[free_order[b][i]] + 1; endif;
    endfor;
  endfor;
  if e3.valid & e3.admit then n[e3.new_tail] := n[e3.new_tail] + 1; endif;
  if d3.valid & !d3.empty then n[d3.cell] := n[d3.cell] + 1; endif;
  if d4.valid & !d4.empty then n[d4.cell] := n[d4.cell] + 1; endif;
  for i: 0..ANSWER_DEPTH - 1 do
    if i < acount & !answer[i].empty then n[answer[i].cell] := n[answer[i].cell] + 1; endif;
  endfor;
  for i: 0..MAX_HELD - 1 do
    if i < ocount then n[outstanding[i]] := n[outstanding[i]] + 1; endif;
  endfor;
  if freed then n[freed_cell] := n[freed_cell] + 1; endif;
  return forall c: cell_t do n[c] = 1 endforall;
end;

function quiet(): boolean;
begin
  return !e1.valid & !e2.valid & !e3.valid & !d1.valid & !d2.valid & !d3.valid & !d4.valid
         & !events[0].valid;
end;

startstate
var base: cell_t;
begin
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
    take[b] := false;
  endfor;
  for q: queue_t do
    enq_turn[q] := q % BANKS;
    deq_turn[q] := q % BANKS;
    packet[q] := PKT_IDLE;
    enq_count[q] := 0;
    deq_count[q] := 0;
    mark[q] := false;
    ref_mark[q] := false;
    held[q] := 0;
    active[q] := false;
    seen_active[q] := false;
  endfor;
  open_count := 0;
  undefine e1; e1.valid := false;
  undefine e2; e2.valid := false;
  undefine e3; e3.valid := false;
  undefine d1; d1.valid := false;
  undefine d2; d2.valid := false;
  undefine d3; d3.valid := false;
  undefine d4; d4.valid := false;
  freed := false;
  undefine freed_cell;
  undefine resp;
  rcount := 0;
  undefine answer;
  acount := 0;
  undefine events;
  events[0].valid := false;
  events[1].valid := false;
  undefine outstanding;
  ocount := 0;
end;

-- requests that may still add a cell to q
function pending(q: queue_t): 0..MAX_HELD + 3;
begin
  return held[q] + bit(e1.valid & e1.queue = q) + bit(e2.valid & e2.queue = q) + bit(e3.valid & e3.admit & e3.queue = q);
end;

-- one clock cycle; the ruleset picks the requests of the cycle. enq 0 is none, else the queue is
-- (enq - 1) / 2 and end of packet (enq - 1) % 2; queues from MULTI_CELL_QUEUES up send one-cell
-- packets only. The buffer block takes every response at once and frees its oldest cell as soon
-- as free_ready allows, or with HOLD_CELLS may keep it a cycle longer. It sends no enqueue to a
-- queue that could then hold more than QUEUE_CAP cells, so the counts fit in two bits.
ruleset enq: 0..2 * QUEUES; deq: 0..QUEUES; hold: boolean do
  rule "cycle"
    (enq = 0 | (enq_ready() & pending((enq - 1) / 2) < QUEUE_CAP
                  & ((enq - 1) / 2 < MULTI_CELL_QUEUES | enq % 2 = 0)))
    & (deq = 0 | deq_ready()) & (!hold | (HOLD_CELLS & ocount > 0 & free_ready()))
  ==>
  var
    n_e1: enq1_t; n_e2: enq2_t; n_e3: enq3_t;
    n_d1: deq1_t; n_d2: deq2_t; n_d3: deq3_t; n_d4: deq3_t;
    n_take: array [bank_t] of boolean;
    n_refill: array [bank_t] of boolean;
    refill_word: array [bank_t] of word_t;
    busy: array [bank_t] of boolean;
    ev: array [0..1] of event_t;
    commit: boolean;
    q: queue_t; j: bank_t; c: cell_t; w: word_t;
    turn: bank_t; count: count_t; state: packet_t; flag: boolean;
    occ: count_t; f: 0..CELLS; others: boolean; admit: boolean; full: held_t;
    release: boolean; take_resp: boolean;
  begin
    release := ocount > 0 & free_ready() & !hold;
    take_resp := rcount > 0;
    undefine n_e1; n_e1.valid := false;
    undefine n_e2; n_e2.valid := false;
    undefine n_e3; n_e3.valid := false;
    undefine n_d1; n_d1.valid := false;
    undefine n_d2; n_d2.valid := false;
    undefine n_d3; n_d3.valid := false;
    undefine n_d4; n_d4.valid := false;
    undefine refill_word;
    undefine ev;
    ev[0].valid := false;
    ev[1].valid := false;
    for b: bank_t do
      n_take[b] := false;
      n_refill[b] := false;
      busy[b] := false;
    endfor;
    commit := e3.valid & e3.admit;

    -- scheduler takes last cycle's events
    for s: 0..1 do
      if events[s].valid then
        q := events[s].queue;
        if events[s].nonempty then
          assert !seen_active[q] "non-empty event for an active queue";
          seen_active[q] := true;
        else
          assert seen_active[q] "empty event for an inactive queue";
          seen_active[q] := false;
        endif;
      endif;
    endfor;

    -- scheduler takes a shown answer
    if acount > 0 & answer[0].behind = 0 then
      if !answer[0].empty then
        for i: 0..RESP_DEPTH - 1 do
          assert !(i < rcount & !resp[i].drop & resp[i].cell = answer[0].cell)
            "cell sent east before its write address was taken";
        endfor;
        assert answer[0].word.tag = answer[0].queue "answer carries another queue's cell";
        outstanding[ocount] := answer[0].cell;
        ocount := ocount + 1;
      endif;
      for i: 0..ANSWER_DEPTH - 1 do
        if i + 1 < acount then answer[i] := answer[i + 1]; endif;
      endfor;
      acount := acount - 1;
      undefine answer[acount];
    endif;

    -- buffer block takes a response
    if take_resp then
      for i: 0..RESP_DEPTH - 1 do
        if i + 1 < rcount then resp[i] := resp[i + 1]; endif;
      endfor;
      rcount := rcount - 1;
      undefine resp[rcount];
      for i: 0..ANSWER_DEPTH - 1 do
        if i < acount & answer[i].behind > 0 then answer[i].behind := answer[i].behind - 1; endif;
      endfor;
    endif;

    -- read data of last cycle's accesses
    if d3.valid & !d3.empty then
      w := crossbar_read(d3.cell);
    else
      undefine w;
    endif;
    for b: bank_t do
      if refill[b] then refill_word[b] := crossbar_read(refill_cell[b]); endif;
    endfor;

    -- D4 write-back and answer
    if d4.valid then
      q := d4.queue;
      assert acount < ANSWER_DEPTH "answer fifo overflow";
      answer[acount].empty := d4.empty;
      answer[acount].queue := q;
      if !d4.empty then
        c := d4.cell;
        j := d4.bank;
        assert d4.word = expect[c] "descriptor changed";
        assert bank_of(d4.word.next) = j "next pointer outside its bank";
        assert head[q][j] = c "head moved while its dequeue was in flight";
        head[q][j] := d4.word.next;
        deq_turn[q] := d4.turn;
        deq_count[q] := d4.count;
        mark[q] := d4.mark;
        undefine expect[c];
        undefine memory[c];
        answer[acount].cell := c;
        answer[acount].word := d4.word;
        answer[acount].mark := d4.mark;
        -- full occupancy counts the enqueue that commits in this very cycle
        full := d4.after + bit(commit & e3.queue = q);
        if full = 0 then
          assert active[q] "empty report for an inactive queue";
          assert !(commit & e3.queue = q) "empty and non-empty events of one queue in a cycle";
          active[q] := false;
          ev[0].valid := true;
          ev[0].queue := q;
          ev[0].nonempty := false;
        endif;
      endif;
      acount := acount + 1;
    endif;

    -- D2 emptiness test and bank read
    if d2.valid then
      q := d2.queue;
      turn := d2.turn;
      count := d2.count;
      flag := d2.mark;
      if d4.valid & d4.queue = q & !d4.empty then
        turn := d4.turn;
        count := d4.count;
        flag := d4.mark;
      endif;
      if d3.valid & d3.queue = q & !d3.empty then
        turn := d3.turn;
        count := d3.count;
        flag := d3.mark;
      endif;
      occ := (d2.copy + COUNT_MOD - count) % COUNT_MOD;
      assert occ = held[q] "emptiness test sees another occupancy than committed";
      n_d3.valid := true;
      n_d3.queue := q;
      n_d3.empty := (occ = 0);
      if occ > 0 then
        if occ >= WM_HIGH then
          flag := true;
        elsif occ + WM_OFFSET < WM_HIGH then
          flag := false;
        endif;
        if held[q] >= WM_HIGH then
          ref_mark[q] := true;
        elsif held[q] + WM_OFFSET < WM_HIGH then
          ref_mark[q] := false;
        endif;
        assert flag = ref_mark[q] "mark state differs from the reference";
        j := turn;
        c := d2.heads[j];
        assert c = order[q][0] "dequeue does not read the oldest cell";
        for i: 0..MAX_HELD - 1 do
          if i + 1 < held[q] then order[q][i] := order[q][i + 1]; endif;
        endfor;
        held[q] := held[q] - 1;
        undefine order[q][held[q]];
        busy[j] := true;
        n_d3.bank := j;
        n_d3.cell := c;
        n_d3.turn := (j + 1) % BANKS;
        n_d3.count := (count + 1) % COUNT_MOD;
        n_d3.mark := flag;
        n_d3.after := occ - 1 + bit(commit & e3.queue = q);
      endif;
    endif;

    -- D3 word through the crossbar
    if d3.valid then
      n_d4 := d3;
      if !d3.empty then
        n_d4.word := w;
        n_d4.after := d3.after + bit(commit & e3.queue = d3.queue);
      endif;
    endif;

    -- E2 turn, drop decision and allocation (forwarded from E3)
    if e2.valid then
      q := e2.queue;
      turn := e2.turn;
      state := e2.state;
      count := e2.count;
      if e3.valid & e3.queue = q then
        turn := e3.turn;
        state := e3.state;
        count := e3.count;
      endif;
      j := turn;
      -- bank_free lags alloc_take by a cycle
      f := fcount[j] + lcount[j] - bit(take[j]);
      switch state
      case PKT_IDLE:
        if e2.eop then
          admit := f > ADMIT_RESERVE & f >= open_count + 1;
        else
          others := true;
          for b: bank_t do
            if b != j & fcount[b] + lcount[b] - bit(take[b]) < open_count + 1 then others := false; endif;
          endfor;
          admit := f > ADMIT_RESERVE & f >= open_count + 2 & others;
          state := admit ? PKT_OPEN : PKT_REJECT;
          if admit then open_count := open_count + 1; endif;
        endif;
      case PKT_OPEN:
        if e2.eop then
          admit := true;
          state := PKT_IDLE;
          open_count := open_count - 1;
        else
          admit := f >= open_count + 1;
          if !admit then state := PKT_TRUNC; endif;
        endif;
      case PKT_TRUNC:
        admit := e2.eop;
        if e2.eop then
          state := PKT_IDLE;
          open_count := open_count - 1;
        endif;
      case PKT_REJECT:
        admit := false;
        if e2.eop then state := PKT_IDLE; endif;
      endswitch;
      n_e3.valid := true;
      n_e3.queue := q;
      n_e3.eop := e2.eop;
      n_e3.admit := admit;
      n_e3.state := state;
      if admit then
        assert fcount[j] > bit(take[j]) "allocation from an empty bypass fifo";
        n_e3.new_tail := fifo[j][bit(take[j])];
        n_take[j] := true;
        n_e3.bank := j;
        n_e3.old_tail := e2.tails[j];
        n_e3.turn := (j + 1) % BANKS;
        n_e3.count := (count + 1) % COUNT_MOD;
      else
        n_e3.turn := j;
        n_e3.count := count;
      endif;
    endif;

    -- macro access: dequeue read, else oldest posted write, else refill read. A write posted
    -- in this cycle reaches the buffer at its end, so it is not a candidate yet.
    for b: bank_t do
      if !busy[b] then
        if wcount[b] > 0 then
          c := wbuf[b][0].cell;
          if isundefined(expect[c].next) then
            undefine memory[c];
          else
            memory[c] := wbuf[b][0].word;
          endif;
          for i: 0..WBUF_DEPTH - 1 do
            if i + 1 < wcount[b] then wbuf[b][i] := wbuf[b][i + 1]; endif;
          endfor;
          wcount[b] := wcount[b] - 1;
          undefine wbuf[b][wcount[b]];
        elsif !refill[b] & fcount[b] < FIFO_DEPTH / 2 & lcount[b] > 0
              & !(freed & bank_of(freed_cell) = b) then
          -- no grant in a cycle that files a freed cell of the bank, so no push meets a pop
          n_refill[b] := true;
        endif;
      endif;
    endfor;

    -- E3 commit: tail record, counts, posted write, response, active map
    if e3.valid then
      q := e3.queue;
      enq_turn[q] := e3.turn;
      packet[q] := e3.state;
      enq_count[q] := e3.count;
      assert rcount < RESP_DEPTH "response fifo overflow";
      resp[rcount].drop := !e3.admit;
      if e3.admit then
        assert tail[q][e3.bank] = e3.old_tail "tail moved while its enqueue was in flight";
        tail[q][e3.bank] := e3.new_tail;
        w.next := e3.new_tail;
        w.eop := e3.eop;
        w.tag := q;
        post(e3.old_tail, w);
        expect[e3.old_tail] := w;
        order[q][held[q]] := e3.old_tail;
        held[q] := held[q] + 1;
        resp[rcount].cell := e3.old_tail;
        if !active[q] then
          active[q] := true;
          if ev[0].valid then
            ev[1].valid := true;
            ev[1].queue := q;
            ev[1].nonempty := true;
          else
            ev[0].valid := true;
            ev[0].queue := q;
            ev[0].nonempty := true;
          endif;
        endif;
      else
        resp[rcount].cell := 0;
      endif;
      rcount := rcount + 1;
    endif;

    -- answer records the responses it must wait for
    if d4.valid then
      answer[acount - 1].behind := rcount;
    endif;

    -- free-cell manager: take, refill result, freed cell
    for b: bank_t do
      if take[b] then
        assert fcount[b] > 0 "take from an empty bypass fifo";
        for i: 0..FIFO_DEPTH - 1 do
          if i + 1 < fcount[b] then fifo[b][i] := fifo[b][i + 1]; endif;
        endfor;
        fcount[b] := fcount[b] - 1;
        undefine fifo[b][fcount[b]];
      endif;
      if refill[b] then
        c := refill_cell[b];
        assert c = list_head[b] & c = free_order[b][0] "list head moved under a pop";
        assert refill_word[b] = expect[c] "free-list word changed";
        assert bank_of(refill_word[b].next) = b "free-list pointer outside its bank";
        assert fcount[b] < FIFO_DEPTH "refill into a full bypass fifo";
        fifo[b][fcount[b]] := c;
        fcount[b] := fcount[b] + 1;
        for i: 0..SPARE_0 - 1 do
          if i + 1 < lcount[b] then free_order[b][i] := free_order[b][i + 1]; endif;
        endfor;
        lcount[b] := lcount[b] - 1;
        undefine free_order[b][lcount[b]];
        if lcount[b] > 0 then
          list_head[b] := refill_word[b].next;
        else
          undefine list_head[b];
        endif;
        undefine expect[c];
        undefine memory[c];
      endif;
    endfor;
    if freed then
      c := freed_cell;
      j := bank_of(c);
      if fcount[j] < FIFO_DEPTH then
        fifo[j][fcount[j]] := c;
        fcount[j] := fcount[j] + 1;
      else
        assert !refill[j] & !n_refill[j] "free-list push while a pop is in flight";
        w.next := (lcount[j] > 0) ? list_head[j] : c;
        w.eop := false;
        w.tag := 0;
        post(c, w);
        expect[c] := w;
        for k: 0..SPARE_0 - 1 do
          if SPARE_0 - 1 - k <= lcount[j] & k + 1 < SPARE_0 then
            free_order[j][SPARE_0 - 1 - k] := free_order[j][SPARE_0 - 2 - k];
          endif;
        endfor;
        free_order[j][0] := c;
        list_head[j] := c;
        lcount[j] := lcount[j] + 1;
      endif;
    endif;
    for b: bank_t do
      refill[b] := n_refill[b];
      if n_refill[b] then refill_cell[b] := list_head[b]; else undefine refill_cell[b]; endif;
      take[b] := n_take[b];
    endfor;

    -- D1 and E1 read their records; the wrapper merges this cycle's writes
    if d1.valid then
      q := d1.queue;
      n_d2.valid := true;
      n_d2.queue := q;
      n_d2.heads := head[q];
      n_d2.turn := deq_turn[q];
      n_d2.count := deq_count[q];
      n_d2.copy := enq_count[q];
      n_d2.mark := mark[q];
    endif;
    if e1.valid then
      q := e1.queue;
      n_e2.valid := true;
      n_e2.queue := q;
      n_e2.eop := e1.eop;
      n_e2.tails := tail[q];
      n_e2.turn := enq_turn[q];
      n_e2.state := packet[q];
      n_e2.count := enq_count[q];
    endif;

    -- requests accepted in this cycle
    if enq > 0 then
      n_e1.valid := true;
      n_e1.queue := (enq - 1) / 2;
      n_e1.eop := ((enq - 1) % 2 = 1);
    endif;
    if deq > 0 then
      n_d1.valid := true;
      n_d1.queue := deq - 1;
    endif;
    if release then
      freed := true;
      freed_cell := outstanding[0];
      for i: 0..MAX_HELD - 1 do
        if i + 1 < ocount then outstanding[i] := outstanding[i + 1]; endif;
      endfor;
      ocount := ocount - 1;
      undefine outstanding[ocount];
    else
      freed := false;
      undefine freed_cell;
    endif;

    events := ev;
    e1 := n_e1;
    e2 := n_e2;
    e3 := n_e3;
    d1 := n_d1;
    d2 := n_d2;
    d3 := n_d3;
    d4 := n_d4;
  end;
end;

-- properties
invariant "every cell has exactly one owner"
  owners_ok();

invariant "every open packet can finish"
  forall b: bank_t do fcount[b] + lcount[b] - bit(take[b]) >= open_count endforall;

invariant "quiet scheduler view equals occupancy"
  quiet() -> forall q: queue_t do seen_active[q] = (held[q] > 0) endforall;

liveness "returns to quiet with every port ready"
  quiet() & enq_ready() & deq_ready() & free_ready();

module qm_tb_scoreboard (
  input  logic        clk,
  input  logic        rst_n,
  input  int          cycle,
  input  logic        enq_valid,
  input  logic        enq_ready,
  input  logic [8:0]  enq_queue,
  input  logic        enq_eop,
  input  logic [7:0]  enq_bytes,
  input  logic [8:0]  enq_tag,
  input  logic        enq_addr_valid,
  input  logic        enq_addr_ready,
  input  logic [13:0] enq_addr_cell,
  input  logic        enq_addr_drop,
  input  logic        deq_valid,
  input  logic        deq_ready,
  input  logic [8:0]  deq_queue,
  input  logic        deq_desc_valid,
  input  logic        deq_desc_ready,
  input  logic [13:0] deq_desc_cell,
  input  logic        deq_desc_eop,
  input  logic [7:0]  deq_desc_bytes,
  input  logic [8:0]  deq_desc_tag,
  input  logic        deq_desc_mark,
  input  logic        deq_desc_empty,
  input  logic [1:0]  deq_evt_valid,
  input  logic        deq_evt_ready,
  input  logic [17:0] deq_evt_queue,
  input  logic [1:0]  deq_evt_nonempty,
  input  logic        free_valid,
  input  logic        free_ready,
  input  logic [13:0] free_cell
);
  import qm_tb_pkg::*;

  // a free counts for an enqueue accepted at least this many cycles after it, and may count earlier
  localparam int FREE_LATE = 8;
  localparam int HISTORY = 8192;

  typedef struct packed {
    logic [8:0] queue;
    logic eop;
    logic [7:0] bytes;
    logic [8:0] tag;
    int accepted;
  } enq_pending_t;

  typedef struct packed {
    logic [8:0] queue;
    int accepted;
  } deq_pending_t;

  typedef struct packed {
    logic [13:0] address;
    logic eop;
    logic [7:0] bytes;
    logic [8:0] tag;
    int accepted;
    int responded;
  } entry_t;

  typedef struct packed {
    logic [8:0] queue;
    int accepted;
    int ordinal;
  } empty_check_t;

  enq_pending_t enq_pending[$];
  empty_check_t empty_checks[$];
  deq_pending_t deq_pending[$];
  entry_t queue_list[QUEUES][$];

  byte owner[CELLS];
  logic [13:0] tail_cell[QUEUES][BANKS];
  bit tail_known[QUEUES][BANKS];
  logic [1:0] enq_turn[QUEUES];
  logic [1:0] packet_state[QUEUES];
  int open_packets;
  int allocated[BANKS];
  int freed[BANKS];
  int freed_history[BANKS][HISTORY];
  int expect_drop[BANKS];
  int expect_trunc[BANKS];
  int expect_empty;
  bit view[QUEUES];
  int enqueues_unmatched[QUEUES];
  bit [1:0] mark_possible[QUEUES];
  bit truncated[QUEUES];
  int admitted_at[QUEUES][$];
  int admitted_seen[QUEUES];
  int nonempty_dequeues[QUEUES];
  int expect_empty_events[QUEUES];
  int empty_events[QUEUES];
  bit fatal_seen;

  // a setting may apply from the start of its register write, and surely applies once it settled
  localparam int OPEN_WINDOW = 32'h7FFF_FFFF;

  typedef struct packed {
    int start;
    int settled;
    int high;
    int offset;
  } setting_t;

  setting_t watermark_history[4][$];
  setting_t reserve_history[$];

  // statistics and controls
  bit check_latency;
  bit init_pending;
  bit expect_fatal;
  logic [13:0] fatal_address;
  int stat_enq_accepted;
  int stat_deq_accepted;
  int stat_admitted;
  int stat_dropped;
  int stat_truncated;
  int stat_answers;
  int stat_empty_answers;
  int stat_marked;
  int stat_events;
  int window_from;
  int window_to;
  int window_enqueued;
  int window_dequeued;
  int last_accept_cycle;
  int max_response_latency;
  int max_answer_latency;
  int trace_queue;

  initial begin
    for (int p = 0; p < 4; p++) watermark_history[p].push_back('{0, 0, DEFAULT_HIGH, DEFAULT_OFFSET});
    reserve_history.push_back('{0, 0, DEFAULT_RESERVE, 0});
    check_latency = 0;
    init_pending = 0;
    expect_fatal = 0;
    fatal_address = 0;
    stat_enq_accepted = 0;
    stat_deq_accepted = 0;
    stat_admitted = 0;
    stat_dropped = 0;
    stat_truncated = 0;
    stat_answers = 0;
    stat_empty_answers = 0;
    stat_marked = 0;
    stat_events = 0;
    window_from = 0;
    window_to = -1;
    window_enqueued = 0;
    window_dequeued = 0;
    last_accept_cycle = 0;
    max_response_latency = 0;
    max_answer_latency = 0;
    if (!$value$plusargs("trace_queue=%d", trace_queue)) trace_queue = -1;
    rebuild();
    clear_events();
  end

  // model state after initialisation
  function automatic void rebuild();
    enq_pending.delete();
    deq_pending.delete();
    empty_checks.delete();
    for (int c = 0; c < CELLS; c++) owner[c] = OWN_FREE;
    for (int q = 0; q < QUEUES; q++) begin
      queue_list[q].delete();
      for (int j = 0; j < BANKS; j++) begin
        tail_cell[q][j] = initial_cell(q, j);
        tail_known[q][j] = 1;
        owner[initial_cell(q, j)] = OWN_TAIL;
      end
      enq_turn[q] = initial_turn(q);
      packet_state[q] = PKT_IDLE;
      mark_possible[q] = 2'b01;
      enqueues_unmatched[q] = 0;
      truncated[q] = 0;
      admitted_at[q].delete();
      admitted_seen[q] = 0;
      nonempty_dequeues[q] = 0;
    end
    open_packets = 0;
    for (int b = 0; b < BANKS; b++) begin
      allocated[b] = 0;
      freed[b] = 0;
      for (int i = 0; i < HISTORY; i++) freed_history[b][i] = 0;
      expect_drop[b] = 0;
      expect_trunc[b] = 0;
    end
    expect_empty = 0;
    fatal_seen = 0;
  endfunction

  function automatic void clear_events();
    for (int q = 0; q < QUEUES; q++) begin
      view[q] = 0;
      expect_empty_events[q] = 0;
      empty_events[q] = 0;
    end
  endfunction

  // a dequeue that returned a cell empties its queue when no enqueue accepted up to d + 2 is left
  function automatic void resolve_empty_checks(input bit all);
    empty_check_t check;
    int q;
    while (empty_checks.size() > 0) begin
      check = empty_checks[0];
      if (!all && enq_pending.size() > 0 && enq_pending[0].accepted <= check.accepted + 2) break;
      q = int'(check.queue);
      while (admitted_seen[q] < admitted_at[q].size() && admitted_at[q][admitted_seen[q]] <= check.accepted + 2) admitted_seen[q]++;
      if (admitted_seen[q] - check.ordinal < 0)
        bench_error(cycle, $sformatf("model: queue %0d dequeue %0d returned more cells than were admitted", q, check.ordinal));
      if (admitted_seen[q] == check.ordinal) expect_empty_events[q]++;
      if (q == trace_queue)
        $display("trace cycle %0d: dequeue accepted cycle %0d leaves %0d cells%s", cycle, check.accepted,
                 admitted_seen[q] - check.ordinal, admitted_seen[q] == check.ordinal ? ", empty event expected" : "");
      void'(empty_checks.pop_front());
    end
  endfunction

  // settings changes, called by the test around each register write
  function automatic void watermark_change(input int port, input int high, input int offset);
    watermark_history[port].push_back('{cycle, OPEN_WINDOW, high, offset});
    if (watermark_history[port].size() > 32) void'(watermark_history[port].pop_front());
    if (trace_queue >= 0) $display("trace cycle %0d: port %0d watermark %0d offset %0d", cycle, port, high, offset);
  endfunction

  function automatic void reserve_change(input int reserve);
    reserve_history.push_back('{cycle, OPEN_WINDOW, reserve, 0});
    if (reserve_history.size() > 32) void'(reserve_history.pop_front());
  endfunction

  function automatic void settings_default();
    for (int p = 0; p < 4; p++) watermark_change(p, DEFAULT_HIGH, DEFAULT_OFFSET);
    reserve_change(DEFAULT_RESERVE);
  endfunction

  function automatic void settings_settled(input int margin);
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < watermark_history[p].size(); i++)
        if (watermark_history[p][i].settled == OPEN_WINDOW) watermark_history[p][i].settled = cycle + margin;
    foreach (reserve_history[i]) if (reserve_history[i].settled == OPEN_WINDOW) reserve_history[i].settled = cycle + margin;
    if (trace_queue >= 0) $display("trace cycle %0d: settings settled", cycle);
  endfunction

  // settings that may apply to a decision made between cycles first and last
  function automatic void candidates(input setting_t history[$], input int first, input int last, output setting_t result[$]);
    int sure;
    result.delete();
    sure = 0;
    foreach (history[i]) if (history[i].settled <= first) sure = i;
    result.push_back(history[sure]);
    foreach (history[i]) if (i > sure && history[i].start <= last) result.push_back(history[i]);
  endfunction

  function automatic void set_window(input int from, input int to);
    window_from = from;
    window_to = to;
    window_enqueued = 0;
    window_dequeued = 0;
  endfunction

  function automatic void init_observed();
    init_pending = 1;
  endfunction

  function automatic void init_complete();
    if (init_pending) init_boundary();
  endfunction

  function automatic void fatal_expected(input logic [13:0] address);
    expect_fatal = 1;
    fatal_address = address;
  endfunction

  function automatic string queue_text(input int queue);
    return $sformatf("queue %0d", queue);
  endfunction

  // an init command has run: everything before it must be finished and all cells back
  function automatic void init_boundary();
    int at_buffer;
    init_pending = 0;
    expect_fatal = 0;
    if (enq_pending.size() != 0)
      bench_error(cycle, $sformatf("init: %0d enqueues accepted before it got no response", enq_pending.size()));
    if (deq_pending.size() != 0)
      bench_error(cycle, $sformatf("init: %0d dequeues accepted before it got no answer", deq_pending.size()));
    at_buffer = 0;
    for (int c = 0; c < CELLS; c++) if (owner[c] == OWN_BUFFER) at_buffer++;
    if (at_buffer != 0)
      bench_error(cycle, $sformatf("init: ports opened while %0d cells were still outstanding at the buffer", at_buffer));
    resolve_empty_checks(1);
    for (int q = 0; q < QUEUES; q++) begin
      if (queue_list[q].size() > 0) begin
        expect_empty_events[q]++;
      end
    end
    if (trace_queue >= 0)
      $display("trace cycle %0d: init boundary, queue %0d holds %0d cells", cycle, trace_queue, queue_list[trace_queue].size());
    rebuild();
  endfunction

  // bounded free count against a limit, 2 when surely reached, 0 when surely not, 1 when either
  function automatic int at_least(input int low, input int high, input int limit);
    if (low >= limit) return 2;
    if (high < limit) return 0;
    return 1;
  endfunction

  function automatic int both(input int a, input int b);
    if (a == 0 || b == 0) return 0;
    if (a == 2 && b == 2) return 2;
    return 1;
  endfunction

  function automatic int freed_at(input int bank, input int when);
    return freed_history[bank][((when % HISTORY) + HISTORY) % HISTORY];
  endfunction

  function automatic void enqueue_response(input enq_pending_t request, input logic [13:0] address, input logic drop);
    int q;
    int b;
    int low[BANKS];
    int high[BANKS];
    int reserve_low;
    int reserve_high;
    int rule;
    setting_t reserves[$];

    logic [1:0] state;
    entry_t entry;
    string where;
    q = int'(request.queue);
    b = int'(enq_turn[q]);
    state = packet_state[q];
    where = $sformatf("enqueue of queue %0d (accepted cycle %0d, eop %0d, turn bank %0d)", q, request.accepted, request.eop, b);

    if (cycle - request.accepted > HISTORY - 16)
      bench_error(cycle, $sformatf("%s: response later than the bench keeps free history", where));

    // free-count bounds at the decision in E2
    for (int k = 0; k < BANKS; k++) begin
      high[k] = BANK_FREE_CELLS - allocated[k] + freed_at(k, request.accepted + 2);
      low[k] = BANK_FREE_CELLS - allocated[k] + freed_at(k, request.accepted - FREE_LATE);
    end
    candidates(reserve_history, request.accepted, request.accepted + 2, reserves);
    reserve_low = reserves[0].high;
    reserve_high = reserves[0].high;
    foreach (reserves[i]) begin
      if (reserves[i].high < reserve_low) reserve_low = reserves[i].high;
      if (reserves[i].high > reserve_high) reserve_high = reserves[i].high;
    end

    // admission rule of the packet state
    case (state)
      PKT_IDLE: begin
        rule = 2;
        if (low[b] >= reserve_high + 1) rule = 2;
        else if (high[b] < reserve_low + 1) rule = 0;
        else rule = 1;
        rule = both(rule, at_least(low[b], high[b], open_packets + (request.eop ? 1 : 2)));
        if (!request.eop) begin
          for (int k = 0; k < BANKS; k++)
            if (k != b) rule = both(rule, at_least(low[k], high[k], open_packets + 1));
        end
      end
      PKT_OPEN: rule = request.eop ? 2 : at_least(low[b], high[b], open_packets + 1);
      PKT_TRUNC: rule = request.eop ? 2 : 0;
      default: rule = 0;
    endcase

    if (!drop && rule == 0)
      bench_error(cycle, $sformatf("%s: admitted against the drop rule (state %b, bank free %0d..%0d, open packets %0d, reserve %0d)",
                                   where, state, low[b], high[b], open_packets, reserve_low));
    if (drop && rule == 2)
      bench_error(cycle, $sformatf("%s: dropped against the drop rule (state %b, bank free %0d..%0d, open packets %0d, reserve %0d)",
                                   where, state, low[b], high[b], open_packets, reserve_high));

    if (q == trace_queue)
      $display("trace cycle %0d: %s: cell 0x%04h drop %0d", cycle, where, address, drop);
    if (drop) begin
      stat_dropped++;
      expect_drop[b]++;
      if (address != 0)
        bench_error(cycle, $sformatf("%s: dropped response carries cell 0x%04h, expected 0", where, address));
      case (state)
        PKT_IDLE: begin
          if (!request.eop) packet_state[q] = PKT_REJECT;
        end
        PKT_OPEN: begin
          if (!request.eop) begin
            packet_state[q] = PKT_TRUNC;
            truncated[q] = 1;
            expect_trunc[b]++;
            stat_truncated++;
          end
        end
        PKT_TRUNC: ;
        PKT_REJECT: begin
          if (request.eop) packet_state[q] = PKT_IDLE;
        end
      endcase
      return;
    end

    // an admitted cell takes the old tail of sub-list b as its write address
    stat_admitted++;
    if (int'(address[13:12]) != b)
      bench_error(cycle, $sformatf("%s: write address 0x%04h is in bank %0d, the enqueue turn is bank %0d", where, address, address[13:12], b));
    if (tail_known[q][b]) begin
      if (address != tail_cell[q][b])
        bench_error(cycle, $sformatf("%s: write address 0x%04h, expected the tail cell 0x%04h", where, address, tail_cell[q][b]));
    end else if (owner[address] != OWN_FREE) begin
      bench_error(cycle, $sformatf("%s: write address 0x%04h is not a free cell (owner %0d)", where, address, owner[address]));
    end
    owner[address] = OWN_QUEUED;
    tail_known[q][b] = 0;
    allocated[b]++;
    admitted_at[q].push_back(request.accepted);
    enq_turn[q] = enq_turn[q] + 1;
    entry.address = address;
    entry.eop = request.eop;
    entry.bytes = request.bytes;
    entry.tag = request.tag;
    entry.accepted = request.accepted;
    entry.responded = cycle;
    queue_list[q].push_back(entry);
    if (cycle >= window_from && request.accepted >= window_from && request.accepted <= window_to) window_enqueued++;

    case (state)
      PKT_IDLE: begin
        if (!request.eop) begin
          packet_state[q] = PKT_OPEN;
          open_packets++;
        end
      end
      PKT_OPEN, PKT_TRUNC: begin
        if (request.eop) begin
          packet_state[q] = PKT_IDLE;
          open_packets--;
        end
      end
      default: ;
    endcase
  endfunction

  function automatic bit mark_rule(input bit old_state, input int occupancy, input int high, input int offset);
    int low;
    low = high - offset;
    if (low < 0) low = 0;
    if (occupancy >= high) return 1;
    if (occupancy < low) return 0;
    return old_state;
  endfunction

  function automatic void dequeue_answer(input deq_pending_t request);
    int q;
    int occupancy;
    int port;
    int eligible;
    bit [1:0] allowed;
    setting_t marks[$];
    entry_t head;
    empty_check_t check;
    string where;
    q = int'(request.queue);
    port = q / 128;
    where = $sformatf("dequeue of queue %0d (accepted cycle %0d)", q, request.accepted);

    // cells enqueued at least two cycles before the dequeue count for it
    eligible = queue_list[q].size();
    for (int i = queue_list[q].size() - 1; i >= 0; i--) begin
      if (queue_list[q][i].accepted > request.accepted - 2) eligible--;
      else break;
    end
    occupancy = eligible;

    // the dequeue that meets an uncorrectable word, and every later one, is answered empty
    if (q == trace_queue)
      $display("trace cycle %0d: %s: %0d cells seen, answer cell 0x%04h empty %0d mark %0d", cycle, where, eligible,
               deq_desc_cell, deq_desc_empty, deq_desc_mark);
    if (expect_fatal && eligible > 0 && queue_list[q][0].address == fatal_address) fatal_seen = 1;
    if (fatal_seen) begin
      if (!deq_desc_empty)
        bench_error(cycle, $sformatf("%s: answered cell 0x%04h at or after the uncorrectable word at 0x%04h, expected empty",
                                     where, deq_desc_cell, fatal_address));
      return;
    end

    if (eligible == 0) begin
      if (!deq_desc_empty) begin
        foreach (enq_pending[i]) begin
          if (int'(enq_pending[i].queue) == q && enq_pending[i].accepted <= request.accepted - 2) begin
            bench_error(cycle, $sformatf("%s: answered with cell 0x%04h before the write address of its enqueue (accepted cycle %0d) was taken",
                                         where, deq_desc_cell, enq_pending[i].accepted));
            return;
          end
        end
        if (queue_list[q].size() > 0)
          bench_error(cycle, $sformatf("%s: answered with cell 0x%04h, expected empty (the queue's first cell was enqueued in cycle %0d, too late for this dequeue)",
                                       where, deq_desc_cell, queue_list[q][0].accepted));
        else
          bench_error(cycle, $sformatf("%s: answered with cell 0x%04h, expected empty", where, deq_desc_cell));
        return;
      end
      if (deq_desc_cell != 0 || deq_desc_eop != 0 || deq_desc_bytes != 0 || deq_desc_tag != 0 || deq_desc_mark != 0)
        bench_error(cycle, $sformatf("%s: empty answer with nonzero fields (cell 0x%04h eop %0d bytes %0d tag %0d mark %0d)",
                                     where, deq_desc_cell, deq_desc_eop, deq_desc_bytes, deq_desc_tag, deq_desc_mark));
      expect_empty++;
      stat_empty_answers++;
      return;
    end

    head = queue_list[q][0];
    if (deq_desc_empty) begin
      bench_error(cycle, $sformatf("%s: answered empty, expected cell 0x%04h (enqueued cycle %0d, %0d cells queued)",
                                   where, head.address, head.accepted, eligible));
      return;
    end
    if (deq_desc_cell != head.address || deq_desc_eop != head.eop || deq_desc_bytes != head.bytes || deq_desc_tag != head.tag) begin
      bench_error(cycle, $sformatf("%s: answered cell 0x%04h eop %0d bytes %0d tag %0d, expected cell 0x%04h eop %0d bytes %0d tag %0d",
                                   where, deq_desc_cell, deq_desc_eop, deq_desc_bytes, deq_desc_tag,
                                   head.address, head.eop, head.bytes, head.tag));
      if (deq_desc_cell != head.address) return;
    end
    if (head.responded >= cycle)
      bench_error(cycle, $sformatf("%s: cell 0x%04h sent before its write address was taken (cycle %0d)", where, head.address, head.responded));
    if (owner[head.address] != OWN_QUEUED)
      bench_error(cycle, $sformatf("%s: cell 0x%04h not queued (owner %0d)", where, head.address, owner[head.address]));
    owner[head.address] = OWN_BUFFER;
    void'(queue_list[q].pop_front());
    nonempty_dequeues[q]++;
    check.queue = request.queue;
    check.accepted = request.accepted;
    check.ordinal = nonempty_dequeues[q];
    empty_checks.push_back(check);

    // marking against the settings that may apply
    candidates(watermark_history[port], request.accepted, request.accepted + 4, marks);
    allowed = 0;
    for (int old = 0; old < 2; old++)
      if (mark_possible[q][old])
        foreach (marks[i]) allowed[mark_rule(old[0], occupancy, marks[i].high, marks[i].offset)] = 1;
    if (!allowed[deq_desc_mark])
      bench_error(cycle, $sformatf("%s: mark %0d, expected %0d (occupancy %0d, high %0d, offset %0d, state before %b)",
                                   where, deq_desc_mark, !deq_desc_mark, occupancy, marks[0].high, marks[0].offset, mark_possible[q]));
    mark_possible[q] = deq_desc_mark ? 2'b10 : 2'b01;
    if (deq_desc_mark) stat_marked++;
    if (cycle >= window_from && request.accepted >= window_from && request.accepted <= window_to) window_dequeued++;
  endfunction

  function automatic void event_seen(input int queue, input bit nonempty);
    stat_events++;
    if (queue == trace_queue) $display("trace cycle %0d: event queue %0d %s", cycle, queue, nonempty ? "non-empty" : "empty");
    if (nonempty) begin
      if (view[queue])
        bench_error(cycle, $sformatf("non-empty event for queue %0d, which the scheduler already holds active", queue));
      if (enqueues_unmatched[queue] == 0)
        bench_error(cycle, $sformatf("non-empty event for queue %0d, more non-empty events than accepted enqueues", queue));
      else
        enqueues_unmatched[queue]--;
    end else begin
      if (!view[queue])
        bench_error(cycle, $sformatf("empty event for queue %0d, which the scheduler holds empty", queue));
      empty_events[queue]++;
    end
    view[queue] = nonempty;
  endfunction

  // everything answered and the scheduler view equal to the true occupancy
  function automatic void check_quiescent(input string label);
    int mismatches;
    if (enq_pending.size() != 0)
      bench_error(cycle, $sformatf("%s: %0d enqueues without response", label, enq_pending.size()));
    if (deq_pending.size() != 0)
      bench_error(cycle, $sformatf("%s: %0d dequeues without answer", label, deq_pending.size()));
    resolve_empty_checks(1);
    mismatches = 0;
    for (int q = 0; q < QUEUES; q++) begin
      if (empty_events[q] != expect_empty_events[q]) begin
        mismatches++;
        if (mismatches <= 5)
          bench_error(cycle, $sformatf("%s: queue %0d sent %0d empty events, expected %0d", label, q, empty_events[q], expect_empty_events[q]));
      end
    end
    if (mismatches > 5) bench_error(cycle, $sformatf("%s: %0d queues sent a wrong number of empty events", label, mismatches));
    mismatches = 0;
    for (int q = 0; q < QUEUES; q++) begin
      if (view[q] != (queue_list[q].size() > 0)) begin
        mismatches++;
        if (mismatches <= 5)
          bench_error(cycle, $sformatf("%s: queue %0d holds %0d cells, scheduler view says %s",
                                       label, q, queue_list[q].size(), view[q] ? "active" : "empty"));
      end
    end
    if (mismatches > 5) bench_error(cycle, $sformatf("%s: %0d queues differ from the scheduler view", label, mismatches));
  endfunction

  function automatic int occupancy(input int queue);
    return queue_list[queue].size();
  endfunction

  function automatic int free_count(input int bank);
    return BANK_FREE_CELLS - allocated[bank] + freed[bank];
  endfunction

  function automatic int head_address(input int queue);
    if (queue_list[queue].size() == 0) return -1;
    return int'(queue_list[queue][0].address);
  endfunction

  function automatic int turn(input int queue);
    return int'(enq_turn[queue]);
  endfunction

  function automatic int tail_address(input int queue, input int bank);
    if (!tail_known[queue][bank]) return -1;
    return int'(tail_cell[queue][bank]);
  endfunction

  function automatic bit outstanding_clear();
    return enq_pending.size() == 0 && deq_pending.size() == 0;
  endfunction

  function automatic int queued_total();
    int total;
    total = 0;
    for (int q = 0; q < QUEUES; q++) total += queue_list[q].size();
    return total;
  endfunction

  always @(posedge clk) begin
    enq_pending_t enq_request;
    deq_pending_t deq_request;
    int latency;

    if (!rst_n) begin
      if (enq_valid && enq_ready) bench_error(cycle, "enq_ accepted a request while rst_n is asserted");
      if (deq_valid && deq_ready) bench_error(cycle, "deq_ accepted a request while rst_n is asserted");
      if (free_valid && free_ready) bench_error(cycle, "free_ accepted a cell while rst_n is asserted");
      if (enq_ready === 1'b1 || deq_ready === 1'b1 || free_ready === 1'b1)
        bench_error(cycle, $sformatf("port ready while rst_n is asserted (enq %b deq %b free %b)", enq_ready, deq_ready, free_ready));
      rebuild();
      clear_events();
      init_pending = 0;
      expect_fatal = 0;
    end else begin

      // cells back from the buffer
      if (free_valid && free_ready) begin
        if (owner[free_cell] != OWN_BUFFER)
          bench_error(cycle, $sformatf("free of cell 0x%04h, which is not at the buffer (owner %0d)", free_cell, owner[free_cell]));
        owner[free_cell] = OWN_FREE;
        freed[free_cell[13:12]]++;
      end
      for (int b = 0; b < BANKS; b++) freed_history[b][cycle % HISTORY] = freed[b];

      // ports reopened after an init command
      if (init_pending && ((enq_valid && enq_ready) || (deq_valid && deq_ready))) init_boundary();

      // enqueue requests and responses
      if (enq_valid && enq_ready) begin
        enq_request.queue = enq_queue;
        enq_request.eop = enq_eop;
        enq_request.bytes = enq_bytes;
        enq_request.tag = enq_tag;
        enq_request.accepted = cycle;
        enq_pending.push_back(enq_request);
        enqueues_unmatched[enq_queue]++;
        stat_enq_accepted++;
        last_accept_cycle = cycle;
      end
      if (enq_addr_valid && enq_addr_ready) begin
        if (enq_pending.size() == 0) begin
          bench_error(cycle, $sformatf("write address 0x%04h drop %0d with no enqueue outstanding", enq_addr_cell, enq_addr_drop));
        end else begin
          enq_request = enq_pending.pop_front();
          latency = cycle - enq_request.accepted;
          if (latency > max_response_latency) max_response_latency = latency;
          if (check_latency && latency > 4)
            bench_error(cycle, $sformatf("enqueue of queue %0d accepted cycle %0d: response after %0d cycles, limit 4",
                                         enq_request.queue, enq_request.accepted, latency));
          enqueue_response(enq_request, enq_addr_cell, enq_addr_drop);
        end
      end

      // dequeue requests and answers
      if (deq_valid && deq_ready) begin
        deq_request.queue = deq_queue;
        deq_request.accepted = cycle;
        deq_pending.push_back(deq_request);
        stat_deq_accepted++;
        last_accept_cycle = cycle;
      end
      if (deq_desc_valid && deq_desc_ready) begin
        stat_answers++;
        if (deq_pending.size() == 0) begin
          bench_error(cycle, $sformatf("answer (cell 0x%04h empty %0d) with no dequeue outstanding", deq_desc_cell, deq_desc_empty));
        end else begin
          deq_request = deq_pending.pop_front();
          latency = cycle - deq_request.accepted;
          if (latency > max_answer_latency) max_answer_latency = latency;
          if (check_latency && latency > 7)
            bench_error(cycle, $sformatf("dequeue of queue %0d accepted cycle %0d: answer after %0d cycles, limit 7",
                                         deq_request.queue, deq_request.accepted, latency));
          dequeue_answer(deq_request);
        end
      end
      resolve_empty_checks(0);

      // events, slot 0 first
      if (deq_evt_ready && deq_evt_valid != 0) begin
        if (deq_evt_valid == 2'b10) bench_error(cycle, "event slot 1 valid without slot 0");
        if (deq_evt_valid[0]) event_seen(int'(deq_evt_queue[8:0]), deq_evt_nonempty[0]);
        if (deq_evt_valid[1]) event_seen(int'(deq_evt_queue[17:9]), deq_evt_nonempty[1]);
      end

      // outputs known once out of reset
      if ($isunknown({enq_ready, deq_ready, free_ready, enq_addr_valid, deq_desc_valid, deq_evt_valid}))
        bench_error(cycle, "unknown value on a valid or ready output");
      if (enq_addr_valid === 1'b1 && $isunknown({enq_addr_cell, enq_addr_drop}))
        bench_error(cycle, "unknown value in a valid write address response");
      if (deq_desc_valid === 1'b1 && $isunknown({deq_desc_cell, deq_desc_eop, deq_desc_bytes, deq_desc_tag, deq_desc_mark, deq_desc_empty}))
        bench_error(cycle, "unknown value in a valid answer");
      if (deq_evt_valid[0] === 1'b1 && $isunknown({deq_evt_queue[8:0], deq_evt_nonempty[0]}))
        bench_error(cycle, "unknown value in a valid event slot 0");
      if (deq_evt_valid[1] === 1'b1 && $isunknown({deq_evt_queue[17:9], deq_evt_nonempty[1]}))
        bench_error(cycle, "unknown value in a valid event slot 1");
    end
  end

endmodule

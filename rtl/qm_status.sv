module qm_status (
  input  logic        clk,
  input  logic        srst_n,

  input  logic        enq_commit_valid,
  input  logic [8:0]  enq_commit_queue,
  input  logic        deq_done_valid,
  input  logic [8:0]  deq_done_queue,
  input  logic        deq_done_empty,

  output logic [1:0]  deq_evt_valid,
  input  logic        deq_evt_ready,
  output logic [17:0] deq_evt_queue,
  output logic [1:0]  deq_evt_nonempty,

  output logic [511:0] active_map,

  output logic        evt_room_enq,
  output logic        evt_room_deq,

  input  logic        flush_start,
  output logic        flush_done,
  output logic        status_idle
);

  localparam int EVENT_DEPTH = 16;
  localparam int EVENT_COUNT_W = $clog2(EVENT_DEPTH + 1);

  // the ready flops follow this flag a cycle later and the request they admit pushes its event at most
  // six cycles after that, so nine pushes can still come after the room is read
  localparam int RESERVE = 9;

  logic        enq_valid_q;
  logic [8:0]  enq_queue_q;
  logic        deq_empty_q;
  logic [8:0]  deq_queue_q;

  logic [511:0] active_q;
  logic [8:0]  address_a;
  logic [8:0]  address_b;
  logic        active_a;
  logic        active_b;
  logic        set_a;
  logic        clear_a;
  logic        clear_b;

  logic        flush_busy_q;
  logic [7:0]  flush_index_q;
  logic        flush_step;
  logic        flush_done_q;

  logic        enq_event;
  logic        deq_event;
  logic        same_queue;
  logic        event_push;
  logic [20:0] event_data;
  logic        event_valid;
  logic [20:0] event_head;
  logic [EVENT_COUNT_W-1:0] event_count;
  logic [EVENT_COUNT_W-1:0] event_room;
  logic        room_q;
  logic        idle_q;
  logic [20:0] unused_event_next;

  // input registers
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      enq_valid_q <= 1'b0;
      deq_empty_q <= 1'b0;
    end else begin
      enq_valid_q <= enq_commit_valid;
      deq_empty_q <= deq_done_valid & deq_done_empty;
    end
  end

  always_ff @(posedge clk) begin
    enq_queue_q <= enq_commit_queue;
    deq_queue_q <= deq_done_queue;
  end

  // active map lookups, shared by the flush walk
  assign address_a = flush_busy_q ? {flush_index_q, 1'b0} : enq_queue_q;
  assign address_b = flush_busy_q ? {flush_index_q, 1'b1} : deq_queue_q;
  assign active_a = active_q[address_a];
  assign active_b = active_q[address_b];

  // an enqueue that commits in the cycle in which a dequeue of its queue reports empty keeps the queue
  // non-empty, so that report is dropped and the enqueue finds the queue active
  assign same_queue = enq_valid_q & (enq_queue_q == deq_queue_q);
  assign enq_event = enq_valid_q & !active_a;
  assign deq_event = deq_empty_q & active_b & !same_queue;

  assign flush_step = flush_busy_q & (event_room != '0);

  assign set_a = !flush_busy_q & enq_event;
  assign clear_a = flush_step & active_a;
  assign clear_b = flush_busy_q ? (flush_step & active_b) : deq_event;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      active_q <= '0;
    end else begin
      for (int i = 0; i < 512; i++) begin
        if (set_a && (address_a == 9'(i))) begin
          active_q[i] <= 1'b1;
        end else if ((clear_a && (address_a == 9'(i))) || (clear_b && (address_b == 9'(i)))) begin
          active_q[i] <= 1'b0;
        end
      end
    end
  end

  assign active_map = active_q;

  // event pairs, the dequeue's first
  always_comb begin
    event_push = 1'b0;
    event_data = '0;
    if (flush_busy_q) begin
      event_push = flush_step & (active_a | active_b);
      event_data[8:0] = active_a ? address_a : address_b;
      event_data[9] = 1'b0;
      event_data[18:10] = address_b;
      event_data[19] = 1'b0;
      event_data[20] = active_a & active_b;
    end else if (deq_event) begin
      event_push = 1'b1;
      event_data[8:0] = deq_queue_q;
      event_data[9] = 1'b0;
      event_data[18:10] = enq_queue_q;
      event_data[19] = 1'b1;
      event_data[20] = enq_event;
    end else begin
      event_push = enq_event;
      event_data[8:0] = enq_queue_q;
      event_data[9] = 1'b1;
    end
  end

  qm_fifo #(
    .WIDTH    (21),
    .DEPTH    (EVENT_DEPTH),
    .HEAD_REG (1'b1)
  ) u_event_fifo (
    .clk        (clk),
    .srst_n     (srst_n),
    .push       (event_push),
    .push_data  (event_data),
    .pop        (event_valid & deq_evt_ready),
    .head_valid (event_valid),
    .head_data  (event_head),
    .next_data  (unused_event_next),
    .count      (event_count),
    .room       (event_room)
  );

  assign deq_evt_valid = {event_valid & event_head[20], event_valid};
  assign deq_evt_queue = {event_head[18:10], event_head[8:0]};
  assign deq_evt_nonempty = {event_head[19], event_head[9]};

  // flush walk, two queues a cycle
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      flush_busy_q <= 1'b0;
      flush_index_q <= '0;
      flush_done_q <= 1'b0;
    end else begin
      flush_done_q <= flush_step & (flush_index_q == 8'hFF);
      if (flush_start) begin
        flush_busy_q <= 1'b1;
        flush_index_q <= '0;
      end else if (flush_step) begin
        flush_busy_q <= flush_index_q != 8'hFF;
        flush_index_q <= flush_index_q + 8'd1;
      end
    end
  end

  assign flush_done = flush_done_q;

  // room for every request the pipelines can still accept
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      room_q <= 1'b0;
      idle_q <= 1'b0;
    end else begin
      room_q <= event_room >= EVENT_COUNT_W'(RESERVE);
      idle_q <= !enq_commit_valid & !deq_done_valid & !enq_valid_q & !deq_empty_q & !flush_busy_q & (event_count == '0);
    end
  end

  assign evt_room_enq = room_q;
  assign evt_room_deq = room_q;
  assign status_idle = idle_q;

  // the pipelines are closed and drained while the map is flushed
  always_ff @(posedge clk) begin
    if (srst_n && flush_busy_q) begin
      assert (!enq_valid_q && !deq_empty_q);
    end
  end

endmodule

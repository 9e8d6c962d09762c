module qm_tb_scheduler (
  input  logic        clk,
  input  logic        rst_n,
  input  int          cycle,
  output logic        deq_valid,
  input  logic        deq_ready,
  output logic [8:0]  deq_queue,
  input  logic        deq_desc_valid,
  output logic        deq_desc_ready,
  input  logic        deq_desc_empty,
  input  logic [1:0]  deq_evt_valid,
  output logic        deq_evt_ready,
  input  logic [17:0] deq_evt_queue,
  input  logic [1:0]  deq_evt_nonempty
);
  import qm_tb_pkg::*;

  localparam int MODE_IDLE = 0;
  localparam int MODE_RANDOM = 1;
  localparam int MODE_ROUND = 2;
  localparam int MODE_SINGLE = 3;

  deq_request_t pending[$];
  int mode;
  int rate;
  int empty_rate;
  int queue_base;
  int queue_count;
  int queue_stride;
  int single_queue;
  int round_next;
  int desc_ready_rate;
  int evt_ready_rate;
  int unsigned rng;
  int accepted;
  int answers;
  int answers_empty;
  logic reset_seen;

  // scheduler view, from events
  bit view[QUEUES];
  int active_list[QUEUES];
  int active_position[QUEUES];
  int active_count;

  initial begin
    deq_valid = 0;
    deq_queue = 0;
    deq_desc_ready = 1;
    deq_evt_ready = 1;
    mode = MODE_IDLE;
    rate = 256;
    empty_rate = 0;
    queue_base = 0;
    queue_count = QUEUES;
    queue_stride = 1;
    single_queue = 0;
    round_next = 0;
    desc_ready_rate = 256;
    evt_ready_rate = 256;
    rng = 32'h8765_4321;
    accepted = 0;
    answers = 0;
    answers_empty = 0;
    reset_seen = 0;
    clear_view();
  end

  function automatic int unsigned random32();
    rng = next_random(rng);
    return rng;
  endfunction

  function automatic void seed(input int unsigned value);
    rng = value | 1;
  endfunction

  function automatic void clear_view();
    for (int q = 0; q < QUEUES; q++) begin
      view[q] = 0;
      active_position[q] = -1;
    end
    active_count = 0;
  endfunction

  function automatic void set_active(input int queue, input bit active);
    int last;
    if (active && !view[queue]) begin
      active_list[active_count] = queue;
      active_position[queue] = active_count;
      active_count++;
    end else if (!active && view[queue]) begin
      last = active_list[active_count - 1];
      active_list[active_position[queue]] = last;
      active_position[last] = active_position[queue];
      active_position[queue] = -1;
      active_count--;
    end
    view[queue] = active;
  endfunction

  function automatic void push(input int queue, input int not_before = 0);
    deq_request_t request;
    request.queue = queue[8:0];
    request.not_before = not_before;
    pending.push_back(request);
  endfunction

  function automatic void set_random(input int new_rate, input int new_empty_rate, input int base, input int count);
    mode = MODE_RANDOM;
    rate = new_rate;
    empty_rate = new_empty_rate;
    queue_base = base;
    queue_count = count;
    queue_stride = 1;
  endfunction

  function automatic void set_stride(input int stride);
    queue_stride = stride;
  endfunction

  function automatic void set_round(input int new_rate, input int base, input int count);
    mode = MODE_ROUND;
    rate = new_rate;
    queue_base = base;
    queue_count = count;
    queue_stride = 1;
    round_next = 0;
  endfunction

  function automatic void set_single(input int new_rate, input int queue);
    mode = MODE_SINGLE;
    rate = new_rate;
    single_queue = queue;
  endfunction

  function automatic void set_backpressure(input int desc_rate, input int evt_rate);
    desc_ready_rate = desc_rate;
    evt_ready_rate = evt_rate;
  endfunction

  function automatic void stop();
    mode = MODE_IDLE;
  endfunction

  function automatic bit idle();
    return pending.size() == 0;
  endfunction

  function automatic bit in_range(input int queue);
    if (queue < queue_base) return 0;
    return (queue - queue_base) % queue_stride == 0 && (queue - queue_base) / queue_stride < queue_count;
  endfunction

  // next queue to dequeue, or -1
  function automatic int choose();
    int queue;
    int start;
    if (mode == MODE_SINGLE) return single_queue;
    if (mode == MODE_RANDOM) begin
      if (int'(random32() % 256) < empty_rate) return queue_base + queue_stride * int'(random32() % queue_count);
      if (active_count == 0) return -1;
      for (int tries = 0; tries < 8; tries++) begin
        queue = active_list[int'(random32() % active_count)];
        if (in_range(queue)) return queue;
      end
      return -1;
    end
    if (mode == MODE_ROUND) begin
      start = round_next;
      for (int i = 0; i < queue_count; i++) begin
        queue = queue_base + (start + i) % queue_count;
        if (view[queue]) begin
          round_next = (start + i + 1) % queue_count;
          return queue;
        end
      end
      return -1;
    end
    return -1;
  endfunction

  always @(posedge clk) begin
    int queue;
    if (!rst_n) begin
      if (!reset_seen) begin
        pending.delete();
        mode = MODE_IDLE;
        clear_view();
      end
      reset_seen = 1;
    end else begin
      reset_seen = 0;
    end

    if (deq_valid && deq_ready) begin
      void'(pending.pop_front());
      accepted++;
    end

    if (deq_desc_valid && deq_desc_ready) begin
      answers++;
      if (deq_desc_empty) answers_empty++;
    end

    if (deq_evt_ready && deq_evt_valid[0]) begin
      set_active(int'(deq_evt_queue[8:0]), deq_evt_nonempty[0]);
      if (deq_evt_valid[1]) set_active(int'(deq_evt_queue[17:9]), deq_evt_nonempty[1]);
    end

    if (pending.size() == 0 && mode != MODE_IDLE && int'(random32() % 256) < rate) begin
      queue = choose();
      if (queue >= 0) push(queue);
    end

    if (pending.size() > 0 && pending[0].not_before <= cycle + 1) begin
      deq_valid <= 1;
      deq_queue <= pending[0].queue;
    end else begin
      deq_valid <= 0;
    end

    deq_desc_ready <= int'(random32() % 256) < desc_ready_rate;
    deq_evt_ready <= int'(random32() % 256) < evt_ready_rate;
  end

endmodule

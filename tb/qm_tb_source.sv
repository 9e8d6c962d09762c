module qm_tb_source (
  input  logic       clk,
  input  logic       rst_n,
  input  int         cycle,
  output logic       enq_valid,
  input  logic       enq_ready,
  output logic [8:0] enq_queue,
  output logic       enq_eop,
  output logic [7:0] enq_bytes,
  output logic [8:0] enq_tag
);
  import qm_tb_pkg::*;

  localparam int MODE_IDLE = 0;
  localparam int MODE_RANDOM = 1;
  localparam int MODE_ROUND = 2;

  enq_request_t pending[$];
  int mode;
  int rate;
  int queue_base;
  int queue_count;
  int queue_stride;
  int max_packet;
  int round_next;
  int unsigned rng;
  int remaining[QUEUES];
  int accepted;
  logic reset_seen;

  initial begin
    enq_valid = 0;
    enq_queue = 0;
    enq_eop = 0;
    enq_bytes = 0;
    enq_tag = 0;
    mode = MODE_IDLE;
    rate = 256;
    queue_base = 0;
    queue_count = QUEUES;
    queue_stride = 1;
    max_packet = 1;
    round_next = 0;
    rng = 32'h1234_5678;
    accepted = 0;
    reset_seen = 0;
    for (int q = 0; q < QUEUES; q++) remaining[q] = 0;
  end

  function automatic int unsigned random32();
    rng = next_random(rng);
    return rng;
  endfunction

  function automatic void seed(input int unsigned value);
    rng = value | 1;
  endfunction

  function automatic void push(input int queue, input bit eop, input int not_before = 0);
    enq_request_t request;
    int unsigned r;
    r = random32();
    request.queue = queue[8:0];
    request.eop = eop;
    request.bytes = r[7:0];
    request.tag = r[16:8];
    request.not_before = not_before;
    pending.push_back(request);
  endfunction

  function automatic void push_packet(input int queue, input int length);
    for (int i = 0; i < length; i++) push(queue, i == length - 1);
  endfunction

  function automatic void set_random(input int new_rate, input int base, input int count, input int packet);
    mode = MODE_RANDOM;
    rate = new_rate;
    queue_base = base;
    queue_count = count;
    queue_stride = 1;
    max_packet = packet;
  endfunction

  function automatic void set_stride(input int stride);
    queue_stride = stride;
  endfunction

  function automatic void set_round(input int new_rate, input int base, input int count, input int packet);
    mode = MODE_ROUND;
    rate = new_rate;
    queue_base = base;
    queue_count = count;
    max_packet = packet;
    round_next = 0;
  endfunction

  function automatic void stop();
    mode = MODE_IDLE;
  endfunction

  function automatic bit idle();
    return pending.size() == 0;
  endfunction

  // packet structure kept per queue so that random traffic sends whole packets
  function automatic void generate_one(input int queue);
    int unsigned r;
    if (remaining[queue] == 0) begin
      r = random32();
      remaining[queue] = (max_packet > 1) ? 1 + int'(r % max_packet) : 1;
    end
    remaining[queue]--;
    push(queue, remaining[queue] == 0);
  endfunction

  // finish every open packet with its end cell
  function automatic void close_packets();
    for (int q = 0; q < QUEUES; q++) begin
      if (remaining[q] != 0) begin
        remaining[q] = 0;
        push(q, 1);
      end
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      if (!reset_seen) begin
        pending.delete();
        mode = MODE_IDLE;
        for (int q = 0; q < QUEUES; q++) remaining[q] = 0;
      end
      reset_seen = 1;
    end else begin
      reset_seen = 0;
    end

    if (enq_valid && enq_ready) begin
      void'(pending.pop_front());
      accepted++;
    end

    if (pending.size() == 0 && mode != MODE_IDLE && int'(random32() % 256) < rate) begin
      if (mode == MODE_RANDOM) begin
        generate_one(queue_base + queue_stride * int'(random32() % queue_count));
      end else begin
        generate_one(queue_base + round_next);
        round_next = (round_next + 1) % queue_count;
      end
    end

    if (pending.size() > 0 && pending[0].not_before <= cycle + 1) begin
      enq_valid <= 1;
      enq_queue <= pending[0].queue;
      enq_eop <= pending[0].eop;
      enq_bytes <= pending[0].bytes;
      enq_tag <= pending[0].tag;
    end else begin
      enq_valid <= 0;
    end
  end

endmodule

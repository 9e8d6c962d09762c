module qm_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter bit HEAD_REG = 1'b0
) (
  input  logic                       clk,
  input  logic                       srst_n,

  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,

  output logic                       head_valid,
  output logic [WIDTH-1:0]           head_data,
  output logic [WIDTH-1:0]           next_data,
  output logic [$clog2(DEPTH+1)-1:0] count,
  output logic [$clog2(DEPTH+1)-1:0] room
);

  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [COUNT_W-1:0] count_q;
  logic [COUNT_W-1:0] room_q;
  logic               valid_q;

  // occupancy
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      count_q <= '0;
      room_q <= COUNT_W'(DEPTH);
      valid_q <= 1'b0;
    end else if (push && !pop) begin
      count_q <= count_q + 1'b1;
      room_q <= room_q - 1'b1;
      valid_q <= 1'b1;
    end else if (pop && !push) begin
      count_q <= count_q - 1'b1;
      room_q <= room_q + 1'b1;
      valid_q <= (count_q != COUNT_W'(1));
    end
  end

  assign head_valid = valid_q;
  assign count = count_q;
  assign room = room_q;

  if (!HEAD_REG) begin : gen_ring
    localparam int POINTER_W = (DEPTH > 1) ? $clog2(DEPTH) : 1;
    localparam logic [POINTER_W-1:0] LAST = POINTER_W'(DEPTH - 1);

    logic [WIDTH-1:0]     entry_q [DEPTH];
    logic [POINTER_W-1:0] write_q;
    logic [POINTER_W-1:0] read_q;
    logic [POINTER_W-1:0] read_next;

    // pointers wrap at DEPTH, which need not be a power of two
    assign read_next = (read_q == LAST) ? '0 : read_q + 1'b1;

    always_ff @(posedge clk) begin
      if (!srst_n) begin
        write_q <= '0;
        read_q <= '0;
      end else begin
        if (push) begin
          write_q <= (write_q == LAST) ? '0 : write_q + 1'b1;
        end
        if (pop) begin
          read_q <= read_next;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (push) begin
        entry_q[write_q] <= push_data;
      end
    end

    // and-or selects, because a pointer can name a slot past a depth that is not a power of two
    always_comb begin
      head_data = '0;
      next_data = '0;
      for (int i = 0; i < DEPTH; i++) begin
        head_data = head_data | (entry_q[i] & {WIDTH{read_q == POINTER_W'(i)}});
        next_data = next_data | (entry_q[i] & {WIDTH{read_next == POINTER_W'(i)}});
      end
    end
  end else begin : gen_head_reg
    // the head sits in a register of its own, so head_data leaves a flop; a push into an empty or
    // draining fifo goes straight to it
    localparam int BODY_DEPTH = DEPTH - 1;
    localparam int POINTER_W = (BODY_DEPTH > 1) ? $clog2(BODY_DEPTH) : 1;
    localparam logic [POINTER_W-1:0] LAST = POINTER_W'(BODY_DEPTH - 1);

    logic [WIDTH-1:0]     head_q;
    logic [WIDTH-1:0]     entry_q [BODY_DEPTH];
    logic [POINTER_W-1:0] write_q;
    logic [POINTER_W-1:0] read_q;
    logic [WIDTH-1:0]     body_head;
    logic                 body_busy;
    logic                 head_open;
    logic                 body_push;
    logic                 body_pop;

    assign body_busy = (count_q > COUNT_W'(valid_q));
    assign head_open = !valid_q | pop;
    assign body_pop = head_open & body_busy;
    assign body_push = push & !(head_open & !body_busy);

    always_ff @(posedge clk) begin
      if (!srst_n) begin
        write_q <= '0;
        read_q <= '0;
      end else begin
        if (body_push) begin
          write_q <= (write_q == LAST) ? '0 : write_q + 1'b1;
        end
        if (body_pop) begin
          read_q <= (read_q == LAST) ? '0 : read_q + 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (body_push) begin
        entry_q[write_q] <= push_data;
      end
      if (body_pop) begin
        head_q <= body_head;
      end else if (head_open && push) begin
        head_q <= push_data;
      end
    end

    // and-or select, because the pointer can name a slot past a body that is not a power of two
    always_comb begin
      body_head = '0;
      for (int i = 0; i < BODY_DEPTH; i++) begin
        body_head = body_head | (entry_q[i] & {WIDTH{read_q == POINTER_W'(i)}});
      end
    end

    assign head_data = head_q;
    assign next_data = body_head;
  end

  // overflow and underflow
  always_ff @(posedge clk) begin
    if (srst_n) begin
      assert (!(push && !pop && (room_q == '0)));
      assert (!(pop && !valid_q));
    end
  end

endmodule

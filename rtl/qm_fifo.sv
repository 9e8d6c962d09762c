module qm_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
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

  localparam int POINTER_W = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam logic [POINTER_W-1:0] LAST = POINTER_W'(DEPTH - 1);

  logic [WIDTH-1:0]     entry_q [DEPTH];
  logic [POINTER_W-1:0] write_q;
  logic [POINTER_W-1:0] read_q;
  logic [POINTER_W-1:0] read_next;
  logic [COUNT_W-1:0]   count_q;
  logic [COUNT_W-1:0]   room_q;
  logic                 valid_q;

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

  // storage
  always_ff @(posedge clk) begin
    if (push) begin
      entry_q[write_q] <= push_data;
    end
  end

  assign head_valid = valid_q;
  assign head_data = entry_q[read_q];
  assign next_data = entry_q[read_next];
  assign count = count_q;
  assign room = room_q;

  // overflow and underflow
  always_ff @(posedge clk) begin
    if (srst_n) begin
      assert (!(push && !pop && (room_q == '0)));
      assert (!(pop && !valid_q));
    end
  end

endmodule

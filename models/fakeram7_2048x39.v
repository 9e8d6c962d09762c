module fakeram7_2048x39 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output [38:0] rd_out;
  input  [10:0] addr_in;
  input         we_in;
  input  [38:0] wd_in;
  input         clk;
  input         ce_in;

  reg [38:0] mem [0:2047];
  reg [38:0] rd_q;
  integer    i;

  // read data is defined only in the cycle after a read
  always @(posedge clk) begin
    if ((^ce_in === 1'bx) || (ce_in && ((^we_in === 1'bx) || (^addr_in === 1'bx)))) begin
      for (i = 0; i < 2048; i = i + 1) begin
        mem[i] <= {39{1'bx}};
      end
      rd_q <= {39{1'bx}};
    end else if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_q <= {39{1'bx}};
    end else if (ce_in) begin
      rd_q <= mem[addr_in];
    end else begin
      rd_q <= {39{1'bx}};
    end
  end

  assign rd_out = rd_q;

endmodule

module fakeregfile_128x64 (
  rclk,
  wclk,
  ren_in,
  raddr_in,
  rdata_out,
  wen_in,
  waddr_in,
  wdata_in,
  wmask_in
);

  input         rclk;
  input         wclk;
  input         ren_in;
  input  [6:0]  raddr_in;
  output [63:0] rdata_out;
  input         wen_in;
  input  [6:0]  waddr_in;
  input  [63:0] wdata_in;
  input  [63:0] wmask_in;

  reg [63:0] mem [0:127];
  reg [63:0] rdata_q;
  integer    i;

  // bit-masked write, an unknown enable or address spoils the array
  always @(posedge wclk) begin
    if ((^wen_in === 1'bx) || (wen_in && (^waddr_in === 1'bx))) begin
      for (i = 0; i < 128; i = i + 1) begin
        mem[i] <= {64{1'bx}};
      end
    end else if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // bits written at the same edge read as unknown; this takes rclk and wclk to be one clock
  always @(posedge rclk) begin
    if (ren_in && wen_in && (raddr_in == waddr_in)) begin
      rdata_q <= (mem[raddr_in] & ~wmask_in) | ({64{1'bx}} & wmask_in);
    end else if (ren_in) begin
      rdata_q <= mem[raddr_in];
    end else begin
      rdata_q <= {64{1'bx}};
    end
  end

  assign rdata_out = rdata_q;

endmodule

module qm_regfile_128x64 (
  input  logic        clk,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask
);

  logic [63:0] ram_rdata;
  logic        collide;
  logic [63:0] merge_mask_q;
  logic [63:0] merge_data_q;

  fakeregfile_128x64 u_ram (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (ram_rdata),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask)
  );

  // the macro leaves a read of bits written at the same edge undefined, so those bits come from here
  assign collide = ren & wen & (raddr == waddr);

  always_ff @(posedge clk) begin
    merge_mask_q <= wmask & {64{collide}};
    merge_data_q <= wdata;
  end

  // one mux level after the macro, which sits on the dequeue loop
  assign rdata = (ram_rdata & ~merge_mask_q) | (merge_data_q & merge_mask_q);

endmodule

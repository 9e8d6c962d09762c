module qm_regfile_128x64 #(
  parameter int FIELD_W = 64,
  parameter int FIELDS = 1
) (
  input  logic        clk,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask
);

  // the low FIELDS * FIELD_W bits are fields that are written whole and, when a write can meet a read,
  // with one value, so the merge keeps one mask bit a field and one field of data; bits above them
  // are merged bit by bit
  localparam int LOW_W = FIELD_W * FIELDS;
  localparam int HIGH_W = 64 - LOW_W;

  logic [63:0]        ram_rdata;
  logic               collide;
  logic [FIELDS-1:0]  field_mask;
  logic [FIELD_W-1:0] field_data;
  logic [FIELDS-1:0]  merge_mask_q;
  logic [FIELD_W-1:0] merge_data_q;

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

  always_comb begin
    field_data = '0;
    for (int f = 0; f < FIELDS; f++) begin
      field_mask[f] = wmask[f * FIELD_W];
      field_data = field_data | (wdata[f * FIELD_W +: FIELD_W] & {FIELD_W{field_mask[f]}});
    end
  end

  always_ff @(posedge clk) begin
    merge_mask_q <= field_mask & {FIELDS{collide}};
    merge_data_q <= field_data;
  end

  // one mux level after the macro, which sits on the dequeue loop
  for (genvar f = 0; f < FIELDS; f++) begin : gen_field
    assign rdata[f * FIELD_W +: FIELD_W] = merge_mask_q[f] ? merge_data_q : ram_rdata[f * FIELD_W +: FIELD_W];
  end

  if (HIGH_W > 0) begin : gen_high
    logic [HIGH_W-1:0] high_mask_q;
    logic [HIGH_W-1:0] high_data_q;

    always_ff @(posedge clk) begin
      high_mask_q <= wmask[63:LOW_W] & {HIGH_W{collide}};
      high_data_q <= wdata[63:LOW_W];
    end

    assign rdata[63:LOW_W] = (ram_rdata[63:LOW_W] & ~high_mask_q) | (high_data_q & high_mask_q);
  end

  // a field is masked whole, and fields written together at a collision carry one value
  always_ff @(posedge clk) begin
    for (int f = 0; f < FIELDS; f++) begin
      if (wen) begin
        assert (wmask[f * FIELD_W +: FIELD_W] == {FIELD_W{field_mask[f]}});
      end
      if (collide && field_mask[f]) begin
        assert (wdata[f * FIELD_W +: FIELD_W] == field_data);
      end
    end
  end

endmodule

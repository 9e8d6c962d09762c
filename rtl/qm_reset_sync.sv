module qm_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic arst_n,
  output logic srst_n
);

  logic [1:0] sync_q;
  logic [1:0] srst_q;

  // release after two flops, assertion at once
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_q <= 2'b00;
    end else begin
      sync_q <= {sync_q[0], 1'b1};
    end
  end

  assign arst_n = sync_q[1];

  // synchronous copy, so that every other register of the domain enters reset on a clock edge;
  // two plain stages because arst_n falls at any time within the cycle
  always_ff @(posedge clk) begin
    srst_q <= {srst_q[0], sync_q[1]};
  end

  assign srst_n = srst_q[1];

endmodule

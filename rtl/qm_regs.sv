module qm_regs
  import qm_pkg::*;
(
  input  logic        clk,
  input  logic        arst_n,
  input  logic        srst_n,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  output logic [12:0] admit_reserve,
  output logic [14:0] wm_high [4],
  output logic [14:0] wm_offset [4],
  output logic        init_cmd,
  output logic        inj_cmd,
  output logic        inj_two,
  output logic        inj_kind,

  input  logic        st_init_busy,
  input  logic        st_ready,
  input  logic        st_fatal,
  input  logic [31:0] st_fatal_info,
  input  logic [31:0] cnt_ecc_corr,
  input  logic [31:0] cnt_ecc_unc,
  input  logic [31:0] st_ecc_last,
  input  logic [31:0] cnt_drop [4],
  input  logic [31:0] cnt_trunc [4],
  input  logic [31:0] cnt_empty,
  input  logic [12:0] bank_free [4],
  input  logic        inj_armed
);

  // an address with low bits set is unmapped
  function automatic logic is_mapped(input logic [11:0] address);
    logic [9:0] word;
    logic [7:0] group;
    word = address[11:2];
    group = address[11:4];
    return (address[1:0] == 2'b00) && ((word <= REG_ADMIT_RESERVE[11:2])
        || (group == REG_PORT_WM[11:4])
        || (group == REG_DROP_COUNT[11:4])
        || (group == REG_TRUNC_COUNT[11:4])
        || (word == REG_EMPTY_DEQ_COUNT[11:2])
        || (group == REG_FREE_COUNT[11:4]));
  endfunction

  logic        aw_ready_q;
  logic        w_ready_q;
  logic        ar_ready_q;
  logic        aw_full_q;
  logic [11:0] aw_addr_q;
  logic        w_full_q;
  logic [14:0] w_low_q;
  logic [14:0] w_high_q;
  logic [3:0]  w_strb_q;
  logic        b_valid_q;
  logic [1:0]  b_resp_q;
  logic        ar_full_q;
  logic [11:0] ar_addr_q;
  logic        r_valid_q;
  logic [31:0] r_data_q;
  logic [1:0]  r_resp_q;

  logic        aw_take;
  logic        w_take;
  logic        b_take;
  logic        ar_take;
  logic        r_take;
  logic        write_now;
  logic        read_now;
  logic [31:0] read_value;

  // the ready flops rise one edge after srst_n, so no transfer is taken on the edge that leaves reset
  assign axi_awready = arst_n & aw_ready_q;
  assign axi_wready = arst_n & w_ready_q;
  assign axi_arready = arst_n & ar_ready_q;
  assign axi_bvalid = arst_n & b_valid_q;
  assign axi_rvalid = arst_n & r_valid_q;
  assign axi_bresp = b_resp_q;
  assign axi_rresp = r_resp_q;
  assign axi_rdata = r_data_q;

  assign aw_take = axi_awvalid & axi_awready;
  assign w_take = axi_wvalid & axi_wready;
  assign b_take = axi_bvalid & axi_bready;
  assign ar_take = axi_arvalid & axi_arready;
  assign r_take = axi_rvalid & axi_rready;

  assign write_now = aw_full_q & w_full_q & ~b_valid_q;
  assign read_now = ar_full_q & ~r_valid_q;

  // write channel, one write at a time
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      aw_ready_q <= 1'b0;
      w_ready_q <= 1'b0;
      aw_full_q <= 1'b0;
      w_full_q <= 1'b0;
      b_valid_q <= 1'b0;
      b_resp_q <= AXI_OKAY;
    end else begin
      aw_ready_q <= ~aw_take & ~(aw_full_q & ~b_take);
      w_ready_q <= ~w_take & ~(w_full_q & ~b_take);
      if (aw_take) begin
        aw_full_q <= 1'b1;
      end else if (b_take) begin
        aw_full_q <= 1'b0;
      end
      if (w_take) begin
        w_full_q <= 1'b1;
      end else if (b_take) begin
        w_full_q <= 1'b0;
      end
      if (write_now) begin
        b_valid_q <= 1'b1;
        b_resp_q <= is_mapped(aw_addr_q) ? AXI_OKAY : AXI_SLVERR;
      end else if (b_take) begin
        b_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (aw_take) begin
      aw_addr_q <= axi_awaddr;
    end
    if (w_take) begin
      w_low_q <= axi_wdata[14:0];
      w_high_q <= axi_wdata[30:16];
      w_strb_q <= axi_wstrb;
    end
  end

  // settings and commands
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      admit_reserve <= ADMIT_RESERVE_RESET;
      for (int p = 0; p < 4; p++) begin
        wm_high[p] <= WM_HIGH_RESET;
        wm_offset[p] <= WM_OFFSET_RESET;
      end
      init_cmd <= 1'b0;
      inj_cmd <= 1'b0;
      inj_two <= 1'b0;
      inj_kind <= 1'b0;
    end else begin
      init_cmd <= write_now & (aw_addr_q == REG_CONTROL) & w_strb_q[0] & w_low_q[0];
      inj_cmd <= write_now & (aw_addr_q == REG_ECC_INJECT) & w_strb_q[0] & w_low_q[0];

      if (write_now && aw_addr_q == REG_ECC_INJECT && w_strb_q[0]) begin
        inj_two <= w_low_q[1];
        inj_kind <= w_low_q[2];
      end

      if (write_now && aw_addr_q == REG_ADMIT_RESERVE) begin
        if (w_strb_q[0]) begin
          admit_reserve[7:0] <= w_low_q[7:0];
        end
        if (w_strb_q[1]) begin
          admit_reserve[12:8] <= w_low_q[12:8];
        end
      end

      for (int p = 0; p < 4; p++) begin
        if (write_now && aw_addr_q == REG_PORT_WM + 12'(4 * p)) begin
          if (w_strb_q[0]) begin
            wm_high[p][7:0] <= w_low_q[7:0];
          end
          if (w_strb_q[1]) begin
            wm_high[p][14:8] <= w_low_q[14:8];
          end
          if (w_strb_q[2]) begin
            wm_offset[p][7:0] <= w_high_q[7:0];
          end
          if (w_strb_q[3]) begin
            wm_offset[p][14:8] <= w_high_q[14:8];
          end
        end
      end
    end
  end

  // core values pass only this select on their way into r_data_q, so no axi pin sees a core register
  always_comb begin
    read_value = 32'd0;
    read_value |= {32{ar_addr_q == REG_ID}} & ID_VALUE;
    read_value |= {32{ar_addr_q == REG_STATUS}} & {29'd0, st_fatal, st_ready, st_init_busy};
    read_value |= {32{ar_addr_q == REG_FATAL_INFO}} & st_fatal_info;
    read_value |= {32{ar_addr_q == REG_ECC_CORRECTED}} & cnt_ecc_corr;
    read_value |= {32{ar_addr_q == REG_ECC_UNCORRECTABLE}} & cnt_ecc_unc;
    read_value |= {32{ar_addr_q == REG_ECC_LAST}} & st_ecc_last;
    read_value |= {32{ar_addr_q == REG_ECC_INJECT}} & {29'd0, inj_kind, inj_two, inj_armed};
    read_value |= {32{ar_addr_q == REG_ADMIT_RESERVE}} & {19'd0, admit_reserve};
    read_value |= {32{ar_addr_q == REG_EMPTY_DEQ_COUNT}} & cnt_empty;
    for (int i = 0; i < 4; i++) begin
      read_value |= {32{ar_addr_q == REG_PORT_WM + 12'(4 * i)}} & {1'b0, wm_offset[i], 1'b0, wm_high[i]};
      read_value |= {32{ar_addr_q == REG_DROP_COUNT + 12'(4 * i)}} & cnt_drop[i];
      read_value |= {32{ar_addr_q == REG_TRUNC_COUNT + 12'(4 * i)}} & cnt_trunc[i];
      read_value |= {32{ar_addr_q == REG_FREE_COUNT + 12'(4 * i)}} & {19'd0, bank_free[i]};
    end
  end

  // read channel, one read at a time
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      ar_ready_q <= 1'b0;
      ar_full_q <= 1'b0;
      r_valid_q <= 1'b0;
      r_resp_q <= AXI_OKAY;
    end else begin
      ar_ready_q <= ~ar_take & ~(ar_full_q & ~r_take);
      if (ar_take) begin
        ar_full_q <= 1'b1;
      end else if (r_take) begin
        ar_full_q <= 1'b0;
      end
      if (read_now) begin
        r_valid_q <= 1'b1;
        r_resp_q <= is_mapped(ar_addr_q) ? AXI_OKAY : AXI_SLVERR;
      end else if (r_take) begin
        r_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ar_take) begin
      ar_addr_q <= axi_araddr;
    end
    if (read_now) begin
      r_data_q <= read_value;
    end
  end

endmodule

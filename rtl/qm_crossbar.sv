module qm_crossbar (
  input  logic        clk,
  input  logic        srst_n,
  input  logic        scan_en,

  input  logic        enq_wr_valid,
  input  logic [13:0] enq_wr_cell,
  input  logic [31:0] enq_wr_desc,

  input  logic [3:0]  deq_rd_bank,
  input  logic        deq_rd_valid,
  input  logic [11:0] deq_rd_cell [4],
  output logic [31:0] deq_rd_word,
  output logic [6:0]  deq_rd_syndrome,

  input  logic        push_valid,
  input  logic [13:0] push_cell,
  input  logic [13:0] push_next,

  input  logic [3:0]  refill_req,
  input  logic [13:0] refill_cell [4],
  output logic [3:0]  refill_grant,
  output logic [3:0]  refill_rvalid,
  output logic [13:0] refill_next [4],
  output logic [3:0]  refill_corr,
  output logic [3:0]  refill_unc,

  input  logic        init_wr_valid,
  input  logic [10:0] init_wr_word,

  input  logic        inj_cmd,
  input  logic        inj_two,
  input  logic        inj_kind,
  output logic        inj_armed,

  output logic        wbuf_ok,
  output logic        xbar_idle
);

  // both readies are one flop behind wbuf_ok, so the ports accept for two more cycles after
  // the count that lowers it. eight of the writes still to come have no macro yet (E0 to E2
  // and two accepts on the enqueue side, three accepts on the free side), and the request
  // registers, the E3 write and the push of the cycle are counted by macro. depth 12 leaves
  // four entries of room
  localparam int UNROUTED_WRITES = 8;
  localparam int WRITE_DEPTH = 12;

  logic             inj_cmd_q;
  logic             inj_two_q;
  logic             inj_kind_q;
  logic             inj_start;
  logic             inj_enq;
  logic             inj_push;
  logic [1:0]       inj_flip;
  logic             enq_q_valid;
  logic [13:0]      enq_q_cell;
  logic [31:0]      enq_q_desc;
  logic [1:0]       enq_q_flip;
  logic [31:0]      enq_data;
  logic             push_q_valid;
  logic [13:0]      push_q_cell;
  logic [13:0]      push_q_next;
  logic [1:0]       push_q_flip;
  logic [31:0]      push_data;
  logic             init_q_valid;
  logic [10:0]      init_q_word;
  logic [10:0]      init_q_next;
  logic             init_q_linked;
  logic [6:0]       init_q_check;
  logic [10:0]      init_next;
  logic [6:0]       init_check;
  logic             buffer_clk;
  logic [3:0]       buffer_load;
  logic [3:0]       room_low;
  logic [3:0]       channel_idle;
  logic [1:0][31:0] bank_word [4];
  logic [1:0][6:0]  bank_syndrome [4];
  logic [1:0]       deq_pick_q [4];
  logic [31:0]      deq_word;
  logic [6:0]       deq_syndrome;

  // error injection, armed on the command's rising edge
  assign inj_start = inj_cmd & ~inj_cmd_q;
  assign inj_enq = inj_armed & ~inj_kind_q & enq_wr_valid;
  assign inj_push = inj_armed & inj_kind_q & push_valid;
  assign inj_flip = {inj_two_q, 1'b1};

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      inj_cmd_q <= 1'b0;
      inj_armed <= 1'b0;
      inj_two_q <= 1'b0;
      inj_kind_q <= 1'b0;
    end else begin
      inj_cmd_q <= inj_cmd;
      if (inj_start) begin
        inj_armed <= 1'b1;
        inj_two_q <= inj_two;
        inj_kind_q <= inj_kind;
      end else if (inj_enq | inj_push) begin
        inj_armed <= 1'b0;
      end
    end
  end

  // request registers, with the injected flips on bits 0 and 1
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      enq_q_valid <= 1'b0;
      push_q_valid <= 1'b0;
    end else begin
      enq_q_valid <= enq_wr_valid;
      push_q_valid <= push_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (enq_wr_valid) begin
      enq_q_cell <= enq_wr_cell;
      enq_q_desc <= enq_wr_desc;
      enq_q_flip <= inj_enq ? inj_flip : 2'b00;
    end
    if (push_valid) begin
      push_q_cell <= push_cell;
      push_q_next <= push_next;
      push_q_flip <= inj_push ? inj_flip : 2'b00;
    end
  end

  assign enq_data = enq_q_desc ^ {30'd0, enq_q_flip};
  assign push_data = {18'd0, push_q_next} ^ {30'd0, push_q_flip};

  // init words
  assign init_next = init_wr_word + 11'd1;

  qm_ecc_encode u_init_encode (
    .data  ({21'd0, init_next}),
    .check (init_check)
  );

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      init_q_valid <= 1'b0;
    end else begin
      init_q_valid <= init_wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    init_q_word <= init_wr_word;
    init_q_next <= init_next;
    init_q_linked <= (init_wr_word >= 11'd256);
    init_q_check <= init_check;
  end

  // buffer payload clock
  qm_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (|buffer_load),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  for (genvar b = 0; b < 4; b++) begin : gen_bank
    qm_bank_channel #(
      .BANK            (2'(b)),
      .WRITE_DEPTH     (WRITE_DEPTH),
      .UNROUTED_WRITES (UNROUTED_WRITES)
    ) u_channel (
      .clk            (clk),
      .buffer_clk     (buffer_clk),
      .srst_n         (srst_n),
      .deq_bank       (deq_rd_bank[b]),
      .deq_valid      (deq_rd_valid),
      .deq_cell       (deq_rd_cell[b]),
      .read_word      (bank_word[b]),
      .read_syndrome  (bank_syndrome[b]),
      .enq_valid      (enq_q_valid & (enq_q_cell[13:12] == 2'(b))),
      .enq_cell       (enq_q_cell[11:0]),
      .enq_data       (enq_data),
      .enq_flip       (enq_q_flip),
      .push_valid     (push_q_valid & (push_q_cell[13:12] == 2'(b))),
      .push_cell      (push_q_cell[11:0]),
      .push_data      (push_data),
      .push_flip      (push_q_flip),
      .enq_arriving   ({2{enq_wr_valid & (enq_wr_cell[13:12] == 2'(b))}} & {enq_wr_cell[11], ~enq_wr_cell[11]}),
      .push_arriving  ({2{push_valid & (push_cell[13:12] == 2'(b))}} & {push_cell[11], ~push_cell[11]}),
      .enq_arriving_word  (enq_wr_cell[10:0]),
      .push_arriving_word (push_cell[10:0]),
      .refill_req     (refill_req[b]),
      .refill_cell    (refill_cell[b][11:0]),
      .refill_grant   (refill_grant[b]),
      .refill_rvalid  (refill_rvalid[b]),
      .refill_next    (refill_next[b]),
      .refill_corr    (refill_corr[b]),
      .refill_unc     (refill_unc[b]),
      .init_valid     (init_q_valid),
      .init_word      (init_q_word),
      .init_next_word (init_q_next),
      .init_linked    (init_q_linked),
      .init_check     (init_q_check),
      .buffer_load    (buffer_load[b]),
      .room_low       (room_low[b]),
      .idle           (channel_idle[b])
    );
  end

  // dequeue word, registered at the end of D3 through a one-hot pick of the macro read in D2
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      deq_pick_q[b] <= {2{deq_rd_bank[b]}} & {deq_rd_cell[b][11], ~deq_rd_cell[b][11]};
    end
  end

  always_comb begin
    deq_word = '0;
    deq_syndrome = '0;
    for (int b = 0; b < 4; b++) begin
      for (int h = 0; h < 2; h++) begin
        deq_word = deq_word | (bank_word[b][h] & {32{deq_pick_q[b][h]}});
        deq_syndrome = deq_syndrome | (bank_syndrome[b][h] & {7{deq_pick_q[b][h]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    deq_rd_word <= deq_word;
    deq_rd_syndrome <= deq_syndrome;
  end

  // status
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      wbuf_ok <= 1'b0;
      xbar_idle <= 1'b0;
    end else begin
      wbuf_ok <= ~(|room_low);
      xbar_idle <= (&channel_idle) & ~init_q_valid & ~init_wr_valid & ~enq_wr_valid & ~push_valid & ~enq_q_valid & ~push_q_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (srst_n) begin
      assert (!deq_rd_valid || $onehot(deq_rd_bank));
    end
  end

endmodule

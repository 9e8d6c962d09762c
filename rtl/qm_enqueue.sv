module qm_enqueue
  import qm_pkg::*;
(
  input  logic        clk,
  input  logic        srst_n,
  input  logic        arst_n,
  input  logic        scan_en,

  input  logic        enq_valid,
  output logic        enq_ready,
  input  logic [8:0]  enq_queue,
  input  logic        enq_eop,
  input  logic [7:0]  enq_bytes,
  input  logic [8:0]  enq_tag,

  output logic        enq_addr_valid,
  input  logic        enq_addr_ready,
  output logic [13:0] enq_addr_cell,
  output logic        enq_addr_drop,

  output logic        enq_wr_valid,
  output logic [13:0] enq_wr_cell,
  output logic [31:0] enq_wr_desc,

  output logic [3:0]  alloc_take,
  input  logic [11:0] alloc_cell0 [4],
  input  logic [11:0] alloc_cell1 [4],
  input  logic [7:0]  alloc_count [4],
  input  logic [12:0] bank_free [4],

  output logic        enq_commit_valid,
  output logic [8:0]  enq_commit_queue,
  output logic [14:0] enq_commit_count,

  output logic [7:0]  resp_pushed,
  output logic [7:0]  resp_taken,
  output logic [3:0]  drop_inc,
  output logic [3:0]  trunc_inc,

  input  logic        wbuf_ok,
  input  logic        evt_room_enq,
  input  logic        accept_enq,
  input  logic [12:0] admit_reserve,

  input  logic        init_rec_we,
  input  logic [6:0]  init_rec_addr,
  output logic        enq_idle
);

  localparam int RESPONSE_DEPTH = 8;
  localparam int RESPONSE_COUNT_W = $clog2(RESPONSE_DEPTH + 1);

  // room is read a cycle before the accept it allows, and that enqueue pushes its response and takes
  // its cell three cycles later, so five pushes or takes can still come after the read
  localparam int RESERVE = 5;

  logic        gated_clk;
  logic        gate_enable;
  logic        accept;
  logic        ready_q;

  logic        e1_valid_q;
  logic        e2_valid_q;
  logic        e3_valid_q;

  logic [8:0]  e1_queue_q;
  logic        e1_eop_q;
  logic [7:0]  e1_bytes_q;
  logic [8:0]  e1_tag_q;

  logic [8:0]  e2_queue_q;
  logic        e2_eop_q;
  logic [7:0]  e2_bytes_q;
  logic [8:0]  e2_tag_q;
  logic        e2_forward_q;
  logic        e2_forward_turn_q;
  logic [3:0]  e2_tail_pick_q [4];
  logic [3:0]  e2_turn_pick_q;
  logic [3:0]  e2_count_pick_q;
  logic [3:0]  e2_reserve_q [2];
  logic [3:0]  e2_above_q [5];
  logic        e2_open_inc_q;
  logic        e2_open_dec_q;

  logic [8:0]  e3_queue_q;
  logic        e3_eop_q;
  logic [7:0]  e3_bytes_q;
  logic [8:0]  e3_tag_q;
  logic        e3_admit_q;
  logic [1:0]  e3_sublist_q;
  logic [13:0] e3_tail_q;
  logic [13:0] e3_next_q;
  logic [1:0]  e3_turn_q;
  logic [1:0]  e3_state_q;
  logic [14:0] e3_count_q;
  logic [14:0] e3_count;

  logic [3:0]  take_q;
  logic [3:0]  drop_q;
  logic [3:0]  trunc_q;
  logic [9:0]  open_q;
  logic [7:0]  pushed_q;
  logic [7:0]  taken_q;
  logic        idle_q;

  logic        tail_ren [4];
  logic [63:0] tail_rdata [4];
  logic        tail_wen [4];
  logic [63:0] tail_wdata [4];
  logic [6:0]  tail_waddr;
  logic [63:0] tail_wmask;
  logic [63:0] count_rdata;
  logic        count_wen;
  logic [6:0]  count_waddr;
  logic [63:0] count_wdata;
  logic [63:0] count_wmask;

  logic [13:0] bank_tail [4];
  logic [1:0]  record_turn;
  logic [1:0]  record_state;
  logic [14:0] count_lane;
  logic [1:0]  turn;
  logic [1:0]  state;
  logic [14:0] count;
  logic [13:0] tail;
  logic [12:0] free_before [4];
  logic [13:0] free_margin [4];
  logic [3:0]  fits_reserve;
  logic [3:0]  fits_one;
  logic [3:0]  fits_two;
  logic [3:0]  others_fit;
  logic [3:0]  admit_idle;
  logic [3:0]  admit_open;
  logic [3:0]  admit_bank;
  logic [3:0]  truncate_bank;
  logic [11:0] window [4];
  logic        admit;
  logic [1:0]  state_next;
  logic        open_inc;
  logic        open_dec;
  logic [3:0]  turn_bank;

  logic        response_push;
  logic        response_pop;
  logic [14:0] response_data;
  logic [14:0] response_head;
  logic [RESPONSE_COUNT_W-1:0] response_count;
  logic [RESPONSE_COUNT_W-1:0] response_room;
  logic        response_valid;
  logic [3:0]  window_ok;
  logic [14:0] unused_response_next;

  // clock gate
  assign accept = enq_valid & enq_ready;
  assign gate_enable = accept | e1_valid_q | e2_valid_q;

  qm_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // stage valids
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      e1_valid_q <= 1'b0;
      e2_valid_q <= 1'b0;
      e3_valid_q <= 1'b0;
    end else begin
      e1_valid_q <= accept;
      e2_valid_q <= e1_valid_q;
      e3_valid_q <= e2_valid_q;
    end
  end

  // e0 capture
  always_ff @(posedge gated_clk) begin
    e1_queue_q <= enq_queue;
    e1_eop_q <= enq_eop;
    e1_bytes_q <= enq_bytes;
    e1_tag_q <= enq_tag;
  end

  // e1 record reads
  for (genvar m = 0; m < 4; m++) begin : gen_tail
    assign tail_ren[m] = e1_valid_q & (e1_queue_q[8:7] == 2'(m));

    qm_regfile_128x64 #(
      .FIELD_W (14),
      .FIELDS  (4)
    ) u_tail_mem (
      .clk   (clk),
      .ren   (tail_ren[m]),
      .raddr (e1_queue_q[6:0]),
      .rdata (tail_rdata[m]),
      .wen   (tail_wen[m]),
      .waddr (tail_waddr),
      .wdata (tail_wdata[m]),
      .wmask (tail_wmask)
    );
  end

  qm_regfile_128x64 #(
    .FIELD_W (16),
    .FIELDS  (4)
  ) u_enq_count_mem (
    .clk   (clk),
    .ren   (e1_valid_q),
    .raddr (e1_queue_q[8:2]),
    .rdata (count_rdata),
    .wen   (count_wen),
    .waddr (count_waddr),
    .wdata (count_wdata),
    .wmask (count_wmask)
  );

  // free cells of each bank against the reserve and the open packets, compared a cycle ahead for every
  // take and open-packet change that the enqueue now in e2 can make
  for (genvar b = 0; b < 4; b++) begin : gen_margin
    assign free_before[b] = bank_free[b] - 13'(take_q[b]);
    assign free_margin[b] = {1'b0, free_before[b]} - {4'd0, open_q};
  end

  always_ff @(posedge gated_clk) begin
    e2_queue_q <= e1_queue_q;
    e2_eop_q <= e1_eop_q;
    e2_bytes_q <= e1_bytes_q;
    e2_tag_q <= e1_tag_q;
    e2_forward_q <= e2_valid_q & (e1_queue_q == e2_queue_q);
    e2_forward_turn_q <= e2_valid_q & (e1_queue_q == e2_queue_q);
    for (int b = 0; b < 4; b++) begin
      e2_tail_pick_q[b] <= 4'b0001 << e1_queue_q[8:7];
    end
    e2_turn_pick_q <= 4'b0001 << e1_queue_q[8:7];
    e2_count_pick_q <= 4'b0001 << e1_queue_q[1:0];
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      e2_reserve_q[0][b] <= {1'b0, free_before[b]} > {1'b0, admit_reserve};
      e2_reserve_q[1][b] <= {1'b0, free_before[b]} > {1'b0, admit_reserve} + 14'd1;
      e2_above_q[0][b] <= !free_margin[b][13];
      for (int k = 1; k < 5; k++) begin
        e2_above_q[k][b] <= !free_margin[b][13] & (free_margin[b][12:0] > 13'(k - 1));
      end
    end
    e2_open_inc_q <= e2_valid_q & open_inc;
    e2_open_dec_q <= e2_valid_q & open_dec;
  end

  // e2 record, with turn, state and count forwarded from e3
  always_comb begin
    record_turn = '0;
    record_state = '0;
    count_lane = '0;
    for (int j = 0; j < 4; j++) begin
      bank_tail[j] = '0;
      for (int m = 0; m < 4; m++) begin
        bank_tail[j] = bank_tail[j] | (tail_rdata[m][14*j +: 14] & {14{e2_tail_pick_q[j][m]}});
      end
    end
    for (int m = 0; m < 4; m++) begin
      record_turn = record_turn | (tail_rdata[m][REC_TURN_LSB +: 2] & {2{e2_turn_pick_q[m]}});
      record_state = record_state | (tail_rdata[m][REC_STATE_LSB +: 2] & {2{e2_turn_pick_q[m]}});
      count_lane = count_lane | (count_rdata[16*m +: 15] & {15{e2_count_pick_q[m]}});
    end
  end

  assign turn = e2_forward_turn_q ? e3_turn_q : record_turn;
  assign state = e2_forward_q ? e3_state_q : record_state;
  assign count = e2_forward_q ? e3_count : count_lane;
  assign tail = bank_tail[turn];

  // fits of each bank after the take and the open-packet change of the enqueue ahead, which are flops now
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      fits_reserve[b] = take_q[b] ? e2_reserve_q[1][b] : e2_reserve_q[0][b];
      case ({take_q[b], e2_open_inc_q, e2_open_dec_q})
        3'b001: begin
          fits_one[b] = e2_above_q[0][b];
          fits_two[b] = e2_above_q[1][b];
        end
        3'b010, 3'b100: begin
          fits_one[b] = e2_above_q[2][b];
          fits_two[b] = e2_above_q[3][b];
        end
        3'b110: begin
          fits_one[b] = e2_above_q[3][b];
          fits_two[b] = e2_above_q[4][b];
        end
        default: begin
          fits_one[b] = e2_above_q[1][b];
          fits_two[b] = e2_above_q[2][b];
        end
      endcase
      window[b] = take_q[b] ? alloc_cell1[b] : alloc_cell0[b];
      window_ok[b] = (alloc_count[b] >= 8'(RESERVE)) | (bank_free[b] <= 13'(alloc_count[b]));
    end
  end

  assign others_fit[0] = fits_one[1] & fits_one[2] & fits_one[3];
  assign others_fit[1] = fits_one[0] & fits_one[2] & fits_one[3];
  assign others_fit[2] = fits_one[0] & fits_one[1] & fits_one[3];
  assign others_fit[3] = fits_one[0] & fits_one[1] & fits_one[2];

  // early packet discard, decided for every bank before the turn is known
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      admit_idle[b] = e2_eop_q ? (fits_reserve[b] & fits_one[b]) : (fits_reserve[b] & fits_two[b] & others_fit[b]);
      admit_open[b] = e2_eop_q | fits_one[b];
      case (state)
        PKT_IDLE: admit_bank[b] = admit_idle[b];
        PKT_OPEN: admit_bank[b] = admit_open[b];
        PKT_TRUNC: admit_bank[b] = e2_eop_q;
        default: admit_bank[b] = 1'b0;
      endcase
      truncate_bank[b] = (state == PKT_OPEN) & !e2_eop_q & !fits_one[b];
    end
  end

  assign admit = admit_bank[turn];

  always_comb begin
    state_next = state;
    open_inc = 1'b0;
    open_dec = 1'b0;
    if (e2_eop_q) begin
      state_next = PKT_IDLE;
      open_dec = (state == PKT_OPEN) | (state == PKT_TRUNC);
    end else if (state == PKT_IDLE) begin
      state_next = admit ? PKT_OPEN : PKT_REJECT;
      open_inc = admit;
    end else if (state == PKT_OPEN) begin
      state_next = admit ? PKT_OPEN : PKT_TRUNC;
    end
  end

  assign turn_bank = 4'b0001 << turn;

  // open packets
  always_ff @(posedge clk) begin
    if (!srst_n || init_rec_we) begin
      open_q <= '0;
    end else if (e2_valid_q && open_inc) begin
      open_q <= open_q + 1'b1;
    end else if (e2_valid_q && open_dec) begin
      open_q <= open_q - 1'b1;
    end
  end

  // cell take and drop pulses, a cycle after the decision
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      take_q <= '0;
      drop_q <= '0;
      trunc_q <= '0;
    end else begin
      take_q <= {4{e2_valid_q}} & turn_bank & admit_bank;
      drop_q <= {4{e2_valid_q}} & turn_bank & ~admit_bank;
      trunc_q <= {4{e2_valid_q}} & turn_bank & truncate_bank;
    end
  end

  always_ff @(posedge gated_clk) begin
    e3_queue_q <= e2_queue_q;
    e3_eop_q <= e2_eop_q;
    e3_bytes_q <= e2_bytes_q;
    e3_tag_q <= e2_tag_q;
    e3_admit_q <= admit;
    e3_sublist_q <= turn;
    e3_tail_q <= tail;
    e3_next_q <= {turn, window[turn]};
    e3_turn_q <= admit ? turn + 2'd1 : turn;
    e3_state_q <= state_next;
    e3_count_q <= count;
  end

  // the count is incremented here rather than in e2, to keep the admit decision off its carry chain
  assign e3_count = e3_count_q + 15'(e3_admit_q);

  // e3 record and count writes, or the initial records
  assign tail_waddr = init_rec_we ? init_rec_addr : e3_queue_q[6:0];
  assign tail_wmask[63:60] = {4{init_rec_we}};
  assign tail_wmask[59:58] = {2{init_rec_we | e3_valid_q}};
  assign tail_wmask[57:56] = {2{init_rec_we | e3_admit_q}};
  assign tail_wmask[55:0] = init_rec_we ? {56{1'b1}} : (56'(e3_admit_q ? 14'h3FFF : 14'h0000) << (14*e3_sublist_q));

  for (genvar m = 0; m < 4; m++) begin : gen_tail_write
    logic [8:0] init_queue;

    assign init_queue = {2'(m), init_rec_addr};
    assign tail_wen[m] = init_rec_we | (e3_valid_q & (e3_queue_q[8:7] == 2'(m)));
    assign tail_wdata[m] = init_rec_we
        ? {4'b0000, PKT_IDLE, initial_turn(init_queue), initial_cell(init_queue, 2'd3),
           initial_cell(init_queue, 2'd2), initial_cell(init_queue, 2'd1), initial_cell(init_queue, 2'd0)}
        : {4'b0000, e3_state_q, e3_turn_q, {4{e3_next_q}}};
  end

  assign count_wen = init_rec_we | (e3_valid_q & e3_admit_q);
  assign count_waddr = init_rec_we ? init_rec_addr : e3_queue_q[8:2];
  assign count_wdata = init_rec_we ? 64'd0 : {4{1'b0, e3_count}};
  assign count_wmask = init_rec_we ? {64{1'b1}} : (64'hFFFF << (16*e3_queue_q[1:0]));

  // posted descriptor write to the old tail
  assign enq_wr_valid = e3_valid_q & e3_admit_q;
  assign enq_wr_cell = e3_tail_q;
  assign enq_wr_desc = {e3_tag_q, e3_bytes_q, e3_eop_q, e3_next_q};

  assign enq_commit_valid = e3_valid_q & e3_admit_q;
  assign enq_commit_queue = e3_queue_q;
  assign enq_commit_count = e3_count;

  assign alloc_take = take_q;
  assign drop_inc = drop_q;
  assign trunc_inc = trunc_q;

  // response fifo
  assign response_push = e3_valid_q;
  assign response_data = e3_admit_q ? {1'b0, e3_tail_q} : {1'b1, 14'd0};
  assign response_pop = response_valid & enq_addr_ready;

  qm_fifo #(
    .WIDTH    (15),
    .DEPTH    (RESPONSE_DEPTH),
    .HEAD_REG (1'b1)
  ) u_response_fifo (
    .clk        (clk),
    .srst_n     (srst_n),
    .push       (response_push),
    .push_data  (response_data),
    .pop        (response_pop),
    .head_valid (response_valid),
    .head_data  (response_head),
    .next_data  (unused_response_next),
    .count      (response_count),
    .room       (response_room)
  );

  assign enq_addr_valid = response_valid;
  assign enq_addr_cell = response_head[13:0];
  assign enq_addr_drop = response_head[14];

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      pushed_q <= '0;
      taken_q <= '0;
    end else begin
      pushed_q <= pushed_q + 8'(response_push);
      taken_q <= taken_q + 8'(response_pop);
    end
  end

  assign resp_pushed = pushed_q;
  assign resp_taken = taken_q;

  // request ready
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= accept_enq & wbuf_ok & evt_room_enq & (response_room >= RESPONSE_COUNT_W'(RESERVE)) & (&window_ok);
    end
  end

  assign enq_ready = ready_q & arst_n;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      idle_q <= 1'b0;
    end else begin
      idle_q <= !accept & !e1_valid_q & !e2_valid_q & !e3_valid_q & (response_count == '0);
    end
  end

  assign enq_idle = idle_q;

endmodule

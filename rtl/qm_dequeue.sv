module qm_dequeue
  import qm_pkg::*;
(
  input  logic        clk,
  input  logic        srst_n,
  input  logic        arst_n,
  input  logic        scan_en,

  input  logic        deq_valid,
  output logic        deq_ready,
  input  logic [8:0]  deq_queue,

  output logic        deq_desc_valid,
  input  logic        deq_desc_ready,
  output logic [13:0] deq_desc_cell,
  output logic        deq_desc_eop,
  output logic [7:0]  deq_desc_bytes,
  output logic [8:0]  deq_desc_tag,
  output logic        deq_desc_mark,
  output logic        deq_desc_empty,

  input  logic        enq_commit_valid,
  input  logic [8:0]  enq_commit_queue,
  input  logic [14:0] enq_commit_count,
  input  logic [511:0] active_map,

  output logic [3:0]  deq_rd_bank,
  output logic        deq_rd_valid,
  output logic [11:0] deq_rd_cell [4],
  input  logic [31:0] deq_rd_word,
  input  logic [6:0]  deq_rd_syndrome,

  output logic        deq_done_valid,
  output logic [8:0]  deq_done_queue,
  output logic        deq_done_empty,

  output logic        err_corr,
  output logic        err_unc,
  output logic [13:0] err_cell,
  output logic        fatal_set,
  output logic [1:0]  fatal_cause,
  output logic [13:0] fatal_cell,
  output logic        deq_sent,
  output logic        empty_inc,

  input  logic [7:0]  resp_pushed,
  input  logic [7:0]  resp_taken,
  input  logic        evt_room_deq,
  input  logic        accept_deq,
  input  logic [14:0] wm_high [4],
  input  logic [14:0] wm_offset [4],

  input  logic        init_rec_we,
  input  logic [6:0]  init_rec_addr,
  output logic        deq_idle
);

  localparam int ANSWER_DEPTH = 8;
  localparam int ANSWER_COUNT_W = $clog2(ANSWER_DEPTH + 1);
  localparam int ANSWER_W = 41;
  localparam int OUT_W = 34;

  // room is read a cycle before the accept it allows, and that dequeue pushes its answer four cycles
  // later, so six pushes can still come after the read
  localparam int RESERVE = 6;

  logic        gated_clk;
  logic        gate_enable;
  logic        accept;
  logic        ready_q;

  logic        d1_valid_q;
  logic        d2_valid_q;
  logic        d3_valid_q;
  logic        d4_valid_q;

  logic [8:0]  d1_queue_q;
  logic        commit_prev_valid_q;
  logic [8:0]  commit_prev_queue_q;
  logic        maybe_nonempty;

  logic [8:0]  d2_queue_q;
  logic        d2_maybe_q;
  logic        d2_ahead1_q;
  logic        d2_ahead2_q;
  logic        d2_turn_ahead1_q;
  logic        d2_turn_ahead2_q;
  logic [3:0]  d2_head_pick_q [4];
  logic [3:0]  d2_turn_pick_q;
  logic [3:0]  d2_count_pick_q;
  logic [3:0]  d2_copy_pick_q;

  logic [8:0]  d3_queue_q;
  logic        d3_ahead1_q;
  logic        d3_ahead2_q;
  logic        d3_nonempty_q;
  logic [1:0]  d3_sublist_q;
  logic [13:0] d3_head_q;
  logic [1:0]  d3_turn_q;
  logic [14:0] d3_occupancy_q;
  logic [14:0] d3_dequeued_q;
  logic [14:0] d3_count;
  logic        d3_mark_read_q;
  logic        d3_late_q;
  logic [14:0] d3_high_q;
  logic [14:0] d3_low_q;

  logic [8:0]  d4_queue_q;
  logic        d4_nonempty_q;
  logic [1:0]  d4_sublist_q;
  logic [13:0] d4_head_q;
  logic [1:0]  d4_turn_q;
  logic [14:0] d4_count_q;
  logic        d4_mark_q;
  logic        d4_last_q;
  logic        d4_late_q;

  logic        d5_mark_q;

  logic        done_valid_q;
  logic [8:0]  done_queue_q;
  logic        done_empty_q;
  logic        err_corr_q;
  logic        err_unc_q;
  logic        fatal_q;
  logic [1:0]  fatal_cause_q;
  logic [13:0] err_cell_q;
  logic        empty_inc_q;
  logic        sent_q;
  logic        idle_q;

  logic        head_ren [4];
  logic [63:0] head_rdata [4];
  logic        head_wen [4];
  logic [63:0] head_wdata [4];
  logic [6:0]  head_waddr;
  logic [63:0] head_wmask;
  logic [63:0] count_rdata;
  logic        count_wen;
  logic [6:0]  count_waddr;
  logic [63:0] count_wdata;
  logic [63:0] count_wmask;
  logic [63:0] copy_rdata;
  logic        copy_wen;
  logic [6:0]  copy_waddr;
  logic [63:0] copy_wdata;
  logic [63:0] copy_wmask;

  logic [13:0] bank_head [4];
  logic [1:0]  record_turn;
  logic [1:0]  turn;
  logic [13:0] head;
  logic [15:0] count_lane;
  logic [14:0] copy_lane;
  logic [14:0] dequeued;
  logic        nonempty;
  logic        late2;
  logic [14:0] high;
  logic [14:0] offset;

  logic        mark_before;
  logic        mark_after;
  logic        late3;

  logic [31:0] data;
  logic [13:0] next;
  logic        corrected;
  logic        uncorrectable;
  logic        outside;
  logic        fatal;
  logic        stopped_q;
  logic        advance;
  logic        late4;
  logic        answered_empty;

  logic        answer_push;
  logic [ANSWER_W-1:0] answer_data;
  logic        answer_valid;
  logic [ANSWER_W-1:0] answer_head;
  logic [ANSWER_COUNT_W-1:0] answer_count;
  logic [ANSWER_COUNT_W-1:0] answer_room;
  logic        order_valid;
  logic [7:0]  order_head;
  logic        order_release;
  logic [ANSWER_COUNT_W-1:0] released_q;
  logic        load;
  logic        out_valid_q;
  logic [OUT_W-1:0] out_q;
  logic [31:0] answer_fixed;
  logic [13:0] unused_answer_low;
  logic        unused_answer_corr;
  logic        unused_answer_unc;
  logic [17:0] unused_head_high;
  logic [7:0]  order_distance;
  logic [ANSWER_W-1:0] unused_answer_next;
  logic [7:0]  unused_order_next;
  logic [ANSWER_COUNT_W-1:0] unused_order_count;
  logic [ANSWER_COUNT_W-1:0] unused_order_room;

  // clock gate
  assign accept = deq_valid & deq_ready;
  assign gate_enable = accept | d1_valid_q | d2_valid_q | d3_valid_q | d4_valid_q;

  qm_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // stage valids
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      d1_valid_q <= 1'b0;
      d2_valid_q <= 1'b0;
      d3_valid_q <= 1'b0;
      d4_valid_q <= 1'b0;
    end else begin
      d1_valid_q <= accept;
      d2_valid_q <= d1_valid_q;
      d3_valid_q <= d2_valid_q;
      d4_valid_q <= d3_valid_q;
    end
  end

  // d0 capture
  always_ff @(posedge gated_clk) begin
    d1_queue_q <= deq_queue;
  end

  // d1 record and count reads
  for (genvar m = 0; m < 4; m++) begin : gen_head
    assign head_ren[m] = d1_valid_q & (d1_queue_q[8:7] == 2'(m));

    qm_regfile_128x64 #(
      .FIELD_W (14),
      .FIELDS  (4)
    ) u_head_mem (
      .clk   (clk),
      .ren   (head_ren[m]),
      .raddr (d1_queue_q[6:0]),
      .rdata (head_rdata[m]),
      .wen   (head_wen[m]),
      .waddr (head_waddr),
      .wdata (head_wdata[m]),
      .wmask (head_wmask)
    );
  end

  qm_regfile_128x64 #(
    .FIELD_W (16),
    .FIELDS  (4)
  ) u_deq_count_mem (
    .clk   (clk),
    .ren   (d1_valid_q),
    .raddr (d1_queue_q[8:2]),
    .rdata (count_rdata),
    .wen   (count_wen),
    .waddr (count_waddr),
    .wdata (count_wdata),
    .wmask (count_wmask)
  );

  qm_regfile_128x64 #(
    .FIELD_W (16),
    .FIELDS  (4)
  ) u_enq_copy_mem (
    .clk   (clk),
    .ren   (d1_valid_q),
    .raddr (d1_queue_q[8:2]),
    .rdata (copy_rdata),
    .wen   (copy_wen),
    .waddr (copy_waddr),
    .wdata (copy_wdata),
    .wmask (copy_wmask)
  );

  // commits not yet in the active map
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      commit_prev_valid_q <= 1'b0;
    end else begin
      commit_prev_valid_q <= enq_commit_valid;
    end
  end

  always_ff @(posedge clk) begin
    commit_prev_queue_q <= enq_commit_queue;
  end

  // the map shows the commits up to d - 1 at this lookup, so those of d and d + 1 are added. A clear
  // bit means that the last empty report found no cell with every commit up to its own cycle counted
  // and that no commit has come since. An empty answer never clears a bit, so a dequeue that the d2
  // compare finds non-empty always has the prediction set.
  assign maybe_nonempty = active_map[d1_queue_q]
      | (commit_prev_valid_q & (commit_prev_queue_q == d1_queue_q))
      | (enq_commit_valid & (enq_commit_queue == d1_queue_q));

  // the same-queue compares and the one-hot macro and lane selects of d2 are made here, so the loop
  // sees registered selects only; each select group has its own copy to keep its fan-out low
  always_ff @(posedge gated_clk) begin
    d2_queue_q <= d1_queue_q;
    d2_maybe_q <= maybe_nonempty;
    d2_ahead1_q <= d2_valid_q & (d1_queue_q == d2_queue_q);
    d2_ahead2_q <= d3_valid_q & (d1_queue_q == d3_queue_q);
    d2_turn_ahead1_q <= d2_valid_q & (d1_queue_q == d2_queue_q);
    d2_turn_ahead2_q <= d3_valid_q & (d1_queue_q == d3_queue_q);
    for (int j = 0; j < 4; j++) begin
      d2_head_pick_q[j] <= 4'b0001 << d1_queue_q[8:7];
    end
    d2_turn_pick_q <= 4'b0001 << d1_queue_q[8:7];
    d2_count_pick_q <= 4'b0001 << d1_queue_q[1:0];
    d2_copy_pick_q <= 4'b0001 << d1_queue_q[1:0];
  end

  // d2 record fields; bank j is always sent head j, and the turn only picks the bank that reads
  always_comb begin
    record_turn = '0;
    count_lane = '0;
    copy_lane = '0;
    for (int j = 0; j < 4; j++) begin
      bank_head[j] = '0;
      for (int m = 0; m < 4; m++) begin
        bank_head[j] = bank_head[j] | (head_rdata[m][14*j +: 14] & {14{d2_head_pick_q[j][m]}});
      end
    end
    for (int m = 0; m < 4; m++) begin
      record_turn = record_turn | (head_rdata[m][REC_TURN_LSB +: 2] & {2{d2_turn_pick_q[m]}});
      count_lane = count_lane | (count_rdata[16*m +: 16] & {16{d2_count_pick_q[m]}});
      copy_lane = copy_lane | (copy_rdata[16*m +: 15] & {15{d2_copy_pick_q[m]}});
    end
  end

  assign turn = d2_turn_ahead1_q ? d3_turn_q : (d2_turn_ahead2_q ? d4_turn_q : record_turn);
  assign head = bank_head[turn];

  // d2 emptiness, counting the commits read in d1
  assign dequeued = d2_ahead1_q ? d3_count : (d2_ahead2_q ? d4_count_q : count_lane[14:0]);
  assign nonempty = copy_lane != dequeued;

  // the bank flags steer the macros before the emptiness compare settles, which only gates the read,
  // so they take the registered prediction instead
  for (genvar j = 0; j < 4; j++) begin : gen_bank_read
    assign deq_rd_bank[j] = d2_valid_q & d2_maybe_q & (turn == 2'(j));
    assign deq_rd_cell[j] = bank_head[j][11:0];
  end

  assign deq_rd_valid = d2_valid_q & nonempty;

  assign late2 = enq_commit_valid & (enq_commit_queue == d2_queue_q);
  assign high = wm_high[d2_queue_q[8:7]];
  assign offset = wm_offset[d2_queue_q[8:7]];

  always_ff @(posedge gated_clk) begin
    d3_queue_q <= d2_queue_q;
    d3_ahead1_q <= d2_ahead1_q;
    d3_ahead2_q <= d2_ahead2_q;
    d3_nonempty_q <= nonempty;
    d3_sublist_q <= turn;
    d3_head_q <= head;
    d3_turn_q <= nonempty ? turn + 2'd1 : turn;
    d3_occupancy_q <= copy_lane - dequeued;
    d3_dequeued_q <= dequeued;
    d3_mark_read_q <= count_lane[15];
    d3_late_q <= late2;
    d3_high_q <= high;
    d3_low_q <= (high > offset) ? high - offset : 15'd0;
  end

  // the dequeued count is incremented in d3, off the emptiness compare
  assign d3_count = d3_dequeued_q + 15'(d3_nonempty_q);

  // d3 marking, with the mark state forwarded from d4 and from the write one cycle earlier
  assign mark_before = d3_ahead1_q ? d4_mark_q : (d3_ahead2_q ? d5_mark_q : d3_mark_read_q);

  always_comb begin
    mark_after = mark_before;
    if (d3_nonempty_q && (d3_occupancy_q >= d3_high_q)) begin
      mark_after = 1'b1;
    end else if (d3_nonempty_q && (d3_occupancy_q < d3_low_q)) begin
      mark_after = 1'b0;
    end
  end

  assign late3 = enq_commit_valid & (enq_commit_queue == d3_queue_q);

  always_ff @(posedge gated_clk) begin
    d4_queue_q <= d3_queue_q;
    d4_nonempty_q <= d3_nonempty_q;
    d4_sublist_q <= d3_sublist_q;
    d4_head_q <= d3_head_q;
    d4_turn_q <= d3_turn_q;
    d4_count_q <= d3_count;
    d4_mark_q <= mark_after;
    d4_last_q <= d3_occupancy_q == 15'(d3_nonempty_q);
    d4_late_q <= d3_late_q | late3;
    d5_mark_q <= d4_mark_q;
  end

  // d4 correction of the next pointer and checks; the answer fields are corrected at the answer fifo's
  // head, off the head write path
  qm_ecc_correct u_correct (
    .word          ({7'd0, deq_rd_word}),
    .syndrome      (deq_rd_syndrome),
    .data          (data),
    .corrected     (corrected),
    .uncorrectable (uncorrectable)
  );

  assign next = data[13:0];
  assign unused_head_high = data[31:14];
  assign outside = next[13:12] != d4_sublist_q;
  assign fatal = d4_valid_q & d4_nonempty_q & !stopped_q & (uncorrectable | outside);
  assign advance = d4_valid_q & d4_nonempty_q & !stopped_q & !fatal;

  // after a fatal word every dequeue still in flight is answered empty and changes nothing,
  // because the failed one did not write its head back and a later one may read it again
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      stopped_q <= 1'b0;
    end else if (init_rec_we) begin
      stopped_q <= 1'b0;
    end else if (fatal) begin
      stopped_q <= 1'b1;
    end
  end
  assign answered_empty = !advance;
  assign late4 = enq_commit_valid & (enq_commit_queue == d4_queue_q);

  // d4 head, turn, count and mark write-back, or the initial records
  assign head_waddr = init_rec_we ? init_rec_addr : d4_queue_q[6:0];
  assign head_wmask[63:58] = {6{init_rec_we}};
  assign head_wmask[57:56] = 2'b11;
  assign head_wmask[55:0] = init_rec_we ? {56{1'b1}} : (56'h3FFF << (14*d4_sublist_q));

  for (genvar m = 0; m < 4; m++) begin : gen_head_write
    logic [8:0] init_queue;

    assign init_queue = {2'(m), init_rec_addr};
    assign head_wen[m] = init_rec_we | (advance & (d4_queue_q[8:7] == 2'(m)));
    assign head_wdata[m] = init_rec_we
        ? {6'b000000, initial_turn(init_queue), initial_cell(init_queue, 2'd3),
           initial_cell(init_queue, 2'd2), initial_cell(init_queue, 2'd1), initial_cell(init_queue, 2'd0)}
        : {6'b000000, d4_turn_q, {4{next}}};
  end

  assign count_wen = init_rec_we | advance;
  assign count_waddr = init_rec_we ? init_rec_addr : d4_queue_q[8:2];
  assign count_wdata = init_rec_we ? 64'd0 : {4{d4_mark_q, d4_count_q}};
  assign count_wmask = init_rec_we ? {64{1'b1}} : (64'hFFFF << (16*d4_queue_q[1:0]));

  // enqueued-count copy, written in the commit cycle
  assign copy_wen = init_rec_we | enq_commit_valid;
  assign copy_waddr = init_rec_we ? init_rec_addr : enq_commit_queue[8:2];
  assign copy_wdata = init_rec_we ? 64'd0 : {4{1'b0, enq_commit_count}};
  assign copy_wmask = init_rec_we ? {64{1'b1}} : (64'hFFFF << (16*enq_commit_queue[1:0]));

  // status and error reports
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      done_valid_q <= 1'b0;
      done_empty_q <= 1'b0;
      err_corr_q <= 1'b0;
      err_unc_q <= 1'b0;
      fatal_q <= 1'b0;
      empty_inc_q <= 1'b0;
    end else begin
      done_valid_q <= d4_valid_q;
      done_empty_q <= advance & d4_last_q & !d4_late_q & !late4;
      err_corr_q <= d4_valid_q & d4_nonempty_q & !stopped_q & corrected;
      err_unc_q <= d4_valid_q & d4_nonempty_q & !stopped_q & uncorrectable;
      fatal_q <= fatal;
      empty_inc_q <= d4_valid_q & !d4_nonempty_q;
    end
  end

  always_ff @(posedge clk) begin
    if (d4_valid_q) begin
      done_queue_q <= d4_queue_q;
      err_cell_q <= d4_head_q;
      fatal_cause_q <= uncorrectable ? FATAL_UNCORRECTABLE : FATAL_POINTER;
    end
  end

  assign deq_done_valid = done_valid_q;
  assign deq_done_queue = done_queue_q;
  assign deq_done_empty = done_empty_q;
  assign err_corr = err_corr_q;
  assign err_unc = err_unc_q;
  assign err_cell = err_cell_q;
  assign fatal_set = fatal_q;
  assign fatal_cause = fatal_cause_q;
  assign fatal_cell = err_cell_q;
  assign empty_inc = empty_inc_q;

  // answer fifo, with the response count of each answer in a fifo of its own; an answer holds the raw
  // descriptor fields and their syndrome
  assign answer_push = d4_valid_q;
  assign answer_data = answered_empty
      ? {1'b1, 40'd0}
      : {1'b0, d4_mark_q, deq_rd_word[31:14], d4_head_q, deq_rd_syndrome};

  qm_fifo #(
    .WIDTH (ANSWER_W),
    .DEPTH (ANSWER_DEPTH)
  ) u_answer_fifo (
    .clk        (clk),
    .srst_n     (srst_n),
    .push       (answer_push),
    .push_data  (answer_data),
    .pop        (load),
    .head_valid (answer_valid),
    .head_data  (answer_head),
    .next_data  (unused_answer_next),
    .count      (answer_count),
    .room       (answer_room)
  );

  qm_fifo #(
    .WIDTH (8),
    .DEPTH (ANSWER_DEPTH)
  ) u_order_fifo (
    .clk        (clk),
    .srst_n     (srst_n),
    .push       (answer_push),
    .push_data  (resp_pushed),
    .pop        (order_release),
    .head_valid (order_valid),
    .head_data  (order_head),
    .next_data  (unused_order_next),
    .count      (unused_order_count),
    .room       (unused_order_room)
  );

  // an answer is released once every response pushed before it has been taken, and only the oldest
  // unreleased answer is compared, in every cycle, so the distance never grows far enough to wrap
  assign order_distance = resp_taken - order_head;
  assign order_release = order_valid & (order_distance < 8'd128);

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      released_q <= '0;
    end else begin
      released_q <= released_q + ANSWER_COUNT_W'(order_release) - ANSWER_COUNT_W'(load);
    end
  end

  // output register
  assign load = answer_valid & ((released_q != '0) | order_release) & (!out_valid_q | deq_desc_ready);

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      out_valid_q <= 1'b0;
      sent_q <= 1'b0;
    end else begin
      out_valid_q <= load | (out_valid_q & !deq_desc_ready);
      sent_q <= out_valid_q & deq_desc_ready & !out_q[OUT_W-1];
    end
  end

  qm_ecc_correct u_answer_correct (
    .word          ({7'd0, answer_head[38:21], 14'd0}),
    .syndrome      (answer_head[6:0]),
    .data          (answer_fixed),
    .corrected     (unused_answer_corr),
    .uncorrectable (unused_answer_unc)
  );

  assign unused_answer_low = answer_fixed[13:0];

  always_ff @(posedge clk) begin
    if (load) begin
      out_q <= {answer_head[40:39], answer_fixed[31:14], answer_head[20:7]};
    end
  end

  assign deq_desc_valid = out_valid_q;
  assign deq_desc_empty = out_q[33];
  assign deq_desc_mark = out_q[32];
  assign deq_desc_tag = out_q[31:23];
  assign deq_desc_bytes = out_q[22:15];
  assign deq_desc_eop = out_q[14];
  assign deq_desc_cell = out_q[13:0];
  assign deq_sent = sent_q;

  // request ready
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= accept_deq & evt_room_deq & (answer_room >= ANSWER_COUNT_W'(RESERVE));
    end
  end

  assign deq_ready = ready_q & arst_n;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      idle_q <= 1'b0;
    end else begin
      idle_q <= !accept & !d1_valid_q & !d2_valid_q & !d3_valid_q & !d4_valid_q & !done_valid_q
          & (answer_count == '0) & !out_valid_q;
    end
  end

  assign deq_idle = idle_q;

  // a read only under the prediction
  always_ff @(posedge clk) begin
    if (srst_n) begin
      assert (!deq_rd_valid || d2_maybe_q);
    end
  end

endmodule

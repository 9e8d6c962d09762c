module qm_control (
  input  logic        clk,
  input  logic        srst_n,

  input  logic        init_cmd,

  input  logic        enq_idle,
  input  logic        deq_idle,
  input  logic        status_idle,
  input  logic        xbar_idle,
  input  logic        fm_idle,

  input  logic        fatal_set,
  input  logic [1:0]  fatal_cause,
  input  logic [13:0] fatal_cell,
  input  logic        fm_fatal_set,
  input  logic [1:0]  fm_fatal_cause,
  input  logic [13:0] fm_fatal_cell,

  input  logic        err_corr,
  input  logic        err_unc,
  input  logic [13:0] err_cell,
  input  logic [3:0]  fm_err_corr,
  input  logic [3:0]  fm_err_unc,
  input  logic [13:0] fm_err_cell,

  input  logic        deq_sent,
  input  logic        free_accepted,
  input  logic [3:0]  drop_inc,
  input  logic [3:0]  trunc_inc,
  input  logic        empty_inc,

  input  logic        rebuild_done,
  input  logic        flush_done,

  output logic        accept_enq,
  output logic        accept_deq,
  output logic        accept_free,
  output logic        init_rec_we,
  output logic [6:0]  init_rec_addr,
  output logic        init_wr_valid,
  output logic [10:0] init_wr_word,
  output logic        rebuild_start,
  output logic        flush_start,

  output logic        st_init_busy,
  output logic        st_ready,
  output logic        st_fatal,
  output logic [31:0] st_fatal_info,
  output logic [31:0] cnt_ecc_corr,
  output logic [31:0] cnt_ecc_unc,
  output logic [31:0] st_ecc_last,
  output logic [31:0] cnt_drop [4],
  output logic [31:0] cnt_trunc [4],
  output logic [31:0] cnt_empty
);

  // a wait ends once its condition has held this many cycles, which covers the
  // registered readies and idle flags of the units
  localparam logic [2:0] QUIET_CYCLES = 3'd4;

  typedef enum logic [2:0] {
    DRAIN,
    CLOSE,
    SWEEP,
    SETTLE,
    REBUILD,
    FLUSH,
    OPEN
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        init_cmd_q;
  logic        init_start;
  logic        quiet;
  logic [2:0]  quiet_count;
  logic        quiet_done;
  logic        clear;
  logic [14:0] outstanding;
  logic        fatal_next;
  logic [2:0]  corr_count;
  logic [2:0]  unc_count;
  logic        fm_error;
  logic        fm_last_unc;

  assign init_start = init_cmd & ~init_cmd_q;

  // wait conditions
  always_comb begin
    case (state)
      DRAIN: quiet = enq_idle & deq_idle & status_idle & (outstanding == 15'd0);
      CLOSE: quiet = fm_idle & xbar_idle;
      SETTLE: quiet = xbar_idle;
      default: quiet = 1'b0;
    endcase
  end

  assign quiet_done = quiet & (quiet_count == QUIET_CYCLES - 3'd1);

  always_comb begin
    state_next = state;
    case (state)
      OPEN: begin
        if (init_start) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (quiet_done) begin
          state_next = CLOSE;
        end
      end
      CLOSE: begin
        if (quiet_done) begin
          state_next = SWEEP;
        end
      end
      SWEEP: begin
        if (init_wr_word == 11'd2047) begin
          state_next = SETTLE;
        end
      end
      SETTLE: begin
        if (quiet_done) begin
          state_next = REBUILD;
        end
      end
      REBUILD: begin
        if (rebuild_done) begin
          state_next = FLUSH;
        end
      end
      FLUSH: begin
        if (flush_done) begin
          state_next = OPEN;
        end
      end
      default: state_next = OPEN;
    endcase
  end

  // counters and fatal status restart with the rebuild
  assign clear = (state == CLOSE) & quiet_done;
  assign fatal_next = ~clear & (st_fatal | fatal_set | fm_fatal_set);

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      state <= SWEEP;
      init_cmd_q <= 1'b0;
      quiet_count <= '0;
      accept_enq <= 1'b0;
      accept_deq <= 1'b0;
      accept_free <= 1'b0;
      init_wr_valid <= 1'b1;
      init_wr_word <= '0;
      init_rec_we <= 1'b1;
      init_rec_addr <= '0;
      rebuild_start <= 1'b0;
      flush_start <= 1'b0;
      st_init_busy <= 1'b1;
      st_ready <= 1'b0;
    end else begin
      state <= state_next;
      init_cmd_q <= init_cmd;
      quiet_count <= (quiet & (state_next == state)) ? quiet_count + 3'd1 : 3'd0;
      accept_enq <= (state_next == OPEN) & ~fatal_next;
      accept_deq <= (state_next == OPEN) & ~fatal_next;
      accept_free <= ((state_next == OPEN) & ~fatal_next) | (state_next == DRAIN);
      init_wr_valid <= (state_next == SWEEP);
      init_wr_word <= (state == SWEEP) ? init_wr_word + 11'd1 : 11'd0;
      init_rec_we <= (state_next == SWEEP) & ((state != SWEEP) | (init_wr_word < 11'd127));
      init_rec_addr <= (state == SWEEP) ? init_wr_word[6:0] + 7'd1 : 7'd0;
      rebuild_start <= (state == SETTLE) & (state_next == REBUILD);
      flush_start <= (state == REBUILD) & (state_next == FLUSH);
      st_init_busy <= (state_next != OPEN);
      st_ready <= (state_next == OPEN) & ~fatal_next;
    end
  end

  // cells sent on the answer port and not yet freed
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 15'(deq_sent) - 15'(free_accepted);
    end
  end

  // fatal status, first cause kept
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      st_fatal <= 1'b0;
      st_fatal_info <= '0;
    end else begin
      st_fatal <= fatal_next;
      if (clear) begin
        st_fatal_info <= '0;
      end else if (~st_fatal & fatal_set) begin
        st_fatal_info <= {1'b1, 13'd0, fatal_cause, 2'd0, fatal_cell};
      end else if (~st_fatal & fm_fatal_set) begin
        st_fatal_info <= {1'b1, 13'd0, fm_fatal_cause, 2'd0, fm_fatal_cell};
      end
    end
  end

  // error counters
  assign corr_count = 3'(err_corr) + 3'(fm_err_corr[0]) + 3'(fm_err_corr[1]) + 3'(fm_err_corr[2]) + 3'(fm_err_corr[3]);
  assign unc_count = 3'(err_unc) + 3'(fm_err_unc[0]) + 3'(fm_err_unc[1]) + 3'(fm_err_unc[2]) + 3'(fm_err_unc[3]);
  assign fm_error = |(fm_err_corr | fm_err_unc);
  assign fm_last_unc = fm_err_unc[fm_err_cell[13:12]];

  always_ff @(posedge clk) begin
    if (!srst_n || clear) begin
      cnt_ecc_corr <= '0;
      cnt_ecc_unc <= '0;
      st_ecc_last <= '0;
      cnt_empty <= '0;
      for (int b = 0; b < 4; b++) begin
        cnt_drop[b] <= '0;
        cnt_trunc[b] <= '0;
      end
    end else begin
      cnt_ecc_corr <= cnt_ecc_corr + 32'(corr_count);
      cnt_ecc_unc <= cnt_ecc_unc + 32'(unc_count);
      if (err_corr | err_unc) begin
        st_ecc_last <= {15'd0, err_unc, 2'd0, err_cell};
      end else if (fm_error) begin
        st_ecc_last <= {15'd0, fm_last_unc, 2'd0, fm_err_cell};
      end
      cnt_empty <= cnt_empty + 32'(empty_inc);
      for (int b = 0; b < 4; b++) begin
        cnt_drop[b] <= cnt_drop[b] + 32'(drop_inc[b]);
        cnt_trunc[b] <= cnt_trunc[b] + 32'(trunc_inc[b]);
      end
    end
  end

endmodule

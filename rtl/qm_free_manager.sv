module qm_free_manager #(
  parameter int BYPASS_DEPTH = 64
) (
  input  logic        clk,
  input  logic        srst_n,
  input  logic        arst_n,
  input  logic        scan_en,

  input  logic        free_valid,
  output logic        free_ready,
  input  logic [13:0] free_cell,

  input  logic [3:0]  alloc_take,
  output logic [11:0] alloc_cell0 [4],
  output logic [11:0] alloc_cell1 [4],
  output logic [7:0]  alloc_count [4],
  output logic [12:0] bank_free [4],

  output logic        push_valid,
  output logic [13:0] push_cell,
  output logic [13:0] push_next,

  output logic [3:0]  refill_req,
  output logic [13:0] refill_cell [4],
  input  logic [3:0]  refill_grant,
  input  logic [3:0]  refill_rvalid,
  input  logic [13:0] refill_next [4],
  input  logic [3:0]  refill_corr,
  input  logic [3:0]  refill_unc,

  input  logic        accept_free,
  input  logic        wbuf_ok,
  input  logic        rebuild_start,

  output logic        fm_fatal_set,
  output logic [1:0]  fm_fatal_cause,
  output logic [13:0] fm_fatal_cell,
  output logic [3:0]  fm_err_corr,
  output logic [3:0]  fm_err_unc,
  output logic [13:0] fm_err_cell,
  output logic        free_accepted,
  output logic        fm_idle,
  output logic        rebuild_done
);

  localparam int STORE_DEPTH = BYPASS_DEPTH - 2;
  localparam int STORE_W = $clog2(STORE_DEPTH);
  localparam logic [STORE_W-1:0] STORE_LAST = STORE_W'(STORE_DEPTH - 1);
  localparam logic [7:0] FULL = 8'(BYPASS_DEPTH);
  localparam logic [7:0] HALF = 8'(BYPASS_DEPTH / 2);
  localparam logic [6:0] FILL_LAST = 7'(BYPASS_DEPTH / 2 - 1);
  localparam logic [10:0] FILL_FIRST = 11'd256;
  localparam logic [10:0] LIST_HEAD = 11'(256 + BYPASS_DEPTH / 2);
  localparam logic [11:0] LIST_LENGTH = 12'(1792 - BYPASS_DEPTH / 2);
  localparam logic [12:0] BANK_CELLS = 13'd3584;

  logic        free_ready_q;
  logic        free_take;
  logic        free_q_valid;
  logic [13:0] free_q_cell;
  logic        filling;
  logic [6:0]  fill_count;
  logic [10:0] fill_word;
  logic        fm_clk;
  logic [3:0]  payload_load;
  logic [3:0]  bank_push;
  logic [13:0] bank_push_next [4];
  logic [3:0]  bank_busy;
  logic [3:0]  bank_fatal;
  logic [1:0]  bank_fatal_cause [4];
  logic [3:0]  bank_corr;
  logic [3:0]  bank_unc;
  logic [13:0] bank_result_cell [4];
  logic        fatal_any;
  logic [1:0]  fatal_cause;
  logic [13:0] fatal_cell;
  logic        error_any;
  logic [13:0] error_cell;

  function automatic logic [STORE_W-1:0] next_slot(input logic [STORE_W-1:0] slot);
    return (slot == STORE_LAST) ? '0 : slot + 1'b1;
  endfunction

  // free port
  assign free_ready = free_ready_q & arst_n;
  assign free_take = free_valid & free_ready;
  assign free_accepted = free_q_valid;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      free_ready_q <= 1'b0;
      free_q_valid <= 1'b0;
    end else begin
      free_ready_q <= accept_free & wbuf_ok;
      free_q_valid <= free_take;
    end
  end

  always_ff @(posedge clk) begin
    if (free_take) begin
      free_q_cell <= free_cell;
    end
  end

  // rebuild fill, both halves a cycle in init order
  assign fill_word = FILL_FIRST + 11'(fill_count);

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      filling <= 1'b0;
      fill_count <= '0;
      rebuild_done <= 1'b0;
    end else begin
      rebuild_done <= filling & (fill_count == FILL_LAST);
      if (rebuild_start) begin
        filling <= 1'b1;
        fill_count <= '0;
      end else if (filling) begin
        filling <= (fill_count != FILL_LAST);
        fill_count <= fill_count + 1'b1;
      end
    end
  end

  // payload clock
  qm_clock_gate u_payload_gate (
    .clk         (clk),
    .enable      (|payload_load),
    .test_enable (scan_en),
    .gated_clk   (fm_clk)
  );

  for (genvar b = 0; b < 4; b++) begin : gen_bank
    localparam logic [1:0] BANK = 2'(b);

    logic                 to_bank;
    logic                 room;
    logic                 arrive_free;
    logic                 pushing;
    logic                 result;
    logic [11:0]          popped;
    logic                 arrive_a;
    logic [11:0]          cell_a;
    logic                 arrive_r;
    logic [11:0]          cell_r;
    logic [1:0]           arrival_count;
    logic [11:0]          arrival0;
    logic                 take;
    logic                 grant;
    logic                 grant_half_q;
    logic [1:0]           win_valid;
    logic [1:0]           win_valid_next;
    logic [11:0]          win0;
    logic [11:0]          win1;
    logic [11:0]          win0_next;
    logic [11:0]          win1_next;
    logic [1:0]           kept;
    logic [11:0]          store [STORE_DEPTH];
    logic [11:0]          store_head;
    logic [STORE_W-1:0]   store_read;
    logic [STORE_W-1:0]   store_write;
    logic [STORE_W-1:0]   store_write_b;
    logic                 store_busy;
    logic [11:0]          store_in0;
    logic [1:0]           store_in_count;
    logic                 store_out;
    logic [STORE_DEPTH-1:0] store_load0;
    logic [STORE_DEPTH-1:0] store_load1;
    logic [7:0]           total;
    logic [7:0]           occupancy;
    logic [7:0]           occupancy_base;
    logic                 below_half;
    logic [10:0]          head [2];
    logic [10:0]          head_next [2];
    logic [11:0]          length [2];
    logic [11:0]          length_next [2];
    logic [1:0]           busy;
    logic [1:0]           busy_next;
    logic [1:0]           grant_half;
    logic [1:0]           push_half;
    logic [1:0]           avail;
    logic                 oldest;
    logic                 last_half;
    logic                 prefer;
    logic                 request;
    logic                 request_half;
    logic                 bad_word;
    logic                 bad_pointer;
    logic                 follow;
    logic                 halt;
    logic [12:0]          free_count;

    assign to_bank = free_q_valid & (free_q_cell[13:12] == BANK);
    assign room = (occupancy < FULL);
    assign arrive_free = to_bank & room;
    assign pushing = to_bank & ~room;
    assign take = alloc_take[b];
    assign result = refill_rvalid[b];
    assign popped = {oldest, head[oldest]};

    // a freed and a popped cell, or two fill cells
    assign arrive_a = filling | arrive_free;
    assign cell_a = filling ? {1'b0, fill_word} : free_q_cell[11:0];
    assign arrive_r = filling | result;
    assign cell_r = filling ? {1'b1, fill_word} : popped;
    assign arrival_count = 2'(arrive_a) + 2'(arrive_r);
    assign arrival0 = arrive_a ? cell_a : cell_r;

    // the two oldest cells sit in the window, and the storage holds cells only while the window is full,
    // so it holds any exactly when the fifo holds more than two
    assign store_busy = (total > 8'd2);
    assign kept = 2'(win_valid[0]) + 2'(win_valid[1]) - 2'(take);

    always_comb begin
      win0_next = win0;
      win1_next = win1;
      win_valid_next = win_valid;
      store_in0 = arrival0;
      store_in_count = arrival_count;
      store_out = 1'b0;
      if (store_busy) begin
        if (take) begin
          win0_next = win1;
          win1_next = store_head;
          store_out = 1'b1;
        end
      end else if (kept == 2'd1) begin
        win0_next = take ? win1 : win0;
        win1_next = arrival0;
        win_valid_next = (arrival_count != 2'd0) ? 2'b11 : 2'b01;
        store_in0 = cell_r;
        store_in_count = (arrival_count == 2'd2) ? 2'd1 : 2'd0;
      end else if (kept == 2'd0) begin
        win0_next = arrival0;
        win1_next = cell_r;
        win_valid_next = (arrival_count == 2'd2) ? 2'b11 : ((arrival_count == 2'd1) ? 2'b01 : 2'b00);
        store_in_count = 2'd0;
      end
    end

    assign store_write_b = next_slot(store_write);

    always_comb begin
      store_head = '0;
      for (int i = 0; i < STORE_DEPTH; i++) begin
        store_head = store_head | (store[i] & {12{store_read == STORE_W'(i)}});
      end
    end

    always_comb begin
      for (int i = 0; i < STORE_DEPTH; i++) begin
        store_load0[i] = (store_in_count != 2'd0) & (store_write == STORE_W'(i));
        store_load1[i] = (store_in_count == 2'd2) & (store_write_b == STORE_W'(i));
      end
    end

    always_ff @(posedge fm_clk) begin
      win0 <= win0_next;
      win1 <= win1_next;
      for (int i = 0; i < STORE_DEPTH; i++) begin
        if (store_load0[i]) begin
          store[i] <= store_in0;
        end else if (store_load1[i]) begin
          store[i] <= cell_r;
        end
      end
    end

    assign payload_load[b] = arrive_a | arrive_r | take;

    // occupancy also holds a slot for every pop in flight
    assign occupancy_base = occupancy + 8'(arrive_free) - 8'(take);
    assign below_half = grant ? (occupancy_base < HALF - 8'd1) : (occupancy_base < HALF);

    always_ff @(posedge clk) begin
      if (!srst_n || rebuild_start) begin
        win_valid <= 2'b00;
        store_read <= '0;
        store_write <= '0;
        total <= '0;
        occupancy <= FULL;
        free_count <= rebuild_start ? BANK_CELLS : 13'd0;
      end else begin
        win_valid <= win_valid_next;
        store_read <= store_out ? next_slot(store_read) : store_read;
        if (store_in_count == 2'd2) begin
          store_write <= next_slot(store_write_b);
        end else if (store_in_count == 2'd1) begin
          store_write <= store_write_b;
        end
        total <= total + 8'(arrival_count) - 8'(take);
        occupancy <= occupancy_base + 8'(grant);
        free_count <= free_count + 13'(to_bank) - 13'(take);
      end
    end

    // free lists, one per half
    assign bad_word = result & refill_unc[b];
    assign bad_pointer = result & ~refill_unc[b] & (length[oldest] != '0) & (refill_next[b][13:11] != {BANK, oldest});
    assign follow = result & ~bad_word & ~bad_pointer;

    always_comb begin
      for (int h = 0; h < 2; h++) begin
        grant_half[h] = grant & (grant_half_q == 1'(h));
        push_half[h] = pushing & (free_q_cell[11] == 1'(h));
        head_next[h] = head[h];
        if (push_half[h]) begin
          head_next[h] = free_q_cell[10:0];
        end else if (follow & (oldest == 1'(h))) begin
          head_next[h] = refill_next[b][10:0];
        end
        length_next[h] = length[h] - 12'(grant_half[h]) + 12'(push_half[h]);
        busy_next[h] = (busy[h] & ~(result & (oldest == 1'(h)))) | grant_half[h];
        // the list is non-empty after this cycle, decided without waiting for length_next
        if (push_half[h] & ~grant_half[h]) begin
          avail[h] = ~busy_next[h];
        end else if (grant_half[h] & ~push_half[h]) begin
          avail[h] = (length[h] != 12'd1) & ~busy_next[h];
        end else begin
          avail[h] = (length[h] != 12'd0) & ~busy_next[h];
        end
      end
    end

    // a grant is taken a cycle late, and the crossbar ignores the request of that cycle
    always_ff @(posedge clk) begin
      if (!srst_n || rebuild_start) begin
        grant <= 1'b0;
      end else begin
        grant <= refill_grant[b];
      end
    end

    always_ff @(posedge clk) begin
      if (refill_grant[b]) begin
        grant_half_q <= request_half;
      end
    end

    // refill request, alternating halves
    assign prefer = grant ? ~grant_half_q : ~last_half;

    always_ff @(posedge clk) begin
      if (!srst_n || rebuild_start) begin
        for (int h = 0; h < 2; h++) begin
          head[h] <= LIST_HEAD;
          length[h] <= rebuild_start ? LIST_LENGTH : 12'd0;
        end
        busy <= 2'b00;
        oldest <= 1'b0;
        last_half <= 1'b1;
        request <= 1'b0;
        request_half <= 1'b0;
        halt <= 1'b0;
      end else begin
        for (int h = 0; h < 2; h++) begin
          head[h] <= head_next[h];
          length[h] <= length_next[h];
        end
        busy <= busy_next;
        if (result & busy[~oldest]) begin
          oldest <= ~oldest;
        end else if (grant & (result | (busy == 2'b00))) begin
          oldest <= grant_half_q;
        end
        if (grant) begin
          last_half <= grant_half_q;
        end
        request <= accept_free & ~halt & ~bad_word & ~bad_pointer & ~filling & below_half & (|avail);
        request_half <= avail[prefer] ? prefer : ~prefer;
        halt <= halt | bad_word | bad_pointer;
      end
    end

    assign refill_req[b] = request;
    assign refill_cell[b] = {BANK, request_half, head[request_half]};

    // list push of a freed cell that finds the FIFO full
    assign bank_push[b] = pushing;
    assign bank_push_next[b] = {BANK, free_q_cell[11], head[free_q_cell[11]]};

    // errors of a pop
    assign bank_fatal[b] = bad_word | bad_pointer;
    assign bank_fatal_cause[b] = bad_word ? qm_pkg::FATAL_UNCORRECTABLE : qm_pkg::FATAL_POINTER;
    assign bank_corr[b] = result & refill_corr[b];
    assign bank_unc[b] = bad_word;
    assign bank_result_cell[b] = {BANK, popped};
    assign bank_busy[b] = request | grant | (busy != 2'b00);

    assign alloc_cell0[b] = win0;
    assign alloc_cell1[b] = win1;
    assign alloc_count[b] = total;
    assign bank_free[b] = free_count;

    always_ff @(posedge clk) begin
      if (srst_n) begin
        assert (!take || win_valid[0]);
        assert (!(arrival_count != 2'd0) || (total + 8'(arrival_count) - 8'(take) <= FULL));
        assert (!(push_half[0] && busy[0]) && !(push_half[1] && busy[1]));
      end
    end
  end

  // list push
  assign push_valid = |bank_push;
  assign push_cell = free_q_cell;
  assign push_next = bank_push_next[free_q_cell[13:12]];

  // error reports, lowest bank first
  always_comb begin
    fatal_any = 1'b0;
    fatal_cause = qm_pkg::FATAL_UNCORRECTABLE;
    fatal_cell = bank_result_cell[0];
    error_any = 1'b0;
    error_cell = bank_result_cell[0];
    for (int b = 3; b >= 0; b--) begin
      if (bank_fatal[b]) begin
        fatal_any = 1'b1;
        fatal_cause = bank_fatal_cause[b];
        fatal_cell = bank_result_cell[b];
      end
      if (bank_corr[b] | bank_unc[b]) begin
        error_any = 1'b1;
        error_cell = bank_result_cell[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      fm_fatal_set <= 1'b0;
      fm_err_corr <= 4'd0;
      fm_err_unc <= 4'd0;
      fm_idle <= 1'b0;
    end else begin
      fm_fatal_set <= fatal_any;
      fm_err_corr <= bank_corr & ~bank_unc;
      fm_err_unc <= bank_unc;
      fm_idle <= ~free_take & ~free_q_valid & ~filling & ~rebuild_start & ~(|bank_busy);
    end
  end

  always_ff @(posedge clk) begin
    if (fatal_any) begin
      fm_fatal_cause <= fatal_cause;
      fm_fatal_cell <= fatal_cell;
    end
    if (error_any) begin
      fm_err_cell <= error_cell;
    end
  end

endmodule

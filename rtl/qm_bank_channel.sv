module qm_bank_channel #(
  parameter logic [1:0] BANK = 2'd0,
  parameter int WRITE_DEPTH = 12,
  parameter int UNROUTED_WRITES = 8
) (
  input  logic             clk,
  input  logic             buffer_clk,
  input  logic             srst_n,

  input  logic             deq_bank,
  input  logic             deq_valid,
  input  logic [11:0]      deq_cell,
  output logic [1:0][31:0] read_word,
  output logic [1:0][6:0]  read_syndrome,

  input  logic             enq_valid,
  input  logic [11:0]      enq_cell,
  input  logic [31:0]      enq_data,
  input  logic [1:0]       enq_flip,
  input  logic             push_valid,
  input  logic [11:0]      push_cell,
  input  logic [31:0]      push_data,
  input  logic [1:0]       push_flip,
  input  logic [1:0]       enq_arriving,
  input  logic [1:0]       push_arriving,
  input  logic [10:0]      enq_arriving_word,
  input  logic [10:0]      push_arriving_word,

  input  logic             refill_req,
  input  logic [11:0]      refill_cell,
  output logic             refill_grant,
  output logic             refill_rvalid,
  output logic [13:0]      refill_next,
  output logic             refill_corr,
  output logic             refill_unc,

  input  logic             init_valid,
  input  logic [10:0]      init_word,
  input  logic [10:0]      init_next_word,
  input  logic             init_linked,
  input  logic [6:0]       init_check,

  output logic             buffer_load,
  output logic             room_low,
  output logic             idle
);

  localparam int POINTER_W = $clog2(WRITE_DEPTH);
  localparam int COUNT_W = POINTER_W + 1;
  localparam logic [POINTER_W-1:0] LAST = POINTER_W'(WRITE_DEPTH - 1);
  localparam logic [COUNT_W-1:0] DEPTH_COUNT = COUNT_W'(WRITE_DEPTH);
  localparam logic [COUNT_W-1:0] ROOM_LIMIT = COUNT_W'(WRITE_DEPTH - UNROUTED_WRITES);
  localparam logic [6:0] FLIP0_SYNDROME = qm_pkg::ECC_COLUMN[0];
  localparam logic [6:0] FLIP1_SYNDROME = qm_pkg::ECC_COLUMN[1];

  logic [1:0]  refill_take;
  logic [1:0]  refill_read_q;
  logic        refill_grant_q;
  logic [1:0]  half_room_low;
  logic [1:0]  half_empty;
  logic        refill_word_valid;
  logic [13:0] refill_word;
  logic [6:0]  refill_syndrome;
  logic        refill_half;
  logic [31:0] refill_data;
  logic [17:0] unused_refill_high;
  logic        refill_data_corr;
  logic        refill_data_unc;

  // a posted word differs from its code only by the injected flips
  function automatic logic [6:0] flip_syndrome(input logic [1:0] flip);
    return (FLIP0_SYNDROME & {7{flip[0]}}) ^ (FLIP1_SYNDROME & {7{flip[1]}});
  endfunction

  function automatic logic [POINTER_W-1:0] next_slot(input logic [POINTER_W-1:0] slot);
    return (slot == LAST) ? '0 : slot + 1'b1;
  endfunction

  assign buffer_load = enq_valid | push_valid;

  for (genvar h = 0; h < 2; h++) begin : gen_half
    logic                 write_a;
    logic                 write_b;
    logic [2:0]           routed;
    logic [POINTER_W-1:0] write_ptr;
    logic [POINTER_W-1:0] write_ptr_b;
    logic [POINTER_W-1:0] write_ptr_next;
    logic [POINTER_W-1:0] read_ptr;
    logic [COUNT_W-1:0]   count;
    logic [COUNT_W-1:0]   count_kept;
    logic [COUNT_W-1:0]   count_popped;
    logic [WRITE_DEPTH-1:0] entry_valid;
    logic [WRITE_DEPTH-1:0] valid_kept;
    logic [WRITE_DEPTH-1:0] valid_popped;
    logic [WRITE_DEPTH-1:0] load_a;
    logic [WRITE_DEPTH-1:0] load_b;
    logic [WRITE_DEPTH-1:0] head;
    logic [10:0]          head_addr;
    logic [31:0]          head_data;
    logic [1:0]           head_flip;
    logic [6:0]           head_check;
    logic [10:0]          entry_addr [WRITE_DEPTH];
    logic [31:0]          entry_data [WRITE_DEPTH];
    logic [1:0]           entry_flip [WRITE_DEPTH];
    logic                 busy;
    logic                 deq_take;
    logic                 write_ready;
    logic                 refill_ready;
    logic [10:0]          slow_addr;
    logic                 slow_ce;
    logic                 macro_ce;
    logic                 macro_we;
    logic [10:0]          macro_addr;
    logic [38:0]          macro_wdata;
    logic [38:0]          macro_rdata;
    logic [6:0]           macro_syndrome;
    logic [31:0]          init_desc;
    logic [6:0]           half_check;
    logic [38:0]          init_code;
    logic                 enq_next_at_deq;
    logic                 push_next_at_deq;
    logic                 enq_next_at_slow;
    logic                 push_next_at_slow;
    logic [COUNT_W:0]     room_base;
    logic [2:0]           room_over;
    logic                 enq_at_deq;
    logic                 push_at_deq;
    logic                 enq_at_slow;
    logic                 push_at_slow;
    logic [WRITE_DEPTH-1:0] match_next;
    logic [WRITE_DEPTH-1:0] match;
    logic [WRITE_DEPTH-1:0] newer;
    logic [WRITE_DEPTH-1:0] below_next;
    logic [WRITE_DEPTH-1:0] below_q;
    logic [WRITE_DEPTH-1:0] candidates;
    logic [WRITE_DEPTH-1:0] pick;
    logic                 found;
    logic [31:0]          buffer_word;
    logic [1:0]           buffer_flip;
    logic                 enq_hit_next;
    logic                 push_hit_next;
    logic                 enq_hit;
    logic                 push_hit;

    assign write_a = enq_valid & (enq_cell[11] == 1'(h));
    assign write_b = push_valid & (push_cell[11] == 1'(h));
    assign write_ptr_b = write_a ? next_slot(write_ptr) : write_ptr;
    assign write_ptr_next = write_b ? next_slot(write_ptr_b) : write_ptr_b;
    assign busy = (count != '0);

    // dequeue read, then init write, posted write, refill read
    assign deq_take = deq_bank & (deq_cell[11] == 1'(h));
    assign write_ready = ~init_valid & busy;
    assign refill_ready = ~init_valid & ~busy & refill_req & ~refill_grant_q & (refill_cell[11] == 1'(h));
    assign refill_take[h] = refill_ready & ~deq_take;

    // the dequeue select comes late, so it only picks between prepared values
    assign slow_addr = init_valid ? init_word : (busy ? head_addr : refill_cell[10:0]);
    assign slow_ce = init_valid | busy | refill_ready;
    assign macro_addr = deq_take ? deq_cell[10:0] : slow_addr;
    assign macro_ce = deq_take ? deq_valid : slow_ce;
    assign macro_we = ~deq_take & (init_valid | busy);
    assign macro_wdata = init_valid ? init_code : {head_check ^ flip_syndrome(head_flip), head_data};

    // init word, linked to the next word of its half above the pre-allocated range
    assign init_desc = {18'd0, BANK, 1'(h), init_next_word};

    qm_ecc_encode u_half_check (
      .data  ({18'd0, BANK, 1'(h), 11'd0}),
      .check (half_check)
    );

    assign init_code = init_linked ? {init_check ^ half_check, init_desc} : 39'd0;

    qm_sram_2048x39 u_sram (
      .clk   (clk),
      .ce    (macro_ce),
      .we    (macro_we),
      .addr  (macro_addr),
      .wdata (macro_wdata),
      .rdata (macro_rdata)
    );

    // posted-write buffer
    always_comb begin
      for (int i = 0; i < WRITE_DEPTH; i++) begin
        load_a[i] = write_a & (write_ptr == POINTER_W'(i));
        load_b[i] = write_b & (write_ptr_b == POINTER_W'(i));
        head[i] = (read_ptr == POINTER_W'(i));
      end
    end

    always_comb begin
      head_addr = '0;
      head_data = '0;
      head_flip = '0;
      for (int i = 0; i < WRITE_DEPTH; i++) begin
        head_addr = head_addr | (entry_addr[i] & {11{head[i]}});
        head_data = head_data | (entry_data[i] & {32{head[i]}});
        head_flip = head_flip | (entry_flip[i] & {2{head[i]}});
      end
    end

    // the buffer keeps the descriptor with its injected flips, and the check bits are made on the way
    // to the macro; the code is linear, so the flips add their own columns back
    qm_ecc_encode u_write_check (
      .data  (head_data),
      .check (head_check)
    );

    assign routed = 3'(write_a) + 3'(write_b);
    assign count_kept = count + COUNT_W'(routed);
    assign count_popped = count_kept - COUNT_W'(write_ready);
    assign valid_kept = entry_valid | load_a | load_b;
    assign valid_popped = (entry_valid & ~(head & {WRITE_DEPTH{write_ready}})) | load_a | load_b;

    always_ff @(posedge clk) begin
      if (!srst_n) begin
        write_ptr <= '0;
        read_ptr <= '0;
        count <= '0;
        entry_valid <= '0;
      end else begin
        write_ptr <= write_ptr_next;
        if (write_ready & ~deq_take) begin
          read_ptr <= next_slot(read_ptr);
        end
        count <= deq_take ? count_kept : count_popped;
        entry_valid <= deq_take ? valid_kept : valid_popped;
      end
    end

    always_ff @(posedge buffer_clk) begin
      for (int i = 0; i < WRITE_DEPTH; i++) begin
        if (load_a[i]) begin
          entry_addr[i] <= enq_cell[10:0];
          entry_data[i] <= enq_data;
          entry_flip[i] <= enq_flip;
        end else if (load_b[i]) begin
          entry_addr[i] <= push_cell[10:0];
          entry_data[i] <= push_data;
          entry_flip[i] <= push_flip;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (srst_n) begin
        assert (count + COUNT_W'(routed) <= DEPTH_COUNT);
      end
    end

    // reads
    always_ff @(posedge clk) begin
      if (!srst_n) begin
        refill_read_q[h] <= 1'b0;
      end else begin
        refill_read_q[h] <= refill_take[h];
      end
    end

    // posted writes to the address read now, as the buffer will hold them in the next cycle; a refill
    // reads only while the buffer is empty, so it can match only the writes loaded in this cycle
    assign enq_at_deq = (enq_cell[10:0] == deq_cell[10:0]);
    assign push_at_deq = (push_cell[10:0] == deq_cell[10:0]);
    assign enq_at_slow = (enq_cell[10:0] == refill_cell[10:0]);
    assign push_at_slow = (push_cell[10:0] == refill_cell[10:0]);

    always_comb begin
      for (int i = 0; i < WRITE_DEPTH; i++) begin
        if (deq_take) begin
          match_next[i] = (entry_valid[i] & (entry_addr[i] == deq_cell[10:0])) | (load_a[i] & enq_at_deq) | (load_b[i] & push_at_deq);
        end else begin
          match_next[i] = (load_a[i] & enq_at_slow) | (load_b[i] & push_at_slow);
        end
      end
    end

    // writes entering the request registers now, which a read of the next cycle finds there
    assign enq_next_at_deq = (enq_arriving_word == deq_cell[10:0]);
    assign push_next_at_deq = (push_arriving_word == deq_cell[10:0]);
    assign enq_next_at_slow = (enq_arriving_word == refill_cell[10:0]);
    assign push_next_at_slow = (push_arriving_word == refill_cell[10:0]);
    assign enq_hit_next = enq_arriving[h] & (deq_take ? enq_next_at_deq : enq_next_at_slow);
    assign push_hit_next = push_arriving[h] & (deq_take ? push_next_at_deq : push_next_at_slow);

    always_ff @(posedge clk) begin
      match <= match_next;
    end

    always_ff @(posedge clk) begin
      if (!srst_n) begin
        enq_hit <= 1'b0;
        push_hit <= 1'b0;
      end else begin
        enq_hit <= enq_hit_next;
        push_hit <= push_hit_next;
      end
    end

    // entries below the write pointer of the next cycle, registered so the search of D3 does not decode
    // the pointer
    always_comb begin
      for (int i = 0; i < WRITE_DEPTH; i++) begin
        below_next[i] = (POINTER_W'(i) < write_ptr_next);
      end
    end

    always_ff @(posedge clk) begin
      if (!srst_n) begin
        below_q <= '0;
      end else begin
        below_q <= below_next;
      end
    end

    // newest posted write to the address read in the previous cycle
    assign newer = match & below_q;

    // entries below the write pointer are newer than those above it once the buffer has wrapped
    assign candidates = (newer != '0) ? newer : match;

    always_comb begin
      found = 1'b0;
      for (int i = WRITE_DEPTH - 1; i >= 0; i--) begin
        pick[i] = candidates[i] & ~found;
        found = found | candidates[i];
      end
    end

    always_comb begin
      buffer_word = '0;
      buffer_flip = '0;
      for (int i = 0; i < WRITE_DEPTH; i++) begin
        buffer_word = buffer_word | (entry_data[i] & {32{pick[i]}});
        buffer_flip = buffer_flip | (entry_flip[i] & {2{pick[i]}});
      end
    end

    // syndrome of the macro word next to the macro, in parallel with the search
    qm_ecc_syndrome u_syndrome (
      .word     (macro_rdata),
      .syndrome (macro_syndrome)
    );


    // a push enters the buffer behind an enqueue write of the same cycle
    always_comb begin
      if (push_hit) begin
        read_word[h] = push_data;
        read_syndrome[h] = flip_syndrome(push_flip);
      end else if (enq_hit) begin
        read_word[h] = enq_data;
        read_syndrome[h] = flip_syndrome(enq_flip);
      end else if (found) begin
        read_word[h] = buffer_word;
        read_syndrome[h] = flip_syndrome(buffer_flip);
      end else begin
        read_word[h] = macro_rdata[31:0];
        read_syndrome[h] = macro_syndrome;
      end
    end

    // writes already routed to this half, besides those not yet routed; the sum of the settled terms is
    // compared for each count of arriving writes, which come late
    assign room_base = {1'b0, count} + (COUNT_W + 1)'(routed);
    assign room_over[0] = room_base > {1'b0, ROOM_LIMIT};
    assign room_over[1] = room_base + (COUNT_W + 1)'(1) > {1'b0, ROOM_LIMIT};
    assign room_over[2] = room_base + (COUNT_W + 1)'(2) > {1'b0, ROOM_LIMIT};

    always_comb begin
      case ({enq_arriving[h], push_arriving[h]})
        2'b00: half_room_low[h] = room_over[0];
        2'b11: half_room_low[h] = room_over[2];
        default: half_room_low[h] = room_over[1];
      endcase
    end
    assign half_empty[h] = ~busy;
  end

  assign refill_grant = |refill_take;
  assign room_low = |half_room_low;

  // refill word, returned three cycles after the grant; the request of the cycle after a
  // grant is still the granted one and is ignored
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      refill_grant_q <= 1'b0;
      refill_word_valid <= 1'b0;
      refill_rvalid <= 1'b0;
    end else begin
      refill_grant_q <= refill_grant;
      refill_word_valid <= |refill_read_q;
      refill_rvalid <= refill_word_valid;
    end
  end

  assign refill_half = refill_read_q[1];

  always_ff @(posedge clk) begin
    if (|refill_read_q) begin
      refill_word <= read_word[refill_half][13:0];
      refill_syndrome <= read_syndrome[refill_half];
    end
  end

  qm_ecc_correct u_refill_correct (
    .word          ({25'd0, refill_word}),
    .syndrome      (refill_syndrome),
    .data          (refill_data),
    .corrected     (refill_data_corr),
    .uncorrectable (refill_data_unc)
  );

  always_ff @(posedge clk) begin
    if (refill_word_valid) begin
      refill_next <= refill_data[13:0];
      refill_corr <= refill_data_corr;
      refill_unc <= refill_data_unc;
    end
  end

  assign unused_refill_high = refill_data[31:14];

  assign idle = (&half_empty) & ~enq_valid & ~push_valid & ~(|refill_read_q) & ~refill_word_valid & ~refill_rvalid;

endmodule

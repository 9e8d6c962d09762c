module qm_tb_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  int          cycle,
  input  logic        enq_addr_valid,
  output logic        enq_addr_ready,
  input  logic        deq_desc_valid,
  input  logic        deq_desc_ready,
  input  logic        deq_desc_empty,
  input  logic [13:0] deq_desc_cell,
  output logic        free_valid,
  input  logic        free_ready,
  output logic [13:0] free_cell
);
  import qm_tb_pkg::*;

  typedef struct packed {
    logic [13:0] address;
    int release_cycle;
  } held_t;

  held_t held[BANKS][$];
  int response_ready_rate;
  int delay_min;
  int delay_max;
  bit [3:0] hold_banks;
  int unsigned rng;
  int next_bank;
  int responses;
  int freed;
  logic reset_seen;
  bit response_hold;

  initial begin
    enq_addr_ready = 1;
    free_valid = 0;
    free_cell = 0;
    response_ready_rate = 256;
    delay_min = 2;
    delay_max = 20;
    hold_banks = 0;
    rng = 32'h0BAD_CAFE;
    next_bank = 0;
    responses = 0;
    freed = 0;
    reset_seen = 0;
    response_hold = 0;
  end

  function automatic int unsigned random32();
    rng = next_random(rng);
    return rng;
  endfunction

  function automatic void seed(input int unsigned value);
    rng = value | 1;
  endfunction

  function automatic void set_response_rate(input int rate);
    response_ready_rate = rate;
  endfunction

  function automatic void set_delay(input int low, input int high);
    delay_min = low;
    delay_max = high;
  endfunction

  function automatic void set_hold(input bit [3:0] banks);
    hold_banks = banks;
  endfunction

  function automatic void set_response_hold(input bit hold);
    response_hold = hold;
  endfunction

  function automatic int held_count();
    return held[0].size() + held[1].size() + held[2].size() + held[3].size();
  endfunction

  function automatic bit idle();
    return held_count() == 0 && !free_valid;
  endfunction

  // pick a released cell, looking a few entries deep so that frees leave out of order
  function automatic bit pick(output logic [13:0] address);
    int bank;
    for (int k = 0; k < BANKS; k++) begin
      bank = (next_bank + k) % BANKS;
      if (!hold_banks[bank]) begin
        for (int i = 0; i < held[bank].size() && i < 4; i++) begin
          if (held[bank][i].release_cycle <= cycle) begin
            address = held[bank][i].address;
            held[bank].delete(i);
            next_bank = (bank + 1) % BANKS;
            return 1;
          end
        end
      end
    end
    return 0;
  endfunction

  always @(posedge clk) begin
    held_t entry;
    logic [13:0] address;
    if (!rst_n) begin
      if (!reset_seen) begin
        for (int b = 0; b < BANKS; b++) held[b].delete();
        hold_banks = 0;
        response_hold = 0;
      end
      reset_seen = 1;
    end else begin
      reset_seen = 0;
    end

    if (enq_addr_valid && enq_addr_ready) responses++;

    if (rst_n && deq_desc_valid && deq_desc_ready && !deq_desc_empty) begin
      entry.address = deq_desc_cell;
      entry.release_cycle = cycle + delay_min + int'(random32() % (delay_max - delay_min + 1));
      held[deq_desc_cell[13:12]].push_back(entry);
    end

    if (free_valid && free_ready) freed++;

    if (!rst_n) begin
      free_valid <= 0;
    end else if (!free_valid || free_ready) begin
      if (pick(address)) begin
        free_valid <= 1;
        free_cell <= address;
      end else begin
        free_valid <= 0;
      end
    end

    enq_addr_ready <= !response_hold && int'(random32() % 256) < response_ready_rate;
  end

endmodule

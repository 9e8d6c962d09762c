package qm_pkg;

  // sizes
  localparam int QUEUES = 512;
  localparam int QUEUE_W = 9;
  localparam int BANKS = 4;
  localparam int CELL_W = 14;
  localparam int INDEX_W = 12;
  localparam int WORD_W = 11;
  localparam int DESC_W = 32;
  localparam int CODE_W = 39;
  localparam int CHECK_W = 7;
  localparam int COUNT_W = 15;
  localparam int FREE_W = 13;
  localparam int REC_WORDS = 128;
  localparam int REC_W = 64;
  localparam int BANK_WORDS = 2048;
  localparam int PREALLOC_WORDS = 256;
  localparam int BANK_FREE_CELLS = 3584;

  // descriptor fields
  localparam int DESC_NEXT_LSB = 0;
  localparam int DESC_EOP = 14;
  localparam int DESC_BYTES_LSB = 15;
  localparam int DESC_TAG_LSB = 23;

  // record fields
  localparam int REC_TURN_LSB = 56;
  localparam int REC_STATE_LSB = 58;

  // packet states
  localparam logic [1:0] PKT_IDLE = 2'b00;
  localparam logic [1:0] PKT_OPEN = 2'b01;
  localparam logic [1:0] PKT_TRUNC = 2'b11;
  localparam logic [1:0] PKT_REJECT = 2'b10;

  // fatal causes
  localparam logic [1:0] FATAL_UNCORRECTABLE = 2'd1;
  localparam logic [1:0] FATAL_POINTER = 2'd2;

  function automatic logic [CELL_W-1:0] initial_cell(input logic [8:0] queue, input logic [1:0] sublist);
    return {sublist, queue[0], 3'b000, queue[8:1]};
  endfunction

  function automatic logic [1:0] initial_turn(input logic [8:0] queue);
    return queue[1:0] + queue[8:7];
  endfunction

endpackage

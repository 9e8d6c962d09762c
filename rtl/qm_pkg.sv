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

  // register map, byte addresses
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_FATAL_INFO = 12'h00C;
  localparam logic [11:0] REG_ECC_CORRECTED = 12'h010;
  localparam logic [11:0] REG_ECC_UNCORRECTABLE = 12'h014;
  localparam logic [11:0] REG_ECC_LAST = 12'h018;
  localparam logic [11:0] REG_ECC_INJECT = 12'h01C;
  localparam logic [11:0] REG_ADMIT_RESERVE = 12'h020;
  localparam logic [11:0] REG_PORT_WM = 12'h030;
  localparam logic [11:0] REG_DROP_COUNT = 12'h040;
  localparam logic [11:0] REG_TRUNC_COUNT = 12'h050;
  localparam logic [11:0] REG_EMPTY_DEQ_COUNT = 12'h060;
  localparam logic [11:0] REG_FREE_COUNT = 12'h070;

  // register values after reset
  localparam logic [31:0] ID_VALUE = 32'h514D_0001;
  localparam logic [12:0] ADMIT_RESERVE_RESET = 13'd64;
  localparam logic [14:0] WM_HIGH_RESET = 15'h7FFF;
  localparam logic [14:0] WM_OFFSET_RESET = 15'd0;

  // axi responses
  localparam logic [1:0] AXI_OKAY = 2'b00;
  localparam logic [1:0] AXI_SLVERR = 2'b10;

  function automatic logic [CELL_W-1:0] initial_cell(input logic [8:0] queue, input logic [1:0] sublist);
    return {sublist, queue[0], 3'b000, queue[8:1]};
  endfunction

  function automatic logic [1:0] initial_turn(input logic [8:0] queue);
    return queue[1:0] + queue[8:7];
  endfunction

  // hsiao (39,32) columns of the data bits, bit r of column i feeds check bit r
  localparam logic [31:0][6:0] ECC_COLUMN = {
    7'h70, 7'h68, 7'h58, 7'h38, 7'h64, 7'h54, 7'h34, 7'h4c,
    7'h2c, 7'h1c, 7'h52, 7'h32, 7'h4a, 7'h2a, 7'h1a, 7'h46,
    7'h26, 7'h16, 7'h0e, 7'h61, 7'h51, 7'h31, 7'h49, 7'h29,
    7'h45, 7'h25, 7'h15, 7'h0d, 7'h43, 7'h23, 7'h13, 7'h0b
  };

endpackage

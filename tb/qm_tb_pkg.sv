package qm_tb_pkg;

  // sizes
  localparam int QUEUES = 512;
  localparam int BANKS = 4;
  localparam int CELLS = 16384;
  localparam int BANK_FREE_CELLS = 3584;

  // register map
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
  localparam logic [31:0] ID_VALUE = 32'h514D_0001;

  localparam int DEFAULT_RESERVE = 64;
  localparam int DEFAULT_HIGH = 32'h7FFF;
  localparam int DEFAULT_OFFSET = 0;

  // packet states
  localparam logic [1:0] PKT_IDLE = 2'b00;
  localparam logic [1:0] PKT_OPEN = 2'b01;
  localparam logic [1:0] PKT_TRUNC = 2'b11;
  localparam logic [1:0] PKT_REJECT = 2'b10;

  // cell ownership
  localparam byte OWN_FREE = 0;
  localparam byte OWN_TAIL = 1;
  localparam byte OWN_QUEUED = 2;
  localparam byte OWN_BUFFER = 3;

  typedef struct packed {
    logic [8:0] queue;
    logic eop;
    logic [7:0] bytes;
    logic [8:0] tag;
    int not_before;
  } enq_request_t;

  typedef struct packed {
    logic [8:0] queue;
    int not_before;
  } deq_request_t;

  int unsigned error_count = 0;
  int unsigned error_limit = 20;

  function automatic void bench_error(input int cycle, input string text);
    error_count++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  function automatic int unsigned next_random(input int unsigned state);
    int unsigned x;
    x = state;
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    return x;
  endfunction

  function automatic logic [13:0] initial_cell(input int queue, input int sublist);
    logic [8:0] q;
    logic [1:0] j;
    q = queue[8:0];
    j = sublist[1:0];
    return {j, q[0], 3'b000, q[8:1]};
  endfunction

  function automatic logic [1:0] initial_turn(input int queue);
    logic [8:0] q;
    q = queue[8:0];
    return q[1:0] + q[8:7];
  endfunction

endpackage

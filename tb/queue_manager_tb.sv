module queue_manager_tb;
  import qm_tb_pkg::*;

  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;
  int cycle;
  real period_ns;
  real measured_period_ns;
  string test_name;
  int unsigned seed;
  int max_cycles;

  logic enq_valid;
  logic enq_ready;
  logic [8:0] enq_queue;
  logic enq_eop;
  logic [7:0] enq_bytes;
  logic [8:0] enq_tag;
  logic enq_addr_valid;
  logic enq_addr_ready;
  logic [13:0] enq_addr_cell;
  logic enq_addr_drop;
  logic deq_valid;
  logic deq_ready;
  logic [8:0] deq_queue;
  logic deq_desc_valid;
  logic deq_desc_ready;
  logic [13:0] deq_desc_cell;
  logic deq_desc_eop;
  logic [7:0] deq_desc_bytes;
  logic [8:0] deq_desc_tag;
  logic deq_desc_mark;
  logic deq_desc_empty;
  logic [1:0] deq_evt_valid;
  logic deq_evt_ready;
  logic [17:0] deq_evt_queue;
  logic [1:0] deq_evt_nonempty;
  logic free_valid;
  logic free_ready;
  logic [13:0] free_cell;
  logic axi_awvalid;
  logic axi_awready;
  logic [11:0] axi_awaddr;
  logic axi_wvalid;
  logic axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [11:0] axi_araddr;
  logic axi_rvalid;
  logic axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  queue_manager dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .enq_valid(enq_valid),
    .enq_ready(enq_ready),
    .enq_queue(enq_queue),
    .enq_eop(enq_eop),
    .enq_bytes(enq_bytes),
    .enq_tag(enq_tag),
    .enq_addr_valid(enq_addr_valid),
    .enq_addr_ready(enq_addr_ready),
    .enq_addr_cell(enq_addr_cell),
    .enq_addr_drop(enq_addr_drop),
    .deq_valid(deq_valid),
    .deq_ready(deq_ready),
    .deq_queue(deq_queue),
    .deq_desc_valid(deq_desc_valid),
    .deq_desc_ready(deq_desc_ready),
    .deq_desc_cell(deq_desc_cell),
    .deq_desc_eop(deq_desc_eop),
    .deq_desc_bytes(deq_desc_bytes),
    .deq_desc_tag(deq_desc_tag),
    .deq_desc_mark(deq_desc_mark),
    .deq_desc_empty(deq_desc_empty),
    .deq_evt_valid(deq_evt_valid),
    .deq_evt_ready(deq_evt_ready),
    .deq_evt_queue(deq_evt_queue),
    .deq_evt_nonempty(deq_evt_nonempty),
    .free_valid(free_valid),
    .free_ready(free_ready),
    .free_cell(free_cell),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  qm_tb_source u_source (
    .clk(clk),
    .rst_n(rst_n),
    .cycle(cycle),
    .enq_valid(enq_valid),
    .enq_ready(enq_ready),
    .enq_queue(enq_queue),
    .enq_eop(enq_eop),
    .enq_bytes(enq_bytes),
    .enq_tag(enq_tag)
  );

  qm_tb_buffer u_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .cycle(cycle),
    .enq_addr_valid(enq_addr_valid),
    .enq_addr_ready(enq_addr_ready),
    .deq_desc_valid(deq_desc_valid),
    .deq_desc_ready(deq_desc_ready),
    .deq_desc_empty(deq_desc_empty),
    .deq_desc_cell(deq_desc_cell),
    .free_valid(free_valid),
    .free_ready(free_ready),
    .free_cell(free_cell)
  );

  qm_tb_scheduler u_scheduler (
    .clk(clk),
    .rst_n(rst_n),
    .cycle(cycle),
    .deq_valid(deq_valid),
    .deq_ready(deq_ready),
    .deq_queue(deq_queue),
    .deq_desc_valid(deq_desc_valid),
    .deq_desc_ready(deq_desc_ready),
    .deq_desc_empty(deq_desc_empty),
    .deq_evt_valid(deq_evt_valid),
    .deq_evt_ready(deq_evt_ready),
    .deq_evt_queue(deq_evt_queue),
    .deq_evt_nonempty(deq_evt_nonempty)
  );

  qm_tb_axi_master u_axi (
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .cycle(cycle),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp)
  );

  qm_tb_scoreboard u_score (
    .clk(clk),
    .rst_n(rst_n),
    .cycle(cycle),
    .enq_valid(enq_valid),
    .enq_ready(enq_ready),
    .enq_queue(enq_queue),
    .enq_eop(enq_eop),
    .enq_bytes(enq_bytes),
    .enq_tag(enq_tag),
    .enq_addr_valid(enq_addr_valid),
    .enq_addr_ready(enq_addr_ready),
    .enq_addr_cell(enq_addr_cell),
    .enq_addr_drop(enq_addr_drop),
    .deq_valid(deq_valid),
    .deq_ready(deq_ready),
    .deq_queue(deq_queue),
    .deq_desc_valid(deq_desc_valid),
    .deq_desc_ready(deq_desc_ready),
    .deq_desc_cell(deq_desc_cell),
    .deq_desc_eop(deq_desc_eop),
    .deq_desc_bytes(deq_desc_bytes),
    .deq_desc_tag(deq_desc_tag),
    .deq_desc_mark(deq_desc_mark),
    .deq_desc_empty(deq_desc_empty),
    .deq_evt_valid(deq_evt_valid),
    .deq_evt_ready(deq_evt_ready),
    .deq_evt_queue(deq_evt_queue),
    .deq_evt_nonempty(deq_evt_nonempty),
    .free_valid(free_valid),
    .free_ready(free_ready),
    .free_cell(free_cell)
  );

  // axi_clk rises on every other rising edge of clk
  initial begin
    clk = 0;
    axi_clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
      if (clk) axi_clk = ~axi_clk;
    end
  end

  initial cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // watchdog
  always @(posedge clk) begin
    if (cycle > max_cycles) begin
      bench_error(cycle, $sformatf("watchdog: test %s still running after %0d cycles", test_name, max_cycles));
      finish_bench();
    end
    if (error_count >= error_limit) begin
      $display("stopping after %0d errors", error_count);
      finish_bench();
    end
  end

  // no register port accepts while its logic is in reset
  always @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      if (axi_awready === 1'b1 || axi_wready === 1'b1 || axi_arready === 1'b1)
        bench_error(cycle, $sformatf("AXI ready while axi_rst_n is asserted (aw %b w %b ar %b)", axi_awready, axi_wready, axi_arready));
    end else if ($isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid})) begin
      bench_error(cycle, "unknown value on an AXI valid or ready");
    end
  end

  // posted-write buffer of bank 0 macro A, rebuilt from the port traffic while the limit case runs; the
  // case keeps the bank 0 bypass FIFO full beforehand, so a freed cell of the macro is pushed exactly when
  // no enqueue took a cell since the FIFO last filled
  localparam int LIMIT_SPAN = 512;
  localparam int LIMIT_ROOM = 4;
  localparam int LIMIT_FIFO = 32;
  bit limit_watch = 0;
  int limit_start;
  bit limit_writer[QUEUES];
  bit limit_reader[QUEUES];
  bit limit_write[LIMIT_SPAN];
  bit limit_free[LIMIT_SPAN];
  bit limit_free_macro[LIMIT_SPAN];
  bit limit_read[LIMIT_SPAN];
  bit limit_closed[LIMIT_SPAN];
  int limit_entries;
  int limit_routed;
  int limit_fifo;
  int limit_peak;
  int limit_exact;
  int limit_closures;

  task automatic limit_begin(input int start);
    limit_start = start;
    for (int i = 0; i < LIMIT_SPAN; i++) begin
      limit_write[i] = 0;
      limit_free[i] = 0;
      limit_free_macro[i] = 0;
      limit_read[i] = 0;
      limit_closed[i] = 0;
    end
    limit_entries = 0;
    limit_routed = 0;
    limit_fifo = LIMIT_FIFO;
    limit_watch = 1;
  endtask

  always @(posedge clk) begin
    int t;
    int arriving;
    bit push;
    if (limit_watch && cycle >= limit_start && cycle - limit_start + 4 < LIMIT_SPAN) begin
      t = cycle - limit_start;

      // writes reach the crossbar in E3, a freed cell meets the FIFO a cycle after its accept, and a
      // dequeue holds its macro in D2
      if (enq_valid && enq_ready) begin
        if (!limit_writer[enq_queue]) bench_error(cycle, $sformatf("buffer limit: enqueue of queue %0d in the window", enq_queue));
        limit_write[t + 3] = 1;
      end
      if (free_valid && free_ready && free_cell[13:12] == 2'd0) begin
        limit_free[t + 1] = 1;
        limit_free_macro[t + 1] = !free_cell[11];
      end
      if (deq_valid && deq_ready && limit_reader[deq_queue]) limit_read[t + 2] = 1;

      if (limit_closed[t] && (enq_ready === 1'b1 || free_ready === 1'b1))
        bench_error(cycle, $sformatf("buffer limit: ports open (enq_ready %b free_ready %b) with %0d writes held for bank 0 macro A",
                                     enq_ready, free_ready, limit_entries + limit_routed));

      push = limit_free[t] && limit_fifo == LIMIT_FIFO;
      arriving = int'(limit_write[t]) + int'(push && limit_free_macro[t]);
      if (limit_entries + limit_routed + arriving > LIMIT_ROOM) begin
        limit_closed[t + 2] = 1;
        limit_closures++;
      end
      if (limit_entries + limit_routed == LIMIT_ROOM - 1 && arriving == 2) limit_exact++;
      limit_fifo = limit_fifo + int'(limit_free[t] && !push) - int'(limit_write[t]);
      limit_entries = limit_entries + limit_routed - int'(limit_entries != 0 && !limit_read[t]);
      limit_routed = arriving;
      if (limit_entries + limit_routed > limit_peak) limit_peak = limit_entries + limit_routed;
    end
  end

  function automatic void finish_bench();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("test %s: %0d errors", test_name, error_count);
    end
    $finish;
  endfunction

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // registers
  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    u_axi.write(address, data, response);
    if (response != 2'b00) bench_error(cycle, $sformatf("AXI write 0x%03h: response %0d, expected OKAY", address, response));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    u_axi.read(address, data, response);
    if (response != 2'b00) bench_error(cycle, $sformatf("AXI read 0x%03h: response %0d, expected OKAY", address, response));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string label);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) bench_error(cycle, $sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h", label, address, data, expected));
  endtask

  task automatic set_watermark(input int port, input int high, input int offset);
    u_score.watermark_change(port, high, offset);
    reg_write(REG_PORT_WM + 12'(4 * port), {1'b0, 15'(offset), 1'b0, 15'(high)});
    u_score.settings_settled(16);
  endtask

  task automatic set_reserve(input int reserve);
    u_score.reserve_change(reserve);
    reg_write(REG_ADMIT_RESERVE, 32'(reserve));
    u_score.settings_settled(16);
  endtask

  task automatic wait_ready(input string label);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      cycles(40);
      reg_read(REG_STATUS, status);
      polls++;
      if (polls > 200) begin
        bench_error(cycle, $sformatf("%s: ports not open (STATUS 0x%08h)", label, status));
        return;
      end
    end while (!(status[1] && !status[0]));
    if (status[2]) bench_error(cycle, $sformatf("%s: STATUS shows FATAL after initialisation", label));
  endtask

  task automatic init_start(input string label);
    logic [31:0] status;
    int polls;
    int response_cycle;
    reg_write(REG_CONTROL, 32'h1);
    response_cycle = u_axi.response_cycle;
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
      if (polls > 2000) begin
        bench_error(cycle, $sformatf("%s: init command never showed INIT_BUSY", label));
        return;
      end
    end while (!status[0]);

    // the ports are closed once the command's write response has been taken
    if (u_score.last_accept_cycle > response_cycle)
      bench_error(cycle, $sformatf("%s: request accepted in cycle %0d, after the init command's response in cycle %0d", label,
                                   u_score.last_accept_cycle, response_cycle));
    u_score.init_observed();
  endtask

  task automatic init_command(input string label, input bit write_again = 0);
    init_start(label);
    if (write_again) reg_write(REG_CONTROL, 32'h1);
    wait_ready(label);
    u_score.init_complete();

    // a command written while initialisation ran starts no second one
    if (write_again) begin
      for (int i = 0; i < 3; i++) begin
        cycles(400);
        reg_expect(REG_STATUS, 32'h2, $sformatf("%s: STATUS after a second init command", label));
      end
    end
  endtask

  // wait until every request is answered, the buffer has freed what it holds and no event has been
  // offered for 40 cycles. Events can queue inside the block for many cycles while the scheduler
  // holds deq_evt_ready low, so a fixed wait after the last answer is not enough.
  task automatic quiet(input string label, input bit with_buffer = 1);
    int waited;
    int still;
    waited = 0;
    still = 0;
    while (still < 40) begin
      if (u_source.idle() && u_scheduler.idle() && u_score.outstanding_clear() && (!with_buffer || u_buffer.idle())
          && deq_evt_valid == 2'b00) begin
        still++;
      end else begin
        still = 0;
      end
      cycles(1);
      waited++;
      if (waited > 20000) begin
        bench_error(cycle, $sformatf("%s: traffic did not settle (source %0d scheduler %0d score %0d buffer %0d events %b)", label,
                                     u_source.idle(), u_scheduler.idle(), u_score.outstanding_clear(), u_buffer.idle(),
                                     deq_evt_valid));
        return;
      end
    end
    u_score.check_quiescent(label);
  endtask

  task automatic stop_traffic();
    u_source.stop();
    u_scheduler.stop();
  endtask

  // dequeue until the scheduler and the model both see every queue empty
  task automatic empty_all(input string label);
    int waited;
    stop_traffic();
    u_buffer.set_hold(0);
    u_buffer.set_response_hold(0);
    quiet(label, 0);
    waited = 0;
    while (u_score.queued_total() != 0) begin
      for (int q = 0; q < QUEUES; q++)
        for (int i = 0; i < u_score.occupancy(q); i++) u_scheduler.push(q);
      while (!u_scheduler.idle()) cycles(1);
      quiet(label, 0);
      waited++;
      if (waited > 4) begin
        bench_error(cycle, $sformatf("%s: %0d cells still queued after dequeuing every queue", label, u_score.queued_total()));
        return;
      end
    end
    quiet(label, 1);
  endtask

  task automatic check_counters(input string label);
    for (int b = 0; b < BANKS; b++) begin
      reg_expect(REG_DROP_COUNT + 12'(4 * b), u_score.expect_drop[b], $sformatf("%s: DROP_COUNT[%0d]", label, b));
      reg_expect(REG_TRUNC_COUNT + 12'(4 * b), u_score.expect_trunc[b], $sformatf("%s: TRUNC_COUNT[%0d]", label, b));
      reg_expect(REG_FREE_COUNT + 12'(4 * b), u_score.free_count(b), $sformatf("%s: FREE_COUNT[%0d]", label, b));
    end
    reg_expect(REG_EMPTY_DEQ_COUNT, u_score.expect_empty, $sformatf("%s: EMPTY_DEQ_COUNT", label));
  endtask

  task automatic check_ecc(input int corrected, input int uncorrectable, input string label);
    reg_expect(REG_ECC_CORRECTED, corrected, $sformatf("%s: ECC_CORRECTED", label));
    reg_expect(REG_ECC_UNCORRECTABLE, uncorrectable, $sformatf("%s: ECC_UNCORRECTABLE", label));
  endtask

  task automatic traffic_defaults();
    u_buffer.set_response_rate(256);
    u_buffer.set_delay(2, 20);
    u_buffer.set_hold(0);
    u_scheduler.set_backpressure(256, 256);
  endtask

  task automatic reset_both();
    rst_n = 0;
    axi_rst_n = 0;
    cycles(12);
    $asserton(0, dut);
    #(period_ns * 0.3);
    rst_n = 1;
    axi_rst_n = 1;
    wait_ready("reset");
    reg_expect(REG_ID, ID_VALUE, "ID");
  endtask

  task automatic measure_period();
    realtime first;
    @(posedge clk);
    first = $realtime;
    @(posedge clk);
    measured_period_ns = ($realtime - first);
  endtask

  // review cases on normal traffic
  task automatic test_directed();
    int base;
    int answers;
    int enq_start;
    int deq_start;
    int start;
    int freed_start;
    traffic_defaults();

    // empty dequeues of the queue enqueued last leave its head macro (bank 3, macro A) to free-list pushes
    u_buffer.set_hold(4'b1000);
    for (int q = 0; q < QUEUES; q++) if (q != 6) u_source.push(q, 1);
    quiet("pushes beside empty dequeues", 0);
    for (int q = 0; q < QUEUES; q++) if (q != 6) u_scheduler.push(q);
    quiet("pushes beside empty dequeues", 0);
    u_source.push(6, 1);
    quiet("pushes beside empty dequeues", 0);
    cycles(10);
    u_scheduler.push(6);
    quiet("pushes beside empty dequeues", 0);
    u_scheduler.set_single(256, 6);
    cycles(30);
    start = cycle;
    freed_start = u_buffer.freed;
    u_buffer.set_hold(0);
    while (!u_buffer.idle() && cycle < start + 2000) cycles(1);
    $display("pushes beside empty dequeues: %0d cells freed in %0d cycles", u_buffer.freed - freed_start, cycle - start);
    if (cycle - start > 400)
      bench_error(cycle, $sformatf("frees of bank 3 beside empty dequeues of queue 6 took %0d cycles", cycle - start));
    u_scheduler.stop();
    quiet("pushes beside empty dequeues");
    check_counters("pushes beside empty dequeues");

    // empty dequeues after init read no word and count no error
    for (int k = 0; k < 64; k++) u_scheduler.push((k * 37) % QUEUES);
    quiet("empty dequeues after init");
    check_ecc(0, 0, "empty dequeues after init");

    // turns and pre-allocated cells spread over banks and macros after init
    for (int q = 0; q < QUEUES; q++) u_source.push(q, 1);
    quiet("turn spreading", 0);
    empty_all("turn spreading");
    check_counters("turn spreading");

    // init command in mid-traffic, every request answered and every cell owned once
    u_buffer.set_response_rate(200);
    u_buffer.set_delay(5, 60);
    u_scheduler.set_backpressure(200, 160);
    u_source.set_random(200, 0, 64, 4);
    u_scheduler.set_random(200, 20, 0, 64);
    cycles(1500);
    init_command("init in traffic");
    cycles(1000);
    empty_all("after init command");
    check_counters("after init command");
    traffic_defaults();

    // write buffer: dequeue reads on bank 0 macro A in every cycle while enqueues post writes to it
    init_command("write buffer setup", 1);
    for (int q = 256; q < QUEUES; q++) if (initial_turn(q) == 0) u_source.push(q, 1);
    quiet("write buffer setup", 0);
    for (int q = 256; q < QUEUES; q++) if (initial_turn(q) == 0 && q % 2 == 0) u_scheduler.push(q);
    for (int q = 0; q < 256; q++) if (initial_turn(q) == 0 && q % 2 == 0) u_source.push(q, 1);
    for (int q = 0; q < 256; q++) u_source.push(q, 1);
    for (int q = 256; q < QUEUES; q++) if (initial_turn(q) == 0 && q % 2 == 1) u_scheduler.push(q);
    quiet("write buffer", 0);
    empty_all("write buffer");

    // dequeue turn holds on an empty dequeue
    base = cycle + 10;
    u_source.push(5, 1, base);
    u_scheduler.push(5, base + 10);
    u_scheduler.push(5, base + 20);
    u_source.push(5, 1, base + 30);
    u_scheduler.push(5, base + 40);
    quiet("empty dequeue turn");
    base = cycle + 10;
    u_source.push(6, 1, base);
    u_scheduler.push(6, base + 6);
    u_scheduler.push(6, base + 7);
    u_source.push(6, 1, base + 8);
    u_scheduler.push(6, base + 12);
    quiet("empty dequeue turn, close");

    // empty dequeues answered in request order
    base = cycle + 10;
    u_source.push(5, 1, base);
    u_source.push(200, 1);
    u_scheduler.push(5, base + 10);
    u_scheduler.push(5);
    u_scheduler.push(200);
    quiet("empty answers in order");
    base = cycle + 10;
    for (int i = 0; i < 3; i++) begin
      u_source.push(7, 1, base);
      u_source.push(300, 1);
    end
    u_scheduler.push(7, base + 12);
    u_scheduler.push(300);
    u_scheduler.push(7);
    u_scheduler.push(7);
    u_scheduler.push(300);
    u_scheduler.push(7);
    u_scheduler.push(7);
    u_scheduler.push(300);
    u_scheduler.push(300);
    quiet("more dequeues than cells");

    // dequeue racing an enqueue on an empty queue, each offset on its own queue
    for (int offset = -4; offset <= 4; offset++) begin
      base = cycle + 10;
      u_source.push(44 + offset, 1, base);
      u_scheduler.push(44 + offset, base + offset);
      quiet("race on an empty queue");
      if (u_score.occupancy(44 + offset) > 0) begin
        u_scheduler.push(44 + offset);
        quiet("race on an empty queue, second dequeue");
      end
    end

    // one queue back to back, reads meet writes of the same records
    for (int i = 0; i < 64; i++) u_source.push(9, i % 4 == 3);
    quiet("one queue fill", 0);
    for (int i = 0; i < 64; i++) u_scheduler.push(9);
    quiet("one queue drain");
    base = cycle + 10;
    for (int i = 0; i < 200; i++) u_source.push(9, 1, i == 0 ? base : 0);
    for (int i = 0; i < 200; i++) u_scheduler.push(9, i == 0 ? base + 6 : 0);
    quiet("one queue both ways");
    empty_all("one queue");

    // the answer waits until the buffer took the write address
    u_buffer.set_response_hold(1);
    cycles(2);
    u_source.push(60, 1);
    cycles(10);
    u_scheduler.push(60);
    answers = u_score.stat_answers;
    for (int i = 0; i < 80; i++) begin
      cycles(1);
      if (deq_desc_valid === 1'b1) begin
        bench_error(cycle, "answer shown while the write address of its cell was held by the buffer");
        break;
      end
    end
    u_buffer.set_response_hold(0);
    quiet("answer held");

    // repeated empty dequeues leave enqueues at full rate
    u_scheduler.set_single(256, 100);
    u_source.set_round(256, 0, 64, 1);
    cycles(50);
    enq_start = u_score.stat_enq_accepted;
    deq_start = u_score.stat_deq_accepted;
    cycles(1000);
    if (u_score.stat_enq_accepted - enq_start < 900)
      bench_error(cycle, $sformatf("enqueues beside repeated empty dequeues: %0d in 1000 cycles", u_score.stat_enq_accepted - enq_start));
    if (u_score.stat_deq_accepted - deq_start < 900)
      bench_error(cycle, $sformatf("repeated empty dequeues: %0d accepted in 1000 cycles", u_score.stat_deq_accepted - deq_start));
    empty_all("repeated empty dequeues");
    check_counters("directed");
    check_ecc(0, 0, "directed");

    test_buffer_limit();
  endtask

  // bank 0 macro A read in every cycle while enqueue writes and free-list pushes fill its posted-write
  // buffer up to the limit, the enqueue start moved by one cycle in each pass
  task automatic test_buffer_limit();
    int readers[$];
    int writers[$];
    int fillers[$];
    int base;
    traffic_defaults();
    u_buffer.set_delay(2, 2);
    init_command("buffer limit setup");
    for (int q = 0; q < QUEUES; q++) begin
      limit_reader[q] = 0;
      limit_writer[q] = 0;
      if (q % 2 == 0 && initial_turn(q) == 0) readers.push_back(q);
      if (q % 2 == 0 && initial_turn(q) == 3) writers.push_back(q);
      if (q % 2 == 1 && initial_turn(q) == 0) fillers.push_back(q);
    end
    foreach (readers[i]) limit_reader[readers[i]] = 1;
    foreach (writers[i]) limit_writer[writers[i]] = 1;

    // a cell each, so readers have their head and writers their bank 0 tail in macro A
    foreach (readers[i]) u_source.push(readers[i], 1);
    foreach (writers[i]) u_source.push(writers[i], 1);
    foreach (fillers[i]) u_source.push(fillers[i], 1);
    quiet("buffer limit setup");

    limit_peak = 0;
    limit_exact = 0;
    limit_closures = 0;
    for (int pass = 0; pass < 4; pass++) begin
      // freed macro B cells of bank 0 fill its bypass FIFO
      for (int i = 0; i < (pass == 0 ? 28 : 10); i++) u_scheduler.push(fillers.pop_front());
      quiet("buffer limit fill");

      base = cycle + 20;
      limit_begin(base - 4);
      for (int i = 0; i < 16; i++) u_scheduler.push(readers.pop_front(), i == 0 ? base : 0);
      for (int i = 0; i < 6; i++) u_source.push(writers.pop_front(), 1, base + 7 + pass + 2 * i);
      quiet("buffer limit");
      limit_watch = 0;
    end
    $display("buffer limit: %0d closures, %0d at the exact limit, peak %0d writes held", limit_closures, limit_exact, limit_peak);
    if (limit_exact == 0) bench_error(cycle, "buffer limit: no enqueue write and push met at the exact limit");
    empty_all("buffer limit");
    check_counters("buffer limit");
  endtask

  // multi-cell packets into a full buffer, with drops, truncations and a bank with no free cell
  task automatic test_fullbuffer();
    int start;
    int enq_start;
    int checked;
    int dropped;
    int base;
    traffic_defaults();

    // admission reserve boundary, one enqueue at a time into bank 0
    set_reserve(BANK_FREE_CELLS - 2);
    dropped = u_score.stat_dropped;
    base = cycle + 10;
    for (int i = 0; i < 4; i++) u_source.push(4 * i, 1, base + 12 * i);
    quiet("reserve boundary", 0);
    if (u_score.stat_dropped - dropped != 2)
      bench_error(cycle, $sformatf("reserve boundary: %0d of 4 enqueues dropped, expected 2", u_score.stat_dropped - dropped));
    set_reserve(DEFAULT_RESERVE);
    check_counters("reserve boundary");

    // fill without dequeues until every bank drops
    start = cycle;
    u_source.set_random(256, 0, QUEUES, 6);
    while (u_score.stat_dropped < 1500 && cycle < start + 20000) cycles(100);
    u_source.stop();
    quiet("full buffer", 0);
    check_counters("full buffer");
    if (u_score.stat_truncated == 0) bench_error(cycle, "full buffer: no packet was truncated, the case was not reached");

    // every open packet still takes its end cell
    u_source.close_packets();
    quiet("packets closed", 0);
    check_counters("packets closed");

    // banks run down to no free cell without a reserve
    set_reserve(0);
    u_source.set_random(256, 0, QUEUES, 1);
    cycles(1200);
    u_source.stop();
    quiet("no reserve", 0);
    check_counters("no reserve");
    for (int b = 0; b < BANKS; b++)
      if (u_score.free_count(b) > 4) bench_error(cycle, $sformatf("no reserve: bank %0d kept %0d free cells", b, u_score.free_count(b)));

    // bank 0 stays full at the buffer while the other banks get cells back
    u_buffer.set_hold(4'b0001);
    u_scheduler.set_random(256, 0, 0, QUEUES);
    cycles(1500);
    u_scheduler.stop();
    quiet("bank 0 held", 0);
    enq_start = u_score.stat_enq_accepted;
    u_source.set_random(256, 0, QUEUES, 1);
    cycles(600);
    if (u_score.stat_enq_accepted - enq_start < 540)
      bench_error(cycle, $sformatf("a full bank 0 held enqueues to other banks back: %0d accepted in 600 cycles", u_score.stat_enq_accepted - enq_start));
    u_source.set_random(256, 0, QUEUES, 4);
    cycles(600);
    u_source.stop();
    u_source.close_packets();
    quiet("full bank", 0);
    check_counters("full bank");

    // packets that lost middle cells arrive with their first cells and their end
    checked = 0;
    for (int q = 0; q < QUEUES && checked < 24; q++) begin
      if (u_score.truncated[q]) begin
        for (int i = 0; i < u_score.occupancy(q); i++) u_scheduler.push(q);
        checked++;
      end
    end
    quiet("truncated packets", 0);
    u_buffer.set_hold(0);
    quiet("truncated packets");
    check_counters("truncated packets");

    // recovery
    set_reserve(DEFAULT_RESERVE);
    init_command("full buffer recovery");
    for (int q = 0; q < 64; q++) u_source.push(q, 1);
    quiet("full buffer recovery", 0);
    empty_all("full buffer recovery");
    check_counters("full buffer recovery");
  endtask

  // random multi-queue traffic, backpressure on every output
  task automatic test_random();
    int unsigned r;
    int base;
    int count;
    set_watermark(1, 5, 2);
    set_watermark(2, 9, 20);
    for (int phase = 0; phase < 4; phase++) begin
      r = u_source.random32();
      case (phase)
        0: begin base = 0; count = QUEUES; end
        1: begin base = 120; count = 16; end
        2: begin base = 224; count = 64; end
        default: begin base = 380; count = 4; end
      endcase
      u_buffer.set_response_rate(128 + int'(r % 129));
      u_buffer.set_delay(1, 10 + int'(r % 90));
      u_scheduler.set_backpressure(128 + int'((r >> 8) % 129), 64 + int'((r >> 16) % 193));
      u_source.set_random(100 + int'((r >> 4) % 157), base, count, 1 + phase % 4);
      u_scheduler.set_random(100 + int'((r >> 12) % 157), 10 + int'((r >> 20) % 50), base, count);
      cycles(2200);
    end
    empty_all("random");
    check_counters("random");
    check_ecc(0, 0, "random");
  endtask

  // all traffic on one queue
  task automatic test_onequeue();
    int queue;
    queue = 77;
    traffic_defaults();
    for (int i = 0; i < 300; i++) u_source.push(queue, i % 3 == 2);
    quiet("one queue fill", 0);
    for (int i = 0; i < 300; i++) u_scheduler.push(queue);
    quiet("one queue drain");

    u_source.set_random(256, queue, 1, 3);
    cycles(20);
    u_scheduler.set_single(256, queue);
    cycles(2000);

    u_buffer.set_response_rate(150);
    u_buffer.set_delay(1, 60);
    u_scheduler.set_backpressure(150, 100);
    u_scheduler.set_single(200, queue);
    cycles(2000);

    traffic_defaults();
    u_source.set_random(128, queue, 1, 2);
    u_scheduler.set_single(256, queue);
    cycles(2000);
    empty_all("one queue");
    check_counters("one queue");
  endtask

  // queues that hover around empty, enqueue and dequeue colliding
  task automatic test_nearempty();
    int base;
    traffic_defaults();
    u_source.set_random(90, 124, 8, 2);
    u_scheduler.set_random(120, 80, 124, 8);
    cycles(3000);
    u_buffer.set_response_rate(170);
    u_scheduler.set_backpressure(170, 120);
    cycles(3000);
    empty_all("near empty");

    // one cell queued, then two dequeues around a new enqueue
    traffic_defaults();
    for (int offset = -3; offset <= 3; offset++) begin
      u_source.push(3, 1);
      quiet("near empty setup", 0);
      base = cycle + 10;
      u_source.push(3, 1, base);
      u_scheduler.push(3, base + offset);
      u_scheduler.push(3, base + offset + 1);
      quiet("near empty collision");
      empty_all("near empty collision");
    end
    check_counters("near empty");
  endtask

  task automatic expect_watermark(input int port, input int high, input int offset);
    reg_expect(REG_PORT_WM + 12'(4 * port), {1'b0, 15'(offset), 1'b0, 15'(high)}, $sformatf("PORT_WM[%0d]", port));
  endtask

  task automatic expect_response(input bit write, input logic [11:0] address, input logic [1:0] expected, input string label);
    logic [31:0] data;
    logic [1:0] response;
    if (write) begin
      u_axi.write(address, 32'hFFFF_FFFF, response);
    end else begin
      u_axi.read(address, data, response);
      if (data !== 0 && expected == 2'b10) bench_error(cycle, $sformatf("%s: read data 0x%08h, expected 0", label, data));
    end
    if (response !== expected) bench_error(cycle, $sformatf("%s: response %0d, expected %0d", label, response, expected));
  endtask

  // register responses, read-only and reserved bits, strobes
  task automatic check_register_map();
    logic [1:0] response;
    expect_response(0, 12'h024, 2'b10, "read of unmapped 0x024");
    expect_response(1, 12'h024, 2'b10, "write of unmapped 0x024");
    expect_response(0, 12'h080, 2'b10, "read of unmapped 0x080");
    expect_response(0, 12'hFFC, 2'b10, "read of unmapped 0xFFC");
    expect_response(1, REG_ID, 2'b00, "write of ID");
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    expect_response(1, REG_FREE_COUNT, 2'b00, "write of FREE_COUNT[0]");
    reg_expect(REG_FREE_COUNT, u_score.free_count(0), "FREE_COUNT[0] after a write");
    reg_expect(REG_CONTROL, 0, "CONTROL");
    reg_expect(REG_STATUS, 32'h2, "STATUS");
    u_score.reserve_change(13'h1FFF);
    reg_write(REG_ADMIT_RESERVE, 32'hFFFF_FFFF);
    u_score.settings_settled(16);
    reg_expect(REG_ADMIT_RESERVE, 32'h1FFF, "ADMIT_RESERVE reserved bits");
    u_score.reserve_change(13'h1F40);
    u_axi.write_strobed(REG_ADMIT_RESERVE, 32'h0000_0040, 4'b0001, response);
    u_score.settings_settled(16);
    if (response != 2'b00) bench_error(cycle, "strobed write of ADMIT_RESERVE not OKAY");
    reg_expect(REG_ADMIT_RESERVE, 32'h1F40, "ADMIT_RESERVE after a write of byte 0 only");
    set_reserve(DEFAULT_RESERVE);
    u_score.watermark_change(1, 32'h7FFF, 0);
    reg_write(REG_PORT_WM + 4, 32'hFFFF_FFFF);
    u_score.settings_settled(16);
    reg_expect(REG_PORT_WM + 4, 32'h7FFF_7FFF, "PORT_WM[1] reserved bits");
    u_score.watermark_change(1, 32'h7FFF, 32'h7F05);
    u_axi.write_strobed(REG_PORT_WM + 4, 32'h1205_0000, 4'b0100, response);
    u_score.settings_settled(16);
    reg_expect(REG_PORT_WM + 4, 32'h7F05_7FFF, "PORT_WM[1] after a write of byte 2 only");
    set_watermark(1, DEFAULT_HIGH, DEFAULT_OFFSET);

    // a read in the cycle of a write to the same register returns the value before it
    for (int i = 0; i < 4; i++) begin
      logic [31:0] previous;
      logic [31:0] seen;
      int write_cycle;
      int read_cycle;
      reg_read(REG_ADMIT_RESERVE, previous);
      u_score.reserve_change(100 + i);
      u_axi.write_and_read(REG_ADMIT_RESERVE, 100 + i, seen, write_cycle, read_cycle);
      u_score.settings_settled(16);
      if (read_cycle <= write_cycle && seen !== previous)
        bench_error(cycle, $sformatf("read of ADMIT_RESERVE accepted with its write returned 0x%08h, expected 0x%08h", seen, previous));
      if (read_cycle > write_cycle + 2 && seen !== 100 + i)
        bench_error(cycle, $sformatf("read of ADMIT_RESERVE accepted after its write returned 0x%08h, expected 0x%08h", seen, 100 + i));
      if (i == 0) $display("register write and read offered together: write accepted cycle %0d, read cycle %0d", write_cycle, read_cycle);
    end
    set_reserve(DEFAULT_RESERVE);

    // read addresses offered back to back while the read data waits
    for (int hold = 0; hold < 12; hold += 5) begin
      logic [11:0] address[];
      logic [31:0] expected[];
      logic [31:0] data[];
      logic [1:0] responses[];
      address = '{REG_ID, 12'h024, REG_ADMIT_RESERVE, REG_PORT_WM + 12'h8, REG_STATUS, REG_ID, 12'h080, REG_ADMIT_RESERVE};
      expected = '{ID_VALUE, 0, DEFAULT_RESERVE, {1'b0, 15'(DEFAULT_OFFSET), 1'b0, 15'(DEFAULT_HIGH)}, 32'h2, ID_VALUE, 0, DEFAULT_RESERVE};
      u_axi.read_burst(address, hold, data, responses);
      foreach (address[i]) begin
        if (data[i] !== expected[i] || responses[i] !== ((address[i] == 12'h024 || address[i] == 12'h080) ? 2'b10 : 2'b00))
          bench_error(cycle, $sformatf("read %0d of a burst (0x%03h, data held %0d cycles): 0x%08h response %0d, expected 0x%08h", i,
                                       address[i], hold, data[i], responses[i], expected[i]));
      end
    end
  endtask

  // watermark hysteresis, settings changed in mid-traffic
  task automatic test_marking();
    traffic_defaults();
    check_register_map();
    for (int p = 0; p < 4; p++) expect_watermark(p, DEFAULT_HIGH, DEFAULT_OFFSET);
    set_watermark(0, 6, 3);
    set_watermark(1, 4, 10);
    set_watermark(2, 1, 0);
    set_watermark(3, 12, 12);
    expect_watermark(0, 6, 3);
    expect_watermark(1, 4, 10);
    expect_watermark(2, 1, 0);
    expect_watermark(3, 12, 12);
    u_source.set_random(200, 0, 32, 2);
    u_source.set_stride(16);
    u_scheduler.set_random(120, 10, 0, 32);
    u_scheduler.set_stride(16);
    cycles(1500);
    u_source.set_random(90, 0, 32, 2);
    u_source.set_stride(16);
    u_scheduler.set_random(200, 10, 0, 32);
    u_scheduler.set_stride(16);
    set_watermark(0, 10, 4);
    set_watermark(1, 3, 2);
    cycles(1500);
    u_source.set_random(200, 0, 32, 2);
    u_source.set_stride(16);
    u_scheduler.set_random(110, 10, 0, 32);
    u_scheduler.set_stride(16);
    set_watermark(0, 2, 5);
    set_watermark(3, 7, 0);
    cycles(1500);
    u_source.set_random(80, 0, 32, 2);
    u_source.set_stride(16);
    u_scheduler.set_random(220, 10, 0, 32);
    u_scheduler.set_stride(16);
    set_watermark(2, 15, 15);
    cycles(1500);
    empty_all("marking");
    if (u_score.stat_marked == 0 || u_score.stat_marked == u_score.stat_answers - u_score.stat_empty_answers)
      bench_error(cycle, $sformatf("marking: %0d of %0d answers marked, the hysteresis was not exercised", u_score.stat_marked, u_score.stat_answers));
    check_counters("marking");
  endtask

  task automatic wait_fatal(input string label, output logic [31:0] info);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      cycles(20);
      reg_read(REG_STATUS, status);
      polls++;
      if (polls > 400) begin
        bench_error(cycle, $sformatf("%s: no fatal status (STATUS 0x%08h)", label, status));
        info = 0;
        return;
      end
    end while (!status[2]);
    if (status[1]) bench_error(cycle, $sformatf("%s: STATUS shows READY with FATAL", label));
    reg_read(REG_FATAL_INFO, info);
  endtask

  task automatic check_closed(input string label);
    int enq_start;
    int deq_start;
    int freed_start;
    enq_start = u_score.stat_enq_accepted;
    deq_start = u_score.stat_deq_accepted;
    freed_start = u_buffer.freed;
    u_source.push(13, 1);
    u_scheduler.push(12);
    cycles(300);
    if (u_score.stat_enq_accepted != enq_start || u_score.stat_deq_accepted != deq_start || u_buffer.freed != freed_start)
      bench_error(cycle, $sformatf("%s: ports accepted after the fatal error (enqueues %0d, dequeues %0d, frees %0d)", label,
                                   u_score.stat_enq_accepted - enq_start, u_score.stat_deq_accepted - deq_start, u_buffer.freed - freed_start));
  endtask

  // cells through the free lists in every bank, so that refills pop pushed words
  task automatic cycle_free_lists(input string label, input int cells);
    for (int i = 0; i < cells; i++) u_source.push(i % QUEUES, 1);
    quiet(label, 0);
    empty_all(label);
  endtask

  // one- and two-bit errors on a queued word and on a free-list word
  task automatic test_ecc();
    int address;
    logic [31:0] data;
    logic [31:0] info;
    traffic_defaults();

    // one bit on a descriptor
    reg_write(REG_ECC_INJECT, 32'h1);
    reg_expect(REG_ECC_INJECT, 32'h1, "ECC_INJECT armed");
    u_source.push(10, 1);
    quiet("one-bit descriptor", 0);
    address = u_score.head_address(10);
    reg_expect(REG_ECC_INJECT, 32'h0, "ECC_INJECT after use");
    cycles(50);
    u_scheduler.push(10);
    quiet("one-bit descriptor");
    check_ecc(1, 0, "one-bit descriptor");
    reg_expect(REG_ECC_LAST, 32'(address), "ECC_LAST one-bit descriptor");

    // one bit on a free-list push, found by a refill
    cycle_free_lists("free list warm-up", 800);
    reg_write(REG_ECC_INJECT, 32'h5);
    cycle_free_lists("one-bit free list push", 800);
    reg_expect(REG_ECC_INJECT, 32'h4, "ECC_INJECT after a free-list push");
    cycle_free_lists("one-bit free list pop", 2400);
    check_ecc(2, 0, "one-bit free list");
    reg_read(REG_ECC_LAST, data);
    if (data[16]) bench_error(cycle, $sformatf("ECC_LAST 0x%08h marks a one-bit error uncorrectable", data));
    check_counters("one-bit");

    // two bits on a queued descriptor stop the block until an init command
    reg_write(REG_ECC_INJECT, 32'h3);
    u_source.push(11, 1);
    u_source.push(12, 1);
    quiet("two-bit descriptor", 0);
    address = u_score.head_address(11);
    u_score.fatal_expected(address[13:0]);
    cycles(50);
    u_scheduler.push(11);
    wait_fatal("two-bit descriptor", info);
    if (info !== {1'b1, 13'b0, 2'd1, 2'b0, 14'(address)})
      bench_error(cycle, $sformatf("two-bit descriptor: FATAL_INFO 0x%08h, expected valid, cause 1, cell 0x%04h", info, address));
    reg_read(REG_ECC_UNCORRECTABLE, data);
    if (data != 1) bench_error(cycle, $sformatf("two-bit descriptor: ECC_UNCORRECTABLE %0d, expected 1", data));
    reg_read(REG_ECC_LAST, data);
    if (data !== {15'b0, 1'b1, 2'b0, 14'(address)})
      bench_error(cycle, $sformatf("two-bit descriptor: ECC_LAST 0x%08h, expected uncorrectable at 0x%04h", data, address));
    check_closed("two-bit descriptor");
    init_command("two-bit descriptor recovery");
    reg_expect(REG_FATAL_INFO, 32'h0, "FATAL_INFO after init");
    quiet("two-bit descriptor recovery", 0);
    check_ecc(0, 0, "after init");
    empty_all("two-bit descriptor recovery");
    check_counters("two-bit descriptor recovery");

    // two bits on a free-list push in bank 3, found by a refill; only bank 3 returns cells while armed
    cycle_free_lists("free list warm-up", 800);
    reg_write(REG_ECC_INJECT, 32'h7);
    u_buffer.set_hold(4'b0111);
    for (int i = 0; i < 800; i++) u_source.push(i % QUEUES, 1);
    quiet("two-bit free list push", 0);
    for (int q = 0; q < QUEUES; q++) for (int i = 0; i < u_score.occupancy(q); i++) u_scheduler.push(q);
    quiet("two-bit free list push", 0);
    cycles(300);
    reg_expect(REG_ECC_INJECT, 32'h6, "ECC_INJECT after a two-bit free-list push");

    // bank 3 cells stay at the buffer, so the init command below waits with free_ open
    u_buffer.set_hold(4'b1000);
    quiet("two-bit free list push", 0);
    for (int i = 0; i < 160; i++) u_source.push(i % QUEUES, 1);
    quiet("two-bit free list hold", 0);
    for (int q = 0; q < QUEUES; q++) for (int i = 0; i < u_score.occupancy(q); i++) u_scheduler.push(q);
    quiet("two-bit free list hold", 0);
    u_source.set_round(256, 0, QUEUES, 1);
    wait_fatal("two-bit free list", info);
    u_source.stop();
    if (info[31] !== 1'b1 || info[17:16] !== 2'd1 || info[13:12] !== 2'd3)
      bench_error(cycle, $sformatf("two-bit free list: FATAL_INFO 0x%08h, expected valid, cause 1 and a cell of bank 3", info));
    else if (u_score.owner[info[13:0]] != OWN_FREE)
      bench_error(cycle, $sformatf("two-bit free list: fatal cell 0x%04h is not a free cell (owner %0d)", info[13:0], u_score.owner[info[13:0]]));
    reg_read(REG_ECC_LAST, data);
    if (data !== {15'b0, 1'b1, 2'b0, info[13:0]})
      bench_error(cycle, $sformatf("two-bit free list: ECC_LAST 0x%08h, expected uncorrectable at 0x%04h", data, info[13:0]));
    check_closed("two-bit free list");

    // while the command drains, the broken list is not followed and nothing more is counted
    init_start("two-bit free list recovery");
    for (int i = 0; i < 4; i++) begin
      cycles(150);
      reg_expect(REG_STATUS, 32'h5, "STATUS while the init command drains");
      reg_expect(REG_FATAL_INFO, info, "FATAL_INFO while the init command drains");
      reg_expect(REG_ECC_LAST, {15'b0, 1'b1, 2'b0, info[13:0]}, "ECC_LAST while the init command drains");
      check_ecc(0, 1, "while the init command drains");
    end
    u_buffer.set_hold(0);
    wait_ready("two-bit free list recovery");
    u_score.init_complete();
    quiet("two-bit free list recovery", 0);
    check_ecc(0, 0, "after init");
    empty_all("two-bit free list recovery");
    check_counters("two-bit free list recovery");
  endtask

  // each reset alone in mid-traffic, and an access in the first cycle after it ends
  task automatic start_mixed_traffic();
    u_buffer.set_response_rate(200);
    u_buffer.set_delay(3, 40);
    u_scheduler.set_backpressure(200, 180);
    u_source.set_random(180, 0, 64, 3);
    u_scheduler.set_random(180, 20, 0, 64);
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic [1:0] response;
    bit held_done;
    int accepted_start;
    int release_cycle;
    bit free_read_done;
    set_watermark(0, 5, 2);
    set_reserve(100);
    start_mixed_traffic();
    cycles(1500);

    // core reset alone; a register read of a free count runs across it
    @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 0;
    free_read_done = 0;
    fork
      begin
        logic [31:0] value;
        reg_read(REG_FREE_COUNT, value);
        reg_expect(REG_STATUS, 32'h1, "STATUS during core reset");
        reg_write(REG_CONTROL, 32'h1);
        free_read_done = 1;
      end
    join_none
    cycles(3);
    u_source.push(3, 1);
    u_source.push(4, 0);
    u_source.push(4, 1);
    u_scheduler.push(3);
    cycles(37);
    #(period_ns * 0.41);
    rst_n = 1;
    wait_ready("after core reset");
    if (!free_read_done) bench_error(cycle, "register accesses across the core reset did not finish");

    // the init command written during the reset had no effect
    for (int i = 0; i < 5; i++) begin
      cycles(500);
      reg_expect(REG_STATUS, 32'h2, "STATUS after an init command written in core reset");
    end
    expect_watermark(0, 5, 2);
    reg_expect(REG_ADMIT_RESERVE, 100, "ADMIT_RESERVE kept over a core reset");
    quiet("after core reset", 0);
    check_counters("after core reset");
    check_ecc(0, 0, "after core reset");

    // register reset alone while traffic runs
    start_mixed_traffic();
    cycles(1000);
    @(posedge axi_clk);
    #(period_ns * 0.6);
    axi_rst_n = 0;
    u_score.settings_default();
    accepted_start = u_score.stat_enq_accepted + u_score.stat_deq_accepted;
    held_done = 0;
    fork
      begin
        cycles(2);
        u_axi.read(REG_PORT_WM, data, response);
        held_done = 1;
      end
    join_none
    cycles(30);
    #(period_ns * 0.2);
    axi_rst_n = 1;
    release_cycle = cycle;
    if (u_score.stat_enq_accepted + u_score.stat_deq_accepted == accepted_start)
      bench_error(cycle, "traffic stopped while axi_rst_n was asserted");
    while (!held_done) cycles(1);
    if (u_axi.accept_cycle - release_cycle > 17)
      bench_error(cycle, $sformatf("read held over the register reset accepted %0d cycles after the release, limit 8 axi_clk cycles",
                                   u_axi.accept_cycle - release_cycle));
    if (response != 2'b00 || data !== {1'b0, 15'(DEFAULT_OFFSET), 1'b0, 15'(DEFAULT_HIGH)})
      bench_error(cycle, $sformatf("read held over the register reset: 0x%08h response %0d, expected the default watermark", data, response));
    u_score.settings_settled(16);
    reg_expect(REG_ADMIT_RESERVE, DEFAULT_RESERVE, "ADMIT_RESERVE after register reset");
    for (int p = 0; p < 4; p++) expect_watermark(p, DEFAULT_HIGH, DEFAULT_OFFSET);
    set_watermark(0, 4, 1);
    cycles(1000);
    empty_all("after register reset");
    check_counters("after register reset");

    // a register read that starts with the core reset release
    start_mixed_traffic();
    cycles(500);
    @(posedge clk);
    #(period_ns * 0.52);
    rst_n = 0;
    cycles(20);
    #(period_ns * 0.3);
    rst_n = 1;
    reg_expect(REG_ID, ID_VALUE, "ID read in the first cycles after core reset");
    wait_ready("after second core reset");
    expect_watermark(0, 4, 1);
    for (int q = 0; q < 32; q++) u_source.push(q, 1);
    quiet("after second core reset", 0);
    empty_all("after second core reset");
    check_counters("after second core reset");
  endtask

  // latency without contention
  task automatic test_latency();
    traffic_defaults();
    u_score.check_latency = 1;
    u_source.set_random(128, 0, 32, 2);
    u_scheduler.set_random(128, 30, 0, 32);
    cycles(3000);
    stop_traffic();
    quiet("latency", 0);
    u_source.set_random(256, 200, 1, 1);
    u_scheduler.set_single(256, 200);
    cycles(1000);
    stop_traffic();
    quiet("latency", 0);
    u_source.set_round(256, 0, QUEUES, 1);
    u_scheduler.set_random(256, 0, 0, QUEUES);
    cycles(1000);
    stop_traffic();
    quiet("latency", 0);
    u_score.check_latency = 0;
    $display("latency: response at most %0d cycles, answer at most %0d cycles", u_score.max_response_latency, u_score.max_answer_latency);
    empty_all("latency");
    check_counters("latency");
  endtask

  function automatic real mcells(input int count, input int window);
    return (real'(count) / real'(window)) / measured_period_ns * 1000.0;
  endfunction

  // uniform queues, round-robin over all 512, one then two cells a queue
  task automatic test_workload();
    int start;
    int from;
    int to;
    real enq_first;
    real deq_first;
    real enq_second;
    real deq_second;
    traffic_defaults();
    u_buffer.set_delay(4, 40);
    start = cycle;
    u_source.set_round(256, 0, QUEUES, 1);
    while (u_score.queued_total() < QUEUES) cycles(1);
    u_scheduler.set_round(256, 0, QUEUES);
    from = start + 1500;
    to = start + 10000;
    u_score.set_window(from, to);
    while (cycle < to + 20) cycles(1);
    enq_first = mcells(u_score.window_enqueued, to - from + 1);
    deq_first = mcells(u_score.window_dequeued, to - from + 1);
    $display("one cell a queue: enqueue %0.1f, dequeue %0.1f Mcells/s", enq_first, deq_first);

    u_scheduler.stop();
    while (u_score.queued_total() < 2 * QUEUES) cycles(1);
    u_scheduler.set_round(256, 0, QUEUES);
    from = cycle + 1000;
    to = start + 21000;
    u_score.set_window(from, to);
    while (cycle < to + 20) cycles(1);
    enq_second = mcells(u_score.window_enqueued, to - from + 1);
    deq_second = mcells(u_score.window_dequeued, to - from + 1);
    $display("two cells a queue: enqueue %0.1f, dequeue %0.1f Mcells/s", enq_second, deq_second);
    $display("FIGURE enqueue_mcells_per_s %0.1f", enq_first < enq_second ? enq_first : enq_second);
    $display("FIGURE dequeue_mcells_per_s %0.1f", deq_first < deq_second ? deq_first : deq_second);
    empty_all("workload");
    check_counters("workload");
  endtask

  // all traffic on one queue
  task automatic test_onequeue_rate();
    int queue;
    int from;
    int to;
    real enq_rate;
    real deq_rate;
    queue = 300;
    traffic_defaults();
    u_buffer.set_delay(4, 40);
    u_source.set_random(256, queue, 1, 1);
    while (u_score.occupancy(queue) < 64) cycles(1);
    u_scheduler.set_single(256, queue);
    from = cycle + 1000;
    to = cycle + 19500;
    u_score.set_window(from, to);
    while (cycle < to + 20) cycles(1);
    enq_rate = mcells(u_score.window_enqueued, to - from + 1);
    deq_rate = mcells(u_score.window_dequeued, to - from + 1);
    $display("FIGURE enqueue_mcells_per_s %0.1f", enq_rate);
    $display("FIGURE dequeue_mcells_per_s %0.1f", deq_rate);
    empty_all("one queue rate");
    check_counters("one queue rate");
  endtask

  // registers hold their start state until the synchronous reset reaches them, so the design's
  // own assertions are held off until the first reset has been in for twelve cycles
  initial begin
    $assertoff(0, dut);
    rst_n = 1;
    axi_rst_n = 1;
    #1ps;

    // an asynchronous reset acts on its edge in simulation, so the pins start high and fall at once
    rst_n = 0;
    axi_rst_n = 0;
    scan_en = 0;
    scan_in = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "directed";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("error_limit=%d", error_limit)) error_limit = 20;
    max_cycles = 150000;
    u_source.seed(seed * 32'h9E37_79B9 + 1);
    u_scheduler.seed(seed * 32'h85EB_CA6B + 3);
    u_buffer.seed(seed * 32'hC2B2_AE35 + 5);
    measure_period();
    $display("test %s seed %0d period %0.4f ns", test_name, seed, measured_period_ns);
    reset_both();
    case (test_name)
      "directed": test_directed();
      "fullbuffer": test_fullbuffer();
      "random": test_random();
      "onequeue": test_onequeue();
      "nearempty": test_nearempty();
      "marking": test_marking();
      "ecc": test_ecc();
      "resets": test_resets();
      "latency": test_latency();
      "workload": test_workload();
      "onequeue_rate": test_onequeue_rate();
      default: bench_error(cycle, $sformatf("unknown test %s", test_name));
    endcase
    $display("test %s: %0d enqueues (%0d admitted, %0d dropped, %0d truncated), %0d dequeues (%0d empty, %0d marked), %0d events, cycle %0d",
             test_name, u_score.stat_enq_accepted, u_score.stat_admitted, u_score.stat_dropped, u_score.stat_truncated,
             u_score.stat_answers, u_score.stat_empty_answers, u_score.stat_marked, u_score.stat_events, cycle);
    finish_bench();
  end

endmodule

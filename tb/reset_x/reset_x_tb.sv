module reset_x_tb;

  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;
  real period_ns;
  int reset_cycles;
  int run_cycles;
  int cycle;
  int release_cycle;
  int errors;
  int core_edges;
  int axi_edges;
  int core_unknown;
  int axi_unknown;
  int open_edge;
  logic started;
  logic in_reset;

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

  // rising edges since the start, and of each clock since its reset pin fell
  initial cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge clk) if (started) core_edges <= core_edges + 1;
  always @(posedge axi_clk) if (started) axi_edges <= axi_edges + 1;

  function automatic void known(string name, logic [31:0] value, logic axi);
    if (!$isunknown(value)) return;
    if (in_reset) begin
      if (axi) axi_unknown = axi_edges;
      else core_unknown = core_edges;
      $display("reset_x: in reset, %s = %0h after %0d rising edges of its clock", name, value, axi ? axi_edges : core_edges);
    end else begin
      errors++;
      if (errors <= 40) begin
        $display("reset_x: unknown %s = %0h at rising edge %0d after the release (edge %0d of clk)", name, value,
                 cycle + 1 - release_cycle, cycle + 1);
      end
    end
  endfunction

  // every control output, and the payload of a valid that is high, half a clk cycle before each rising edge
  always @(negedge clk) if (started) begin
    known("enq_ready", enq_ready, 0);
    known("enq_addr_valid", enq_addr_valid, 0);
    known("deq_ready", deq_ready, 0);
    known("deq_desc_valid", deq_desc_valid, 0);
    known("deq_evt_valid[0]", deq_evt_valid[0], 0);
    known("deq_evt_valid[1]", deq_evt_valid[1], 0);
    known("free_ready", free_ready, 0);
    known("axi_awready", axi_awready, 1);
    known("axi_wready", axi_wready, 1);
    known("axi_bvalid", axi_bvalid, 1);
    known("axi_arready", axi_arready, 1);
    known("axi_rvalid", axi_rvalid, 1);
    if (enq_addr_valid === 1'b1) begin
      known("enq_addr_cell", enq_addr_cell, 0);
      known("enq_addr_drop", enq_addr_drop, 0);
    end
    if (deq_desc_valid === 1'b1) begin
      known("deq_desc_cell", deq_desc_cell, 0);
      known("deq_desc_eop", deq_desc_eop, 0);
      known("deq_desc_bytes", deq_desc_bytes, 0);
      known("deq_desc_tag", deq_desc_tag, 0);
      known("deq_desc_mark", deq_desc_mark, 0);
      known("deq_desc_empty", deq_desc_empty, 0);
    end
    for (int slot = 0; slot < 2; slot++) begin
      if (deq_evt_valid[slot] === 1'b1) begin
        known($sformatf("deq_evt_queue[%0d:%0d]", 9 * slot + 8, 9 * slot), deq_evt_queue[9 * slot +: 9], 0);
        known($sformatf("deq_evt_nonempty[%0d]", slot), deq_evt_nonempty[slot], 0);
      end
    end
    if (axi_bvalid === 1'b1) known("axi_bresp", axi_bresp, 1);
    if (axi_rvalid === 1'b1) begin
      known("axi_rresp", axi_rresp, 1);
      known("axi_rdata", axi_rdata, 1);
    end

    if (!in_reset && open_edge < 0 && {enq_ready, deq_ready, free_ready} === 3'b111) begin
      open_edge = cycle + 1 - release_cycle;
    end

    // the readies fall with the reset pins, without a clock
    if (rst_n === 1'b0 && {enq_ready, deq_ready, free_ready} !== 3'b000) begin
      errors++;
      $display("reset_x: core readies are %b%b%b in reset after %0d rising edges", enq_ready, deq_ready, free_ready,
               core_edges);
    end
    if (axi_rst_n === 1'b0 && {axi_awready, axi_wready, axi_arready} !== 3'b000) begin
      errors++;
      $display("reset_x: AXI readies are %b%b%b in reset after %0d rising edges", axi_awready, axi_wready,
               axi_arready, axi_edges);
    end
  end

  // register inputs change half a clk cycle after a rising edge of axi_clk, and the outputs are
  // sampled half a clk cycle before the next one
  task automatic axi_early();
    @(posedge axi_clk);
    @(negedge clk);
  endtask

  task automatic axi_late();
    @(negedge axi_clk);
    @(negedge clk);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    int wait_cycles;
    logic accepted;
    logic [1:0] response;
    axi_early();
    axi_arvalid = 1;
    axi_araddr = address;
    wait_cycles = 0;
    do begin
      axi_late();
      accepted = axi_arready === 1'b1;
      axi_early();
      wait_cycles++;
    end while (!accepted && wait_cycles < 64);
    axi_arvalid = 0;
    response = 2'bxx;
    data = 'x;
    while (wait_cycles < 64) begin
      axi_late();
      if (axi_rvalid === 1'b1) begin
        data = axi_rdata;
        response = axi_rresp;
        break;
      end
      axi_early();
      wait_cycles++;
    end
    axi_early();
    if (response !== 2'b00) begin
      errors++;
      $display("reset_x: read of 0x%h answered %b after %0d axi_clk cycles", address, response, wait_cycles);
    end
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    int wait_cycles;
    logic address_taken;
    logic data_taken;
    logic [1:0] response;
    axi_early();
    axi_awvalid = 1;
    axi_awaddr = address;
    axi_wvalid = 1;
    axi_wdata = data;
    axi_wstrb = 4'hf;
    wait_cycles = 0;
    while ((axi_awvalid || axi_wvalid) && wait_cycles < 64) begin
      axi_late();
      address_taken = axi_awready === 1'b1;
      data_taken = axi_wready === 1'b1;
      axi_early();
      wait_cycles++;
      if (address_taken) axi_awvalid = 0;
      if (data_taken) axi_wvalid = 0;
    end
    axi_awvalid = 0;
    axi_wvalid = 0;
    response = 2'bxx;
    while (wait_cycles < 64) begin
      axi_late();
      if (axi_bvalid === 1'b1) begin
        response = axi_bresp;
        break;
      end
      axi_early();
      wait_cycles++;
    end
    axi_early();
    if (response !== 2'b00) begin
      errors++;
      $display("reset_x: write of 0x%h answered %b after %0d axi_clk cycles", address, response, wait_cycles);
    end
  endtask

  logic [31:0] identity;
  logic [31:0] status;

  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 8;
    if (!$value$plusargs("cycles=%d", run_cycles)) run_cycles = 3000;
    errors = 0;
    core_edges = 0;
    axi_edges = 0;
    core_unknown = -1;
    axi_unknown = -1;
    open_edge = -1;
    release_cycle = 0;
    started = 0;
    in_reset = 1;

    // idle inputs, and both reset pins unknown until they fall a quarter cycle in
    rst_n = 1'bx;
    axi_rst_n = 1'bx;
    enq_valid = 0;
    enq_queue = '0;
    enq_eop = 0;
    enq_bytes = '0;
    enq_tag = '0;
    enq_addr_ready = 1;
    deq_valid = 0;
    deq_queue = '0;
    deq_desc_ready = 1;
    deq_evt_ready = 1;
    free_valid = 0;
    free_cell = '0;
    axi_awvalid = 0;
    axi_awaddr = '0;
    axi_wvalid = 0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1;
    axi_arvalid = 0;
    axi_araddr = '0;
    axi_rready = 1;
    scan_en = 0;
    scan_in = '0;
    #(period_ns / 4.0);
    rst_n = 0;
    axi_rst_n = 0;
    started = 1;

    // release a quarter cycle after a rising edge, so that the next sample is the first after it
    repeat (reset_cycles) @(posedge clk);
    #(period_ns / 4.0);
    in_reset = 0;
    rst_n = 1;
    axi_rst_n = 1;
    release_cycle = cycle;
    $display("reset_x: both resets released after rising edge %0d", release_cycle);

    repeat (run_cycles) @(posedge clk);
    if ({enq_ready, deq_ready, free_ready} !== 3'b111) begin
      errors++;
      $display("reset_x: ports not open %0d cycles after release (enq %b deq %b free %b)", run_cycles, enq_ready,
               deq_ready, free_ready);
    end

    // one register access of each kind, so that both responses are seen
    axi_read(12'h000, identity);
    axi_read(12'h008, status);
    axi_write(12'h020, 32'd64);
    if (identity !== 32'h514d_0001) begin
      errors++;
      $display("reset_x: ID reads %h", identity);
    end
    if (status[2:0] !== 3'b010) begin
      errors++;
      $display("reset_x: STATUS reads %h, not READY alone", status);
    end
    repeat (8) @(posedge clk);

    if (core_unknown >= reset_cycles - 1) $display("reset_x: core outputs not all known at the release");
    else if (core_unknown < 0) $display("reset_x: core outputs known from the fall of rst_n");
    else $display("reset_x: core outputs known in reset from rising edge %0d of clk", core_unknown + 1);
    if (axi_unknown >= (reset_cycles - 1) / 2) $display("reset_x: AXI outputs not all known at the release");
    else if (axi_unknown < 0) $display("reset_x: AXI outputs known from the fall of axi_rst_n");
    else $display("reset_x: AXI outputs known in reset from rising edge %0d of axi_clk", axi_unknown + 1);
    if (open_edge < 0) $display("reset_x: core ports not open by the end");
    else $display("reset_x: core ports open from rising edge %0d after the release", open_edge);
    $display("reset_x: checked at rising edges 1 to %0d after the release (edges %0d to %0d of clk), %0d errors",
             cycle - release_cycle, release_cycle + 1, cycle, errors);
    if (errors > 0) $error("reset_x: FAIL");
    else $display("reset_x: PASS");
    $finish;
  end

endmodule

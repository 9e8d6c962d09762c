module qm_tb_axi_master (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  int          cycle,
  output logic        axi_awvalid,
  input  logic        axi_awready,
  output logic [11:0] axi_awaddr,
  output logic        axi_wvalid,
  input  logic        axi_wready,
  output logic [31:0] axi_wdata,
  output logic [3:0]  axi_wstrb,
  input  logic        axi_bvalid,
  output logic        axi_bready,
  input  logic [1:0]  axi_bresp,
  output logic        axi_arvalid,
  input  logic        axi_arready,
  output logic [11:0] axi_araddr,
  input  logic        axi_rvalid,
  output logic        axi_rready,
  input  logic [31:0] axi_rdata,
  input  logic [1:0]  axi_rresp
);
  import qm_tb_pkg::*;

  localparam int TIMEOUT = 4000;
  localparam int IDLE = 0;
  localparam int WRITE_REQUEST = 1;
  localparam int WRITE_RESPONSE = 2;
  localparam int READ_REQUEST = 3;
  localparam int READ_DATA = 4;
  localparam int BOTH = 5;
  localparam int READ_BURST = 6;

  // the tasks post one command at a time, which the clocked process runs
  bit command_valid;
  bit command_write;
  logic [11:0] command_address;
  logic [31:0] command_data;
  logic [3:0] command_strobe;
  int accept_cycle;
  int write_accept_cycle;
  int read_accept_cycle;
  int response_cycle;
  bit command_both;
  bit command_burst;
  logic [11:0] burst_address[];
  logic [31:0] burst_data[];
  logic [1:0] burst_response[];
  int burst_hold;
  int burst_issued;
  int burst_taken;
  int burst_held;
  bit read_done;
  bit response_done;
  logic [1:0] write_response;
  bit command_done;
  logic [31:0] result_data;
  logic [1:0] result_response;
  int state;
  int waited;
  bit address_done;
  bit data_done;

  // protocol monitor: a response needs a request that it answers, and a response offered stays
  // offered and unchanged until it is taken
  int writes_accepted;
  int data_accepted;
  int writes_answered;
  int reads_accepted;
  int reads_answered;
  logic b_held;
  logic [1:0] b_held_resp;
  logic r_held;
  logic [1:0] r_held_resp;
  logic [31:0] r_held_data;

  always @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      writes_accepted <= 0;
      data_accepted <= 0;
      writes_answered <= 0;
      reads_accepted <= 0;
      reads_answered <= 0;
      b_held <= 0;
      r_held <= 0;
    end else begin
      if (axi_bvalid && writes_answered >= ((writes_accepted < data_accepted) ? writes_accepted : data_accepted))
        bench_error(cycle, "AXI: BVALID with no write outstanding");
      if (axi_rvalid && reads_answered >= reads_accepted)
        bench_error(cycle, "AXI: RVALID with no read outstanding");
      if (b_held && (!axi_bvalid || axi_bresp !== b_held_resp))
        bench_error(cycle, "AXI: write response withdrawn or changed before it was taken");
      if (r_held && (!axi_rvalid || axi_rresp !== r_held_resp || axi_rdata !== r_held_data))
        bench_error(cycle, "AXI: read response withdrawn or changed before it was taken");
      writes_accepted <= writes_accepted + (axi_awvalid && axi_awready);
      data_accepted <= data_accepted + (axi_wvalid && axi_wready);
      writes_answered <= writes_answered + (axi_bvalid && axi_bready);
      reads_accepted <= reads_accepted + (axi_arvalid && axi_arready);
      reads_answered <= reads_answered + (axi_rvalid && axi_rready);
      b_held <= axi_bvalid && !axi_bready;
      b_held_resp <= axi_bresp;
      r_held <= axi_rvalid && !axi_rready;
      r_held_resp <= axi_rresp;
      r_held_data <= axi_rdata;
    end
  end

  initial begin
    axi_awvalid = 0;
    axi_awaddr = 0;
    axi_wvalid = 0;
    axi_wdata = 0;
    axi_wstrb = 0;
    axi_bready = 0;
    axi_arvalid = 0;
    axi_araddr = 0;
    axi_rready = 0;
    command_valid = 0;
    command_both = 0;
    command_burst = 0;
    command_done = 0;
    state = IDLE;
  end

  always @(posedge axi_clk) begin
    case (state)
      IDLE: begin
        if (command_valid) begin
          command_valid = 0;
          waited = 0;
          if (command_burst) begin
            axi_arvalid <= 1;
            axi_araddr <= burst_address[0];
            axi_rready <= burst_hold == 0;
            burst_issued = 0;
            burst_taken = 0;
            burst_held = 0;
            state = READ_BURST;
          end else if (command_both) begin
            axi_awvalid <= 1;
            axi_awaddr <= command_address;
            axi_wvalid <= 1;
            axi_wdata <= command_data;
            axi_wstrb <= command_strobe;
            axi_arvalid <= 1;
            axi_araddr <= command_address;
            axi_bready <= 1;
            axi_rready <= 1;
            address_done = 0;
            data_done = 0;
            read_done = 0;
            response_done = 0;
            state = BOTH;
          end else if (command_write) begin
            axi_awvalid <= 1;
            axi_awaddr <= command_address;
            axi_wvalid <= 1;
            axi_wdata <= command_data;
            axi_wstrb <= command_strobe;
            address_done = 0;
            data_done = 0;
            state = WRITE_REQUEST;
          end else begin
            axi_arvalid <= 1;
            axi_araddr <= command_address;
            state = READ_REQUEST;
          end
        end
      end
      WRITE_REQUEST: begin
        if (axi_awvalid && axi_awready) begin
          address_done = 1;
          accept_cycle = cycle;
          axi_awvalid <= 0;
        end
        if (axi_wvalid && axi_wready) begin
          data_done = 1;
          axi_wvalid <= 0;
        end
        if (address_done && data_done) begin
          axi_bready <= 1;
          waited = 0;
          state = WRITE_RESPONSE;
        end
      end
      WRITE_RESPONSE: begin
        if (axi_bvalid && axi_bready) begin
          axi_bready <= 0;
          response_cycle = cycle;
          result_response = axi_bresp;
          command_done = 1;
          state = IDLE;
        end
      end
      READ_REQUEST: begin
        if (axi_arvalid && axi_arready) begin
          accept_cycle = cycle;
          axi_arvalid <= 0;
          axi_rready <= 1;
          waited = 0;
          state = READ_DATA;
        end
      end
      READ_DATA: begin
        if (axi_rvalid && axi_rready) begin
          axi_rready <= 0;
          result_data = axi_rdata;
          result_response = axi_rresp;
          command_done = 1;
          state = IDLE;
        end
      end
      BOTH: begin
        if (axi_awvalid && axi_awready) begin
          address_done = 1;
          write_accept_cycle = cycle;
          axi_awvalid <= 0;
        end
        if (axi_wvalid && axi_wready) begin
          data_done = 1;
          axi_wvalid <= 0;
        end
        if (axi_arvalid && axi_arready) begin
          read_accept_cycle = cycle;
          axi_arvalid <= 0;
        end
        if (axi_bvalid && axi_bready) begin
          write_response = axi_bresp;
          axi_bready <= 0;
        end
        if (axi_rvalid && axi_rready) begin
          result_data = axi_rdata;
          result_response = axi_rresp;
          read_done = 1;
          axi_rready <= 0;
        end
        if (axi_bvalid && axi_bready) response_done = 1;
        if (address_done && data_done && read_done && response_done) begin
          command_done = 1;
          state = IDLE;
        end
      end
      READ_BURST: begin
        if (axi_arvalid && axi_arready) begin
          burst_issued++;
          if (burst_issued < burst_address.size()) axi_araddr <= burst_address[burst_issued];
          else axi_arvalid <= 0;
        end
        if (axi_rvalid && axi_rready) begin
          burst_data[burst_taken] = axi_rdata;
          burst_response[burst_taken] = axi_rresp;
          burst_taken++;
          burst_held = 0;
          waited = 0;
          axi_rready <= burst_hold == 0;
        end else begin
          if (axi_rvalid) burst_held++;
          axi_rready <= burst_held >= burst_hold;
        end
        if (burst_taken == burst_address.size()) begin
          axi_rready <= 0;
          command_done = 1;
          state = IDLE;
        end
      end
      default: state = IDLE;
    endcase

    if (state != IDLE) begin
      waited++;
      if (waited > TIMEOUT) begin
        if (state == READ_BURST)
          bench_error(cycle, $sformatf("AXI read burst: %0d of %0d reads accepted, %0d answered", burst_issued, burst_address.size(),
                                       burst_taken));
        else
          bench_error(cycle, $sformatf("AXI %s of 0x%03h got no %s", command_write ? "write" : "read", command_address,
                                       (state == WRITE_REQUEST || state == READ_REQUEST) ? "handshake" : "response"));
        axi_awvalid <= 0;
        axi_wvalid <= 0;
        axi_bready <= 0;
        axi_arvalid <= 0;
        axi_rready <= 0;
        result_data = '0;
        result_response = 2'b11;
        command_done = 1;
        state = IDLE;
      end
    end
  end

  task automatic run(input bit write, input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    command_both = 0;
    command_write = write;
    command_address = address;
    command_data = data;
    command_strobe = strobe;
    command_done = 0;
    command_valid = 1;
    while (!command_done) @(posedge axi_clk);
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    run(1, address, data, 4'hF);
    response = result_response;
  endtask

  task automatic write_strobed(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                               output logic [1:0] response);
    run(1, address, data, strobe);
    response = result_response;
  endtask

  // write and read of one address offered in the same cycle
  task automatic write_and_read(input logic [11:0] address, input logic [31:0] data, output logic [31:0] read_data,
                                output int write_cycle, output int read_cycle);
    command_both = 1;
    command_write = 1;
    command_address = address;
    command_data = data;
    command_strobe = 4'hF;
    command_done = 0;
    command_valid = 1;
    while (!command_done) @(posedge axi_clk);
    command_both = 0;
    read_data = result_data;
    write_cycle = write_accept_cycle;
    read_cycle = read_accept_cycle;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    run(0, address, '0, 4'h0);
    data = result_data;
    response = result_response;
  endtask

  // reads offered back to back, with the read data held off for a while
  task automatic read_burst(input logic [11:0] address[], input int hold, output logic [31:0] data[],
                            output logic [1:0] response[]);
    burst_address = address;
    burst_data = new[address.size()];
    burst_response = new[address.size()];
    burst_hold = hold;
    command_burst = 1;
    command_done = 0;
    command_valid = 1;
    while (!command_done) @(posedge axi_clk);
    command_burst = 0;
    data = burst_data;
    response = burst_response;
  endtask

endmodule

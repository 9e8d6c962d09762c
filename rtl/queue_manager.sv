module queue_manager #(
  parameter int BYPASS_DEPTH = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_clk,
  input  logic        axi_rst_n,

  input  logic        enq_valid,
  output logic        enq_ready,
  input  logic [8:0]  enq_queue,
  input  logic        enq_eop,
  input  logic [7:0]  enq_bytes,
  input  logic [8:0]  enq_tag,
  output logic        enq_addr_valid,
  input  logic        enq_addr_ready,
  output logic [13:0] enq_addr_cell,
  output logic        enq_addr_drop,

  input  logic        deq_valid,
  output logic        deq_ready,
  input  logic [8:0]  deq_queue,
  output logic        deq_desc_valid,
  input  logic        deq_desc_ready,
  output logic [13:0] deq_desc_cell,
  output logic        deq_desc_eop,
  output logic [7:0]  deq_desc_bytes,
  output logic [8:0]  deq_desc_tag,
  output logic        deq_desc_mark,
  output logic        deq_desc_empty,
  output logic [1:0]  deq_evt_valid,
  input  logic        deq_evt_ready,
  output logic [17:0] deq_evt_queue,
  output logic [1:0]  deq_evt_nonempty,

  input  logic        free_valid,
  output logic        free_ready,
  input  logic [13:0] free_cell,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // resets
  logic core_arst_n;
  logic core_srst_n;
  logic axi_arst_n;
  logic axi_srst_n;

  // enqueue to crossbar, free manager, dequeue and control
  logic        enq_wr_valid;
  logic [13:0] enq_wr_cell;
  logic [31:0] enq_wr_desc;
  logic [3:0]  alloc_take;
  logic [11:0] alloc_cell0 [4];
  logic [11:0] alloc_cell1 [4];
  logic [7:0]  alloc_count [4];
  logic [12:0] bank_free [4];
  logic        enq_commit_valid;
  logic [8:0]  enq_commit_queue;
  logic [14:0] enq_commit_count;
  logic [7:0]  resp_pushed;
  logic [7:0]  resp_taken;
  logic [3:0]  drop_inc;
  logic [3:0]  trunc_inc;
  logic        enq_idle;

  // dequeue to crossbar, status and control
  logic [3:0]  deq_rd_bank;
  logic        deq_rd_valid;
  logic [11:0] deq_rd_cell [4];
  logic [31:0] deq_rd_word;
  logic [6:0]  deq_rd_syndrome;
  logic        deq_done_valid;
  logic [8:0]  deq_done_queue;
  logic        deq_done_empty;
  logic        err_corr;
  logic        err_unc;
  logic [13:0] err_cell;
  logic        fatal_set;
  logic [1:0]  fatal_cause;
  logic [13:0] fatal_cell;
  logic        deq_sent;
  logic        empty_inc;
  logic        deq_idle;

  // status
  logic        evt_room_enq;
  logic        evt_room_deq;
  logic [511:0] active_map;
  logic        flush_start;
  logic        flush_done;
  logic        status_idle;

  // crossbar and free manager
  logic        push_valid;
  logic [13:0] push_cell;
  logic [13:0] push_next;
  logic [3:0]  refill_req;
  logic [13:0] refill_cell [4];
  logic [3:0]  refill_grant;
  logic [3:0]  refill_rvalid;
  logic [13:0] refill_next [4];
  logic [3:0]  refill_corr;
  logic [3:0]  refill_unc;
  logic        wbuf_ok;
  logic        xbar_idle;
  logic        fm_fatal_set;
  logic [1:0]  fm_fatal_cause;
  logic [13:0] fm_fatal_cell;
  logic [3:0]  fm_err_corr;
  logic [3:0]  fm_err_unc;
  logic [13:0] fm_err_cell;
  logic        free_accepted;
  logic        fm_idle;
  logic        rebuild_done;

  // control
  logic        accept_enq;
  logic        accept_deq;
  logic        accept_free;
  logic        init_rec_we;
  logic [6:0]  init_rec_addr;
  logic        init_wr_valid;
  logic [10:0] init_wr_word;
  logic        rebuild_start;

  // core status to registers
  logic        st_init_busy;
  logic        st_ready;
  logic        st_fatal;
  logic [31:0] st_fatal_info;
  logic [31:0] cnt_ecc_corr;
  logic [31:0] cnt_ecc_unc;
  logic [31:0] st_ecc_last;
  logic [31:0] cnt_drop [4];
  logic [31:0] cnt_trunc [4];
  logic [31:0] cnt_empty;
  logic        inj_armed;

  // settings and commands, launched from axi_clk registers
  logic [12:0] admit_reserve;
  logic [14:0] wm_high [4];
  logic [14:0] wm_offset [4];
  logic        init_cmd;
  logic        inj_cmd;
  logic        inj_two;
  logic        inj_kind;

  // chains are stitched after placement
  assign scan_out = 16'd0;

  qm_reset_sync u_core_reset (
    .clk    (clk),
    .rst_n  (rst_n),
    .arst_n (core_arst_n),
    .srst_n (core_srst_n)
  );

  qm_reset_sync u_axi_reset (
    .clk    (axi_clk),
    .rst_n  (axi_rst_n),
    .arst_n (axi_arst_n),
    .srst_n (axi_srst_n)
  );

  qm_enqueue u_enqueue (
    .clk              (clk),
    .srst_n           (core_srst_n),
    .arst_n           (core_arst_n),
    .scan_en          (scan_en),
    .enq_valid        (enq_valid),
    .enq_ready        (enq_ready),
    .enq_queue        (enq_queue),
    .enq_eop          (enq_eop),
    .enq_bytes        (enq_bytes),
    .enq_tag          (enq_tag),
    .enq_addr_valid   (enq_addr_valid),
    .enq_addr_ready   (enq_addr_ready),
    .enq_addr_cell    (enq_addr_cell),
    .enq_addr_drop    (enq_addr_drop),
    .enq_wr_valid     (enq_wr_valid),
    .enq_wr_cell      (enq_wr_cell),
    .enq_wr_desc      (enq_wr_desc),
    .alloc_take       (alloc_take),
    .alloc_cell0      (alloc_cell0),
    .alloc_cell1      (alloc_cell1),
    .alloc_count      (alloc_count),
    .bank_free        (bank_free),
    .enq_commit_valid (enq_commit_valid),
    .enq_commit_queue (enq_commit_queue),
    .enq_commit_count (enq_commit_count),
    .resp_pushed      (resp_pushed),
    .resp_taken       (resp_taken),
    .drop_inc         (drop_inc),
    .trunc_inc        (trunc_inc),
    .wbuf_ok          (wbuf_ok),
    .evt_room_enq     (evt_room_enq),
    .accept_enq       (accept_enq),
    .admit_reserve    (admit_reserve),
    .init_rec_we      (init_rec_we),
    .init_rec_addr    (init_rec_addr),
    .enq_idle         (enq_idle)
  );

  qm_dequeue u_dequeue (
    .clk              (clk),
    .srst_n           (core_srst_n),
    .arst_n           (core_arst_n),
    .scan_en          (scan_en),
    .deq_valid        (deq_valid),
    .deq_ready        (deq_ready),
    .deq_queue        (deq_queue),
    .deq_desc_valid   (deq_desc_valid),
    .deq_desc_ready   (deq_desc_ready),
    .deq_desc_cell    (deq_desc_cell),
    .deq_desc_eop     (deq_desc_eop),
    .deq_desc_bytes   (deq_desc_bytes),
    .deq_desc_tag     (deq_desc_tag),
    .deq_desc_mark    (deq_desc_mark),
    .deq_desc_empty   (deq_desc_empty),
    .enq_commit_valid (enq_commit_valid),
    .enq_commit_queue (enq_commit_queue),
    .enq_commit_count (enq_commit_count),
    .active_map       (active_map),
    .deq_rd_bank      (deq_rd_bank),
    .deq_rd_valid     (deq_rd_valid),
    .deq_rd_cell      (deq_rd_cell),
    .deq_rd_word      (deq_rd_word),
    .deq_rd_syndrome  (deq_rd_syndrome),
    .deq_done_valid   (deq_done_valid),
    .deq_done_queue   (deq_done_queue),
    .deq_done_empty   (deq_done_empty),
    .err_corr         (err_corr),
    .err_unc          (err_unc),
    .err_cell         (err_cell),
    .fatal_set        (fatal_set),
    .fatal_cause      (fatal_cause),
    .fatal_cell       (fatal_cell),
    .deq_sent         (deq_sent),
    .empty_inc        (empty_inc),
    .resp_pushed      (resp_pushed),
    .resp_taken       (resp_taken),
    .evt_room_deq     (evt_room_deq),
    .accept_deq       (accept_deq),
    .wm_high          (wm_high),
    .wm_offset        (wm_offset),
    .init_rec_we      (init_rec_we),
    .init_rec_addr    (init_rec_addr),
    .deq_idle         (deq_idle)
  );

  qm_status u_status (
    .clk              (clk),
    .srst_n           (core_srst_n),
    .enq_commit_valid (enq_commit_valid),
    .enq_commit_queue (enq_commit_queue),
    .deq_done_valid   (deq_done_valid),
    .deq_done_queue   (deq_done_queue),
    .deq_done_empty   (deq_done_empty),
    .deq_evt_valid    (deq_evt_valid),
    .deq_evt_ready    (deq_evt_ready),
    .deq_evt_queue    (deq_evt_queue),
    .deq_evt_nonempty (deq_evt_nonempty),
    .active_map       (active_map),
    .evt_room_enq     (evt_room_enq),
    .evt_room_deq     (evt_room_deq),
    .flush_start      (flush_start),
    .flush_done       (flush_done),
    .status_idle      (status_idle)
  );

  qm_crossbar u_crossbar (
    .clk             (clk),
    .srst_n          (core_srst_n),
    .scan_en         (scan_en),
    .enq_wr_valid    (enq_wr_valid),
    .enq_wr_cell     (enq_wr_cell),
    .enq_wr_desc     (enq_wr_desc),
    .deq_rd_bank     (deq_rd_bank),
    .deq_rd_valid    (deq_rd_valid),
    .deq_rd_cell     (deq_rd_cell),
    .deq_rd_word     (deq_rd_word),
    .deq_rd_syndrome (deq_rd_syndrome),
    .push_valid      (push_valid),
    .push_cell       (push_cell),
    .push_next       (push_next),
    .refill_req      (refill_req),
    .refill_cell     (refill_cell),
    .refill_grant    (refill_grant),
    .refill_rvalid   (refill_rvalid),
    .refill_next     (refill_next),
    .refill_corr     (refill_corr),
    .refill_unc      (refill_unc),
    .init_wr_valid   (init_wr_valid),
    .init_wr_word    (init_wr_word),
    .inj_cmd         (inj_cmd),
    .inj_two         (inj_two),
    .inj_kind        (inj_kind),
    .inj_armed       (inj_armed),
    .wbuf_ok         (wbuf_ok),
    .xbar_idle       (xbar_idle)
  );

  qm_free_manager #(
    .BYPASS_DEPTH (BYPASS_DEPTH)
  ) u_free_manager (
    .clk            (clk),
    .srst_n         (core_srst_n),
    .arst_n         (core_arst_n),
    .scan_en        (scan_en),
    .free_valid     (free_valid),
    .free_ready     (free_ready),
    .free_cell      (free_cell),
    .alloc_take     (alloc_take),
    .alloc_cell0    (alloc_cell0),
    .alloc_cell1    (alloc_cell1),
    .alloc_count    (alloc_count),
    .bank_free      (bank_free),
    .push_valid     (push_valid),
    .push_cell      (push_cell),
    .push_next      (push_next),
    .refill_req     (refill_req),
    .refill_cell    (refill_cell),
    .refill_grant   (refill_grant),
    .refill_rvalid  (refill_rvalid),
    .refill_next    (refill_next),
    .refill_corr    (refill_corr),
    .refill_unc     (refill_unc),
    .accept_free    (accept_free),
    .wbuf_ok        (wbuf_ok),
    .rebuild_start  (rebuild_start),
    .fm_fatal_set   (fm_fatal_set),
    .fm_fatal_cause (fm_fatal_cause),
    .fm_fatal_cell  (fm_fatal_cell),
    .fm_err_corr    (fm_err_corr),
    .fm_err_unc     (fm_err_unc),
    .fm_err_cell    (fm_err_cell),
    .free_accepted  (free_accepted),
    .fm_idle        (fm_idle),
    .rebuild_done   (rebuild_done)
  );

  qm_control u_control (
    .clk            (clk),
    .srst_n         (core_srst_n),
    .init_cmd       (init_cmd),
    .enq_idle       (enq_idle),
    .deq_idle       (deq_idle),
    .status_idle    (status_idle),
    .xbar_idle      (xbar_idle),
    .fm_idle        (fm_idle),
    .fatal_set      (fatal_set),
    .fatal_cause    (fatal_cause),
    .fatal_cell     (fatal_cell),
    .fm_fatal_set   (fm_fatal_set),
    .fm_fatal_cause (fm_fatal_cause),
    .fm_fatal_cell  (fm_fatal_cell),
    .err_corr       (err_corr),
    .err_unc        (err_unc),
    .err_cell       (err_cell),
    .fm_err_corr    (fm_err_corr),
    .fm_err_unc     (fm_err_unc),
    .fm_err_cell    (fm_err_cell),
    .deq_sent       (deq_sent),
    .free_accepted  (free_accepted),
    .drop_inc       (drop_inc),
    .trunc_inc      (trunc_inc),
    .empty_inc      (empty_inc),
    .rebuild_done   (rebuild_done),
    .flush_done     (flush_done),
    .accept_enq     (accept_enq),
    .accept_deq     (accept_deq),
    .accept_free    (accept_free),
    .init_rec_we    (init_rec_we),
    .init_rec_addr  (init_rec_addr),
    .init_wr_valid  (init_wr_valid),
    .init_wr_word   (init_wr_word),
    .rebuild_start  (rebuild_start),
    .flush_start    (flush_start),
    .st_init_busy   (st_init_busy),
    .st_ready       (st_ready),
    .st_fatal       (st_fatal),
    .st_fatal_info  (st_fatal_info),
    .cnt_ecc_corr   (cnt_ecc_corr),
    .cnt_ecc_unc    (cnt_ecc_unc),
    .st_ecc_last    (st_ecc_last),
    .cnt_drop       (cnt_drop),
    .cnt_trunc      (cnt_trunc),
    .cnt_empty      (cnt_empty)
  );

  qm_regs u_regs (
    .clk           (axi_clk),
    .arst_n        (axi_arst_n),
    .srst_n        (axi_srst_n),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .admit_reserve (admit_reserve),
    .wm_high       (wm_high),
    .wm_offset     (wm_offset),
    .init_cmd      (init_cmd),
    .inj_cmd       (inj_cmd),
    .inj_two       (inj_two),
    .inj_kind      (inj_kind),
    .st_init_busy  (st_init_busy),
    .st_ready      (st_ready),
    .st_fatal      (st_fatal),
    .st_fatal_info (st_fatal_info),
    .cnt_ecc_corr  (cnt_ecc_corr),
    .cnt_ecc_unc   (cnt_ecc_unc),
    .st_ecc_last   (st_ecc_last),
    .cnt_drop      (cnt_drop),
    .cnt_trunc     (cnt_trunc),
    .cnt_empty     (cnt_empty),
    .bank_free     (bank_free),
    .inj_armed     (inj_armed)
  );

endmodule

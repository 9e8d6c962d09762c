diff -ruN a/rtl/qm_control.sv b/rtl/qm_control.sv
--- a/rtl/qm_control.sv	2026-12-21 07:53:02.235382572 +0000
+++ b/rtl/qm_control.sv	2026-12-21 07:53:39.938644053 +0000
@@ -3,6 +3,7 @@
   input  logic        srst_n,
 
   input  logic        init_cmd,
+  input  logic        clear_cmd,
 
   input  logic        enq_idle,
   input  logic        deq_idle,
@@ -73,6 +74,8 @@
   state_t      state_next;
   logic        init_cmd_q;
   logic        init_start;
+  logic        clear_cmd_q;
+  logic        clear_start;
   logic        quiet;
   logic [2:0]  quiet_count;
   logic        quiet_done;
@@ -85,6 +88,7 @@
   logic        fm_last_unc;
 
   assign init_start = init_cmd & ~init_cmd_q;
+  assign clear_start = clear_cmd & ~clear_cmd_q;
 
   // wait conditions
   always_comb begin
@@ -148,6 +152,7 @@
     if (!srst_n) begin
       state <= SWEEP;
       init_cmd_q <= 1'b0;
+      clear_cmd_q <= 1'b0;
       quiet_count <= '0;
       accept_enq <= 1'b0;
       accept_deq <= 1'b0;
@@ -163,6 +168,7 @@
     end else begin
       state <= state_next;
       init_cmd_q <= init_cmd;
+      clear_cmd_q <= clear_cmd;
       quiet_count <= (quiet & (state_next == state)) ? quiet_count + 3'd1 : 3'd0;
       accept_enq <= (state_next == OPEN) & ~fatal_next;
       accept_deq <= (state_next == OPEN) & ~fatal_next;
@@ -210,8 +216,9 @@
   assign fm_error = |(fm_err_corr | fm_err_unc);
   assign fm_last_unc = fm_err_unc[fm_err_cell[13:12]];
 
+  // CONTROL.CLEAR wins over an increment in its own cycle
   always_ff @(posedge clk) begin
-    if (!srst_n || clear) begin
+    if (!srst_n || clear || clear_start) begin
       cnt_ecc_corr <= '0;
       cnt_ecc_unc <= '0;
       st_ecc_last <= '0;
diff -ruN a/rtl/qm_pkg.sv b/rtl/qm_pkg.sv
--- a/rtl/qm_pkg.sv	2026-12-21 07:53:02.237064804 +0000
+++ b/rtl/qm_pkg.sv	2026-12-21 07:53:02.489443836 +0000
@@ -55,7 +55,7 @@
   localparam logic [11:0] REG_FREE_COUNT = 12'h070;
 
   // register values after reset
-  localparam logic [31:0] ID_VALUE = 32'h514D_0001;
+  localparam logic [31:0] ID_VALUE = 32'h514D_0002;
   localparam logic [12:0] ADMIT_RESERVE_RESET = 13'd64;
   localparam logic [14:0] WM_HIGH_RESET = 15'h7FFF;
   localparam logic [14:0] WM_OFFSET_RESET = 15'd0;
diff -ruN a/rtl/qm_regs.sv b/rtl/qm_regs.sv
--- a/rtl/qm_regs.sv	2026-12-21 07:53:02.237445360 +0000
+++ b/rtl/qm_regs.sv	2026-12-21 07:53:02.490619663 +0000
@@ -27,6 +27,7 @@
   output logic [14:0] wm_high [4],
   output logic [14:0] wm_offset [4],
   output logic        init_cmd,
+  output logic        clear_cmd,
   output logic        inj_cmd,
   output logic        inj_two,
   output logic        inj_kind,
@@ -155,11 +156,13 @@
         wm_offset[p] <= WM_OFFSET_RESET;
       end
       init_cmd <= 1'b0;
+      clear_cmd <= 1'b0;
       inj_cmd <= 1'b0;
       inj_two <= 1'b0;
       inj_kind <= 1'b0;
     end else begin
       init_cmd <= write_now & (aw_addr_q == REG_CONTROL) & w_strb_q[0] & w_low_q[0];
+      clear_cmd <= write_now & (aw_addr_q == REG_CONTROL) & w_strb_q[0] & w_low_q[1];
       inj_cmd <= write_now & (aw_addr_q == REG_ECC_INJECT) & w_strb_q[0] & w_low_q[0];
 
       if (write_now && aw_addr_q == REG_ECC_INJECT && w_strb_q[0]) begin
diff -ruN a/rtl/queue_manager.sv b/rtl/queue_manager.sv
--- a/rtl/queue_manager.sv	2026-12-21 07:53:02.238040254 +0000
+++ b/rtl/queue_manager.sv	2026-12-21 07:53:02.495046869 +0000
@@ -162,6 +162,7 @@
   logic [14:0] wm_high [4];
   logic [14:0] wm_offset [4];
   logic        init_cmd;
+  logic        clear_cmd;
   logic        inj_cmd;
   logic        inj_two;
   logic        inj_kind;
@@ -364,6 +365,7 @@
     .clk            (clk),
     .srst_n         (core_srst_n),
     .init_cmd       (init_cmd),
+    .clear_cmd      (clear_cmd),
     .enq_idle       (enq_idle),
     .deq_idle       (deq_idle),
     .status_idle    (status_idle),
@@ -434,6 +436,7 @@
     .wm_high       (wm_high),
     .wm_offset     (wm_offset),
     .init_cmd      (init_cmd),
+    .clear_cmd     (clear_cmd),
     .inj_cmd       (inj_cmd),
     .inj_two       (inj_two),
     .inj_kind      (inj_kind),

diff -ruN a/rtl/qm_dequeue.sv b/rtl/qm_dequeue.sv
--- a/rtl/qm_dequeue.sv	2026-12-22 22:39:48.764799167 +0000
+++ b/rtl/qm_dequeue.sv	2026-12-22 22:49:34.997211377 +0000
@@ -114,8 +114,10 @@
   logic        d4_mark_q;
   logic        d4_last_q;
   logic        d4_late_q;
+  logic        d4_false_pop_q;
 
   logic        d5_mark_q;
+  logic        d5_true_count_q;
 
   logic        done_valid_q;
   logic [8:0]  done_queue_q;
@@ -172,6 +174,7 @@
   logic        advance;
   logic        late4;
   logic        answered_empty;
+  logic        false_pop;
 
   logic        answer_push;
   logic [ANSWER_W-1:0] answer_data;
@@ -394,7 +397,9 @@
     d4_mark_q <= mark_after;
     d4_last_q <= d3_occupancy_q == 15'(d3_nonempty_q);
     d4_late_q <= d3_late_q | late3;
+    d4_false_pop_q <= (d3_ahead1_q & false_pop) | (d3_ahead2_q & !d5_true_count_q);
     d5_mark_q <= d4_mark_q;
+    d5_true_count_q <= !false_pop;
   end
 
   // d4 correction of the next pointer and checks; the answer fields are corrected at the answer fifo's
@@ -425,6 +430,12 @@
     end
   end
   assign answered_empty = !advance;
+
+  // A forwarded count can hold the pop of a dequeue that found the fatal word or came after it,
+  // which never happens, so a follower that finds its queue empty on that count is not counted.
+  // The flag goes with the count and is read only for a valid dequeue. fatal enters held off by
+  // the core reset, as fatal_q takes it, since that is the net the metal-only change can reach.
+  assign false_pop = d4_false_pop_q | (d4_nonempty_q & stopped_q) | (fatal & srst_n);
   assign late4 = enq_commit_valid & (enq_commit_queue == d4_queue_q);
 
   // d4 head, turn, count and mark write-back, or the initial records
@@ -470,7 +481,7 @@
       err_corr_q <= d4_valid_q & d4_nonempty_q & !stopped_q & corrected;
       err_unc_q <= d4_valid_q & d4_nonempty_q & !stopped_q & uncorrectable;
       fatal_q <= fatal;
-      empty_inc_q <= d4_valid_q & !d4_nonempty_q;
+      empty_inc_q <= d4_valid_q & !d4_nonempty_q & !d4_false_pop_q;
     end
   end
 
diff -ruN a/tb/queue_manager_tb.sv b/tb/queue_manager_tb.sv
--- a/tb/queue_manager_tb.sv	2026-12-22 22:39:48.771919058 +0000
+++ b/tb/queue_manager_tb.sv	2026-12-22 23:47:58.491669094 +0000
@@ -1303,9 +1303,98 @@
     empty_all(label);
   endtask
 
+  // cycles in which dequeues were accepted while a fatal case watches
+  bit accept_watch = 0;
+  int accept_cycles[$];
+
+  always @(posedge clk) if (accept_watch && deq_valid && deq_ready) accept_cycles.push_back(cycle);
+
+  // Followers of a queue whose head word is uncorrectable see forwarded pops that never happen, so only
+  // the dequeues of an empty queue accepted behind them are counted. With another follower queue, the
+  // failing queue holds its one cell and the follower queue holds the cells, written without injection.
+  task automatic fatal_followers(input int cells, input int gap, input int followers, input int queue,
+                                 input int other = -1, input int empties = 1);
+    string label;
+    int follower;
+    int address;
+    int empty;
+    int first;
+    int planned;
+    int planned_count;
+    logic [31:0] empty_count;
+    logic [31:0] data;
+    logic [31:0] info;
+    follower = (other < 0) ? queue : other;
+    if (follower == queue)
+      label = $sformatf("two-bit head: %0d queued, %0d behind it from cycle %0d", cells, followers, gap);
+    else
+      label = $sformatf("two-bit head of another queue: %0d queued, %0d behind it from cycle %0d", cells, followers, gap);
+    if (empties != 1) label = {label, $sformatf(", %0d empty dequeues", empties)};
+    $display("case %s", label);
+
+    // only the first enqueue takes the injection
+    reg_write(REG_ECC_INJECT, 32'h3);
+    if (follower == queue) begin
+      for (int i = 0; i < cells; i++) u_source.push(queue, 1);
+    end else begin
+      u_source.push(queue, 1);
+      quiet(label, 0);
+      for (int i = 0; i < cells; i++) u_source.push(follower, 1);
+    end
+    quiet(label, 0);
+    address = u_score.head_address(queue);
+    u_score.fatal_expected(address[13:0]);
+    empty = empty_queue(queue + 1);
+    cycles(20);
+    reg_read(REG_EMPTY_DEQ_COUNT, empty_count);
+
+    // planned acceptance cycles
+    accept_cycles.delete();
+    accept_watch = 1;
+    first = cycle + 10;
+    planned_count = 1 + followers + empties;
+    u_scheduler.push(queue, first);
+    for (int i = 0; i < followers; i++) u_scheduler.push(follower, first + gap + i);
+    for (int i = 0; i < empties; i++) u_scheduler.push(empty, first + gap + followers + i);
+    wait_fatal(label, info);
+    accept_watch = 0;
+    if (accept_cycles.size() != planned_count) begin
+      bench_error(cycle, $sformatf("%s: %0d dequeues accepted, planned %0d", label, accept_cycles.size(), planned_count));
+    end else begin
+      for (int i = 0; i < planned_count; i++) begin
+        planned = (i == 0) ? first : first + gap + i - 1;
+        if (accept_cycles[i] != planned)
+          bench_error(cycle, $sformatf("%s: dequeue %0d accepted in cycle %0d, planned %0d", label, i, accept_cycles[i], planned));
+      end
+    end
+    if (enq_ready !== 1'b0 || deq_ready !== 1'b0 || free_ready !== 1'b0)
+      bench_error(cycle, $sformatf("%s: ports open after the fatal error (enq %b deq %b free %b)", label, enq_ready, deq_ready, free_ready));
+    quiet(label, 0);
+
+    // fatal status as for a lone dequeue
+    if (info !== {1'b1, 13'b0, 2'd1, 2'b0, 14'(address)})
+      bench_error(cycle, $sformatf("%s: FATAL_INFO 0x%08h, expected valid, cause 1, cell 0x%04h", label, info, address));
+    reg_read(REG_ECC_UNCORRECTABLE, data);
+    if (data != 1) bench_error(cycle, $sformatf("%s: ECC_UNCORRECTABLE %0d, expected 1", label, data));
+    reg_read(REG_ECC_LAST, data);
+    if (data !== {15'b0, 1'b1, 2'b0, 14'(address)})
+      bench_error(cycle, $sformatf("%s: ECC_LAST 0x%08h, expected uncorrectable at 0x%04h", label, data, address));
+    reg_read(REG_EMPTY_DEQ_COUNT, data);
+    if (data != empty_count + empties)
+      bench_error(cycle, $sformatf("%s: EMPTY_DEQ_COUNT went from %0d to %0d, expected %0d", label, empty_count, data,
+                                   empty_count + empties));
+
+    // recovery
+    init_command({label, ", recovery"});
+    reg_expect(REG_FATAL_INFO, 32'h0, {label, ": FATAL_INFO after init"});
+    quiet(label, 0);
+  endtask
+
   // one- and two-bit errors on a queued word and on a free-list word
   task automatic test_ecc();
     int address;
+    int bank;
+    int head_queue;
     logic [31:0] data;
     logic [31:0] info;
     traffic_defaults();
@@ -1359,6 +1448,29 @@
     empty_all("two-bit descriptor recovery");
     check_counters("two-bit descriptor recovery");
 
+    // followers behind the uncorrectable head, the head cell in the next bank for each case
+    bank = 0;
+    for (int cells = 1; cells <= 2; cells++) begin
+      for (int followers = 1; followers <= 2; followers++) begin
+        for (int gap = 1; gap <= 3; gap++) begin
+          fatal_followers(cells, gap, followers, idle_queue(bank, 16));
+          bank = (bank + 1) % BANKS;
+        end
+      end
+    end
+
+    // followers on another queue, which only the stop answers empty
+    for (int cells = 1; cells <= 2; cells++) begin
+      head_queue = idle_queue(bank, 16);
+      fatal_followers(cells, 1, 2, head_queue, idle_queue((bank + 1) % BANKS, head_queue + 1));
+      bank = (bank + 1) % BANKS;
+    end
+
+    // An empty dequeue after the stop adds no pop, so the dequeue of the same queue behind it is
+    // counted as well.
+    fatal_followers(1, 1, 1, idle_queue(bank, 16), -1, 2);
+    check_counters("two-bit head with followers");
+
     // two bits on a free-list push in bank 3, found by a refill; only bank 3 returns cells while armed
     cycle_free_lists("free list warm-up", 800);
     reg_write(REG_ECC_INJECT, 32'h7);

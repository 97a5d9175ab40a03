diff -ruN a/tb/kale_tb.sv b/tb/kale_tb.sv
--- a/tb/kale_tb.sv
+++ b/tb/kale_tb.sv
@@ -9,6 +9,7 @@
   localparam int PACKET_DEPTH = 16384;
   localparam int HISTORY = 8;
   localparam longint COUNT_MODULO = 64'd1 << COUNT_W;
+  localparam bit LATE_CHANGE = 1'b1;
 
   // charge kinds
   localparam int CHARGE_MIX = 0;
@@ -25,6 +26,7 @@
   localparam int RECLAIM_ECHO = 1;
   localparam int RECLAIM_OVER = 2;
   localparam int RECLAIM_CLAMP = 3;
+  localparam int RECLAIM_DIRECT = 4;
 
   // top register addresses
   localparam logic [15:0] ADDRESS_ID = 16'h0000;
@@ -173,7 +175,9 @@
     .scan_out(dut_scan_out)
   );
 
-  kale_model model (
+  kale_model #(
+    .LATE_CHANGE(LATE_CHANGE)
+  ) model (
     .clk_core(clk_core),
     .clk_reg(clk_reg),
     .rst_core_n(rst_core_n),
@@ -679,7 +683,8 @@
       flight_queue[p][slot] = queue;
       flight_cells[p][slot] = cells;
       flight_cycle[p][slot] = cycle;
-      flight_echo[p][slot] = reclaim_kind[p] == RECLAIM_ECHO || reclaim_kind[p] == RECLAIM_CLAMP;
+      flight_echo[p][slot] = reclaim_kind[p] == RECLAIM_ECHO || reclaim_kind[p] == RECLAIM_CLAMP
+                             || reclaim_kind[p] == RECLAIM_DIRECT;
       flight_sustained[p][slot] = sustained;
       flight_count[p] = flight_count[p] + 1;
       history_valid[p][0] = reclaim_kind[p] == RECLAIM_ECHO;
@@ -719,6 +724,11 @@
           amount = 255;
           returned_exact[p][queue] = 1'b0;
         end
+        RECLAIM_DIRECT: begin
+          queue = single_queue[p];
+          amount = reclaim_small[p];
+          returned_exact[p][queue] = 1'b0;
+        end
         default: begin
           if (packet_count[p] > 0) begin
             slot = packet_head[p];
@@ -1239,6 +1249,12 @@
     real partition_rate;
     watchdog_cycles = 60000;
     load_mix(12);
+
+    // two queues a partition with small caps, so hold-off flags set and clear under the workload
+    for (int p = 0; p < P; p++) begin
+      load_table(p, 63 - p, sequence_range(0, 4), sequence_range(12, 40), sequence_range(0, CLASSES - 1), sequence_range(0, 11));
+      load_table(p, 127 - p, sequence_range(0, 4), sequence_range(12, 40), sequence_range(0, CLASSES - 1), sequence_range(0, 11));
+    end
     for (int p = 0; p < P; p++) begin
       part_write(p, LOCAL_EPOCH_LENGTH, 256);
       part_write(p, LOCAL_FANIN_THRESHOLD, 12);
@@ -1300,6 +1316,8 @@
     $display("FIGURE sustained_end_ns %0.1f", sustained_end_time);
     require(rate >= 1.0, $sformatf("charge rate %0.3f below one verdict per cycle per partition", rate));
     require(latency_max <= 7, $sformatf("verdict latency %0d above 7 cycles", latency_max));
+    $display("hold-off flag sets %0d, clears %0d", hold_sets, hold_clears);
+    require(hold_sets > 0 && hold_clears > 0, "the hold-off flag did not both set and clear in the workload");
   endtask
 
   // same-queue charges under moving limits
@@ -2221,6 +2239,550 @@
     report_counts();
   endtask
 
+  // hold-off flag changes in the model, counted outside core resets
+  bit hold_seen [P][QUEUES];
+  longint hold_sets = 0;
+  longint hold_clears = 0;
+
+  always @(posedge clk_core) begin
+    for (int p = 0; p < P; p++) begin
+      for (int q = 0; q < QUEUES; q++) begin
+        if (model.hold_off[p][q] !== hold_seen[p][q]) begin
+          if (compare_core && !core_reset_window) begin
+            if (model.hold_off[p][q]) begin
+              hold_sets = hold_sets + 1;
+            end
+            else begin
+              hold_clears = hold_clears + 1;
+            end
+          end
+          hold_seen[p][q] = model.hold_off[p][q];
+        end
+      end
+    end
+  end
+
+  // late change: stepped charges and reclaims, one queue per partition, against the bench's own copy of the rule
+  int step_queue [P];
+  int step_charge [P];
+  int step_reclaim [P];
+  bit shadow_tracked [P][QUEUES];
+  int shadow_reserve [P][QUEUES];
+  int shadow_cap [P][QUEUES];
+  int shadow_limit [P][QUEUES];
+  longint shadow_charged [P][QUEUES];
+  longint shadow_drawn [P][QUEUES];
+  longint shadow_returned [P][QUEUES];
+  longint shadow_repaid [P][QUEUES];
+  bit shadow_flag [P][QUEUES];
+
+  function automatic int hold_cap(input int p);
+    return 40 + p;
+  endfunction
+
+  task automatic hold_clear_shadow();
+    for (int p = 0; p < P; p++) begin
+      for (int q = 0; q < QUEUES; q++) begin
+        shadow_tracked[p][q] = 1'b0;
+        shadow_charged[p][q] = 0;
+        shadow_drawn[p][q] = 0;
+        shadow_returned[p][q] = 0;
+        shadow_repaid[p][q] = 0;
+        shadow_flag[p][q] = 1'b0;
+      end
+    end
+  endtask
+
+  task automatic hold_clear_steps();
+    for (int p = 0; p < P; p++) begin
+      step_charge[p] = -1;
+      step_reclaim[p] = -1;
+    end
+  endtask
+
+  task automatic hold_queues(input int offset);
+    for (int p = 0; p < P; p++) begin
+      step_queue[p] = offset + p;
+    end
+  endtask
+
+  // table word of a tracked queue, written while its partition is idle
+  // It stays out of the loaded list, so mixed traffic never reaches it.
+  task automatic hold_table(input int p, input int q, input int reserve, input int cap, input int class_id, input int estimator);
+    part_write(p, LOCAL_TABLE + 12'(q), table_word(reserve, cap, class_id, estimator));
+    table_shadow[p][q] = table_word(reserve, cap, class_id, estimator);
+    ever_loaded[p][q] = 1'b1;
+    shadow_tracked[p][q] = 1'b1;
+    returned_exact[p][q] = 1'b0;
+    shadow_reserve[p][q] = reserve;
+    shadow_cap[p][q] = cap;
+    shadow_limit[p][q] = cap;
+  endtask
+
+  // a charge and a reclaim of one step both see the queue as it was before the step
+  task automatic shadow_step(input int p);
+    int q;
+    longint occupancy;
+    longint loan;
+    longint reserve_use;
+    longint cells;
+    longint x;
+    longint returned_now;
+    longint repaid_now;
+    bit held;
+    bit admit;
+    q = step_queue[p];
+    occupancy = shadow_charged[p][q] - shadow_returned[p][q];
+    loan = shadow_drawn[p][q] - shadow_repaid[p][q];
+    reserve_use = occupancy - loan;
+    if (step_charge[p] >= 0) begin
+      cells = step_charge[p];
+      held = shadow_flag[p][q] && 2 * loan >= shadow_cap[p][q];
+      if (reserve_use + cells <= shadow_reserve[p][q]) begin
+        admit = 1'b1;
+        x = 0;
+      end
+      else begin
+        x = cells - (shadow_reserve[p][q] > reserve_use ? shadow_reserve[p][q] - reserve_use : 0);
+        admit = loan + x <= shadow_limit[p][q] && !(held && x > 0);
+      end
+      if (!admit) begin
+        x = 0;
+      end
+      shadow_flag[p][q] = held || loan + x >= shadow_cap[p][q];
+      if (admit) begin
+        shadow_charged[p][q] = shadow_charged[p][q] + cells;
+        shadow_drawn[p][q] = shadow_drawn[p][q] + x;
+      end
+    end
+    if (step_reclaim[p] >= 0) begin
+      returned_now = step_reclaim[p] < occupancy ? step_reclaim[p] : occupancy;
+      repaid_now = returned_now < loan ? returned_now : loan;
+      shadow_returned[p][q] = shadow_returned[p][q] + returned_now;
+      shadow_repaid[p][q] = shadow_repaid[p][q] + repaid_now;
+    end
+  endtask
+
+  // Settings change at the falling edge, so the traffic generator takes them at the next rising edge
+  // and consecutive steps reach the pins in consecutive cycles.
+  task automatic hold_step();
+    @(negedge clk_core);
+    traffic_on = 1'b1;
+    for (int p = 0; p < P; p++) begin
+      idle_cycles[p] = 0;
+      charge_kind[p] = CHARGE_SINGLE;
+      single_queue[p] = step_queue[p];
+      large_percent[p] = 0;
+      charge_percent[p] = step_charge[p] >= 0 ? 100 : 0;
+      cells_low[p] = step_charge[p] >= 0 ? step_charge[p] : 0;
+      cells_high[p] = cells_low[p];
+      reclaim_kind[p] = RECLAIM_DIRECT;
+      reclaim_percent[p] = step_reclaim[p] >= 0 ? 100 : 0;
+      reclaim_small[p] = step_reclaim[p] >= 0 ? step_reclaim[p] : 0;
+      returned_exact[p][step_queue[p]] = 1'b0;
+      if (shadow_tracked[p][step_queue[p]]) begin
+        shadow_step(p);
+      end
+    end
+    @(posedge clk_core);
+    hold_clear_steps();
+  endtask
+
+  task automatic hold_rest();
+    @(negedge clk_core);
+    for (int p = 0; p < P; p++) begin
+      charge_percent[p] = 0;
+      reclaim_percent[p] = 0;
+    end
+    wait_core(12);
+  endtask
+
+  // charged and drawn of every partition's queue, flag in bit 24, through copy C and for odd partitions copy R
+  task automatic hold_check(input int offset, input string label);
+    logic [31:0] word;
+    int q;
+    for (int p = 0; p < P; p++) begin
+      q = offset + p;
+      for (int copy = 0; copy < (p % 2 == 1 ? 2 : 1); copy++) begin
+        part_read(p, (copy == 0 ? LOCAL_CHARGED_C : LOCAL_CHARGED_R) + 12'(q), word);
+        require(word[31:25] == 0 && longint'(word[23:0]) == shadow_charged[p][q] % COUNT_MODULO && word[24] == shadow_flag[p][q],
+                $sformatf("%s: partition %0d queue %0d copy %0d: CHARGED reads %h, expected charged %0d and flag %b",
+                          label, p, q, copy, word, shadow_charged[p][q], shadow_flag[p][q]));
+        part_read(p, (copy == 0 ? LOCAL_DRAWN_C : LOCAL_DRAWN_R) + 12'(q), word);
+        require(word[31:25] == 0 && longint'(word[23:0]) == shadow_drawn[p][q] % COUNT_MODULO && word[24] == shadow_flag[p][q],
+                $sformatf("%s: partition %0d queue %0d copy %0d: DRAWN reads %h, expected drawn %0d and flag %b",
+                          label, p, q, copy, word, shadow_drawn[p][q], shadow_flag[p][q]));
+      end
+    end
+  endtask
+
+  // set and clear boundaries
+  task automatic test_hold_off();
+    logic [31:0] word;
+    logic [31:0] pool_size;
+    logic [31:0] free_space;
+    int cap;
+    int half;
+    int threshold;
+    watchdog_cycles = 120000;
+    hold_clear_shadow();
+    hold_clear_steps();
+    reg_write_ok(ADDRESS_REFILL_LOW, 3000);
+
+    // one below the cap, then the cap, then two borrows through the bypass
+    hold_queues(16);
+    for (int p = 0; p < P; p++) begin
+      hold_table(p, 16 + p, 0, hold_cap(p), 0, 15);
+      step_charge[p] = hold_cap(p) - 1;
+    end
+    hold_step();
+    hold_rest();
+    hold_check(16, "loan one below the cap");
+    for (int i = 0; i < 3; i++) begin
+      for (int p = 0; p < P; p++) begin
+        step_charge[p] = 1;
+      end
+      hold_step();
+    end
+    hold_rest();
+    hold_check(16, "loan at the cap");
+
+    // reclaims to half the cap, or half a cell above it for odd caps, each followed at once by a borrow
+    for (int p = 0; p < P; p++) begin
+      step_reclaim[p] = hold_cap(p) - (hold_cap(p) + 1) / 2;
+    end
+    hold_step();
+    for (int p = 0; p < P; p++) begin
+      step_charge[p] = 1;
+    end
+    hold_step();
+    hold_rest();
+    hold_check(16, "loan at half the cap");
+    for (int p = 0; p < P; p++) begin
+      step_reclaim[p] = 1;
+    end
+    hold_step();
+    for (int p = 0; p < P; p++) begin
+      step_charge[p] = 1;
+    end
+    hold_step();
+    hold_rest();
+    hold_check(16, "loan one below half the cap");
+
+    // a charge that clears the flag and reaches the cap with its own draw
+    for (int p = 0; p < P; p++) begin
+      half = (hold_cap(p) + 1) / 2;
+      step_charge[p] = hold_cap(p) - half;
+    end
+    hold_step();
+    for (int p = 0; p < P; p++) begin
+      half = (hold_cap(p) + 1) / 2;
+      step_reclaim[p] = hold_cap(p) - half + 1;
+    end
+    hold_step();
+    for (int p = 0; p < P; p++) begin
+      half = (hold_cap(p) + 1) / 2;
+      step_charge[p] = hold_cap(p) - half + 1;
+    end
+    hold_step();
+    for (int p = 0; p < P; p++) begin
+      step_charge[p] = 1;
+    end
+    hold_step();
+    hold_rest();
+    hold_check(16, "cleared and set again by one draw");
+
+    // charges within the reserve are admitted while the flag holds, and so is a charge of no cells
+    for (int p = 0; p < P; p++) begin
+      hold_table(p, 16 + p, 10, hold_cap(p), 0, 15);
+    end
+    foreach (step_charge[p]) step_charge[p] = 4;
+    hold_step();
+    foreach (step_charge[p]) step_charge[p] = 8;
+    hold_step();
+    foreach (step_charge[p]) step_charge[p] = 6;
+    hold_step();
+    foreach (step_charge[p]) step_charge[p] = 0;
+    hold_step();
+    hold_rest();
+    hold_check(16, "charges within the reserve");
+    for (int p = 0; p < P; p++) begin
+      hold_table(p, 16 + p, 5, hold_cap(p), 0, 15);
+    end
+    foreach (step_charge[p]) step_charge[p] = 0;
+    hold_step();
+    foreach (step_charge[p]) step_charge[p] = 1;
+    hold_step();
+    hold_rest();
+    hold_check(16, "reserve below the use");
+
+    // borrows that use the rest of the reserve, to one below the cap and then to the cap
+    hold_queues(56);
+    for (int p = 0; p < P; p++) begin
+      hold_table(p, 56 + p, 10, hold_cap(p), 0, 15);
+      step_charge[p] = 10 + hold_cap(p) - 1;
+    end
+    hold_step();
+    hold_rest();
+    hold_check(56, "reserve and loan, one below the cap");
+    for (int p = 0; p < P; p++) begin
+      step_reclaim[p] = hold_cap(p) + 4;
+    end
+    hold_step();
+    for (int p = 0; p < P; p++) begin
+      step_charge[p] = 5 + hold_cap(p);
+    end
+    hold_step();
+    foreach (step_charge[p]) step_charge[p] = 1;
+    hold_step();
+    hold_rest();
+    hold_check(56, "reserve and loan, at the cap");
+
+    // a cap written below the loan, then raised to twice the loan or just under
+    hold_queues(48);
+    for (int p = 0; p < P; p++) begin
+      hold_table(p, 48 + p, 0, 3 * hold_cap(p), 0, 15);
+      step_charge[p] = hold_cap(p) + 3;
+    end
+    hold_step();
+    hold_rest();
+    hold_check(48, "loan under a large cap");
+    for (int p = 0; p < P; p++) begin
+      hold_table(p, 48 + p, 0, hold_cap(p), 0, 15);
+    end
+    foreach (step_charge[p]) step_charge[p] = 1;
+    hold_step();
+    hold_rest();
+    hold_check(48, "cap written below the loan");
+    for (int p = 0; p < P; p++) begin
+      hold_table(p, 48 + p, 0, 2 * (hold_cap(p) + 3) - p % 2, 0, 15);
+    end
+    foreach (step_charge[p]) step_charge[p] = 1;
+    hold_step();
+    hold_rest();
+    hold_check(48, "raised cap, loan at half");
+    foreach (step_reclaim[p]) step_reclaim[p] = 1;
+    hold_step();
+    foreach (step_charge[p]) step_charge[p] = 1;
+    hold_step();
+    hold_rest();
+    hold_check(48, "raised cap, loan below half");
+
+    // incast doubles the cap while a second queue on the same estimator keeps charging
+    for (int p = 0; p < P; p++) begin
+      part_write(p, LOCAL_EPOCH_LENGTH, ESTIMATORS);
+      part_write(p, LOCAL_RATE_SHIFT, 0);
+      part_write(p, LOCAL_FANIN_THRESHOLD, 1);
+      part_write(p, LOCAL_RATE_THRESHOLD, 1);
+      part_write(p, LOCAL_BOOST, 1 << 2);
+      load_table(p, 32 + p, 4095, 0, 0, 2);
+      hold_table(p, 40 + p, 0, hold_cap(p), 1, 2);
+      shadow_cap[p][40 + p] = 2 * hold_cap(p);
+      shadow_limit[p][40 + p] = 2 * hold_cap(p);
+    end
+    hold_incast_drive(120);
+    hold_queues(40);
+    for (int p = 0; p < P; p++) begin
+      step_charge[p] = hold_cap(p) + hold_cap(p) / 2;
+    end
+    hold_step();
+    hold_incast_drive(10);
+    hold_rest();
+
+    // three epochs without a charge end the incast, and the cap falls under the loan
+    wait_core(3 * ESTIMATORS + 10);
+    hold_queues(40);
+    for (int p = 0; p < P; p++) begin
+      shadow_cap[p][40 + p] = hold_cap(p);
+      shadow_limit[p][40 + p] = hold_cap(p);
+      step_charge[p] = 1;
+    end
+    hold_step();
+    hold_rest();
+    hold_check(40, "cap fell under the loan at the end of incast");
+
+    // incast again: the flag holds a borrow that the doubled cap would allow
+    for (int p = 0; p < P; p++) begin
+      shadow_cap[p][40 + p] = 2 * hold_cap(p);
+      shadow_limit[p][40 + p] = 2 * hold_cap(p);
+    end
+    hold_incast_drive(120);
+    hold_queues(40);
+    foreach (step_charge[p]) step_charge[p] = 1;
+    hold_step();
+    hold_incast_drive(2);
+    hold_rest();
+    hold_check(40, "incast again, borrow held");
+
+    // incast ends again and reclaims take the loan under the cap, not under half of it
+    wait_core(3 * ESTIMATORS + 10);
+    hold_queues(40);
+    for (int p = 0; p < P; p++) begin
+      shadow_cap[p][40 + p] = hold_cap(p);
+      shadow_limit[p][40 + p] = hold_cap(p);
+      step_reclaim[p] = hold_cap(p) / 2 + 2;
+    end
+    hold_step();
+    foreach (step_charge[p]) step_charge[p] = 2;
+    hold_step();
+    hold_rest();
+    hold_check(40, "loan under the cap after incast, borrow held");
+
+    // with the cap doubled once more the loan is below half, and a reclaim with a borrow at once clears the flag
+    for (int p = 0; p < P; p++) begin
+      shadow_cap[p][40 + p] = 2 * hold_cap(p);
+      shadow_limit[p][40 + p] = 2 * hold_cap(p);
+    end
+    hold_incast_drive(120);
+    hold_queues(40);
+    foreach (step_reclaim[p]) step_reclaim[p] = 1;
+    hold_step();
+    foreach (step_charge[p]) step_charge[p] = 1;
+    hold_step();
+    hold_incast_drive(4);
+    hold_rest();
+    hold_check(40, "incast, cleared below half");
+
+    // a class threshold below the cap: a borrow to the threshold sets nothing, a cap equal to it does
+    reg_write_ok(ADDRESS_REFILL_LOW, 255);
+    reg_read_ok(ADDRESS_POOL_SIZE, pool_size);
+    reg_read_ok(ADDRESS_POOL_FREE, free_space);
+    reg_write_ok(ADDRESS_POOL_SIZE, pool_size - free_space + 5000);
+    reg_write_ok(ADDRESS_ALPHA, 24'h249249 & ~(24'h7 << 6) | (24'h7 << 6));
+    wait_core(20);
+    reg_read_ok(ADDRESS_THRESHOLD + 16'd2, word);
+    threshold = int'(word);
+    require(threshold > 8 && threshold < 200, $sformatf("class 2 threshold %0d out of the range this step needs", threshold));
+    hold_queues(8);
+    for (int p = 0; p < P; p++) begin
+      hold_table(p, 8 + p, 0, threshold + 1 + p, 2, 15);
+      shadow_limit[p][8 + p] = threshold;
+      step_charge[p] = threshold;
+    end
+    hold_step();
+    foreach (step_charge[p]) step_charge[p] = 1;
+    hold_step();
+    hold_rest();
+    hold_check(8, "threshold below the cap");
+    hold_queues(0);
+    for (int p = 0; p < P; p++) begin
+      hold_table(p, p, 0, threshold, 2, 15);
+      step_charge[p] = threshold;
+    end
+    hold_step();
+    hold_rest();
+    hold_check(0, "cap equal to the threshold");
+    $display("hold-off flag sets %0d, clears %0d", hold_sets, hold_clears);
+    report_counts();
+  endtask
+
+  // charges of one cell to queue 32 + p, which shares the estimator of the queue under test
+  task automatic hold_incast_drive(input int cycles);
+    hold_queues(32);
+    for (int i = 0; i < cycles; i++) begin
+      foreach (step_charge[p]) step_charge[p] = 1;
+      hold_step();
+    end
+  endtask
+
+  // line-rate traffic over eight queues a partition with small caps, so flags set and clear often
+  task automatic hold_traffic_mix();
+    int q;
+    for (int p = 0; p < P; p++) begin
+      for (int i = 0; i < 8; i++) begin
+        q = 64 + 16 * i + p;
+        if (!ever_loaded[p][q]) begin
+          load_table(p, q, sequence_range(0, 6), sequence_range(7, 40), sequence_range(0, CLASSES - 1), sequence_range(0, 15));
+        end
+      end
+    end
+    @(negedge clk_core);
+    for (int p = 0; p < P; p++) begin
+      line_rate(p);
+      unloaded_percent[p] = 0;
+      cells_low[p] = 1;
+      cells_high[p] = 8;
+      large_percent[p] = 3;
+    end
+    traffic_on = 1'b1;
+  endtask
+
+  // each reset alone in mid-traffic while every partition holds a queue off
+  task automatic test_hold_resets();
+    logic [31:0] word;
+    bit error;
+    watchdog_cycles = 80000;
+    hold_clear_shadow();
+    hold_clear_steps();
+    hold_queues(16);
+    for (int p = 0; p < P; p++) begin
+      hold_table(p, 16 + p, 0, hold_cap(p), 0, 15);
+      step_charge[p] = hold_cap(p);
+    end
+    hold_step();
+    hold_rest();
+    hold_check(16, "loan at the cap before the resets");
+
+    // register reset alone, then an access in the first cycle after it
+    hold_traffic_mix();
+    wait_core(400);
+    #(0.4);
+    rst_reg_n = 1'b0;
+    wait_reg(2);
+    #(3.1);
+    rst_reg_n = 1'b1;
+    reg_access(1'b0, ADDRESS_ID, 0, word, error);
+    require(!error && word == ID_VALUE, "first access after the register reset not served");
+    wait_core(200);
+    quiesce();
+    hold_check(16, "flag kept over the register reset");
+    hold_queues(16);
+    foreach (step_charge[p]) step_charge[p] = 1;
+    hold_step();
+    hold_rest();
+    hold_check(16, "borrow held after the register reset");
+
+    // core reset alone, which clears the ledgers and every flag with them
+    hold_traffic_mix();
+    wait_core(300);
+    core_reset_window = 1'b1;
+    #(0.3);
+    rst_core_n = 1'b0;
+    wait_core(20);
+    #(0.45);
+    rst_core_n = 1'b1;
+    reg_access(1'b0, ADDRESS_ID, 0, word, error);
+    require(error, "access in the first cycle after the core reset not answered with an error");
+    wait_core(60);
+    traffic_on = 1'b0;
+    wait_core(20);
+    clear_scoreboard();
+    core_reset_window = 1'b0;
+    wait_pool_ready();
+    hold_clear_shadow();
+    hold_queues(16);
+    for (int p = 0; p < P; p++) begin
+      hold_table(p, 16 + p, 0, hold_cap(p), 0, 15);
+    end
+    hold_check(16, "flag cleared by the core reset");
+    for (int p = 0; p < P; p++) begin
+      step_charge[p] = hold_cap(p) - 1;
+    end
+    hold_step();
+    foreach (step_charge[p]) step_charge[p] = 1;
+    hold_step();
+    foreach (step_charge[p]) step_charge[p] = 1;
+    hold_step();
+    hold_rest();
+    hold_check(16, "set again after the core reset");
+
+    hold_traffic_mix();
+    wait_core(1500);
+    $display("hold-off flag sets %0d, clears %0d", hold_sets, hold_clears);
+    require(hold_sets > 0 && hold_clears > 0, "the hold-off flag did not both set and clear under traffic");
+    report_counts();
+  endtask
+
   // main sequence
   initial begin
     if (!$value$plusargs("test=%s", test_name)) begin
@@ -2254,6 +2816,8 @@
       "resets": test_resets();
       "estimators": test_estimators();
       "random": test_random();
+      "hold_off": test_hold_off();
+      "hold_resets": test_hold_resets();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     final_checks();

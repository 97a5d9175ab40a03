diff -ruN a/rtl/kale_admission_loop.sv b/rtl/kale_admission_loop.sv
--- a/rtl/kale_admission_loop.sv
+++ b/rtl/kale_admission_loop.sv
@@ -15,6 +15,7 @@
   input  logic signed [ROOM_W-1:0]  charge_reserve_less_cells,
   input  logic signed [ROOM_W-1:0]  charge_limit_less_cells,
   input  logic signed [ROOM_W-1:0]  charge_total_less_cells,
+  input  logic [EFFECTIVE_CAP_W-1:0] charge_effective_cap,
   input  logic [LEVEL_W-1:0]        charge_use,
   input  logic [LEVEL_W-1:0]        charge_loan,
   input  logic [LEVEL_W-1:0]        charge_occupancy,
@@ -22,6 +23,7 @@
   input  logic [COUNT_W-1:0]        charge_drawn,
   input  logic                      charge_hold_off,
   input  logic                      charge_same,
+  input  logic                      charge_hold_same,
   input  logic                      charge_reclaim_same,
 
   // reclaim to decide
@@ -41,7 +43,7 @@
   // charge decision and verdict
   output logic                      charge_decided_valid,
   output logic [QUEUE_W-1:0]        charge_decided_queue,
-  output charge_entry_t             charge_decided_entry,
+  output charge_entry_t             charge_bypass_entry,
   output logic [TAG_W-1:0]          verdict_tag,
   output logic                      verdict_admit,
   output logic                      verdict_borrowed,
@@ -100,6 +102,20 @@
   logic                      admit;
   logic                      borrow;
 
+  // hold-off compares and flag
+  logic [23:0]               half_cap_same_sum;
+  logic [23:0]               half_cap_read_sum;
+  // kept apart, so that synthesis does not share one sum behind the bypass select, and the hold
+  // term kept whole for the patch to join
+  (* keep *) logic           half_cap_same_sign;
+  (* keep *) logic           half_cap_read_sign;
+  logic                      at_half_cap;
+  logic                      hold_kept;
+  (* keep *) logic           hold_blocks;
+  charge_entry_t             charge_decided_entry;
+  logic [EFFECTIVE_CAP_W-1:0] effective_cap_q;
+  logic                      at_cap_q;
+
   // charge results, both branches
   logic [LEVEL_W-1:0]        use_now;
   logic [LEVEL_W-1:0]        use_added;
@@ -165,7 +181,7 @@
     base_occupancy = charge_same ? occupancy_q : charge_occupancy;
     base_charged = charge_same ? charge_decided_entry.charged : charge_charged;
     base_drawn = charge_same ? charge_decided_entry.drawn : charge_drawn;
-    base_hold_off = charge_same ? charge_decided_entry.hold_off : charge_hold_off;
+    base_hold_off = charge_same ? charge_bypass_entry.hold_off : charge_hold_off;
     restored = charge_reclaim_same ? restored_cells_q : '0;
     repayment = charge_reclaim_same ? repaid_cells_q : '0;
     returned = charge_reclaim_same ? returned_cells_q : '0;
@@ -188,10 +204,27 @@
     allowance_rest_fits = allowance_large || !allowance_rest_sum[CELLS_W];
   end
 
+  // hold-off compares
+  // The half-cap room, Ceff >> 1 with Ceff's low bit as the carry in, is corrected by the
+  // repayment and the loan for the forwarded and for the read loan, each straight from its
+  // register, and a copy of the bypass select picks one sign. So the hold term neither waits for
+  // the bypassed loan nor loads the select of the loop's worst path.
+  always_comb begin
+    half_cap_same_sum = sum_of_three(24'(charge_effective_cap[EFFECTIVE_CAP_W-1:1]), 24'(repayment), ~24'(loan_q),
+                                     {1'b0, charge_effective_cap[0]});
+    half_cap_read_sum = sum_of_three(24'(charge_effective_cap[EFFECTIVE_CAP_W-1:1]), 24'(repayment), ~24'(charge_loan),
+                                     {1'b0, charge_effective_cap[0]});
+    half_cap_same_sign = half_cap_same_sum[ROOM_W-1];
+    half_cap_read_sign = half_cap_read_sum[ROOM_W-1];
+    at_half_cap = charge_hold_same ? half_cap_same_sign : half_cap_read_sign;
+    hold_kept = base_hold_off && at_half_cap;
+    hold_blocks = hold_kept && !charge_cells_zero;
+  end
+
   // decision
   always_comb begin
-    admit = charge_valid && (fits_reserve || (reserve_full ? (loan_cells_fits && allowance_cells_fits)
-                                                           : (loan_rest_fits && allowance_rest_fits)));
+    admit = charge_valid && (fits_reserve || !hold_blocks && (reserve_full ? (loan_cells_fits && allowance_cells_fits)
+                                                                           : (loan_rest_fits && allowance_rest_fits)));
     borrow = admit && !fits_reserve;
   end
 
@@ -238,7 +271,7 @@
       drawn_cells_next = draw_rest;
 
     charge_entry_next = '0;
-    charge_entry_next.hold_off = base_hold_off;
+    charge_entry_next.hold_off = hold_kept;
     charge_entry_next.charged = admit ? charged_added : base_charged;
     if (!borrow)
       charge_entry_next.drawn = base_drawn;
@@ -336,6 +369,7 @@
     end
     charge_decided_queue <= charge_queue;
     charge_decided_entry <= charge_entry_next;
+    effective_cap_q <= charge_effective_cap;
     use_q <= use_next;
     loan_q <= loan_next;
     occupancy_q <= occupancy_next;
@@ -371,6 +405,18 @@
     restored_cells_q <= restored_cells_next;
   end
 
+  // the flag's set compare, on the decision register
+  // The decided charge sets the flag where its loan after its own draw, which is the forwarded
+  // loan, is at or above its Ceff. A borrow is admitted only up to L, so it reaches Ceff only where
+  // L is Ceff. The compare reads registers alone, so the decision stage keeps only the held flag,
+  // and every reader of the decided entry (the next decision, the merge stage, the write) takes
+  // the flag from here.
+  always_comb begin
+    at_cap_q = loan_q >= LEVEL_W'(effective_cap_q);
+    charge_bypass_entry = charge_decided_entry;
+    charge_bypass_entry.hold_off = charge_decided_entry.hold_off || at_cap_q;
+  end
+
   // entries being written into the macros, merged by reads issued at the write edge
   kale_clock_gate u_charge_written_gate (
     .clk       (clk_core),
@@ -380,7 +426,7 @@
   );
 
   always_ff @(posedge charge_written_clk) begin
-    charge_written_entry <= charge_decided_entry;
+    charge_written_entry <= charge_bypass_entry;
   end
 
   kale_clock_gate u_reclaim_written_gate (
diff -ruN a/rtl/kale_charge_pipeline.sv b/rtl/kale_charge_pipeline.sv
--- a/rtl/kale_charge_pipeline.sv
+++ b/rtl/kale_charge_pipeline.sv
@@ -59,6 +59,7 @@
   output logic signed [ROOM_W-1:0]        stage_reserve_less_cells,
   output logic signed [ROOM_W-1:0]        stage_limit_less_cells,
   output logic signed [ROOM_W-1:0]        stage_total_less_cells,
+  output logic [EFFECTIVE_CAP_W-1:0]      stage_effective_cap,
   output logic [LEVEL_W-1:0]              stage_use,
   output logic [LEVEL_W-1:0]              stage_loan,
   output logic [LEVEL_W-1:0]              stage_occupancy,
@@ -66,6 +67,7 @@
   output logic [COUNT_W-1:0]              stage_drawn,
   output logic                            stage_hold_off,
   output logic                            stage_same,
+  output logic                            stage_hold_same,
   output logic                            stage_reclaim_same,
 
   // estimator update
@@ -260,6 +262,7 @@
     stage_reserve_less_cells <= ROOM_W'(table_rdata.reserve) - ROOM_W'(read_cells);
     stage_limit_less_cells <= cap_limits ? cap_less_cells : threshold_less_cells;
     stage_total_less_cells <= cap_limits ? cap_total_less_cells : threshold_total_less_cells;
+    stage_effective_cap <= EFFECTIVE_CAP_W'(effective_cap);
     stage_use <= use_sum;
     stage_loan <= LEVEL_W'(charge_merged.drawn - reclaim_merged.repaid);
     stage_occupancy <= LEVEL_W'(charge_merged.charged - reclaim_merged.returned);
@@ -267,6 +270,7 @@
     stage_drawn <= charge_merged.drawn;
     stage_hold_off <= charge_merged.hold_off;
     stage_same <= stage_valid && stage_queue == read_queue;
+    stage_hold_same <= stage_valid && stage_queue == read_queue;
     stage_reclaim_same <= reclaim_stage_valid && reclaim_stage_queue == read_queue;
     stage_data <= read_data;
   end
diff -ruN a/rtl/kale_partition.sv b/rtl/kale_partition.sv
--- a/rtl/kale_partition.sv
+++ b/rtl/kale_partition.sv
@@ -104,6 +104,7 @@
   logic signed [ROOM_W-1:0]        charge_stage_reserve_less_cells;
   logic signed [ROOM_W-1:0]        charge_stage_limit_less_cells;
   logic signed [ROOM_W-1:0]        charge_stage_total_less_cells;
+  logic [EFFECTIVE_CAP_W-1:0]      charge_stage_effective_cap;
   logic [LEVEL_W-1:0]              charge_stage_use;
   logic [LEVEL_W-1:0]              charge_stage_loan;
   logic [LEVEL_W-1:0]              charge_stage_occupancy;
@@ -111,6 +112,7 @@
   logic [COUNT_W-1:0]              charge_stage_drawn;
   logic                            charge_stage_hold_off;
   logic                            charge_stage_same;
+  logic                            charge_stage_hold_same;
   logic                            charge_stage_reclaim_same;
   logic                            reclaim_stage_valid;
   logic [QUEUE_W-1:0]              reclaim_stage_queue;
@@ -312,6 +314,7 @@
     .stage_reserve_less_cells (charge_stage_reserve_less_cells),
     .stage_limit_less_cells   (charge_stage_limit_less_cells),
     .stage_total_less_cells   (charge_stage_total_less_cells),
+    .stage_effective_cap      (charge_stage_effective_cap),
     .stage_use                (charge_stage_use),
     .stage_loan               (charge_stage_loan),
     .stage_occupancy          (charge_stage_occupancy),
@@ -319,6 +322,7 @@
     .stage_drawn              (charge_stage_drawn),
     .stage_hold_off           (charge_stage_hold_off),
     .stage_same               (charge_stage_same),
+    .stage_hold_same          (charge_stage_hold_same),
     .stage_reclaim_same       (charge_stage_reclaim_same),
     .update_valid             (update_valid),
     .update_index             (update_index),
@@ -381,6 +385,7 @@
     .charge_reserve_less_cells (charge_stage_reserve_less_cells),
     .charge_limit_less_cells   (charge_stage_limit_less_cells),
     .charge_total_less_cells   (charge_stage_total_less_cells),
+    .charge_effective_cap      (charge_stage_effective_cap),
     .charge_use                (charge_stage_use),
     .charge_loan               (charge_stage_loan),
     .charge_occupancy          (charge_stage_occupancy),
@@ -388,6 +393,7 @@
     .charge_drawn              (charge_stage_drawn),
     .charge_hold_off           (charge_stage_hold_off),
     .charge_same               (charge_stage_same),
+    .charge_hold_same          (charge_stage_hold_same),
     .charge_reclaim_same       (charge_stage_reclaim_same),
     .reclaim_valid             (reclaim_stage_valid),
     .reclaim_queue             (reclaim_stage_queue),
@@ -401,7 +407,7 @@
     .refill                    (refill_q),
     .charge_decided_valid      (charge_decided_valid),
     .charge_decided_queue      (charge_decided_queue),
-    .charge_decided_entry      (charge_decided_entry),
+    .charge_bypass_entry       (charge_decided_entry),
     .verdict_tag               (verdict_tag),
     .verdict_admit             (verdict_admit),
     .verdict_borrowed          (verdict_borrowed),
diff -ruN a/rtl/kale_pkg.sv b/rtl/kale_pkg.sv
--- a/rtl/kale_pkg.sv
+++ b/rtl/kale_pkg.sv
@@ -40,6 +40,7 @@
   // admission loop arithmetic
   localparam int LEVEL_W = 16;
   localparam int ROOM_W = 17;
+  localparam int EFFECTIVE_CAP_W = CAP_W + 3;
 
   // ledger fields of a debug read
   localparam logic [1:0] FIELD_CHARGED = 2'd0;

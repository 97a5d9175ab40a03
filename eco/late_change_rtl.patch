diff -ruN a/rtl/kale_admission_loop.sv b/rtl/kale_admission_loop.sv
--- a/rtl/kale_admission_loop.sv
+++ b/rtl/kale_admission_loop.sv
@@ -15,6 +15,8 @@
   input  logic signed [ROOM_W-1:0]  charge_reserve_less_cells,
   input  logic signed [ROOM_W-1:0]  charge_limit_less_cells,
   input  logic signed [ROOM_W-1:0]  charge_total_less_cells,
+  input  logic [EFFECTIVE_CAP_W-1:0] charge_effective_cap,
+  input  logic                      charge_cap_is_limit,
   input  logic [LEVEL_W-1:0]        charge_use,
   input  logic [LEVEL_W-1:0]        charge_loan,
   input  logic [LEVEL_W-1:0]        charge_occupancy,
@@ -100,6 +102,18 @@
   logic                      admit;
   logic                      borrow;
 
+  // hold-off compares and flag
+  logic [23:0]               half_cap_sum;
+  logic [23:0]               cap_cells_sum;
+  logic [23:0]               cap_rest_sum;
+  logic                      at_half_cap;
+  logic                      at_cap;
+  logic                      at_cap_cells;
+  logic                      at_cap_rest;
+  logic                      hold_kept;
+  logic                      hold_blocks;
+  logic                      hold_next;
+
   // charge results, both branches
   logic [LEVEL_W-1:0]        use_now;
   logic [LEVEL_W-1:0]        use_added;
@@ -188,10 +202,29 @@
     allowance_rest_fits = allowance_large || !allowance_rest_sum[CELLS_W];
   end
 
+  // hold-off compares on the same bypassed loan
+  // The clear compare gates the admit, so it sits beside the loan compares as the sign of a room.
+  // The set compare of a charge that does not borrow reads the loan after the reclaim, which the
+  // entry takes in that case, and so adds no adder of its own. The borrow cases reuse the loan
+  // rooms with one less carry in, so they read loan after >= L, which sets the flag only where L
+  // is Ceff.
+  always_comb begin
+    half_cap_sum = sum_of_three(24'(charge_effective_cap[EFFECTIVE_CAP_W-1:1]), 24'(repayment), ~24'(base_loan),
+                                {1'b0, charge_effective_cap[0]});
+    at_half_cap = half_cap_sum[ROOM_W-1];
+    at_cap = {1'b0, loan_now} >= ROOM_W'(charge_effective_cap);
+    cap_cells_sum = sum_of_three(24'(charge_limit_less_cells), 24'(repayment), ~24'(base_loan), 2'd0);
+    at_cap_cells = charge_cap_is_limit && cap_cells_sum[ROOM_W-1];
+    cap_rest_sum = sum_of_three(24'(charge_total_less_cells), 24'(returned), ~24'(base_occupancy), 2'd0);
+    at_cap_rest = charge_cap_is_limit && cap_rest_sum[ROOM_W-1];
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
 
@@ -237,8 +270,15 @@
     else
       drawn_cells_next = draw_rest;
 
+    if (!borrow)
+      hold_next = hold_kept || at_cap;
+    else if (reserve_full)
+      hold_next = hold_kept || at_cap_cells;
+    else
+      hold_next = hold_kept || at_cap_rest;
+
     charge_entry_next = '0;
-    charge_entry_next.hold_off = base_hold_off;
+    charge_entry_next.hold_off = hold_next;
     charge_entry_next.charged = admit ? charged_added : base_charged;
     if (!borrow)
       charge_entry_next.drawn = base_drawn;
diff -ruN a/rtl/kale_charge_pipeline.sv b/rtl/kale_charge_pipeline.sv
--- a/rtl/kale_charge_pipeline.sv
+++ b/rtl/kale_charge_pipeline.sv
@@ -59,6 +59,8 @@
   output logic signed [ROOM_W-1:0]        stage_reserve_less_cells,
   output logic signed [ROOM_W-1:0]        stage_limit_less_cells,
   output logic signed [ROOM_W-1:0]        stage_total_less_cells,
+  output logic [EFFECTIVE_CAP_W-1:0]      stage_effective_cap,
+  output logic                            stage_cap_is_limit,
   output logic [LEVEL_W-1:0]              stage_use,
   output logic [LEVEL_W-1:0]              stage_loan,
   output logic [LEVEL_W-1:0]              stage_occupancy,
@@ -107,6 +109,7 @@
   logic [THRESHOLD_W-1:0]          class_threshold;
   logic [THRESHOLD_W-1:0]          effective_cap;
   logic                            cap_limits;
+  logic                            cap_is_limit;
   logic signed [ROOM_W-1:0]        cap_less_cells;
   logic signed [ROOM_W-1:0]        threshold_less_cells;
   logic signed [ROOM_W-1:0]        cap_total_less_cells;
@@ -205,6 +208,7 @@
                        ? THRESHOLD_W'(table_rdata.cap) << class_boost
                        : THRESHOLD_W'(table_rdata.cap);
   assign cap_limits = effective_cap < class_threshold;
+  assign cap_is_limit = effective_cap <= class_threshold;
   assign cap_less_cells = ROOM_W'(effective_cap) - ROOM_W'(read_cells);
   assign threshold_less_cells = ROOM_W'(class_threshold) - ROOM_W'(read_cells);
   assign cap_total_less_cells = ROOM_W'(sum_of_three(24'(effective_cap), 24'(table_rdata.reserve),
@@ -260,6 +264,8 @@
     stage_reserve_less_cells <= ROOM_W'(table_rdata.reserve) - ROOM_W'(read_cells);
     stage_limit_less_cells <= cap_limits ? cap_less_cells : threshold_less_cells;
     stage_total_less_cells <= cap_limits ? cap_total_less_cells : threshold_total_less_cells;
+    stage_effective_cap <= EFFECTIVE_CAP_W'(effective_cap);
+    stage_cap_is_limit <= cap_is_limit;
     stage_use <= use_sum;
     stage_loan <= LEVEL_W'(charge_merged.drawn - reclaim_merged.repaid);
     stage_occupancy <= LEVEL_W'(charge_merged.charged - reclaim_merged.returned);
diff -ruN a/rtl/kale_partition.sv b/rtl/kale_partition.sv
--- a/rtl/kale_partition.sv
+++ b/rtl/kale_partition.sv
@@ -104,6 +104,8 @@
   logic signed [ROOM_W-1:0]        charge_stage_reserve_less_cells;
   logic signed [ROOM_W-1:0]        charge_stage_limit_less_cells;
   logic signed [ROOM_W-1:0]        charge_stage_total_less_cells;
+  logic [EFFECTIVE_CAP_W-1:0]      charge_stage_effective_cap;
+  logic                            charge_stage_cap_is_limit;
   logic [LEVEL_W-1:0]              charge_stage_use;
   logic [LEVEL_W-1:0]              charge_stage_loan;
   logic [LEVEL_W-1:0]              charge_stage_occupancy;
@@ -312,6 +314,8 @@
     .stage_reserve_less_cells (charge_stage_reserve_less_cells),
     .stage_limit_less_cells   (charge_stage_limit_less_cells),
     .stage_total_less_cells   (charge_stage_total_less_cells),
+    .stage_effective_cap      (charge_stage_effective_cap),
+    .stage_cap_is_limit       (charge_stage_cap_is_limit),
     .stage_use                (charge_stage_use),
     .stage_loan               (charge_stage_loan),
     .stage_occupancy          (charge_stage_occupancy),
@@ -381,6 +385,8 @@
     .charge_reserve_less_cells (charge_stage_reserve_less_cells),
     .charge_limit_less_cells   (charge_stage_limit_less_cells),
     .charge_total_less_cells   (charge_stage_total_less_cells),
+    .charge_effective_cap      (charge_stage_effective_cap),
+    .charge_cap_is_limit       (charge_stage_cap_is_limit),
     .charge_use                (charge_stage_use),
     .charge_loan               (charge_stage_loan),
     .charge_occupancy          (charge_stage_occupancy),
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

module kale_admission_loop
  import kale_pkg::*;
(
  input  logic                      clk_core,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // charge to decide
  input  logic                      charge_valid,
  input  logic [QUEUE_W-1:0]        charge_queue,
  input  logic [CELLS_W-1:0]        charge_cells,
  input  logic                      charge_cells_zero,
  input  logic [TAG_W-1:0]          charge_tag,
  input  logic [RESERVE_W-1:0]      charge_reserve,
  input  logic signed [ROOM_W-1:0]  charge_reserve_less_cells,
  input  logic signed [ROOM_W-1:0]  charge_limit_less_cells,
  input  logic signed [ROOM_W-1:0]  charge_total_less_cells,
  input  logic [LEVEL_W-1:0]        charge_use,
  input  logic [LEVEL_W-1:0]        charge_loan,
  input  logic [LEVEL_W-1:0]        charge_occupancy,
  input  logic [COUNT_W-1:0]        charge_charged,
  input  logic [COUNT_W-1:0]        charge_drawn,
  input  logic                      charge_hold_off,
  input  logic                      charge_same,
  input  logic                      charge_reclaim_same,

  // reclaim to decide
  input  logic                      reclaim_valid,
  input  logic [QUEUE_W-1:0]        reclaim_queue,
  input  logic [CELLS_W-1:0]        reclaim_cells,
  input  logic [LEVEL_W-1:0]        reclaim_loan,
  input  logic [LEVEL_W-1:0]        reclaim_occupancy,
  input  logic [COUNT_W-1:0]        reclaim_returned,
  input  logic [COUNT_W-1:0]        reclaim_repaid,
  input  logic                      reclaim_same,
  input  logic                      reclaim_charge_same,

  // refill input register
  input  logic [ALLOWANCE_W-1:0]    refill,

  // charge decision and verdict
  output logic                      charge_decided_valid,
  output logic [QUEUE_W-1:0]        charge_decided_queue,
  output charge_entry_t             charge_decided_entry,
  output logic [TAG_W-1:0]          verdict_tag,
  output logic                      verdict_admit,
  output logic                      verdict_borrowed,
  output charge_entry_t             charge_written_entry,

  // reclaim decision and repayment
  output logic                      reclaim_decided_valid,
  output logic [QUEUE_W-1:0]        reclaim_decided_queue,
  output reclaim_entry_t            reclaim_decided_entry,
  output logic [CELLS_W-1:0]        repaid,
  output reclaim_entry_t            reclaim_written_entry,
  output logic                      underflow_event,

  // allowance register
  output logic [ALLOWANCE_W-1:0]    allowance
);

  // charge decision register, forwarded to the next decision of the same queue
  logic [LEVEL_W-1:0]        use_q;
  logic [LEVEL_W-1:0]        loan_q;
  logic [LEVEL_W-1:0]        occupancy_q;
  logic [CELLS_W-1:0]        charged_cells_q;
  logic [CELLS_W-1:0]        drawn_cells_q;

  // reclaim decision register
  logic [LEVEL_W-1:0]        reclaim_loan_q;
  logic [LEVEL_W-1:0]        reclaim_occupancy_q;
  logic [CELLS_W-1:0]        returned_cells_q;
  logic [CELLS_W-1:0]        repaid_cells_q;
  logic [CELLS_W-1:0]        restored_cells_q;

  // charge state of the queue
  logic [LEVEL_W-1:0]        base_use;
  logic [LEVEL_W-1:0]        base_loan;
  logic [LEVEL_W-1:0]        base_occupancy;
  logic [COUNT_W-1:0]        base_charged;
  logic [COUNT_W-1:0]        base_drawn;
  logic                      base_hold_off;
  logic [CELLS_W-1:0]        restored;
  logic [CELLS_W-1:0]        repayment;
  logic [CELLS_W-1:0]        returned;

  // charge compares
  logic [23:0]               reserve_fit_sum;
  logic [23:0]               reserve_full_sum;
  logic [23:0]               loan_cells_sum;
  logic [23:0]               loan_rest_sum;
  logic [23:0]               allowance_rest_sum;
  logic                      fits_reserve;
  logic                      reserve_full;
  logic                      loan_cells_fits;
  logic                      loan_rest_fits;
  logic                      allowance_large;
  logic                      allowance_cells_fits;
  logic                      allowance_rest_fits;
  logic                      admit;
  logic                      borrow;

  // charge results, both branches
  logic [LEVEL_W-1:0]        use_now;
  logic [LEVEL_W-1:0]        use_added;
  logic [LEVEL_W-1:0]        loan_now;
  logic [LEVEL_W-1:0]        loan_added_cells;
  logic [LEVEL_W-1:0]        loan_added_rest;
  logic [LEVEL_W-1:0]        occupancy_now;
  logic [LEVEL_W-1:0]        occupancy_added;
  logic [CELLS_W-1:0]        draw_rest;
  logic [COUNT_W-1:0]        charged_added;
  logic [COUNT_W-1:0]        drawn_added_cells;
  logic [COUNT_W-1:0]        drawn_added_rest;
  logic [ALLOWANCE_W-1:0]    allowance_kept;
  logic [ALLOWANCE_W-1:0]    allowance_less_cells;
  logic [ALLOWANCE_W-1:0]    allowance_less_rest;

  logic [LEVEL_W-1:0]        use_next;
  logic [LEVEL_W-1:0]        loan_next;
  logic [LEVEL_W-1:0]        occupancy_next;
  logic [CELLS_W-1:0]        charged_cells_next;
  logic [CELLS_W-1:0]        drawn_cells_next;
  charge_entry_t             charge_entry_next;
  logic [ALLOWANCE_W-1:0]    allowance_next;

  // reclaim state of the queue
  logic [LEVEL_W-1:0]        reclaim_base_loan;
  logic [LEVEL_W-1:0]        reclaim_base_occupancy;
  logic [COUNT_W-1:0]        base_returned;
  logic [COUNT_W-1:0]        base_repaid;
  logic [CELLS_W-1:0]        charged_cells;
  logic [CELLS_W-1:0]        drawn_cells;

  // reclaim compares and results
  logic [23:0]               covered_sum;
  logic [23:0]               loan_covers_sum;
  logic                      covered;
  logic                      loan_covers;
  logic                      repay_cells;
  logic [CELLS_W-1:0]        reclaim_occupancy_now;
  logic [CELLS_W-1:0]        reclaim_loan_now;
  logic [CELLS_W-1:0]        restore_rest;
  logic [CELLS_W-1:0]        use_left;
  logic [COUNT_W-1:0]        returned_added_cells;
  logic [COUNT_W-1:0]        returned_added_occupancy;
  logic [COUNT_W-1:0]        repaid_added_cells;
  logic [COUNT_W-1:0]        repaid_added_loan;
  logic [CELLS_W-1:0]        returned_cells_next;
  logic [CELLS_W-1:0]        repaid_cells_next;
  logic [CELLS_W-1:0]        restored_cells_next;
  logic [LEVEL_W-1:0]        reclaim_loan_next;
  logic [LEVEL_W-1:0]        reclaim_occupancy_next;
  reclaim_entry_t            reclaim_entry_next;

  logic                      charge_clk;
  logic                      reclaim_clk;
  logic                      charge_written_clk;
  logic                      reclaim_written_clk;

  // queue state seen by the charge, from the previous decision or the merged read, less the last reclaim
  always_comb begin
    base_use = charge_same ? use_q : charge_use;
    base_loan = charge_same ? loan_q : charge_loan;
    base_occupancy = charge_same ? occupancy_q : charge_occupancy;
    base_charged = charge_same ? charge_decided_entry.charged : charge_charged;
    base_drawn = charge_same ? charge_decided_entry.drawn : charge_drawn;
    base_hold_off = charge_same ? charge_decided_entry.hold_off : charge_hold_off;
    restored = charge_reclaim_same ? restored_cells_q : '0;
    repayment = charge_reclaim_same ? repaid_cells_q : '0;
    returned = charge_reclaim_same ? returned_cells_q : '0;
  end

  // compares, each the sign of a 17-bit room
  always_comb begin
    reserve_fit_sum = sum_of_three(24'(charge_reserve_less_cells), 24'(restored), ~24'(base_use), 2'd1);
    fits_reserve = !reserve_fit_sum[ROOM_W-1];
    reserve_full_sum = sum_of_three(24'(charge_reserve), 24'(restored), ~24'(base_use), 2'd0);
    reserve_full = reserve_full_sum[ROOM_W-1];
    loan_cells_sum = sum_of_three(24'(charge_limit_less_cells), 24'(repayment), ~24'(base_loan), 2'd1);
    loan_cells_fits = !loan_cells_sum[ROOM_W-1];
    loan_rest_sum = sum_of_three(24'(charge_total_less_cells), 24'(returned), ~24'(base_occupancy), 2'd1);
    loan_rest_fits = !loan_rest_sum[ROOM_W-1];
    allowance_large = |allowance[ALLOWANCE_W-1:CELLS_W];
    allowance_cells_fits = allowance_large || charge_cells <= allowance[CELLS_W-1:0];
    allowance_rest_sum = sum_of_four(24'(allowance[CELLS_W-1:0]), 24'(charge_reserve_less_cells),
                                     24'(restored), ~24'(base_use), 2'd1);
    allowance_rest_fits = allowance_large || !allowance_rest_sum[CELLS_W];
  end

  // decision
  always_comb begin
    admit = charge_valid && (fits_reserve || (reserve_full ? (loan_cells_fits && allowance_cells_fits)
                                                           : (loan_rest_fits && allowance_rest_fits)));
    borrow = admit && !fits_reserve;
  end

  // results for every outcome, selected by the decision
  always_comb begin
    use_now = base_use - LEVEL_W'(restored);
    use_added = LEVEL_W'(sum_of_three(24'(base_use), ~24'(restored), 24'(charge_cells), 2'd1));
    loan_now = base_loan - LEVEL_W'(repayment);
    loan_added_cells = LEVEL_W'(sum_of_three(24'(base_loan), ~24'(repayment), 24'(charge_cells), 2'd1));
    loan_added_rest = LEVEL_W'(sum_of_three(24'(base_occupancy), ~24'(returned), ~24'(charge_reserve_less_cells), 2'd2));
    occupancy_now = base_occupancy - LEVEL_W'(returned);
    occupancy_added = LEVEL_W'(sum_of_three(24'(base_occupancy), ~24'(returned), 24'(charge_cells), 2'd1));
    draw_rest = CELLS_W'(sum_of_three(24'(base_use), ~24'(restored), ~24'(charge_reserve_less_cells), 2'd2));
    charged_added = base_charged + COUNT_W'(charge_cells);
    drawn_added_cells = base_drawn + COUNT_W'(charge_cells);
    drawn_added_rest = COUNT_W'(sum_of_four(base_drawn, 24'(base_use), ~24'(restored), ~24'(charge_reserve_less_cells), 2'd2));
    allowance_kept = allowance + refill;
    allowance_less_cells = ALLOWANCE_W'(sum_of_three(24'(allowance), 24'(refill), ~24'(charge_cells), 2'd1));
    allowance_less_rest = ALLOWANCE_W'(sum_of_five(24'(allowance), 24'(refill), 24'(charge_reserve_less_cells),
                                      24'(restored), ~24'(base_use), 2'd1));

    if (!admit || reserve_full && !fits_reserve)
      use_next = use_now;
    else if (fits_reserve)
      use_next = use_added;
    else
      use_next = LEVEL_W'(charge_reserve);

    if (!borrow)
      loan_next = loan_now;
    else if (reserve_full)
      loan_next = loan_added_cells;
    else
      loan_next = loan_added_rest;

    occupancy_next = admit ? occupancy_added : occupancy_now;
    charged_cells_next = admit ? charge_cells : '0;

    if (!borrow)
      drawn_cells_next = '0;
    else if (reserve_full)
      drawn_cells_next = charge_cells;
    else
      drawn_cells_next = draw_rest;

    charge_entry_next = '0;
    charge_entry_next.hold_off = base_hold_off;
    charge_entry_next.charged = admit ? charged_added : base_charged;
    if (!borrow)
      charge_entry_next.drawn = base_drawn;
    else if (reserve_full)
      charge_entry_next.drawn = drawn_added_cells;
    else
      charge_entry_next.drawn = drawn_added_rest;

    if (!borrow)
      allowance_next = allowance_kept;
    else if (reserve_full)
      allowance_next = allowance_less_cells;
    else
      allowance_next = allowance_less_rest;
  end

  // queue state seen by the reclaim, from the previous decision or the merged read, plus the last charge
  always_comb begin
    reclaim_base_loan = reclaim_same ? reclaim_loan_q : reclaim_loan;
    reclaim_base_occupancy = reclaim_same ? reclaim_occupancy_q : reclaim_occupancy;
    base_returned = reclaim_same ? reclaim_decided_entry.returned : reclaim_returned;
    base_repaid = reclaim_same ? reclaim_decided_entry.repaid : reclaim_repaid;
    charged_cells = reclaim_charge_same ? charged_cells_q : '0;
    drawn_cells = reclaim_charge_same ? drawn_cells_q : '0;
  end

  // reclaim: n' = min(n, occupancy), y = min(n', loan)
  always_comb begin
    covered_sum = sum_of_three(24'(reclaim_base_occupancy), 24'(charged_cells), ~24'(reclaim_cells), 2'd1);
    covered = !covered_sum[ROOM_W-1];
    loan_covers_sum = sum_of_three(24'(reclaim_base_loan), 24'(drawn_cells), ~24'(reclaim_cells), 2'd1);
    loan_covers = !loan_covers_sum[ROOM_W-1];
    repay_cells = covered && loan_covers;
    underflow_event = reclaim_valid && !covered;

    reclaim_occupancy_now = reclaim_base_occupancy[CELLS_W-1:0] + charged_cells;
    reclaim_loan_now = reclaim_base_loan[CELLS_W-1:0] + drawn_cells;
    restore_rest = CELLS_W'(sum_of_three(24'(reclaim_cells), ~24'(reclaim_base_loan), ~24'(drawn_cells), 2'd2));
    use_left = CELLS_W'(sum_of_four(24'(reclaim_base_occupancy), 24'(charged_cells), ~24'(reclaim_base_loan),
                           ~24'(drawn_cells), 2'd2));
    returned_added_cells = base_returned + COUNT_W'(reclaim_cells);
    returned_added_occupancy = COUNT_W'(sum_of_three(base_returned, 24'(reclaim_base_occupancy), 24'(charged_cells), 2'd0));
    repaid_added_cells = base_repaid + COUNT_W'(reclaim_cells);
    repaid_added_loan = COUNT_W'(sum_of_three(base_repaid, 24'(reclaim_base_loan), 24'(drawn_cells), 2'd0));

    returned_cells_next = covered ? reclaim_cells : reclaim_occupancy_now;
    repaid_cells_next = repay_cells ? reclaim_cells : reclaim_loan_now;
    if (repay_cells)
      restored_cells_next = '0;
    else if (covered)
      restored_cells_next = restore_rest;
    else
      restored_cells_next = use_left;
    reclaim_occupancy_next = covered ? covered_sum[LEVEL_W-1:0] : '0;
    reclaim_loan_next = repay_cells ? loan_covers_sum[LEVEL_W-1:0] : '0;

    reclaim_entry_next = '0;
    reclaim_entry_next.returned = covered ? returned_added_cells : returned_added_occupancy;
    reclaim_entry_next.repaid = repay_cells ? repaid_added_cells : repaid_added_loan;
  end

  // allowance
  always_ff @(posedge clk_core) begin
    if (!rst_n)
      allowance <= '0;
    else
      allowance <= allowance_next;
  end

  // charge decision register, which also drives the verdict
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      charge_decided_valid <= 1'b0;
      verdict_admit <= 1'b0;
      verdict_borrowed <= 1'b0;
    end else begin
      charge_decided_valid <= charge_valid;
      verdict_admit <= admit;
      verdict_borrowed <= borrow && !charge_cells_zero;
    end
  end

  kale_clock_gate u_charge_gate (
    .clk       (clk_core),
    .enable    (charge_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (charge_clk)
  );

  always_ff @(posedge charge_clk) begin
    if (!rst_n) begin
      verdict_tag <= '0;
    end else begin
      verdict_tag <= charge_tag;
    end
    charge_decided_queue <= charge_queue;
    charge_decided_entry <= charge_entry_next;
    use_q <= use_next;
    loan_q <= loan_next;
    occupancy_q <= occupancy_next;
    charged_cells_q <= charged_cells_next;
    drawn_cells_q <= drawn_cells_next;
  end

  // reclaim decision register
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      reclaim_decided_valid <= 1'b0;
      repaid <= '0;
    end else begin
      reclaim_decided_valid <= reclaim_valid;
      repaid <= reclaim_valid ? repaid_cells_next : '0;
    end
  end

  kale_clock_gate u_reclaim_gate (
    .clk       (clk_core),
    .enable    (reclaim_valid),
    .scan_en   (scan_en),
    .gated_clk (reclaim_clk)
  );

  always_ff @(posedge reclaim_clk) begin
    reclaim_decided_queue <= reclaim_queue;
    reclaim_decided_entry <= reclaim_entry_next;
    reclaim_loan_q <= reclaim_loan_next;
    reclaim_occupancy_q <= reclaim_occupancy_next;
    returned_cells_q <= returned_cells_next;
    repaid_cells_q <= repaid_cells_next;
    restored_cells_q <= restored_cells_next;
  end

  // entries being written into the macros, merged by reads issued at the write edge
  kale_clock_gate u_charge_written_gate (
    .clk       (clk_core),
    .enable    (charge_decided_valid),
    .scan_en   (scan_en),
    .gated_clk (charge_written_clk)
  );

  always_ff @(posedge charge_written_clk) begin
    charge_written_entry <= charge_decided_entry;
  end

  kale_clock_gate u_reclaim_written_gate (
    .clk       (clk_core),
    .enable    (reclaim_decided_valid),
    .scan_en   (scan_en),
    .gated_clk (reclaim_written_clk)
  );

  always_ff @(posedge reclaim_written_clk) begin
    reclaim_written_entry <= reclaim_decided_entry;
  end

endmodule

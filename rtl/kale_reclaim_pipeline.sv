module kale_reclaim_pipeline
  import kale_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // issue slot
  input  logic                    issue_valid,
  input  logic                    issue_access,
  input  logic [1:0]              issue_field,
  input  logic [QUEUE_W-1:0]      issue_queue,
  input  logic [CELLS_W-1:0]      issue_cells,

  // ledger copy R, one enable per bank
  output logic [1:0]              ledger_read_enable,
  output logic [6:0]              ledger_read_address,
  input  charge_entry_t           charge_ledger_data_0,
  input  charge_entry_t           charge_ledger_data_1,
  input  reclaim_entry_t          reclaim_ledger_data_0,
  input  reclaim_entry_t          reclaim_ledger_data_1,

  // decisions in flight
  input  logic                    charge_decided_valid,
  input  logic [QUEUE_W-1:0]      charge_decided_queue,
  input  charge_entry_t           charge_decided_entry,
  input  charge_entry_t           charge_written_entry,
  input  logic                    reclaim_decided_valid,
  input  logic [QUEUE_W-1:0]      reclaim_decided_queue,
  input  reclaim_entry_t          reclaim_decided_entry,
  input  reclaim_entry_t          reclaim_written_entry,
  input  logic                    charge_stage_valid,
  input  logic [QUEUE_W-1:0]      charge_stage_queue,

  // reclaim decided at the next edge
  output logic                    stage_valid,
  output logic [QUEUE_W-1:0]      stage_queue,
  output logic [CELLS_W-1:0]      stage_cells,
  output logic [LEVEL_W-1:0]      stage_loan,
  output logic [LEVEL_W-1:0]      stage_occupancy,
  output logic [COUNT_W-1:0]      stage_returned,
  output logic [COUNT_W-1:0]      stage_repaid,
  output logic                    stage_same,
  output logic                    stage_charge_same,

  // access result
  output logic                    access_done,
  output logic [DATA_W-1:0]       access_data
);

  logic                    read_valid;
  logic                    read_access;
  logic [1:0]              read_field;
  logic [QUEUE_W-1:0]      read_queue;
  logic [CELLS_W-1:0]      read_cells;
  logic                    read_charge_decided;
  logic                    read_charge_written;
  logic                    read_reclaim_decided;
  logic                    read_reclaim_written;
  logic                    read_clk;
  charge_entry_t           charge_word;
  reclaim_entry_t          reclaim_word;
  charge_entry_t           charge_merged;
  reclaim_entry_t          reclaim_merged;
  logic [DATA_W-1:0]       read_data;
  logic                    stage_access;
  logic [1:0]              stage_field;
  logic [DATA_W-1:0]       stage_data;
  logic [DATA_W-1:0]       forward_data;
  logic                    stage_clk;
  logic                    access_clk;
  logic                    unused_zero;

  // read addresses, captured by the macros at the issue edge
  assign ledger_read_enable[0] = (issue_valid || issue_access) && !issue_queue[7];
  assign ledger_read_enable[1] = (issue_valid || issue_access) && issue_queue[7];
  assign ledger_read_address = issue_queue[6:0];

  // read stage, with queue matches against the decisions of the next two edges
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_access <= 1'b0;
    end else begin
      read_valid <= issue_valid;
      read_access <= issue_access;
    end
  end

  kale_clock_gate u_read_gate (
    .clk       (clk_core),
    .enable    (issue_valid || issue_access),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_field <= issue_field;
    read_queue <= issue_queue;
    read_cells <= issue_cells;
    read_charge_decided <= charge_stage_valid && charge_stage_queue == issue_queue;
    read_charge_written <= charge_decided_valid && charge_decided_queue == issue_queue;
    read_reclaim_decided <= stage_valid && stage_queue == issue_queue;
    read_reclaim_written <= reclaim_decided_valid && reclaim_decided_queue == issue_queue;
  end

  // merge the two decisions not yet in the macros
  assign charge_word = read_queue[7] ? charge_ledger_data_1 : charge_ledger_data_0;
  assign reclaim_word = read_queue[7] ? reclaim_ledger_data_1 : reclaim_ledger_data_0;

  always_comb begin
    if (read_charge_decided)
      charge_merged = charge_decided_entry;
    else if (read_charge_written)
      charge_merged = charge_written_entry;
    else
      charge_merged = charge_word;
    if (read_reclaim_decided)
      reclaim_merged = reclaim_decided_entry;
    else if (read_reclaim_written)
      reclaim_merged = reclaim_written_entry;
    else
      reclaim_merged = reclaim_word;
  end

  // the spare bits of both words read as zero
  assign unused_zero = ^{charge_merged.zero, reclaim_merged.zero};

  always_comb begin
    case (read_field)
      FIELD_CHARGED: read_data = DATA_W'({charge_merged.hold_off, charge_merged.charged});
      FIELD_DRAWN: read_data = DATA_W'({charge_merged.hold_off, charge_merged.drawn});
      FIELD_RETURNED: read_data = DATA_W'(reclaim_merged.returned);
      default: read_data = DATA_W'(reclaim_merged.repaid);
    endcase
  end

  // decision stage operands
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_access <= 1'b0;
    end else begin
      stage_valid <= read_valid;
      stage_access <= read_access;
    end
  end

  kale_clock_gate u_stage_gate (
    .clk       (clk_core),
    .enable    (read_valid || read_access),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_queue <= read_queue;
    stage_cells <= read_cells;
    stage_field <= read_field;
    stage_loan <= LEVEL_W'(charge_merged.drawn - reclaim_merged.repaid);
    stage_occupancy <= LEVEL_W'(charge_merged.charged - reclaim_merged.returned);
    stage_returned <= reclaim_merged.returned;
    stage_repaid <= reclaim_merged.repaid;
    stage_same <= stage_valid && stage_queue == read_queue;
    stage_charge_same <= charge_stage_valid && charge_stage_queue == read_queue;
    stage_data <= read_data;
  end

  // a ledger read sees the decisions of the previous edge like a reclaim would
  always_ff @(posedge clk_core) begin
    if (!rst_n)
      access_done <= 1'b0;
    else
      access_done <= stage_access;
  end

  always_comb begin
    forward_data = stage_data;
    if (stage_charge_same && stage_field == FIELD_CHARGED)
      forward_data = DATA_W'({charge_decided_entry.hold_off, charge_decided_entry.charged});
    if (stage_charge_same && stage_field == FIELD_DRAWN)
      forward_data = DATA_W'({charge_decided_entry.hold_off, charge_decided_entry.drawn});
    if (stage_same && stage_field == FIELD_RETURNED)
      forward_data = DATA_W'(reclaim_decided_entry.returned);
    if (stage_same && stage_field == FIELD_REPAID)
      forward_data = DATA_W'(reclaim_decided_entry.repaid);
  end

  kale_clock_gate u_access_gate (
    .clk       (clk_core),
    .enable    (stage_access),
    .scan_en   (scan_en),
    .gated_clk (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_data <= forward_data;
  end

endmodule

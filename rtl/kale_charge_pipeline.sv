module kale_charge_pipeline
  import kale_pkg::*;
(
  input  logic                            clk_core,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // issue slot
  input  logic                            issue_valid,
  input  logic                            issue_access,
  input  logic                            issue_table,
  input  logic                            issue_write,
  input  logic [1:0]                      issue_field,
  input  logic [QUEUE_W-1:0]              issue_queue,
  input  logic [CELLS_W-1:0]              issue_cells,
  input  logic [SOURCE_W-1:0]             issue_source,
  input  logic [TAG_W-1:0]                issue_tag,
  input  logic [DATA_W-1:0]               issue_wdata,

  // table
  output logic                            table_enable,
  output logic                            table_write,
  output logic [QUEUE_W-1:0]              table_address,
  output logic [DATA_W-1:0]               table_wdata,
  input  table_entry_t                    table_rdata,

  // ledger copy C, one enable per bank
  output logic [1:0]                      ledger_read_enable,
  output logic [6:0]                      ledger_read_address,
  input  charge_entry_t                   charge_ledger_data_0,
  input  charge_entry_t                   charge_ledger_data_1,
  input  reclaim_entry_t                  reclaim_ledger_data_0,
  input  reclaim_entry_t                  reclaim_ledger_data_1,

  // decisions in flight
  input  logic                            charge_decided_valid,
  input  logic [QUEUE_W-1:0]              charge_decided_queue,
  input  charge_entry_t                   charge_decided_entry,
  input  charge_entry_t                   charge_written_entry,
  input  logic                            reclaim_decided_valid,
  input  logic [QUEUE_W-1:0]              reclaim_decided_queue,
  input  reclaim_entry_t                  reclaim_decided_entry,
  input  reclaim_entry_t                  reclaim_written_entry,
  input  logic                            reclaim_stage_valid,
  input  logic [QUEUE_W-1:0]              reclaim_stage_queue,

  // limits
  input  logic [CLASSES*THRESHOLD_W-1:0]  threshold,
  input  logic [CLASSES*BOOST_W-1:0]      boost,
  input  logic [ESTIMATORS-1:0]           incast,

  // charge decided at the next edge
  output logic                            stage_valid,
  output logic [QUEUE_W-1:0]              stage_queue,
  output logic [CELLS_W-1:0]              stage_cells,
  output logic                            stage_cells_zero,
  output logic [TAG_W-1:0]                stage_tag,
  output logic [RESERVE_W-1:0]            stage_reserve,
  output logic signed [ROOM_W-1:0]        stage_reserve_less_cells,
  output logic signed [ROOM_W-1:0]        stage_limit_less_cells,
  output logic signed [ROOM_W-1:0]        stage_total_less_cells,
  output logic [LEVEL_W-1:0]              stage_use,
  output logic [LEVEL_W-1:0]              stage_loan,
  output logic [LEVEL_W-1:0]              stage_occupancy,
  output logic [COUNT_W-1:0]              stage_charged,
  output logic [COUNT_W-1:0]              stage_drawn,
  output logic                            stage_hold_off,
  output logic                            stage_same,
  output logic                            stage_reclaim_same,

  // estimator update
  output logic                            update_valid,
  output logic [ESTIMATOR_W-1:0]          update_index,
  output logic [CELLS_W-1:0]              update_cells,
  output logic [SOURCE_W-1:0]             update_source,

  // access result
  output logic                            access_done,
  output logic [DATA_W-1:0]               access_data
);

  logic                            read_valid;
  logic                            read_access;
  logic                            read_table;
  logic                            read_write;
  logic [1:0]                      read_field;
  logic [QUEUE_W-1:0]              read_queue;
  logic [CELLS_W-1:0]              read_cells;
  logic [SOURCE_W-1:0]             read_source;
  logic [TAG_W-1:0]                read_tag;
  logic                            read_charge_decided;
  logic                            read_charge_written;
  logic                            read_reclaim_decided;
  logic                            read_reclaim_written;
  logic                            read_clk;
  charge_entry_t                   charge_word;
  reclaim_entry_t                  reclaim_word;
  charge_entry_t                   charge_merged;
  reclaim_entry_t                  reclaim_merged;
  logic [LEVEL_W-1:0]              use_sum;
  logic [1:0]                      port;
  logic [ESTIMATORS_PER_PORT-1:0]  port_incast;
  logic [15:0]                     estimator_incast;
  logic                            estimator_valid;
  logic [ESTIMATOR_W-1:0]          estimator_index;
  logic [BOOST_W-1:0]              class_boost;
  logic [THRESHOLD_W-1:0]          class_threshold;
  logic [THRESHOLD_W-1:0]          effective_cap;
  logic                            cap_limits;
  logic signed [ROOM_W-1:0]        cap_less_cells;
  logic signed [ROOM_W-1:0]        threshold_less_cells;
  logic signed [ROOM_W-1:0]        cap_total_less_cells;
  logic signed [ROOM_W-1:0]        threshold_total_less_cells;
  logic                            unused_zero;
  logic [DATA_W-1:0]               read_data;
  logic                            stage_access;
  logic [1:0]                      stage_field;
  logic [SOURCE_W-1:0]             stage_source;
  logic                            stage_estimator_valid;
  logic [ESTIMATOR_W-1:0]          stage_estimator_index;
  logic [DATA_W-1:0]               stage_data;
  logic                            stage_table;
  logic [DATA_W-1:0]               forward_data;
  logic                            stage_clk;
  logic                            access_clk;

  // read addresses, captured by the macros at the issue edge
  assign table_enable = issue_valid || (issue_access && issue_table);
  assign table_write = issue_access && issue_table && issue_write;
  assign table_address = issue_queue;
  assign table_wdata = issue_wdata;
  assign ledger_read_enable[0] = (issue_valid || (issue_access && !issue_table)) && !issue_queue[7];
  assign ledger_read_enable[1] = (issue_valid || (issue_access && !issue_table)) && issue_queue[7];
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
    read_table <= issue_table;
    read_write <= issue_write;
    read_field <= issue_field;
    read_queue <= issue_queue;
    read_cells <= issue_cells;
    read_source <= issue_source;
    read_tag <= issue_tag;
    read_charge_decided <= stage_valid && stage_queue == issue_queue;
    read_charge_written <= charge_decided_valid && charge_decided_queue == issue_queue;
    read_reclaim_decided <= reclaim_stage_valid && reclaim_stage_queue == issue_queue;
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

  // reserve use = charged - drawn - returned + repaid
  assign use_sum = LEVEL_W'(sum_of_four(charge_merged.charged, ~charge_merged.drawn,
                                       ~reclaim_merged.returned, reclaim_merged.repaid, 2'd2));

  // incast of the queue's estimator
  assign port = read_queue[7:6];
  assign port_incast = incast[port*ESTIMATORS_PER_PORT +: ESTIMATORS_PER_PORT];
  assign estimator_incast = 16'(port_incast);
  assign estimator_valid = table_rdata.estimator < ESTIMATOR_FIELD_W'(ESTIMATORS_PER_PORT);
  assign estimator_index = ESTIMATOR_W'(port * ESTIMATORS_PER_PORT) + ESTIMATOR_W'(table_rdata.estimator);

  // limits: L = min(cap << boost when incast, class threshold)
  assign class_boost = boost[table_rdata.class_id*BOOST_W +: BOOST_W];
  assign class_threshold = threshold[table_rdata.class_id*THRESHOLD_W +: THRESHOLD_W];
  assign effective_cap = estimator_incast[table_rdata.estimator]
                       ? THRESHOLD_W'(table_rdata.cap) << class_boost
                       : THRESHOLD_W'(table_rdata.cap);
  assign cap_limits = effective_cap < class_threshold;
  assign cap_less_cells = ROOM_W'(effective_cap) - ROOM_W'(read_cells);
  assign threshold_less_cells = ROOM_W'(class_threshold) - ROOM_W'(read_cells);
  assign cap_total_less_cells = ROOM_W'(sum_of_three(24'(effective_cap), 24'(table_rdata.reserve),
                                                    ~24'(read_cells), 2'd1));
  assign threshold_total_less_cells = ROOM_W'(sum_of_three(24'(class_threshold), 24'(table_rdata.reserve),
                                                          ~24'(read_cells), 2'd1));

  // access data
  always_comb begin
    read_data = '0;
    if (read_table) begin
      if (!read_write)
        read_data = table_rdata;
    end else begin
      case (read_field)
        FIELD_CHARGED: read_data = DATA_W'({charge_merged.hold_off, charge_merged.charged});
        FIELD_DRAWN: read_data = DATA_W'({charge_merged.hold_off, charge_merged.drawn});
        FIELD_RETURNED: read_data = DATA_W'(reclaim_merged.returned);
        default: read_data = DATA_W'(reclaim_merged.repaid);
      endcase
    end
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
    stage_cells_zero <= read_cells == '0;
    stage_tag <= read_tag;
    stage_source <= read_source;
    stage_field <= read_field;
    stage_table <= read_table;
    stage_estimator_valid <= estimator_valid;
    stage_estimator_index <= estimator_index;
    stage_reserve <= table_rdata.reserve;
    stage_reserve_less_cells <= ROOM_W'(table_rdata.reserve) - ROOM_W'(read_cells);
    stage_limit_less_cells <= cap_limits ? cap_less_cells : threshold_less_cells;
    stage_total_less_cells <= cap_limits ? cap_total_less_cells : threshold_total_less_cells;
    stage_use <= use_sum;
    stage_loan <= LEVEL_W'(charge_merged.drawn - reclaim_merged.repaid);
    stage_occupancy <= LEVEL_W'(charge_merged.charged - reclaim_merged.returned);
    stage_charged <= charge_merged.charged;
    stage_drawn <= charge_merged.drawn;
    stage_hold_off <= charge_merged.hold_off;
    stage_same <= stage_valid && stage_queue == read_queue;
    stage_reclaim_same <= reclaim_stage_valid && reclaim_stage_queue == read_queue;
    stage_data <= read_data;
  end

  assign update_valid = stage_valid && stage_estimator_valid;
  assign update_index = stage_estimator_index;
  assign update_cells = stage_cells;
  assign update_source = stage_source;

  // a ledger read sees the decisions of the previous edge like a charge would
  always_ff @(posedge clk_core) begin
    if (!rst_n)
      access_done <= 1'b0;
    else
      access_done <= stage_access;
  end

  kale_clock_gate u_access_gate (
    .clk       (clk_core),
    .enable    (stage_access),
    .scan_en   (scan_en),
    .gated_clk (access_clk)
  );

  always_comb begin
    forward_data = stage_data;
    if (!stage_table && stage_same && stage_field == FIELD_CHARGED)
      forward_data = DATA_W'({charge_decided_entry.hold_off, charge_decided_entry.charged});
    if (!stage_table && stage_same && stage_field == FIELD_DRAWN)
      forward_data = DATA_W'({charge_decided_entry.hold_off, charge_decided_entry.drawn});
    if (!stage_table && stage_reclaim_same && stage_field == FIELD_RETURNED)
      forward_data = DATA_W'(reclaim_decided_entry.returned);
    if (!stage_table && stage_reclaim_same && stage_field == FIELD_REPAID)
      forward_data = DATA_W'(reclaim_decided_entry.repaid);
  end

  always_ff @(posedge access_clk) begin
    access_data <= forward_data;
  end

endmodule

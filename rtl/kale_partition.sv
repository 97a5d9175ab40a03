module kale_partition
  import kale_pkg::*;
(
  input  logic                                clk_core,
  input  logic                                rst_core_n,
  input  logic                                scan_en,
  input  logic [SCAN_CHAINS_PARTITION-1:0]    scan_in,
  output logic [SCAN_CHAINS_PARTITION-1:0]    scan_out,

  input  logic                                charge_valid,
  input  logic [QUEUE_W-1:0]                  charge_queue,
  input  logic [CELLS_W-1:0]                  charge_cells,
  input  logic [SOURCE_W-1:0]                 charge_source,
  input  logic [TAG_W-1:0]                    charge_tag,
  output logic                                verdict_valid,
  output logic [TAG_W-1:0]                    verdict_tag,
  output logic                                verdict_admit,
  output logic                                verdict_borrowed,

  input  logic [CLASSES*THRESHOLD_W-1:0]      pool_threshold,
  input  logic [ALLOWANCE_W-1:0]              pool_refill,
  output logic [ALLOWANCE_W-1:0]              pool_allowance,
  output logic [CELLS_W-1:0]                  pool_repaid,

  input  logic                                reclaim_valid,
  input  logic [QUEUE_W-1:0]                  reclaim_queue,
  input  logic [CELLS_W-1:0]                  reclaim_cells,

  input  logic                                cfg_valid,
  input  logic                                cfg_write,
  input  logic [CFG_ADDR_W-1:0]               cfg_addr,
  input  logic [DATA_W-1:0]                   cfg_wdata,
  output logic                                cfg_done,
  output logic [DATA_W-1:0]                   cfg_rdata,
  output logic                                cfg_error,
  output logic                                init_done
);

  // input registers
  logic                            charge_valid_q;
  logic [QUEUE_W-1:0]              charge_queue_q;
  logic [CELLS_W-1:0]              charge_cells_q;
  logic [SOURCE_W-1:0]             charge_source_q;
  logic [TAG_W-1:0]                charge_tag_q;
  logic                            reclaim_valid_q;
  logic [QUEUE_W-1:0]              reclaim_queue_q;
  logic [CELLS_W-1:0]              reclaim_cells_q;
  logic                            cfg_valid_q;
  logic                            cfg_write_q;
  logic [CFG_ADDR_W-1:0]           cfg_addr_q;
  logic [DATA_W-1:0]               cfg_wdata_q;
  logic [CLASSES*THRESHOLD_W-1:0]  threshold_q;
  logic [ALLOWANCE_W-1:0]          refill_q;

  // issue slots
  logic                            charge_issue_valid;
  logic                            charge_issue_access;
  logic                            charge_issue_table;
  logic                            charge_issue_write;
  logic [1:0]                      charge_issue_field;
  logic [QUEUE_W-1:0]              charge_issue_queue;
  logic [CELLS_W-1:0]              charge_issue_cells;
  logic [SOURCE_W-1:0]             charge_issue_source;
  logic [TAG_W-1:0]                charge_issue_tag;
  logic [DATA_W-1:0]               charge_issue_wdata;
  logic                            reclaim_issue_valid;
  logic                            reclaim_issue_access;
  logic [1:0]                      reclaim_issue_field;
  logic [QUEUE_W-1:0]              reclaim_issue_queue;
  logic [CELLS_W-1:0]              reclaim_issue_cells;

  // memories
  logic                            table_enable;
  logic                            table_write;
  logic [QUEUE_W-1:0]              table_address;
  logic [DATA_W-1:0]               table_wdata;
  logic                            charge_table_enable;
  logic                            charge_table_write;
  logic [QUEUE_W-1:0]              charge_table_address;
  logic [DATA_W-1:0]               charge_table_wdata;
  table_entry_t                    table_rdata;
  logic [1:0]                      copy_c_read_enable;
  logic [6:0]                      copy_c_read_address;
  logic [1:0]                      copy_r_read_enable;
  logic [6:0]                      copy_r_read_address;
  charge_entry_t                   charge_ledger_c_data [2];
  charge_entry_t                   charge_ledger_r_data [2];
  reclaim_entry_t                  reclaim_ledger_c_data [2];
  reclaim_entry_t                  reclaim_ledger_r_data [2];
  logic [1:0]                      charge_write_enable;
  logic [6:0]                      charge_write_address;
  charge_entry_t                   charge_write_data;
  logic [1:0]                      reclaim_write_enable;
  logic [6:0]                      reclaim_write_address;
  reclaim_entry_t                  reclaim_write_data;

  // decisions
  logic                            charge_stage_valid;
  logic [QUEUE_W-1:0]              charge_stage_queue;
  logic [CELLS_W-1:0]              charge_stage_cells;
  logic                            charge_stage_cells_zero;
  logic [TAG_W-1:0]                charge_stage_tag;
  logic [RESERVE_W-1:0]            charge_stage_reserve;
  logic signed [ROOM_W-1:0]        charge_stage_reserve_less_cells;
  logic signed [ROOM_W-1:0]        charge_stage_limit_less_cells;
  logic signed [ROOM_W-1:0]        charge_stage_total_less_cells;
  logic [LEVEL_W-1:0]              charge_stage_use;
  logic [LEVEL_W-1:0]              charge_stage_loan;
  logic [LEVEL_W-1:0]              charge_stage_occupancy;
  logic [COUNT_W-1:0]              charge_stage_charged;
  logic [COUNT_W-1:0]              charge_stage_drawn;
  logic                            charge_stage_hold_off;
  logic                            charge_stage_same;
  logic                            charge_stage_reclaim_same;
  logic                            reclaim_stage_valid;
  logic [QUEUE_W-1:0]              reclaim_stage_queue;
  logic [CELLS_W-1:0]              reclaim_stage_cells;
  logic [LEVEL_W-1:0]              reclaim_stage_loan;
  logic [LEVEL_W-1:0]              reclaim_stage_occupancy;
  logic [COUNT_W-1:0]              reclaim_stage_returned;
  logic [COUNT_W-1:0]              reclaim_stage_repaid;
  logic                            reclaim_stage_same;
  logic                            reclaim_stage_charge_same;
  logic                            charge_decided_valid;
  logic [QUEUE_W-1:0]              charge_decided_queue;
  charge_entry_t                   charge_decided_entry;
  charge_entry_t                   charge_written_entry;
  logic                            reclaim_decided_valid;
  logic [QUEUE_W-1:0]              reclaim_decided_queue;
  reclaim_entry_t                  reclaim_decided_entry;
  reclaim_entry_t                  reclaim_written_entry;
  logic                            underflow_event;

  // configuration and estimators
  logic                            charge_access_done;
  logic [DATA_W-1:0]               charge_access_data;
  logic                            reclaim_access_done;
  logic [DATA_W-1:0]               reclaim_access_data;
  logic [15:0]                     epoch_length;
  logic                            epoch_restart;
  logic [2:0]                      rate_shift;
  logic [5:0]                      fanin_threshold;
  logic [COUNT_W-1:0]              rate_threshold;
  logic [CLASSES*BOOST_W-1:0]      boost;
  logic                            init_write;
  logic [QUEUE_W-1:0]              init_address;
  logic                            update_valid;
  logic [ESTIMATOR_W-1:0]          update_index;
  logic [CELLS_W-1:0]              update_cells;
  logic [SOURCE_W-1:0]             update_source;
  logic [ESTIMATORS-1:0]           incast;
  logic [ESTIMATOR_W-1:0]          estimator_index;
  logic [COUNT_W-1:0]              estimator_rate;
  logic [5:0]                      estimator_fanin;
  logic                            estimator_incast;

  // scan chains are stitched after synthesis
  logic unused_scan_in;

  assign scan_out = '0;
  assign unused_scan_in = ^scan_in;

  // reset registers at the edge
  // The reset pin feeds one flop per unit, so that it sees a flop at the edge like every other
  // input and no pin drives the reset tree of 4,000 flops. Each unit leaves reset one cycle after
  // the pin.
  logic reset_input_n;
  logic reset_config_n;
  logic reset_charge_n;
  logic reset_reclaim_n;
  logic reset_loop_n;
  logic reset_estimators_n;

  always_ff @(posedge clk_core) begin
    reset_input_n <= rst_core_n;
    reset_config_n <= rst_core_n;
    reset_charge_n <= rst_core_n;
    reset_reclaim_n <= rst_core_n;
    reset_loop_n <= rst_core_n;
    reset_estimators_n <= rst_core_n;
  end

  // input registers; charges and reclaims are ignored until the memories are cleared
  always_ff @(posedge clk_core) begin
    if (!reset_input_n) begin
      charge_valid_q <= 1'b0;
      reclaim_valid_q <= 1'b0;
      cfg_valid_q <= 1'b0;
      refill_q <= '0;
    end else begin
      charge_valid_q <= charge_valid && init_done;
      reclaim_valid_q <= reclaim_valid && init_done;
      cfg_valid_q <= cfg_valid;
      refill_q <= pool_refill;
    end
  end

  always_ff @(posedge clk_core) begin
    charge_queue_q <= charge_queue;
    charge_cells_q <= charge_cells;
    charge_source_q <= charge_source;
    charge_tag_q <= charge_tag;
    reclaim_queue_q <= reclaim_queue;
    reclaim_cells_q <= reclaim_cells;
    cfg_write_q <= cfg_write;
    cfg_addr_q <= cfg_addr;
    cfg_wdata_q <= cfg_wdata;
    threshold_q <= pool_threshold;
  end

  // configuration, access slots and initialization
  kale_partition_config u_config (
    .clk_core             (clk_core),
    .rst_n                (reset_config_n),
    .scan_en              (scan_en),
    .charge_valid         (charge_valid_q),
    .charge_queue         (charge_queue_q),
    .charge_cells         (charge_cells_q),
    .charge_source        (charge_source_q),
    .charge_tag           (charge_tag_q),
    .reclaim_valid        (reclaim_valid_q),
    .reclaim_queue        (reclaim_queue_q),
    .reclaim_cells        (reclaim_cells_q),
    .cfg_valid            (cfg_valid_q),
    .cfg_write            (cfg_write_q),
    .cfg_addr             (cfg_addr_q),
    .cfg_wdata            (cfg_wdata_q),
    .charge_issue_valid   (charge_issue_valid),
    .charge_issue_access  (charge_issue_access),
    .charge_issue_table   (charge_issue_table),
    .charge_issue_write   (charge_issue_write),
    .charge_issue_field   (charge_issue_field),
    .charge_issue_queue   (charge_issue_queue),
    .charge_issue_cells   (charge_issue_cells),
    .charge_issue_source  (charge_issue_source),
    .charge_issue_tag     (charge_issue_tag),
    .charge_issue_wdata   (charge_issue_wdata),
    .reclaim_issue_valid  (reclaim_issue_valid),
    .reclaim_issue_access (reclaim_issue_access),
    .reclaim_issue_field  (reclaim_issue_field),
    .reclaim_issue_queue  (reclaim_issue_queue),
    .reclaim_issue_cells  (reclaim_issue_cells),
    .charge_access_done   (charge_access_done),
    .charge_access_data   (charge_access_data),
    .reclaim_access_done  (reclaim_access_done),
    .reclaim_access_data  (reclaim_access_data),
    .allowance            (pool_allowance),
    .underflow_event      (underflow_event),
    .estimator_index      (estimator_index),
    .estimator_rate       (estimator_rate),
    .estimator_fanin      (estimator_fanin),
    .estimator_incast     (estimator_incast),
    .epoch_length         (epoch_length),
    .epoch_restart        (epoch_restart),
    .rate_shift           (rate_shift),
    .fanin_threshold      (fanin_threshold),
    .rate_threshold       (rate_threshold),
    .boost                (boost),
    .init_write           (init_write),
    .init_address         (init_address),
    .init_done            (init_done),
    .cfg_done             (cfg_done),
    .cfg_rdata            (cfg_rdata),
    .cfg_error            (cfg_error)
  );

  // charge pipeline front: table and copy C reads, merge, limits
  kale_charge_pipeline u_charge (
    .clk_core                 (clk_core),
    .rst_n                    (reset_charge_n),
    .scan_en                  (scan_en),
    .issue_valid              (charge_issue_valid),
    .issue_access             (charge_issue_access),
    .issue_table              (charge_issue_table),
    .issue_write              (charge_issue_write),
    .issue_field              (charge_issue_field),
    .issue_queue              (charge_issue_queue),
    .issue_cells              (charge_issue_cells),
    .issue_source             (charge_issue_source),
    .issue_tag                (charge_issue_tag),
    .issue_wdata              (charge_issue_wdata),
    .table_enable             (charge_table_enable),
    .table_write              (charge_table_write),
    .table_address            (charge_table_address),
    .table_wdata              (charge_table_wdata),
    .table_rdata              (table_rdata),
    .ledger_read_enable       (copy_c_read_enable),
    .ledger_read_address      (copy_c_read_address),
    .charge_ledger_data_0     (charge_ledger_c_data[0]),
    .charge_ledger_data_1     (charge_ledger_c_data[1]),
    .reclaim_ledger_data_0    (reclaim_ledger_c_data[0]),
    .reclaim_ledger_data_1    (reclaim_ledger_c_data[1]),
    .charge_decided_valid     (charge_decided_valid),
    .charge_decided_queue     (charge_decided_queue),
    .charge_decided_entry     (charge_decided_entry),
    .charge_written_entry     (charge_written_entry),
    .reclaim_decided_valid    (reclaim_decided_valid),
    .reclaim_decided_queue    (reclaim_decided_queue),
    .reclaim_decided_entry    (reclaim_decided_entry),
    .reclaim_written_entry    (reclaim_written_entry),
    .reclaim_stage_valid      (reclaim_stage_valid),
    .reclaim_stage_queue      (reclaim_stage_queue),
    .threshold                (threshold_q),
    .boost                    (boost),
    .incast                   (incast),
    .stage_valid              (charge_stage_valid),
    .stage_queue              (charge_stage_queue),
    .stage_cells              (charge_stage_cells),
    .stage_cells_zero         (charge_stage_cells_zero),
    .stage_tag                (charge_stage_tag),
    .stage_reserve            (charge_stage_reserve),
    .stage_reserve_less_cells (charge_stage_reserve_less_cells),
    .stage_limit_less_cells   (charge_stage_limit_less_cells),
    .stage_total_less_cells   (charge_stage_total_less_cells),
    .stage_use                (charge_stage_use),
    .stage_loan               (charge_stage_loan),
    .stage_occupancy          (charge_stage_occupancy),
    .stage_charged            (charge_stage_charged),
    .stage_drawn              (charge_stage_drawn),
    .stage_hold_off           (charge_stage_hold_off),
    .stage_same               (charge_stage_same),
    .stage_reclaim_same       (charge_stage_reclaim_same),
    .update_valid             (update_valid),
    .update_index             (update_index),
    .update_cells             (update_cells),
    .update_source            (update_source),
    .access_done              (charge_access_done),
    .access_data              (charge_access_data)
  );

  // reclaim pipeline front: copy R reads and merge
  kale_reclaim_pipeline u_reclaim (
    .clk_core              (clk_core),
    .rst_n                 (reset_reclaim_n),
    .scan_en               (scan_en),
    .issue_valid           (reclaim_issue_valid),
    .issue_access          (reclaim_issue_access),
    .issue_field           (reclaim_issue_field),
    .issue_queue           (reclaim_issue_queue),
    .issue_cells           (reclaim_issue_cells),
    .ledger_read_enable    (copy_r_read_enable),
    .ledger_read_address   (copy_r_read_address),
    .charge_ledger_data_0  (charge_ledger_r_data[0]),
    .charge_ledger_data_1  (charge_ledger_r_data[1]),
    .reclaim_ledger_data_0 (reclaim_ledger_r_data[0]),
    .reclaim_ledger_data_1 (reclaim_ledger_r_data[1]),
    .charge_decided_valid  (charge_decided_valid),
    .charge_decided_queue  (charge_decided_queue),
    .charge_decided_entry  (charge_decided_entry),
    .charge_written_entry  (charge_written_entry),
    .reclaim_decided_valid (reclaim_decided_valid),
    .reclaim_decided_queue (reclaim_decided_queue),
    .reclaim_decided_entry (reclaim_decided_entry),
    .reclaim_written_entry (reclaim_written_entry),
    .charge_stage_valid    (charge_stage_valid),
    .charge_stage_queue    (charge_stage_queue),
    .stage_valid           (reclaim_stage_valid),
    .stage_queue           (reclaim_stage_queue),
    .stage_cells           (reclaim_stage_cells),
    .stage_loan            (reclaim_stage_loan),
    .stage_occupancy       (reclaim_stage_occupancy),
    .stage_returned        (reclaim_stage_returned),
    .stage_repaid          (reclaim_stage_repaid),
    .stage_same            (reclaim_stage_same),
    .stage_charge_same     (reclaim_stage_charge_same),
    .access_done           (reclaim_access_done),
    .access_data           (reclaim_access_data)
  );

  // decision stages and allowance, placed as one cluster
  kale_admission_loop u_loop (
    .clk_core                  (clk_core),
    .rst_n                     (reset_loop_n),
    .scan_en                   (scan_en),
    .charge_valid              (charge_stage_valid),
    .charge_queue              (charge_stage_queue),
    .charge_cells              (charge_stage_cells),
    .charge_cells_zero         (charge_stage_cells_zero),
    .charge_tag                (charge_stage_tag),
    .charge_reserve            (charge_stage_reserve),
    .charge_reserve_less_cells (charge_stage_reserve_less_cells),
    .charge_limit_less_cells   (charge_stage_limit_less_cells),
    .charge_total_less_cells   (charge_stage_total_less_cells),
    .charge_use                (charge_stage_use),
    .charge_loan               (charge_stage_loan),
    .charge_occupancy          (charge_stage_occupancy),
    .charge_charged            (charge_stage_charged),
    .charge_drawn              (charge_stage_drawn),
    .charge_hold_off           (charge_stage_hold_off),
    .charge_same               (charge_stage_same),
    .charge_reclaim_same       (charge_stage_reclaim_same),
    .reclaim_valid             (reclaim_stage_valid),
    .reclaim_queue             (reclaim_stage_queue),
    .reclaim_cells             (reclaim_stage_cells),
    .reclaim_loan              (reclaim_stage_loan),
    .reclaim_occupancy         (reclaim_stage_occupancy),
    .reclaim_returned          (reclaim_stage_returned),
    .reclaim_repaid            (reclaim_stage_repaid),
    .reclaim_same              (reclaim_stage_same),
    .reclaim_charge_same       (reclaim_stage_charge_same),
    .refill                    (refill_q),
    .charge_decided_valid      (charge_decided_valid),
    .charge_decided_queue      (charge_decided_queue),
    .charge_decided_entry      (charge_decided_entry),
    .verdict_tag               (verdict_tag),
    .verdict_admit             (verdict_admit),
    .verdict_borrowed          (verdict_borrowed),
    .charge_written_entry      (charge_written_entry),
    .reclaim_decided_valid     (reclaim_decided_valid),
    .reclaim_decided_queue     (reclaim_decided_queue),
    .reclaim_decided_entry     (reclaim_decided_entry),
    .repaid                    (pool_repaid),
    .reclaim_written_entry     (reclaim_written_entry),
    .underflow_event           (underflow_event),
    .allowance                 (pool_allowance)
  );

  assign verdict_valid = charge_decided_valid;

  // rate estimators
  kale_rate_estimators u_estimators (
    .clk_core        (clk_core),
    .rst_n           (reset_estimators_n),
    .scan_en         (scan_en),
    .update_valid    (update_valid),
    .update_index    (update_index),
    .update_cells    (update_cells),
    .update_source   (update_source),
    .epoch_length    (epoch_length),
    .epoch_restart   (epoch_restart),
    .rate_shift      (rate_shift),
    .fanin_threshold (fanin_threshold),
    .rate_threshold  (rate_threshold),
    .incast          (incast),
    .read_index      (estimator_index),
    .read_rate       (estimator_rate),
    .read_fanin      (estimator_fanin),
    .read_incast     (estimator_incast)
  );

  // table port: initialization, then the charge pipeline's slots
  assign table_enable = init_write || charge_table_enable;
  assign table_write = init_write || charge_table_write;
  assign table_address = init_write ? init_address : charge_table_address;
  assign table_wdata = init_write ? '0 : charge_table_wdata;

  kale_table_ram u_table (
    .clk        (clk_core),
    .enable     (table_enable),
    .write      (table_write),
    .address    (table_address),
    .write_data (table_wdata),
    .read_data  (table_rdata)
  );

  // ledger writes one edge after the decision, to both copies
  always_comb begin
    if (init_write) begin
      charge_write_enable = {init_address[7], !init_address[7]};
      charge_write_address = init_address[6:0];
      charge_write_data = '0;
      reclaim_write_enable = {init_address[7], !init_address[7]};
      reclaim_write_address = init_address[6:0];
      reclaim_write_data = '0;
    end else begin
      charge_write_enable = {charge_decided_valid && charge_decided_queue[7],
                             charge_decided_valid && !charge_decided_queue[7]};
      charge_write_address = charge_decided_queue[6:0];
      charge_write_data = charge_decided_entry;
      reclaim_write_enable = {reclaim_decided_valid && reclaim_decided_queue[7],
                              reclaim_decided_valid && !reclaim_decided_queue[7]};
      reclaim_write_address = reclaim_decided_queue[6:0];
      reclaim_write_data = reclaim_decided_entry;
    end
  end

  kale_ledger_ram u_charge_ledger_c_0 (
    .clk           (clk_core),
    .read_enable   (copy_c_read_enable[0]),
    .read_address  (copy_c_read_address),
    .read_data     (charge_ledger_c_data[0]),
    .write_enable  (charge_write_enable[0]),
    .write_address (charge_write_address),
    .write_data    (charge_write_data)
  );

  kale_ledger_ram u_charge_ledger_c_1 (
    .clk           (clk_core),
    .read_enable   (copy_c_read_enable[1]),
    .read_address  (copy_c_read_address),
    .read_data     (charge_ledger_c_data[1]),
    .write_enable  (charge_write_enable[1]),
    .write_address (charge_write_address),
    .write_data    (charge_write_data)
  );

  kale_ledger_ram u_charge_ledger_r_0 (
    .clk           (clk_core),
    .read_enable   (copy_r_read_enable[0]),
    .read_address  (copy_r_read_address),
    .read_data     (charge_ledger_r_data[0]),
    .write_enable  (charge_write_enable[0]),
    .write_address (charge_write_address),
    .write_data    (charge_write_data)
  );

  kale_ledger_ram u_charge_ledger_r_1 (
    .clk           (clk_core),
    .read_enable   (copy_r_read_enable[1]),
    .read_address  (copy_r_read_address),
    .read_data     (charge_ledger_r_data[1]),
    .write_enable  (charge_write_enable[1]),
    .write_address (charge_write_address),
    .write_data    (charge_write_data)
  );

  kale_ledger_ram u_reclaim_ledger_c_0 (
    .clk           (clk_core),
    .read_enable   (copy_c_read_enable[0]),
    .read_address  (copy_c_read_address),
    .read_data     (reclaim_ledger_c_data[0]),
    .write_enable  (reclaim_write_enable[0]),
    .write_address (reclaim_write_address),
    .write_data    (reclaim_write_data)
  );

  kale_ledger_ram u_reclaim_ledger_c_1 (
    .clk           (clk_core),
    .read_enable   (copy_c_read_enable[1]),
    .read_address  (copy_c_read_address),
    .read_data     (reclaim_ledger_c_data[1]),
    .write_enable  (reclaim_write_enable[1]),
    .write_address (reclaim_write_address),
    .write_data    (reclaim_write_data)
  );

  kale_ledger_ram u_reclaim_ledger_r_0 (
    .clk           (clk_core),
    .read_enable   (copy_r_read_enable[0]),
    .read_address  (copy_r_read_address),
    .read_data     (reclaim_ledger_r_data[0]),
    .write_enable  (reclaim_write_enable[0]),
    .write_address (reclaim_write_address),
    .write_data    (reclaim_write_data)
  );

  kale_ledger_ram u_reclaim_ledger_r_1 (
    .clk           (clk_core),
    .read_enable   (copy_r_read_enable[1]),
    .read_address  (copy_r_read_address),
    .read_data     (reclaim_ledger_r_data[1]),
    .write_enable  (reclaim_write_enable[1]),
    .write_address (reclaim_write_address),
    .write_data    (reclaim_write_data)
  );

endmodule

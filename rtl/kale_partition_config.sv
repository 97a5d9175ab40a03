module kale_partition_config
  import kale_pkg::*;
(
  input  logic                          clk_core,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // input registers
  input  logic                          charge_valid,
  input  logic [QUEUE_W-1:0]            charge_queue,
  input  logic [CELLS_W-1:0]            charge_cells,
  input  logic [SOURCE_W-1:0]           charge_source,
  input  logic [TAG_W-1:0]              charge_tag,
  input  logic                          reclaim_valid,
  input  logic [QUEUE_W-1:0]            reclaim_queue,
  input  logic [CELLS_W-1:0]            reclaim_cells,
  input  logic                          cfg_valid,
  input  logic                          cfg_write,
  input  logic [CFG_ADDR_W-1:0]         cfg_addr,
  input  logic [DATA_W-1:0]             cfg_wdata,

  // charge pipeline slot
  output logic                          charge_issue_valid,
  output logic                          charge_issue_access,
  output logic                          charge_issue_table,
  output logic                          charge_issue_write,
  output logic [1:0]                    charge_issue_field,
  output logic [QUEUE_W-1:0]            charge_issue_queue,
  output logic [CELLS_W-1:0]            charge_issue_cells,
  output logic [SOURCE_W-1:0]           charge_issue_source,
  output logic [TAG_W-1:0]              charge_issue_tag,
  output logic [DATA_W-1:0]             charge_issue_wdata,

  // reclaim pipeline slot
  output logic                          reclaim_issue_valid,
  output logic                          reclaim_issue_access,
  output logic [1:0]                    reclaim_issue_field,
  output logic [QUEUE_W-1:0]            reclaim_issue_queue,
  output logic [CELLS_W-1:0]            reclaim_issue_cells,

  // slot access results
  input  logic                          charge_access_done,
  input  logic [DATA_W-1:0]             charge_access_data,
  input  logic                          reclaim_access_done,
  input  logic [DATA_W-1:0]             reclaim_access_data,

  // register sources
  input  logic [ALLOWANCE_W-1:0]        allowance,
  input  logic                          underflow_event,
  output logic [ESTIMATOR_W-1:0]        estimator_index,
  input  logic [COUNT_W-1:0]            estimator_rate,
  input  logic [5:0]                    estimator_fanin,
  input  logic                          estimator_incast,

  // partition registers
  output logic [15:0]                   epoch_length,
  output logic                          epoch_restart,
  output logic [2:0]                    rate_shift,
  output logic [5:0]                    fanin_threshold,
  output logic [COUNT_W-1:0]            rate_threshold,
  output logic [CLASSES*BOOST_W-1:0]    boost,

  // initialization
  output logic                          init_write,
  output logic [QUEUE_W-1:0]            init_address,
  output logic                          init_done,

  // response
  output logic                          cfg_done,
  output logic [DATA_W-1:0]             cfg_rdata,
  output logic                          cfg_error
);

  logic [3:0]                   page;
  logic [7:0]                   offset;
  logic                         slot_request;
  logic                         register_request;
  logic                         register_error;
  logic                         control_write;
  logic [DATA_W-1:0]            register_data;
  logic                         held;
  logic                         held_write;
  logic [CFG_ADDR_W-1:0]        held_addr;
  logic [DATA_W-1:0]            held_wdata;
  logic [9:0]                   held_age;
  logic                         pending;
  logic                         access_write;
  logic [CFG_ADDR_W-1:0]        access_addr;
  logic [DATA_W-1:0]            access_wdata;
  logic                         access_reclaim;
  logic                         insert;
  logic                         expire;
  logic                         timeout;
  logic                         delayed;
  logic                         skid_charge_valid;
  logic [QUEUE_W-1:0]           skid_charge_queue;
  logic [CELLS_W-1:0]           skid_charge_cells;
  logic [SOURCE_W-1:0]          skid_charge_source;
  logic [TAG_W-1:0]             skid_charge_tag;
  logic                         skid_reclaim_valid;
  logic [QUEUE_W-1:0]           skid_reclaim_queue;
  logic [CELLS_W-1:0]           skid_reclaim_cells;
  logic                         init_busy;
  logic [QUEUE_W-1:0]           init_count;
  logic [15:0]                  underflow;
  logic                         control_clk;
  logic                         held_clk;
  logic                         skid_clk;

  // address decode
  assign page = cfg_addr[11:8];
  assign offset = cfg_addr[7:0];
  assign estimator_index = cfg_addr[ESTIMATOR_W-1:0];

  always_comb begin
    slot_request = 1'b0;
    register_error = 1'b1;
    register_data = '0;
    if (page == 4'h0) begin
      slot_request = 1'b1;
    end else if (page <= 4'h8) begin
      slot_request = !cfg_write;
    end else if (page == 4'hC) begin
      register_error = cfg_write || offset >= 8'(ESTIMATORS);
      register_data = DATA_W'(estimator_rate);
    end else if (page == 4'hD) begin
      register_error = cfg_write || offset >= 8'(ESTIMATORS);
      register_data = DATA_W'({estimator_incast, 2'b00, estimator_fanin});
    end else if (page == 4'hF) begin
      case (offset)
        8'h00: begin
          // lengths shorter than one close sweep are refused
          register_error = cfg_write && cfg_wdata[15:0] != 16'd0 && cfg_wdata[15:0] < 16'(ESTIMATORS);
          register_data = DATA_W'(epoch_length);
        end
        8'h01: begin
          register_error = 1'b0;
          register_data = DATA_W'(rate_shift);
        end
        8'h02: begin
          register_error = 1'b0;
          register_data = DATA_W'(fanin_threshold);
        end
        8'h03: begin
          register_error = 1'b0;
          register_data = DATA_W'(rate_threshold);
        end
        8'h04: begin
          register_error = 1'b0;
          register_data = DATA_W'(boost);
        end
        8'h05: begin
          register_error = cfg_write;
          register_data = DATA_W'(allowance);
        end
        8'h06: begin
          register_error = cfg_write;
          register_data = DATA_W'(underflow);
        end
        default: begin
          register_error = 1'b1;
        end
      endcase
    end
  end

  assign register_request = cfg_valid && !slot_request;
  assign control_write = register_request && cfg_write && !register_error;
  assign epoch_restart = control_write && offset == 8'h00;

  // partition registers
  kale_clock_gate u_control_gate (
    .clk       (clk_core),
    .enable    (control_write || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      epoch_length <= EPOCH_LENGTH_RESET;
      rate_shift <= RATE_SHIFT_RESET;
      fanin_threshold <= FANIN_THRESHOLD_RESET;
      rate_threshold <= RATE_THRESHOLD_RESET;
      boost <= '0;
    end else begin
      case (offset[2:0])
        3'd0: epoch_length <= cfg_wdata[15:0];
        3'd1: rate_shift <= cfg_wdata[2:0];
        3'd2: fanin_threshold <= cfg_wdata[5:0];
        3'd3: rate_threshold <= cfg_wdata[COUNT_W-1:0];
        3'd4: boost <= cfg_wdata[CLASSES*BOOST_W-1:0];
        default: ;
      endcase
    end
  end

  // clamped reclaims
  always_ff @(posedge clk_core) begin
    if (!rst_n)
      underflow <= '0;
    else if (underflow_event && underflow != 16'hFFFF)
      underflow <= underflow + 16'd1;
  end

  // access waiting for a slot
  assign pending = (cfg_valid && slot_request) || held;
  assign access_write = held ? held_write : cfg_write;
  assign access_addr = held ? held_addr : cfg_addr;
  assign access_wdata = held ? held_wdata : cfg_wdata;
  assign access_reclaim = access_addr[11:8] >= 4'h5;
  assign insert = pending && !delayed && init_done;
  assign expire = held && held_age == 10'(ACCESS_TIMEOUT - 1) && !insert;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      held <= 1'b0;
      timeout <= 1'b0;
    end else begin
      held <= pending && !insert && !expire;
      timeout <= expire;
    end
  end

  always_ff @(posedge clk_core) begin
    if (held)
      held_age <= held_age + 10'd1;
    else
      held_age <= 10'd1;
  end

  kale_clock_gate u_held_gate (
    .clk       (clk_core),
    .enable    (cfg_valid && slot_request),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_write <= cfg_write;
    held_addr <= cfg_addr;
    held_wdata <= cfg_wdata;
  end

  // skid registers and the delayed state
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      delayed <= 1'b0;
      skid_charge_valid <= 1'b0;
      skid_reclaim_valid <= 1'b0;
    end else begin
      delayed <= (insert || delayed) && (charge_valid || reclaim_valid);
      skid_charge_valid <= charge_valid;
      skid_reclaim_valid <= reclaim_valid;
    end
  end

  kale_clock_gate u_skid_gate (
    .clk       (clk_core),
    .enable    (insert || delayed),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_charge_queue <= charge_queue;
    skid_charge_cells <= charge_cells;
    skid_charge_source <= charge_source;
    skid_charge_tag <= charge_tag;
    skid_reclaim_queue <= reclaim_queue;
    skid_reclaim_cells <= reclaim_cells;
  end

  // issue
  always_comb begin
    charge_issue_valid = delayed ? skid_charge_valid : charge_valid;
    charge_issue_queue = delayed ? skid_charge_queue : charge_queue;
    charge_issue_cells = delayed ? skid_charge_cells : charge_cells;
    charge_issue_source = delayed ? skid_charge_source : charge_source;
    charge_issue_tag = delayed ? skid_charge_tag : charge_tag;
    charge_issue_access = 1'b0;
    reclaim_issue_valid = delayed ? skid_reclaim_valid : reclaim_valid;
    reclaim_issue_queue = delayed ? skid_reclaim_queue : reclaim_queue;
    reclaim_issue_cells = delayed ? skid_reclaim_cells : reclaim_cells;
    reclaim_issue_access = 1'b0;
    if (insert) begin
      charge_issue_valid = 1'b0;
      reclaim_issue_valid = 1'b0;
      charge_issue_access = !access_reclaim;
      reclaim_issue_access = access_reclaim;
      charge_issue_queue = access_addr[7:0];
      reclaim_issue_queue = access_addr[7:0];
    end
  end

  assign charge_issue_table = access_addr[11:8] == 4'h0;
  assign charge_issue_write = access_write;
  assign charge_issue_field = access_addr[9:8] - 2'd1;
  assign charge_issue_wdata = access_wdata;
  assign reclaim_issue_field = access_addr[9:8] - 2'd1;

  // clear table and ledgers after reset
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      init_busy <= 1'b1;
      init_count <= '0;
      init_done <= 1'b0;
    end else begin
      if (init_busy)
        init_count <= init_count + 1'b1;
      if (init_count == '1)
        init_busy <= 1'b0;
      init_done <= !init_busy;
    end
  end

  assign init_write = init_busy;
  assign init_address = init_count;

  // response
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      cfg_done <= 1'b0;
      cfg_error <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_done <= register_request || charge_access_done || reclaim_access_done || timeout;
      cfg_error <= (register_request && register_error) || timeout;
      if (register_request)
        cfg_rdata <= (register_error || cfg_write) ? '0 : register_data;
      else if (charge_access_done)
        cfg_rdata <= charge_access_data;
      else if (reclaim_access_done)
        cfg_rdata <= reclaim_access_data;
      else
        cfg_rdata <= '0;
    end
  end

endmodule

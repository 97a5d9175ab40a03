module kale_model_partition
  import kale_pkg::*;
#(
  parameter bit LATE_CHANGE = 1'b0,
  parameter bit VERDICT_HOLD_IDLE = 1'b0
) (
  input  logic clk_core,
  input  logic rst_core_n,

  input  logic charge_valid,
  input  logic [QUEUE_W-1:0] charge_queue,
  input  logic [CELLS_W-1:0] charge_cells,
  input  logic [SOURCE_W-1:0] charge_source,
  input  logic [TAG_W-1:0] charge_tag,
  output logic verdict_valid,
  output logic [TAG_W-1:0] verdict_tag,
  output logic verdict_admit,
  output logic verdict_borrowed,

  input  logic [CLASSES*THRESHOLD_W-1:0] pool_threshold,
  input  logic [ALLOWANCE_W-1:0] pool_refill,
  output logic [ALLOWANCE_W-1:0] pool_allowance,
  output logic [CELLS_W-1:0] pool_repaid,

  input  logic reclaim_valid,
  input  logic [QUEUE_W-1:0] reclaim_queue,
  input  logic [CELLS_W-1:0] reclaim_cells,

  input  logic cfg_valid,
  input  logic cfg_write,
  input  logic [CFG_ADDR_W-1:0] cfg_addr,
  input  logic [DATA_W-1:0] cfg_wdata,
  output logic cfg_done,
  output logic [DATA_W-1:0] cfg_rdata,
  output logic cfg_error,
  output logic init_done,

  output logic [DATA_W-1:0] table_word [QUEUES],
  output logic [COUNT_W-1:0] charged [QUEUES],
  output logic [COUNT_W-1:0] drawn [QUEUES],
  output logic [COUNT_W-1:0] returned [QUEUES],
  output logic [COUNT_W-1:0] repaid [QUEUES],
  output logic hold_off [QUEUES]
);

  typedef struct packed {
    logic valid;
    logic [QUEUE_W-1:0] queue_id;
    logic [CELLS_W-1:0] cells;
    logic [SOURCE_W-1:0] source;
    logic [TAG_W-1:0] tag;
  } charge_t;

  typedef struct packed {
    logic valid;
    logic [QUEUE_W-1:0] queue_id;
    logic [CELLS_W-1:0] cells;
  } reclaim_t;

  typedef struct packed {
    logic valid;
    logic write;
    logic [CFG_ADDR_W-1:0] addr;
    logic [DATA_W-1:0] wdata;
  } access_t;

  localparam int COUNT_MAX = (1 << COUNT_W) - 1;

  // input registers
  charge_t charge_input;
  reclaim_t reclaim_input;
  access_t access_input;
  logic [THRESHOLD_W-1:0] threshold_input [CLASSES];
  logic [ALLOWANCE_W-1:0] refill_input;

  // skids and slots
  charge_t charge_skid;
  reclaim_t reclaim_skid;
  logic delayed;
  access_t access_pending;
  int pending_age;
  logic timeout_due;

  // stages between issue and decision
  charge_t charge_issued;
  charge_t charge_read;
  reclaim_t reclaim_issued;
  reclaim_t reclaim_read;
  access_t access_issued;
  access_t access_read;
  logic access_result_valid;
  logic [DATA_W-1:0] access_result;

  // values as seen two edges before a decision
  logic [THRESHOLD_W-1:0] threshold_delayed [CLASSES];
  logic [2*CLASSES-1:0] boost_delayed;
  logic incast_delayed [ESTIMATORS];

  // partition registers
  logic [15:0] epoch_length;
  logic [2:0] rate_shift;
  logic [5:0] fanin_threshold;
  logic [COUNT_W-1:0] rate_threshold;
  logic [2*CLASSES-1:0] boost;
  logic [15:0] underflow;

  // estimators
  logic [15:0] epoch_counter;
  int sweep_index;
  logic [COUNT_W-1:0] estimator_count [ESTIMATORS];
  logic [31:0] estimator_map [ESTIMATORS];
  logic [COUNT_W-1:0] estimator_average [ESTIMATORS];
  logic [5:0] estimator_fanin [ESTIMATORS];
  logic estimator_incast [ESTIMATORS];

  logic [8:0] init_count;

  // address map
  function automatic bit takes_slot(access_t access);
    if (access.addr < 12'h100) return 1'b1;
    return access.addr < 12'h900 && !access.write;
  endfunction

  function automatic int estimator_index(logic [QUEUE_W-1:0] queue_id, logic [DATA_W-1:0] entry);
    int field;
    field = int'(entry[30:27]);
    if (field >= ESTIMATORS_PER_PORT) return -1;
    return int'(queue_id[7:6]) * ESTIMATORS_PER_PORT + field;
  endfunction

  function automatic int min_int(int a, int b);
    return a < b ? a : b;
  endfunction

  function automatic int max_int(int a, int b);
    return a > b ? a : b;
  endfunction

  // public view for the testbench
  function automatic int loan(int queue_index);
    return int'(COUNT_W'(drawn[queue_index] - repaid[queue_index]));
  endfunction

  function automatic int occupancy(int queue_index);
    return int'(COUNT_W'(charged[queue_index] - returned[queue_index]));
  endfunction

  function automatic int underflow_count();
    return int'(underflow);
  endfunction

  // the partition registers its reset pin like every other input, so it enters and leaves reset
  // one edge after the pin
  logic reset_n_q;

  always_ff @(posedge clk_core) begin
    reset_n_q <= rst_core_n;
  end

  always_ff @(posedge clk_core) begin
    charge_t charge_issue;
    reclaim_t reclaim_issue;
    access_t access_issue;
    access_t access_waiting;
    logic pending_now;
    logic insert;
    int waiting_age;
    logic epoch_end;
    int closing;
    logic charge_hit;
    int charge_estimator;
    int charge_n;
    int charge_x;
    logic charge_admit;
    int reclaim_n;
    int reclaim_y;

    if (!reset_n_q) begin
      charge_input <= '0;
      reclaim_input <= '0;
      access_input <= '0;
      refill_input <= '0;
      charge_skid <= '0;
      reclaim_skid <= '0;
      delayed <= 1'b0;
      access_pending <= '0;
      pending_age <= 0;
      timeout_due <= 1'b0;
      charge_issued <= '0;
      charge_read <= '0;
      reclaim_issued <= '0;
      reclaim_read <= '0;
      access_issued <= '0;
      access_read <= '0;
      access_result_valid <= 1'b0;
      access_result <= '0;
      boost_delayed <= '0;
      epoch_length <= EPOCH_LENGTH_RESET;
      rate_shift <= RATE_SHIFT_RESET;
      fanin_threshold <= FANIN_THRESHOLD_RESET;
      rate_threshold <= RATE_THRESHOLD_RESET;
      boost <= '0;
      underflow <= '0;
      epoch_counter <= '0;
      sweep_index <= ESTIMATORS;
      init_count <= '0;
      init_done <= 1'b0;
      verdict_valid <= 1'b0;
      verdict_tag <= '0;
      verdict_admit <= 1'b0;
      verdict_borrowed <= 1'b0;
      pool_allowance <= '0;
      pool_repaid <= '0;
      cfg_done <= 1'b0;
      cfg_rdata <= '0;
      cfg_error <= 1'b0;
      for (int k = 0; k < CLASSES; k++) begin
        threshold_input[k] <= '0;
        threshold_delayed[k] <= '0;
      end
      for (int e = 0; e < ESTIMATORS; e++) begin
        estimator_count[e] <= '0;
        estimator_map[e] <= '0;
        estimator_average[e] <= '0;
        estimator_fanin[e] <= '0;
        estimator_incast[e] <= 1'b0;
        incast_delayed[e] <= 1'b0;
      end
      // the initialization writes zero everywhere before any access can reach the arrays
      for (int q = 0; q < QUEUES; q++) begin
        table_word[q] <= '0;
        charged[q] <= '0;
        drawn[q] <= '0;
        returned[q] <= '0;
        repaid[q] <= '0;
        hold_off[q] <= 1'b0;
      end
    end else begin
      // input registers
      charge_input <= '{charge_valid, charge_queue, charge_cells, charge_source, charge_tag};
      reclaim_input <= '{reclaim_valid, reclaim_queue, reclaim_cells};
      access_input <= '{cfg_valid, cfg_write, cfg_addr, cfg_wdata};
      refill_input <= pool_refill;
      for (int k = 0; k < CLASSES; k++) begin
        threshold_input[k] <= pool_threshold[k*THRESHOLD_W +: THRESHOLD_W];
        threshold_delayed[k] <= threshold_input[k];
      end
      boost_delayed <= boost;
      for (int e = 0; e < ESTIMATORS; e++) begin
        incast_delayed[e] <= estimator_incast[e];
      end

      // initialization
      if (!init_done) begin
        if (init_count == 9'd256) begin
          init_done <= 1'b1;
        end else begin
          init_count <= init_count + 9'd1;
        end
      end

      // responses
      cfg_done <= 1'b0;
      cfg_rdata <= '0;
      cfg_error <= 1'b0;
      if (access_result_valid) begin
        cfg_done <= 1'b1;
        cfg_rdata <= access_result;
      end
      if (timeout_due) begin
        cfg_done <= 1'b1;
        cfg_error <= 1'b1;
      end
      access_result_valid <= 1'b0;
      access_result <= '0;
      timeout_due <= 1'b0;

      // epoch counter
      epoch_end = epoch_length != 16'd0 && epoch_counter == epoch_length - 16'd1;
      if (epoch_end) begin
        epoch_counter <= '0;
      end else if (epoch_length != 16'd0) begin
        epoch_counter <= epoch_counter + 16'd1;
      end

      // close sweep, one estimator per edge
      // lengths below ESTIMATORS are refused, so a sweep ends before the next epoch end
      closing = epoch_end ? 0 : sweep_index;
      if (closing < ESTIMATORS) begin
        sweep_index <= closing + 1;
      end

      // partition registers and refused accesses
      if (access_input.valid && !takes_slot(access_input)) begin
        logic error;
        logic [DATA_W-1:0] data;
        int index;
        error = 1'b0;
        data = '0;
        index = int'(access_input.addr[7:0]);
        case (access_input.addr[11:8])
          4'hC: begin
            if (index < ESTIMATORS && !access_input.write) begin
              data = DATA_W'(estimator_average[index]);
            end else begin
              error = 1'b1;
            end
          end
          4'hD: begin
            if (index < ESTIMATORS && !access_input.write) begin
              data = DATA_W'({estimator_incast[index], 2'b00, estimator_fanin[index]});
            end else begin
              error = 1'b1;
            end
          end
          4'hF: begin
            case (access_input.addr[7:0])
              8'h00: begin
                data = DATA_W'(epoch_length);
                if (access_input.write && access_input.wdata[15:0] != 16'd0 && access_input.wdata[15:0] < 16'(ESTIMATORS)) begin
                  error = 1'b1;
                end else if (access_input.write) begin
                  epoch_length <= access_input.wdata[15:0];
                  epoch_counter <= '0;
                end
              end
              8'h01: begin
                data = DATA_W'(rate_shift);
                if (access_input.write) begin
                  rate_shift <= access_input.wdata[2:0];
                end
              end
              8'h02: begin
                data = DATA_W'(fanin_threshold);
                if (access_input.write) begin
                  fanin_threshold <= access_input.wdata[5:0];
                end
              end
              8'h03: begin
                data = DATA_W'(rate_threshold);
                if (access_input.write) begin
                  rate_threshold <= access_input.wdata[COUNT_W-1:0];
                end
              end
              8'h04: begin
                data = DATA_W'(boost);
                if (access_input.write) begin
                  boost <= access_input.wdata[2*CLASSES-1:0];
                end
              end
              8'h05: begin
                data = DATA_W'(pool_allowance);
                error = access_input.write;
              end
              8'h06: begin
                data = DATA_W'(underflow);
                error = access_input.write;
              end
              default: error = 1'b1;
            endcase
          end
          default: error = 1'b1;
        endcase
        cfg_done <= 1'b1;
        cfg_error <= error;
        cfg_rdata <= (error || access_input.write) ? '0 : data;
      end

      // issue
      access_waiting = access_pending.valid ? access_pending : access_input;
      waiting_age = access_pending.valid ? pending_age : 1;
      pending_now = access_pending.valid || (access_input.valid && takes_slot(access_input));
      insert = pending_now && !delayed;
      charge_issue = '0;
      reclaim_issue = '0;
      access_issue = '0;
      access_pending <= '0;
      pending_age <= 0;
      if (insert) begin
        access_issue = access_waiting;
        charge_skid <= charge_input;
        reclaim_skid <= reclaim_input;
      end else begin
        if (pending_now) begin
          if (waiting_age >= ACCESS_TIMEOUT) begin
            timeout_due <= 1'b1;
          end else begin
            access_pending <= access_waiting;
            pending_age <= waiting_age + 1;
          end
        end
        if (delayed) begin
          charge_issue = charge_skid;
          reclaim_issue = reclaim_skid;
          charge_skid <= charge_input;
          reclaim_skid <= reclaim_input;
        end else begin
          charge_issue = charge_input;
          reclaim_issue = reclaim_input;
        end
      end
      delayed <= (insert || delayed) && (charge_input.valid || reclaim_input.valid);
      charge_issued <= charge_issue;
      charge_read <= charge_issued;
      reclaim_issued <= reclaim_issue;
      reclaim_read <= reclaim_issued;
      access_issued <= access_issue;
      access_read <= access_issued;

      // access slot, at the edge where a charge in the same slot would be decided
      if (access_read.valid) begin
        int queue_index;
        queue_index = int'(access_read.addr[7:0]);
        access_result_valid <= 1'b1;
        if (access_read.addr < 12'h100) begin
          if (access_read.write) begin
            table_word[queue_index] <= access_read.wdata;
          end else begin
            access_result <= table_word[queue_index];
          end
        end else begin
          case ((int'(access_read.addr[11:8]) - 1) % 4)
            0: access_result <= DATA_W'({hold_off[queue_index], charged[queue_index]});
            1: access_result <= DATA_W'({hold_off[queue_index], drawn[queue_index]});
            2: access_result <= DATA_W'(returned[queue_index]);
            default: access_result <= DATA_W'(repaid[queue_index]);
          endcase
        end
      end

      // charge decision
      charge_hit = 1'b0;
      charge_estimator = -1;
      charge_n = 0;
      charge_x = 0;
      charge_admit = 1'b0;
      if (charge_read.valid) begin
        int queue_index;
        logic [DATA_W-1:0] entry;
        int occupancy_now;
        int loan_now;
        int use_now;
        int reserve;
        int cap;
        int class_id;
        logic incast;
        int cap_effective;
        int limit;
        logic hold;
        queue_index = int'(charge_read.queue_id);
        entry = table_word[queue_index];
        charge_n = int'(charge_read.cells);
        occupancy_now = int'(COUNT_W'(charged[queue_index] - returned[queue_index]));
        loan_now = int'(COUNT_W'(drawn[queue_index] - repaid[queue_index]));
        use_now = occupancy_now - loan_now;
        reserve = int'(entry[11:0]);
        cap = int'(entry[23:12]);
        class_id = int'(entry[26:24]);
        charge_estimator = estimator_index(charge_read.queue_id, entry);
        charge_hit = charge_estimator >= 0;
        incast = charge_hit ? incast_delayed[charge_estimator] : 1'b0;
        cap_effective = incast ? cap << boost_delayed[2*class_id +: 2] : cap;
        limit = min_int(cap_effective, int'(threshold_delayed[class_id]));
        hold = hold_off[queue_index];

        // late change: clear on a loan below half the cap, then block any borrow
        if (LATE_CHANGE && hold && 2 * loan_now < cap_effective) begin
          hold = 1'b0;
        end

        if (use_now + charge_n <= reserve) begin
          charge_admit = 1'b1;
          charge_x = 0;
        end else begin
          charge_x = charge_n - max_int(0, reserve - use_now);
          charge_admit = loan_now + charge_x <= limit && charge_x <= int'(pool_allowance);
          if (LATE_CHANGE && hold && charge_x > 0) begin
            charge_admit = 1'b0;
          end
        end
        if (!charge_admit) begin
          charge_x = 0;
        end

        if (LATE_CHANGE) begin
          hold_off[queue_index] <= hold || (loan_now + charge_x >= cap_effective);
        end
        if (charge_admit) begin
          charged[queue_index] <= charged[queue_index] + COUNT_W'(charge_n);
          drawn[queue_index] <= drawn[queue_index] + COUNT_W'(charge_x);
        end
      end

      // verdict register
      if (charge_read.valid || !VERDICT_HOLD_IDLE) begin
        verdict_tag <= charge_read.valid ? charge_read.tag : '0;
        verdict_admit <= charge_admit;
        verdict_borrowed <= charge_admit && charge_x > 0;
      end
      verdict_valid <= charge_read.valid;

      // allowance
      pool_allowance <= pool_allowance - ALLOWANCE_W'(charge_x) + refill_input;

      // reclaim decision
      reclaim_y = 0;
      if (reclaim_read.valid) begin
        int queue_index;
        int occupancy_now;
        int loan_now;
        queue_index = int'(reclaim_read.queue_id);
        occupancy_now = int'(COUNT_W'(charged[queue_index] - returned[queue_index]));
        loan_now = int'(COUNT_W'(drawn[queue_index] - repaid[queue_index]));
        reclaim_n = int'(reclaim_read.cells);
        if (reclaim_n > occupancy_now) begin
          reclaim_n = occupancy_now;
          if (underflow != 16'hFFFF) begin
            underflow <= underflow + 16'd1;
          end
        end
        reclaim_y = min_int(reclaim_n, loan_now);
        returned[queue_index] <= returned[queue_index] + COUNT_W'(reclaim_n);
        repaid[queue_index] <= repaid[queue_index] + COUNT_W'(reclaim_y);
      end
      pool_repaid <= CELLS_W'(reclaim_y);

      // estimators
      for (int e = 0; e < ESTIMATORS; e++) begin
        logic hit;
        hit = charge_hit && charge_estimator == e;
        if (e == closing) begin
          int difference;
          int average_next;
          int fanin_next;
          difference = int'(estimator_count[e]) - int'(estimator_average[e]);
          average_next = int'(estimator_average[e]) + (difference >>> rate_shift);
          fanin_next = $countones(estimator_map[e]);
          estimator_average[e] <= COUNT_W'(average_next);
          estimator_fanin[e] <= 6'(fanin_next);
          estimator_incast[e] <= fanin_next >= int'(fanin_threshold) && average_next >= int'(rate_threshold);
          estimator_count[e] <= hit ? COUNT_W'(charge_n) : '0;
          estimator_map[e] <= hit ? 32'(1) << charge_read.source : '0;
        end else if (hit) begin
          estimator_count[e] <= COUNT_W'(min_int(int'(estimator_count[e]) + charge_n, COUNT_MAX));
          estimator_map[e][charge_read.source] <= 1'b1;
        end
      end
    end
  end

endmodule

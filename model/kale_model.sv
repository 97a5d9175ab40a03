module kale_model
  import kale_pkg::*;
#(
  parameter bit LATE_CHANGE = 1'b0,
  parameter bit VERDICT_HOLD_IDLE = 1'b0
) (
  input  logic clk_core,
  input  logic clk_reg,
  input  logic rst_core_n,
  input  logic rst_reg_n,

  input  logic [PARTITIONS-1:0] charge_valid,
  input  logic [PARTITIONS*QUEUE_W-1:0] charge_queue,
  input  logic [PARTITIONS*CELLS_W-1:0] charge_cells,
  input  logic [PARTITIONS*SOURCE_W-1:0] charge_source,
  input  logic [PARTITIONS*TAG_W-1:0] charge_tag,
  output logic [PARTITIONS-1:0] verdict_valid,
  output logic [PARTITIONS*TAG_W-1:0] verdict_tag,
  output logic [PARTITIONS-1:0] verdict_admit,
  output logic [PARTITIONS-1:0] verdict_borrowed,

  input  logic [PARTITIONS-1:0] reclaim_valid,
  input  logic [PARTITIONS*QUEUE_W-1:0] reclaim_queue,
  input  logic [PARTITIONS*CELLS_W-1:0] reclaim_cells,

  output logic [15:0] pool_status,
  output logic pool_ready,

  input  logic reg_req,
  input  logic reg_write,
  input  logic [REG_ADDR_W-1:0] reg_addr,
  input  logic [DATA_W-1:0] reg_wdata,
  output logic reg_ack,
  output logic [DATA_W-1:0] reg_rdata,
  output logic reg_error
);

  typedef enum logic [1:0] {
    WAIT_LOW,
    IDLE,
    SERVE,
    DONE
  } core_state_t;

  localparam longint FREE_MAX = (longint'(1) << FREE_W) - 1;

  // core reset synchronizer
  logic [1:0] reset_stage;
  logic core_reset_n;

  // input and output registers
  logic [PARTITIONS-1:0] charge_valid_q;
  logic [PARTITIONS*QUEUE_W-1:0] charge_queue_q;
  logic [PARTITIONS*CELLS_W-1:0] charge_cells_q;
  logic [PARTITIONS*SOURCE_W-1:0] charge_source_q;
  logic [PARTITIONS*TAG_W-1:0] charge_tag_q;
  logic [PARTITIONS-1:0] reclaim_valid_q;
  logic [PARTITIONS*QUEUE_W-1:0] reclaim_queue_q;
  logic [PARTITIONS*CELLS_W-1:0] reclaim_cells_q;

  // pool accountant
  logic [FREE_W-1:0] free_space;
  logic [FREE_W-1:0] pool_size;
  logic [3*CLASSES-1:0] alpha;
  logic [15:0] refill_low;
  logic [15:0] refill_chunk;
  logic [CLASSES*THRESHOLD_W-1:0] threshold_top;
  logic [CELLS_W+2:0] repaid_sum;
  logic [CELLS_W+2:0] repaid_total;
  logic [CELLS_W-1:0] repaid_input [PARTITIONS];
  logic [ALLOWANCE_W-1:0] allowance_input [PARTITIONS];
  int allowance_total;
  logic [ALLOWANCE_W-1:0] refill_output [PARTITIONS];
  logic [ALLOWANCE_W-1:0] refill_history [2][PARTITIONS];
  int refill_pointer;
  int level_largest;

  // register port, core side
  core_state_t core_state;
  logic [1:0] request_sync;
  logic core_busy;
  logic core_done;
  logic [DATA_W-1:0] core_rdata;
  logic core_error;
  logic command_write;
  logic [REG_ADDR_W-1:0] command_addr;
  logic [DATA_W-1:0] command_wdata;
  logic command_sent;
  logic [PARTITIONS-1:0] cfg_valid;
  logic cfg_write;
  logic [CFG_ADDR_W-1:0] cfg_addr;
  logic [DATA_W-1:0] cfg_wdata;
  logic [PARTITIONS-1:0] cfg_done_q;
  logic [DATA_W-1:0] cfg_rdata_q [PARTITIONS];
  logic [PARTITIONS-1:0] cfg_error_q;
  logic held_request;
  logic held_write;
  logic [REG_ADDR_W-1:0] held_addr;
  logic [DATA_W-1:0] held_wdata;

  // partition outputs
  logic [PARTITIONS-1:0] partition_verdict_valid;
  logic [PARTITIONS*TAG_W-1:0] partition_verdict_tag;
  logic [PARTITIONS-1:0] partition_verdict_admit;
  logic [PARTITIONS-1:0] partition_verdict_borrowed;
  logic [ALLOWANCE_W-1:0] partition_allowance [PARTITIONS];
  logic [CELLS_W-1:0] partition_repaid [PARTITIONS];
  logic [PARTITIONS-1:0] partition_cfg_done;
  logic [DATA_W-1:0] partition_cfg_rdata [PARTITIONS];
  logic [PARTITIONS-1:0] partition_cfg_error;
  logic [PARTITIONS-1:0] partition_init_done;

  // ledger view for the testbench
  logic [DATA_W-1:0] table_word [PARTITIONS][QUEUES];
  logic [COUNT_W-1:0] charged [PARTITIONS][QUEUES];
  logic [COUNT_W-1:0] drawn [PARTITIONS][QUEUES];
  logic [COUNT_W-1:0] returned [PARTITIONS][QUEUES];
  logic [COUNT_W-1:0] repaid [PARTITIONS][QUEUES];
  logic hold_off [PARTITIONS][QUEUES];

  function automatic int loan(int partition, int queue_index);
    return int'(COUNT_W'(drawn[partition][queue_index] - repaid[partition][queue_index]));
  endfunction

  function automatic int occupancy(int partition, int queue_index);
    return int'(COUNT_W'(charged[partition][queue_index] - returned[partition][queue_index]));
  endfunction

  function automatic int allowance(int partition);
    return int'(partition_allowance[partition]);
  endfunction

  function automatic int free_cells();
    return int'(free_space);
  endfunction

  function automatic int pool_cells();
    return int'(pool_size);
  endfunction

  // free space + allowances + loans - pool size, zero once no grant or repayment is in flight
  function automatic longint conservation_error();
    longint total;
    total = longint'(free_space) - longint'(pool_size);
    for (int p = 0; p < PARTITIONS; p++) begin
      total += longint'(partition_allowance[p]);
      for (int q = 0; q < QUEUES; q++) begin
        total += longint'(loan(p, q));
      end
    end
    return total;
  endfunction

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      reset_stage <= 2'b00;
    end else begin
      reset_stage <= {reset_stage[0], 1'b1};
    end
  end
  assign core_reset_n = reset_stage[1];

  // partitions
  for (genvar p = 0; p < PARTITIONS; p++) begin : gen_partition
    kale_model_partition #(
      .LATE_CHANGE(LATE_CHANGE),
      .VERDICT_HOLD_IDLE(VERDICT_HOLD_IDLE)
    ) u_partition (
      .clk_core(clk_core),
      .rst_core_n(core_reset_n),
      .charge_valid(charge_valid_q[p]),
      .charge_queue(charge_queue_q[p*QUEUE_W +: QUEUE_W]),
      .charge_cells(charge_cells_q[p*CELLS_W +: CELLS_W]),
      .charge_source(charge_source_q[p*SOURCE_W +: SOURCE_W]),
      .charge_tag(charge_tag_q[p*TAG_W +: TAG_W]),
      .verdict_valid(partition_verdict_valid[p]),
      .verdict_tag(partition_verdict_tag[p*TAG_W +: TAG_W]),
      .verdict_admit(partition_verdict_admit[p]),
      .verdict_borrowed(partition_verdict_borrowed[p]),
      .pool_threshold(threshold_top),
      .pool_refill(refill_output[p]),
      .pool_allowance(partition_allowance[p]),
      .pool_repaid(partition_repaid[p]),
      .reclaim_valid(reclaim_valid_q[p]),
      .reclaim_queue(reclaim_queue_q[p*QUEUE_W +: QUEUE_W]),
      .reclaim_cells(reclaim_cells_q[p*CELLS_W +: CELLS_W]),
      .cfg_valid(cfg_valid[p]),
      .cfg_write(cfg_write),
      .cfg_addr(cfg_addr),
      .cfg_wdata(cfg_wdata),
      .cfg_done(partition_cfg_done[p]),
      .cfg_rdata(partition_cfg_rdata[p]),
      .cfg_error(partition_cfg_error[p]),
      .init_done(partition_init_done[p]),
      .table_word(table_word[p]),
      .charged(charged[p]),
      .drawn(drawn[p]),
      .returned(returned[p]),
      .repaid(repaid[p]),
      .hold_off(hold_off[p])
    );
  end

  // register side
  kale_model_register_side u_register_side (
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_error(reg_error),
    .core_busy(core_busy),
    .core_done(core_done),
    .core_ready(pool_ready),
    .core_rdata(core_rdata),
    .core_error(core_error),
    .held_request(held_request),
    .held_write(held_write),
    .held_addr(held_addr),
    .held_wdata(held_wdata)
  );

  always_ff @(posedge clk_core) begin
    int grant_partition;
    int level_most;
    int grant;
    int repayment;
    int write_adjust;
    longint free_next;

    if (!core_reset_n) begin
      charge_valid_q <= '0;
      charge_queue_q <= '0;
      charge_cells_q <= '0;
      charge_source_q <= '0;
      charge_tag_q <= '0;
      reclaim_valid_q <= '0;
      reclaim_queue_q <= '0;
      reclaim_cells_q <= '0;
      verdict_valid <= '0;
      verdict_tag <= '0;
      verdict_admit <= '0;
      verdict_borrowed <= '0;
      pool_status <= '0;
      pool_ready <= 1'b0;
      free_space <= POOL_SIZE_RESET;
      pool_size <= POOL_SIZE_RESET;
      alpha <= ALPHA_RESET;
      refill_low <= REFILL_LOW_RESET;
      refill_chunk <= REFILL_CHUNK_RESET;
      threshold_top <= '0;
      allowance_total <= 0;
      refill_pointer <= 0;
      level_largest <= 0;
      repaid_sum <= '0;
      repaid_total <= '0;
      for (int p = 0; p < PARTITIONS; p++) begin
        repaid_input[p] <= '0;
        allowance_input[p] <= '0;
        refill_output[p] <= '0;
        refill_history[0][p] <= '0;
        refill_history[1][p] <= '0;
        cfg_rdata_q[p] <= '0;
      end
      request_sync <= 2'b00;
      core_state <= WAIT_LOW;
      core_busy <= 1'b0;
      core_done <= 1'b0;
      // core_rdata and core_error keep their value, since the register side may still take them
      command_write <= 1'b0;
      command_addr <= '0;
      command_wdata <= '0;
      command_sent <= 1'b0;
      cfg_valid <= '0;
      cfg_write <= 1'b0;
      cfg_addr <= '0;
      cfg_wdata <= '0;
      cfg_done_q <= '0;
      cfg_error_q <= '0;
    end else begin
      // pin registers
      charge_valid_q <= charge_valid & {PARTITIONS{pool_ready}};
      charge_queue_q <= charge_queue;
      charge_cells_q <= charge_cells;
      charge_source_q <= charge_source;
      charge_tag_q <= charge_tag;
      reclaim_valid_q <= reclaim_valid & {PARTITIONS{pool_ready}};
      reclaim_queue_q <= reclaim_queue;
      reclaim_cells_q <= reclaim_cells;
      verdict_valid <= partition_verdict_valid;
      verdict_tag <= partition_verdict_tag;
      verdict_admit <= partition_verdict_admit;
      verdict_borrowed <= partition_verdict_borrowed;
      pool_status <= (free_space >> 4) > FREE_W'(16'hFFFF) ? 16'hFFFF : 16'(free_space >> 4);
      pool_ready <= &partition_init_done;

      // class thresholds, from the free space and the allowances that no queue holds yet
      allowance_total <= allowance_sum(allowance_input, int'(refill_low) + int'(refill_chunk));
      for (int k = 0; k < CLASSES; k++) begin
        int shifted;
        shifted = (int'(free_space) + allowance_total) >> alpha[3*k +: 3];
        threshold_top[k*THRESHOLD_W +: THRESHOLD_W] <= shifted > 65535 ? 16'hFFFF : 16'(shifted);
      end

      // repayment adder tree
      repayment = int'(repaid_total);
      repaid_total <= repaid_sum;
      repaid_sum <= repaid_sum_next(repaid_input);
      for (int p = 0; p < PARTITIONS; p++) begin
        repaid_input[p] <= partition_repaid[p];
      end

      // allowance refill, round robin from the pointer
      for (int p = 0; p < PARTITIONS; p++) begin
        allowance_input[p] <= partition_allowance[p];
        refill_history[0][p] <= refill_output[p];
        refill_history[1][p] <= refill_history[0][p];
      end
      grant_partition = -1;
      level_most = 0;
      for (int step = 0; step < PARTITIONS; step++) begin
        int p;
        int level;
        p = (refill_pointer + step) % PARTITIONS;
        level = int'(allowance_input[p]) + int'(refill_output[p]) + int'(refill_history[0][p]) + int'(refill_history[1][p]);
        if (grant_partition < 0 && level < int'(refill_low)) begin
          grant_partition = p;
        end
        if (level > level_most) begin
          level_most = level;
        end
      end
      level_largest <= level_most;
      grant = 0;
      for (int p = 0; p < PARTITIONS; p++) begin
        refill_output[p] <= '0;
      end
      if (grant_partition >= 0 && free_space >= FREE_W'(refill_chunk)) begin
        grant = int'(refill_chunk);
        refill_output[grant_partition] <= refill_chunk;
        refill_pointer <= (grant_partition + 1) % PARTITIONS;
      end

      // register port, core side
      request_sync <= {request_sync[0], held_request};
      cfg_valid <= '0;
      cfg_done_q <= partition_cfg_done;
      cfg_error_q <= partition_cfg_error;
      for (int p = 0; p < PARTITIONS; p++) begin
        cfg_rdata_q[p] <= partition_cfg_rdata[p];
      end
      write_adjust = 0;
      case (core_state)
        WAIT_LOW: begin
          if (!request_sync[1]) begin
            core_state <= IDLE;
          end
        end
        IDLE: begin
          if (request_sync[1]) begin
            command_addr <= held_addr;
            command_write <= held_write;
            command_wdata <= held_wdata;
            command_sent <= 1'b0;
            core_busy <= 1'b1;
            core_state <= SERVE;
          end
        end
        SERVE: begin
          int partition;
          partition = int'(command_addr[14:12]);
          if (!command_sent) begin
            if (!pool_ready) begin
              core_rdata <= '0;
              core_error <= 1'b1;
              core_done <= 1'b1;
              core_state <= DONE;
            end else if (!command_addr[15]) begin
              logic error;
              logic [DATA_W-1:0] data;
              error = 1'b0;
              data = '0;
              top_register(command_addr, command_write, command_wdata, error, data, write_adjust);
              core_rdata <= (error || command_write) ? '0 : data;
              core_error <= error;
              core_done <= 1'b1;
              core_state <= DONE;
            end else begin
              cfg_valid[partition] <= 1'b1;
              cfg_write <= command_write;
              cfg_addr <= command_addr[CFG_ADDR_W-1:0];
              cfg_wdata <= command_wdata;
              command_sent <= 1'b1;
            end
          end else if (cfg_done_q[partition]) begin
            core_rdata <= (cfg_error_q[partition] || command_write) ? '0 : cfg_rdata_q[partition];
            core_error <= cfg_error_q[partition];
            core_done <= 1'b1;
            core_state <= DONE;
          end
        end
        default: begin
          if (!request_sync[1]) begin
            core_busy <= 1'b0;
            core_done <= 1'b0;
            core_state <= IDLE;
          end
        end
      endcase

      // free space
      free_next = longint'(free_space) - longint'(grant) + longint'(repayment) + longint'(write_adjust);
      if (free_next < 0) begin
        free_next = 0;
      end
      if (free_next > FREE_MAX) begin
        free_next = FREE_MAX;
      end
      free_space <= FREE_W'(free_next);
    end
  end

  // each allowance counted up to one refill level
  function automatic int allowance_sum(logic [ALLOWANCE_W-1:0] allowance_now [PARTITIONS], int refill_level);
    int sum;
    sum = 0;
    for (int p = 0; p < PARTITIONS; p++) begin
      sum += int'(allowance_now[p]) > refill_level ? refill_level : int'(allowance_now[p]);
    end
    return sum;
  endfunction

  function automatic logic [CELLS_W+2:0] repaid_sum_next(logic [CELLS_W-1:0] repaid_now [PARTITIONS]);
    int sum;
    sum = 0;
    for (int p = 0; p < PARTITIONS; p++) begin
      sum += int'(repaid_now[p]);
    end
    return (CELLS_W+3)'(sum);
  endfunction

  // the larger of the refill level and the largest partition level of the previous edge's refill,
  // which bounds every allowance while the low mark and the chunk are not raised
  function automatic int pool_level_held();
    int refill_level;
    refill_level = int'(refill_low) + int'(refill_chunk);
    return level_largest > refill_level ? level_largest : refill_level;
  endfunction

  // top registers: reads return the value after the accepting edge, writes take effect here
  task automatic top_register(
    input logic [REG_ADDR_W-1:0] addr,
    input logic write,
    input logic [DATA_W-1:0] wdata,
    output logic error,
    output logic [DATA_W-1:0] data,
    output int write_adjust
  );
    error = 1'b0;
    data = '0;
    write_adjust = 0;
    case (addr)
      16'h0000: begin
        data = ID_VALUE;
        error = write;
      end
      16'h0001: begin
        data = DATA_W'(pool_size);
        if (write) begin
          if (wdata >= 32'(1 << FREE_W) || int'(free_space) + int'(wdata) < int'(pool_size) + int'(refill_chunk)
              || int'(wdata) < 8 * pool_level_held()) begin
            error = 1'b1;
          end else begin
            pool_size <= wdata[FREE_W-1:0];
            write_adjust = int'(wdata) - int'(pool_size);
          end
        end
      end
      16'h0002: begin
        data = DATA_W'(free_space);
        error = write;
      end
      16'h0003: begin
        data = DATA_W'(alpha);
        if (write) begin
          alpha <= wdata[3*CLASSES-1:0];
        end
      end
      16'h0004: begin
        data = DATA_W'(refill_low);
        if (write) begin
          if (int'(wdata[15:0]) < int'(REFILL_LOW_MIN) || int'(wdata[15:0]) + 4 * int'(refill_chunk) > 65535
              || 8 * (int'(wdata[15:0]) + int'(refill_chunk)) > int'(pool_size)) begin
            error = 1'b1;
          end else begin
            refill_low <= wdata[15:0];
          end
        end
      end
      16'h0005: begin
        data = DATA_W'(refill_chunk);
        if (write) begin
          if (wdata[15:0] == 16'd0 || int'(refill_low) + 4 * int'(wdata[15:0]) > 65535
              || 8 * (int'(refill_low) + int'(wdata[15:0])) > int'(pool_size)) begin
            error = 1'b1;
          end else begin
            refill_chunk <= wdata[15:0];
          end
        end
      end
      16'h0006: begin
        data = DATA_W'(pool_ready);
        error = write;
      end
      default: begin
        int index;
        index = int'(addr[3:0]);
        if (addr[15:4] == 12'h001 && index < PARTITIONS) begin
          data = DATA_W'(allowance_input[index]);
          error = write;
        end else if (addr[15:4] == 12'h002 && index < CLASSES) begin
          data = DATA_W'(threshold_top[index*THRESHOLD_W +: THRESHOLD_W]);
          error = write;
        end else begin
          error = 1'b1;
        end
      end
    endcase
  endtask

endmodule

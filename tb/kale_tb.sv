`timescale 1ns / 1ps

module kale_tb;

  import kale_pkg::*;

  localparam int P = PARTITIONS;
  localparam int FLIGHT_DEPTH = 64;
  localparam int PACKET_DEPTH = 16384;
  localparam int HISTORY = 8;
  localparam longint COUNT_MODULO = 64'd1 << COUNT_W;

  // charge kinds
  localparam int CHARGE_MIX = 0;
  localparam int CHARGE_SINGLE = 1;
  localparam int CHARGE_SWEEP = 2;

  // source kinds
  localparam int SOURCE_RANDOM = 0;
  localparam int SOURCE_FIXED = 1;
  localparam int SOURCE_SPREAD = 2;

  // reclaim kinds
  localparam int RECLAIM_FIFO = 0;
  localparam int RECLAIM_ECHO = 1;
  localparam int RECLAIM_OVER = 2;
  localparam int RECLAIM_CLAMP = 3;

  // top register addresses
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_POOL_SIZE = 16'h0001;
  localparam logic [15:0] ADDRESS_POOL_FREE = 16'h0002;
  localparam logic [15:0] ADDRESS_ALPHA = 16'h0003;
  localparam logic [15:0] ADDRESS_REFILL_LOW = 16'h0004;
  localparam logic [15:0] ADDRESS_REFILL_CHUNK = 16'h0005;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0006;
  localparam logic [15:0] ADDRESS_ALLOWANCE = 16'h0010;
  localparam logic [15:0] ADDRESS_THRESHOLD = 16'h0020;

  // partition local addresses
  localparam logic [11:0] LOCAL_TABLE = 12'h000;
  localparam logic [11:0] LOCAL_CHARGED_C = 12'h100;
  localparam logic [11:0] LOCAL_DRAWN_C = 12'h200;
  localparam logic [11:0] LOCAL_RETURNED_C = 12'h300;
  localparam logic [11:0] LOCAL_REPAID_C = 12'h400;
  localparam logic [11:0] LOCAL_CHARGED_R = 12'h500;
  localparam logic [11:0] LOCAL_DRAWN_R = 12'h600;
  localparam logic [11:0] LOCAL_RETURNED_R = 12'h700;
  localparam logic [11:0] LOCAL_REPAID_R = 12'h800;
  localparam logic [11:0] LOCAL_RATE = 12'hC00;
  localparam logic [11:0] LOCAL_FANIN = 12'hD00;
  localparam logic [11:0] LOCAL_EPOCH_LENGTH = 12'hF00;
  localparam logic [11:0] LOCAL_RATE_SHIFT = 12'hF01;
  localparam logic [11:0] LOCAL_FANIN_THRESHOLD = 12'hF02;
  localparam logic [11:0] LOCAL_RATE_THRESHOLD = 12'hF03;
  localparam logic [11:0] LOCAL_BOOST = 12'hF04;
  localparam logic [11:0] LOCAL_ALLOWANCE = 12'hF05;
  localparam logic [11:0] LOCAL_UNDERFLOW = 12'hF06;

  // clocks and resets
  real period_ns = 1.25;
  real reg_period_ns = 10.0;
  real reg_phase_ns = 3.3;
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_reg_n = 1'b1;

  // inputs of both design and model
  logic [P-1:0] charge_valid = '0;
  logic [8*P-1:0] charge_queue = '0;
  logic [8*P-1:0] charge_cells = '0;
  logic [5*P-1:0] charge_source = '0;
  logic [8*P-1:0] charge_tag = '0;
  logic [P-1:0] reclaim_valid = '0;
  logic [8*P-1:0] reclaim_queue = '0;
  logic [8*P-1:0] reclaim_cells = '0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS_TOP-1:0] scan_in = '0;

  // design outputs
  logic [P-1:0] dut_verdict_valid;
  logic [8*P-1:0] dut_verdict_tag;
  logic [P-1:0] dut_verdict_admit;
  logic [P-1:0] dut_verdict_borrowed;
  logic [15:0] dut_pool_status;
  logic dut_pool_ready;
  logic dut_reg_ack;
  logic [31:0] dut_reg_rdata;
  logic dut_reg_error;
  logic [SCAN_CHAINS_TOP-1:0] dut_scan_out;

  // model outputs
  logic [P-1:0] model_verdict_valid;
  logic [8*P-1:0] model_verdict_tag;
  logic [P-1:0] model_verdict_admit;
  logic [P-1:0] model_verdict_borrowed;
  logic [15:0] model_pool_status;
  logic model_pool_ready;
  logic model_reg_ack;
  logic [31:0] model_reg_rdata;
  logic model_reg_error;

  // pins of both design and model
  // The bench drives at the rising edge and the pins follow at the falling edge, so that no flop
  // samples an input in the time step in which it changes. At one shared edge the value taken
  // depended on the simulator's order of events, which differed between the RTL and a netlist.
  // The resets stay direct, since they are asynchronous and a sampled copy could lose a short
  // pulse.
  logic [P-1:0] charge_valid_pin = '0;
  logic [8*P-1:0] charge_queue_pin = '0;
  logic [8*P-1:0] charge_cells_pin = '0;
  logic [5*P-1:0] charge_source_pin = '0;
  logic [8*P-1:0] charge_tag_pin = '0;
  logic [P-1:0] reclaim_valid_pin = '0;
  logic [8*P-1:0] reclaim_queue_pin = '0;
  logic [8*P-1:0] reclaim_cells_pin = '0;
  logic reg_req_pin = 1'b0;
  logic reg_write_pin = 1'b0;
  logic [15:0] reg_addr_pin = '0;
  logic [31:0] reg_wdata_pin = '0;

  always @(negedge clk_core) begin
    charge_valid_pin <= charge_valid;
    charge_queue_pin <= charge_queue;
    charge_cells_pin <= charge_cells;
    charge_source_pin <= charge_source;
    charge_tag_pin <= charge_tag;
    reclaim_valid_pin <= reclaim_valid;
    reclaim_queue_pin <= reclaim_queue;
    reclaim_cells_pin <= reclaim_cells;
  end

  always @(negedge clk_reg) begin
    reg_req_pin <= reg_req;
    reg_write_pin <= reg_write;
    reg_addr_pin <= reg_addr;
    reg_wdata_pin <= reg_wdata;
  end

  kale_top dut (
    .clk_core(clk_core),
    .clk_reg(clk_reg),
    .rst_core_n(rst_core_n),
    .rst_reg_n(rst_reg_n),
    .charge_valid(charge_valid_pin),
    .charge_queue(charge_queue_pin),
    .charge_cells(charge_cells_pin),
    .charge_source(charge_source_pin),
    .charge_tag(charge_tag_pin),
    .verdict_valid(dut_verdict_valid),
    .verdict_tag(dut_verdict_tag),
    .verdict_admit(dut_verdict_admit),
    .verdict_borrowed(dut_verdict_borrowed),
    .reclaim_valid(reclaim_valid_pin),
    .reclaim_queue(reclaim_queue_pin),
    .reclaim_cells(reclaim_cells_pin),
    .pool_status(dut_pool_status),
    .pool_ready(dut_pool_ready),
    .reg_req(reg_req_pin),
    .reg_write(reg_write_pin),
    .reg_addr(reg_addr_pin),
    .reg_wdata(reg_wdata_pin),
    .reg_ack(dut_reg_ack),
    .reg_rdata(dut_reg_rdata),
    .reg_error(dut_reg_error),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(dut_scan_out)
  );

  kale_model model (
    .clk_core(clk_core),
    .clk_reg(clk_reg),
    .rst_core_n(rst_core_n),
    .rst_reg_n(rst_reg_n),
    .charge_valid(charge_valid_pin),
    .charge_queue(charge_queue_pin),
    .charge_cells(charge_cells_pin),
    .charge_source(charge_source_pin),
    .charge_tag(charge_tag_pin),
    .verdict_valid(model_verdict_valid),
    .verdict_tag(model_verdict_tag),
    .verdict_admit(model_verdict_admit),
    .verdict_borrowed(model_verdict_borrowed),
    .reclaim_valid(reclaim_valid_pin),
    .reclaim_queue(reclaim_queue_pin),
    .reclaim_cells(reclaim_cells_pin),
    .pool_status(model_pool_status),
    .pool_ready(model_pool_ready),
    .reg_req(reg_req_pin),
    .reg_write(reg_write_pin),
    .reg_addr(reg_addr_pin),
    .reg_wdata(reg_wdata_pin),
    .reg_ack(model_reg_ack),
    .reg_rdata(model_reg_rdata),
    .reg_error(model_reg_error)
  );

  // model state used by the end-of-run checks
  function automatic longint model_pool_size();
    return longint'(model.pool_size);
  endfunction

  function automatic longint model_free();
    return longint'(model.free_space);
  endfunction

  function automatic longint model_allowance(input int p);
    return longint'(model.partition_allowance[p]);
  endfunction

  function automatic longint model_charged(input int p, input int q);
    return longint'(model.charged[p][q]);
  endfunction

  function automatic longint model_drawn(input int p, input int q);
    return longint'(model.drawn[p][q]);
  endfunction

  function automatic longint model_returned(input int p, input int q);
    return longint'(model.returned[p][q]);
  endfunction

  function automatic longint model_repaid(input int p, input int q);
    return longint'(model.repaid[p][q]);
  endfunction

  function automatic longint model_loan(input int p, input int q);
    return (model_drawn(p, q) - model_repaid(p, q) + COUNT_MODULO) % COUNT_MODULO;
  endfunction

  function automatic longint model_occupancy(input int p, input int q);
    return (model_charged(p, q) - model_returned(p, q) + COUNT_MODULO) % COUNT_MODULO;
  endfunction

  // run control
  string test_name = "workload";
  int seed = 1;
  longint cycle = 0;
  longint watchdog_cycles = 200000;
  bit compare_core = 1'b0;
  bit compare_reg = 1'b0;
  bit failed = 1'b0;
  int errors_seen = 0;

  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("ERROR: %s (test %s, core cycle %0d, time %0t)", message, test_name, cycle, $time);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // random generators
  logic [63:0] traffic_state = 64'h9E37_79B9_7F4A_7C15;
  logic [63:0] sequence_state = 64'hD1B5_4A32_D192_ED03;

  function automatic logic [31:0] traffic_random();
    traffic_state = traffic_state ^ (traffic_state << 13);
    traffic_state = traffic_state ^ (traffic_state >> 7);
    traffic_state = traffic_state ^ (traffic_state << 17);
    return traffic_state[31:0] ^ traffic_state[63:32];
  endfunction

  function automatic int traffic_range(input int low, input int high);
    return low + int'(traffic_random() % (high - low + 1));
  endfunction

  function automatic logic [31:0] sequence_random();
    sequence_state = sequence_state ^ (sequence_state << 13);
    sequence_state = sequence_state ^ (sequence_state >> 7);
    sequence_state = sequence_state ^ (sequence_state << 17);
    return sequence_state[31:0] ^ sequence_state[63:32];
  endfunction

  function automatic int sequence_range(input int low, input int high);
    return low + int'(sequence_random() % (high - low + 1));
  endfunction

  // traffic settings per partition, changed by the sequences
  bit traffic_on = 1'b0;
  int charge_percent [P];
  int reclaim_percent [P];
  int charge_kind [P];
  int single_queue [P];
  int cells_low [P];
  int cells_high [P];
  int large_percent [P];
  int unloaded_percent [P];
  int source_kind [P];
  int source_fixed [P];
  int source_spread [P];
  int source_low [P];
  int reclaim_kind [P];
  int echo_lag [P];
  int reclaim_small [P];
  int reclaim_target [P];
  int idle_cycles [P];
  bit sustained = 1'b0;

  // queues visited in turn by sweep charges
  int sweep_queue [P][QUEUES];
  int sweep_count [P];
  int sweep_next [P];

  // table shadow and loaded queues
  logic [31:0] table_shadow [P][QUEUES];
  bit ever_loaded [P][QUEUES];
  int loaded_queue [P][QUEUES];
  int loaded_count [P];

  // charges waiting for their verdict
  int flight_tag [P][FLIGHT_DEPTH];
  int flight_queue [P][FLIGHT_DEPTH];
  int flight_cells [P][FLIGHT_DEPTH];
  longint flight_cycle [P][FLIGHT_DEPTH];
  bit flight_echo [P][FLIGHT_DEPTH];
  bit flight_sustained [P][FLIGHT_DEPTH];
  int flight_head [P];
  int flight_count [P];
  int next_tag [P];

  // admitted packets waiting for their reclaim
  int packet_queue [P][PACKET_DEPTH];
  int packet_cells [P][PACKET_DEPTH];
  int packet_head [P];
  int packet_count [P];
  longint backlog_cells [P];

  // recent charges for echo reclaims
  bit history_valid [P][HISTORY];
  int history_queue [P][HISTORY];
  int history_cells [P][HISTORY];

  // ledger expectations kept by the bench
  longint charged_sum [P][QUEUES];
  longint returned_sum [P][QUEUES];
  bit returned_exact [P][QUEUES];

  // figures
  longint verdict_count [P];
  longint admit_count [P];
  longint borrow_count [P];
  longint refuse_count [P];
  longint reclaim_count [P];
  longint charge_count [P];
  longint sustained_verdicts [P];
  longint sustained_first [P];
  longint sustained_last [P];
  longint sustained_reclaims [P];
  longint sustained_cycles = 0;
  longint sustained_start_cycle = 0;
  longint sustained_end_cycle = 0;
  realtime sustained_start_time = 0;
  realtime sustained_end_time = 0;
  int latency_max = 0;
  int latency_last [P];
  bit core_reset_window = 1'b0;
  longint release_cycle = 0;
  bit track_pool = 1'b0;
  longint free_least = 0;
  int low_most = 0;
  int low_mark = 0;

  task automatic clear_scoreboard();
    for (int p = 0; p < P; p++) begin
      flight_head[p] = 0;
      flight_count[p] = 0;
      packet_head[p] = 0;
      packet_count[p] = 0;
      backlog_cells[p] = 0;
      for (int h = 0; h < HISTORY; h++) begin
        history_valid[p][h] = 1'b0;
      end
      for (int q = 0; q < QUEUES; q++) begin
        charged_sum[p][q] = 0;
        returned_sum[p][q] = 0;
        returned_exact[p][q] = 1'b1;
        table_shadow[p][q] = '0;
        ever_loaded[p][q] = 1'b0;
      end
      loaded_count[p] = 0;
      sweep_count[p] = 0;
      sweep_next[p] = 0;
    end
  endtask

  task automatic default_traffic();
    for (int p = 0; p < P; p++) begin
      charge_percent[p] = 0;
      reclaim_percent[p] = 0;
      charge_kind[p] = CHARGE_MIX;
      single_queue[p] = 0;
      cells_low[p] = 1;
      cells_high[p] = 8;
      large_percent[p] = 10;
      unloaded_percent[p] = 10;
      source_kind[p] = SOURCE_RANDOM;
      source_fixed[p] = 0;
      source_spread[p] = 32;
      source_low[p] = 0;
      reclaim_kind[p] = RECLAIM_FIFO;
      echo_lag[p] = 1;
      reclaim_small[p] = 1;
      reclaim_target[p] = 256;
      idle_cycles[p] = 0;
      next_tag[p] = 0;
      latency_last[p] = 0;
    end
  endtask

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.25;
    end
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    reg_phase_ns = 3.3 + 0.05 * (seed % 7);
    #(reg_phase_ns);
    forever begin
      #(reg_period_ns / 2.0);
      clk_reg = ~clk_reg;
    end
  end

  // output comparison, core domain
  always @(posedge clk_core) begin
    if (compare_core) begin
      if (dut_verdict_valid !== model_verdict_valid) begin
        fail($sformatf("verdict_valid: design %b, model %b", dut_verdict_valid, model_verdict_valid));
      end
      if (dut_verdict_tag !== model_verdict_tag) begin
        fail($sformatf("verdict_tag: design %h, model %h (valid %b)", dut_verdict_tag, model_verdict_tag, model_verdict_valid));
      end
      if (dut_verdict_admit !== model_verdict_admit) begin
        fail($sformatf("verdict_admit: design %b, model %b (valid %b)", dut_verdict_admit, model_verdict_admit, model_verdict_valid));
      end
      if (dut_verdict_borrowed !== model_verdict_borrowed) begin
        fail($sformatf("verdict_borrowed: design %b, model %b (valid %b)", dut_verdict_borrowed, model_verdict_borrowed, model_verdict_valid));
      end
      if (dut_pool_status !== model_pool_status) begin
        fail($sformatf("pool_status: design %0d, model %0d", dut_pool_status, model_pool_status));
      end
      if (dut_pool_ready !== model_pool_ready) begin
        fail($sformatf("pool_ready: design %b, model %b", dut_pool_ready, model_pool_ready));
      end
    end
  end

  // output comparison, register domain
  always @(posedge clk_reg) begin
    if (compare_reg) begin
      if (dut_reg_ack !== model_reg_ack) begin
        fail($sformatf("reg_ack: design %b, model %b (address %h)", dut_reg_ack, model_reg_ack, reg_addr));
      end
      if (dut_reg_rdata !== model_reg_rdata) begin
        fail($sformatf("reg_rdata: design %h, model %h (address %h)", dut_reg_rdata, model_reg_rdata, reg_addr));
      end
      if (dut_reg_error !== model_reg_error) begin
        fail($sformatf("reg_error: design %b, model %b (address %h)", dut_reg_error, model_reg_error, reg_addr));
      end
    end
  end

  // writes that restart partition 1's epoch at the edge before an epoch end, seen in the model
  int cancelled_ends = 0;

  always @(negedge clk_core) begin
    if (model.gen_partition[1].u_partition.access_input.valid
        && model.gen_partition[1].u_partition.access_input.write
        && model.gen_partition[1].u_partition.access_input.addr == LOCAL_EPOCH_LENGTH
        && model.gen_partition[1].u_partition.epoch_length != 16'd0
        && model.gen_partition[1].u_partition.epoch_counter == model.gen_partition[1].u_partition.epoch_length - 16'd2) begin
      cancelled_ends = cancelled_ends + 1;
    end
  end

  // verdict monitor and traffic generator
  always @(posedge clk_core) begin
    cycle = cycle + 1;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run longer than %0d core cycles", watchdog_cycles));
    end
    if (sustained) begin
      sustained_cycles = sustained_cycles + 1;
    end
    if (track_pool) begin
      track_pool_state();
    end
    // outputs are judged only once the reset has acted
    if (compare_core) begin
      for (int p = 0; p < P; p++) begin
        monitor_verdict(p);
      end
    end
    for (int p = 0; p < P; p++) begin
      drive_partition(p);
    end
  end

  // least free space and most partitions below the low mark at once
  task automatic track_pool_state();
    int low;
    low = 0;
    if (model_free() < free_least) begin
      free_least = model_free();
    end
    for (int p = 0; p < P; p++) begin
      if (model_allowance(p) < low_mark) begin
        low = low + 1;
      end
    end
    if (low > low_most) begin
      low_most = low;
    end
  endtask

  task automatic monitor_verdict(input int p);
    int slot;
    int latency;
    int queue;
    int cells;
    if (dut_verdict_valid[p] !== 1'b1) begin
      return;
    end
    if (flight_count[p] == 0) begin
      if (!core_reset_window) begin
        fail($sformatf("partition %0d: verdict with tag %0d but no charge outstanding", p, dut_verdict_tag[8*p +: 8]));
      end
      return;
    end
    slot = flight_head[p];
    flight_head[p] = (flight_head[p] + 1) % FLIGHT_DEPTH;
    flight_count[p] = flight_count[p] - 1;
    if (dut_verdict_tag[8*p +: 8] != flight_tag[p][slot][7:0]) begin
      fail($sformatf("partition %0d: verdict tag %0d, expected %0d (verdicts out of order or lost)", p, dut_verdict_tag[8*p +: 8], flight_tag[p][slot]));
    end
    latency = int'(cycle - flight_cycle[p][slot] - 1);
    latency_last[p] = latency;
    if (latency > latency_max) begin
      latency_max = latency;
    end
    if (latency < 6 || latency > 7) begin
      fail($sformatf("partition %0d: verdict latency %0d cycles, the specification allows 6, or 7 while an access holds the skid", p, latency));
    end
    queue = flight_queue[p][slot];
    cells = flight_cells[p][slot];
    verdict_count[p] = verdict_count[p] + 1;
    if (flight_sustained[p][slot]) begin
      if (sustained_verdicts[p] == 0) begin
        sustained_first[p] = cycle;
      end
      sustained_verdicts[p] = sustained_verdicts[p] + 1;
      sustained_last[p] = cycle;
    end
    if (dut_verdict_borrowed[p] === 1'b1 && dut_verdict_admit[p] !== 1'b1) begin
      fail($sformatf("partition %0d: borrowed set on a refused charge", p));
    end
    if (dut_verdict_admit[p] === 1'b1) begin
      if (!ever_loaded[p][queue] && cells > 0) begin
        fail($sformatf("partition %0d: charge of %0d cells admitted to queue %0d, whose table entry is zero", p, cells, queue));
      end
      admit_count[p] = admit_count[p] + 1;
      if (dut_verdict_borrowed[p] === 1'b1) begin
        borrow_count[p] = borrow_count[p] + 1;
      end
      charged_sum[p][queue] = charged_sum[p][queue] + cells;
      if (!flight_echo[p][slot] && cells > 0) begin
        push_packet(p, queue, cells);
      end
    end
    else begin
      refuse_count[p] = refuse_count[p] + 1;
    end
  endtask

  task automatic push_packet(input int p, input int queue, input int cells);
    int slot;
    if (packet_count[p] == PACKET_DEPTH) begin
      fail($sformatf("partition %0d: bench packet list full", p));
      return;
    end
    slot = (packet_head[p] + packet_count[p]) % PACKET_DEPTH;
    packet_queue[p][slot] = queue;
    packet_cells[p][slot] = cells;
    packet_count[p] = packet_count[p] + 1;
    backlog_cells[p] = backlog_cells[p] + cells;
  endtask

  function automatic int pick_queue(input int p);
    int roll;
    int queue;
    if (charge_kind[p] == CHARGE_SWEEP && sweep_count[p] > 0) begin
      queue = sweep_queue[p][sweep_next[p]];
      sweep_next[p] = (sweep_next[p] + 1) % sweep_count[p];
      return queue;
    end
    if (charge_kind[p] == CHARGE_SINGLE || loaded_count[p] == 0) begin
      return single_queue[p];
    end
    roll = traffic_range(0, 99);
    if (roll < unloaded_percent[p]) begin
      return traffic_range(0, QUEUES - 1);
    end
    // half of the traffic goes to the first four loaded queues
    if (traffic_range(0, 1) == 0) begin
      return loaded_queue[p][traffic_range(0, (loaded_count[p] < 4 ? loaded_count[p] : 4) - 1)];
    end
    return loaded_queue[p][traffic_range(0, loaded_count[p] - 1)];
  endfunction

  function automatic int pick_cells(input int p);
    if (traffic_range(0, 99) < large_percent[p]) begin
      if (traffic_range(0, 4) == 0) begin
        return traffic_range(33, 255);
      end
      return traffic_range(9, 32);
    end
    return traffic_range(cells_low[p], cells_high[p]);
  endfunction

  function automatic int pick_source(input int p);
    case (source_kind[p])
      SOURCE_FIXED: return source_fixed[p];
      SOURCE_SPREAD: return source_low[p] + traffic_range(0, source_spread[p] - 1);
      default: return traffic_range(0, 31);
    endcase
  endfunction

  task automatic drive_partition(input int p);
    bit charge_now;
    bit reclaim_now;
    int queue;
    int cells;
    int slot;
    int amount;
    int lag_slot;
    charge_now = 1'b0;
    reclaim_now = 1'b0;
    queue = 0;
    cells = 0;

    // shift the echo history
    for (int h = HISTORY - 1; h > 0; h--) begin
      history_valid[p][h] = history_valid[p][h - 1];
      history_queue[p][h] = history_queue[p][h - 1];
      history_cells[p][h] = history_cells[p][h - 1];
    end
    history_valid[p][0] = 1'b0;

    if (idle_cycles[p] > 0) begin
      idle_cycles[p] = idle_cycles[p] - 1;
    end
    else if (traffic_on) begin
      charge_now = charge_percent[p] >= 100 || (charge_percent[p] > 0 && traffic_range(0, 99) < charge_percent[p]);
      reclaim_now = reclaim_percent[p] >= 100 || (reclaim_percent[p] > 0 && traffic_range(0, 99) < reclaim_percent[p]);
    end

    // charge
    // Charges driven while a core reset is under way are dropped without a verdict, so they are not recorded.
    if (charge_now && core_reset_window) begin
      charge_valid[p] <= 1'b1;
      charge_queue[8*p +: 8] <= 8'(pick_queue(p));
      charge_cells[8*p +: 8] <= 8'(pick_cells(p));
      charge_source[5*p +: 5] <= 5'(pick_source(p));
      charge_tag[8*p +: 8] <= 8'(traffic_random());
      charge_now = 1'b0;
    end
    else if (charge_now) begin
      if (flight_count[p] == FLIGHT_DEPTH) begin
        fail($sformatf("partition %0d: more than %0d charges without verdict", p, FLIGHT_DEPTH));
      end
      queue = pick_queue(p);
      cells = pick_cells(p);
      slot = (flight_head[p] + flight_count[p]) % FLIGHT_DEPTH;
      flight_tag[p][slot] = next_tag[p];
      flight_queue[p][slot] = queue;
      flight_cells[p][slot] = cells;
      flight_cycle[p][slot] = cycle;
      flight_echo[p][slot] = reclaim_kind[p] == RECLAIM_ECHO || reclaim_kind[p] == RECLAIM_CLAMP;
      flight_sustained[p][slot] = sustained;
      flight_count[p] = flight_count[p] + 1;
      history_valid[p][0] = reclaim_kind[p] == RECLAIM_ECHO;
      history_queue[p][0] = queue;
      history_cells[p][0] = cells;
      charge_valid[p] <= 1'b1;
      charge_queue[8*p +: 8] <= 8'(queue);
      charge_cells[8*p +: 8] <= 8'(cells);
      charge_source[5*p +: 5] <= 5'(pick_source(p));
      charge_tag[8*p +: 8] <= 8'(next_tag[p]);
      next_tag[p] = (next_tag[p] + 1) % 256;
      charge_count[p] = charge_count[p] + 1;
    end
    else begin
      charge_valid[p] <= 1'b0;
    end

    // reclaim
    amount = -1;
    if (reclaim_now) begin
      case (reclaim_kind[p])
        RECLAIM_ECHO: begin
          lag_slot = echo_lag[p] < HISTORY ? echo_lag[p] : HISTORY - 1;
          if (history_valid[p][lag_slot]) begin
            queue = history_queue[p][lag_slot];
            amount = history_cells[p][lag_slot];
            returned_exact[p][queue] = 1'b0;
          end
        end
        RECLAIM_OVER: begin
          queue = loaded_count[p] > 0 ? loaded_queue[p][traffic_range(0, loaded_count[p] - 1)] : traffic_range(0, QUEUES - 1);
          amount = traffic_range(128, 255);
          returned_exact[p][queue] = 1'b0;
        end
        RECLAIM_CLAMP: begin
          queue = single_queue[p];
          amount = 255;
          returned_exact[p][queue] = 1'b0;
        end
        default: begin
          if (packet_count[p] > 0) begin
            slot = packet_head[p];
            queue = packet_queue[p][slot];
            amount = backlog_cells[p] > reclaim_target[p] ? packet_cells[p][slot] : reclaim_small[p];
            if (amount > packet_cells[p][slot]) begin
              amount = packet_cells[p][slot];
            end
            packet_cells[p][slot] = packet_cells[p][slot] - amount;
            backlog_cells[p] = backlog_cells[p] - amount;
            if (packet_cells[p][slot] == 0) begin
              packet_head[p] = (packet_head[p] + 1) % PACKET_DEPTH;
              packet_count[p] = packet_count[p] - 1;
            end
            returned_sum[p][queue] = returned_sum[p][queue] + amount;
          end
        end
      endcase
    end
    if (amount >= 0) begin
      reclaim_valid[p] <= 1'b1;
      reclaim_queue[8*p +: 8] <= 8'(queue);
      reclaim_cells[8*p +: 8] <= 8'(amount);
      reclaim_count[p] = reclaim_count[p] + 1;
      if (sustained) begin
        sustained_reclaims[p] = sustained_reclaims[p] + 1;
      end
    end
    else begin
      reclaim_valid[p] <= 1'b0;
    end
  endtask

  // waits
  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_reg(input int cycles);
    repeat (cycles) @(posedge clk_reg);
  endtask

  // register port host
  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error);
    int waited;
    @(posedge clk_reg);
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited = waited + 1;
      if (waited > 1000) begin
        fail($sformatf("no acknowledge within 1000 register cycles (address %h)", address));
      end
    end while (dut_reg_ack !== 1'b1);
    read_data = dut_reg_rdata;
    error = dut_reg_error;
    reg_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited = waited + 1;
      if (waited > 1000) begin
        fail($sformatf("acknowledge stays high (address %h)", address));
      end
    end while (dut_reg_ack !== 1'b0);
    if (error && read_data != 0) begin
      fail($sformatf("read data %h returned with an error (address %h)", read_data, address));
    end
    if (write && read_data != 0) begin
      fail($sformatf("read data %h returned for a write (address %h)", read_data, address));
    end
  endtask

  task automatic wait_ack(input logic level);
    int waited;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited = waited + 1;
      if (waited > 1000) begin
        fail($sformatf("reg_ack does not reach %b", level));
      end
    end while (dut_reg_ack !== level);
  endtask

  task automatic reg_write_ok(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit error;
    reg_access(1'b1, address, data, read_data, error);
    if (error) begin
      fail($sformatf("write of %h to %h answered with an error", data, address));
    end
  endtask

  task automatic reg_write_refused(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit error;
    reg_access(1'b1, address, data, read_data, error);
    if (!error) begin
      fail($sformatf("write of %h to %h accepted, the specification refuses it", data, address));
    end
  endtask

  task automatic reg_read_ok(input logic [15:0] address, output logic [31:0] read_data);
    bit error;
    reg_access(1'b0, address, 32'h0, read_data, error);
    if (error) begin
      fail($sformatf("read of %h answered with an error", address));
    end
  endtask

  task automatic reg_read_expect(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] read_data;
    reg_read_ok(address, read_data);
    if (read_data !== expected) begin
      fail($sformatf("read of %h gave %h, expected %h", address, read_data, expected));
    end
  endtask

  function automatic logic [15:0] partition_address(input int p, input logic [11:0] local_address);
    return {1'b1, 3'(p), local_address};
  endfunction

  task automatic part_write(input int p, input logic [11:0] local_address, input logic [31:0] data);
    reg_write_ok(partition_address(p, local_address), data);
  endtask

  task automatic part_read(input int p, input logic [11:0] local_address, output logic [31:0] read_data);
    reg_read_ok(partition_address(p, local_address), read_data);
  endtask

  function automatic logic [31:0] table_word(input int reserve, input int cap, input int class_id, input int estimator);
    return {1'b0, 4'(estimator), 3'(class_id), 12'(cap), 12'(reserve)};
  endfunction

  task automatic load_table(input int p, input int q, input int reserve, input int cap, input int class_id, input int estimator);
    logic [31:0] word;
    word = table_word(reserve, cap, class_id, estimator);
    part_write(p, LOCAL_TABLE + 12'(q), word);
    table_shadow[p][q] = word;
    if (!ever_loaded[p][q]) begin
      loaded_queue[p][loaded_count[p]] = q;
      loaded_count[p] = loaded_count[p] + 1;
    end
    ever_loaded[p][q] = 1'b1;
  endtask

  // table write that may time out
  task automatic try_load_table(input int p, input int q, input int reserve, input int cap, input int class_id, input int estimator);
    logic [31:0] word;
    logic [31:0] read_data;
    bit error;
    word = table_word(reserve, cap, class_id, estimator);
    reg_access(1'b1, partition_address(p, LOCAL_TABLE + 12'(q)), word, read_data, error);
    if (!error) begin
      table_shadow[p][q] = word;
      if (!ever_loaded[p][q]) begin
        loaded_queue[p][loaded_count[p]] = q;
        loaded_count[p] = loaded_count[p] + 1;
      end
      ever_loaded[p][q] = 1'b1;
    end
  endtask

  // queue mix over ports and classes
  task automatic load_mix(input int per_partition);
    int q;
    for (int p = 0; p < P; p++) begin
      for (int i = 0; i < per_partition; i++) begin
        q = (i % 4) * 64 + ((i / 4) * 13 + p * 3) % 64;
        load_table(p, q, sequence_range(0, 3) == 0 ? 0 : sequence_range(16, 1024), sequence_range(64, 2048),
                   sequence_range(0, CLASSES - 1), sequence_range(0, 11));
      end
    end
  endtask

  // resets
  task automatic reset_both();
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    #(2.1);
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    wait_reg(3);
    compare_core = 1'b1;
    compare_reg = 1'b1;
    #(1.7);
    rst_core_n = 1'b1;
    release_cycle = cycle;
    wait_reg(1);
    #(2.3);
    rst_reg_n = 1'b1;
    wait_pool_ready();
  endtask

  task automatic wait_pool_ready();
    int waited;
    waited = 0;
    while (dut_pool_ready !== 1'b1) begin
      @(posedge clk_core);
      waited = waited + 1;
      if (waited > 2000) begin
        fail("pool_ready not raised within 2000 cycles of the core reset");
      end
    end

    // the register side sees pool_ready through its synchronizer
    wait_reg(4);
  endtask

  // stop traffic and let pipelines, repayments and refills come to rest
  task automatic quiesce();
    longint last_free;
    longint last_allowance;
    longint now_allowance;
    int stable;
    int waited;
    traffic_on = 1'b0;
    wait_core(16);
    stable = 0;
    waited = 0;
    last_free = -1;
    last_allowance = -1;
    while (stable < 24) begin
      @(posedge clk_core);
      now_allowance = 0;
      for (int p = 0; p < P; p++) begin
        now_allowance = now_allowance + model_allowance(p);
      end
      if (model_free() == last_free && now_allowance == last_allowance) begin
        stable = stable + 1;
      end
      else begin
        stable = 0;
      end
      last_free = model_free();
      last_allowance = now_allowance;
      waited = waited + 1;
      if (waited > 4000) begin
        fail("pool does not settle after traffic stops");
      end
    end
    for (int p = 0; p < P; p++) begin
      if (flight_count[p] != 0) begin
        fail($sformatf("partition %0d: %0d charges never got a verdict", p, flight_count[p]));
      end
    end
  endtask

  // pool conservation
  task automatic check_conservation(input string label);
    logic [31:0] word;
    longint pool_size;
    longint free_space;
    longint allowances;
    longint loans;
    longint model_allowances;
    reg_read_ok(ADDRESS_POOL_SIZE, word);
    pool_size = longint'(word);
    reg_read_ok(ADDRESS_POOL_FREE, word);
    free_space = longint'(word);
    allowances = 0;
    model_allowances = 0;
    for (int p = 0; p < P; p++) begin
      reg_read_ok(ADDRESS_ALLOWANCE + 16'(p), word);
      allowances = allowances + longint'(word);
      model_allowances = model_allowances + model_allowance(p);
      if (longint'(word) != model_allowance(p)) begin
        fail($sformatf("%s: ALLOWANCE_%0d reads %0d, model allowance %0d", label, p, word, model_allowance(p)));
      end
    end
    loans = 0;
    for (int p = 0; p < P; p++) begin
      for (int q = 0; q < QUEUES; q++) begin
        if (model_loan(p, q) > model_occupancy(p, q)) begin
          fail($sformatf("%s: partition %0d queue %0d has loan %0d above occupancy %0d", label, p, q, model_loan(p, q), model_occupancy(p, q)));
        end
        loans = loans + model_loan(p, q);
      end
    end
    if (pool_size != model_pool_size() || free_space != model_free()) begin
      fail($sformatf("%s: registers give pool %0d free %0d, model pool %0d free %0d", label, pool_size, free_space, model_pool_size(), model_free()));
    end
    if (free_space + allowances + loans != pool_size) begin
      fail($sformatf("%s: conservation broken, free %0d + allowances %0d + loans %0d != pool size %0d", label, free_space, allowances, loans, pool_size));
    end
    if (model_free() + model_allowances + loans != model_pool_size()) begin
      fail($sformatf("%s: model conservation broken, free %0d + allowances %0d + loans %0d != pool size %0d", label, model_free(), model_allowances, loans, model_pool_size()));
    end
    $display("conservation %s: free %0d + allowances %0d + loans %0d = pool size %0d", label, free_space, allowances, loans, pool_size);
  endtask

  // ledger debug reads of one queue
  task automatic check_ledgers(input int p, input int q, input bit copy_c, input bit copy_r);
    logic [31:0] word;
    logic [11:0] base;
    for (int copy = 0; copy < 2; copy++) begin
      if ((copy == 0 && copy_c) || (copy == 1 && copy_r)) begin
        base = copy == 0 ? 12'h000 : 12'h400;
        part_read(p, base + LOCAL_CHARGED_C + 12'(q), word);
        if (longint'(word[23:0]) != model_charged(p, q)) begin
          fail($sformatf("partition %0d queue %0d: charged reads %0d, model %0d", p, q, word[23:0], model_charged(p, q)));
        end
        if (longint'(word[23:0]) != charged_sum[p][q] % COUNT_MODULO) begin
          fail($sformatf("partition %0d queue %0d: charged reads %0d, admitted cells %0d", p, q, word[23:0], charged_sum[p][q]));
        end
        part_read(p, base + LOCAL_DRAWN_C + 12'(q), word);
        if (longint'(word[23:0]) != model_drawn(p, q)) begin
          fail($sformatf("partition %0d queue %0d: drawn reads %0d, model %0d", p, q, word[23:0], model_drawn(p, q)));
        end
        part_read(p, base + LOCAL_RETURNED_C + 12'(q), word);
        if (longint'(word[23:0]) != model_returned(p, q)) begin
          fail($sformatf("partition %0d queue %0d: returned reads %0d, model %0d", p, q, word[23:0], model_returned(p, q)));
        end
        if (returned_exact[p][q] && longint'(word[23:0]) != returned_sum[p][q] % COUNT_MODULO) begin
          fail($sformatf("partition %0d queue %0d: returned reads %0d, reclaimed cells %0d", p, q, word[23:0], returned_sum[p][q]));
        end
        part_read(p, base + LOCAL_REPAID_C + 12'(q), word);
        if (longint'(word[23:0]) != model_repaid(p, q)) begin
          fail($sformatf("partition %0d queue %0d: repaid reads %0d, model %0d", p, q, word[23:0], model_repaid(p, q)));
        end
      end
    end
  endtask

  // ledger sample per partition
  task automatic check_ledger_sample();
    int busiest;
    int other;
    for (int p = 0; p < P; p++) begin
      busiest = 0;
      for (int q = 1; q < QUEUES; q++) begin
        if (charged_sum[p][q] > charged_sum[p][busiest]) begin
          busiest = q;
        end
      end
      check_ledgers(p, busiest, 1'b1, 1'b1);
      other = loaded_count[p] > 0 ? loaded_queue[p][sequence_range(0, loaded_count[p] - 1)] : sequence_range(0, QUEUES - 1);
      check_ledgers(p, other, p % 2 == 0, p % 2 == 1);
    end
  endtask

  // reclaim every admitted packet still held
  task automatic drain_packets();
    int waited;
    bit pending;
    for (int p = 0; p < P; p++) begin
      charge_percent[p] = 0;
      reclaim_percent[p] = 100;
      reclaim_kind[p] = RECLAIM_FIFO;
      reclaim_target[p] = 0;
      idle_cycles[p] = 0;
    end
    traffic_on = 1'b1;
    waited = 0;
    do begin
      @(posedge clk_core);
      pending = 1'b0;
      for (int p = 0; p < P; p++) begin
        if (packet_count[p] > 0 || flight_count[p] > 0) begin
          pending = 1'b1;
        end
      end
      waited = waited + 1;
      if (waited > 20000) begin
        fail("admitted packets not drained");
      end
    end while (pending);
    traffic_on = 1'b0;
  endtask

  // registers served without a slot
  task automatic check_status_registers();
    logic [31:0] word;
    reg_read_expect(ADDRESS_STATUS, 1);
    for (int k = 0; k < CLASSES; k++) begin
      reg_read_ok(ADDRESS_THRESHOLD + 16'(k), word);
    end
    for (int p = 0; p < P; p++) begin
      part_read(p, LOCAL_UNDERFLOW, word);
      part_read(p, LOCAL_ALLOWANCE, word);
      require(longint'(word) == model_allowance(p), $sformatf("partition %0d: ALLOWANCE reads %0d, model %0d", p, word, model_allowance(p)));
      part_read(p, LOCAL_RATE + 12'(p), word);
      part_read(p, LOCAL_FANIN + 12'(p), word);
      part_read(p, LOCAL_RATE + 12'(ESTIMATORS - 1 - p), word);
      part_read(p, LOCAL_FANIN + 12'(ESTIMATORS - 1 - p), word);
    end
  endtask

  // returned counts of the queues that took reclaims of unknown size, which may have been clamped
  task automatic check_clamped_returns();
    logic [31:0] word;
    int checked;
    for (int p = 0; p < P; p++) begin
      checked = 0;
      for (int q = 0; q < QUEUES; q++) begin
        if (!returned_exact[p][q] && checked < (p == 0 ? 8 : 2)) begin
          for (int copy = 0; copy < 2; copy++) begin
            part_read(p, (copy == 0 ? LOCAL_RETURNED_C : LOCAL_RETURNED_R) + 12'(q), word);
            if (longint'(word[23:0]) != model_returned(p, q)) begin
              fail($sformatf("partition %0d queue %0d: returned reads %0d after clamped reclaims, model %0d", p, q, word[23:0], model_returned(p, q)));
            end
          end
          checked = checked + 1;
        end
      end
    end
  endtask

  task automatic final_checks();
    bit all_exact;
    quiesce();
    check_conservation("at rest");
    check_status_registers();
    check_ledger_sample();
    check_clamped_returns();
    drain_packets();
    quiesce();
    check_conservation("after drain");
    all_exact = 1'b1;
    for (int p = 0; p < P; p++) begin
      for (int q = 0; q < QUEUES; q++) begin
        if (returned_exact[p][q] && model_occupancy(p, q) != 0) begin
          fail($sformatf("partition %0d queue %0d: occupancy %0d left after every admitted cell was reclaimed", p, q, model_occupancy(p, q)));
        end
        if (returned_exact[p][q] && charged_sum[p][q] != returned_sum[p][q]) begin
          fail($sformatf("partition %0d queue %0d: bench sums disagree after drain", p, q));
        end
        all_exact = all_exact && returned_exact[p][q];
      end
    end
    if (all_exact) begin
      for (int p = 0; p < P; p++) begin
        for (int q = 0; q < QUEUES; q++) begin
          if (model_loan(p, q) != 0) begin
            fail($sformatf("partition %0d queue %0d: loan %0d left after drain", p, q, model_loan(p, q)));
          end
        end
      end
    end
  endtask

  task automatic report_counts();
    longint verdicts;
    longint admits;
    longint borrows;
    longint refusals;
    verdicts = 0;
    admits = 0;
    borrows = 0;
    refusals = 0;
    for (int p = 0; p < P; p++) begin
      verdicts = verdicts + verdict_count[p];
      admits = admits + admit_count[p];
      borrows = borrows + borrow_count[p];
      refusals = refusals + refuse_count[p];
    end
    $display("verdicts %0d, admitted %0d, borrowed %0d, refused %0d, largest latency %0d", verdicts, admits, borrows, refusals, latency_max);
  endtask

  task automatic require(input bit condition, input string message);
    if (!condition) begin
      fail(message);
    end
  endtask

  // line-rate settings
  task automatic line_rate(input int p);
    charge_percent[p] = 100;
    reclaim_percent[p] = 100;
    charge_kind[p] = CHARGE_MIX;
    reclaim_kind[p] = RECLAIM_FIFO;
    reclaim_small[p] = 1;
    reclaim_target[p] = 256;
  endtask

  // register access in the background
  bit background_busy = 1'b0;
  bit background_error = 1'b0;
  logic [31:0] background_data = '0;

  task automatic background_access(input bit write, input logic [15:0] address, input logic [31:0] data);
    background_busy = 1'b1;
    fork
      begin
        logic [31:0] read_data;
        bit error;
        reg_access(write, address, data, read_data, error);
        background_data = read_data;
        background_error = error;
        background_busy = 1'b0;
      end
    join_none
  endtask

  task automatic wait_background();
    int waited;
    waited = 0;
    while (background_busy) begin
      @(posedge clk_reg);
      waited = waited + 1;
      if (waited > 2000) begin
        fail("background access does not end");
      end
    end
  endtask

  // sustained line-rate workload
  task automatic test_workload();
    logic [31:0] word;
    real rate;
    real reclaim_rate;
    real partition_rate;
    watchdog_cycles = 60000;
    load_mix(12);
    for (int p = 0; p < P; p++) begin
      part_write(p, LOCAL_EPOCH_LENGTH, 256);
      part_write(p, LOCAL_FANIN_THRESHOLD, 12);
      part_write(p, LOCAL_RATE_THRESHOLD, 64);
    end
    reg_write_ok(ADDRESS_ALPHA, 24'h249249);

    // charges first, so that reclaims find a backlog
    for (int p = 0; p < P; p++) begin
      line_rate(p);
      reclaim_percent[p] = 0;
    end
    traffic_on = 1'b1;
    wait_core(40);
    for (int p = 0; p < P; p++) begin
      reclaim_percent[p] = 100;
    end
    wait_core(2);
    sustained = 1'b1;
    sustained_start_cycle = cycle;
    sustained_start_time = $realtime;

    // a few accesses that take no pipeline slot
    wait_core(600);
    reg_read_ok(ADDRESS_POOL_FREE, word);
    reg_read_ok(ADDRESS_THRESHOLD + 16'd2, word);
    part_read(3, LOCAL_RATE + 12'd1, word);
    part_read(5, LOCAL_FANIN + 12'd9, word);
    reg_write_ok(ADDRESS_ALPHA, 24'h24924A);
    part_read(1, LOCAL_ALLOWANCE, word);
    reg_read_ok(ADDRESS_ALLOWANCE + 16'd6, word);
    part_write(2, LOCAL_BOOST, 16'h1B1B);
    part_read(7, LOCAL_UNDERFLOW, word);
    wait_core(1800);
    sustained = 1'b0;
    sustained_end_cycle = cycle;
    sustained_end_time = $realtime;
    quiesce();

    // figures over the window
    rate = 1.0e9;
    reclaim_rate = 1.0e9;
    for (int p = 0; p < P; p++) begin
      require(sustained_verdicts[p] > 1000, $sformatf("partition %0d: sustained window too short", p));
      partition_rate = real'(sustained_verdicts[p]) / real'(sustained_last[p] - sustained_first[p] + 1);
      if (partition_rate < rate) begin
        rate = partition_rate;
      end
      partition_rate = real'(sustained_reclaims[p]) / real'(sustained_cycles);
      if (partition_rate < reclaim_rate) begin
        reclaim_rate = partition_rate;
      end
      require(sustained_reclaims[p] == sustained_cycles, $sformatf("partition %0d: reclaim missing in %0d cycles of the window", p, sustained_cycles - sustained_reclaims[p]));
    end
    $display("FIGURE charge_rate %0.3f", rate);
    $display("FIGURE verdict_latency %0d", latency_max);
    $display("FIGURE reclaim_rate %0.3f", reclaim_rate);
    $display("FIGURE sustained_start_ns %0.1f", sustained_start_time);
    $display("FIGURE sustained_end_ns %0.1f", sustained_end_time);
    require(rate >= 1.0, $sformatf("charge rate %0.3f below one verdict per cycle per partition", rate));
    require(latency_max <= 7, $sformatf("verdict latency %0d above 7 cycles", latency_max));
  endtask

  // same-queue charges under moving limits
  task automatic test_same_queue();
    logic [31:0] word;
    logic [31:0] pool_size;
    logic [31:0] free_space;
    int queue;
    int phase;
    bit incast_seen;
    bit quiet_seen;
    watchdog_cycles = 40000;

    // small pool, alpha 3 and 4
    reg_read_ok(ADDRESS_POOL_SIZE, pool_size);
    reg_read_ok(ADDRESS_POOL_FREE, free_space);
    reg_write_ok(ADDRESS_POOL_SIZE, pool_size - free_space + 12000);
    reg_write_ok(ADDRESS_ALPHA, 24'h249249 & ~(24'h7 << 3) & ~(24'h7 << 6) | (24'h3 << 3) | (24'h4 << 6));
    for (int p = 0; p < P; p++) begin
      queue = p < 4 ? 9 : 200;
      if (p < 4) begin
        load_table(p, queue, 16, 1200, 1, 0);
      end
      else begin
        load_table(p, queue, 0, 700, 2, 5);
      end
      part_write(p, LOCAL_EPOCH_LENGTH, ESTIMATORS);
      part_write(p, LOCAL_RATE_SHIFT, 1);
      part_write(p, LOCAL_FANIN_THRESHOLD, 6);
      part_write(p, LOCAL_RATE_THRESHOLD, 20);
      part_write(p, LOCAL_BOOST, (2 << 2) | (1 << 4));
      charge_percent[p] = 100;
      reclaim_percent[p] = 100;
      charge_kind[p] = CHARGE_SINGLE;
      single_queue[p] = queue;
      cells_low[p] = p < 4 ? 4 : 2;
      cells_high[p] = p < 4 ? 4 : 6;
      large_percent[p] = 0;
      reclaim_kind[p] = RECLAIM_FIFO;
      reclaim_small[p] = 3;
      reclaim_target[p] = 1000000;
      source_kind[p] = SOURCE_SPREAD;
      source_spread[p] = 12;
    end
    traffic_on = 1'b1;

    // incast on and off in turns, alpha and boost rewritten between
    incast_seen = 1'b0;
    quiet_seen = 1'b0;
    for (phase = 0; phase < 10; phase++) begin
      for (int p = 0; p < P; p++) begin
        source_kind[p] = phase % 2 == 0 ? SOURCE_SPREAD : SOURCE_FIXED;
        source_fixed[p] = p;
      end
      wait_core(220);
      part_read(0, LOCAL_FANIN + 12'd0, word);
      if (word[8]) begin
        incast_seen = 1'b1;
      end
      else begin
        quiet_seen = 1'b1;
      end
      case (phase % 4)
        0: reg_write_ok(ADDRESS_ALPHA, 24'h249249 & ~(24'h7 << 3) & ~(24'h7 << 6) | (24'h2 << 3) | (24'h5 << 6));
        1: part_write(phase % P, LOCAL_BOOST, (3 << 2) | (2 << 4));
        2: reg_write_ok(ADDRESS_ALPHA, 24'h249249 & ~(24'h7 << 3) & ~(24'h7 << 6) | (24'h3 << 3) | (24'h4 << 6));
        default: part_write(phase % P, LOCAL_BOOST, (1 << 2));
      endcase
    end

    // a cap written under the same-queue stream, then restored
    load_table(1, 9, 16, 300, 1, 0);
    wait_core(300);
    idle_cycles[1] = 1;
    wait_core(4);
    load_table(1, 9, 16, 1200, 1, 0);
    wait_core(300);
    report_counts();
    require(incast_seen && quiet_seen, "incast did not both rise and fall on estimator 0 of partition 0");
    for (int p = 0; p < P; p++) begin
      require(refuse_count[p] > 0 && borrow_count[p] > 0, $sformatf("partition %0d: the stream never reached its limit", p));
    end
  endtask

  // slot accesses under line rate
  task automatic test_access();
    longint start_cycle;
    logic [31:0] word;
    logic [31:0] old_word;
    logic [11:0] field;
    int queue;
    watchdog_cycles = 60000;
    load_mix(8);
    for (int p = 0; p < P; p++) begin
      line_rate(p);
    end
    traffic_on = 1'b1;
    wait_core(200);

    // one table write and one debug read per partition, each takes a slot at once
    for (int p = 0; p < P; p++) begin
      queue = loaded_queue[p][1];
      if (p % 2 == 0) begin
        load_table(p, queue, sequence_range(0, 512), sequence_range(64, 2048), sequence_range(0, 7), sequence_range(0, 15));
      end
      else begin
        part_read(p, (p % 4 == 1 ? LOCAL_CHARGED_C : LOCAL_REPAID_R) + 12'(loaded_queue[p][0]), word);
      end
    end
    wait_core(20);
    for (int p = 0; p < P; p++) begin
      require(latency_last[p] == 7, $sformatf("partition %0d: latency %0d after an access under line rate, expected 7", p, latency_last[p]));
    end

    // the skid is held, so a second access finds no slot and times out
    queue = loaded_queue[0][2];
    old_word = table_shadow[0][queue];
    start_cycle = cycle;
    reg_access(1'b1, partition_address(0, LOCAL_TABLE + 12'(queue)), table_word(7, 7, 7, 7), word, background_error);
    require(background_error, "table write under sustained traffic with the skid held did not time out");
    require(cycle - start_cycle > 1024, $sformatf("time-out answered after %0d core cycles, before 1024", cycle - start_cycle));
    require(cycle - start_cycle < 1024 + 120, $sformatf("time-out answered after %0d core cycles", cycle - start_cycle));
    reg_access(1'b0, partition_address(1, LOCAL_DRAWN_R + 12'(loaded_queue[1][0])), 0, word, background_error);
    require(background_error, "debug read under sustained traffic with the skid held did not time out");

    // one idle cycle frees the slot; the timed-out write had no effect
    idle_cycles[0] = 1;
    wait_core(4);
    reg_read_expect(partition_address(0, LOCAL_TABLE + 12'(queue)), old_word);
    wait_core(20);
    require(latency_last[0] == 7, "partition 0: latency after the second access under line rate is not 7");
    idle_cycles[0] = 2;
    wait_core(12);
    require(latency_last[0] == 6, "partition 0: latency did not return to 6 after idle cycles");

    // debug reads right after the last charge and reclaim of a queue
    idle_cycles[3] = 1;
    wait_core(4);
    for (int variant = 0; variant < 6; variant++) begin
      case (variant)
        0: field = LOCAL_CHARGED_C;
        1: field = LOCAL_RETURNED_R;
        2: field = LOCAL_DRAWN_R;
        3: field = LOCAL_REPAID_C;
        4: field = LOCAL_CHARGED_R;
        default: field = LOCAL_RETURNED_C;
      endcase
      if (variant == 0) begin
        load_table(3, 5, 4, 64, 2, 1);
      end
      charge_kind[3] = CHARGE_SINGLE;
      single_queue[3] = 5;
      cells_low[3] = 1;
      cells_high[3] = 8;
      large_percent[3] = 0;
      reclaim_kind[3] = variant < 4 ? RECLAIM_FIFO : RECLAIM_ECHO;
      echo_lag[3] = variant - 3;
      reclaim_target[3] = 0;
      charge_percent[3] = 100;
      reclaim_percent[3] = 100;
      wait_core(60);

      // a first read takes the slot and leaves the skid held
      idle_cycles[3] = 1;
      wait_core(4);
      part_read(3, LOCAL_TABLE + 12'd5, word);
      background_access(1'b0, partition_address(3, field + 12'd5), 0);
      wait_core(40);
      charge_percent[3] = 0;
      reclaim_percent[3] = variant == 2 ? 100 : 0;
      if (variant == 2) begin
        wait_core(3);
        reclaim_percent[3] = 0;
      end
      wait_background();
      require(!background_error, $sformatf("debug read %h of queue 5 after its last charge failed", field));
      if (field == LOCAL_CHARGED_C || field == LOCAL_CHARGED_R) begin
        require(longint'(background_data[23:0]) == charged_sum[3][5] % COUNT_MODULO,
                $sformatf("charged of queue 5 read %0d right after its last charge, admitted cells %0d", background_data[23:0], charged_sum[3][5]));
      end
      if ((field == LOCAL_RETURNED_R || field == LOCAL_RETURNED_C) && returned_exact[3][5]) begin
        require(longint'(background_data[23:0]) == returned_sum[3][5] % COUNT_MODULO,
                $sformatf("returned of queue 5 read %0d right after its last reclaim, reclaimed cells %0d", background_data[23:0], returned_sum[3][5]));
      end
      wait_core(8);
    end
    line_rate(3);
    charge_percent[3] = 100;

    // copy R accesses while charges and echoed reclaims to one queue arrive every cycle
    idle_cycles[4] = 1;
    wait_core(4);
    load_table(4, 7, 8, 32, 3, 2);
    charge_kind[4] = CHARGE_SINGLE;
    single_queue[4] = 7;
    cells_low[4] = 1;
    cells_high[4] = 4;
    large_percent[4] = 0;
    reclaim_kind[4] = RECLAIM_ECHO;
    for (int round = 0; round < 12; round++) begin
      echo_lag[4] = round % 3;
      case (round % 4)
        0: field = LOCAL_RETURNED_R;
        1: field = LOCAL_REPAID_R;
        2: field = LOCAL_CHARGED_R;
        default: field = LOCAL_DRAWN_R;
      endcase
      background_access(1'b0, partition_address(4, field + 12'd7), 0);
      wait_core(sequence_range(0, 40));
      idle_cycles[4] = 1;
      wait_background();
      require(!background_error, $sformatf("copy R read %h of queue 7 under traffic failed", field));
    end
    part_read(4, LOCAL_UNDERFLOW, word);
    $display("partition 4 underflow count after echoed reclaims: %0d", word);
    line_rate(4);
    wait_core(100);

    // unmapped pages at the offsets of the control registers, under traffic
    for (int p = 0; p < P; p++) begin
      for (int page = 0; page < 4; page++) begin
        field = page == 3 ? 12'hE00 : 12'h900 + 12'(page) * 12'h100;
        reg_access(1'b0, partition_address(p, field + 12'((p + page) % 7)), 0, word, background_error);
        require(background_error, $sformatf("partition %0d: read of unmapped address %h not refused", p, field + 12'((p + page) % 7)));
      end
      reg_access(1'b1, partition_address(p, 12'hA01 + 12'(p % 4)), 32'h2, word, background_error);
      require(background_error, $sformatf("partition %0d: write to unmapped address %h not refused", p, 12'hA01 + 12'(p % 4)));
      part_read(p, LOCAL_RATE_SHIFT + 12'(p % 4), word);
    end
    report_counts();
  endtask

  // the exhaustion run's allowance bound
  // A grant is made only to a partition whose level, which never understates its allowance, is
  // below REFILL_LOW, and it adds one REFILL_CHUNK; borrows only lower the allowance. So once
  // partition 0's allowance is below REFILL_LOW + REFILL_CHUNK it stays below it on every core
  // cycle (specification, sections Refill and Widths). The model's allowance is checked at every
  // falling edge, once it is below the bound, and the design's is read back to back through its
  // ALLOWANCE register during the phase, each read compared with the model's as every read is. The
  // check replaced one at a single core cycle, whose instant moved with the register clock's ratio:
  // at 900 MHz the model itself read 258 there.
  bit allowance_watch = 1'b0;
  longint allowance_bound = 0;
  bit model_allowance_armed = 1'b0;
  longint model_allowance_most = 0;
  longint allowance_grants = 0;

  always @(negedge clk_core) begin
    if (allowance_watch) begin
      if (model_allowance(0) < allowance_bound) begin
        model_allowance_armed = 1'b1;
      end
      if (model_allowance_armed) begin
        if (model_allowance(0) >= allowance_bound) begin
          fail($sformatf("partition 0: model allowance %0d not below REFILL_LOW + REFILL_CHUNK = %0d",
                         model_allowance(0), allowance_bound));
        end
        model_allowance_most = model_allowance(0) > model_allowance_most ? model_allowance(0) : model_allowance_most;
        if (model.refill_output[0] != '0) begin
          allowance_grants = allowance_grants + 1;
        end
      end
    end
  end

  // pool size writes at the edge of a grant
  // The free space then changes by the write and the chunk at one edge. The watch counts the
  // model's pool size changes and those made at the edge of a grant.
  bit resize_watch = 1'b0;
  longint resize_seen = 0;
  longint resize_granted = 0;
  longint resize_last = 0;

  always @(negedge clk_core) begin
    if (resize_watch && model_pool_size() != resize_last) begin
      bit granted;
      granted = 1'b0;
      for (int p = 0; p < P; p++) begin
        if (model.refill_output[p] != '0) begin
          granted = 1'b1;
        end
      end
      resize_seen = resize_seen + 1;
      resize_granted = resize_granted + longint'(granted);
    end
    resize_last = model_pool_size();
  end

  // pool exhaustion
  task automatic test_exhaustion();
    logic [31:0] word;
    logic [31:0] pool_size;
    logic [31:0] free_space;
    logic [31:0] free_room;
    logic [31:0] level_most;
    longint borrows;
    longint refusals;
    longint phase_end;
    bit design_armed;
    longint design_reads;
    longint design_most;
    watchdog_cycles = 60000;
    design_armed = 1'b0;
    design_reads = 0;
    design_most = 0;

    // refused writes leave the registers as they were
    reg_write_refused(ADDRESS_REFILL_LOW, 100);
    reg_write_refused(ADDRESS_REFILL_LOW, 254);
    reg_read_expect(ADDRESS_REFILL_LOW, 1024);
    reg_write_refused(ADDRESS_REFILL_CHUNK, 0);
    reg_write_refused(ADDRESS_REFILL_CHUNK, 16128);
    reg_write_ok(ADDRESS_REFILL_CHUNK, 16127);
    reg_write_refused(ADDRESS_REFILL_LOW, 1028);
    reg_read_expect(ADDRESS_REFILL_CHUNK, 16127);
    reg_write_ok(ADDRESS_REFILL_CHUNK, 512);
    reg_write_refused(ADDRESS_POOL_SIZE, 32'h100000);
    reg_write_refused(ADDRESS_ID, 0);
    reg_write_refused(ADDRESS_POOL_FREE, 0);
    reg_write_refused(partition_address(2, LOCAL_ALLOWANCE), 0);
    reg_write_refused(partition_address(2, 12'hFFF), 0);
    reg_read_expect(ADDRESS_ID, ID_VALUE);
    reg_read_expect(ADDRESS_STATUS, 1);

    // refill sums at 2^18 and above
    // With the low mark at 1024 a chunk of 65280 gives a sum of exactly 2^18, and with 255 a chunk of 65473 is the first past it.
    // The largest pool takes eight times any 16-bit refill level, so these writes meet the sum checks alone.
    reg_write_ok(ADDRESS_POOL_SIZE, 32'hFFFFF);
    reg_write_refused(ADDRESS_REFILL_CHUNK, 16384);
    reg_write_refused(ADDRESS_REFILL_CHUNK, 65279);
    reg_write_refused(ADDRESS_REFILL_CHUNK, 65280);
    reg_write_refused(ADDRESS_REFILL_CHUNK, 65535);
    reg_read_expect(ADDRESS_REFILL_CHUNK, 512);
    reg_read_expect(ADDRESS_REFILL_LOW, 1024);
    reg_write_ok(ADDRESS_REFILL_LOW, 255);
    reg_write_refused(ADDRESS_REFILL_CHUNK, 65472);
    reg_write_refused(ADDRESS_REFILL_CHUNK, 65473);
    reg_write_refused(ADDRESS_REFILL_CHUNK, 16321);
    reg_read_expect(ADDRESS_REFILL_CHUNK, 512);
    reg_write_ok(ADDRESS_REFILL_CHUNK, 16320);
    reg_write_refused(ADDRESS_REFILL_LOW, 256);
    reg_write_refused(ADDRESS_REFILL_LOW, 65535);
    reg_write_refused(ADDRESS_REFILL_LOW, 254);
    reg_read_expect(ADDRESS_REFILL_LOW, 255);
    reg_read_expect(ADDRESS_REFILL_CHUNK, 16320);
    reg_write_ok(ADDRESS_REFILL_CHUNK, 512);
    reg_write_ok(ADDRESS_REFILL_LOW, 1024);
    reg_write_ok(ADDRESS_POOL_SIZE, POOL_SIZE_RESET);

    // bits above a field are dropped, the table's spare bit is kept
    reg_write_ok(ADDRESS_ALPHA, 32'hFF24_9249);
    reg_read_expect(ADDRESS_ALPHA, 32'h0024_9249);
    part_write(0, LOCAL_RATE_SHIFT, 32'hFFFF_FFFB);
    part_read(0, LOCAL_RATE_SHIFT, word);
    require(word == 3, $sformatf("RATE_SHIFT reads %h after a write of fffffffb", word));
    part_write(6, LOCAL_TABLE + 12'd255, 32'h8000_0000);
    reg_read_expect(partition_address(6, LOCAL_TABLE + 12'd255), 32'h8000_0000);

    // low mark 255 and large charges against the small allowance
    reg_write_ok(ADDRESS_REFILL_CHUNK, 256);
    reg_write_ok(ADDRESS_REFILL_LOW, 255);
    reg_read_expect(ADDRESS_REFILL_LOW, 255);
    for (int p = 0; p < P; p++) begin
      for (int i = 0; i < 4; i++) begin
        load_table(p, i * 64 + p, 0, 4095, p % CLASSES, 15);
      end
      charge_percent[p] = p < 4 ? 100 : 50;
      reclaim_percent[p] = p < 4 ? 100 : 60;
      large_percent[p] = 0;
      cells_low[p] = 200;
      cells_high[p] = 255;
      unloaded_percent[p] = 0;
      reclaim_target[p] = 2000;
      reclaim_small[p] = 16;
    end
    traffic_on = 1'b1;
    wait_core(400);
    quiesce();
    check_conservation("small allowance");

    // 5000 cells free, or more where the pool must hold 8 x the largest allowance or refill level, chunk 4096,
    // several partitions low
    reg_write_ok(ADDRESS_REFILL_CHUNK, 4096);
    reg_write_ok(ADDRESS_REFILL_LOW, 4096);
    wait_core(100);
    reg_read_ok(ADDRESS_POOL_SIZE, pool_size);
    reg_read_ok(ADDRESS_POOL_FREE, free_space);
    reg_write_refused(ADDRESS_POOL_SIZE, pool_size - free_space + 4095);
    level_most = 8192;
    for (int p = 0; p < P; p++) begin
      reg_read_ok(ADDRESS_ALLOWANCE + 16'(p), word);
      level_most = word > level_most ? word : level_most;
    end
    free_room = pool_size - free_space + 5000 < 8 * level_most ? 8 * level_most - (pool_size - free_space) : 5000;
    reg_write_ok(ADDRESS_POOL_SIZE, pool_size - free_space + free_room);
    reg_read_expect(ADDRESS_POOL_FREE, free_room);
    $display("exhaustion: pool size %0d, %0d cells free", pool_size - free_space + free_room, free_room);
    free_least = free_room;
    low_mark = 4096;
    low_most = 0;
    track_pool = 1'b1;
    for (int p = 0; p < P; p++) begin
      charge_percent[p] = p < 5 ? 100 : 30;
      reclaim_percent[p] = p < 5 ? 40 : 30;
      cells_low[p] = 16;
      cells_high[p] = 64;
      reclaim_target[p] = 4000;
      reclaim_small[p] = 8;
    end
    traffic_on = 1'b1;
    for (int step = 0; step < 8; step++) begin
      wait_core(300);
      reg_read_ok(ADDRESS_POOL_FREE, word);
      require(word < 32'h100000, "free space out of range");
      for (int p = 0; p < P; p++) begin
        reclaim_percent[p] = step % 2 == 0 ? 100 : 20;
      end
    end
    track_pool = 1'b0;
    report_counts();
    $display("least free space %0d, most partitions below the low mark at once %0d", free_least, low_most);
    require(free_least < 4096, "free space never fell below one chunk");
    require(low_most >= 3, "fewer than three partitions were below the low mark at once");
    for (int p = 0; p < 5; p++) begin
      require(refuse_count[p] > 0, $sformatf("partition %0d: never refused near pool exhaustion", p));
    end

    // reserve filled first and the rest borrowed, against an allowance held below 256
    // Partition 0 alone charges, so it takes every grant of 32 cells while its allowance is below 255.
    drain_packets();
    quiesce();
    reg_write_ok(ADDRESS_REFILL_CHUNK, 32);
    reg_write_ok(ADDRESS_REFILL_LOW, 255);
    // free space between 2^18 and 2^18 + 2^16, classes 0 to 3 at alpha 0, so that their thresholds saturate on bit 18 alone
    reg_read_ok(ADDRESS_POOL_SIZE, pool_size);
    reg_read_ok(ADDRESS_POOL_FREE, free_space);
    reg_write_ok(ADDRESS_POOL_SIZE, pool_size - free_space + 300000);
    reg_write_ok(ADDRESS_ALPHA, 24'h249000);
    for (int i = 0; i < 4; i++) begin
      load_table(0, i * 64 + 8, 60 + 40 * i, 4095, i, 15);
      sweep_queue[0][i] = i * 64 + 8;
    end
    sweep_count[0] = 4;
    charge_kind[0] = CHARGE_SWEEP;
    charge_percent[0] = 60;
    cells_low[0] = 100;
    cells_high[0] = 255;
    borrows = borrow_count[0];
    refusals = refuse_count[0];
    allowance_bound = 255 + 32;
    allowance_watch = 1'b1;
    traffic_on = 1'b1;
    phase_end = cycle + 1500;
    while (cycle < phase_end) begin
      reg_read_ok(ADDRESS_ALLOWANCE, word);
      if (longint'(word) < allowance_bound) begin
        design_armed = 1'b1;
      end else begin
        require(!design_armed, $sformatf("partition 0: design allowance %0d not below REFILL_LOW + REFILL_CHUNK = %0d",
                                         word, allowance_bound));
      end
      if (design_armed) begin
        design_reads = design_reads + 1;
        design_most = longint'(word) > design_most ? longint'(word) : design_most;
      end
    end
    allowance_watch = 1'b0;
    require(design_armed && model_allowance_armed,
            $sformatf("partition 0: allowance never fell below REFILL_LOW + REFILL_CHUNK = %0d (design %b, model %b)",
                      allowance_bound, design_armed, model_allowance_armed));
    require(design_reads >= 10 && allowance_grants > 0,
            $sformatf("partition 0: %0d reads and %0d grants while the allowance was watched", design_reads, allowance_grants));
    $display("partition 0: allowance at most %0d in %0d reads of the design and %0d in the model below %0d, %0d grants watched",
             design_most, design_reads, model_allowance_most, allowance_bound, allowance_grants);
    require(model_free() >= 262144 && model_free() < 327680, $sformatf("free space %0d left the range of the threshold check", model_free()));
    for (int k = 0; k < 4; k++) begin
      reg_read_expect(ADDRESS_THRESHOLD + 16'(k), 65535);
    end
    report_counts();
    require(borrow_count[0] - borrows > 100 && refuse_count[0] - refusals > 100, "partition 0: too few borrowed or refused charges against the small allowance");
  endtask

  // core reset with no traffic, then the restart
  task automatic core_reset_idle();
    traffic_on = 1'b0;
    core_reset_window = 1'b1;
    #(0.3);
    rst_core_n = 1'b0;
    wait_core(3);
    #(0.3);
    rst_core_n = 1'b1;
    release_cycle = cycle;
    clear_scoreboard();
    core_reset_window = 1'b0;
    wait_pool_ready();
  endtask

  // one charge of partition p alone, with its verdict checked
  // The settings change at falling edges, so exactly one rising edge drives the charge.
  task automatic charge_once(input int p, input int q, input int cells, input bit admit, input bit borrowed, input string label);
    longint verdicts;
    longint admits;
    longint borrows;
    verdicts = verdict_count[p];
    admits = admit_count[p];
    borrows = borrow_count[p];
    @(negedge clk_core);
    charge_kind[p] = CHARGE_SINGLE;
    single_queue[p] = q;
    cells_low[p] = cells;
    cells_high[p] = cells;
    large_percent[p] = 0;
    charge_percent[p] = 100;
    reclaim_percent[p] = 0;
    reclaim_kind[p] = RECLAIM_FIFO;
    traffic_on = 1'b1;
    @(negedge clk_core);
    charge_percent[p] = 0;
    traffic_on = 1'b0;
    wait_core(12);
    require(verdict_count[p] == verdicts + 1, $sformatf("%s: partition %0d: %0d verdicts for one charge", label, p, verdict_count[p] - verdicts));
    require(admit_count[p] - admits == longint'(admit) && borrow_count[p] - borrows == longint'(borrowed),
            $sformatf("%s: partition %0d: charge of %0d cells to queue %0d gave admit %0d and borrowed %0d, expected admit %0d and borrowed %0d",
                      label, p, cells, q, admit_count[p] - admits, borrow_count[p] - borrows, admit, borrowed));
  endtask

  // one reclaim of partition p alone, of the oldest admitted packet
  task automatic reclaim_once(input int p);
    @(negedge clk_core);
    reclaim_kind[p] = RECLAIM_FIFO;
    reclaim_target[p] = 0;
    charge_percent[p] = 0;
    reclaim_percent[p] = 100;
    traffic_on = 1'b1;
    @(negedge clk_core);
    reclaim_percent[p] = 0;
    traffic_on = 1'b0;
    wait_core(12);
  endtask

  task automatic read_allowances(output longint sum);
    logic [31:0] word;
    sum = 0;
    for (int p = 0; p < P; p++) begin
      reg_read_ok(ADDRESS_ALLOWANCE + 16'(p), word);
      sum = sum + longint'(word);
    end
  endtask

  // a borrow of 10 cells to queue 3 with no loan outstanding anywhere
  task automatic borrow_without_loans(input int p, input string label);
    logic [31:0] threshold;
    logic [31:0] drawn;
    logic [31:0] repaid;
    reg_read_ok(ADDRESS_THRESHOLD, threshold);
    charge_once(p, 3, 10, 1'b1, 1'b1, label);
    require(threshold > 10, $sformatf("%s: THRESHOLD_0 read %0d before the charge of 10 cells", label, threshold));
    part_read(p, LOCAL_DRAWN_C + 12'd3, drawn);
    part_read(p, LOCAL_REPAID_C + 12'd3, repaid);
    require(drawn[23:0] - repaid[23:0] == 24'd10,
            $sformatf("%s: partition %0d: queue 3 holds a loan of %0d after the charge of 10 cells, expected 10", label, p, drawn[23:0] - repaid[23:0]));
  endtask

  // the pool in allowances, then free space of eight cells, each with no loan outstanding
  task automatic borrow_from_allowances();
    longint allowances;

    // a low mark and chunk that take the pool into the allowances at the least pool size they allow
    // From 1,024, 137 chunks of 232 reach the low mark of 32,768: 32,808 each, 262,464 in all, above 2^18.
    reg_write_ok(ADDRESS_POOL_SIZE, 264000);
    reg_write_ok(ADDRESS_REFILL_CHUNK, 232);
    reg_write_refused(ADDRESS_REFILL_LOW, 32769);
    reg_write_ok(ADDRESS_REFILL_LOW, 32768);
    // a larger pool and the least one again, written while the 1,096 grants go out one per edge
    resize_seen = 0;
    resize_granted = 0;
    resize_watch = 1'b1;
    reg_write_ok(ADDRESS_POOL_SIZE, 264512);
    reg_write_ok(ADDRESS_POOL_SIZE, 264000);
    resize_watch = 1'b0;
    require(resize_seen == 2 && resize_granted == 2,
            $sformatf("pool in allowances: %0d of %0d pool size writes took effect at the edge of a grant, expected 2 of 2",
                      resize_granted, resize_seen));
    wait_core(2000);
    // every allowance within the refill level, so the thresholds count the whole pool
    reg_read_expect(ADDRESS_THRESHOLD, 16'hFFFF);
    reg_write_ok(ADDRESS_REFILL_LOW, 1024);
    reg_read_expect(ADDRESS_POOL_FREE, 264000 - 262464);
    read_allowances(allowances);
    require(allowances == 262464, $sformatf("pool in allowances: allowances sum to %0d, expected 262464", allowances));
    load_table(5, 3, 0, 100, 0, 15);
    borrow_without_loans(5, "pool in allowances");
    check_conservation("pool in allowances");
    core_reset_idle();

    // the least pool size at the reset refill settings, a 1-cell borrow in each partition that
    // takes the free space to 0 in chunks, and the repayments, which leave 8 cells free
    reg_read_expect(ADDRESS_POOL_FREE, POOL_SIZE_RESET - P * REFILL_LOW_RESET);
    reg_write_refused(ADDRESS_POOL_SIZE, 8 * (REFILL_LOW_RESET + REFILL_CHUNK_RESET) - 1);
    reg_write_ok(ADDRESS_POOL_SIZE, 8 * (REFILL_LOW_RESET + REFILL_CHUNK_RESET));
    reg_read_expect(ADDRESS_POOL_FREE, 8 * REFILL_CHUNK_RESET);
    for (int p = 0; p < P; p++) begin
      load_table(p, 3, 0, 100, 0, 15);
      charge_once(p, 3, 1, 1'b1, 1'b1, "eight cells free");
    end
    reg_read_expect(ADDRESS_POOL_FREE, 0);
    reg_read_expect(ADDRESS_ALLOWANCE + 16'd2, REFILL_LOW_RESET - 1 + REFILL_CHUNK_RESET);
    for (int p = 0; p < P; p++) begin
      reclaim_once(p);
    end
    reg_read_expect(ADDRESS_POOL_FREE, 8);
    read_allowances(allowances);
    require(allowances == 8 * (REFILL_LOW_RESET - 1 + REFILL_CHUNK_RESET),
            $sformatf("eight cells free: allowances sum to %0d, expected %0d", allowances, 8 * (REFILL_LOW_RESET - 1 + REFILL_CHUNK_RESET)));
    wait_core(2000);
    borrow_without_loans(2, "eight cells free");
    check_conservation("eight cells free");
    core_reset_idle();
  endtask

  // limits lowered below use
  task automatic test_limits();
    logic [31:0] word;
    logic [31:0] pool_size;
    logic [31:0] free_space;
    longint occupancy;
    watchdog_cycles = 160000;
    borrow_from_allowances();
    test_refill_stop_size();
    core_reset_idle();
    test_refill_stop_low();

    // a large pool and allowance, class 3 at alpha 0 and boost 3, incast at once
    reg_write_ok(ADDRESS_REFILL_CHUNK, 8192);
    reg_write_ok(ADDRESS_REFILL_LOW, 16384);
    reg_read_ok(ADDRESS_POOL_SIZE, pool_size);
    reg_read_ok(ADDRESS_POOL_FREE, free_space);
    reg_write_ok(ADDRESS_POOL_SIZE, 32'hFFFFF);
    reg_write_ok(ADDRESS_ALPHA, 24'h249249 & ~(24'h7 << 9));
    for (int p = 0; p < P; p++) begin
      load_table(p, 64 + p, 4095, 4095, 3, 2);
      load_table(p, 130 + p, 4095, 4095, 3, 15);
      part_write(p, LOCAL_EPOCH_LENGTH, ESTIMATORS);
      part_write(p, LOCAL_RATE_SHIFT, 0);
      part_write(p, LOCAL_FANIN_THRESHOLD, 1);
      part_write(p, LOCAL_RATE_THRESHOLD, 1);
      part_write(p, LOCAL_BOOST, 16'hFFFF);
      charge_percent[p] = 100;
      reclaim_percent[p] = 0;
      charge_kind[p] = CHARGE_SINGLE;
      single_queue[p] = 64 + p;
      cells_low[p] = 255;
      cells_high[p] = 255;
      large_percent[p] = 0;
    end
    traffic_on = 1'b1;
    wait_core(300);
    for (int p = 0; p < P; p++) begin
      single_queue[p] = 130 + p;
    end
    wait_core(60);
    report_counts();
    for (int p = 0; p < P; p++) begin
      require(model_loan(p, 64 + p) > 32000, $sformatf("partition %0d: boosted loan %0d did not reach the cap", p, model_loan(p, 64 + p)));
      single_queue[p] = 64 + p;
      cells_low[p] = 1;
    end

    // threshold below the loan, then incast ends, then reserve and cap below use
    reg_write_ok(ADDRESS_ALPHA, 24'h249249 & ~(24'h7 << 9) | (24'h5 << 9));
    wait_core(100);
    reg_write_ok(ADDRESS_ALPHA, 24'h249249 & ~(24'h7 << 9) | (24'h7 << 9));
    wait_core(100);
    for (int p = 0; p < P; p++) begin
      part_write(p, LOCAL_FANIN_THRESHOLD, 63);
    end
    wait_core(100);
    for (int p = 0; p < P; p++) begin
      load_table(p, 64 + p, 100, 100, 3, 2);
      idle_cycles[p] = 1;
    end
    wait_core(100);

    // repay with large reclaims until use falls under the new limits
    for (int p = 0; p < P; p++) begin
      reclaim_percent[p] = 100;
      reclaim_kind[p] = RECLAIM_FIFO;
      reclaim_target[p] = 0;
      charge_percent[p] = 50;
      cells_low[p] = 1;
      cells_high[p] = 255;
    end
    wait_core(400);
    for (int p = 0; p < P; p++) begin
      load_table(p, 64 + p, 4095, 4095, 3, 2);
      part_write(p, LOCAL_FANIN_THRESHOLD, 1);
      idle_cycles[p] = 1;
    end
    wait_core(200);
    report_counts();

    // a reclaim larger than the occupancy is clamped and counted
    quiesce();
    for (int p = 0; p < P; p++) begin
      part_read(p, LOCAL_UNDERFLOW, word);
      require(word == 0, $sformatf("partition %0d: underflow %0d before any excess reclaim", p, word));
    end
    for (int p = 0; p < P; p++) begin
      occupancy = model_occupancy(p, 130 + p);
      require(occupancy == charged_sum[p][130 + p] - returned_sum[p][130 + p], "bench and model disagree on occupancy");
    end
    drain_packets();
    quiesce();

    for (int p = 0; p < P; p++) begin
      reclaim_kind[p] = RECLAIM_OVER;
      reclaim_percent[p] = 100;
      charge_percent[p] = 0;
    end
    traffic_on = 1'b1;
    wait_core(5);
    traffic_on = 1'b0;
    quiesce();
    for (int p = 0; p < P; p++) begin
      part_read(p, LOCAL_UNDERFLOW, word);
      require(word >= 1, $sformatf("partition %0d: underflow count %0d after reclaims above occupancy", p, word));
      reclaim_kind[p] = RECLAIM_FIFO;
    end

    // a few charges of 15 cells wholly borrowed, then one reclaim of 255 cells, which repays a loan equal to the occupancy
    // With one to four such charges the occupancy has bit 2 set. No other reclaim reaches the queue afterwards.
    for (int p = 0; p < P; p++) begin
      load_table(p, 130 + p, 0, 4095, 3, 15);
      charge_kind[p] = CHARGE_SINGLE;
      single_queue[p] = 130 + p;
      cells_low[p] = 15;
      cells_high[p] = 15;
      large_percent[p] = 0;
      charge_percent[p] = 100;
      reclaim_percent[p] = 0;
      reclaim_kind[p] = RECLAIM_ECHO;
    end
    traffic_on = 1'b1;
    wait_core(2);
    traffic_on = 1'b0;
    quiesce();
    for (int p = 0; p < P; p++) begin
      require(model_loan(p, 130 + p) == model_occupancy(p, 130 + p) && model_occupancy(p, 130 + p) % 8 >= 4,
              $sformatf("partition %0d: queue %0d holds loan %0d and occupancy %0d before the clamped reclaim", p, 130 + p, model_loan(p, 130 + p), model_occupancy(p, 130 + p)));
      push_packet(p, 130 + p, 255);
      returned_exact[p][130 + p] = 1'b0;
      charge_percent[p] = 0;
      reclaim_percent[p] = 100;
      reclaim_kind[p] = RECLAIM_FIFO;
      reclaim_target[p] = 0;
    end
    traffic_on = 1'b1;
    wait_core(4);
    traffic_on = 1'b0;
    quiesce();
    for (int p = 0; p < P; p++) begin
      require(packet_count[p] == 0 && model_occupancy(p, 130 + p) == 0 && model_loan(p, 130 + p) == 0,
              $sformatf("partition %0d: the reclaim of 255 cells did not empty queue %0d", p, 130 + p));
    end

    // a clamped reclaim every cycle, each followed at the next edge by a charge to the same queue
    // Charges of 10 cells give returned counts with bit 2 clear, charges of 13 cells with bit 2 set.
    // The charges fill the reserve of 15 cells and borrow the rest, so the loan check reads the occupancy.
    for (int p = 0; p < P; p++) begin
      load_table(p, 140 + p, 15, 40, 3, 15);
      single_queue[p] = 140 + p;
      cells_low[p] = p % 2 == 0 ? 10 : 13;
      cells_high[p] = cells_low[p];
      charge_percent[p] = 100;
      reclaim_percent[p] = 100;
      reclaim_kind[p] = RECLAIM_CLAMP;
    end
    traffic_on = 1'b1;
    wait_core(40);
    traffic_on = 1'b0;
    quiesce();
    for (int p = 0; p < P; p++) begin
      require(model_loan(p, 140 + p) <= model_occupancy(p, 140 + p), $sformatf("partition %0d: loan above occupancy after clamped reclaims", p));
      reclaim_kind[p] = RECLAIM_FIFO;
    end
  endtask

  // charges of partition p that lend its whole allowance in steps of at most 255 cells, spread
  // over queues first_queue to first_queue + 9, then the reclaim of every one of them
  task automatic lend_allowance(input int p, input int first_queue, input string label);
    logic [31:0] word;
    longint remaining;
    int charges;
    reg_read_ok(ADDRESS_ALLOWANCE + 16'(p), word);
    remaining = longint'(word);
    charges = 0;
    while (remaining > 0) begin
      int cells;
      cells = remaining > 255 ? 255 : int'(remaining);
      charge_once(p, first_queue + charges % 10, cells, 1'b1, 1'b1, label);
      remaining = remaining - cells;
      charges = charges + 1;
    end
    for (int i = 0; i < charges; i++) begin
      reclaim_once(p);
    end
    wait_core(200);
  endtask

  // A partition must be refilled once nothing is lent, whatever writes the checks took before
  // (specification, section Refill). Inputs A and B are writes that the checks refuse; before the
  // checks they left one partition with no allowance and the free space below a chunk, so that
  // its every borrow was refused. Each part then puts the checks of its register at their
  // boundaries, with the other checks of the same write passed. Both parts run within
  // +test=limits, and each alone as +test=refill_stop_size and +test=refill_stop_low.
  task automatic test_refill_stop_size();
    logic [31:0] word;
    logic [31:0] read_data;
    longint allowances;
    bit size_refused;
    bit race_first;
    bit race_last;
    int race_flips;

    // input A: POOL_SIZE 10,000 at the reset refill settings
    reg_access(1'b1, ADDRESS_POOL_SIZE, 10000, read_data, size_refused);
    for (int p = 0; p < 6; p++) begin
      load_table(p, 3, 0, 4095, 0, 15);
    end
    for (int p = 1; p < 4; p++) begin
      charge_once(p, 3, 1, 1'b1, 1'b1, "input A");
    end
    for (int p = 1; p < 4; p++) begin
      reclaim_once(p);
    end
    for (int i = 0; i < 4; i++) begin
      charge_once(0, 3, 255, 1'b1, 1'b1, "input A");
    end
    charge_once(0, 3, 4, 1'b1, 1'b1, "input A");
    charge_once(4, 3, 1, 1'b1, 1'b1, "input A");
    charge_once(5, 3, 1, 1'b1, 1'b1, "input A");
    for (int i = 0; i < 5; i++) begin
      reclaim_once(0);
    end
    reclaim_once(4);
    reclaim_once(5);
    wait_core(2000);
    load_table(0, 3, 0, 100, 0, 15);
    borrow_without_loans(0, "input A");
    require(size_refused, "input A: POOL_SIZE write of 10000 taken at the reset refill settings, which need 12288");
    check_conservation("input A");
    core_reset_idle();

    // the largest level check at its boundary, one allowance far above the others
    // A chunk of 16,000 goes to partition 0 alone, after a 1-cell borrow, and is then lowered.
    reg_write_ok(ADDRESS_REFILL_CHUNK, 16000);
    load_table(0, 3, 0, 100, 0, 15);
    charge_once(0, 3, 1, 1'b1, 1'b1, "one allowance high");
    reclaim_once(0);
    reg_write_ok(ADDRESS_REFILL_CHUNK, 512);
    reg_read_expect(ADDRESS_ALLOWANCE, 17023);
    read_allowances(allowances);
    require(allowances == 17023 + 7 * 1024, $sformatf("one allowance high: allowances sum to %0d, expected %0d", allowances, 17023 + 7 * 1024));
    reg_write_refused(ADDRESS_POOL_SIZE, 8 * 17023 - 1);
    reg_read_expect(ADDRESS_POOL_SIZE, POOL_SIZE_RESET);
    reg_write_ok(ADDRESS_POOL_SIZE, 8 * 17023);
    reg_read_expect(ADDRESS_POOL_FREE, 8 * 17023 - allowances);
    load_table(3, 3, 0, 100, 0, 15);
    borrow_without_loans(3, "one allowance high");

    // a pool size write of 8 x (A - 255) against a 255-cell borrow of partition 0, moved one core
    // cycle later each step: refused while the write is checked before the borrow reaches the
    // largest level, taken after, with the model deciding every step alike
    for (int step = 0; step < 44; step++) begin
      load_table(0, 4 + step, 0, 4095, 0, 15);
    end
    race_flips = 0;
    for (int step = 0; step < 44; step++) begin
      int allowance;
      reg_read_ok(ADDRESS_ALLOWANCE, word);
      allowance = int'(word);
      background_access(1'b1, ADDRESS_POOL_SIZE, 32'(8 * (allowance - 255)));
      wait_core(step);
      charge_once(0, 4 + step, 255, 1'b1, 1'b1, "pool size against a borrow");
      wait_background();
      if (step == 0) begin
        race_first = background_error;
      end else if (background_error != race_last) begin
        race_flips = race_flips + 1;
      end
      race_last = background_error;
    end
    require(!race_first && race_last && race_flips == 1,
            $sformatf("pool size against a borrow: first write refused %0d, last refused %0d, %0d changes, expected 0, 1 and 1",
                      race_first, race_last, race_flips));
    check_conservation("one allowance high");
  endtask

  task automatic test_refill_stop_low();
    logic [31:0] word;
    logic [31:0] read_data;
    longint allowances;
    bit low_refused;

    // input B: the reset pool size, a low mark that takes the whole pool into the allowances
    reg_access(1'b1, ADDRESS_REFILL_LOW, 63487, read_data, low_refused);
    wait_core(2000);
    for (int q = 0; q < 10; q++) begin
      load_table(1, 3 + q, 0, 4095, 0, 15);
    end
    for (int round = 0; round < 3; round++) begin
      lend_allowance(1, 3, "input B");
    end
    reg_write_ok(ADDRESS_REFILL_LOW, 1024);
    wait_core(2000);
    load_table(1, 3, 0, 100, 0, 15);
    borrow_without_loans(1, "input B");
    require(low_refused, "input B: REFILL_LOW write of 63487 taken with POOL_SIZE 262144, which allows at most 32256");
    check_conservation("input B");
    core_reset_idle();

    // the free space check at its boundary, every allowance at the refill level less one
    // A low mark of 1025 gives each partition one chunk of 4,096: 5,120 each, 40,960 in all.
    reg_write_ok(ADDRESS_REFILL_CHUNK, 4096);
    reg_write_ok(ADDRESS_REFILL_LOW, 1025);
    wait_core(200);
    read_allowances(allowances);
    require(allowances == 40960, $sformatf("refill level 5121: allowances sum to %0d, expected 40960", allowances));
    reg_read_expect(ADDRESS_POOL_FREE, POOL_SIZE_RESET - 40960);
    reg_write_refused(ADDRESS_POOL_SIZE, 40960 + 4095);
    reg_write_ok(ADDRESS_POOL_SIZE, 40960 + 4096);
    reg_read_expect(ADDRESS_POOL_FREE, 4096);
    // the refill level checks at a pool of 45,056 cells: low mark + chunk at most 5,632
    reg_write_refused(ADDRESS_REFILL_CHUNK, 4608);
    reg_read_expect(ADDRESS_REFILL_CHUNK, 4096);
    reg_write_ok(ADDRESS_REFILL_CHUNK, 4607);
    reg_write_refused(ADDRESS_REFILL_LOW, 1026);
    reg_read_expect(ADDRESS_REFILL_LOW, 1025);
    reg_write_ok(ADDRESS_REFILL_LOW, 1025);
    check_conservation("refill level 5121");
    core_reset_idle();
  endtask

  realtime ack_rise_time = 0;

  always @(posedge dut_reg_ack) begin
    ack_rise_time = $realtime;
  end

  // a core reset at every core cycle from just before the request is sampled until after reg_ack falls
  // The answer is judged by when reg_ack rose: before the assertion it is the access's own, within
  // three register cycles after it either its own or an error, later an error.
  task automatic reset_across_access(input bit write, input logic [15:0] address, input logic [31:0] data, input logic [31:0] value,
                                     input int step);
    logic [31:0] read_data;
    bit error;
    bit own;
    bit allowed;
    realtime raised;
    realtime asserted;
    realtime answered;
    int first;
    int last;
    int own_count;
    string access;
    string own_rule;
    string rule;
    if (write) begin
      access = $sformatf("write to %h", address);
      own_rule = "reg_error 0";
    end
    else begin
      access = $sformatf("read of %h", address);
      own_rule = $sformatf("reg_error 0 and reg_rdata %h", value);
    end

    // an access without a reset sets the span
    fork
      reg_access(write, address, data, read_data, error);
      begin
        @(posedge clk_reg);
        raised = $realtime;
      end
    join
    require(!error, $sformatf("%s without a reset answered with an error", access));
    first = int'(reg_period_ns / period_ns) - 1;
    last = int'((ack_rise_time - raised + 1.5 * reg_period_ns) / period_ns);
    own_count = 0;

    for (int position = first; position <= last; position += step) begin
      core_reset_window = 1'b1;
      fork
        reg_access(write, address, data, read_data, error);
        begin
          @(posedge clk_reg);
          raised = $realtime;
          repeat (position) @(posedge clk_core);
          #(0.3);
          asserted = $realtime;
          rst_core_n = 1'b0;
          wait_core(3);
          #(0.3);
          rst_core_n = 1'b1;
        end
      join
      answered = ack_rise_time;
      require(answered > raised, $sformatf("%s: no acknowledge seen after the request", access));
      own = !error && (write || read_data == value);
      if (answered < asserted) begin
        allowed = own;
        rule = own_rule;
      end
      else if (answered < asserted + 3.0 * reg_period_ns) begin
        allowed = own || (error && read_data == 0);
        rule = {own_rule, ", or reg_error 1 and reg_rdata 0"};
      end
      else begin
        allowed = error && read_data == 0;
        rule = "reg_error 1 and reg_rdata 0";
      end
      require(allowed, $sformatf("%s, rst_core_n asserted %0d core cycles after the request: reg_ack rose %0.2f ns from the assertion with reg_error %b and reg_rdata %h, expected %s",
                                 access, position, answered - asserted, error, read_data, rule));
      own_count = own_count + (own ? 1 : 0);
      clear_scoreboard();
      core_reset_window = 1'b0;
      wait_pool_ready();
      if (write) begin
        reg_read_expect(address, value);
      end
    end
    $display("core reset across a %s: every %0d core cycles from %0d to %0d after the request, %0d with the access's own answer",
             access, step, first, last, own_count);
  endtask

  // each reset alone in mid-traffic
  task automatic test_resets();
    logic [31:0] word;
    bit error;
    int queue;
    watchdog_cycles = 120000;
    load_mix(6);
    for (int p = 0; p < P; p++) begin
      line_rate(p);
    end
    traffic_on = 1'b1;
    wait_core(300);

    // register reset alone while a table write waits for its slot
    part_read(2, LOCAL_TABLE + 12'(loaded_queue[2][0]), word);
    queue = loaded_queue[2][1];
    @(posedge clk_reg);
    reg_req <= 1'b1;
    reg_write <= 1'b1;
    reg_addr <= partition_address(2, LOCAL_TABLE + 12'(queue));
    reg_wdata <= table_word(33, 1500, 5, 3);
    wait_core(60);
    #(0.4);
    rst_reg_n = 1'b0;
    @(posedge clk_reg);
    reg_req <= 1'b0;
    wait_reg(2);
    require(dut_reg_ack === 1'b0, "reg_ack high during the register reset");
    #(3.1);
    rst_reg_n = 1'b1;
    table_shadow[2][queue] = table_word(33, 1500, 5, 3);

    // access right after the register reset
    // It is served only once the old write has finished, which needs an idle cycle in partition 2.
    fork
      begin
        wait_core(80);
        idle_cycles[2] = 1;
      end
    join_none
    reg_access(1'b0, ADDRESS_ID, 0, word, error);
    require(!error && word == ID_VALUE, "first access after the register reset not served");
    idle_cycles[2] = 1;
    wait_core(4);
    reg_read_expect(partition_address(2, LOCAL_TABLE + 12'(queue)), table_shadow[2][queue]);
    wait_core(200);

    // a write accepted by the core before the register reset completes and is not acknowledged
    @(posedge clk_reg);
    reg_req <= 1'b1;
    reg_write <= 1'b1;
    reg_addr <= ADDRESS_REFILL_LOW;
    reg_wdata <= 2000;
    wait_reg(1);
    #(6.3);
    rst_reg_n = 1'b0;
    @(posedge clk_reg);
    reg_req <= 1'b0;
    #(4.4);
    rst_reg_n = 1'b1;

    // a read in the first cycle after the release gets its own data
    @(posedge clk_reg);
    reg_req <= 1'b1;
    reg_write <= 1'b0;
    reg_addr <= ADDRESS_POOL_SIZE;
    reg_wdata <= 0;
    wait_ack(1'b1);
    require(dut_reg_error === 1'b0 && dut_reg_rdata == POOL_SIZE_RESET, "read in the first cycle after the register reset returned stale data");
    reg_req <= 1'b0;
    wait_ack(1'b0);
    reg_read_expect(ADDRESS_REFILL_LOW, 2000);
    wait_core(200);

    // short core reset under a rising request
    // The core must see the request low before it takes one, so the write has no effect.
    traffic_on = 1'b0;
    wait_core(20);
    core_reset_window = 1'b1;
    @(posedge clk_reg);
    reg_req <= 1'b1;
    reg_write <= 1'b1;
    reg_addr <= ADDRESS_ALPHA;
    reg_wdata <= 0;
    #(0.5);
    rst_core_n = 1'b0;
    wait_core(3);
    #(0.3);
    rst_core_n = 1'b1;
    wait_ack(1'b1);
    require(dut_reg_error === 1'b1, "write raised across a short core reset not answered with an error");
    reg_req <= 1'b0;
    wait_ack(1'b0);
    clear_scoreboard();
    core_reset_window = 1'b0;
    wait_pool_ready();
    reg_read_expect(ADDRESS_ALPHA, ALPHA_RESET);
    reg_read_expect(ADDRESS_REFILL_LOW, 1024);

    // core reset at each point of one access
    // every position for a read, every third for a write, to keep the run short
    reset_across_access(1'b0, ADDRESS_ID, 0, ID_VALUE, 1);
    reset_across_access(1'b1, ADDRESS_ALPHA, 24'h492492, ALPHA_RESET, 3);

    load_mix(4);
    traffic_on = 1'b1;
    wait_core(300);

    // core reset alone in mid-traffic with an access waiting for its slot
    part_read(5, LOCAL_TABLE + 12'(loaded_queue[5][0]), word);
    background_access(1'b0, partition_address(5, LOCAL_CHARGED_C + 12'(loaded_queue[5][0])), 0);
    wait_core(40);
    core_reset_window = 1'b1;
    #(0.3);
    rst_core_n = 1'b0;
    wait_background();
    require(background_error, "access pending at the core reset was not answered with an error");
    reg_access(1'b0, ADDRESS_ID, 0, word, error);
    require(error, "access during the core reset not answered with an error");
    wait_core(20);
    #(0.45);
    rst_core_n = 1'b1;

    // access right after the core reset
    reg_access(1'b0, ADDRESS_ID, 0, word, error);
    require(error, "access in the first cycle after the core reset not answered with an error");
    wait_core(60);
    traffic_on = 1'b0;
    wait_core(20);
    clear_scoreboard();
    core_reset_window = 1'b0;
    wait_pool_ready();
    reg_read_expect(ADDRESS_ID, ID_VALUE);
    reg_read_expect(ADDRESS_REFILL_LOW, 1024);
    load_mix(4);
    for (int p = 0; p < P; p++) begin
      line_rate(p);
    end
    traffic_on = 1'b1;
    wait_core(400);
    report_counts();
  endtask

  // RATE and FANIN of every estimator of a partition, each average within the given range
  task automatic check_estimators(input int p, input longint average_low, input longint average_high, input int fanin_least);
    logic [31:0] word;
    for (int e = 0; e < ESTIMATORS; e++) begin
      part_read(p, LOCAL_RATE + 12'(e), word);
      if (longint'(word) < average_low || longint'(word) > average_high) begin
        fail($sformatf("partition %0d: RATE_%0d reads %0d, the traffic gives %0d to %0d", p, e, word, average_low, average_high));
      end
      part_read(p, LOCAL_FANIN + 12'(e), word);
      if (int'(word[5:0]) < fanin_least) begin
        fail($sformatf("partition %0d: FANIN_%0d reads %0d sources, at least %0d expected", p, e, word[5:0], fanin_least));
      end
    end
  endtask

  // every estimator of a partition in turn, then one estimator through a long epoch
  task automatic test_estimators();
    logic [31:0] word;
    int queue;
    int epoch;
    int estimator;
    int spacing;
    longint long_start;
    watchdog_cycles = 170000;

    // one queue per estimator and one without, visited in turn
    for (int e = 0; e <= ESTIMATORS; e++) begin
      queue = e < ESTIMATORS ? (e / ESTIMATORS_PER_PORT) * 64 + 16 + e % ESTIMATORS_PER_PORT : 3 * 64 + 60;
      for (int p = 0; p < P; p++) begin
        sweep_queue[p][e] = queue;
      end
    end

    // first close after the reset: no table is loaded, so only field 0 of each port has had charges, none from source 1
    for (int p = 0; p < P; p++) begin
      sweep_count[p] = ESTIMATORS + 1;
      charge_kind[p] = CHARGE_SWEEP;
      charge_percent[p] = 50;
      large_percent[p] = 0;
      source_kind[p] = SOURCE_SPREAD;
      source_low[p] = 2;
      source_spread[p] = 30;
    end
    traffic_on = 1'b1;
    wait_core(int'(release_cycle + EPOCH_LENGTH_RESET + ESTIMATORS + 8 - cycle));
    for (int p = 0; p < P; p++) begin
      part_read(p, LOCAL_FANIN + 12'(p % 2 == 0 ? ESTIMATORS_PER_PORT * (p / 2) : ESTIMATORS - p), word);
    end
    part_read(0, LOCAL_FANIN + 12'(ESTIMATORS_PER_PORT), word);
    part_read(0, LOCAL_RATE + 12'(ESTIMATORS_PER_PORT), word);
    require(word > 0, "partition 0: no charge reached estimator 12 before the first close");
    traffic_on = 1'b0;
    wait_core(20);

    // large charges to every estimator of every partition
    // The sweep visits the estimators with a stride of 2 or -1, so that in each close sweep the close edge
    // of one estimator meets a charge for it. In partitions 1 to 7 that estimator moves from epoch to epoch.
    epoch = (ESTIMATORS + 1) * 72;
    for (int p = 0; p < P; p++) begin
      for (int e = 0; e <= ESTIMATORS; e++) begin
        load_table(p, sweep_queue[p][e], 4095, 4095, e % CLASSES, e < ESTIMATORS ? e % ESTIMATORS_PER_PORT : 15);
      end
    end
    for (int p = 0; p < P; p++) begin
      for (int i = 0; i <= ESTIMATORS; i++) begin
        estimator = ((p % 2 == 0 ? 2 : ESTIMATORS) * i) % (ESTIMATORS + 1);
        sweep_queue[p][i] = estimator < ESTIMATORS ? (estimator / ESTIMATORS_PER_PORT) * 64 + 16 + estimator % ESTIMATORS_PER_PORT : 3 * 64 + 60;
      end
      sweep_next[p] = 0;
    end
    part_write(0, LOCAL_RATE_SHIFT, 0);
    part_write(0, LOCAL_FANIN_THRESHOLD, 29);
    part_write(0, LOCAL_RATE_THRESHOLD, 17000);
    for (int p = 1; p < P; p++) begin
      part_write(p, LOCAL_RATE_SHIFT, p % 4);
      part_write(p, LOCAL_FANIN_THRESHOLD, 17);
      part_write(p, LOCAL_RATE_THRESHOLD, 3000);
    end
    for (int p = 0; p < P; p++) begin
      part_write(p, LOCAL_EPOCH_LENGTH, p == 0 ? epoch : (ESTIMATORS + 1) * 30 + 5 * p + 1);
      charge_percent[p] = 100;
      reclaim_percent[p] = 100;
      cells_low[p] = 228;
      cells_high[p] = 255;
      large_percent[p] = 0;
      reclaim_kind[p] = RECLAIM_FIFO;
      reclaim_target[p] = 0;
    end
    traffic_on = 1'b1;

    // two whole epochs, then every estimator of partition 0 read while the traffic goes on
    wait_core(2 * epoch + 100);
    check_estimators(0, 72 * 228, 72 * 255, 20);

    // estimator 9 alone in partition 0, charged every cycle, so that each of its closes meets a charge
    load_table(0, 9, 4095, 4095, 1, 9);
    single_queue[0] = 9;
    charge_kind[0] = CHARGE_SINGLE;
    cells_low[0] = 255;
    part_write(0, LOCAL_EPOCH_LENGTH, ESTIMATORS + 16);
    wait_core(4 * (ESTIMATORS + 16));
    part_read(0, LOCAL_FANIN + 12'd9, word);
    require(word[5:0] >= 20, $sformatf("FANIN_9 reads %0d under charges from 30 sources", word[5:0]));
    part_read(0, LOCAL_RATE + 12'd9, word);

    // one epoch long enough for the count to pass 2^23 and the charged counter 2^22
    // The estimators of the other partitions are read meanwhile.
    part_write(0, LOCAL_EPOCH_LENGTH, 33000);
    long_start = cycle;
    for (int p = 1; p < P; p++) begin
      check_estimators(p, 1, 31 * 255, 12);
    end
    if (cycle < long_start + 33000 + 100) begin
      wait_core(int'(long_start + 33000 + 100 - cycle));
    end
    require(cycle < long_start + 2 * 33000, "the reads outlasted the second long epoch");
    part_read(0, LOCAL_RATE + 12'd9, word);
    require(word >= 32'h80_0000, $sformatf("RATE_9 reads %0d after an epoch of 33000 charges of 255 cells", word));
    part_read(0, LOCAL_FANIN + 12'd9, word);

    // short epochs again with a shift, so that the next closes start from the large average
    part_write(0, LOCAL_RATE_SHIFT, 1);
    part_write(0, LOCAL_EPOCH_LENGTH, ESTIMATORS + 16);
    wait_core(2 * (ESTIMATORS + 16));
    part_read(0, LOCAL_RATE + 12'd9, word);
    require(model_charged(0, 9) >= 64'h40_0000, $sformatf("charged of queue 9 only %0d", model_charged(0, 9)));

    // each slot access leaves the skid held, so one idle cycle frees the slot for the next
    for (int copy = 0; copy < 2; copy++) begin
      idle_cycles[0] = 1;
      wait_core(4);
      part_read(0, (copy == 0 ? LOCAL_CHARGED_C : LOCAL_CHARGED_R) + 12'd9, word);
    end
    traffic_on = 1'b0;
    quiesce();
    check_ledgers(0, 9, 1'b1, 1'b1);

    // every estimator charged again
    charge_kind[0] = CHARGE_SWEEP;
    cells_low[0] = 228;
    traffic_on = 1'b1;

    // a restart at the edge before an epoch end cancels that end, and the shortest epoch follows
    // The second write is raised a fixed number of register cycles after the first, and the first
    // epoch is that many core cycles plus one long, so that the second write takes effect when
    // the counter holds its length minus 2.
    wait_core(100);
    spacing = 15;
    @(posedge clk_reg);
    fork
      part_write(1, LOCAL_EPOCH_LENGTH, int'(reg_period_ns / period_ns) * spacing + 1);
      wait_reg(spacing);
    join
    part_write(1, LOCAL_EPOCH_LENGTH, ESTIMATORS);
    require(cancelled_ends == 1, $sformatf("partition 1: %0d restarts at the edge before an epoch end, 1 intended", cancelled_ends));
    wait_core(4 * ESTIMATORS);
    for (int e = 0; e < ESTIMATORS; e = e + 5) begin
      part_read(1, LOCAL_RATE + 12'(e), word);
      part_read(1, LOCAL_FANIN + 12'(e), word);
    end
    part_write(1, LOCAL_EPOCH_LENGTH, (ESTIMATORS + 1) * 30 + 6);

    // one more epoch of every partition, then a core reset in mid-traffic
    wait_core((ESTIMATORS + 1) * 31 + 40);
    core_reset_window = 1'b1;
    #(0.3);
    rst_core_n = 1'b0;
    wait_core(20);
    #(0.45);
    rst_core_n = 1'b1;
    release_cycle = cycle;
    wait_core(60);
    traffic_on = 1'b0;
    wait_core(20);
    clear_scoreboard();
    core_reset_window = 1'b0;
    wait_pool_ready();

    // estimators and the epoch counter start again; the tables are clear, so the charges reach field 0 of each port
    for (int p = 0; p < P; p++) begin
      sweep_count[p] = ESTIMATORS + 1;
    end
    traffic_on = 1'b1;
    wait_core(int'(release_cycle + EPOCH_LENGTH_RESET + ESTIMATORS + 8 - cycle));
    for (int p = 0; p < P; p++) begin
      for (int e = 0; e < ESTIMATORS; e++) begin
        part_read(p, LOCAL_RATE + 12'(e), word);
        if (e % ESTIMATORS_PER_PORT == 0) begin
          require(word > 0, $sformatf("partition %0d: RATE_%0d reads 0 after the first close since the core reset", p, e));
          part_read(p, LOCAL_FANIN + 12'(e), word);
        end
      end
    end
    report_counts();
  endtask

  // random mix
  task automatic random_access();
    int p;
    int q;
    int choice;
    logic [31:0] word;
    bit error;
    p = sequence_range(0, P - 1);
    q = loaded_count[p] > 0 ? loaded_queue[p][sequence_range(0, loaded_count[p] - 1)] : sequence_range(0, QUEUES - 1);
    choice = sequence_range(0, 15);
    case (choice)
      0: try_load_table(p, q, sequence_range(0, 3) == 0 ? 4095 : sequence_range(0, 600), sequence_range(0, 3) == 0 ? 4095 : sequence_range(0, 2000),
                        sequence_range(0, 7), sequence_range(0, 15));
      1: reg_write_ok(ADDRESS_ALPHA, sequence_random() & 24'hFFFFFF);
      2: part_write(p, LOCAL_BOOST, sequence_random() & 16'hFFFF);
      3: reg_access(1'b1, partition_address(p, LOCAL_EPOCH_LENGTH), sequence_range(0, ESTIMATORS + 16), word, error);
      4: part_write(p, LOCAL_FANIN_THRESHOLD, sequence_range(0, 12));
      5: part_write(p, LOCAL_RATE_THRESHOLD, sequence_range(0, 200));
      6: part_write(p, LOCAL_RATE_SHIFT, sequence_range(0, 7));
      7: reg_access(1'b1, ADDRESS_REFILL_LOW, sequence_range(0, 3000), word, error);
      8: reg_access(1'b1, ADDRESS_REFILL_CHUNK, sequence_range(0, 3000), word, error);
      9: reg_access(1'b1, ADDRESS_POOL_SIZE, sequence_range(0, 3) == 0 ? sequence_random() & 32'h1FFFFF : sequence_range(100000, 300000), word, error);
      10: reg_access(1'b0, partition_address(p, 12'(sequence_range(1, 8)) * 12'h100 + 12'(q)), 0, word, error);
      11: reg_access(1'b0, partition_address(p, 12'(sequence_range(12, 15)) * 12'h100 + 12'(sequence_range(0, 40))), 0, word, error);
      12: reg_access(1'b0, 16'(sequence_range(0, 47)), 0, word, error);
      13: reg_access(sequence_range(0, 1) == 1, 16'(sequence_random()), sequence_random(), word, error);
      14: idle_cycles[p] = sequence_range(1, 3);
      default: reg_access(1'b0, partition_address(p, LOCAL_TABLE + 12'(q)), 0, word, error);
    endcase
    if (choice == 13) begin
      // a random address may hit a table entry
      clear_table_knowledge();
    end
  endtask

  task automatic clear_table_knowledge();
    for (int p = 0; p < P; p++) begin
      for (int q = 0; q < QUEUES; q++) begin
        ever_loaded[p][q] = 1'b1;
      end
    end
  endtask

  task automatic random_traffic(input int p);
    int roll;
    roll = sequence_range(0, 9);
    charge_percent[p] = roll < 5 ? 100 : sequence_range(0, 100);
    reclaim_percent[p] = roll < 5 ? 100 : sequence_range(0, 100);
    charge_kind[p] = sequence_range(0, 3) == 0 ? CHARGE_SINGLE : CHARGE_MIX;
    single_queue[p] = loaded_count[p] > 0 ? loaded_queue[p][sequence_range(0, loaded_count[p] - 1)] : 0;
    cells_low[p] = sequence_range(0, 4);
    cells_high[p] = cells_low[p] + sequence_range(0, 12);
    large_percent[p] = sequence_range(0, 20);
    unloaded_percent[p] = sequence_range(0, 15);
    source_kind[p] = sequence_range(0, 2);
    source_fixed[p] = sequence_range(0, 31);
    source_spread[p] = sequence_range(1, 32);
    roll = sequence_range(0, 19);
    reclaim_kind[p] = roll < 15 ? RECLAIM_FIFO : (roll < 19 ? RECLAIM_ECHO : RECLAIM_OVER);
    echo_lag[p] = sequence_range(0, 4);
    reclaim_small[p] = sequence_range(1, 8);
    reclaim_target[p] = sequence_range(0, 800);
  endtask

  task automatic test_random();
    int steps;
    watchdog_cycles = 80000;
    sequence_state = sequence_state ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    traffic_state = traffic_state ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    for (int i = 0; i < 8; i++) begin
      void'(sequence_random());
      void'(traffic_random());
    end
    load_mix(6);
    for (int p = 0; p < P; p++) begin
      random_traffic(p);
      part_write(p, LOCAL_EPOCH_LENGTH, sequence_range(ESTIMATORS, ESTIMATORS + 64));
      part_write(p, LOCAL_FANIN_THRESHOLD, sequence_range(1, 8));
      part_write(p, LOCAL_RATE_THRESHOLD, sequence_range(4, 100));
      part_write(p, LOCAL_BOOST, sequence_random() & 16'hFFFF);
    end
    traffic_on = 1'b1;
    steps = 60;
    for (int step = 0; step < steps; step++) begin
      if (sequence_range(0, 3) == 0) begin
        random_traffic(sequence_range(0, P - 1));
      end
      random_access();
      wait_core(sequence_range(0, 60));
      if (step == steps / 2 && sequence_range(0, 1) == 0) begin
        quiesce();
        check_conservation("midway");
        traffic_on = 1'b1;
      end
    end
    report_counts();
  endtask

  // main sequence
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    default_traffic();
    clear_scoreboard();
    for (int p = 0; p < P; p++) begin
      verdict_count[p] = 0;
      admit_count[p] = 0;
      borrow_count[p] = 0;
      refuse_count[p] = 0;
      reclaim_count[p] = 0;
      charge_count[p] = 0;
      sustained_verdicts[p] = 0;
      sustained_first[p] = 0;
      sustained_last[p] = 0;
      sustained_reclaims[p] = 0;
    end
    reset_both();
    reg_read_expect(ADDRESS_ID, ID_VALUE);
    case (test_name)
      "workload": test_workload();
      "same_queue": test_same_queue();
      "access": test_access();
      "exhaustion": test_exhaustion();
      "limits": test_limits();
      "refill_stop_size": begin
        watchdog_cycles = 60000;
        test_refill_stop_size();
      end
      "refill_stop_low": begin
        watchdog_cycles = 60000;
        test_refill_stop_low();
      end
      "resets": test_resets();
      "estimators": test_estimators();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    final_checks();
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule

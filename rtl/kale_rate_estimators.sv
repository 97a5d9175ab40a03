module kale_rate_estimators (
  input  logic clk_core,
  input  logic rst_n,
  input  logic scan_en,
  input  logic update_valid,
  input  logic [kale_pkg::ESTIMATOR_W-1:0] update_index,
  input  logic [7:0] update_cells,
  input  logic [4:0] update_source,
  input  logic [15:0] epoch_length,
  input  logic epoch_restart,
  input  logic [2:0] rate_shift,
  input  logic [5:0] fanin_threshold,
  input  logic [23:0] rate_threshold,
  output logic [kale_pkg::ESTIMATORS-1:0] incast,
  input  logic [kale_pkg::ESTIMATOR_W-1:0] read_index,
  output logic [23:0] read_rate,
  output logic [5:0] read_fanin,
  output logic read_incast
);

  import kale_pkg::*;

  localparam logic [ESTIMATOR_W-1:0] LAST_INDEX = ESTIMATOR_W'(ESTIMATORS - 1);

  // epoch counter
  // The counter is held plus two, so that its increment also shows one cycle ahead that the next
  // edge ends an epoch, and the end itself comes from a flop. With a length of 0 it runs freely
  // and ends nothing, because a new length always comes with a restart.
  logic [15:0] epoch_position;
  logic [15:0] epoch_position_next;
  logic epoch_near;
  logic epoch_near_next;
  logic epoch_end;
  logic epoch_end_next;

  assign epoch_position_next = epoch_position + 16'd1;
  assign epoch_near_next = epoch_length != 16'd0 && epoch_position_next == epoch_length && !epoch_restart;
  assign epoch_end_next = epoch_near && !epoch_restart;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      epoch_position <= 16'd2;
      epoch_near <= 1'b0;
      epoch_end <= 1'b0;
    end else begin
      epoch_position <= (epoch_restart || epoch_end) ? 16'd2 : epoch_position_next;
      epoch_near <= epoch_near_next;
      epoch_end <= epoch_end_next;
    end
  end

  // close sweep
  // An epoch end closes estimator 0, then one estimator per edge. The closing unit reads each
  // estimator two edges before its close, so estimator 0 is read in every idle cycle and
  // estimator 1 as soon as the next edge may end the epoch. A restart that cancels that end
  // leaves an unused read.
  logic [ESTIMATOR_W-1:0] prepare_index;
  logic prepare;
  logic sweep_running;
  logic closing;
  logic [ESTIMATOR_W-1:0] close_index;

  assign prepare = epoch_near_next || prepare_index != '0;
  assign closing = epoch_end || sweep_running;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      prepare_index <= '0;
      sweep_running <= 1'b0;
    end else begin
      if (epoch_near_next)
        prepare_index <= ESTIMATOR_W'(1);
      else if (epoch_end_next)
        prepare_index <= ESTIMATOR_W'(2);
      else if (prepare_index > ESTIMATOR_W'(1) && prepare_index != LAST_INDEX)
        prepare_index <= prepare_index + 1'b1;
      else
        prepare_index <= '0;
      sweep_running <= closing && close_index != LAST_INDEX;
    end
  end

  // estimator state
  logic [COUNT_W-1:0] counts [ESTIMATORS];
  logic [31:0] maps [ESTIMATORS];
  logic [COUNT_W-1:0] averages [ESTIMATORS];
  logic [5:0] fanins [ESTIMATORS];
  logic [ESTIMATORS-1:0] stale;

  // charge update through one adder
  // A charge at its estimator's close edge, or the first one after a close, starts from zero.
  logic charge_fresh;
  logic [COUNT_W:0] charge_sum;
  logic [COUNT_W-1:0] count_write;
  logic [31:0] source_bit;
  logic [31:0] map_write;

  assign charge_fresh = stale[update_index] || (closing && close_index == update_index);
  assign charge_sum = {1'b0, counts[update_index]} + (COUNT_W + 1)'(update_cells);

  // reset goes through the shared write values, and every gate opens during reset
  always_comb begin
    if (!rst_n)
      count_write = '0;
    else if (charge_fresh)
      count_write = COUNT_W'(update_cells);
    else if (charge_sum[COUNT_W])
      count_write = '1;
    else
      count_write = charge_sum[COUNT_W-1:0];
  end

  assign source_bit = 32'd1 << update_source;
  assign map_write = rst_n ? (charge_fresh ? '0 : maps[update_index]) | source_bit : '0;

  // closing unit
  logic [COUNT_W-1:0] close_average;
  logic [5:0] close_fanin;
  logic close_incast;
  logic [COUNT_W-1:0] average_write;
  logic [5:0] fanin_write;
  logic incast_write;

  kale_estimator_close u_close (
    .clk_core          (clk_core),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .prepare           (prepare),
    .prepare_index     (prepare_index),
    .prepare_count     (stale[prepare_index] ? '0 : counts[prepare_index]),
    .prepare_map       (stale[prepare_index] ? '0 : maps[prepare_index]),
    .prepare_average   (averages[prepare_index]),
    .update_valid      (update_valid),
    .update_index      (update_index),
    .update_cells      (update_cells),
    .update_source_bit (source_bit),
    .rate_shift        (rate_shift),
    .fanin_threshold   (fanin_threshold),
    .rate_threshold    (rate_threshold),
    .close_index       (close_index),
    .close_average     (close_average),
    .close_fanin       (close_fanin),
    .close_incast      (close_incast)
  );

  // close values, zero in reset
  assign average_write = close_average & {COUNT_W{rst_n}};
  assign fanin_write = close_fanin & {6{rst_n}};
  assign incast_write = close_incast && rst_n;

  // estimators
  for (genvar e = 0; e < ESTIMATORS; e++) begin : gen_estimator
    logic charge_hit;
    logic close_hit;
    logic charge_clk;
    logic close_clk;
    logic [COUNT_W-1:0] count;
    logic [31:0] source_map;
    logic [COUNT_W-1:0] average;
    logic [5:0] fanin;
    logic incast_flag;
    logic stale_flag;

    assign charge_hit = update_valid && update_index == ESTIMATOR_W'(e);
    assign close_hit = closing && close_index == ESTIMATOR_W'(e);

    kale_clock_gate u_charge_gate (
      .clk       (clk_core),
      .enable    (charge_hit || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (charge_clk)
    );

    kale_clock_gate u_close_gate (
      .clk       (clk_core),
      .enable    (close_hit || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (close_clk)
    );

    always_ff @(posedge charge_clk) begin
      count <= count_write;
      source_map <= map_write;
    end

    always_ff @(posedge close_clk) begin
      average <= average_write;
      fanin <= fanin_write;
      incast_flag <= incast_write;
    end

    // a close without a charge leaves count and map in place and marks them stale
    always_ff @(posedge clk_core) begin
      if (!rst_n || charge_hit)
        stale_flag <= 1'b0;
      else if (close_hit)
        stale_flag <= 1'b1;
    end

    assign counts[e] = count;
    assign maps[e] = source_map;
    assign averages[e] = average;
    assign fanins[e] = fanin;
    assign stale[e] = stale_flag;
    assign incast[e] = incast_flag;
  end

  // register read
  assign read_rate = averages[read_index];
  assign read_fanin = fanins[read_index];
  assign read_incast = incast[read_index];

endmodule

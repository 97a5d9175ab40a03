module kale_rate_estimator (
  input  logic clk_core,
  input  logic rst_n,
  input  logic scan_en,
  input  logic update,
  input  logic [7:0] update_cells,
  input  logic [4:0] update_source,
  input  logic epoch_end,
  input  logic [2:0] rate_shift,
  input  logic [5:0] fanin_threshold,
  input  logic [23:0] rate_threshold,
  output logic [23:0] average,
  output logic [5:0] fanin,
  output logic incast
);

  // The epoch count is kept as its difference from the average, and the map's
  // population as a running count, so that the epoch-end update is one shift and
  // one carry-save addition deep instead of a popcount, a subtract and an add.
  logic gated_clk;
  logic [24:0] difference;
  logic [31:0] source_map;
  logic [5:0] source_count;
  logic [31:0] source_bit;

  kale_clock_gate u_clock_gate (
    .clk(clk_core),
    .enable(update | epoch_end | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(gated_clk)
  );

  assign source_bit = 32'd1 << update_source;

  // count saturation, from average + difference + cells
  logic [25:0] count_a;
  logic [25:0] count_b;
  logic [25:0] count_c;
  logic [25:0] count_sum;
  logic [24:0] count_carry;
  logic [25:0] count_next;
  logic count_saturated;
  logic [24:0] difference_charged;

  assign count_a = {2'b00, average};
  assign count_b = {difference[24], difference};
  assign count_c = {18'd0, update_cells};
  assign count_sum = count_a ^ count_b ^ count_c;
  assign count_carry = (count_a[24:0] & count_b[24:0]) | (count_a[24:0] & count_c[24:0]) | (count_b[24:0] & count_c[24:0]);
  assign count_next = count_sum + {count_carry, 1'b0};
  assign count_saturated = count_next >= 26'h100_0000;

  // a saturated count of 2^24 - 1 leaves a difference of ~average
  assign difference_charged = count_saturated ? {1'b0, ~average} : difference + {17'd0, update_cells};

  // exponential average
  logic [24:0] shifted;
  logic [23:0] average_next;

  assign shifted = $signed(difference) >>> rate_shift;
  assign average_next = average + shifted[23:0];

  // new average against the rate threshold
  logic [25:0] rate_a;
  logic [25:0] rate_b;
  logic [25:0] rate_c;
  logic [25:0] rate_sum;
  logic [24:0] rate_carry;
  logic [25:0] rate_margin;
  logic rate_reached;

  assign rate_a = {2'b00, average};
  assign rate_b = {shifted[24], shifted};
  assign rate_c = ~{2'b00, rate_threshold};
  assign rate_sum = rate_a ^ rate_b ^ rate_c;
  assign rate_carry = (rate_a[24:0] & rate_b[24:0]) | (rate_a[24:0] & rate_c[24:0]) | (rate_b[24:0] & rate_c[24:0]);
  assign rate_margin = rate_sum + {rate_carry, 1'b1};
  assign rate_reached = $signed(rate_margin) >= 0;

  // difference for the next epoch, new count minus new average
  logic [8:0] count_restart_plus_one;
  logic [24:0] restart_a;
  logic [24:0] restart_b;
  logic [24:0] restart_c;
  logic [24:0] restart_sum;
  logic [23:0] restart_carry;
  logic [24:0] difference_restart;

  assign count_restart_plus_one = update ? {1'b0, update_cells} + 9'd1 : 9'd1;
  assign restart_a = {16'd0, count_restart_plus_one};
  assign restart_b = ~{1'b0, average};
  assign restart_c = ~shifted;
  assign restart_sum = restart_a ^ restart_b ^ restart_c;
  assign restart_carry = (restart_a[23:0] & restart_b[23:0]) | (restart_a[23:0] & restart_c[23:0]) | (restart_b[23:0] & restart_c[23:0]);
  assign difference_restart = restart_sum + {restart_carry, 1'b1};

  // state
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      difference <= '0;
      source_map <= '0;
      source_count <= '0;
      average <= '0;
      fanin <= '0;
      incast <= 1'b0;
    end else if (epoch_end) begin
      average <= average_next;
      fanin <= source_count;
      incast <= (source_count >= fanin_threshold) & rate_reached;
      difference <= difference_restart;
      source_map <= update ? source_bit : 32'd0;
      source_count <= update ? 6'd1 : 6'd0;
    end else if (update) begin
      difference <= difference_charged;
      source_map <= source_map | source_bit;
      source_count <= source_count + {5'd0, ~source_map[update_source]};
    end
  end

endmodule

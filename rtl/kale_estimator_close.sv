module kale_estimator_close
  import kale_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // estimator read two edges before its close
  input  logic                   prepare,
  input  logic [ESTIMATOR_W-1:0] prepare_index,
  input  logic [COUNT_W-1:0]     prepare_count,
  input  logic [31:0]            prepare_map,
  input  logic [COUNT_W-1:0]     prepare_average,

  // charge decided at the next edge
  input  logic                   update_valid,
  input  logic [ESTIMATOR_W-1:0] update_index,
  input  logic [CELLS_W-1:0]     update_cells,
  input  logic [31:0]            update_source_bit,

  // registers
  input  logic [2:0]             rate_shift,
  input  logic [5:0]             fanin_threshold,
  input  logic [COUNT_W-1:0]     rate_threshold,

  // values written at the close edge
  output logic [ESTIMATOR_W-1:0] close_index,
  output logic [COUNT_W-1:0]     close_average,
  output logic [5:0]             close_fanin,
  output logic                   close_incast
);

  // read stage, with the charge decided at the read edge
  logic                   prepare_hit;
  logic                   ready_valid;
  logic                   ready_clk;
  logic [ESTIMATOR_W-1:0] ready_index;
  logic [COUNT_W-1:0]     ready_count;
  logic [CELLS_W-1:0]     ready_cells;
  logic [31:0]            ready_map;
  logic [COUNT_W-1:0]     ready_average;

  assign prepare_hit = update_valid && update_index == prepare_index;

  kale_clock_gate u_ready_gate (
    .clk       (clk_core),
    .enable    (prepare),
    .scan_en   (scan_en),
    .gated_clk (ready_clk)
  );

  always_ff @(posedge ready_clk) begin
    ready_index <= prepare_index;
    ready_count <= prepare_count;
    ready_cells <= prepare_hit ? update_cells : '0;
    ready_map <= prepare_map | (prepare_hit ? update_source_bit : '0);
    ready_average <= prepare_average;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      ready_valid <= 1'b0;
    else
      ready_valid <= prepare;
  end

  // count with the charge decided at the edge before the close
  logic                   ready_hit;
  logic [CELLS_W-1:0]     late_cells;
  logic [31:0]            late_map;
  logic [COUNT_W:0]       total;
  logic [COUNT_W:0]       difference;
  logic [5:0]             population;

  assign ready_hit = update_valid && update_index == ready_index;
  assign late_cells = ready_hit ? update_cells : '0;
  assign late_map = ready_map | (ready_hit ? update_source_bit : '0);
  assign total = (COUNT_W + 1)'(ready_count) + (COUNT_W + 1)'(ready_cells) + (COUNT_W + 1)'(late_cells);

  // a count saturated at 2^24 - 1 is ~average above the average
  assign difference = total[COUNT_W]
                    ? {1'b0, ~ready_average}
                    : total - (COUNT_W + 1)'(ready_average);

  always_comb begin
    population = '0;
    for (int i = 0; i < 32; i++)
      population = population + 6'(late_map[i]);
  end

  // close stage
  logic                   closing_clk;
  logic signed [COUNT_W:0] closing_difference;
  logic [COUNT_W-1:0]     closing_average;
  logic signed [COUNT_W:0] shifted;
  logic [COUNT_W+1:0]     margin;

  kale_clock_gate u_closing_gate (
    .clk       (clk_core),
    .enable    (ready_valid),
    .scan_en   (scan_en),
    .gated_clk (closing_clk)
  );

  always_ff @(posedge closing_clk) begin
    close_index <= ready_index;
    closing_difference <= difference;
    closing_average <= ready_average;
    close_fanin <= population;
  end

  // new average, and its margin over the rate threshold from the same sum
  assign shifted = closing_difference >>> rate_shift;
  assign close_average = closing_average + shifted[COUNT_W-1:0];
  assign margin = {2'b00, closing_average} + {shifted[COUNT_W], shifted} - {2'b00, rate_threshold};
  assign close_incast = !margin[COUNT_W+1] && close_fanin >= fanin_threshold;

endmodule

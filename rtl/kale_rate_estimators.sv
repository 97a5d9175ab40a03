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

  // epoch counter, held as the counter value plus one
  logic [15:0] epoch_position;
  logic epoch_end;

  assign epoch_end = (epoch_length != 16'd0) && (epoch_position == epoch_length);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      epoch_position <= 16'd1;
    end else if (epoch_restart || epoch_end) begin
      epoch_position <= 16'd1;
    end else if (epoch_length != 16'd0) begin
      epoch_position <= epoch_position + 16'd1;
    end
  end

  // estimators
  logic [23:0] average [kale_pkg::ESTIMATORS];
  logic [5:0] fanin [kale_pkg::ESTIMATORS];

  for (genvar e = 0; e < kale_pkg::ESTIMATORS; e++) begin : gen_estimator
    kale_rate_estimator u_estimator (
      .clk_core(clk_core),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .update(update_valid && (update_index == kale_pkg::ESTIMATOR_W'(e))),
      .update_cells(update_cells),
      .update_source(update_source),
      .epoch_end(epoch_end),
      .rate_shift(rate_shift),
      .fanin_threshold(fanin_threshold),
      .rate_threshold(rate_threshold),
      .average(average[e]),
      .fanin(fanin[e]),
      .incast(incast[e])
    );
  end

  // register read
  always_comb begin
    read_rate = '0;
    read_fanin = '0;
    read_incast = 1'b0;
    for (int e = 0; e < kale_pkg::ESTIMATORS; e++) begin
      if (read_index == kale_pkg::ESTIMATOR_W'(e)) begin
        read_rate = average[e];
        read_fanin = fanin[e];
        read_incast = incast[e];
      end
    end
  end

endmodule

module kale_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic data_in,
  output logic data_out
);

  logic sync_stage_0;
  logic sync_stage_1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_stage_0 <= RESET_VALUE;
      sync_stage_1 <= RESET_VALUE;
    end else begin
      sync_stage_0 <= data_in;
      sync_stage_1 <= sync_stage_0;
    end
  end

  assign data_out = sync_stage_1;

endmodule

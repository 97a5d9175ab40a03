module kale_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_sync_n
);

  logic reset_stage_0;
  logic reset_stage_1;

  // the only asynchronous reset in the design
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      reset_stage_0 <= 1'b0;
      reset_stage_1 <= 1'b0;
    end else begin
      reset_stage_0 <= 1'b1;
      reset_stage_1 <= reset_stage_0;
    end
  end

  assign rst_sync_n = reset_stage_1;

endmodule

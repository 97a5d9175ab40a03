module kale_register_port (
  input  logic clk_reg,
  input  logic rst_n,
  input  logic reg_req,
  input  logic reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,
  output logic reg_error,
  output logic request,
  output logic request_write,
  output logic [15:0] request_addr,
  output logic [31:0] request_wdata,
  input  logic busy,
  input  logic done,
  input  logic pool_ready,
  input  logic [31:0] result_rdata,
  input  logic result_error
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    ACK
  } state_t;

  state_t state;
  logic busy_sync;
  logic done_sync;
  logic ready_sync;

  // busy resets high, so no request is taken before the core is seen idle
  kale_sync #(
    .RESET_VALUE(1'b1)
  ) u_busy_sync (
    .clk(clk_reg),
    .rst_n(rst_n),
    .data_in(busy),
    .data_out(busy_sync)
  );

  kale_sync #(
    .RESET_VALUE(1'b0)
  ) u_done_sync (
    .clk(clk_reg),
    .rst_n(rst_n),
    .data_in(done),
    .data_out(done_sync)
  );

  kale_sync #(
    .RESET_VALUE(1'b0)
  ) u_ready_sync (
    .clk(clk_reg),
    .rst_n(rst_n),
    .data_in(pool_ready),
    .data_out(ready_sync)
  );

  // Address, data and direction have no reset. They change only while the core
  // is idle, and an access the core accepted must keep them through a reset here.
  always_ff @(posedge clk_reg) begin
    if (state == IDLE && reg_req && !busy_sync && !done_sync && ready_sync) begin
      request_write <= reg_write;
      request_addr <= reg_addr;
      request_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge clk_reg) begin
    if (!rst_n) begin
      state <= IDLE;
      request <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      reg_error <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (reg_req && !busy_sync && !done_sync) begin
            if (!ready_sync) begin
              reg_ack <= 1'b1;
              reg_rdata <= '0;
              reg_error <= 1'b1;
              state <= ACK;
            end else begin
              request <= 1'b1;
              state <= WAIT;
            end
          end
        end
        WAIT: begin
          if (!ready_sync) begin
            reg_ack <= 1'b1;
            reg_rdata <= '0;
            reg_error <= 1'b1;
            request <= 1'b0;
            state <= ACK;
          end else if (done_sync) begin
            reg_ack <= 1'b1;
            reg_rdata <= result_rdata;
            reg_error <= result_error;
            state <= ACK;
          end
        end
        default: begin
          if (!reg_req) begin
            reg_ack <= 1'b0;
            request <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule

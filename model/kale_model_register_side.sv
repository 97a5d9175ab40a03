module kale_model_register_side
  import kale_pkg::*;
(
  input  logic clk_reg,
  input  logic rst_reg_n,

  input  logic reg_req,
  input  logic reg_write,
  input  logic [REG_ADDR_W-1:0] reg_addr,
  input  logic [DATA_W-1:0] reg_wdata,
  output logic reg_ack,
  output logic [DATA_W-1:0] reg_rdata,
  output logic reg_error,

  input  logic core_busy,
  input  logic core_done,
  input  logic core_ready,
  input  logic [DATA_W-1:0] core_rdata,
  input  logic core_error,
  output logic held_request,
  output logic held_write,
  output logic [REG_ADDR_W-1:0] held_addr,
  output logic [DATA_W-1:0] held_wdata
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    ACK
  } state_t;

  state_t state;
  logic [1:0] reset_stage;
  logic reset_n;
  logic [1:0] busy_sync;
  logic [1:0] done_sync;
  logic [1:0] ready_sync;
  logic busy_s;
  logic done_s;
  logic ready_s;
  logic ack_q;
  logic [DATA_W-1:0] rdata_q;
  logic error_q;

  assign reg_ack = ack_q;
  assign reg_rdata = rdata_q;
  assign reg_error = error_q;
  assign busy_s = busy_sync[1];
  assign done_s = done_sync[1];
  assign ready_s = ready_sync[1];
  assign reset_n = reset_stage[1];

  // reset synchronizer
  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      reset_stage <= 2'b00;
    end else begin
      reset_stage <= {reset_stage[0], 1'b1};
    end
  end

  always_ff @(posedge clk_reg) begin
    if (!reset_n) begin
      busy_sync <= 2'b11;
      done_sync <= 2'b00;
      ready_sync <= 2'b00;
      state <= IDLE;
      ack_q <= 1'b0;
      rdata_q <= '0;
      error_q <= 1'b0;
      held_request <= 1'b0;
      held_write <= 1'b0;
      held_addr <= '0;
      held_wdata <= '0;
    end else begin
      busy_sync <= {busy_sync[0], core_busy};
      done_sync <= {done_sync[0], core_done};
      ready_sync <= {ready_sync[0], core_ready};
      case (state)
        IDLE: begin
          if (reg_req && !busy_s && !done_s) begin
            if (!ready_s) begin
              ack_q <= 1'b1;
              error_q <= 1'b1;
              rdata_q <= '0;
              state <= ACK;
            end else begin
              held_addr <= reg_addr;
              held_write <= reg_write;
              held_wdata <= reg_wdata;
              held_request <= 1'b1;
              state <= WAIT;
            end
          end
        end
        WAIT: begin
          if (!ready_s) begin
            ack_q <= 1'b1;
            error_q <= 1'b1;
            rdata_q <= '0;
            held_request <= 1'b0;
            state <= ACK;
          end else if (done_s) begin
            ack_q <= 1'b1;
            rdata_q <= core_rdata;
            error_q <= core_error;
            state <= ACK;
          end
        end
        default: begin
          if (!reg_req) begin
            ack_q <= 1'b0;
            held_request <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule

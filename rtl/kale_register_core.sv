module kale_register_core (
  input  logic clk_core,
  input  logic rst_n,
  input  logic request,
  input  logic request_write,
  input  logic [15:0] request_addr,
  input  logic [31:0] request_wdata,
  output logic busy,
  output logic done,
  output logic [31:0] result_rdata,
  output logic result_error,
  input  logic pool_ready,
  input  logic [19:0] free,
  input  logic [19:0] pool_size,
  input  logic pool_size_accept,
  output logic pool_size_write,
  output logic [31:0] pool_size_value,
  input  logic [kale_pkg::PARTITIONS-1:0][15:0] allowance,
  input  logic [17:0] level_largest,
  input  logic [kale_pkg::CLASSES-1:0][15:0] threshold,
  output logic [23:0] alpha,
  output logic [15:0] refill_low,
  output logic [15:0] refill_chunk,
  output logic [15:0] refill_level,
  output logic [kale_pkg::PARTITIONS-1:0] cfg_valid,
  output logic cfg_write,
  output logic [11:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic [kale_pkg::PARTITIONS-1:0] cfg_done,
  input  logic [kale_pkg::PARTITIONS-1:0][31:0] cfg_rdata,
  input  logic [kale_pkg::PARTITIONS-1:0] cfg_error
);

  localparam int PARTITIONS = kale_pkg::PARTITIONS;

  typedef enum logic [2:0] {
    WAIT_LOW,
    IDLE,
    SERVE,
    PARTITION,
    DONE
  } state_t;

  state_t state;
  logic request_sync;
  logic access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic [2:0] partition;
  logic [PARTITIONS-1:0] cfg_done_input;
  logic [PARTITIONS-1:0][31:0] cfg_rdata_input;
  logic [PARTITIONS-1:0] cfg_error_input;

  kale_sync #(
    .RESET_VALUE(1'b0)
  ) u_request_sync (
    .clk(clk_core),
    .rst_n(rst_n),
    .data_in(request),
    .data_out(request_sync)
  );

  assign partition = access_addr[14:12];
  assign cfg_write = access_write;
  assign cfg_addr = access_addr[11:0];
  assign cfg_wdata = access_wdata;
  assign pool_size_value = access_wdata;

  // top register decode
  logic serve_top;
  logic [31:0] read_data;
  logic mapped;
  logic read_only;
  logic write_refused;
  logic [18:0] low_with_chunks;
  logic [18:0] chunks_with_low;
  logic [16:0] level_with_low;
  logic [16:0] level_with_chunk;
  logic [17:0] level_held;
  logic pool_size_short;

  assign serve_top = (state == SERVE) && pool_ready && !access_addr[15];
  assign low_with_chunks = {3'b000, access_wdata[15:0]} + {1'b0, refill_chunk, 2'b00};
  assign chunks_with_low = {3'b000, refill_low} + {1'b0, access_wdata[15:0], 2'b00};

  // The pool must hold eight times the larger of the refill level and the largest partition
  // level, so that the free space covers a chunk for any partition below the low mark once
  // nothing is lent (specification, section Refill).
  assign level_with_low = {1'b0, access_wdata[15:0]} + {1'b0, refill_chunk};
  assign level_with_chunk = {1'b0, refill_low} + {1'b0, access_wdata[15:0]};
  assign level_held = level_largest > {2'b00, refill_level} ? level_largest : {2'b00, refill_level};
  assign pool_size_short = (access_wdata[31:21] == 11'd0) && (access_wdata[20:0] < {level_held, 3'b000});

  always_comb begin
    read_data = '0;
    mapped = 1'b1;
    read_only = 1'b1;
    write_refused = 1'b0;
    case (access_addr[14:0])
      15'h0000: read_data = kale_pkg::ID_VALUE;
      15'h0001: begin
        read_data = {12'd0, pool_size};
        read_only = 1'b0;
        write_refused = !pool_size_accept || pool_size_short;
      end
      15'h0002: read_data = {12'd0, free};
      15'h0003: begin
        read_data = {8'd0, alpha};
        read_only = 1'b0;
      end
      15'h0004: begin
        read_data = {16'd0, refill_low};
        read_only = 1'b0;
        write_refused = (access_wdata[15:0] < kale_pkg::REFILL_LOW_MIN) || (low_with_chunks > 19'h0_FFFF)
                        || ({level_with_low, 3'b000} > pool_size);
      end
      15'h0005: begin
        read_data = {16'd0, refill_chunk};
        read_only = 1'b0;
        write_refused = (access_wdata[15:0] == 16'd0) || (chunks_with_low > 19'h0_FFFF)
                        || ({level_with_chunk, 3'b000} > pool_size);
      end
      15'h0006: read_data = {31'd0, pool_ready};
      default: begin
        if (access_addr[14:3] == 12'h002) begin
          read_data = {16'd0, allowance[access_addr[2:0]]};
        end else if (access_addr[14:3] == 12'h004) begin
          read_data = {16'd0, threshold[access_addr[2:0]]};
        end else begin
          mapped = 1'b0;
        end
      end
    endcase
  end

  logic top_error;
  logic top_write;

  assign top_error = !mapped || (access_write && (read_only || write_refused));
  assign top_write = serve_top && access_write && mapped && !read_only;
  assign pool_size_write = top_write && (access_addr[14:0] == 15'h0001) && !pool_size_short;

  // top configuration registers
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      alpha <= kale_pkg::ALPHA_RESET;
      refill_low <= kale_pkg::REFILL_LOW_RESET;
      refill_chunk <= kale_pkg::REFILL_CHUNK_RESET;
      refill_level <= kale_pkg::REFILL_LOW_RESET + kale_pkg::REFILL_CHUNK_RESET;
    end else if (top_write && !write_refused) begin
      case (access_addr[2:0])
        3'd3: alpha <= access_wdata[23:0];
        3'd4: begin
          refill_low <= access_wdata[15:0];
          refill_level <= access_wdata[15:0] + refill_chunk;
        end
        3'd5: begin
          refill_chunk <= access_wdata[15:0];
          refill_level <= refill_low + access_wdata[15:0];
        end
        default: ;
      endcase
    end
  end

  // partition responses
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      cfg_done_input <= '0;
      cfg_error_input <= '0;
    end else begin
      cfg_done_input <= cfg_done;
      cfg_error_input <= cfg_error;
    end
  end

  always_ff @(posedge clk_core) begin
    cfg_rdata_input <= cfg_rdata;
  end

  // The access is captured from the register side once the synchronized request
  // is seen, while address, data and direction are held stable there.
  always_ff @(posedge clk_core) begin
    if (state == IDLE && request_sync) begin
      access_write <= request_write;
      access_addr <= request_addr;
      access_wdata <= request_wdata;
    end
  end

  // access sequence
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      state <= WAIT_LOW;
      busy <= 1'b0;
      done <= 1'b0;
      cfg_valid <= '0;
    end else begin
      cfg_valid <= '0;
      case (state)
        WAIT_LOW: begin
          if (!request_sync) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (request_sync) begin
            busy <= 1'b1;
            state <= SERVE;
          end
        end
        SERVE: begin
          if (!pool_ready || !access_addr[15]) begin
            done <= 1'b1;
            state <= DONE;
          end else begin
            cfg_valid[partition] <= 1'b1;
            state <= PARTITION;
          end
        end
        PARTITION: begin
          if (cfg_done_input[partition]) begin
            done <= 1'b1;
            state <= DONE;
          end
        end
        default: begin
          if (!request_sync) begin
            busy <= 1'b0;
            done <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // The results have no reset and load only with done low. After a core reset has cleared done,
  // the register side can still read done high for two of its edges and take these as the result.
  always_ff @(posedge clk_core) begin
    if (rst_n && state == SERVE && !pool_ready) begin
      result_rdata <= '0;
      result_error <= 1'b1;
    end else if (rst_n && state == SERVE && !access_addr[15]) begin
      result_rdata <= (top_error || access_write) ? 32'd0 : read_data;
      result_error <= top_error;
    end else if (rst_n && state == PARTITION && cfg_done_input[partition]) begin
      result_rdata <= (cfg_error_input[partition] || access_write) ? 32'd0 : cfg_rdata_input[partition];
      result_error <= cfg_error_input[partition];
    end
  end

endmodule

module kale_pool_accountant (
  input  logic clk_core,
  input  logic rst_n,
  input  logic [kale_pkg::PARTITIONS-1:0][7:0] pool_repaid,
  input  logic [kale_pkg::PARTITIONS-1:0][15:0] allowance,
  input  logic grant,
  input  logic [15:0] refill_level,
  input  logic [15:0] refill_chunk,
  input  logic [23:0] alpha,
  input  logic pool_size_write,
  input  logic [31:0] pool_size_value,
  output logic pool_size_accept,
  output logic [19:0] pool_size,
  output logic [19:0] free,
  output logic [kale_pkg::CLASSES-1:0][15:0] threshold,
  output logic [kale_pkg::PARTITIONS/2-1:0][kale_pkg::CLASSES*16-1:0] pool_threshold
);

  localparam int PARTITIONS = kale_pkg::PARTITIONS;
  localparam int COLUMNS = kale_pkg::PARTITIONS / 2;
  localparam int CLASSES = kale_pkg::CLASSES;

  // repayment adder tree
  logic [PARTITIONS-1:0][7:0] repaid_input;
  logic [PARTITIONS/2-1:0][8:0] repaid_pair;
  logic [10:0] repaid_total;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      repaid_input <= '0;
      repaid_pair <= '0;
      repaid_total <= '0;
    end else begin
      repaid_input <= pool_repaid;
      for (int j = 0; j < PARTITIONS / 2; j++) begin
        repaid_pair[j] <= {1'b0, repaid_input[2 * j]} + {1'b0, repaid_input[2 * j + 1]};
      end
      repaid_total <= {2'b00, repaid_pair[0]} + {2'b00, repaid_pair[1]} + {2'b00, repaid_pair[2]} + {2'b00, repaid_pair[3]};
    end
  end

  // pool size write check
  logic [22:0] write_margin;

  assign write_margin = {3'b000, free} + {3'b000, pool_size_value[19:0]} - {3'b000, pool_size} - {7'd0, refill_chunk};
  assign pool_size_accept = (pool_size_value[31:20] == 12'd0) && ($signed(write_margin) >= 0);

  // The four candidates are formed in parallel so that the late grant and write
  // decisions only select among them.
  logic [22:0] free_keep;
  logic [22:0] free_grant;
  logic [22:0] free_resize;
  logic [22:0] free_resize_grant;
  logic [22:0] free_sum;
  logic resize;

  assign free_keep = {3'b000, free} + {12'd0, repaid_total};
  assign free_grant = {3'b000, free} + {12'd0, repaid_total} - {7'd0, refill_chunk};
  assign free_resize = {3'b000, free} + {12'd0, repaid_total} + {3'b000, pool_size_value[19:0]} - {3'b000, pool_size};
  assign free_resize_grant = {3'b000, free} + {12'd0, repaid_total} + {3'b000, pool_size_value[19:0]} - {3'b000, pool_size} - {7'd0, refill_chunk};
  assign resize = pool_size_write && pool_size_accept;

  always_comb begin
    case ({resize, grant})
      2'b00: free_sum = free_keep;
      2'b01: free_sum = free_grant;
      2'b10: free_sum = free_resize;
      default: free_sum = free_resize_grant;
    endcase
  end

  // free space, saturating at the top
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      free <= kale_pkg::POOL_SIZE_RESET;
      pool_size <= kale_pkg::POOL_SIZE_RESET;
    end else begin
      free <= (free_sum > 23'h0F_FFFF) ? 20'hF_FFFF : free_sum[19:0];
      if (resize) begin
        pool_size <= pool_size_value[19:0];
      end
    end
  end

  // allowance total
  // Each allowance counts up to one refill level, low mark + chunk. More than that is left behind
  // by a lowered low mark or chunk and serves the queues of its own partition alone.
  logic [PARTITIONS-1:0][15:0] allowance_counted;
  logic [18:0] allowance_total;

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      allowance_counted[p] = (allowance[p] > refill_level) ? refill_level : allowance[p];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      allowance_total <= '0;
    end else begin
      allowance_total <= {3'b000, allowance_counted[0]} + {3'b000, allowance_counted[1]} + {3'b000, allowance_counted[2]}
        + {3'b000, allowance_counted[3]} + {3'b000, allowance_counted[4]} + {3'b000, allowance_counted[5]}
        + {3'b000, allowance_counted[6]} + {3'b000, allowance_counted[7]};
    end
  end

  // class thresholds
  // Allowance is pool space that no queue holds yet, so the thresholds count it as free.
  logic [20:0] idle;
  logic [CLASSES-1:0][15:0] threshold_next;

  assign idle = {1'b0, free} + {2'b00, allowance_total};

  always_comb begin
    for (int k = 0; k < CLASSES; k++) begin
      logic [20:0] shifted;
      shifted = idle >> alpha[3 * k +: 3];
      threshold_next[k] = (shifted[20:16] != 5'd0) ? 16'hFFFF : shifted[15:0];
    end
  end

  // One copy of the thresholds per column of partitions, to split the fanout.
  // These registers are equal by design and must not be merged by synthesis.
  for (genvar c = 0; c < COLUMNS; c++) begin : gen_column
    (* keep *) logic [CLASSES*16-1:0] column_threshold;

    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        column_threshold <= '0;
      end else begin
        column_threshold <= threshold_next;
      end
    end

    assign pool_threshold[c] = column_threshold;
  end

  // register reads use the first column
  for (genvar k = 0; k < CLASSES; k++) begin : gen_class
    assign threshold[k] = pool_threshold[0][16 * k +: 16];
  end

endmodule

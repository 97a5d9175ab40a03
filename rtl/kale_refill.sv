module kale_refill (
  input  logic clk_core,
  input  logic rst_n,
  input  logic [kale_pkg::PARTITIONS-1:0][15:0] pool_allowance,
  input  logic [19:0] free,
  input  logic [15:0] refill_low,
  input  logic [15:0] refill_chunk,
  output logic [kale_pkg::PARTITIONS-1:0][15:0] pool_refill,
  output logic grant,
  output logic [kale_pkg::PARTITIONS-1:0][15:0] allowance,
  output logic [17:0] level_largest
);

  localparam int PARTITIONS = kale_pkg::PARTITIONS;

  logic [PARTITIONS-1:0] granted;
  logic [PARTITIONS-1:0][15:0] refill_previous;
  logic [PARTITIONS-1:0][16:0] pending_older;
  logic [PARTITIONS-1:0][17:0] pending_older_chunk;
  logic [PARTITIONS-1:0] pointer;
  logic [PARTITIONS-1:0] eligible;
  logic [PARTITIONS-1:0] blocked;
  logic [PARTITIONS-1:0] grant_select;
  logic free_enough;
  logic [PARTITIONS-1:0][17:0] level;
  logic [17:0] level_max;

  // Grants in flight are kept as the two older ones summed, with and without the
  // chunk, so that the newest grant only selects between two precomputed sums.
  for (genvar p = 0; p < PARTITIONS; p++) begin : gen_level
    logic [17:0] pending;
    logic [19:0] level_a;
    logic [19:0] level_b;
    logic [19:0] level_c;
    logic [19:0] level_sum;
    logic [18:0] level_carry;
    logic [19:0] level_minus_low;

    assign pending = granted[p] ? pending_older_chunk[p] : {1'b0, pending_older[p]};

    // level below the low mark, as the sign of allowance + pending - low
    assign level_a = {4'd0, allowance[p]};
    assign level_b = {2'd0, pending};
    assign level_c = ~{4'd0, refill_low};
    assign level_sum = level_a ^ level_b ^ level_c;
    assign level_carry = (level_a[18:0] & level_b[18:0]) | (level_a[18:0] & level_c[18:0]) | (level_b[18:0] & level_c[18:0]);
    assign level_minus_low = level_sum + {level_carry, 1'b1};
    assign eligible[p] = $signed(level_minus_low) < 0;
    assign level[p] = {2'b00, allowance[p]} + pending;
  end

  // the largest level, as a tree of pairwise maxima, which bounds every allowance until a grant
  // at a raised low mark or chunk
  logic [3:0][17:0] level_max_4;
  logic [1:0][17:0] level_max_2;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      level_max_4[k] = level[2 * k] > level[2 * k + 1] ? level[2 * k] : level[2 * k + 1];
    end
    for (int k = 0; k < 2; k++) begin
      level_max_2[k] = level_max_4[2 * k] > level_max_4[2 * k + 1] ? level_max_4[2 * k] : level_max_4[2 * k + 1];
    end
    level_max = level_max_2[0] > level_max_2[1] ? level_max_2[0] : level_max_2[1];
  end

  // round robin from the pointer
  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      blocked[p] = 1'b0;
      for (int q = 0; q < PARTITIONS; q++) begin
        for (int k = 0; k < PARTITIONS; k++) begin
          if ((q - k + PARTITIONS) % PARTITIONS < (p - k + PARTITIONS) % PARTITIONS) begin
            blocked[p] = blocked[p] | (pointer[k] & eligible[q]);
          end
        end
      end
    end
  end

  assign free_enough = free >= {4'd0, refill_chunk};
  assign grant_select = eligible & ~blocked & {PARTITIONS{free_enough}};
  assign grant = free_enough & (|eligible);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      allowance <= '0;
      pool_refill <= '0;
      granted <= '0;
      refill_previous <= '0;
      pending_older <= '0;
      pending_older_chunk <= '0;
      pointer <= PARTITIONS'(1);
      level_largest <= '0;
    end else begin
      allowance <= pool_allowance;
      level_largest <= level_max;
      granted <= grant_select;
      refill_previous <= pool_refill;
      for (int p = 0; p < PARTITIONS; p++) begin
        pool_refill[p] <= grant_select[p] ? refill_chunk : 16'd0;
        pending_older[p] <= {1'b0, pool_refill[p]} + {1'b0, refill_previous[p]};
        pending_older_chunk[p] <= {2'b00, pool_refill[p]} + {2'b00, refill_previous[p]} + {2'b00, refill_chunk};
      end
      if (grant) begin
        pointer <= {grant_select[PARTITIONS-2:0], grant_select[PARTITIONS-1]};
      end
    end
  end

endmodule

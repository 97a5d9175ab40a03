module kale_top (
  input  logic clk_core,
  input  logic clk_reg,
  input  logic rst_core_n,
  input  logic rst_reg_n,
  input  logic [7:0] charge_valid,
  input  logic [63:0] charge_queue,
  input  logic [63:0] charge_cells,
  input  logic [39:0] charge_source,
  input  logic [63:0] charge_tag,
  output logic [7:0] verdict_valid,
  output logic [63:0] verdict_tag,
  output logic [7:0] verdict_admit,
  output logic [7:0] verdict_borrowed,
  input  logic [7:0] reclaim_valid,
  input  logic [63:0] reclaim_queue,
  input  logic [63:0] reclaim_cells,
  output logic [15:0] pool_status,
  output logic pool_ready,
  input  logic reg_req,
  input  logic reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,
  output logic reg_error,
  input  logic scan_en,
  input  logic [33:0] scan_in,
  output logic [33:0] scan_out
);

  localparam int PARTITIONS = kale_pkg::PARTITIONS;
  localparam int CLASSES = kale_pkg::CLASSES;
  localparam int TAG_W = kale_pkg::TAG_W;

  // reset synchronizers
  logic core_reset_n;
  logic reg_reset_n;

  kale_reset_sync u_core_reset_sync (
    .clk(clk_core),
    .rst_async_n(rst_core_n),
    .rst_sync_n(core_reset_n)
  );

  kale_reset_sync u_reg_reset_sync (
    .clk(clk_reg),
    .rst_async_n(rst_reg_n),
    .rst_sync_n(reg_reset_n)
  );

  // input registers beside the pins
  logic [7:0] charge_valid_q;
  logic [63:0] charge_queue_q;
  logic [63:0] charge_cells_q;
  logic [39:0] charge_source_q;
  logic [63:0] charge_tag_q;
  logic [7:0] reclaim_valid_q;
  logic [63:0] reclaim_queue_q;
  logic [63:0] reclaim_cells_q;

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      charge_valid_q <= '0;
      reclaim_valid_q <= '0;
    end else begin
      charge_valid_q <= charge_valid & {8{pool_ready}};
      reclaim_valid_q <= reclaim_valid & {8{pool_ready}};
    end
  end

  always_ff @(posedge clk_core) begin
    charge_queue_q <= charge_queue;
    charge_cells_q <= charge_cells;
    charge_source_q <= charge_source;
    charge_tag_q <= charge_tag;
    reclaim_queue_q <= reclaim_queue;
    reclaim_cells_q <= reclaim_cells;
  end

  // partition outputs
  logic [7:0] partition_verdict_valid;
  logic [63:0] partition_verdict_tag;
  logic [7:0] partition_verdict_admit;
  logic [7:0] partition_verdict_borrowed;
  logic [PARTITIONS-1:0][15:0] partition_allowance;
  logic [PARTITIONS-1:0][7:0] partition_repaid;
  logic [PARTITIONS-1:0] partition_cfg_done;
  logic [PARTITIONS-1:0][31:0] partition_cfg_rdata;
  logic [PARTITIONS-1:0] partition_cfg_error;
  logic [PARTITIONS-1:0] partition_init_done;

  // output registers beside the pins
  logic [19:0] free;

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      verdict_valid <= '0;
      verdict_admit <= '0;
      verdict_borrowed <= '0;
      pool_status <= '0;
      pool_ready <= 1'b0;
    end else begin
      verdict_valid <= partition_verdict_valid;
      verdict_admit <= partition_verdict_admit;
      verdict_borrowed <= partition_verdict_borrowed;
      pool_status <= free[19:4];
      pool_ready <= &partition_init_done;
    end
  end

  // the tag reads zero in a cycle without a verdict, as admit and borrowed do
  always_ff @(posedge clk_core) begin
    for (int p = 0; p < PARTITIONS; p++) begin
      if (!core_reset_n || !partition_verdict_valid[p]) begin
        verdict_tag[p*TAG_W +: TAG_W] <= '0;
      end else begin
        verdict_tag[p*TAG_W +: TAG_W] <= partition_verdict_tag[p*TAG_W +: TAG_W];
      end
    end
  end

  // pool accountant
  logic grant;
  logic [15:0] refill_low;
  logic [15:0] refill_chunk;
  logic [15:0] refill_level;
  logic [17:0] level_largest;
  logic [23:0] alpha;
  logic pool_size_write;
  logic [31:0] pool_size_value;
  logic pool_size_accept;
  logic [19:0] pool_size;
  logic [CLASSES-1:0][15:0] threshold;
  logic [PARTITIONS/2-1:0][CLASSES*16-1:0] pool_threshold;
  logic [PARTITIONS-1:0][15:0] allowance;

  kale_pool_accountant u_pool_accountant (
    .clk_core(clk_core),
    .rst_n(core_reset_n),
    .pool_repaid(partition_repaid),
    .allowance(allowance),
    .grant(grant),
    .refill_level(refill_level),
    .refill_chunk(refill_chunk),
    .alpha(alpha),
    .pool_size_write(pool_size_write),
    .pool_size_value(pool_size_value),
    .pool_size_accept(pool_size_accept),
    .pool_size(pool_size),
    .free(free),
    .threshold(threshold),
    .pool_threshold(pool_threshold)
  );

  // allowance refill
  logic [PARTITIONS-1:0][15:0] pool_refill;

  kale_refill u_refill (
    .clk_core(clk_core),
    .rst_n(core_reset_n),
    .pool_allowance(partition_allowance),
    .free(free),
    .refill_low(refill_low),
    .refill_chunk(refill_chunk),
    .pool_refill(pool_refill),
    .grant(grant),
    .allowance(allowance),
    .level_largest(level_largest)
  );

  // register port
  logic request;
  logic request_write;
  logic [15:0] request_addr;
  logic [31:0] request_wdata;
  logic busy;
  logic done;
  logic [31:0] result_rdata;
  logic result_error;
  logic [PARTITIONS-1:0] cfg_valid;
  logic cfg_write;
  logic [11:0] cfg_addr;
  logic [31:0] cfg_wdata;

  kale_register_port u_register_port (
    .clk_reg(clk_reg),
    .rst_n(reg_reset_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_error(reg_error),
    .request(request),
    .request_write(request_write),
    .request_addr(request_addr),
    .request_wdata(request_wdata),
    .busy(busy),
    .done(done),
    .pool_ready(pool_ready),
    .result_rdata(result_rdata),
    .result_error(result_error)
  );

  kale_register_core u_register_core (
    .clk_core(clk_core),
    .rst_n(core_reset_n),
    .request(request),
    .request_write(request_write),
    .request_addr(request_addr),
    .request_wdata(request_wdata),
    .busy(busy),
    .done(done),
    .result_rdata(result_rdata),
    .result_error(result_error),
    .pool_ready(pool_ready),
    .free(free),
    .pool_size(pool_size),
    .pool_size_accept(pool_size_accept),
    .pool_size_write(pool_size_write),
    .pool_size_value(pool_size_value),
    .allowance(allowance),
    .level_largest(level_largest),
    .threshold(threshold),
    .alpha(alpha),
    .refill_low(refill_low),
    .refill_chunk(refill_chunk),
    .refill_level(refill_level),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_done(partition_cfg_done),
    .cfg_rdata(partition_cfg_rdata),
    .cfg_error(partition_cfg_error)
  );

  // partitions, column k holds 2k (north) and 2k + 1 (south)
  kale_partition u_partition_0 (
    .clk_core(clk_core),
    .rst_core_n(core_reset_n),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0]),
    .charge_valid(charge_valid_q[0]),
    .charge_queue(charge_queue_q[7:0]),
    .charge_cells(charge_cells_q[7:0]),
    .charge_source(charge_source_q[4:0]),
    .charge_tag(charge_tag_q[7:0]),
    .verdict_valid(partition_verdict_valid[0]),
    .verdict_tag(partition_verdict_tag[7:0]),
    .verdict_admit(partition_verdict_admit[0]),
    .verdict_borrowed(partition_verdict_borrowed[0]),
    .pool_threshold(pool_threshold[0]),
    .pool_refill(pool_refill[0]),
    .pool_allowance(partition_allowance[0]),
    .pool_repaid(partition_repaid[0]),
    .reclaim_valid(reclaim_valid_q[0]),
    .reclaim_queue(reclaim_queue_q[7:0]),
    .reclaim_cells(reclaim_cells_q[7:0]),
    .cfg_valid(cfg_valid[0]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_done(partition_cfg_done[0]),
    .cfg_rdata(partition_cfg_rdata[0]),
    .cfg_error(partition_cfg_error[0]),
    .init_done(partition_init_done[0])
  );

  kale_partition u_partition_1 (
    .clk_core(clk_core),
    .rst_core_n(core_reset_n),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .charge_valid(charge_valid_q[1]),
    .charge_queue(charge_queue_q[15:8]),
    .charge_cells(charge_cells_q[15:8]),
    .charge_source(charge_source_q[9:5]),
    .charge_tag(charge_tag_q[15:8]),
    .verdict_valid(partition_verdict_valid[1]),
    .verdict_tag(partition_verdict_tag[15:8]),
    .verdict_admit(partition_verdict_admit[1]),
    .verdict_borrowed(partition_verdict_borrowed[1]),
    .pool_threshold(pool_threshold[0]),
    .pool_refill(pool_refill[1]),
    .pool_allowance(partition_allowance[1]),
    .pool_repaid(partition_repaid[1]),
    .reclaim_valid(reclaim_valid_q[1]),
    .reclaim_queue(reclaim_queue_q[15:8]),
    .reclaim_cells(reclaim_cells_q[15:8]),
    .cfg_valid(cfg_valid[1]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_done(partition_cfg_done[1]),
    .cfg_rdata(partition_cfg_rdata[1]),
    .cfg_error(partition_cfg_error[1]),
    .init_done(partition_init_done[1])
  );

  kale_partition u_partition_2 (
    .clk_core(clk_core),
    .rst_core_n(core_reset_n),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .charge_valid(charge_valid_q[2]),
    .charge_queue(charge_queue_q[23:16]),
    .charge_cells(charge_cells_q[23:16]),
    .charge_source(charge_source_q[14:10]),
    .charge_tag(charge_tag_q[23:16]),
    .verdict_valid(partition_verdict_valid[2]),
    .verdict_tag(partition_verdict_tag[23:16]),
    .verdict_admit(partition_verdict_admit[2]),
    .verdict_borrowed(partition_verdict_borrowed[2]),
    .pool_threshold(pool_threshold[1]),
    .pool_refill(pool_refill[2]),
    .pool_allowance(partition_allowance[2]),
    .pool_repaid(partition_repaid[2]),
    .reclaim_valid(reclaim_valid_q[2]),
    .reclaim_queue(reclaim_queue_q[23:16]),
    .reclaim_cells(reclaim_cells_q[23:16]),
    .cfg_valid(cfg_valid[2]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_done(partition_cfg_done[2]),
    .cfg_rdata(partition_cfg_rdata[2]),
    .cfg_error(partition_cfg_error[2]),
    .init_done(partition_init_done[2])
  );

  kale_partition u_partition_3 (
    .clk_core(clk_core),
    .rst_core_n(core_reset_n),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .charge_valid(charge_valid_q[3]),
    .charge_queue(charge_queue_q[31:24]),
    .charge_cells(charge_cells_q[31:24]),
    .charge_source(charge_source_q[19:15]),
    .charge_tag(charge_tag_q[31:24]),
    .verdict_valid(partition_verdict_valid[3]),
    .verdict_tag(partition_verdict_tag[31:24]),
    .verdict_admit(partition_verdict_admit[3]),
    .verdict_borrowed(partition_verdict_borrowed[3]),
    .pool_threshold(pool_threshold[1]),
    .pool_refill(pool_refill[3]),
    .pool_allowance(partition_allowance[3]),
    .pool_repaid(partition_repaid[3]),
    .reclaim_valid(reclaim_valid_q[3]),
    .reclaim_queue(reclaim_queue_q[31:24]),
    .reclaim_cells(reclaim_cells_q[31:24]),
    .cfg_valid(cfg_valid[3]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_done(partition_cfg_done[3]),
    .cfg_rdata(partition_cfg_rdata[3]),
    .cfg_error(partition_cfg_error[3]),
    .init_done(partition_init_done[3])
  );

  kale_partition u_partition_4 (
    .clk_core(clk_core),
    .rst_core_n(core_reset_n),
    .scan_en(scan_en),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16]),
    .charge_valid(charge_valid_q[4]),
    .charge_queue(charge_queue_q[39:32]),
    .charge_cells(charge_cells_q[39:32]),
    .charge_source(charge_source_q[24:20]),
    .charge_tag(charge_tag_q[39:32]),
    .verdict_valid(partition_verdict_valid[4]),
    .verdict_tag(partition_verdict_tag[39:32]),
    .verdict_admit(partition_verdict_admit[4]),
    .verdict_borrowed(partition_verdict_borrowed[4]),
    .pool_threshold(pool_threshold[2]),
    .pool_refill(pool_refill[4]),
    .pool_allowance(partition_allowance[4]),
    .pool_repaid(partition_repaid[4]),
    .reclaim_valid(reclaim_valid_q[4]),
    .reclaim_queue(reclaim_queue_q[39:32]),
    .reclaim_cells(reclaim_cells_q[39:32]),
    .cfg_valid(cfg_valid[4]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_done(partition_cfg_done[4]),
    .cfg_rdata(partition_cfg_rdata[4]),
    .cfg_error(partition_cfg_error[4]),
    .init_done(partition_init_done[4])
  );

  kale_partition u_partition_5 (
    .clk_core(clk_core),
    .rst_core_n(core_reset_n),
    .scan_en(scan_en),
    .scan_in(scan_in[23:20]),
    .scan_out(scan_out[23:20]),
    .charge_valid(charge_valid_q[5]),
    .charge_queue(charge_queue_q[47:40]),
    .charge_cells(charge_cells_q[47:40]),
    .charge_source(charge_source_q[29:25]),
    .charge_tag(charge_tag_q[47:40]),
    .verdict_valid(partition_verdict_valid[5]),
    .verdict_tag(partition_verdict_tag[47:40]),
    .verdict_admit(partition_verdict_admit[5]),
    .verdict_borrowed(partition_verdict_borrowed[5]),
    .pool_threshold(pool_threshold[2]),
    .pool_refill(pool_refill[5]),
    .pool_allowance(partition_allowance[5]),
    .pool_repaid(partition_repaid[5]),
    .reclaim_valid(reclaim_valid_q[5]),
    .reclaim_queue(reclaim_queue_q[47:40]),
    .reclaim_cells(reclaim_cells_q[47:40]),
    .cfg_valid(cfg_valid[5]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_done(partition_cfg_done[5]),
    .cfg_rdata(partition_cfg_rdata[5]),
    .cfg_error(partition_cfg_error[5]),
    .init_done(partition_init_done[5])
  );

  kale_partition u_partition_6 (
    .clk_core(clk_core),
    .rst_core_n(core_reset_n),
    .scan_en(scan_en),
    .scan_in(scan_in[27:24]),
    .scan_out(scan_out[27:24]),
    .charge_valid(charge_valid_q[6]),
    .charge_queue(charge_queue_q[55:48]),
    .charge_cells(charge_cells_q[55:48]),
    .charge_source(charge_source_q[34:30]),
    .charge_tag(charge_tag_q[55:48]),
    .verdict_valid(partition_verdict_valid[6]),
    .verdict_tag(partition_verdict_tag[55:48]),
    .verdict_admit(partition_verdict_admit[6]),
    .verdict_borrowed(partition_verdict_borrowed[6]),
    .pool_threshold(pool_threshold[3]),
    .pool_refill(pool_refill[6]),
    .pool_allowance(partition_allowance[6]),
    .pool_repaid(partition_repaid[6]),
    .reclaim_valid(reclaim_valid_q[6]),
    .reclaim_queue(reclaim_queue_q[55:48]),
    .reclaim_cells(reclaim_cells_q[55:48]),
    .cfg_valid(cfg_valid[6]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_done(partition_cfg_done[6]),
    .cfg_rdata(partition_cfg_rdata[6]),
    .cfg_error(partition_cfg_error[6]),
    .init_done(partition_init_done[6])
  );

  kale_partition u_partition_7 (
    .clk_core(clk_core),
    .rst_core_n(core_reset_n),
    .scan_en(scan_en),
    .scan_in(scan_in[31:28]),
    .scan_out(scan_out[31:28]),
    .charge_valid(charge_valid_q[7]),
    .charge_queue(charge_queue_q[63:56]),
    .charge_cells(charge_cells_q[63:56]),
    .charge_source(charge_source_q[39:35]),
    .charge_tag(charge_tag_q[63:56]),
    .verdict_valid(partition_verdict_valid[7]),
    .verdict_tag(partition_verdict_tag[63:56]),
    .verdict_admit(partition_verdict_admit[7]),
    .verdict_borrowed(partition_verdict_borrowed[7]),
    .pool_threshold(pool_threshold[3]),
    .pool_refill(pool_refill[7]),
    .pool_allowance(partition_allowance[7]),
    .pool_repaid(partition_repaid[7]),
    .reclaim_valid(reclaim_valid_q[7]),
    .reclaim_queue(reclaim_queue_q[63:56]),
    .reclaim_cells(reclaim_cells_q[63:56]),
    .cfg_valid(cfg_valid[7]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_done(partition_cfg_done[7]),
    .cfg_rdata(partition_cfg_rdata[7]),
    .cfg_error(partition_cfg_error[7]),
    .init_done(partition_init_done[7])
  );

  // the top's own scan chains are stitched by the flow
  assign scan_out[33:32] = 2'b00;

endmodule

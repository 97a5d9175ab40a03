package kale_pkg;

  // sizes
  localparam int PARTITIONS = 8;
  localparam int PORTS_PER_PARTITION = 4;
  localparam int QUEUES = 256;
  localparam int ESTIMATORS_PER_PORT = 12;
  localparam int ESTIMATORS = PORTS_PER_PARTITION * ESTIMATORS_PER_PORT;
  localparam int ESTIMATOR_W = $clog2(ESTIMATORS);
  localparam int CLASSES = 8;

  // field widths
  localparam int QUEUE_W = 8;
  localparam int CELLS_W = 8;
  localparam int SOURCE_W = 5;
  localparam int TAG_W = 8;
  localparam int COUNT_W = 24;
  localparam int ALLOWANCE_W = 16;
  localparam int THRESHOLD_W = 16;
  localparam int FREE_W = 20;
  localparam int RESERVE_W = 12;
  localparam int CAP_W = 12;
  localparam int CLASS_W = 3;
  localparam int ESTIMATOR_FIELD_W = 4;
  localparam int BOOST_W = 2;
  localparam int ALPHA_W = 3;

  // register interfaces
  localparam int REG_ADDR_W = 16;
  localparam int CFG_ADDR_W = 12;
  localparam int DATA_W = 32;

  // scan
  localparam int SCAN_CHAINS_PARTITION = 4;
  localparam int SCAN_CHAINS_TOP = PARTITIONS * SCAN_CHAINS_PARTITION + 2;

  // access slots and time-out
  localparam int ACCESS_TIMEOUT = 1024;

  // admission loop arithmetic
  localparam int LEVEL_W = 16;
  localparam int ROOM_W = 17;

  // ledger fields of a debug read
  localparam logic [1:0] FIELD_CHARGED = 2'd0;
  localparam logic [1:0] FIELD_DRAWN = 2'd1;
  localparam logic [1:0] FIELD_RETURNED = 2'd2;
  localparam logic [1:0] FIELD_REPAID = 2'd3;

  // reset values
  localparam logic [FREE_W-1:0] POOL_SIZE_RESET = 20'h40000;
  localparam logic [3*CLASSES-1:0] ALPHA_RESET = 24'h249249;
  localparam logic [15:0] REFILL_LOW_RESET = 16'd1024;
  localparam logic [15:0] REFILL_CHUNK_RESET = 16'd512;
  localparam logic [15:0] REFILL_LOW_MIN = 16'd255;
  localparam logic [DATA_W-1:0] ID_VALUE = 32'h4B42_0001;
  localparam logic [15:0] EPOCH_LENGTH_RESET = 16'd1024;
  localparam logic [2:0] RATE_SHIFT_RESET = 3'd3;
  localparam logic [5:0] FANIN_THRESHOLD_RESET = 6'd63;
  localparam logic [COUNT_W-1:0] RATE_THRESHOLD_RESET = 24'hFF_FFFF;

  // sums of three to five words through carry-save stages, plus ones (0 to 2) in free carry slots
  function automatic logic [23:0] sum_of_three(input logic [23:0] a, input logic [23:0] b,
                                               input logic [23:0] c, input logic [1:0] ones);
    logic [23:0] sum;
    logic [23:0] carry;
    sum = a ^ b ^ c;
    carry = {(a[22:0] & b[22:0]) | (a[22:0] & c[22:0]) | (b[22:0] & c[22:0]), ones[0] | ones[1]};
    return sum + carry + 24'(ones[1]);
  endfunction

  function automatic logic [23:0] sum_of_four(input logic [23:0] a, input logic [23:0] b,
                                              input logic [23:0] c, input logic [23:0] d,
                                              input logic [1:0] ones);
    logic [23:0] sum;
    logic [23:0] carry;
    sum = a ^ b ^ c;
    carry = {(a[22:0] & b[22:0]) | (a[22:0] & c[22:0]) | (b[22:0] & c[22:0]), ones[0] | ones[1]};
    return sum_of_three(sum, carry, d, {1'b0, ones[1]});
  endfunction

  function automatic logic [23:0] sum_of_five(input logic [23:0] a, input logic [23:0] b,
                                              input logic [23:0] c, input logic [23:0] d,
                                              input logic [23:0] e, input logic [1:0] ones);
    logic [23:0] sum;
    logic [23:0] carry;
    sum = a ^ b ^ c;
    carry = {(a[22:0] & b[22:0]) | (a[22:0] & c[22:0]) | (b[22:0] & c[22:0]), ones[0] | ones[1]};
    return sum_of_four(sum, carry, d, e, {1'b0, ones[1]});
  endfunction

  // table word
  typedef struct packed {
    logic spare;
    logic [ESTIMATOR_FIELD_W-1:0] estimator;
    logic [CLASS_W-1:0] class_id;
    logic [CAP_W-1:0] cap;
    logic [RESERVE_W-1:0] reserve;
  } table_entry_t;

  // ledger words
  typedef struct packed {
    logic [14:0] zero;
    logic hold_off;
    logic [COUNT_W-1:0] drawn;
    logic [COUNT_W-1:0] charged;
  } charge_entry_t;

  typedef struct packed {
    logic [15:0] zero;
    logic [COUNT_W-1:0] repaid;
    logic [COUNT_W-1:0] returned;
  } reclaim_entry_t;

endpackage

module model_tb;
  import kale_pkg::*;

  typedef struct {
    int due;
    int tag;
    bit admit;
    bit borrowed;
    int line;
  } verdict_expect_t;

  // clocks: no core edge ever meets a register-clock edge. Core rising edge E is at
  // 625 + 1250 E ps, register falling edges at 5312 + 10000 m, rising edges 5000 later.
  logic clk_core = 1'b0;
  logic clk_reg = 1'b1;
  always #625 clk_core = ~clk_core;
  initial begin
    #312;
    forever #5000 clk_reg = ~clk_reg;
  end

  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic [PARTITIONS-1:0] charge_valid = '0;
  logic [PARTITIONS*QUEUE_W-1:0] charge_queue = '0;
  logic [PARTITIONS*CELLS_W-1:0] charge_cells = '0;
  logic [PARTITIONS*SOURCE_W-1:0] charge_source = '0;
  logic [PARTITIONS*TAG_W-1:0] charge_tag = '0;
  logic [PARTITIONS-1:0] verdict_valid;
  logic [PARTITIONS*TAG_W-1:0] verdict_tag;
  logic [PARTITIONS-1:0] verdict_admit;
  logic [PARTITIONS-1:0] verdict_borrowed;
  logic [PARTITIONS-1:0] reclaim_valid = '0;
  logic [PARTITIONS*QUEUE_W-1:0] reclaim_queue = '0;
  logic [PARTITIONS*CELLS_W-1:0] reclaim_cells = '0;
  logic [15:0] pool_status;
  logic pool_ready;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [REG_ADDR_W-1:0] reg_addr = '0;
  logic [DATA_W-1:0] reg_wdata = '0;
  logic reg_ack;
  logic [DATA_W-1:0] reg_rdata;
  logic reg_error;

  kale_model model (
    .clk_core(clk_core),
    .clk_reg(clk_reg),
    .rst_core_n(rst_core_n),
    .rst_reg_n(rst_reg_n),
    .charge_valid(charge_valid),
    .charge_queue(charge_queue),
    .charge_cells(charge_cells),
    .charge_source(charge_source),
    .charge_tag(charge_tag),
    .verdict_valid(verdict_valid),
    .verdict_tag(verdict_tag),
    .verdict_admit(verdict_admit),
    .verdict_borrowed(verdict_borrowed),
    .reclaim_valid(reclaim_valid),
    .reclaim_queue(reclaim_queue),
    .reclaim_cells(reclaim_cells),
    .pool_status(pool_status),
    .pool_ready(pool_ready),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_error(reg_error)
  );

  int edge_count = -1;
  int passed = 0;
  int failed = 0;
  string case_name = "";
  int line_number = 0;
  verdict_expect_t expected [PARTITIONS][$];

  // background charge stream
  bit stream_on = 1'b0;
  int stream_partition;
  int stream_queue;
  int stream_cells;
  int stream_source;
  int stream_tag;
  bit stream_admit;
  bit stream_borrowed;
  int stream_latency;

  // register access in the background
  bit access_busy = 1'b0;
  bit access_error;
  logic [DATA_W-1:0] access_data;
  int access_cycles;

  always @(posedge clk_core) edge_count <= edge_count + 1;

  function automatic void check(bit ok, string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s line %0d (edge %0d): %s", case_name, line_number, edge_count, what);
    end
  endfunction

  // verdict monitor
  always @(negedge clk_core) begin
    for (int p = 0; p < PARTITIONS; p++) begin
      while (expected[p].size() > 0 && expected[p][0].due < edge_count) begin
        $display("FAIL %s line %0d: partition %0d verdict for tag %0d missing at edge %0d",
                 case_name, expected[p][0].line, p, expected[p][0].tag, expected[p][0].due);
        failed++;
        void'(expected[p].pop_front());
      end
      if (verdict_valid[p]) begin
        if (expected[p].size() == 0) begin
          $display("FAIL %s: partition %0d unexpected verdict tag %0d at edge %0d", case_name, p,
                   verdict_tag[p*TAG_W +: TAG_W], edge_count);
          failed++;
        end else begin
          verdict_expect_t item;
          item = expected[p].pop_front();
          if (item.due == edge_count && item.tag == int'(verdict_tag[p*TAG_W +: TAG_W]) &&
              item.admit == verdict_admit[p] && item.borrowed == verdict_borrowed[p]) begin
            passed++;
          end else begin
            $display("FAIL %s line %0d: partition %0d verdict tag %0d admit %0d borrowed %0d at edge %0d, expected tag %0d admit %0d borrowed %0d at edge %0d",
                     case_name, item.line, p, verdict_tag[p*TAG_W +: TAG_W], verdict_admit[p],
                     verdict_borrowed[p], edge_count, item.tag, item.admit, item.borrowed, item.due);
            failed++;
          end
        end
      end
    end
  end

  function automatic void drive_charge(int p, int q, int n, int source, int tag, bit admit, bit borrowed, int latency);
    verdict_expect_t item;
    charge_valid[p] = 1'b1;
    charge_queue[p*QUEUE_W +: QUEUE_W] = QUEUE_W'(q);
    charge_cells[p*CELLS_W +: CELLS_W] = CELLS_W'(n);
    charge_source[p*SOURCE_W +: SOURCE_W] = SOURCE_W'(source);
    charge_tag[p*TAG_W +: TAG_W] = TAG_W'(tag);
    item.due = edge_count + latency;
    item.tag = tag;
    item.admit = admit;
    item.borrowed = borrowed;
    item.line = line_number;
    expected[p].push_back(item);
  endfunction

  // one core cycle: inputs drop after the edge unless the stream drives them
  task automatic step(int cycles);
    repeat (cycles) begin
      @(negedge clk_core);
      charge_valid = '0;
      reclaim_valid = '0;
      if (stream_on) begin
        drive_charge(stream_partition, stream_queue, stream_cells, stream_source, stream_tag,
                     stream_admit, stream_borrowed, stream_latency);
      end
    end
  endtask

  task automatic register_access(bit write, int addr, int data);
    access_busy = 1'b1;
    @(negedge clk_reg);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = REG_ADDR_W'(addr);
    reg_wdata = DATA_W'(data);
    access_cycles = 0;
    do begin
      @(negedge clk_reg);
      access_cycles++;
    end while (!reg_ack && access_cycles < 100000);
    access_error = reg_error;
    access_data = reg_rdata;
    reg_req = 1'b0;
    do begin
      @(negedge clk_reg);
    end while (reg_ack);
    access_busy = 1'b0;
  endtask

  task automatic start_access(bit write, int addr, int data);
    access_busy = 1'b1;
    fork
      register_access(write, addr, data);
    join_none
  endtask

  task automatic finish_access(bit error, int data, int cycles);
    while (access_busy) begin
      step(1);
    end
    check(access_error == error, $sformatf("register error %0d, expected %0d", access_error, error));
    check(access_data == DATA_W'(data), $sformatf("register data 0x%08h, expected 0x%08h", access_data, data));
    if (cycles >= 0) begin
      check(access_cycles == cycles, $sformatf("register access took %0d register cycles, expected %0d", access_cycles, cycles));
    end
  endtask

  function automatic int number(string text);
    int value;
    value = 0;
    if (text.len() > 2 && (text.substr(0, 1) == "0x" || text.substr(0, 1) == "0X")) begin
      void'($sscanf(text.substr(2, text.len() - 1), "%h", value));
    end else begin
      void'($sscanf(text, "%d", value));
    end
    return value;
  endfunction

  function automatic void split(string text, ref string words[$]);
    string word [10];
    words.delete();
    // the count returned differs between simulators when the line ends early, so empty words end the list
    void'($sscanf(text, "%s %s %s %s %s %s %s %s %s %s", word[0], word[1], word[2], word[3], word[4],
                  word[5], word[6], word[7], word[8], word[9]));
    for (int i = 0; i < 10 && word[i].len() > 0; i++) begin
      words.push_back(word[i]);
    end
  endfunction

  // charges whose verdict is not yet on the pins are dropped by the reset
  task automatic reset_core_begin();
    for (int p = 0; p < PARTITIONS; p++) begin
      while (expected[p].size() > 0 && expected[p][$].due > edge_count) begin
        void'(expected[p].pop_back());
      end
    end
    stream_on = 1'b0;
    rst_core_n = 1'b0;
  endtask

  task automatic reset_core_end(int ready_cycles);
    int start;
    rst_core_n = 1'b1;
    start = edge_count;
    while (!pool_ready && edge_count - start < 2000) begin
      step(1);
    end
    if (ready_cycles >= 0) begin
      check(edge_count - start == ready_cycles,
            $sformatf("pool_ready after %0d edges, expected %0d", edge_count - start, ready_cycles));
    end
    // the register side sees pool_ready two register cycles later
    step(40);
  endtask

  task automatic reset_core(int ready_cycles);
    reset_core_begin();
    step(4);
    reset_core_end(ready_cycles);
  endtask

  task automatic run_command(string words[$]);
    string command;
    int argument [$];
    command = words[0];
    for (int i = 1; i < words.size(); i++) begin
      argument.push_back(number(words[i]));
    end
    case (command)
      "step": step(argument[0]);
      "align": begin
        while (edge_count % 8 != 3) begin
          step(1);
        end
      end
      "charge": begin
        drive_charge(argument[0], argument[1], argument[2], argument[3], argument[4], argument[5] != 0,
                     argument[6] != 0, argument.size() > 7 ? argument[7] : 6);
      end
      "reclaim": begin
        reclaim_valid[argument[0]] = 1'b1;
        reclaim_queue[argument[0]*QUEUE_W +: QUEUE_W] = QUEUE_W'(argument[1]);
        reclaim_cells[argument[0]*CELLS_W +: CELLS_W] = CELLS_W'(argument[2]);
      end
      "stream": begin
        stream_on = 1'b1;
        stream_partition = argument[0];
        stream_queue = argument[1];
        stream_cells = argument[2];
        stream_source = argument[3];
        stream_tag = argument[4];
        stream_admit = argument[5] != 0;
        stream_borrowed = argument[6] != 0;
        stream_latency = argument[7];
      end
      "stream_latency": stream_latency = argument[0];
      "stream_stop": stream_on = 1'b0;
      "start_write": start_access(1'b1, argument[0], argument[1]);
      "start_read": start_access(1'b0, argument[0], 0);
      "finish": finish_access(argument[0] != 0, argument[1], argument.size() > 2 ? argument[2] : -1);
      "regw": begin
        start_access(1'b1, argument[0], argument[1]);
        finish_access(1'b0, 0, argument.size() > 2 ? argument[2] : -1);
      end
      "regw_error": begin
        start_access(1'b1, argument[0], argument[1]);
        finish_access(1'b1, 0, -1);
      end
      "regr": begin
        start_access(1'b0, argument[0], 0);
        finish_access(1'b0, argument[1], argument.size() > 2 ? argument[2] : -1);
      end
      "regr_error": begin
        start_access(1'b0, argument[0], 0);
        finish_access(1'b1, 0, -1);
      end
      "table": begin
        int word;
        word = argument[2] | (argument[3] << 12) | (argument[4] << 24) | (argument[5] << 27);
        start_access(1'b1, 32'h8000 | (argument[0] << 12) | argument[1], word);
        finish_access(1'b0, 0, -1);
      end
      "ledger": begin
        int p;
        int q;
        p = argument[0];
        q = argument[1];
        check(model.charged[p][q] == COUNT_W'(argument[2]) && model.drawn[p][q] == COUNT_W'(argument[3]) &&
              model.returned[p][q] == COUNT_W'(argument[4]) && model.repaid[p][q] == COUNT_W'(argument[5]) &&
              (argument.size() < 7 || model.hold_off[p][q] == (argument[6] != 0)),
              $sformatf("ledger %0d/%0d is %0d %0d %0d %0d hold %0d", p, q, model.charged[p][q], model.drawn[p][q],
                        model.returned[p][q], model.repaid[p][q], model.hold_off[p][q]));
      end
      "allowance": begin
        check(model.allowance(argument[0]) == argument[1],
              $sformatf("allowance %0d is %0d, expected %0d", argument[0], model.allowance(argument[0]), argument[1]));
      end
      "free": begin
        check(model.free_cells() == argument[0],
              $sformatf("free space is %0d, expected %0d", model.free_cells(), argument[0]));
      end
      "status": begin
        check(pool_status == 16'(argument[0]) && pool_ready == 1'b1,
              $sformatf("pool_status %0d ready %0d, expected %0d", pool_status, pool_ready, argument[0]));
      end
      "conserve": begin
        check(model.conservation_error() == 0,
              $sformatf("free + allowances + loans - pool size = %0d", model.conservation_error()));
      end
      "reset_core": reset_core(argument.size() > 0 ? argument[0] : -1);
      "reset_core_begin": reset_core_begin();
      "reset_core_end": reset_core_end(argument.size() > 0 ? argument[0] : -1);
      "reset_reg": begin
        rst_reg_n = 1'b0;
        step(24);
        rst_reg_n = 1'b1;
        step(1);
      end
      default: begin
        check(1'b0, {"unknown command ", command});
      end
    endcase
  endtask

  task automatic run_case(string path);
    int file;
    string text;
    string words [$];
    file = $fopen(path, "r");
    if (file == 0) begin
      check(1'b0, {"cannot open ", path});
      return;
    end
    case_name = path;
    line_number = 0;
    reset_core(-1);
    while ($fgets(text, file) > 0) begin
      string commands [$];
      int start;
      int repeat_count;
      line_number++;
      for (int i = 0; i < text.len(); i++) begin
        if (text[i] == "#") begin
          text = text.substr(0, i - 1);
          break;
        end
      end
      // a line holds commands separated by ';', optionally led by 'repeat N'
      start = 0;
      for (int i = 0; i < text.len(); i++) begin
        if (text[i] == ";") begin
          commands.push_back(text.substr(start, i - 1));
          start = i + 1;
        end
      end
      commands.push_back(text.substr(start, text.len() - 1));
      repeat_count = 1;
      split(commands[0], words);
      if (words.size() >= 2 && words[0] == "repeat") begin
        repeat_count = number(words[1]);
        for (int i = 0; i < commands[0].len(); i++) begin
          if (commands[0].substr(i, i + 5) == "repeat") begin
            int j;
            j = i + 6;
            while (j < commands[0].len() && (commands[0][j] == " " || commands[0][j] == "\t")) j++;
            while (j < commands[0].len() && commands[0][j] != " " && commands[0][j] != "\t") j++;
            commands[0] = commands[0].substr(j, commands[0].len() - 1);
            break;
          end
        end
      end
      repeat (repeat_count) begin
        foreach (commands[i]) begin
          split(commands[i], words);
          if (words.size() > 0) begin
            run_command(words);
          end
        end
      end
    end
    $fclose(file);
    stream_on = 1'b0;
    step(20);
    for (int p = 0; p < PARTITIONS; p++) begin
      check(expected[p].size() == 0, $sformatf("partition %0d has %0d verdicts outstanding", p, expected[p].size()));
    end
  endtask

  initial begin
    string directory;
    string list_path;
    string path;
    int list;
    if (!$value$plusargs("case_dir=%s", directory)) begin
      directory = "tests/cases";
    end
    list_path = {directory, "/model.list"};
    list = $fopen(list_path, "r");
    if (list == 0) begin
      $display("FAIL cannot open %s", list_path);
      failed++;
    end else begin
      repeat (3) @(negedge clk_reg);
      rst_reg_n = 1'b1;
      while ($fscanf(list, "%s", path) == 1) begin
        int failed_before;
        failed_before = failed;
        run_case({directory, "/", path});
        $display("%s: %s", path, failed == failed_before ? "ok" : "failed");
      end
      $fclose(list);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule

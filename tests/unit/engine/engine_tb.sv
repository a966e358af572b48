module engine_tb;

  localparam int MAX_RUNS    = 32;
  localparam int PASS_READS  = 256;
  localparam int READS       = 9 * PASS_READS;
  localparam int MAX_LATENCY = 24;
  localparam int TIMEOUT     = 3000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // schedule from run.sh: vector segment, idle cycles before the start, clear after this many cycles (0 for none)
  logic [31:0] plan [MAX_RUNS * 3 + 1];
  string       vectors;
  int          runs;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "no +vectors= folder");
    end
    $readmemh("plan.hex", plan);
    runs = int'(plan[0]);
    if (runs < 1 || runs > MAX_RUNS) begin
      $fatal(1, "plan.hex holds %0d runs", runs);
    end
  end

  // vectors of the running segment
  logic [31:0] command_words [6];
  logic [31:0] history_words [1025];
  logic [31:0] image_words [8][257];
  logic [31:0] output_words [513];
  logic [31:0] pass_words [257];

  task automatic load_vectors(input int vector);
    string folder;
    folder = $sformatf("%s/seg%02d", vectors, vector);
    command_words[0] = 32'hx;
    history_words[0] = 32'hx;
    output_words[0] = 32'hx;
    $readmemh({folder, "/command.hex"}, command_words);
    $readmemh({folder, "/history.hex"}, history_words);
    $readmemh({folder, "/outputs.hex"}, output_words);
    for (int pass = 0; pass < 8; pass++) begin
      pass_words[0] = 32'hx;
      $readmemh($sformatf("%s/pass%0d.hex", folder, pass), pass_words);
      for (int word = 0; word < 257; word++) begin
        image_words[pass][word] = pass_words[word];
      end
      if (pass_words[0] !== 32'd256) begin
        $fatal(1, "%s/pass%0d.hex is not 256 words", folder, pass);
      end
    end
    if (command_words[0] !== 32'd5 || history_words[0] !== 32'd1024 || output_words[0] !== 32'd256) begin
      $fatal(1, "vectors in %s are incomplete", folder);
    end
  endtask

  // device under test
  logic        clear;
  logic        start;
  logic [9:0]  start_addr;
  logic [7:0]  root;
  logic        busy;
  logic        hist_pass;
  logic        hist_rd;
  logic [9:0]  hist_addr;
  logic [31:0] hist_data;
  logic        work_wr_en;
  logic [7:0]  work_wr_addr;
  logic [31:0] work_wr_data;
  logic        work_rd_en;
  logic [7:0]  work_rd_addr;
  logic [31:0] work_rd_data;
  logic        pow_valid;
  logic [7:0]  pow_lag;
  logic [31:0] pow_value;
  logic        bist_fail;

  prach_engine u_engine (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .clear        (clear),
    .start        (start),
    .start_addr   (start_addr),
    .root         (root),
    .busy         (busy),
    .hist_pass    (hist_pass),
    .hist_rd      (hist_rd),
    .hist_addr    (hist_addr),
    .hist_data    (hist_data),
    .work_wr_en   (work_wr_en),
    .work_wr_addr (work_wr_addr),
    .work_wr_data (work_wr_data),
    .work_rd_en   (work_rd_en),
    .work_rd_addr (work_rd_addr),
    .work_rd_data (work_rd_data),
    .pow_valid    (pow_valid),
    .pow_lag      (pow_lag),
    .pow_value    (pow_value)
  );

  prach_sram_2p256x32 u_work (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .wr_en      (work_wr_en),
    .wr_addr    (work_wr_addr),
    .wr_data    (work_wr_data),
    .rd_en      (work_rd_en),
    .rd_addr    (work_rd_addr),
    .rd_data    (work_rd_data),
    .bist_en    (1'b0),
    .bist_read  (1'b0),
    .bist_write (1'b0),
    .bist_addr  (8'd0),
    .bist_data  (1'b0),
    .bist_clear (1'b0),
    .bist_fail  (bist_fail)
  );

  // history model, data three cycles after the request
  logic [31:0] history [1024];
  logic [9:0]  hist_addr_1;
  logic [9:0]  hist_addr_2;
  logic        hist_rd_1;
  logic        hist_rd_2;

  always_ff @(posedge clk) begin
    hist_addr_1 <= hist_addr;
    hist_addr_2 <= hist_addr_1;
    hist_rd_1   <= hist_rd;
    hist_rd_2   <= hist_rd_1;
    hist_data   <= hist_rd_2 ? history[hist_addr_2] : 32'hdead_beef;
  end

  // cycle count and run state
  int cycle = 0;
  int current_run = 0;
  int run_errors [MAX_RUNS];
  int start_cycle;
  int first_read_cycle;
  int last_power_cycle;
  int reads;
  int writes;
  int powers;
  int latency;
  int pass_writes [9];
  int images;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    for (int index = 0; index < MAX_RUNS; index++) begin
      run_errors[index] = 0;
    end
  end

  task automatic fail(input string message);
    if (run_errors[current_run] < 10) begin
      $display("  run %0d cycle %0d: %s", current_run, cycle, message);
    end
    run_errors[current_run] = run_errors[current_run] + 1;
  endtask

  // read stream: one read per cycle from the first, pass by pass, kept for 64 cycles
  logic [7:0] read_address [64];
  int         read_pass [64];
  int         read_cycle [64];

  always @(posedge clk) begin
    if (rst_n && (hist_rd || work_rd_en)) begin
      if (hist_rd && work_rd_en) begin
        fail("history and work memory read in one cycle");
      end
      if (hist_pass != hist_rd) begin
        fail("hist_pass differs from hist_rd");
      end
      if (reads == 0) begin
        first_read_cycle = cycle;
        if (cycle - start_cycle > 4) begin
          fail($sformatf("first read %0d cycles after start", cycle - start_cycle));
        end
      end else if (cycle != first_read_cycle + reads) begin
        fail($sformatf("read %0d issued at cycle %0d, a bubble", reads, cycle));
      end
      if (reads >= READS) begin
        fail("more than 2304 reads");
      end
      if (hist_rd != (reads < PASS_READS)) begin
        fail("history read outside pass 0, or work read in pass 0");
      end
      read_cycle[cycle % 64] = cycle;
      read_pass[cycle % 64] = reads / PASS_READS;
      if (hist_rd) begin
        read_address[cycle % 64] = 8'(hist_addr - command_words[1][9:0]);
      end else begin
        read_address[cycle % 64] = work_rd_addr;
      end
      reads = reads + 1;
    end
  end

  // writes and powers, each exactly L cycles after its read
  int checked_pass;
  int image_countdown;

  always @(posedge clk) begin
    if (rst_n && (work_wr_en || pow_valid)) begin
      if (work_wr_en && pow_valid) begin
        fail("write and power in one cycle");
      end
      if (writes + powers == 0) begin
        latency = cycle - first_read_cycle;
        if (latency > MAX_LATENCY) begin
          fail($sformatf("latency %0d over %0d", latency, MAX_LATENCY));
        end
      end
      if (latency < 0 || latency >= 64 || read_cycle[(cycle - latency) % 64] != cycle - latency) begin
        fail($sformatf("no read %0d cycles before this output", latency));
      end else if (work_wr_en) begin
        if (read_pass[(cycle - latency) % 64] == 8) begin
          fail("work memory written in pass 8");
        end
        if (work_wr_addr !== read_address[(cycle - latency) % 64]) begin
          fail($sformatf("write of %0d, read %0d cycles earlier was %0d", work_wr_addr, latency, read_address[(cycle - latency) % 64]));
        end
        pass_writes[read_pass[(cycle - latency) % 64]] += 1;
        if (pass_writes[read_pass[(cycle - latency) % 64]] == PASS_READS) begin
          checked_pass = read_pass[(cycle - latency) % 64];
          image_countdown = 2;
        end
      end else begin
        if (read_pass[(cycle - latency) % 64] != 8) begin
          fail("power sent before pass 8");
        end
        if (pow_lag !== output_words[1 + powers * 2][7:0]) begin
          fail($sformatf("power %0d for lag %0d, expected lag %0d", powers, pow_lag, output_words[1 + powers * 2]));
        end
        if (pow_value !== output_words[2 + powers * 2]) begin
          fail($sformatf("lag %0d power %0d, expected %0d", pow_lag, pow_value, output_words[2 + powers * 2]));
        end
        last_power_cycle = cycle;
        powers = powers + 1;
      end
      if (work_wr_en) begin
        writes = writes + 1;
      end
    end
  end

  // the memory holds exactly one pass's result in the second cycle after its last write
  always @(negedge clk) begin
    if (image_countdown > 0) begin
      image_countdown = image_countdown - 1;
      if (image_countdown == 0) begin
        images = images + 1;
        for (int address = 0; address < 256; address++) begin
          if (u_work.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] !== image_words[checked_pass][1 + address]) begin
            fail($sformatf("pass %0d address %0d holds %08x, expected %08x", checked_pass, address, u_work.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address], image_words[checked_pass][1 + address]));
          end
        end
      end
    end
  end

  // controls are never unknown after reset, and nothing moves while the engine is idle
  always @(posedge clk) begin
    if (rst_n && ^{busy, hist_pass, hist_rd, work_rd_en, work_wr_en, pow_valid} === 1'bx) begin
      fail("unknown control output");
    end
    if (rst_n && !busy && !start && (hist_rd || work_rd_en || work_wr_en || pow_valid)) begin
      fail("memory access or power while not busy");
    end
  end

  task automatic begin_run(input int index, input int vector);
    load_vectors(vector);
    current_run = index;
    reads = 0;
    writes = 0;
    powers = 0;
    latency = 0;
    image_countdown = 0;
    images = 0;
    for (int pass = 0; pass < 9; pass++) begin
      pass_writes[pass] = 0;
    end
    for (int slot = 0; slot < 64; slot++) begin
      read_cycle[slot] = -1;
    end
    for (int address = 0; address < 1024; address++) begin
      history[address] = history_words[1 + address];
    end
  endtask

  int vector;
  int gap;
  int abort_after;
  int wait_cycles;
  int failed;

  // inputs change and outputs are sampled at the falling edge
  initial begin
    clear = 1'b0;
    start = 1'b0;
    start_addr = '0;
    root = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    for (int index = 0; index < runs; index++) begin
      vector = int'(plan[1 + index * 3]);
      gap = int'(plan[2 + index * 3]);
      abort_after = int'(plan[3 + index * 3]);
      repeat (gap) @(negedge clk);
      begin_run(index, vector);
      start = 1'b1;
      start_addr = command_words[1][9:0];
      root = command_words[3][7:0];
      start_cycle = cycle;
      @(negedge clk);
      start = 1'b0;
      start_addr = ~start_addr;
      if (!busy) begin
        fail("busy low in the cycle after start");
      end

      if (abort_after != 0) begin
        repeat (abort_after - 1) @(negedge clk);
        clear = 1'b1;
        @(negedge clk);
        clear = 1'b0;
        if (busy || hist_rd || work_rd_en || work_wr_en || pow_valid) begin
          fail("engine still active after clear");
        end
        $display("RUN %0d seg%02d root %0d start %0d: cleared %0d cycles after start: %s",
                 index, vector, root, command_words[1], abort_after,
                 run_errors[index] == 0 ? "PASS" : "FAIL");
        continue;
      end

      wait_cycles = 0;
      while (busy && wait_cycles < TIMEOUT) begin
        @(negedge clk);
        wait_cycles = wait_cycles + 1;
      end
      if (busy) begin
        fail("busy did not fall");
      end
      if (cycle != last_power_cycle + 1) begin
        fail($sformatf("busy fell in cycle %0d, last power in %0d", cycle, last_power_cycle));
      end
      if (reads != READS || writes != 8 * PASS_READS || powers != PASS_READS || images != 8) begin
        fail($sformatf("%0d reads, %0d writes, %0d powers, %0d images", reads, writes, powers, images));
      end
      $display("RUN %0d seg%02d root %0d start %0d: L %0d, first read %0d and last power %0d cycles after start: %s",
               index, vector, root, command_words[1], latency, first_read_cycle - start_cycle,
               last_power_cycle - start_cycle, run_errors[index] == 0 ? "PASS" : "FAIL");
    end

    failed = 0;
    for (int index = 0; index < runs; index++) begin
      if (run_errors[index] != 0) begin
        failed = failed + 1;
      end
    end
    if (failed == 0) begin
      $display("ENGINE UNIT PASS (%0d runs)", runs);
      $finish;
    end else begin
      $display("ENGINE UNIT FAIL (%0d of %0d runs)", failed, runs);
      $fatal(1);
    end
  end

endmodule

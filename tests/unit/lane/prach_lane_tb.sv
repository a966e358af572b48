`timescale 1ns / 1ps

module prach_lane_tb;

  parameter int PEAKS = prach_pkg::PEAKS;

  localparam int MAX_SAMPLES = 65536;
  localparam int MAX_SEGMENTS = 256;
  localparam int SEGMENT_BOUND = 2450;
  localparam int TIMEOUT = 4000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.35 clk = ~clk;

  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [3:0]  scan_in = '0;
  logic [3:0]  scan_out;
  logic        in_valid = 1'b0;
  logic [31:0] in_data = '0;
  logic        seg_valid = 1'b0;
  logic [9:0]  seg_start = '0;
  logic [7:0]  seg_offset = '0;
  logic        seg_first = 1'b0;
  logic        seg_pick = 1'b0;
  logic        seg_clear = 1'b0;
  logic        seg_idle;
  logic        seg_done;
  logic        seg_overrun;
  logic [7:0]  cfg_root = '0;
  logic        pk_valid;
  logic [31:0] pk_data;
  logic        pk_ready = 1'b0;
  logic        bist_en_512 = 1'b0;
  logic        bist_en_256 = 1'b0;
  logic        bist_read = 1'b0;
  logic        bist_write = 1'b0;
  logic [8:0]  bist_addr = '0;
  logic        bist_data = 1'b0;
  logic        bist_clear = 1'b0;
  logic [3:0]  bist_fail;

  prach_lane #(
    .PEAKS (PEAKS)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .in_valid    (in_valid),
    .in_data     (in_data),
    .seg_valid   (seg_valid),
    .seg_start   (seg_start),
    .seg_offset  (seg_offset),
    .seg_first   (seg_first),
    .seg_pick    (seg_pick),
    .seg_clear   (seg_clear),
    .seg_idle    (seg_idle),
    .seg_done    (seg_done),
    .seg_overrun (seg_overrun),
    .cfg_root    (cfg_root),
    .pk_valid    (pk_valid),
    .pk_data     (pk_data),
    .pk_ready    (pk_ready),
    .bist_en_512 (bist_en_512),
    .bist_en_256 (bist_en_256),
    .bist_read   (bist_read),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail)
  );

  // the bench drives and samples at the falling edge, so a value seen there
  // belongs to the cycle that ends at the next rising edge
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // stream vectors
  logic [31:0] sample_words [MAX_SAMPLES + 1];
  logic [31:0] segment_words [6 * MAX_SEGMENTS + 1];
  int          sample_count;

  task automatic load_stream(input string dir);
    sample_words[0] = '0;
    $readmemh({dir, "/samples.hex"}, sample_words);
    sample_count = int'(sample_words[0]);
    if (sample_count == 0 || sample_count > MAX_SAMPLES) begin
      $fatal(1, "no samples in %s", dir);
    end
  endtask

  function automatic int load_segments(input string dir);
    int count;
    segment_words[0] = '0;
    $readmemh({dir, "/segments.hex"}, segment_words);
    count = int'(segment_words[0]);
    if (count == 0 || count > MAX_SEGMENTS) begin
      $fatal(1, "no segments in %s", dir);
    end
    return count;
  endfunction

  function automatic int field(input int segment, input int index);
    return int'(segment_words[1 + 6 * segment + index]);
  endfunction

  // expected results of one segment
  logic [31:0] acc_expect [257];
  logic [31:0] peak_expect [9];
  logic [31:0] output_words [513];
  logic [31:0] history_expect [1025];
  logic [31:0] power_table [256];

  task automatic load_expected(input string dir, input int segment, input logic with_history);
    string folder;
    folder = $sformatf("%s/seg%02d", dir, segment);
    acc_expect[0] = '0;
    peak_expect[0] = '1;
    output_words[0] = '0;
    $readmemh({folder, "/acc_out.hex"}, acc_expect);
    $readmemh({folder, "/peaks.hex"}, peak_expect);
    $readmemh({folder, "/outputs.hex"}, output_words);
    if (acc_expect[0] != 256 || output_words[0] != 256 || peak_expect[0] > 8) begin
      $fatal(1, "incomplete files in %s", folder);
    end
    for (int i = 0; i < 256; i++) begin
      power_table[output_words[1 + 2 * i][7:0]] = output_words[2 + 2 * i];
    end
    if (with_history) begin
      history_expect[0] = '0;
      $readmemh({folder, "/history.hex"}, history_expect);
      if (history_expect[0] != 1024) begin
        $fatal(1, "incomplete history in %s", folder);
      end
    end
  endtask

  // sample stream at 3.84 Msps: sample k in cycle floor(k * 2875 / 96) of the stream
  logic        stream_on = 1'b0;
  int          stream_base = 0;
  int          stream_next = 0;
  int          sent = 0;
  logic [31:0] sent_word [MAX_SAMPLES];

  always @(negedge clk) begin
    if (stream_on) begin
      in_valid <= 1'b0;
      if (stream_next < sample_count && cycle - stream_base == int'((longint'(stream_next) * 2875) / 96)) begin
        in_valid <= 1'b1;
        in_data <= sample_words[stream_next + 1];
        sent_word[sent] = sample_words[stream_next + 1];
        stream_next++;
        sent++;
      end
    end
  end

  task automatic stream_restart();
    stream_next = 0;
    stream_base = cycle + 1;
    stream_on = 1'b1;
  endtask

  task automatic stream_stop();
    stream_on = 1'b0;
    in_valid <= 1'b0;
    @(negedge clk);
  endtask

  // the bank word that holds history address h
  function automatic logic [31:0] history_word(input int h);
    if (h[7]) begin
      return dut.u_bank1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[{h[9:8], h[6:0]}];
    end
    return dut.u_bank0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[{h[9:8], h[6:0]}];
  endfunction

  function automatic logic [31:0] acc_word(input int a);
    return dut.u_acc.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a];
  endfunction

  // overrun pulses
  int overruns = 0;

  always @(negedge clk) begin
    if (rst_n && seg_overrun) begin
      overruns++;
    end
  end

  // one segment command, returning the cycles from seg_valid to seg_done at the pins
  int last_command = -100;
  int worst_cycles = 0;

  task automatic wait_idle();
    int waited = 0;
    while (!(seg_idle && cycle - last_command >= 4)) begin
      @(negedge clk);
      waited++;
      if (waited > 20000) begin
        $fatal(1, "lane never became idle");
      end
    end
  endtask

  task automatic command(input int start, input int offset, input int first, input int pick, input int root);
    wait_idle();
    seg_valid <= 1'b1;
    seg_start <= 10'(start);
    seg_offset <= 8'(offset);
    seg_first <= 1'(first);
    seg_pick <= 1'(pick);
    cfg_root <= 8'(root);
    last_command = cycle;
    @(negedge clk);
    seg_valid <= 1'b0;
  endtask

  task automatic wait_done(output int elapsed);
    elapsed = 0;
    while (!seg_done) begin
      @(negedge clk);
      elapsed++;
      if (elapsed > TIMEOUT) begin
        $fatal(1, "no seg_done within %0d cycles", TIMEOUT);
      end
    end
    @(negedge clk);
    if (seg_done) begin
      fail("seg_done longer than one cycle");
    end
  endtask

  // drain the candidate port: one pk_ready pulse, then at least three low cycles
  task automatic drain(input string name);
    for (int i = 0; i < PEAKS; i++) begin
      int waited = 0;
      logic [31:0] expected;
      while (!pk_valid) begin
        @(negedge clk);
        waited++;
        if (waited > 16) begin
          $fatal(1, "%s: pk_valid low before word %0d", name, i);
        end
      end
      expected = (i < int'(peak_expect[0])) ? peak_expect[1 + i] : 32'd0;
      pk_ready <= 1'b1;
      if (pk_data !== expected) begin
        fail($sformatf("%s candidate %0d: %08x, expected %08x", name, i, pk_data, expected));
      end
      @(negedge clk);
      pk_ready <= 1'b0;
      repeat (3 + (i % 3)) begin
        @(negedge clk);
      end
    end
    if (pk_valid) begin
      fail($sformatf("%s: pk_valid still high after %0d words", name, PEAKS));
    end
  endtask

  task automatic check_acc(input string name);
    int wrong = 0;
    for (int a = 0; a < 256; a++) begin
      if (acc_word(a) !== acc_expect[1 + a]) begin
        if (wrong < 4) begin
          fail($sformatf("%s accumulator %0d: %08x, expected %08x", name, a, acc_word(a), acc_expect[1 + a]));
        end
        wrong++;
      end
    end
    if (wrong > 4) begin
      fail($sformatf("%s: %0d accumulator words wrong", name, wrong));
    end
  endtask

  task automatic check_history(input string name, input int start);
    int wrong = 0;
    for (int n = 0; n < 256; n++) begin
      int h;
      h = (start + n) % 1024;
      if (history_word(h) !== history_expect[1 + h]) begin
        wrong++;
      end
    end
    if (wrong != 0) begin
      fail($sformatf("%s: %0d history words of the segment differ from the model", name, wrong));
    end
  endtask

  // powers by lag: the stand-in engine sends them, the real engine's are overridden
  logic        inject = 1'b0;
  logic [31:0] injected_power;

  always_comb begin
    injected_power = power_table[dut.pow_lag];
  end

`ifdef ENGINE_STANDIN
  task automatic load_standin(input int start);
    for (int n = 0; n < 256; n++) begin
      int h;
      int k;
      h = (start + n) % 1024;
      k = sent - 1 - ((sent - 1 - h) % 1024 + 1024) % 1024;
      dut.u_engine.hist_expect[n] = sent_word[k];
      dut.u_engine.pow_table[n] = power_table[n];
    end
  endtask
`endif

  task automatic run_segment(input string name, input int start, input int offset, input int root,
                         input int first, input int pick, input logic with_history);
    int elapsed;
    wait_idle();
`ifdef ENGINE_STANDIN
    load_standin(start);
`else
    if (inject) begin
      force dut.pow_value = injected_power;
    end
`endif
    command(start, offset, first, pick, root);
    wait_done(elapsed);
    elapsed++;
    if (elapsed > worst_cycles) begin
      worst_cycles = elapsed;
    end
    if (elapsed > SEGMENT_BOUND) begin
      fail($sformatf("%s took %0d cycles", name, elapsed));
    end
`ifndef ENGINE_STANDIN
    release dut.pow_value;
`endif
    repeat (4) begin
      @(negedge clk);
    end
    check_acc(name);
    if (with_history) begin
      check_history(name, start);
    end
    if (pick != 0) begin
      drain(name);
    end else if (pk_valid) begin
      fail($sformatf("%s: pk_valid after a segment without picking", name));
    end
  endtask

  // the model's lane vectors, streamed at the nominal rate
  task automatic run_stream(input string dir);
    int count;
    count = load_segments(dir);
    load_stream(dir);
    stream_base = cycle + 1;
    stream_on = 1'b1;
    for (int s = 0; s < count; s++) begin
      while (sent < field(s, 0)) begin
        @(negedge clk);
      end
      load_expected(dir, s, 1'b1);
      run_segment($sformatf("seg%02d", s), field(s, 1), field(s, 2), field(s, 3), field(s, 4), field(s, 5), 1'b1);
    end
    $display("stream: %0d segments", count);
  endtask

  // segments with injected powers, issued back to back
  task automatic run_injected(input string dir);
    int count;
    count = load_segments(dir);
    inject = 1'b1;
    for (int s = 0; s < count; s++) begin
      load_expected(dir, s, 1'b0);
      run_segment($sformatf("injected seg%02d", s), field(s, 1), field(s, 2), field(s, 3), field(s, 4), field(s, 5), 1'b0);
    end
    inject = 1'b0;
    $display("injected: %0d segments", count);
  endtask

  // March C- through the lane's bist_ port, one operation per cycle
  task automatic march_op(input logic read, input logic write, input int addr, input logic data);
    bist_read <= read;
    bist_write <= write;
    bist_addr <= 9'(addr);
    bist_data <= data;
    @(negedge clk);
  endtask

  task automatic march(input int words, input logic wide);
    if (wide) begin
      bist_en_512 <= 1'b1;
    end else begin
      bist_en_256 <= 1'b1;
    end
    march_op(1'b0, 1'b0, 0, 1'b0);
    march_op(1'b0, 1'b0, 0, 1'b0);
    for (int a = 0; a < words; a++) begin
      march_op(1'b0, 1'b1, a, 1'b0);
    end
    for (int a = 0; a < words; a++) begin
      march_op(1'b1, 1'b0, a, 1'b0);
      march_op(1'b0, 1'b1, a, 1'b1);
    end
    for (int a = 0; a < words; a++) begin
      march_op(1'b1, 1'b0, a, 1'b1);
      march_op(1'b0, 1'b1, a, 1'b0);
    end
    for (int a = words - 1; a >= 0; a--) begin
      march_op(1'b1, 1'b0, a, 1'b0);
      march_op(1'b0, 1'b1, a, 1'b1);
    end
    for (int a = words - 1; a >= 0; a--) begin
      march_op(1'b1, 1'b0, a, 1'b1);
      march_op(1'b0, 1'b1, a, 1'b0);
    end
    for (int a = 0; a < words; a++) begin
      march_op(1'b1, 1'b0, a, 1'b0);
    end
    march_op(1'b0, 1'b0, 0, 1'b0);
    march_op(1'b0, 1'b0, 0, 1'b0);
    bist_en_512 <= 1'b0;
    bist_en_256 <= 1'b0;
    repeat (10) begin
      @(negedge clk);
    end
  endtask

  // a stuck-at-1 cell, set again at every falling edge so that every read sees it
  int stuck_macro = -1;
  int stuck_word = 0;
  int stuck_bit = 0;

  always @(negedge clk) begin
    case (stuck_macro)
      0: dut.u_bank0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[stuck_word][stuck_bit] = 1'b1;
      1: dut.u_bank1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[stuck_word][stuck_bit] = 1'b1;
      2: dut.u_work.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[stuck_word][stuck_bit] = 1'b1;
      3: dut.u_acc.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[stuck_word][stuck_bit] = 1'b1;
      default: ;
    endcase
  end

  task automatic bist_run(input logic [3:0] expected, output int operations);
    int begin_cycle;
    bist_clear <= 1'b1;
    @(negedge clk);
    bist_clear <= 1'b0;
    repeat (4) begin
      @(negedge clk);
    end
    begin_cycle = cycle;
    march(512, 1'b1);
    march(256, 1'b0);
    operations = cycle - begin_cycle;
    if (bist_fail !== expected) begin
      fail($sformatf("bist_fail %04b, expected %04b", bist_fail, expected));
    end
  endtask

  task automatic test_bist();
    int operations;
    bist_run(4'b0000, operations);
    $display("FIGURE bist_cycles %0d", operations);
    for (int m = 0; m < 4; m++) begin
      stuck_macro = m;
      stuck_word = (m == 0 || m == 1) ? 300 + m : 77 + m;
      stuck_bit = 5 + 7 * m;
      bist_run(4'(1 << m), operations);
      stuck_macro = -1;
    end
    bist_run(4'b0000, operations);
  endtask

  // a segment whose input the stream overwrites while pass 0 reads it; the
  // sample in the lane's port register is the latest one driven a cycle earlier
  int   window_start = 0;
  int   window_expected = 0;
  int   registered_sample = 0;
  logic count_window = 1'b0;

  always @(posedge clk) begin
    if (in_valid) begin
      registered_sample <= sent - 1;
    end
  end

  always @(negedge clk) begin
    if (count_window && dut.in_valid_q && dut.hist_pass
        && ((registered_sample - window_start) % 1024 + 1024) % 1024 < 256) begin
      window_expected++;
    end
  end

  task automatic test_window_overrun(input int depth);
    int elapsed;
    int pulses_before;
    int waited;

    // command just after a sample, so the next one arrives during pass 0
    waited = 0;
    while (!in_valid) begin
      @(negedge clk);
      waited++;
      if (waited > 40) begin
        $fatal(1, "window overrun test: the stream has stopped");
      end
    end
    pulses_before = overruns;
    window_expected = 0;
    window_start = (sent + 1024 - depth) % 1024;
    count_window = 1'b1;
`ifdef ENGINE_STANDIN
    load_standin(window_start);
    dut.u_engine.check_history = 1'b0;
`endif
    command(window_start, 0, 0, 0, 1);
    wait_done(elapsed);
    repeat (4) begin
      @(negedge clk);
    end
    count_window = 1'b0;
`ifdef ENGINE_STANDIN
    dut.u_engine.check_history = 1'b1;
`endif
    if (window_expected == 0) begin
      fail($sformatf("window overrun test at depth %0d saw no sample in the window during pass 0", depth));
    end
    if (overruns - pulses_before != window_expected) begin
      fail($sformatf("window overrun at depth %0d: %0d pulses, expected %0d",
                     depth, overruns - pulses_before, window_expected));
    end
    $display("window overrun at depth %0d: %0d pulses", depth, overruns - pulses_before);
  endtask

  // a burst of back-to-back samples during pass 0 fills the write buffer
  task automatic test_burst_overrun();
    int elapsed;
    int pulses_before;
    int first_sample;
    int lost;
    wait_idle();
    pulses_before = overruns;
`ifdef ENGINE_STANDIN
    load_standin((sent + 1024 - 256) % 1024);
`endif
    command((sent + 1024 - 256) % 1024, 0, 0, 0, 1);
    while (!dut.hist_pass) begin
      @(negedge clk);
    end
    repeat (40) begin
      @(negedge clk);
    end
    stream_stop();
    first_sample = sent;
    for (int i = 0; i < 12; i++) begin
      in_valid <= 1'b1;
      in_data <= 32'h5a00_0000 + 32'(i);
      sent_word[sent] = 32'h5a00_0000 + 32'(i);
      sent++;
      @(negedge clk);
    end
    in_valid <= 1'b0;
    wait_done(elapsed);
    repeat (4) begin
      @(negedge clk);
    end
    lost = 0;
    for (int k = first_sample; k < sent; k++) begin
      if (history_word(k % 1024) !== sent_word[k]) begin
        lost++;
        sent_word[k] = history_word(k % 1024);
      end
    end
    if (lost == 0) begin
      fail("burst lost no sample, the test did not fill the buffer");
    end
    if (overruns - pulses_before != lost) begin
      fail($sformatf("burst: %0d overrun pulses, %0d samples lost", overruns - pulses_before, lost));
    end
    $display("burst overrun: %0d samples lost, %0d pulses", lost, overruns - pulses_before);
  endtask

  // seg_clear in the middle of a picking segment
  task automatic test_clear();
    int waited;
`ifdef ENGINE_STANDIN
    load_standin((sent + 1024 - 256) % 1024);
`endif
    command((sent + 1024 - 256) % 1024, 0, 1, 1, 1);
    repeat (1200) begin
      @(negedge clk);
    end
    stream_stop();
    seg_clear <= 1'b1;
    @(negedge clk);
    seg_clear <= 1'b0;
    waited = 0;
    while (!seg_idle) begin
      @(negedge clk);
      waited++;
      if (waited > 8) begin
        $fatal(1, "lane not idle after seg_clear");
      end
    end
    repeat (3000) begin
      @(negedge clk);
      if (seg_done || pk_valid) begin
        fail("segment finished after seg_clear");
      end
    end
    sent = 0;
    in_valid <= 1'b1;
    in_data <= 32'hc1ea_0001;
    sent_word[sent] = 32'hc1ea_0001;
    sent++;
    @(negedge clk);
    in_valid <= 1'b0;
    repeat (6) begin
      @(negedge clk);
    end
    if (history_word(0) !== 32'hc1ea_0001) begin
      fail($sformatf("first sample after seg_clear not at address 0: %08x", history_word(0)));
    end
  endtask

  int segment_cycles;

  initial begin
    string vectors;
    string injected;
    if (!$value$plusargs("vectors=%s", vectors) || !$value$plusargs("injected=%s", injected)) begin
      $fatal(1, "usage: +vectors=DIR +injected=DIR");
    end

    repeat (4) begin
      @(negedge clk);
    end
    rst_n = 1'b1;
    repeat (4) begin
      @(negedge clk);
    end
    if (!seg_idle || pk_valid || seg_done || seg_overrun || bist_fail != 0 || scan_out != 0) begin
      fail("outputs after reset");
    end

    run_stream(vectors);
    run_injected(injected);
    if (overruns != 0) begin
      fail($sformatf("%0d overruns in the nominal stream", overruns));
    end
    $display("FIGURE segment_cycles %0d", worst_cycles);

    stream_restart();
    test_window_overrun(100);
    test_window_overrun(255);
    test_burst_overrun();
    test_clear();
    test_bist();

`ifdef ENGINE_STANDIN
    if (dut.u_engine.hist_errors != 0 || dut.u_engine.work_errors != 0) begin
      fail($sformatf("stand-in engine: %0d history and %0d work memory errors",
                     dut.u_engine.hist_errors, dut.u_engine.work_errors));
    end
`endif
    if (errors == 0) begin
      $display("lane unit test: 1 passed, 0 failed");
    end else begin
      $display("lane unit test: 0 passed, 1 failed (%0d errors)", errors);
    end
    $finish;
  end

endmodule

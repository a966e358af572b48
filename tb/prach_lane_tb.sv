`timescale 1ns/1ps

module prach_lane_tb;

  import prach_pkg::PEAKS;

  localparam int SEGMENT_BOUND = 2450;
  localparam int SEGMENT_FLOOR = 9 * 256;
  localparam int WATCHDOG      = 12000;
  localparam int MAX_SAMPLES   = 4096;
  localparam int MAX_SEGMENTS  = 16;

  logic        clk;
  logic        rst_n = 1'b1;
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

  prach_lane dut (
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

  // clock and verdict
  real    clk_period;
  longint cycle = 0;
  bit     failed;
  bit     passed;
  longint last_progress = 0;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 8.7;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(string message);
    if (!failed) begin
      failed = 1'b1;
      $display("%0d: %s", cycle, message);
      $finish;
    end
  endfunction

  final begin
    if (failed) $display("BENCH FAIL");
    else if (passed) $display("BENCH PASS");
  end

  always @(negedge clk) begin
    if (!failed && cycle - last_progress > WATCHDOG)
      fail($sformatf("watchdog: no progress for %0d cycles", WATCHDOG));
  end

  // lane vectors of the model
  logic [31:0] sample_words [MAX_SAMPLES + 1];
  logic [31:0] segment_words [6 * MAX_SEGMENTS + 1];
  logic [31:0] peak_words [9];
  string       vectors;
  int          sample_count;
  int          segment_count;

  task automatic load_vectors();
    sample_words[0] = '0;
    segment_words[0] = '0;
    $readmemh({vectors, "/samples.hex"}, sample_words);
    $readmemh({vectors, "/segments.hex"}, segment_words);
    sample_count = int'(sample_words[0]);
    segment_count = int'(segment_words[0]);
    if (sample_count == 0 || sample_count > MAX_SAMPLES || segment_count == 0 || segment_count > MAX_SEGMENTS)
      fail($sformatf("no usable lane vectors in %s", vectors));
  endtask

  function automatic int field(int segment, int index);
    return int'(segment_words[1 + 6 * segment + index]);
  endfunction

  task automatic load_peaks(int segment);
    peak_words[0] = '1;
    $readmemh($sformatf("%s/seg%02d/peaks.hex", vectors, segment), peak_words);
    if (peak_words[0] > 32'd8) fail($sformatf("no candidate file for segment %0d", segment));
  endtask

  // sample k of the stream in cycle floor(k * 2875 / 96) after it starts
  bit     stream_on;
  bit     stream_zero;
  int     stream_end;
  int     sent;
  longint stream_base;

  always @(negedge clk) begin
    in_valid <= 1'b0;
    if (stream_on && sent < stream_end && cycle - stream_base == (longint'(sent) * 2875) / 96) begin
      in_valid <= 1'b1;
      in_data <= stream_zero ? 32'd0 : sample_words[1 + sent];
      sent++;
    end
  end

  task automatic stream(int count, bit zero);
    sent = 0;
    stream_end = count;
    stream_zero = zero;
    stream_base = cycle + 1;
    stream_on = 1'b1;
  endtask

  task automatic stream_until(int count);
    while (sent < count) begin
      @(negedge clk);
      last_progress = cycle;
    end
  endtask

  // port monitor
  bit     judge;
  bit     pick_running;
  bit     list_open;
  longint list_closed = 0;
  int     done_count;
  int     overrun_count;
  bit     done_before;

  always @(negedge clk) begin
    if (judge && rst_n) begin
      if (seg_done && done_before) fail("seg_done longer than one cycle");
      done_before = seg_done;
      if (seg_overrun) overrun_count++;
      if (seg_done) begin
        done_count++;
        if (pick_running) list_open = 1'b1;
      end
      if (list_open && seg_idle) fail("seg_idle high while candidates are still to be taken");
      if (pk_valid && !list_open && cycle > list_closed + 3) fail("pk_valid without a candidate list");
    end
  end

  // segment commands, whose fields stay on the pins until the next one
  longint last_command = -100;
  logic [9:0] held_start;
  logic [7:0] held_offset;
  logic held_first;
  logic held_pick;

  task automatic wait_idle();
    int waited = 0;
    while (!(seg_idle && cycle - last_command >= 4)) begin
      @(negedge clk);
      if (++waited > 400) fail("lane not idle");
    end
  endtask

  task automatic command(int start, int offset, int first, int pick, int root);
    wait_idle();
    held_start = 10'(start);
    held_offset = 8'(offset);
    held_first = 1'(first);
    held_pick = 1'(pick);
    cfg_root <= 8'(root);
    seg_valid <= 1'b1;
    seg_start <= held_start;
    seg_offset <= held_offset;
    seg_first <= held_first;
    seg_pick <= held_pick;
    pick_running = held_pick;
    last_command = cycle;
    @(negedge clk);
    seg_valid <= 1'b0;
  endtask

  // A command that arrives while the lane is busy must be ignored. Its
  // fields are random, and the held ones return in the next cycle.
  task automatic stray_command();
    seg_valid <= 1'b1;
    seg_start <= 10'($urandom);
    seg_offset <= held_offset ^ 8'($urandom_range(1, 255));
    seg_first <= ~held_first;
    seg_pick <= ~held_pick;
    @(negedge clk);
    seg_valid <= 1'b0;
    seg_start <= held_start;
    seg_offset <= held_offset;
    seg_first <= held_first;
    seg_pick <= held_pick;
  endtask

  // waits for seg_done, with stray commands every seventh cycle when asked
  task automatic wait_done(bit stray, output int elapsed);
    int previous = done_count;
    elapsed = 0;
    while (done_count == previous) begin
      if (stray && elapsed >= 16 && elapsed <= 2200 && elapsed % 7 == 0) begin
        stray_command();
        elapsed++;
      end else begin
        @(negedge clk);
        elapsed++;
      end
      last_progress = cycle;
      if (elapsed > SEGMENT_BOUND + 100) fail("no seg_done");
    end
    if (elapsed < SEGMENT_FLOOR || elapsed > SEGMENT_BOUND)
      fail($sformatf("segment took %0d cycles", elapsed));
  endtask

  // one pk_ready pulse a word, then at least three cycles low
  task automatic take_list(output logic [31:0] words [8]);
    for (int i = 0; i < PEAKS; i++) begin
      int waited = 0;
      while (!pk_valid) begin
        @(negedge clk);
        if (++waited > 16) fail($sformatf("pk_valid low before word %0d", i));
      end
      words[i] = pk_data;
      pk_ready <= 1'b1;
      @(negedge clk);
      pk_ready <= 1'b0;
      if (i == PEAKS - 1) begin
        list_open = 1'b0;
        list_closed = cycle;
      end
      repeat (3 + i % 3) @(negedge clk);
    end
    if (pk_valid) fail($sformatf("pk_valid still high after %0d words", PEAKS));
  endtask

  task automatic check_list(string name, logic [31:0] words [8], logic [31:0] expected [8]);
    for (int i = 0; i < PEAKS; i++)
      if (words[i] !== expected[i])
        fail($sformatf("%s candidate %0d: %08x, expected %08x", name, i, words[i], expected[i]));
  endtask

  // a picking segment's list is held for a while before it is taken
  task automatic run_segment(string name, int start, int offset, int first, int pick, int root, bit stray,
                             int hold, output logic [31:0] words [8]);
    int elapsed;
    command(start, offset, first, pick, root);
    wait_done(stray, elapsed);
    words = '{default: '0};
    if (pick != 0) begin
      repeat (hold) @(negedge clk);
      if (stray) stray_command();
      repeat (hold) @(negedge clk);
      take_list(words);
    end
  endtask

  task automatic power_up();
    int waited = 0;

    // rst_n falls before the first clock edge, because flops behind closed
    // clock gates are reset only by its edge
    #1;
    rst_n = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    judge = 1'b1;
    while (!seg_idle) begin
      @(negedge clk);
      if (++waited > 16) fail("seg_idle low after reset");
    end
    if (pk_valid || seg_done || seg_overrun || bist_fail != 4'd0)
      fail("outputs after reset");
  endtask

  // every segment of the vectors at the nominal rate, with stray commands
  task automatic run_segments();
    logic [31:0] words [8];
    logic [31:0] expected [8];
    stream(sample_count, 1'b0);
    for (int s = 0; s < segment_count; s++) begin
      stream_until(field(s, 0));
      load_peaks(s);
      expected = '{default: '0};
      for (int i = 0; i < int'(peak_words[0]); i++) expected[i] = peak_words[1 + i];
      run_segment($sformatf("seg%02d", s), field(s, 1), field(s, 2), field(s, 4), field(s, 5), field(s, 3),
                  1'b1, 12 + 9 * s, words);
      check_list($sformatf("seg%02d", s), words, expected);
    end
    if (done_count != segment_count) fail($sformatf("%0d seg_done pulses for %0d segments", done_count, segment_count));
    if (overrun_count != 0) fail($sformatf("%0d overruns in the nominal stream", overrun_count));
  endtask

  // seg_clear in pass 8 and while the list closes, each followed by a
  // picking segment over zero history, which must find no candidate
  localparam int CLEARS = 12;
  localparam int CLEAR_LEAD [CLEARS] = '{3, 4, 5, 6, 7, 8, 11, 23, 60, 100, 150, 200};

  task automatic run_clears();
    logic [31:0] reference [8];
    logic [31:0] words [8];
    logic [31:0] zeros [8];
    int elapsed;
    int start;
    int offset;
    int root;
    int waited;

    // the random-data window of segment 3, as a first segment
    start = field(3, 1);
    offset = field(3, 2);
    root = field(3, 3);
    zeros = '{default: '0};
    stream(field(3, 0), 1'b0);
    stream_until(field(3, 0));
    command(start, offset, 1, 1, root);
    wait_done(1'b0, elapsed);
    take_list(reference);
    if (reference[0] == 32'd0) fail("the reference segment has no candidate");

    for (int t = 0; t < CLEARS; t++) begin
      int previous;
      command(start, offset, 1, 1, root);
      previous = done_count;
      repeat (elapsed - CLEAR_LEAD[t] - 1) @(negedge clk);
      last_progress = cycle;

      // the first clear meets sample 0 of a zero stream, the second a command
      if (t == 0) stream(256, 1'b1);
      @(negedge clk);
      seg_clear <= 1'b1;
      if (t == 1) seg_valid <= 1'b1;
      @(negedge clk);
      seg_clear <= 1'b0;
      seg_valid <= 1'b0;
      pick_running = 1'b0;
      waited = 0;
      while (!seg_idle) begin
        @(negedge clk);
        if (++waited > 64) fail("lane not idle after seg_clear");
      end
      repeat (16) @(negedge clk);
      if (done_count != previous) fail("seg_done after seg_clear");
      if (t == 0) begin
        stream_until(256);
        repeat (4) @(negedge clk);
      end

      run_segment($sformatf("zero window after clear %0d", t), 0, 64, 1, 1, root, 1'b0, 2, words);
      check_list($sformatf("zero window after clear %0d", t), words, zeros);
    end

    run_segment("reference again", start, offset, 1, 1, root, 1'b0, 2, words);
    check_list("reference again", words, reference);
    if (overrun_count != 0) fail($sformatf("%0d overruns", overrun_count));
  endtask

  string test_name;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "segments";
    if (!$value$plusargs("vectors=%s", vectors)) vectors = "tests/cases/lane_vectors";
    $display("test %s, clk %0.3f ns, PEAKS %0d", test_name, clk_period, PEAKS);
    load_vectors();
    power_up();
    case (test_name)
      "segments": run_segments();
      "clear": run_clears();
      default: fail({"unknown test '", test_name, "'"});
    endcase
    if (!failed) begin
      $display("%0d: %0d segments done", cycle, done_count);
      passed = 1'b1;
      $finish;
    end
  end

endmodule

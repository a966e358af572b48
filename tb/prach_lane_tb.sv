`timescale 1ns/1ps

module prach_lane_tb;

  import prach_pkg::PEAKS;

  localparam int SEGMENT_BOUND = 2450;
  localparam int SEGMENT_FLOOR = 9 * 256;
  localparam int WATCHDOG      = 12000;
  localparam int MAX_SAMPLES   = 32768;
  localparam int MAX_SEGMENTS  = 256;
  localparam int MAX_WORDS     = 8 * MAX_SEGMENTS;
  localparam int MAX_TIMING    = 4096;
  localparam int MAX_LOST      = 16;

  localparam int PACE_NOMINAL = 0;
  localparam int PACE_PAIRS   = 1;
  localparam int PACE_FULL    = 2;
  localparam int PACE_TIMED   = 3;

  localparam int DATA_FILE   = 0;
  localparam int DATA_ZERO   = 1;
  localparam int DATA_RANDOM = 2;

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
  real    clk_period = 8.7;
  longint cycle = 0;
  bit     failed = 1'b0;
  bit     passed = 1'b0;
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

  // vectors of the model
  logic [31:0] sample_words [MAX_SAMPLES + 1];
  logic [31:0] segment_words [6 * MAX_SEGMENTS + 1];
  logic [31:0] list_words [MAX_WORDS + 1];
  string       vectors = "";
  int          sample_count = 0;
  int          segment_count = 0;

  function automatic int field(int segment, int index);
    return int'(segment_words[1 + 6 * segment + index]);
  endfunction

  task automatic load_vectors();
    int picking = 0;
    sample_words[0] = '0;
    segment_words[0] = '0;
    list_words[0] = '1;
    $readmemh({vectors, "/samples.hex"}, sample_words);
    $readmemh({vectors, "/segments.hex"}, segment_words);
    $readmemh({vectors, "/peaks.hex"}, list_words);
    sample_count = int'(sample_words[0]);
    segment_count = int'(segment_words[0]);
    if (sample_count == 0 || sample_count > MAX_SAMPLES || segment_count == 0 || segment_count > MAX_SEGMENTS)
      fail($sformatf("no usable lane vectors in %s", vectors));
    for (int s = 0; s < segment_count; s++)
      if (field(s, 5) != 0) picking++;
    if (int'(list_words[0]) != PEAKS * picking)
      fail($sformatf("%s/peaks.hex has %0d words for %0d picking segments", vectors, list_words[0], picking));
  endtask

  // expected list
  function automatic void expected_list(int n, output logic [31:0] words [8]);
    words = '{default: '0};
    for (int i = 0; i < PEAKS; i++) words[i] = list_words[1 + PEAKS * n + i];
  endfunction

  // sample stream, nominal at 3.84 Msps
  bit     stream_on = 1'b0;
  int     stream_pace = PACE_NOMINAL;
  int     stream_data = DATA_FILE;
  int     stream_end = 0;
  int     sent = 0;
  longint stream_base = 0;
  bit     reset_noise = 1'b0;

  longint drive_cycle [MAX_SAMPLES];

  function automatic longint pace_cycle(int index);
    case (stream_pace)
      PACE_PAIRS: return (longint'(index - index % 2) * 2875) / 96 + index % 2;
      PACE_FULL: return longint'(index);
      PACE_TIMED: return drive_cycle[index] - stream_base;
      default: return (longint'(index) * 2875) / 96;
    endcase
  endfunction

  always @(negedge clk) begin
    in_valid <= 1'b0;
    if (reset_noise) begin
      in_valid <= 1'b1;
      in_data <= $urandom;
    end else if (stream_on && sent < stream_end && cycle - stream_base == pace_cycle(sent)) begin
      in_valid <= 1'b1;
      case (stream_data)
        DATA_ZERO: in_data <= 32'd0;
        DATA_RANDOM: in_data <= $urandom;
        default: in_data <= sample_words[1 + sent];
      endcase
      sent++;
    end
  end

  // Lead 0 drives sample 0 at the next falling edge, so that a call just
  // after a rising edge puts it into the first cycle after that edge.
  task automatic stream(int count, int pace, int data, int lead = 1);
    sent = 0;
    stream_end = count;
    stream_pace = pace;
    stream_data = data;
    stream_base = cycle + lead;
    stream_on = 1'b1;
  endtask

  task automatic stream_until(int count);
    while (sent < count) begin
      @(negedge clk);
      last_progress = cycle;
    end
  endtask

  // port monitor
  bit     judge = 1'b0;
  bit     pick_running = 1'b0;
  bit     list_open = 1'b0;
  longint list_closed = 0;
  int     done_count = 0;
  int     overrun_count = 0;
  bit     done_before = 1'b0;
  logic [3:0] fail_expected = 4'd0;
  bit     fail_settled = 1'b1;

  always @(negedge clk) begin
    if (judge && !rst_n) begin
      if (pk_valid || seg_done || seg_overrun || seg_idle || bist_fail != 4'd0) fail("lane outputs active in reset");
    end else if (judge) begin
      if (seg_done && done_before) fail("seg_done longer than one cycle");
      done_before = seg_done;
      if (seg_overrun) overrun_count++;
      if (seg_done) begin
        done_count++;
        if (pick_running) list_open = 1'b1;
      end
      if (list_open && seg_idle) fail("seg_idle high while candidates are still to be taken");
      if (pk_valid && !list_open && cycle > list_closed + 3) fail("pk_valid without a candidate list");
      if (fail_settled && bist_fail != fail_expected)
        fail($sformatf("bist_fail %04b, expected %04b", bist_fail, fail_expected));
    end
  end

  // segment commands, whose fields stay on the pins until the next one
  longint last_command = -100;
  logic [9:0] held_start = '0;
  logic [7:0] held_offset = '0;
  logic held_first = 1'b0;
  logic held_pick = 1'b0;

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
  task automatic run_segment(int start, int offset, int first, int pick, int root, bit stray, int hold,
                             output logic [31:0] words [8], output int elapsed);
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

  // segments in file order
  logic [31:0] heads [$];

  task automatic play_segments(int count, bit stray, output int longest);
    logic [31:0] words [8];
    logic [31:0] expected [8];
    int elapsed;
    int lists = 0;
    longest = 0;
    for (int s = 0; s < count; s++) begin
      stream_until(field(s, 0));
      run_segment(field(s, 1), field(s, 2), field(s, 4), field(s, 5), field(s, 3), stray,
                  stray ? 12 + 9 * s : 0, words, elapsed);
      if (elapsed > longest) longest = elapsed;
      if (field(s, 5) != 0) begin
        expected_list(lists, expected);
        check_list($sformatf("%s segment %0d", vectors, s), words, expected);
        heads.push_back(words[0]);
        lists++;
      end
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

  task automatic clear_pulse();
    @(negedge clk);
    seg_clear <= 1'b1;
    @(negedge clk);
    seg_clear <= 1'b0;
    pick_running = 1'b0;
  endtask

  task automatic wait_seg_idle(string after);
    int waited = 0;
    while (!seg_idle) begin
      @(negedge clk);
      if (++waited > 64) fail({"lane not idle after ", after});
    end
  endtask

  // sustained workload, activity for power
  task automatic run_workload();
    int longest;
    stream(sample_count, PACE_NOMINAL, DATA_FILE);
    play_segments(segment_count, 1'b0, longest);
    repeat (64) @(negedge clk);
    $display("FIGURE segment_cycles %0d", longest);
    $display("FIGURE overruns %0d", overrun_count);
    if (done_count != segment_count) fail($sformatf("%0d seg_done pulses for %0d segments", done_count, segment_count));
    if (overrun_count != 0) fail($sformatf("%0d overruns in the workload", overrun_count));
  endtask

  // every segment of the vectors at the nominal rate, with stray commands
  task automatic run_segments();
    int longest;
    stream(sample_count, PACE_NOMINAL, DATA_FILE);
    play_segments(segment_count, 1'b1, longest);
    if (done_count != segment_count) fail($sformatf("%0d seg_done pulses for %0d segments", done_count, segment_count));
    if (overrun_count != 0) fail($sformatf("%0d overruns in the nominal stream", overrun_count));
  endtask

  // seg_clear in pass 8 and while the list closes, each followed by a
  // picking segment over zero history, which must find no candidate
  localparam int CLEARS = 12;
  localparam int CLEAR_LEAD [CLEARS] = '{3, 4, 5, 6, 7, 8, 11, 23, 60, 100, 150, 200};

  // window of the vectors whose strongest lag is 254
  localparam int LATE_START = 326;
  localparam int LATE_ROOT = 25;

  task automatic run_clears();
    logic [31:0] reference [8];
    logic [31:0] words [8];
    logic [31:0] zeros [8];
    int elapsed;
    int ignored;
    int start;
    int offset;
    int root;

    // the random-data window of segment 3, as a first segment
    start = field(3, 1);
    offset = field(3, 2);
    root = field(3, 3);
    zeros = '{default: '0};
    stream(field(3, 0), PACE_NOMINAL, DATA_FILE);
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
      if (t == 0) stream(256, PACE_NOMINAL, DATA_ZERO);
      @(negedge clk);
      seg_clear <= 1'b1;
      if (t == 1) seg_valid <= 1'b1;
      @(negedge clk);
      seg_clear <= 1'b0;
      seg_valid <= 1'b0;
      pick_running = 1'b0;
      wait_seg_idle("seg_clear");
      repeat (16) @(negedge clk);
      if (done_count != previous) fail("seg_done after seg_clear");
      if (t == 0) begin
        stream_until(256);
        repeat (4) @(negedge clk);
      end

      run_segment(0, 64, 1, 1, root, 1'b0, 2, words, ignored);
      check_list($sformatf("zero window after clear %0d", t), words, zeros);
    end

    run_segment(start, offset, 1, 1, root, 1'b0, 2, words, ignored);
    check_list("reference again", words, reference);

    // The picker decides lag 254 only as lag 255, the last power, arrives,
    // so anything that a clear leaves in the pipeline moves the list's end
    // and loses that lag. The segment after the clear must repeat the list.
    run_segment(LATE_START, 0, 1, 1, LATE_ROOT, 1'b0, 2, reference, elapsed);
    if (reference[0][31:24] != 8'd254)
      fail($sformatf("window %0d, root %0d: list starts with %08x, where the model has lag 254", LATE_START, LATE_ROOT, reference[0]));
    command(LATE_START, 0, 1, 1, LATE_ROOT);
    repeat (elapsed - 100 - 1) @(negedge clk);
    last_progress = cycle;
    clear_pulse();
    wait_seg_idle("seg_clear");
    run_segment(LATE_START, 0, 1, 1, LATE_ROOT, 1'b0, 2, words, ignored);
    check_list("lag 254 after a clear in pass 8", words, reference);
    if (overrun_count != 0) fail($sformatf("%0d overruns", overrun_count));
  endtask

  // March C-, banks then two-port memories
  localparam int ELEMENTS = 6;
  localparam bit ELEMENT_DOWN [ELEMENTS] = '{0, 0, 0, 1, 1, 0};
  localparam bit ELEMENT_READS [ELEMENTS] = '{0, 1, 1, 1, 1, 1};
  localparam bit ELEMENT_WRITES [ELEMENTS] = '{1, 1, 1, 1, 1, 0};
  localparam bit READ_VALUE [ELEMENTS] = '{0, 0, 1, 0, 1, 0};
  localparam bit WRITE_VALUE [ELEMENTS] = '{0, 1, 0, 1, 0, 0};

  task automatic march_operation(bit read, int address, bit value);
    bist_read <= read;
    bist_write <= !read;
    bist_addr <= 9'(address);
    bist_data <= value;
    @(negedge clk);
  endtask

  task automatic march_group(bit banks, int tail);
    int words = banks ? 512 : 256;
    repeat (2) @(negedge clk);
    if (banks) bist_en_512 <= 1'b1;
    else bist_en_256 <= 1'b1;
    repeat (2) @(negedge clk);
    for (int e = 0; e < ELEMENTS; e++) begin
      for (int n = 0; n < words; n++) begin
        int address = ELEMENT_DOWN[e] ? words - 1 - n : n;
        if (ELEMENT_READS[e]) march_operation(1'b1, address, READ_VALUE[e]);
        if (ELEMENT_WRITES[e]) march_operation(1'b0, address, WRITE_VALUE[e]);
      end
      last_progress = cycle;
    end
    bist_read <= 1'b0;
    bist_write <= 1'b0;
    repeat (tail) @(negedge clk);
    bist_en_512 <= 1'b0;
    bist_en_256 <= 1'b0;
    repeat (2) @(negedge clk);
  endtask

  // tail is the idle cycles from the last operation to the fall of bist_en
  task automatic march(logic [3:0] expected, int tail = 2);
    fail_settled = 1'b0;
    @(negedge clk);
    bist_clear <= 1'b1;
    @(negedge clk);
    bist_clear <= 1'b0;
    march_group(1'b1, tail);
    march_group(1'b0, tail);
    repeat (16) @(negedge clk);
    fail_expected = expected;
    fail_settled = 1'b1;
    @(negedge clk);
  endtask

  // A read element over the banks alone compares words that the ingest wrote,
  // so the background bit must reach the compare as it is given.
  task automatic read_banks(bit value, logic [3:0] expected);
    fail_settled = 1'b0;
    @(negedge clk);
    bist_clear <= 1'b1;
    @(negedge clk);
    bist_clear <= 1'b0;
    repeat (2) @(negedge clk);
    bist_en_512 <= 1'b1;
    repeat (2) @(negedge clk);
    for (int n = 0; n < 512; n++) march_operation(1'b1, n, value);
    bist_read <= 1'b0;
    repeat (2) @(negedge clk);
    bist_en_512 <= 1'b0;
    repeat (16) @(negedge clk);
    fail_expected = expected;
    fail_settled = 1'b1;
    @(negedge clk);
    last_progress = cycle;
  endtask

  // BIST at the lane pins
  task automatic run_bist();
    int ignored;
    int longest;

    // memories hold data before the test
    stream(1024, PACE_FULL, DATA_RANDOM);
    stream_until(1024);
    command(0, 0, 1, 0, 7);
    wait_done(1'b0, ignored);
    stream_on = 1'b0;

    // a data-path reset just before the test
    clear_pulse();
    wait_seg_idle("seg_clear");
    march(4'b0000);
    $display("%0d: March C- passes", cycle);

    test_mode = 1'b1;
    march(4'b1111);
    test_mode = 1'b0;
    repeat (40) @(negedge clk);
    fail_settled = 1'b0;
    @(negedge clk);
    bist_clear <= 1'b1;
    @(negedge clk);
    bist_clear <= 1'b0;
    repeat (8) @(negedge clk);
    fail_expected = 4'b0000;
    fail_settled = 1'b1;
    $display("%0d: March C- in test mode fails every macro", cycle);

    test_mode = 1'b1;
    march(4'b1111);
    test_mode = 1'b0;

    // The collars must stay clocked until bist_en falls, also when it falls
    // long after the last compare, or the memories keep BIST_EN high. The
    // second segment then reads sums that the first one must have written.
    march(4'b0000, 8);

    // data-path reset, then windows over the zeros
    clear_pulse();
    wait_seg_idle("seg_clear");
    stream(sample_count, PACE_NOMINAL, DATA_FILE);
    play_segments(segment_count, 1'b0, longest);
    if (overrun_count != 0) fail($sformatf("%0d overruns", overrun_count));

    // zero samples in every history word, read back with both backgrounds
    clear_pulse();
    wait_seg_idle("seg_clear");
    stream(1024, PACE_FULL, DATA_ZERO);
    stream_until(1024);
    repeat (8) @(negedge clk);
    read_banks(1'b0, 4'b0000);
    read_banks(1'b1, 4'b0011);
    fail_settled = 1'b0;
    bist_clear <= 1'b1;
    @(negedge clk);
    bist_clear <= 1'b0;
    repeat (8) @(negedge clk);
    fail_expected = 4'b0000;
    fail_settled = 1'b1;
    $display("%0d: history written by the ingest reads as zeros through the BIST ports", cycle);
  endtask

  // write buffer and overruns
  localparam int FULL_BUFFER_OVERRUNS = 125;

  task automatic run_overrun();
    int longest;
    int ignored;
    int start;
    int sent_then;

    stream(sample_count, PACE_PAIRS, DATA_FILE);
    play_segments(segment_count, 1'b0, longest);
    if (overrun_count != 0) fail($sformatf("%0d overruns with samples in pairs", overrun_count));
    $display("%0d: samples in pairs checked", cycle);

    // samples 456 to 511 land in the running window
    clear_pulse();
    wait_seg_idle("seg_clear");
    stream(700, PACE_NOMINAL, DATA_ZERO);
    stream_until(456);
    command(256, 0, 1, 0, 1);
    sent_then = sent;
    wait_done(1'b0, ignored);
    if (overrun_count == 0) fail("no overrun for samples written into the running window");
    if (overrun_count > sent - sent_then)
      fail($sformatf("%0d overruns for %0d samples during the segment", overrun_count, sent - sent_then));
    $display("%0d: %0d overruns in the running window", cycle, overrun_count);

    // a sample in every cycle during pass 0
    stream_until(700);
    overrun_count = 0;
    start = (700 - 256) % 1024;
    command(start, 0, 1, 0, 1);
    stream(300, PACE_FULL, DATA_ZERO);
    wait_done(1'b0, ignored);
    if (overrun_count == 0) fail("no overrun with a sample in every cycle");
    if (overrun_count > 300) fail($sformatf("%0d overruns for 300 samples", overrun_count));

    // None of these samples lands in the window, so every pulse is a sample
    // that found the buffer full. The count is held exactly, because a buffer
    // that drops a sample without a pulse is otherwise invisible.
    if (overrun_count != FULL_BUFFER_OVERRUNS)
      fail($sformatf("%0d overruns with a sample in every cycle, expected %0d", overrun_count, FULL_BUFFER_OVERRUNS));
    $display("%0d: %0d overruns with a sample in every cycle", cycle, overrun_count);
  endtask

  // Segments without seg_first over one full-scale window, with the offset
  // alternating by one, until the peak and its right-hand neighbour both
  // hold the accumulator's limit. The upper lag leads while the sums grow,
  // and the tie at the limit goes to the lower one.
  task automatic run_saturation();
    int longest;
    logic [31:0] last;
    bit upper_led = 1'b0;

    stream(sample_count, PACE_NOMINAL, DATA_FILE);
    play_segments(segment_count, 1'b0, longest);
    if (heads.size() == 0) fail("no list in the saturation vectors");
    last = heads[$];
    if (last[23:0] != 24'hff_ffff) fail($sformatf("last list starts with %08x, not at the power limit", last));
    foreach (heads[i])
      if (heads[i][23:0] == 24'hff_ffff && heads[i][31:24] == last[31:24] + 8'd1) upper_led = 1'b1;
    if (!upper_led) fail("the upper lag never led at the power limit");
    if (done_count != segment_count) fail($sformatf("%0d seg_done pulses for %0d segments", done_count, segment_count));
    if (overrun_count != 0) fail($sformatf("%0d overruns", overrun_count));
  endtask

  // pk_ready pulses every fourth cycle from the command on, so that some
  // pulses meet pk_valid low just before it rises and must take nothing
  task automatic train_segment(int s, output logic [31:0] words [8]);
    int taken = 0;
    int elapsed = 0;
    int previous;
    stream_until(field(s, 0));
    command(field(s, 1), field(s, 2), field(s, 4), field(s, 5), field(s, 3));
    previous = done_count;
    words = '{default: '0};
    while (taken < PEAKS) begin
      if ((elapsed + s) % 4 == 0) begin
        if (pk_valid) words[taken++] = pk_data;
        pk_ready <= 1'b1;
      end
      @(negedge clk);
      pk_ready <= 1'b0;
      elapsed++;
      last_progress = cycle;
      if (done_count == previous && elapsed > SEGMENT_BOUND) fail("no seg_done");
      if (elapsed > SEGMENT_BOUND + 100) fail($sformatf("%0d of %0d words taken", taken, PEAKS));
    end
    list_open = 1'b0;
    list_closed = cycle;
    repeat (3) @(negedge clk);
    if (pk_valid) fail($sformatf("pk_valid still high after %0d words", PEAKS));
  endtask

  // one first and picking segment per window of the vectors
  task automatic run_windows(bit train);
    int longest;
    logic [31:0] words [8];
    logic [31:0] expected [8];
    stream(sample_count, PACE_NOMINAL, DATA_FILE);
    if (train) begin
      for (int s = 0; s < segment_count; s++) begin
        train_segment(s, words);
        expected_list(s, expected);
        check_list($sformatf("%s segment %0d", vectors, s), words, expected);
      end
    end else begin
      play_segments(segment_count, 1'b0, longest);
    end
    if (done_count != segment_count) fail($sformatf("%0d seg_done pulses for %0d segments", done_count, segment_count));
    if (overrun_count != 0) fail($sformatf("%0d overruns", overrun_count));
  endtask

  // rst_n is released just after a rising edge, as the top's synchronizer
  // releases it, and sample 0 comes in the first cycle after the release.
  task automatic core_reset();
    #(clk_period * (0.1 + 0.8 * real'($urandom_range(0, 100)) / 100.0));
    rst_n = 1'b0;
    reset_noise = 1'b1;
    stream_on = 1'b0;
    seg_valid = 1'b1;
    pk_ready = 1'b1;
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    reset_noise = 1'b0;
    seg_valid = 1'b0;
    pk_ready = 1'b0;
    pick_running = 1'b0;
    list_open = 1'b0;
    done_before = 1'b0;
    last_command = cycle;
    stream(sample_count, PACE_NOMINAL, DATA_FILE, 0);
    wait_seg_idle("rst_n");
    if (pk_valid || seg_done || seg_overrun) fail("outputs after rst_n");
  endtask

  task automatic run_resets();
    int longest;
    int ignored;

    // in the middle of a segment
    stream(sample_count, PACE_NOMINAL, DATA_FILE);
    stream_until(field(0, 0));
    command(field(0, 1), field(0, 2), field(0, 4), field(0, 5), field(0, 3));
    repeat (1000) @(negedge clk);
    core_reset();
    done_count = 0;
    play_segments(3, 1'b0, longest);
    $display("%0d: rst_n inside a segment checked", cycle);

    // while a candidate list waits to be taken
    stream_until(field(3, 0));
    command(field(3, 1), field(3, 2), field(3, 4), field(3, 5), field(3, 3));
    wait_done(1'b0, ignored);
    repeat (20) @(negedge clk);
    if (!pk_valid) fail("no candidate list before the reset");
    core_reset();
    repeat (16) @(negedge clk);
    if (pk_valid) fail("pk_valid after rst_n");
    done_count = 0;
    play_segments(2, 1'b0, longest);
    $display("%0d: rst_n with a candidate list held checked", cycle);
    if (overrun_count != 0) fail($sformatf("%0d overruns", overrun_count));
  endtask

  // Runs of samples at given cycles after each command. Every entry of
  // timing.hex is (segment, cycle after its command, samples, spacing), and
  // the samples before the first command come one every fourth cycle.
  localparam int TIMED_LEAD = 8;
  localparam int OVERRUN_LATENCY = 2;

  logic [31:0] timing_words [4 * MAX_TIMING + 1];
  logic [31:0] lost_words [MAX_LOST + 1];
  int          timing_count = 0;
  int          lost_count = 0;
  int          lost_seen = 0;
  int          sample_entry [MAX_SAMPLES];
  bit          timed = 1'b0;

  function automatic int timing_field(int entry, int index);
    return int'(timing_words[1 + 4 * entry + index]);
  endfunction

  function automatic string sample_place(int sample);
    int entry = sample_entry[sample];
    if (entry < 0) return $sformatf("sample %0d, before the first command", sample);
    return $sformatf("sample %0d, in the run of %0d driven %0d cycles after the command of segment %0d",
                     sample, timing_field(entry, 2), timing_field(entry, 1), timing_field(entry, 0));
  endfunction

  // every seg_overrun must belong to the next sample that the case expects lost
  always @(negedge clk) begin
    if (judge && rst_n && timed && seg_overrun) begin
      int sample = -1;
      for (int k = sent - 1; k >= 0 && drive_cycle[k] >= cycle - OVERRUN_LATENCY; k--)
        if (drive_cycle[k] == cycle - OVERRUN_LATENCY) sample = k;
      if (sample < 0)
        fail("seg_overrun without a sample two cycles before");
      else if (lost_seen < lost_count && sample == int'(lost_words[1 + lost_seen]))
        lost_seen++;
      else
        fail({"seg_overrun for ", sample_place(sample)});
    end
  end

  task automatic run_timed();
    logic [31:0] words [8];
    logic [31:0] expected [8];
    int     scheduled;
    int     entry = 0;
    int     elapsed;
    longint base;

    timing_words[0] = '0;
    lost_words[0] = '0;
    $readmemh({vectors, "/timing.hex"}, timing_words);
    $readmemh({vectors, "/lost.hex"}, lost_words);
    timing_count = int'(timing_words[0]);
    lost_count = int'(lost_words[0]);
    if (timing_count == 0 || timing_count > MAX_TIMING || lost_count > MAX_LOST)
      fail($sformatf("no usable timing in %s", vectors));

    scheduled = field(0, 0);
    base = cycle + 2;
    for (int k = 0; k < scheduled; k++) begin
      drive_cycle[k] = base + 4 * k;
      sample_entry[k] = -1;
    end
    timed = 1'b1;
    sent = 0;
    stream_end = scheduled;
    stream_pace = PACE_TIMED;
    stream_data = DATA_FILE;
    stream_base = 0;
    stream_on = 1'b1;

    for (int s = 0; s < segment_count; s++) begin
      stream_until(field(s, 0));
      if (sent != field(s, 0)) fail($sformatf("%0d samples sent before segment %0d, expected %0d", sent, s, field(s, 0)));
      wait_idle();
      base = cycle + TIMED_LEAD;
      while (entry < timing_count && timing_field(entry, 0) == s) begin
        for (int i = 0; i < timing_field(entry, 2); i++) begin
          drive_cycle[scheduled] = base + timing_field(entry, 1) + i * timing_field(entry, 3);
          sample_entry[scheduled] = entry;
          scheduled++;
        end
        entry++;
      end
      if (scheduled > sample_count) fail($sformatf("%s/timing.hex schedules %0d samples", vectors, scheduled));
      stream_end = scheduled;
      while (cycle < base) @(negedge clk);
      command(field(s, 1), field(s, 2), field(s, 4), field(s, 5), field(s, 3));
      if (last_command != base) fail($sformatf("segment %0d issued in cycle %0d, planned %0d", s, last_command, base));
      wait_done(1'b0, elapsed);
      take_list(words);
      expected_list(s, expected);
      check_list($sformatf("%s segment %0d", vectors, s), words, expected);
    end
    if (entry != timing_count) fail($sformatf("%0d of %0d timing entries used", entry, timing_count));
    repeat (16) @(negedge clk);
    if (lost_seen != lost_count)
      fail($sformatf("no seg_overrun for %s", sample_place(int'(lost_words[1 + lost_seen]))));
    if (overrun_count != lost_count) fail($sformatf("%0d seg_overrun pulses, expected %0d", overrun_count, lost_count));
    if (done_count != segment_count) fail($sformatf("%0d seg_done pulses for %0d segments", done_count, segment_count));
  endtask

  string test_name = "";

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "segments";
    case (test_name)
      "workload": vectors = "tests/cases/lane_workload";
      "bist": vectors = "tests/cases/lane_bist";
      "saturation": vectors = "tests/cases/lane_saturation";
      "roots": vectors = "tests/cases/lane_roots";
      "ties": vectors = "tests/cases/lane_ties";
      "bunched": vectors = "tests/cases/lane_bunched";
      "lost": vectors = "tests/cases/lane_lost";
      default: vectors = "tests/cases/lane_vectors";
    endcase
    void'($value$plusargs("vectors=%s", vectors));
    $display("test %s, clk %0.3f ns, PEAKS %0d, vectors %s", test_name, clk_period, PEAKS, vectors);
    load_vectors();
    power_up();
    case (test_name)
      "workload": run_workload();
      "segments": run_segments();
      "clear": run_clears();
      "bist": run_bist();
      "overrun": run_overrun();
      "resets": run_resets();
      "saturation": run_saturation();
      "roots": run_windows(1'b1);
      "ties": run_windows(1'b0);
      "bunched", "lost": run_timed();
      default: fail({"unknown test '", test_name, "'"});
    endcase
    if (!failed) begin
      $display("%0d: %0d segments done", cycle, done_count);
      passed = 1'b1;
      $finish;
    end
  end

endmodule

`timescale 1ns/1ps

module prach_top_checks_tb;

  localparam logic [15:0] ADDR_CTRL         = 16'h0004;
  localparam logic [15:0] ADDR_STATUS       = 16'h0008;
  localparam logic [15:0] ADDR_OCC_CFG      = 16'h000C;
  localparam logic [15:0] ADDR_OCC_OFFSET   = 16'h0010;
  localparam logic [15:0] ADDR_THRESHOLD    = 16'h0014;
  localparam logic [15:0] ADDR_OCC_COUNT    = 16'h0020;
  localparam logic [15:0] ADDR_WINDOW_START = 16'h0024;
  localparam logic [15:0] ADDR_DROP_COUNT   = 16'h0028;
  localparam logic [15:0] ADDR_SAMPLE_DROPS = 16'h002C;
  localparam logic [15:0] ADDR_OVERRUNS     = 16'h0030;
  localparam logic [15:0] ADDR_SEG_CYCLES   = 16'h0034;
  localparam logic [15:0] ADDR_MBIST_FAIL   = 16'h0038;
  localparam logic [15:0] ADDR_MBIST_CYCLES = 16'h003C;

  localparam int WATCHDOG     = 30000;
  localparam int REG_TIMEOUT  = 400;
  localparam int MBIST_BOUND  = 20000;
  localparam int MARCH_CYCLES = 10 * (512 + 256);
  localparam int SEGMENT_MIN  = 9 * 256;
  localparam int SEGMENT_MAX  = 2450;
  localparam int QUEUE_ROOM   = 4 * prach_pkg::PEAKS + 2;
  localparam longint NEVER    = 64'h7FFF_FFFF_FFFF_FFFF;

  // BIST from idle on the release RTL: mbist_en edge to the first cycle of mbist_done, and MBIST_CYCLES
  localparam int BIST_IDLE_PINS     = 8007;
  localparam int BIST_IDLE_COUNT    = 8006;

  localparam logic [17:0] FAIL_ALL       = 18'h3FFFF;
  localparam logic [17:0] FAIL_GROUP_512 = 18'h13333;
  localparam logic [17:0] FAIL_GROUP_256 = 18'h2CCCC;

  logic        clk;
  logic        rst_n;
  logic [3:0]  chn_valid;
  logic [31:0] chn_iq0;
  logic [31:0] chn_iq1;
  logic [31:0] chn_iq2;
  logic [31:0] chn_iq3;
  logic [23:0] tim_delay;
  logic [15:0] tim_drift;
  logic        tim_slot;
  logic        reg_clk;
  logic        reg_rst_n;
  logic        reg_req;
  logic        reg_we;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        rpt_valid;
  logic [63:0] rpt_data;
  logic        rpt_ready;
  logic        scan_en;
  logic        test_mode;
  logic [19:0] scan_in;
  logic [19:0] scan_out;
  logic        mbist_en;
  logic        mbist_done;
  logic        mbist_fail;

  prach_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .chn_valid  (chn_valid),
    .chn_iq0    (chn_iq0),
    .chn_iq1    (chn_iq1),
    .chn_iq2    (chn_iq2),
    .chn_iq3    (chn_iq3),
    .tim_delay  (tim_delay),
    .tim_drift  (tim_drift),
    .tim_slot   (tim_slot),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .rpt_valid  (rpt_valid),
    .rpt_data   (rpt_data),
    .rpt_ready  (rpt_ready),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .mbist_en   (mbist_en),
    .mbist_done (mbist_done),
    .mbist_fail (mbist_fail)
  );

  string  test_name;
  real    clk_period;
  longint cycle;
  longint reg_cycle;
  bit     judge;
  bit     failed;
  bit     passed;
  longint last_progress;

  // clocks
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 8.7;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    #4.1;
    forever #10.007 reg_clk = ~reg_clk;
  end

  initial begin
    cycle = 0;
    reg_cycle = 0;
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge reg_clk) reg_cycle <= reg_cycle + 1;

  // internal core reset, as the two-stage synchronizer releases it
  logic rst_stage;
  logic rst_stage_prev;

  always @(posedge clk) begin
    rst_stage_prev <= rst_stage;
    rst_stage <= rst_n;
  end

  function automatic bit core_in_reset();
    return !rst_n || !rst_stage || !rst_stage_prev;
  endfunction

  function automatic void fail(string message);
    if (!failed) begin
      failed = 1'b1;
      $display("%0d: %s", cycle, message);
      $display("BENCH FAIL");
      $error("check failed");
      $finish;
    end
  endfunction

  final begin
    if (passed && !failed) $display("BENCH PASS");
  end

  always @(negedge clk) begin
    if (judge && !failed && cycle - last_progress > WATCHDOG)
      fail($sformatf("watchdog: no progress for %0d cycles", WATCHDOG));
  end

  // stimulus, one step per clk cycle
  int          stream_gap;
  longint      stream_left;
  logic [3:0]  stream_beams;
  longint      sample_log [$];
  bit          slot_request;
  logic [23:0] slot_delay;
  logic [15:0] slot_drift;
  longint      slot_cycle;

  task automatic tick();
    @(negedge clk);
    chn_valid = 4'd0;
    tim_slot = 1'b0;
    chn_iq0 = $urandom;
    chn_iq1 = $urandom;
    chn_iq2 = $urandom;
    chn_iq3 = $urandom;
    tim_delay = 24'($urandom);
    tim_drift = 16'($urandom);
    scan_in = 20'($urandom);
    if (slot_request) begin
      tim_slot = 1'b1;
      tim_delay = slot_delay;
      tim_drift = slot_drift;
      slot_request = 1'b0;
      slot_cycle = cycle;
    end else if (stream_left > 0 && stream_gap > 0 && cycle % stream_gap == 0) begin
      chn_valid = stream_beams;
      stream_left--;
      if (stream_beams[0]) sample_log.push_back(cycle);
    end
  endtask

  task automatic ticks(int count);
    repeat (count) tick();
  endtask

  // register port host
  longint reg_ack_low_at;
  longint reg_request_cycle;
  bit     reg_busy;

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited;
    @(negedge reg_clk);
    while (reg_ack || reg_cycle <= reg_ack_low_at + 1) @(negedge reg_clk);
    reg_addr = address;
    reg_we = write;
    reg_wdata = data;
    reg_req = 1'b1;
    reg_request_cycle = cycle;
    waited = 0;
    do begin
      @(negedge reg_clk);
      if (++waited > REG_TIMEOUT) fail($sformatf("no acknowledge at address 0x%04h", address));
    end while (!reg_ack);
    read_data = reg_rdata;
    @(negedge reg_clk);
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge reg_clk);
      if (++waited > REG_TIMEOUT) fail($sformatf("reg_ack stays high at address 0x%04h", address));
    end while (reg_ack);
    reg_ack_low_at = reg_cycle;
    last_progress = cycle;
  endtask

  // the stimulus keeps stepping while the handshake runs
  task automatic reg_rw(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    logic [31:0] result;
    reg_busy = 1'b1;
    fork
      begin
        reg_access(write, address, data, result);
        reg_busy = 1'b0;
      end
    join_none
    while (reg_busy) tick();
    read_data = result;
  endtask

  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] ignored;
    reg_rw(1'b1, address, data, ignored);
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] data);
    reg_rw(1'b0, address, 32'd0, data);
  endtask

  task automatic reg_expect(string name, logic [15:0] address, logic [31:0] expected,
                            logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s reads 0x%08h, expected 0x%08h (mask 0x%08h)", name, value, expected, mask));
  endtask

  // BIST pins, judged in every cycle
  localparam int PHASE_IDLE     = 0;
  localparam int PHASE_STARTING = 1;
  localparam int PHASE_RUNNING  = 2;

  int     bist_phase;
  bit     done_level;
  bit     fail_level;
  int     fail_changes;
  longint bist_start_cycle;
  longint bist_done_cycle;

  always @(negedge clk) begin
    if (judge && !failed) begin
      if (core_in_reset()) begin
        if (mbist_done || mbist_fail) fail("mbist_done or mbist_fail high in reset");
      end else begin
        case (bist_phase)
          PHASE_IDLE: begin
            if (mbist_done !== done_level) fail($sformatf("mbist_done %0d outside a BIST", mbist_done));
            if (mbist_fail !== fail_level) fail($sformatf("mbist_fail %0d outside a BIST", mbist_fail));
          end
          PHASE_STARTING: begin
            if (mbist_fail !== fail_level) fail("mbist_fail changed at a BIST start");
            if (!mbist_done) begin
              bist_phase = PHASE_RUNNING;
              fail_changes = 0;
            end else if (cycle - bist_start_cycle > 80) begin
              fail("mbist_done stays high after a BIST start");
            end
          end
          default: begin
            if (mbist_fail !== fail_level) begin
              fail_changes++;
              fail_level = mbist_fail;
              if (fail_changes > 1) fail("mbist_fail changed twice during one BIST");
            end
            if (mbist_done) begin
              bist_done_cycle = cycle;
              done_level = 1'b1;
              bist_phase = PHASE_IDLE;
              if (cycle - bist_start_cycle < MARCH_CYCLES)
                fail($sformatf("mbist_done %0d cycles after the start, less than the march", cycle - bist_start_cycle));
            end else if (cycle - bist_start_cycle > MBIST_BOUND) begin
              fail($sformatf("no mbist_done %0d cycles after the start", cycle - bist_start_cycle));
            end
          end
        endcase
      end
    end
  end

  // a core reset returns both pins to 0
  always @(negedge rst_n) begin
    bist_phase = PHASE_IDLE;
    done_level = 1'b0;
    fail_level = 1'b0;
  end

  // report port
  bit          ready_random;
  logic [63:0] report_word [$];
  longint      earliest_report;

  always @(negedge clk) begin
    if (judge && !failed) begin
      if (core_in_reset() && rpt_valid) fail("rpt_valid high while the core is in reset");
      if (rpt_valid && cycle < earliest_report)
        fail($sformatf("rpt_valid with 0x%016h before any occasion could have ended", rpt_data));
      if (!test_mode && scan_out != '0) fail($sformatf("scan_out 0x%05h while test_mode is low", scan_out));
    end
  end

  always @(posedge clk) begin
    if (judge && !failed && !core_in_reset() && rpt_valid && rpt_ready) begin
      report_word.push_back(rpt_data);
      last_progress = cycle;
    end
  end

  always @(negedge clk) begin
    if (ready_random) rpt_ready = $urandom_range(0, 3) != 0;
  end

  // power-up with test_mode high, so that both reset pins act before the first clock edge
  task automatic power_up();
    #1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #1;
    test_mode = 1'b0;
    repeat (2) @(posedge clk);
    repeat (2) @(posedge reg_clk);
    judge = 1'b1;
    last_progress = cycle;
    repeat (6) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge reg_clk);
    ticks(2);
  endtask

  // rst_n for its minimum length at a random phase; returns in the first cycle after the internal reset
  task automatic core_reset_pulse();
    #(clk_period * (0.1 + real'($urandom_range(0, 700)) / 1000.0));
    rst_n = 1'b0;
    #(clk_period * 4.0);
    rst_n = 1'b1;
    @(posedge clk);
    @(posedge clk);
    @(negedge clk);
    chn_valid = 4'd0;
    tim_slot = 1'b0;
  endtask

  // BIST starts
  task automatic bist_by_pin();
    tick();
    mbist_en = 1'b1;
    fail_changes = 0;
    bist_start_cycle = cycle;
    bist_phase = PHASE_STARTING;
  endtask

  task automatic bist_by_register();
    logic [31:0] ctrl;
    reg_read(ADDR_CTRL, ctrl);
    fail_changes = 0;
    bist_phase = PHASE_STARTING;
    bist_start_cycle = cycle;
    reg_write(ADDR_CTRL, ctrl | 32'h2);
    bist_start_cycle = reg_request_cycle;
  endtask

  task automatic wait_done();
    while (bist_phase != PHASE_IDLE) tick();
    mbist_en = 1'b0;
  endtask

  task automatic check_bist_result(string label, logic [17:0] failing, int cycles_expected);
    if (mbist_fail !== (failing != '0)) fail($sformatf("%s: mbist_fail %0d, expected fail bits 0x%05h", label, mbist_fail, failing));
    reg_expect({label, ": MBIST_FAIL"}, ADDR_MBIST_FAIL, 32'(failing));
    reg_expect({label, ": STATUS"}, ADDR_STATUS, {28'd0, failing != '0, 3'b100}, 32'hE);
    if (cycles_expected > 0) reg_expect({label, ": MBIST_CYCLES"}, ADDR_MBIST_CYCLES, 32'(cycles_expected));
  endtask

  // test_mode high only inside [from, to) cycles after the start, then a check of the fail bits
  task automatic bist_with_test_window(string label, int from, int to, logic [17:0] failing);
    bist_by_pin();
    while (bist_phase != PHASE_IDLE) begin
      tick();
      test_mode = (cycle - bist_start_cycle >= from) && (cycle - bist_start_cycle < to);
    end
    test_mode = 1'b0;
    mbist_en = 1'b0;
    check_bist_result(label, failing, BIST_IDLE_COUNT);
  endtask

  task automatic run_bist_pins();
    logic [31:0] value;
    longint measured;
    int march_512;
    int march_256;

    // from idle by the pin: exact duration, repeated by a register start
    ticks(300);
    bist_by_pin();
    reg_expect("STATUS during a BIST", ADDR_STATUS, 32'h2, 32'hE);
    wait_done();
    measured = bist_done_cycle - bist_start_cycle;
    $display("FIGURE bist_idle_cycles %0d", measured);
    if (measured != BIST_IDLE_PINS) fail($sformatf("BIST from idle took %0d cycles at the pins, expected %0d", measured, BIST_IDLE_PINS));
    check_bist_result("first BIST", '0, BIST_IDLE_COUNT);
    ticks(200);

    // a second start by register, with a pin edge and a register start while it runs
    bist_by_register();
    ticks(1500);
    mbist_en = 1'b1;
    ticks(3);
    mbist_en = 1'b0;
    reg_read(ADDR_CTRL, value);
    reg_write(ADDR_CTRL, value | 32'h2);
    wait_done();
    check_bist_result("second BIST", '0, BIST_IDLE_COUNT);
    for (int i = 0; i < 100; i++) begin
      tick();
      if (!mbist_done) fail("mbist_done fell, so an ignored start ran after all");
    end

    // test_mode through a whole BIST fails every macro, and the next clean one clears it
    test_mode = 1'b1;
    bist_by_pin();
    wait_done();
    test_mode = 1'b0;
    check_bist_result("BIST in test_mode", FAIL_ALL, BIST_IDLE_COUNT);
    bist_by_register();
    wait_done();
    if (fail_changes != 1) fail($sformatf("mbist_fail changed %0d times in the BIST after a failing one", fail_changes));
    check_bist_result("BIST after a failing one", '0, BIST_IDLE_COUNT);

    // March C- from the end of the run: reads of ones only in elements 2 and 4 of each group
    march_256 = BIST_IDLE_PINS - 290 - 2560;
    march_512 = march_256 - 10 - 5120;
    bist_with_test_window("512 group, r1 w0 up", march_512 + 1600, march_512 + 2500, FAIL_GROUP_512);
    bist_with_test_window("256 group, r1 w0 down", march_256 + 1850, march_256 + 2250, FAIL_GROUP_256);
    bist_with_test_window("512 group, r0 w1 up", march_512 + 600, march_512 + 1450, '0);
    bist_with_test_window("256 group, r0 w1 down", march_256 + 1340, march_256 + 1730, '0);
    bist_with_test_window("256 group, w0 and r0 w1 up", march_256 + 40, march_256 + 730, '0);
  endtask

  // SAMPLE_DROPS: every beam-0 sample from the cycle of the mbist_en edge to the first cycle of mbist_done is dropped
  function automatic longint samples_between(longint first, longint last);
    longint count = 0;
    foreach (sample_log[i]) if (sample_log[i] >= first && sample_log[i] <= last) count++;
    return count;
  endfunction

  task automatic run_sample_drops();
    logic [31:0] value;
    longint dropped;
    longint accepted;
    longint low;
    longint high;

    reg_write(ADDR_SAMPLE_DROPS, 32'd0);
    reg_expect("SAMPLE_DROPS after power-up", ADDR_SAMPLE_DROPS, 32'd0);

    // a sample in every cycle around the start and around mbist_done, beams 1 to 3 alone in between
    ticks(300);
    stream_beams = 4'hF;
    stream_gap = 1;
    stream_left = 1000000;
    ticks(20);
    sample_log.delete();
    bist_by_pin();
    ticks(100);
    stream_beams = 4'hE;
    ticks(300);
    stream_beams = 4'hF;
    ticks(100);
    stream_gap = 0;
    while (cycle - bist_start_cycle < BIST_IDLE_PINS - 30) tick();
    stream_gap = 1;
    while (bist_phase != PHASE_IDLE) tick();
    mbist_en = 1'b0;
    ticks(40);
    stream_left = 0;
    tick();
    dropped = samples_between(bist_start_cycle, bist_done_cycle);
    accepted = samples_between(bist_done_cycle + 1, cycle);
    if (dropped < 200 || accepted < 30) fail("the stream missed the start or the end of the BIST");
    reg_expect("SAMPLE_DROPS around a BIST", ADDR_SAMPLE_DROPS, 32'(dropped));

    // the accepted samples place the next window
    reg_write(ADDR_OCC_OFFSET, 32'h1000);
    reg_write(ADDR_CTRL, 32'h1);
    slot_delay = 24'd0;
    slot_drift = 16'd0;
    slot_request = 1'b1;
    tick();
    ticks(4);
    reg_expect("WINDOW_START after a BIST", ADDR_WINDOW_START, 32'(accepted + 32'h1000 - 128));
    reg_write(ADDR_CTRL, 32'h0);

    // clear on write, then exact counts
    reg_write(ADDR_SAMPLE_DROPS, 32'hFFFF_FFFF);
    reg_expect("SAMPLE_DROPS after a clear", ADDR_SAMPLE_DROPS, 32'd0);
    bist_by_register();
    stream_gap = 7;
    stream_left = 37;
    while (stream_left > 0) tick();
    reg_expect("SAMPLE_DROPS, 37 samples", ADDR_SAMPLE_DROPS, 32'd37);
    reg_write(ADDR_SAMPLE_DROPS, 32'h1234_5678);
    reg_expect("SAMPLE_DROPS cleared during a BIST", ADDR_SAMPLE_DROPS, 32'd0);
    stream_gap = 5;
    stream_left = 250;
    while (stream_left > 0) tick();
    reg_expect("SAMPLE_DROPS, 250 samples", ADDR_SAMPLE_DROPS, 32'd250);

    // a clear while a sample is dropped in every cycle: the clear comes first and the count
    // goes on, so the value lies between the samples after the acknowledge and after the request
    stream_gap = 1;
    stream_left = 1000000;
    sample_log.delete();
    ticks(10);
    reg_write(ADDR_SAMPLE_DROPS, 32'd0);
    ticks(50);
    stream_left = 0;
    tick();
    high = samples_between(reg_request_cycle, cycle);
    low = samples_between(cycle - 50, cycle);
    reg_read(ADDR_SAMPLE_DROPS, value);
    if (value < low || value > high)
      fail($sformatf("SAMPLE_DROPS %0d after a clear among drops, expected %0d to %0d", value, low, high));
    wait_done();
    check_bist_result("BIST with drops", '0, 0);
    reg_expect("OVERRUNS", ADDR_OVERRUNS, 32'd0);
  endtask

  // occasions of one repetition whose window needs 32 samples after the strobe, with a
  // threshold that nothing passes, so each one gives exactly one report
  task automatic short_occasion();
    slot_delay = 24'd0;
    slot_drift = 16'h8000;
    slot_request = 1'b1;
    tick();
    if (earliest_report == NEVER) earliest_report = slot_cycle + 2 * SEGMENT_MIN;
    stream_beams = 4'hF;
    stream_gap = 3;
    stream_left = 400;
  endtask

  task automatic wait_occasion_end();
    logic [31:0] status;
    longint begin_cycle;
    begin_cycle = cycle;
    do begin
      ticks(100);
      reg_read(ADDR_STATUS, status);
      if (cycle - begin_cycle > 12000) fail("the occasion does not end");
    end while (status[0]);
    while (stream_left > 0) tick();
  endtask

  task automatic occasion_config();
    reg_write(ADDR_THRESHOLD, 32'hFF_FFFF);
    reg_write(ADDR_OCC_OFFSET, 32'h0);
    reg_write(ADDR_OCC_CFG, 32'h301);
    reg_write(ADDR_CTRL, 32'h1);
  endtask

  function automatic logic [63:0] empty_report(int occasion);
    return {55'd0, 1'b1, 8'(occasion)};
  endfunction

  task automatic expect_reports(string label, int first, int count);
    longint begin_cycle;
    begin_cycle = cycle;
    while (report_word.size() < count) begin
      tick();
      if (cycle - begin_cycle > 2000) fail($sformatf("%s: %0d of %0d reports", label, report_word.size(), count));
    end
    for (int i = 0; i < count; i++) begin
      logic [63:0] word = report_word.pop_front();
      if (word !== empty_report(first + i))
        fail($sformatf("%s: report 0x%016h, expected 0x%016h", label, word, empty_report(first + i)));
    end
  endtask

  task automatic run_report_reset();
    logic [31:0] value;
    longint segment_start;

    // reset with a full queue
    occasion_config();
    rpt_ready = 1'b0;
    for (int i = 0; i < QUEUE_ROOM; i++) begin
      short_occasion();
      wait_occasion_end();
    end
    reg_expect("DROP_COUNT before the reset", ADDR_DROP_COUNT, 32'd0);
    if (!rpt_valid) fail("no report offered before the reset");
    core_reset_pulse();
    earliest_report = NEVER;
    report_word.delete();
    ready_random = 1'b1;
    ticks(300);
    reg_expect("DROP_COUNT after a reset", ADDR_DROP_COUNT, 32'd0);
    reg_expect("OCC_COUNT after a reset", ADDR_OCC_COUNT, 32'd0);
    ticks(1000);
    if (report_word.size() != 0) fail("a report left the queue after a reset");

    // the queue is empty: exactly QUEUE_ROOM one-report occasions fit
    ready_random = 1'b0;
    rpt_ready = 1'b0;
    occasion_config();
    for (int i = 0; i < QUEUE_ROOM; i++) begin
      short_occasion();
      wait_occasion_end();
    end
    reg_expect("DROP_COUNT with a full queue", ADDR_DROP_COUNT, 32'd0);
    for (int i = 0; i < 2; i++) begin
      short_occasion();
      wait_occasion_end();
    end
    reg_expect("DROP_COUNT after two more occasions", ADDR_DROP_COUNT, 32'd2);
    rpt_ready = 1'b1;
    expect_reports("queued reports", 0, QUEUE_ROOM);
    ticks(200);
    if (report_word.size() != 0) fail("more reports than the queue holds");

    // the gap in the occasion numbers, and the segments of one occasion one after the other
    short_occasion();
    segment_start = slot_cycle;
    while (report_word.size() == 0) begin
      tick();
      if (cycle - segment_start > 12000) fail("no report for the occasion after the drops");
    end
    if (cycle - segment_start < 2 * SEGMENT_MIN)
      fail($sformatf("an occasion of two segments ended %0d cycles after its strobe", cycle - segment_start));
    expect_reports("report after the drops", QUEUE_ROOM + 2, 1);
    reg_read(ADDR_SEG_CYCLES, value);
    if (value < SEGMENT_MIN || value > SEGMENT_MAX) fail($sformatf("SEG_CYCLES %0d", value));
    reg_write(ADDR_DROP_COUNT, 32'h5A5A);
    reg_expect("DROP_COUNT after a clear", ADDR_DROP_COUNT, 32'd0);
    reg_expect("OVERRUNS", ADDR_OVERRUNS, 32'd0);
  endtask

  // test_mode bypasses the core reset synchronizer, so a sample in the first cycle after
  // rst_n rises is counted; without the bypass the next two are ignored
  task automatic run_test_mode();
    longint driven;
    test_mode = 1'b1;
    scan_en = 1'b0;
    @(negedge clk);
    rst_n = 1'b0;
    #(clk_period * 4.0);
    @(negedge clk);
    rst_n = 1'b1;
    stream_beams = 4'hF;
    stream_gap = 1;
    stream_left = 20;
    while (stream_left > 0) tick();
    tick();
    test_mode = 1'b0;
    ticks(4);
    reg_write(ADDR_OCC_OFFSET, 32'h200);
    reg_write(ADDR_CTRL, 32'h1);
    slot_delay = 24'd0;
    slot_drift = 16'd0;
    slot_request = 1'b1;
    tick();
    ticks(4);
    reg_expect("WINDOW_START after a reset in test_mode", ADDR_WINDOW_START, 32'(20 + 32'h200 - 128));

    // the same reset outside test_mode
    reg_write(ADDR_CTRL, 32'h0);
    @(negedge clk);
    rst_n = 1'b0;
    #(clk_period * 4.0);
    @(negedge clk);
    rst_n = 1'b1;
    stream_left = 20;
    while (stream_left > 0) tick();
    ticks(4);
    reg_write(ADDR_OCC_OFFSET, 32'h200);
    reg_write(ADDR_CTRL, 32'h1);
    slot_request = 1'b1;
    tick();
    ticks(4);
    reg_expect("WINDOW_START after a reset", ADDR_WINDOW_START, 32'(19 + 32'h200 - 128));
  endtask

  initial begin
    failed = 1'b0;
    passed = 1'b0;
    judge = 1'b0;
    last_progress = 0;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    chn_valid = 4'd0;
    chn_iq0 = 32'd0;
    chn_iq1 = 32'd0;
    chn_iq2 = 32'd0;
    chn_iq3 = 32'd0;
    tim_delay = 24'd0;
    tim_drift = 16'd0;
    tim_slot = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 16'd0;
    reg_wdata = 32'd0;
    scan_en = 1'b0;
    test_mode = 1'b1;
    scan_in = 20'd0;
    mbist_en = 1'b0;
    rpt_ready = 1'b1;
    ready_random = 1'b0;
    earliest_report = 0;
    stream_gap = 0;
    stream_left = 0;
    stream_beams = 4'hF;
    slot_request = 1'b0;
    slot_delay = 24'd0;
    slot_drift = 16'd0;
    slot_cycle = 0;
    reg_ack_low_at = 0;
    reg_request_cycle = 0;
    reg_busy = 1'b0;
    bist_phase = PHASE_IDLE;
    done_level = 1'b0;
    fail_level = 1'b0;
    fail_changes = 0;
    bist_start_cycle = 0;
    bist_done_cycle = 0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    $display("test %s, clk %0.3f ns", test_name, clk_period);
    power_up();
    case (test_name)
      "bist_pins": run_bist_pins();
      "sample_drops": run_sample_drops();
      "report_reset": run_report_reset();
      "test_mode": run_test_mode();
      default: fail({"unknown test '", test_name, "'"});
    endcase

    if (!failed) begin
      passed = 1'b1;
      $finish;
    end
  end

endmodule

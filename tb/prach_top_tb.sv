`timescale 1ns/1ps

module prach_top_tb;

  import prach_pkg::PEAKS;

  // register map
  localparam logic [15:0] ADDR_ID           = 16'h0000;
  localparam logic [15:0] ADDR_CTRL         = 16'h0004;
  localparam logic [15:0] ADDR_STATUS       = 16'h0008;
  localparam logic [15:0] ADDR_OCC_CFG      = 16'h000C;
  localparam logic [15:0] ADDR_OCC_OFFSET   = 16'h0010;
  localparam logic [15:0] ADDR_THRESHOLD    = 16'h0014;
  localparam logic [15:0] ADDR_ROOTS        = 16'h0018;
  localparam logic [15:0] ADDR_OCC_COUNT    = 16'h0020;
  localparam logic [15:0] ADDR_WINDOW_START = 16'h0024;
  localparam logic [15:0] ADDR_DROP_COUNT   = 16'h0028;
  localparam logic [15:0] ADDR_SAMPLE_DROPS = 16'h002C;
  localparam logic [15:0] ADDR_OVERRUNS     = 16'h0030;
  localparam logic [15:0] ADDR_SEG_CYCLES   = 16'h0034;
  localparam logic [15:0] ADDR_MBIST_FAIL   = 16'h0038;
  localparam logic [15:0] ADDR_MBIST_CYCLES = 16'h003C;

  localparam int KIND_RO = 0;
  localparam int KIND_RW = 1;
  localparam int KIND_CW = 2;

  localparam int MAP_SIZE = 15;
  localparam logic [15:0] MAP_ADDR [MAP_SIZE] = '{
    ADDR_ID, ADDR_CTRL, ADDR_STATUS, ADDR_OCC_CFG, ADDR_OCC_OFFSET, ADDR_THRESHOLD, ADDR_ROOTS,
    ADDR_OCC_COUNT, ADDR_WINDOW_START, ADDR_DROP_COUNT, ADDR_SAMPLE_DROPS, ADDR_OVERRUNS,
    ADDR_SEG_CYCLES, ADDR_MBIST_FAIL, ADDR_MBIST_CYCLES};
  localparam logic [31:0] MAP_RESET [MAP_SIZE] = '{
    32'h5052_4143, 32'h0, 32'h0, 32'h4, 32'h100, 32'h100, 32'h0403_0201,
    32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
  localparam logic [31:0] MAP_MASK [MAP_SIZE] = '{
    32'h0, 32'h1, 32'h0, 32'h3FF, 32'hFFFF, 32'hFF_FFFF, 32'hFFFF_FFFF,
    32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
  localparam int MAP_KIND [MAP_SIZE] = '{
    KIND_RO, KIND_RW, KIND_RO, KIND_RW, KIND_RW, KIND_RW, KIND_RW,
    KIND_RO, KIND_RO, KIND_CW, KIND_CW, KIND_CW, KIND_CW, KIND_RO, KIND_RO};

  localparam int SEGMENT_BOUND = 2450;
  localparam int SEGMENT_FLOOR = 9 * 256;
  localparam int MBIST_BOUND   = 20000;
  localparam int WATCHDOG      = 40000;
  localparam int REG_TIMEOUT   = 400;

  // the march alone takes 10 x (512 + 256) cycles, so fillers driven in the
  // first 7,000 cycles of a BIST can never meet the rise of mbist_done
  localparam int FILLER_CYCLES = 7000;

  // a BIST from idle on this RTL: MBIST_CYCLES reads 8,006, and mbist_done rises 8,007 cycles after
  // the cycle of the mbist_en edge. A change of one cycle in the controller's sequence shows nowhere
  // else, so a deliberate change of the sequence must update these figures.
  localparam int BIST_IDLE_COUNT = 8006;
  localparam int BIST_IDLE_PINS  = 8007;
  localparam int MARCH_CYCLES    = 10 * (512 + 256);
  localparam int QUEUE_ROOM      = 4 * PEAKS + 2;
  localparam longint NEVER       = 64'h7FFF_FFFF_FFFF_FFFF;

  localparam logic [17:0] FAIL_ALL       = 18'h3FFFF;
  localparam logic [17:0] FAIL_GROUP_512 = 18'h13333;
  localparam logic [17:0] FAIL_GROUP_256 = 18'h2CCCC;

  localparam int MAX_CONFIG  = 256;
  localparam int MAX_SAMPLES = 131072;
  localparam int MAX_SLOTS   = 4096;
  localparam int MAX_EVENTS  = 1024;
  localparam int MAX_REPORTS = 16384;

  localparam int GEN_IDLE    = 0;
  localparam int GEN_NOMINAL = 1;
  localparam int GEN_BURST   = 2;
  localparam int GEN_FULL    = 3;
  localparam int GEN_GAP     = 4;

  localparam int READY_LOW    = 0;
  localparam int READY_HIGH   = 1;
  localparam int READY_JITTER = 2;

  localparam int RPT_NONE    = 0;
  localparam int RPT_CASE    = 1;
  localparam int RPT_PATTERN = 2;
  localparam int RPT_ANY     = 3;
  localparam int RPT_DETECT  = 4;
  localparam int RPT_LOG     = 5;

  localparam int BIST_BY_REG  = 0;
  localparam int BIST_BY_PIN  = 1;
  localparam int BIST_BY_BOTH = 2;

  localparam int RESET_REG  = 0;
  localparam int RESET_CORE = 1;
  localparam int RESET_BOTH = 2;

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
  logic        test_mode_before = 1'b0;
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
  string  cases_root;
  real    clk_period;
  real    reg_period;
  longint cycle;
  longint reg_cycle;
  bit     judge;
  bit     failed;
  bit     passed;
  longint last_progress;
  string  progress_note;

  // clocks
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 8.7;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // 20.014 ns against 8.7 ns lets the phase between the clocks drift through a run
  initial begin
    reg_clk = 1'b0;
    reg_period = 20.014;
    #3.3;
    forever #(reg_period / 2.0) reg_clk = ~reg_clk;
  end

  initial begin
    cycle = 0;
    reg_cycle = 0;
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge reg_clk) reg_cycle <= reg_cycle + 1;

  // pin resets at the last two rising edges of their clocks
  logic rst_edge;
  logic rst_edge_prev;
  logic reg_rst_edge;
  logic reg_rst_edge_prev;

  always @(posedge clk) begin
    rst_edge_prev <= rst_edge;
    rst_edge <= rst_n;
  end

  always @(posedge reg_clk) begin
    reg_rst_edge_prev <= reg_rst_edge;
    reg_rst_edge <= reg_rst_n;
  end

  function automatic bit core_in_reset();
    return !rst_n || !rst_edge || !rst_edge_prev;
  endfunction

  function automatic bit front_in_reset();
    return !reg_rst_n || !reg_rst_edge || !reg_rst_edge_prev;
  endfunction

  function automatic void fail(string message);
    if (!failed) begin
      failed = 1'b1;
      $display("%0d: %s", cycle, message);
      $finish;
    end
  endfunction

  // the verdict is the last line, whatever else the finishing time step prints
  final begin
    if (failed) $display("BENCH FAIL");
    else if (passed) $display("BENCH PASS");
  end

  function automatic void note_progress();
    last_progress = cycle;
  endfunction

  function automatic int map_index(logic [15:0] address);
    for (int i = 0; i < MAP_SIZE; i++)
      if (MAP_ADDR[i] == {address[15:2], 2'b00}) return i;
    return -1;
  endfunction

  function automatic string reg_name(logic [15:0] address);
    case (map_index(address))
      0: return "ID";
      1: return "CTRL";
      2: return "STATUS";
      3: return "OCC_CFG";
      4: return "OCC_OFFSET";
      5: return "THRESHOLD";
      6: return "ROOTS";
      7: return "OCC_COUNT";
      8: return "WINDOW_START";
      9: return "DROP_COUNT";
      10: return "SAMPLE_DROPS";
      11: return "OVERRUNS";
      12: return "SEG_CYCLES";
      13: return "MBIST_FAIL";
      14: return "MBIST_CYCLES";
      default: return $sformatf("unmapped 0x%04h", address);
    endcase
  endfunction

  function automatic real random_phase();
    real fraction = 0.05 + real'($urandom_range(0, 800)) / 2000.0;
    // keep clear of the rising edge half a period after a falling edge
    if ($urandom_range(0, 1) == 1) fraction += 0.5;
    return fraction;
  endfunction

  always @(negedge clk) begin
    if (judge && !failed && cycle - last_progress > WATCHDOG)
      fail($sformatf("watchdog: no progress for %0d cycles (%s)", WATCHDOG, progress_note));
  end

  // report fields
  function automatic string report_fields(logic [63:0] word);
    return $sformatf("beam %0d lag %0d power 0x%06h first_rep %0d hits %0d lag_change %0d new %0d last %0d occasion %0d",
                     word[63:62], word[61:54], word[53:30], word[29:26], word[25:18],
                     $signed(word[17:10]), word[9], word[8], word[7:0]);
  endfunction

  function automatic string report_diff(logic [63:0] expected, logic [63:0] seen);
    string text = "";
    if (expected[63:62] != seen[63:62]) text = {text, $sformatf(" beam %0d/%0d", expected[63:62], seen[63:62])};
    if (expected[61:54] != seen[61:54]) text = {text, $sformatf(" lag %0d/%0d", expected[61:54], seen[61:54])};
    if (expected[53:30] != seen[53:30])
      text = {text, $sformatf(" power 0x%06h/0x%06h", expected[53:30], seen[53:30])};
    if (expected[29:26] != seen[29:26])
      text = {text, $sformatf(" first_rep %0d/%0d", expected[29:26], seen[29:26])};
    if (expected[25:18] != seen[25:18]) text = {text, $sformatf(" hits %0d/%0d", expected[25:18], seen[25:18])};
    if (expected[17:10] != seen[17:10])
      text = {text, $sformatf(" lag_change %0d/%0d", $signed(expected[17:10]), $signed(seen[17:10]))};
    if (expected[9] != seen[9]) text = {text, $sformatf(" new %0d/%0d", expected[9], seen[9])};
    if (expected[8] != seen[8]) text = {text, $sformatf(" last %0d/%0d", expected[8], seen[8])};
    if (expected[7:0] != seen[7:0]) text = {text, $sformatf(" occasion %0d/%0d", expected[7:0], seen[7:0])};
    return text;
  endfunction

  // case files
  logic [31:0] config_mem [0:2*MAX_CONFIG];
  logic [31:0] sample_mem [0:4*MAX_SAMPLES];
  logic [31:0] slot_mem [0:3*MAX_SLOTS];
  logic [31:0] event_mem [0:2*MAX_EVENTS];
  logic [31:0] report_mem [0:2*MAX_REPORTS];
  logic [31:0] timing_mem [0:4*MAX_SAMPLES];
  bit timed;
  int config_count;
  int sample_count;
  int slot_count;
  int event_count;
  int report_count;
  logic [31:0] drops_mem [0:1];
  logic [31:0] overruns_mem [0:1024];

  // report checking
  int     rpt_mode;
  int     ready_mode;
  int     reports_seen;
  int     reports_expected;
  longint last_report_cycle;
  logic [7:0] pattern_next;
  bit     pattern_restart;
  int     occasion_words;
  int     gap_previous;
  int     gap_drops;
  logic [63:0] report_log [$];
  longint earliest_report;
  bit     offer_valid;
  bit     offer_ready;
  logic [63:0] offer_data;

  function automatic logic [63:0] pattern_word(logic [7:0] occasion);
    return {55'd0, 1'b1, occasion};
  endfunction

  function automatic void take_report(logic [63:0] word);
    logic [63:0] expected;
    if (failed) return;
    reports_seen++;
    last_report_cycle = cycle;
    note_progress();
    case (rpt_mode)
      RPT_CASE: begin
        if (reports_seen > reports_expected) begin
          fail($sformatf("report %0d beyond the %0d expected: %s", reports_seen, reports_expected,
                         report_fields(word)));
          return;
        end
        expected = {report_mem[2 * reports_seen - 1], report_mem[2 * reports_seen]};
        if (word !== expected) begin
          $display("%0d: report %0d mismatch, expected/seen:%s", cycle, reports_seen, report_diff(expected, word));
          $display("  expected 0x%016h %s", expected, report_fields(expected));
          $display("  seen     0x%016h %s", word, report_fields(word));
          fail("report mismatch");
        end
        occasion_words++;
        if (occasion_words > 4 * PEAKS)
          fail($sformatf("occasion %0d gives more than %0d reports", word[7:0], 4 * PEAKS));
        if (word[8]) begin
          occasion_words = 0;
          if (int'(word[7:0]) > gap_previous + 1) gap_drops += int'(word[7:0]) - gap_previous - 1;
          else if (int'(word[7:0]) <= gap_previous) gap_drops += int'(word[7:0]);
          gap_previous = int'(word[7:0]);
        end
      end
      RPT_PATTERN: begin
        if (pattern_restart && word === pattern_word(8'd0)) begin
          pattern_restart = 1'b0;
          pattern_next = 8'd1;
        end else if (word === pattern_word(pattern_next)) begin
          pattern_next++;
        end else begin
          $display("%0d: report %0d mismatch, expected/seen:%s", cycle, reports_seen,
                   report_diff(pattern_word(pattern_next), word));
          $display("  seen 0x%016h %s", word, report_fields(word));
          fail("report differs from the no-detection report of the next occasion");
        end
      end
      RPT_DETECT: begin
        if (word[7:0] != pattern_next || word[53:30] == 0 || word[29:26] != 0) begin
          fail($sformatf("report %0d is no detection of occasion %0d: %s", reports_seen, pattern_next,
                         report_fields(word)));
          return;
        end
        occasion_words++;
        if (occasion_words > 4 * PEAKS) fail($sformatf("occasion %0d gives more than %0d reports", word[7:0], 4 * PEAKS));
        if (word[8]) begin
          occasion_words = 0;
          pattern_next++;
        end
      end
      RPT_ANY: ;
      RPT_LOG: report_log.push_back(word);
      default: fail($sformatf("report where none is expected: 0x%016h %s", word, report_fields(word)));
    endcase
  endfunction

  // report port, and the outputs that are checked in every cycle
  always @(negedge clk) begin
    if (judge && !failed) begin
      if (offer_valid && offer_ready && rst_edge) begin
        take_report(offer_data);
      end else if (offer_valid && !offer_ready && !core_in_reset()) begin
        if (!rpt_valid) fail("rpt_valid fell while rpt_ready was low");
        else if (rpt_data !== offer_data)
          fail($sformatf("rpt_data changed from 0x%016h to 0x%016h while rpt_ready was low", offer_data, rpt_data));
      end
      if (core_in_reset() && rpt_valid) fail("rpt_valid high while the core is in reset");
      if (rpt_valid && cycle < earliest_report)
        fail($sformatf("rpt_valid with 0x%016h before any occasion could have ended", rpt_data));
      // judged one edge after test_mode falls, since the stimulus may change it on this same edge
      if (!test_mode && !test_mode_before && scan_out != '0) fail($sformatf("scan_out 0x%05h while test_mode is low", scan_out));
    end
    test_mode_before = test_mode;
    case (ready_mode)
      READY_LOW: rpt_ready = 1'b0;
      READY_HIGH: rpt_ready = 1'b1;
      default: rpt_ready = $urandom_range(0, 3) != 0;
    endcase
    offer_valid = rpt_valid;
    offer_ready = rpt_ready;
    offer_data = rpt_data;
  end

  always @(negedge reg_clk) begin
    if (judge && !failed && front_in_reset() && (reg_ack || reg_rdata != 0))
      fail($sformatf("reg_ack %0d reg_rdata 0x%08h while the register port is in reset", reg_ack, reg_rdata));
    if (judge && !failed && !reg_ack && reg_rdata != 0) fail($sformatf("reg_rdata 0x%08h without reg_ack", reg_rdata));
  end

  // mbist_done and mbist_fail, judged in every cycle
  localparam int BIST_OFF     = 0;
  localparam int BIST_DONE    = 1;
  localparam int BIST_STARTED = 2;
  localparam int BIST_RUNNING = 3;

  int     bist_state;
  longint bist_start_cycle;
  longint bist_done_cycle;
  bit     fail_level;
  int     fail_changes;
  bit     pin_seen;
  bit     pin_start;

  // a start while a BIST runs is ignored, as by the design
  function automatic void bist_arm(bit by_pin);
    if (bist_state == BIST_OFF || bist_state == BIST_DONE) begin
      bist_state = BIST_STARTED;
      bist_start_cycle = cycle;
      pin_start = by_pin;
      fail_changes = 0;
    end
  endfunction

  // the edge as the design sees it, whose pin register is cleared by the core reset
  always @(posedge clk) begin
    if (core_in_reset()) begin
      pin_seen = 1'b0;
    end else begin
      if (mbist_en && !pin_seen) bist_arm(1'b1);
      pin_seen = mbist_en;
    end
  end

  // a core reset returns both pins to 0
  always @(negedge clk) begin
    if (core_in_reset()) begin
      if (judge && !failed && (mbist_done || mbist_fail)) fail("mbist_done or mbist_fail high while the core is in reset");
      bist_state = BIST_OFF;
      fail_level = 1'b0;
    end else if (judge && !failed) begin
      case (bist_state)
        BIST_OFF: begin
          if (mbist_done || mbist_fail) fail("mbist_done or mbist_fail high before any BIST");
        end
        BIST_DONE: begin
          if (!mbist_done) fail("mbist_done fell without a BIST start");
          if (mbist_fail !== fail_level) fail("mbist_fail changed outside a BIST");
        end
        BIST_STARTED: begin
          if (mbist_fail !== fail_level) fail("mbist_fail changed at a BIST start");
          if (!mbist_done) bist_state = BIST_RUNNING;
          else if (cycle - bist_start_cycle > (pin_start ? 3 : 80))
            fail($sformatf("mbist_done still high %0d cycles after a BIST start", cycle - bist_start_cycle));
        end
        default: begin
          if (mbist_fail !== fail_level) begin
            fail_changes++;
            fail_level = mbist_fail;
            if (fail_changes > 1) fail("mbist_fail changed twice during one BIST");
          end
          if (mbist_done) begin
            bist_done_cycle = cycle;
            bist_state = BIST_DONE;
            if (cycle - bist_start_cycle < MARCH_CYCLES)
              fail($sformatf("mbist_done %0d cycles after the start, less than the march", cycle - bist_start_cycle));
          end else if (cycle - bist_start_cycle > MBIST_BOUND + 100) begin
            fail($sformatf("no mbist_done %0d cycles after the start", cycle - bist_start_cycle));
          end
        end
      endcase
    end
  end

  // the clk cycle of the reg_clk edge at which a new request is first high
  longint request_edge_cycle;
  bit     request_before;

  always @(posedge reg_clk) begin
    if (reg_req && !request_before) request_edge_cycle = cycle;
    request_before = reg_req;
  end

  // register port host
  longint      reg_ack_low_at;
  longint      reg_request_cycle;

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited;
    @(negedge reg_clk);
    waited = 0;
    while (reg_ack || front_in_reset() || reg_cycle <= reg_ack_low_at) begin
      @(negedge reg_clk);
      if (++waited > REG_TIMEOUT) fail($sformatf("register port not idle before an access to %s", reg_name(address)));
    end
    reg_addr = address;
    reg_we = write;
    reg_wdata = data;
    reg_req = 1'b1;
    reg_request_cycle = cycle;
    if (write && map_index(address) == map_index(ADDR_CTRL) && data[1]) bist_arm(1'b0);
    waited = 0;
    do begin
      @(negedge reg_clk);
      if (++waited > REG_TIMEOUT)
        fail($sformatf("no acknowledge for a %s of %s", write ? "write" : "read", reg_name(address)));
    end while (!reg_ack);
    read_data = reg_rdata;
    if (write && reg_rdata != 0) fail($sformatf("reg_rdata 0x%08h with the acknowledge of a write", reg_rdata));
    repeat ($urandom_range(1, 2)) @(negedge reg_clk);
    reg_req = 1'b0;
    reg_addr = 16'($urandom);
    reg_we = 1'($urandom);
    reg_wdata = $urandom;
    waited = 0;
    do begin
      @(negedge reg_clk);
      if (++waited > REG_TIMEOUT) fail($sformatf("reg_ack stays high after an access to %s", reg_name(address)));
    end while (reg_ack);
    reg_ack_low_at = reg_cycle;
    note_progress();
  endtask

  // stream generator, advanced by tick()
  int     generator;
  longint stream_origin;
  longint stream_index;
  longint stream_driven;
  longint beam0_count;
  bit     slot_request;
  logic [23:0] slot_delay;
  logic [15:0] slot_drift;
  longint slot_samples;
  longint slot_cycle;
  int     stream_gap;
  longint stream_left;
  logic [3:0] stream_beams;
  longint sample_log [$];

  function automatic longint nominal_cycle(longint index);
    return (index * 2875) / 96;
  endfunction

  function automatic longint stream_cycle(longint index);
    case (generator)
      GEN_BURST: return (index * 20) / 9;
      GEN_FULL: return index;
      GEN_GAP: return index * stream_gap;
      default: return nominal_cycle(index);
    endcase
  endfunction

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
    if (generator != GEN_IDLE && !(generator == GEN_GAP && stream_left == 0) &&
        cycle >= stream_origin + stream_cycle(stream_index)) begin
      chn_valid = stream_beams;
      stream_index++;
      if (generator == GEN_GAP && stream_left > 0) stream_left--;
      if (stream_beams[0]) begin
        stream_driven++;
        beam0_count++;
        sample_log.push_back(cycle);
      end
      note_progress();
    end else if (slot_request) begin
      tim_slot = 1'b1;
      tim_delay = slot_delay;
      tim_drift = slot_drift;
      slot_request = 1'b0;
      slot_samples = beam0_count;
      slot_cycle = cycle;
    end
  endtask

  task automatic ticks(int count);
    repeat (count) tick();
  endtask

  task automatic start_stream(int mode);
    generator = mode;
    stream_origin = cycle + 1;
    stream_index = 0;
  endtask

  // a background ticker keeps the stream going while the main thread works the register port
  bit ticker_on;
  bit ticker_running;

  task automatic ticker_start();
    ticker_on = 1'b1;
    ticker_running = 1'b1;
    fork
      begin
        while (ticker_on) tick();
        ticker_running = 1'b0;
      end
    join_none
  endtask

  task automatic ticker_stop();
    ticker_on = 1'b0;
    wait (!ticker_running);
  endtask

  // the register agent is the only process that runs the handshake; it also
  // compares read data and keeps the shadow of the writable registers
  bit          agent_go;
  bit          agent_done;
  bit          agent_write;
  bit          agent_check;
  logic [15:0] agent_address;
  logic [31:0] agent_data;
  logic [31:0] agent_expected;
  logic [31:0] agent_mask;
  logic [31:0] agent_result;
  logic [31:0] shadow [MAP_SIZE];
  string       window_note;

  initial begin
    int index;
    // let the main thread clear the request flags first
    #0.5;
    forever begin
      wait (agent_go);
      agent_go = 1'b0;
      reg_access(agent_write, agent_address, agent_data, agent_result);
      index = map_index(agent_address);
      if (agent_write && index >= 0 && MAP_KIND[index] == KIND_RW) shadow[index] = agent_data & MAP_MASK[index];
      if (agent_check && (agent_result & agent_mask) !== (agent_expected & agent_mask))
        fail($sformatf("%s reads 0x%08h, expected 0x%08h (mask 0x%08h)%s", reg_name(agent_address), agent_result,
                       agent_expected, agent_mask,
                       agent_address == ADDR_WINDOW_START ? {", strobe at ", window_note} : ""));
      agent_done = 1'b1;
    end
  end

  task automatic agent_start(input bit write, input logic [15:0] address, input logic [31:0] data,
                             input bit check = 1'b0, input logic [31:0] expected = 32'd0,
                             input logic [31:0] mask = 32'd0);
    agent_write = write;
    agent_address = address;
    agent_data = data;
    agent_check = check;
    agent_expected = expected;
    agent_mask = mask;
    agent_done = 1'b0;
    agent_go = 1'b1;
  endtask

  task automatic reg_rw(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    agent_start(write, address, data);
    if (ticker_running) wait (agent_done);
    else while (!agent_done) tick();
    read_data = agent_result;
  endtask

  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] ignored;
    reg_rw(1'b1, address, data, ignored);
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] data);
    reg_rw(1'b0, address, 32'd0, data);
  endtask

  task automatic reg_expect(logic [15:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    agent_start(1'b0, address, 32'd0, 1'b1, expected, mask);
    if (ticker_running) wait (agent_done);
    else while (!agent_done) tick();
  endtask

  task automatic expect_shadow();
    for (int i = 0; i < MAP_SIZE; i++)
      if (MAP_KIND[i] == KIND_RW) reg_expect(MAP_ADDR[i], shadow[i]);
  endtask

  function automatic void shadow_reset();
    for (int i = 0; i < MAP_SIZE; i++) shadow[i] = MAP_RESET[i];
  endfunction

  function automatic logic [31:0] shadow_of(logic [15:0] address);
    return shadow[map_index(address)];
  endfunction

  // window placement from the strobe's sample count and the configuration
  function automatic logic [23:0] window_start(longint samples, logic [15:0] offset, logic [23:0] delay,
                                               logic [15:0] drift, logic [1:0] lead);
    longint d;
    longint w;
    d = longint'(delay) * 64 + longint'($signed(drift)) * longint'(lead);
    w = samples + longint'(offset) + (d >>> 10) - 128;
    return 24'(w);
  endfunction

  task automatic clear_pattern();
    pattern_next = 8'd0;
    pattern_restart = 1'b0;
    occasion_words = 0;
    gap_previous = -1;
    gap_drops = 0;
  endtask

  // power-up: both resets, judged once they have acted
  // A two-state simulator with a random start reads an asynchronous reset only at an edge of it
  // or of the flop's clock. A synchronizer whose last stage starts at 0 would give the internal
  // reset no falling edge, and flops behind a closed clock gate would keep their start value,
  // which silicon, where the reset acts on its level, never does. So the pins fall while test_mode
  // routes them past the synchronizers, before any clock edge, and test_mode then drops with both
  // synchronizers cleared.
  task automatic power_up();
    #1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #1;
    test_mode = 1'b0;
    repeat (2) @(posedge clk);
    repeat (2) @(posedge reg_clk);
    judge = 1'b1;
    note_progress();
    if (mbist_done || mbist_fail || reg_ack || rpt_valid)
      fail("mbist_done, mbist_fail, reg_ack or rpt_valid high in reset");
    repeat (6) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge reg_clk);
    ticks(2);
    shadow_reset();
    beam0_count = 0;
  endtask

  // rst_n for exactly its minimum length; returns in the first cycle after the internal reset
  task automatic core_reset_pulse();
    #(clk_period * random_phase());
    rst_n = 1'b0;
    #(clk_period * 4.0);
    rst_n = 1'b1;
    @(posedge clk);
    @(posedge clk);
    @(negedge clk);
    chn_valid = 4'd0;
    tim_slot = 1'b0;
    shadow_reset();
    beam0_count = 0;
    clear_pattern();
  endtask

  // memory BIST with filler samples, started by register, pin or both
  longint bist_measured;

  task automatic run_bist(int how, int pin_delay, bit interfere, logic [17:0] failing = '0);
    longint start;
    logic [31:0] value;
    bit edge_again;
    bit register_again;
    pattern_restart = 1'b1;
    start = cycle + 1;
    if (how == BIST_BY_PIN) begin
      mbist_en = 1'b1;
    end else begin
      agent_start(1'b1, ADDR_CTRL, shadow_of(ADDR_CTRL) | 32'h2);
      while (!reg_req) tick();
      if (how == BIST_BY_BOTH) begin
        ticks(pin_delay);
        mbist_en = 1'b1;
        start = cycle + 1;
      end
      while (!agent_done) tick();
      if (how == BIST_BY_REG) start = cycle;
    end

    // a start clears mbist_done
    while (mbist_done) begin
      tick();
      if (cycle - start > 32) fail("mbist_done stays high after a BIST start");
    end

    start_stream(GEN_NOMINAL);
    stream_origin = cycle + 16;
    stream_driven = 0;
    edge_again = 1'b0;
    register_again = 1'b0;
    progress_note = "waiting for mbist_done";
    while (!mbist_done) begin
      tick();
      if (generator != GEN_IDLE && cycle - start >= FILLER_CYCLES) generator = GEN_IDLE;
      if (interfere && !edge_again && cycle - start >= 2000) begin
        mbist_en = 1'b0;
        ticks(3);
        mbist_en = 1'b1;
        edge_again = 1'b1;
      end
      if (interfere && !register_again && cycle - start >= 3000) begin
        reg_read(ADDR_STATUS, value);
        if (value[3:1] != 3'b001) fail($sformatf("STATUS 0x%08h during a BIST", value));
        read_timing();
        reg_write(ADDR_CTRL, shadow_of(ADDR_CTRL) | 32'h2);
        register_again = 1'b1;
      end
      if (cycle - start > MBIST_BOUND + 100) fail($sformatf("no mbist_done %0d cycles after the BIST start", cycle - start));
    end
    generator = GEN_IDLE;
    bist_measured = cycle - start;
    note_progress();
    progress_note = "";
    if (bist_measured > MBIST_BOUND) fail($sformatf("BIST took %0d cycles", bist_measured));
    tick();
    mbist_en = 1'b0;
    if (mbist_fail !== (failing != '0))
      fail($sformatf("mbist_fail %0d after a BIST that should fail at 0x%05h", mbist_fail, failing));

    // exactly one run, so mbist_done stays high
    for (int i = 0; i < 300; i++) begin
      tick();
      if (!mbist_done) fail("mbist_done fell after the BIST, so a second run started");
    end

    reg_expect(ADDR_SAMPLE_DROPS, 32'(stream_driven));
    reg_write(ADDR_SAMPLE_DROPS, $urandom);
    reg_expect(ADDR_SAMPLE_DROPS, 32'd0);
    reg_expect(ADDR_MBIST_FAIL, 32'(failing));
    reg_expect(ADDR_STATUS, failing != '0 ? 32'hC : 32'h4, 32'hE);
    reg_read(ADDR_MBIST_CYCLES, value);
    if (value > MBIST_BOUND) fail($sformatf("MBIST_CYCLES %0d", value));
    if (how == BIST_BY_PIN && (longint'(value) > bist_measured + 4 || longint'(value) + 4 < bist_measured))
      fail($sformatf("MBIST_CYCLES %0d against %0d cycles at the pins", value, bist_measured));
    beam0_count = 0;
  endtask

  // case runs
  function automatic bit readable(string path);
    int fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic int event_sample(int i);
    return int'(event_mem[1 + 2 * i]);
  endfunction

  function automatic int event_code(int i);
    return int'(event_mem[2 + 2 * i]);
  endfunction

  function automatic bit event_pauses(int code);
    return code == 1 || code == 2 || code == 3 || code == 6;
  endfunction

  function automatic int slot_sample(int i);
    return int'(slot_mem[1 + 3 * i]);
  endfunction

  task automatic load_case(string name);
    string base;
    base = {cases_root, "/", name, "/"};
    if (!readable({base, "config.hex"})) fail({"cannot read ", base, "config.hex"});
    if (!readable({base, "samples.hex"})) fail({"cannot read ", base, "samples.hex"});
    if (!readable({base, "slots.hex"})) fail({"cannot read ", base, "slots.hex"});
    if (!readable({base, "events.hex"})) fail({"cannot read ", base, "events.hex"});
    if (!readable({base, "reports.hex"})) fail({"cannot read ", base, "reports.hex"});
    if (!readable({base, "drops.hex"})) fail({"cannot read ", base, "drops.hex"});
    if (failed) return;
    // a case with timing.hex gives the cycle of every sample, else the nominal pace applies
    timed = readable({base, "timing.hex"});
    if (timed) $readmemh({base, "timing.hex"}, timing_mem);
    $readmemh({base, "config.hex"}, config_mem);
    $readmemh({base, "samples.hex"}, sample_mem);
    $readmemh({base, "slots.hex"}, slot_mem);
    $readmemh({base, "events.hex"}, event_mem);
    $readmemh({base, "reports.hex"}, report_mem);
    $readmemh({base, "drops.hex"}, drops_mem);
    config_count = int'(config_mem[0]);
    sample_count = int'(sample_mem[0]);
    slot_count = int'(slot_mem[0]);
    event_count = int'(event_mem[0]);
    report_count = int'(report_mem[0]);
    if (config_count > MAX_CONFIG || sample_count > MAX_SAMPLES || slot_count > MAX_SLOTS ||
        event_count > MAX_EVENTS || report_count > MAX_REPORTS)
      fail($sformatf("case %s is larger than the bench holds", name));
    for (int i = 0; i < slot_count; i++)
      if (slot_sample(i) > sample_count || (i > 0 && slot_sample(i) < slot_sample(i - 1)))
        fail($sformatf("slot %0d of case %s is out of order or beyond the samples", i, name));
    for (int i = 0; i < event_count; i++)
      if (event_sample(i) > sample_count || (i > 0 && event_sample(i) < event_sample(i - 1)))
        fail($sformatf("event %0d of case %s is out of order or beyond the samples", i, name));
    if (timed && (timing_mem[0] != 32'(sample_count) || event_count != 0))
      fail($sformatf("case %s has events or a timing entry count other than its sample count", name));
    $display("case %s: %0d samples, %0d slots, %0d events, %0d reports", name, sample_count, slot_count,
             event_count, report_count);
  endtask

  task automatic apply_config();
    for (int i = 0; i < config_count; i++)
      reg_write(16'(config_mem[1 + 2 * i]), config_mem[2 + 2 * i]);
  endtask

  task automatic case_event(int code);
    case (code)
      1, 2: run_bist(code == 1 ? BIST_BY_REG : BIST_BY_PIN, 0, 1'b0);
      3: begin
        core_reset_pulse();
        apply_config();
      end
      6: ticks(3000);
      default: fail($sformatf("unknown event code %0d", code));
    endcase
  endtask

  int skew [4];
  bit paired;

  function automatic longint sample_due(int b, longint index, longint origin, longint base);
    if (timed) return origin + longint'(timing_mem[1 + 4 * index + b]);
    if (paired && index > base && (index - base) % 2 == 1)
      return origin + nominal_cycle(index - base - 1) + skew[b] + 1;
    return origin + nominal_cycle(index - base) + skew[b];
  endfunction

  task automatic play_case();
    longint origin;
    longint base;
    longint next [4];
    longint pause_at;
    int event_index;
    int slot_index;
    int pause_index;
    bit slot_now;
    origin = cycle + 16;
    base = 0;
    next = '{0, 0, 0, 0};
    event_index = 0;
    slot_index = 0;
    forever begin
      tick();

      // events before sample k, in file order
      while (event_index < event_count && event_sample(event_index) == next[0]) begin
        if (!event_pauses(event_code(event_index))) begin
          ready_mode = event_code(event_index) == 4 ? READY_LOW : READY_JITTER;
          if (event_code(event_index) != 4 && event_code(event_index) != 5)
            fail($sformatf("unknown event code %0d", event_code(event_index)));
          event_index++;
        end else if (next[1] == next[0] && next[2] == next[0] && next[3] == next[0]) begin
          case_event(event_code(event_index));
          event_index++;
          origin = cycle + 16;
          base = next[0];
        end else begin
          break;
        end
      end

      pause_index = event_index;
      while (pause_index < event_count && !event_pauses(event_code(pause_index))) pause_index++;
      pause_at = pause_index < event_count ? longint'(event_sample(pause_index)) : longint'(sample_count) + 1;

      // slot strobes after sample k-1 and before sample k
      slot_now = 1'b0;
      if (slot_index < slot_count && slot_sample(slot_index) == next[0] &&
          !(event_index < event_count && event_sample(event_index) <= slot_sample(slot_index)) &&
          cycle >= sample_due(0, next[0], origin, base) - 15) begin
        tim_slot = 1'b1;
        tim_delay = 24'(slot_mem[2 + 3 * slot_index]);
        tim_drift = 16'(slot_mem[3 + 3 * slot_index]);
        slot_now = 1'b1;
        slot_index++;
      end

      for (int b = 0; b < 4; b++) begin
        bit blocked;
        longint due;
        blocked = next[b] >= sample_count || next[b] == pause_at;
        if (b == 0)
          blocked |= slot_now || (event_index < event_count && event_sample(event_index) == next[0]) ||
                     (slot_index < slot_count && slot_sample(slot_index) == next[0]);
        due = sample_due(b, next[b], origin, base);
        if (!blocked && cycle >= due) begin
          chn_valid[b] = 1'b1;
          case (b)
            0: chn_iq0 = sample_mem[1 + 4 * next[b]];
            1: chn_iq1 = sample_mem[2 + 4 * next[b]];
            2: chn_iq2 = sample_mem[3 + 4 * next[b]];
            default: chn_iq3 = sample_mem[4 + 4 * next[b]];
          endcase
          next[b]++;
          note_progress();
        end
      end

      if (next[0] == sample_count && next[1] == sample_count && next[2] == sample_count &&
          next[3] == sample_count && event_index == event_count && slot_index == slot_count)
        return;
    end
  endtask

  task automatic run_case();
    longint stream_end;
    logic [31:0] segment_cycles;
    logic [31:0] overruns;
    logic [31:0] drops;
    logic [31:0] value;

    rpt_mode = RPT_CASE;
    reports_seen = 0;
    last_report_cycle = cycle;
    generator = GEN_IDLE;
    mbist_en = 1'b0;
    ready_mode = READY_JITTER;
    reports_expected = report_count;
    apply_config();
    if (test_name == "workload") skew = '{0, 20, 40, 60};
    if (test_name == "tracking") skew = '{60, 0, 30, 45};
    // odd samples follow the even ones in the next cycle, so that a sample
    // meets the write of the one before while the engine holds its bank
    paired = test_name == "tracking";
    progress_note = "driving the case";
    play_case();

    stream_end = cycle;
    $display("%0d: stream done, %0d of %0d reports", cycle, reports_seen, reports_expected);
    progress_note = $sformatf("waiting for reports, %0d expected", reports_expected);
    // a timed case streams 450 samples past its last segment, so a short watch for late reports is enough
    while (reports_seen < reports_expected || cycle < stream_end + (timed ? 2000 : 12000) ||
           cycle < last_report_cycle + 2000) begin
      tick();
      if (reports_seen >= reports_expected) note_progress();
    end

    reg_read(ADDR_SEG_CYCLES, segment_cycles);
    reg_read(ADDR_OVERRUNS, overruns);
    reg_read(ADDR_DROP_COUNT, drops);
    if (test_name == "workload") begin
      $display("FIGURE segment_cycles %0d", segment_cycles);
      $display("FIGURE overruns %0d", overruns);
      if (segment_cycles == 0) fail("SEG_CYCLES is 0 after the workload");
    end
    if (segment_cycles > SEGMENT_BOUND)
      fail($sformatf("SEG_CYCLES %0d over the bound of %0d", segment_cycles, SEGMENT_BOUND));
    if (segment_cycles != 0 && segment_cycles < SEGMENT_FLOOR)
      fail($sformatf("SEG_CYCLES %0d is shorter than nine passes", segment_cycles));
    if (overruns != 0) fail($sformatf("OVERRUNS %0d", overruns));
    // a drop just before a BIST leaves no gap, since the occasion numbers restart at 0 after it
    if (drops_mem[0] != 32'd1)
      fail("drops.hex does not hold one entry");
    if (drops != drops_mem[1])
      fail($sformatf("DROP_COUNT %0d, the model drops %0d", drops, drops_mem[1]));
    if (32'(gap_drops) > drops)
      fail($sformatf("DROP_COUNT %0d, the occasion numbers of the reports show %0d", drops, gap_drops));

    // clear on write
    reg_write(ADDR_DROP_COUNT, 32'hFFFF_FFFF);
    reg_write(ADDR_SEG_CYCLES, $urandom);
    reg_write(ADDR_OVERRUNS, $urandom);
    reg_write(ADDR_SAMPLE_DROPS, $urandom);
    reg_expect(ADDR_DROP_COUNT, 32'd0);
    reg_expect(ADDR_SEG_CYCLES, 32'd0);
    reg_expect(ADDR_OVERRUNS, 32'd0);
    reg_expect(ADDR_SAMPLE_DROPS, 32'd0);
    reg_read(ADDR_STATUS, value);
    if (value[1] || value[3]) fail($sformatf("STATUS 0x%08h at the end", value));
    if (mbist_fail) fail("mbist_fail high at the end");
    expect_shadow();
  endtask

  // bench-driven runs

  // nothing passes this threshold, so every occasion gives exactly one report
  task automatic pattern_config(logic [31:0] occasion_config);
    reg_write(ADDR_THRESHOLD, 32'hFF_FFFF);
    reg_write(ADDR_OCC_OFFSET, 32'h80);
    reg_write(ADDR_OCC_CFG, occasion_config);
    reg_write(ADDR_CTRL, 32'h1);
  endtask

  // a strobe with a small delay and drift; returns the window the configuration gives
  task automatic strobe(output logic [23:0] window);
    slot_delay = 24'($urandom_range(0, 40) * 16 + $urandom_range(0, 15));
    slot_drift = 16'($urandom_range(0, 4096) - 2048);
    slot_request = 1'b1;
    while (slot_request) tick();
    window = window_start(slot_samples, 16'(shadow_of(ADDR_OCC_OFFSET)), slot_delay, slot_drift,
                          2'(shadow_of(ADDR_OCC_CFG) >> 8));
    window_note = $sformatf("S %0d OCC_OFFSET 0x%0h delay 0x%0h drift 0x%0h OCC_CFG 0x%0h", slot_samples,
                            shadow_of(ADDR_OCC_OFFSET), slot_delay, slot_drift, shadow_of(ADDR_OCC_CFG));
  endtask

  task automatic wait_inactive(output longint samples_at_end, input longint limit);
    logic [31:0] value;
    longint begin_cycle;
    begin_cycle = cycle;
    do begin
      reg_read(ADDR_STATUS, value);
      if (cycle - begin_cycle > limit) fail("the occasion does not end");
    end while (value[0]);
    samples_at_end = beam0_count;
  endtask

  task automatic wait_reports(logic [7:0] count);
    longint begin_cycle;
    begin_cycle = cycle;
    while (pattern_next != count) begin
      tick();
      if (cycle - begin_cycle > 20000)
        fail($sformatf("no report for occasion %0d", pattern_next));
    end
  endtask

  task automatic run_regs();
    logic [31:0] value;
    logic [23:0] window;
    logic [23:0] ignored;
    longint ended;
    logic [15:0] unmapped [13];
    // each one aliases a register that is not 0 if its decoder drops one address bit
    unmapped = '{16'h001C, 16'h0040, 16'h0054, 16'h0098, 16'h0110, 16'h0214, 16'h0418, 16'h0800, 16'h1010,
                 16'h2014, 16'h4018, 16'h8000, 16'hFFFC};

    rpt_mode = RPT_PATTERN;
    ready_mode = READY_JITTER;

    // reset values; the tracker memory may still be clearing
    reg_expect(ADDR_STATUS, 32'h0, 32'hFFFF_FFEF);
    for (int i = 0; i < MAP_SIZE; i++)
      if (MAP_ADDR[i] != ADDR_STATUS) reg_expect(MAP_ADDR[i], MAP_RESET[i]);
    ticks(300);
    reg_expect(ADDR_STATUS, 32'h0);
    apply_config();
    expect_shadow();
    for (int i = 0; i < MAP_SIZE; i++)
      if (MAP_KIND[i] == KIND_RW) reg_write(MAP_ADDR[i], MAP_RESET[i]);

    // byte address bits are ignored
    reg_expect(16'h0001, MAP_RESET[0]);
    reg_expect(16'h0002, MAP_RESET[0]);
    reg_expect(16'h0003, MAP_RESET[0]);
    reg_expect(16'h001B, MAP_RESET[6]);
    reg_write(16'h0013, 32'h0000_1234);
    reg_expect(ADDR_OCC_OFFSET, 32'h1234);

    // unmapped addresses
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_expect(unmapped[i], 32'h0);
    end
    for (int i = 0; i < MAP_SIZE; i++) begin
      if (MAP_KIND[i] == KIND_RW) reg_expect(MAP_ADDR[i], shadow[i]);
      else reg_expect(MAP_ADDR[i], MAP_RESET[i]);
    end

    // read-only and clear-on-write registers keep their values
    for (int i = 0; i < MAP_SIZE; i++) begin
      if (MAP_KIND[i] == KIND_RW) continue;
      reg_write(MAP_ADDR[i], 32'hFFFF_FFFF);
      reg_expect(MAP_ADDR[i], MAP_RESET[i]);
    end

    // writable bits; CTRL bit 1 would start a BIST
    for (int i = 0; i < MAP_SIZE; i++) begin
      if (MAP_KIND[i] != KIND_RW) continue;
      value = MAP_ADDR[i] == ADDR_CTRL ? 32'hFFFF_FFFD : 32'hFFFF_FFFF;
      reg_write(MAP_ADDR[i], value);
      reg_expect(MAP_ADDR[i], value & MAP_MASK[i]);
      reg_write(MAP_ADDR[i], 32'h0);
      reg_expect(MAP_ADDR[i], 32'h0);
      reg_write(MAP_ADDR[i], $urandom & value);
      expect_shadow();
    end
    reg_write(ADDR_CTRL, 32'h0);
    for (int i = 0; i < MAP_SIZE; i++)
      if (MAP_KIND[i] == KIND_RW) reg_write(MAP_ADDR[i], MAP_RESET[i]);
    expect_shadow();
    $display("%0d: register map checked", cycle);

    // a write during an occasion acts from the next one; reps 0 acts as 1
    pattern_config(32'h0);
    reg_expect(ADDR_OCC_CFG, 32'h0);
    start_stream(GEN_NOMINAL);
    while (beam0_count < 200) tick();
    strobe(window);
    reg_expect(ADDR_WINDOW_START, 32'(window));
    reg_expect(ADDR_OCC_COUNT, 32'd1);
    reg_expect(ADDR_STATUS, 32'h1, 32'h1);
    reg_write(ADDR_OCC_CFG, 32'h103);
    reg_write(ADDR_OCC_OFFSET, 32'h100);

    // a threshold written well before the merge acts on this occasion
    rpt_mode = RPT_DETECT;
    occasion_words = 0;
    reg_write(ADDR_THRESHOLD, 32'h0);
    strobe(ignored);
    reg_expect(ADDR_OCC_COUNT, 32'd1);
    reg_expect(ADDR_WINDOW_START, 32'(window));
    wait_inactive(ended, 60000);
    if (ended >= longint'(window) + 896)
      fail($sformatf("occasion 0 ran to sample %0d with its window at %0d, so it took the new repetitions", ended,
                     window));
    if (ended < longint'(window) + 384)
      fail($sformatf("occasion 0 ended at sample %0d before its last segment was due (window %0d)", ended, window));
    wait_reports(8'd1);
    rpt_mode = RPT_PATTERN;
    reg_write(ADDR_THRESHOLD, 32'hFF_FFFF);

    strobe(window);
    reg_expect(ADDR_WINDOW_START, 32'(window));
    reg_expect(ADDR_OCC_COUNT, 32'd2);
    wait_inactive(ended, 80000);
    if (ended < longint'(window) + 896)
      fail($sformatf("occasion 1 ended at sample %0d before its sixth segment was due (window %0d)", ended, window));
    wait_reports(8'd2);
    reg_read(ADDR_SEG_CYCLES, value);
    if (value > SEGMENT_BOUND || value < SEGMENT_FLOOR) fail($sformatf("SEG_CYCLES %0d", value));
    reg_expect(ADDR_OVERRUNS, 32'd0);
    reg_write(ADDR_SEG_CYCLES, 32'h5A5A);
    reg_expect(ADDR_SEG_CYCLES, 32'd0);
    $display("%0d: occasion configuration checked", cycle);

    // Samples at one a cycle and then at 0.45 a cycle overwrite history that the delayed segments
    // still need. The first segment reads its history while samples arrive in every cycle, so the
    // write buffer overflows as well. Every lane then loses the samples that the model gives for the
    // window's start address.
    reg_write(ADDR_OCC_CFG, 32'h1);
    reg_write(ADDR_OCC_OFFSET, 32'h80);
    strobe(window);
    if (!readable({cases_root, "/regs/overruns.hex"})) fail({"cannot read ", cases_root, "/regs/overruns.hex"});
    $readmemh({cases_root, "/regs/overruns.hex"}, overruns_mem);
    if (overruns_mem[0] != 32'd1024) fail("overruns.hex does not hold 1024 entries");
    start_stream(GEN_FULL);
    ticks(1000);
    start_stream(GEN_BURST);
    ticks(3000);
    start_stream(GEN_NOMINAL);
    wait_inactive(ended, 60000);
    wait_reports(8'd3);
    reg_read(ADDR_OVERRUNS, value);
    if (value != 4 * overruns_mem[1 + int'(window[9:0])])
      fail($sformatf("OVERRUNS %0d after samples at one and at 0.45 per cycle, the model loses %0d in each lane",
                     value, overruns_mem[1 + int'(window[9:0])]));
    reg_read(ADDR_SEG_CYCLES, value);
    if (value > SEGMENT_BOUND) fail($sformatf("SEG_CYCLES %0d under overrun", value));
    reg_write(ADDR_OVERRUNS, 32'h0);
    reg_expect(ADDR_OVERRUNS, 32'd0);
    reg_expect(ADDR_OCC_COUNT, 32'd3);
    generator = GEN_IDLE;
    ticks(3000);
    if (reports_seen < 3 || reports_seen > 2 + 4 * PEAKS)
      fail($sformatf("%0d reports for 3 occasions, the first with detections", reports_seen));
  endtask

  task automatic run_mbist();
    longint first;
    int how [7];
    int delay [7];
    how = '{BIST_BY_PIN, BIST_BY_BOTH, BIST_BY_BOTH, BIST_BY_BOTH, BIST_BY_REG, BIST_BY_REG, BIST_BY_PIN};
    delay = '{0, 4, 5, 6, 0, 0, 0};
    rpt_mode = RPT_NONE;
    ready_mode = READY_JITTER;
    ticks(300);

    // The first run is from idle by pin with further starts while it runs, then come starts
    // by register and pin a few cycles apart, which must give one run each. In the sixth run
    // test_mode holds every read-data flop clear, so each march read of ones fails at all 18
    // macros, and the seventh run of good macros clears the fail bits again.
    first = 0;
    for (int i = 0; i < 7; i++) begin
      test_mode = i == 5;
      run_bist(how[i], delay[i], i == 0, i == 5 ? 18'h3_FFFF : 18'h0);
      reg_expect(ADDR_MBIST_CYCLES, 32'(BIST_IDLE_COUNT));
      if (i == 6 && fail_changes != 1)
        fail($sformatf("mbist_fail changed %0d times in the BIST after a failing one", fail_changes));
      if (how[i] == BIST_BY_PIN && bist_done_cycle - bist_start_cycle != BIST_IDLE_PINS)
        fail($sformatf("BIST from idle took %0d cycles at the pins, expected %0d", bist_done_cycle - bist_start_cycle,
                       BIST_IDLE_PINS));
      if (i == 0) begin
        first = bist_measured;
        $display("FIGURE mbist_cycles %0d", bist_measured);
      end else if (how[i] == BIST_BY_BOTH && (bist_measured > first + 200 || bist_measured + 200 < first)) begin
        fail($sformatf("BIST by register and pin took %0d cycles, %0d alone", bist_measured, first));
      end
    end
    reg_expect(ADDR_MBIST_FAIL, 32'd0);
    reg_expect(ADDR_STATUS, 32'h4);
    if (!mbist_done || mbist_fail) fail("mbist_done low or mbist_fail high after the last BIST");
    run_test_windows();
  endtask

  // a write cut by a reset in reg_clk cycle 'at' of its transfer; runs with the ticker on
  task automatic interrupted_write(int kind, int at, logic [15:0] target, logic [31:0] written,
                                   logic [15:0] first_read, logic [15:0] later);
    logic [31:0] previous;
    logic [31:0] value;
    int index;
    int phase;
    int waited;
    bit done;

    index = map_index(target);
    previous = shadow[index];

    @(negedge reg_clk);
    while (reg_ack || reg_cycle <= reg_ack_low_at) @(negedge reg_clk);
    reg_addr = target;
    reg_we = 1'b1;
    reg_wdata = written;
    reg_req = 1'b1;

    // the host follows the handshake until the reset
    phase = 0;
    for (int i = 0; i < at; i++) begin
      @(negedge reg_clk);
      case (phase)
        0: if (reg_ack) phase = 1;
        1: begin
          reg_req = 1'b0;
          phase = 2;
        end
        2: if (!reg_ack) phase = 3;
        default: ;
      endcase
    end
    done = phase == 3;
    #(reg_period * random_phase());

    if (kind == RESET_CORE) begin
      rst_n = 1'b0;
      #(clk_period * 4.0);
      rst_n = 1'b1;
      shadow_reset();
      clear_pattern();
      waited = 0;
      while (phase != 3) begin
        @(negedge reg_clk);
        if (++waited > REG_TIMEOUT) fail($sformatf("a transfer cut by rst_n in cycle %0d does not finish", at));
        case (phase)
          0: if (reg_ack) phase = 1;
          1: begin
            reg_req = 1'b0;
            phase = 2;
          end
          default: if (!reg_ack) phase = 3;
        endcase
      end
      reg_ack_low_at = reg_cycle;
      repeat (4) @(negedge clk);
      reg_read(target, value);
      if (done ? value != MAP_RESET[index] : (value != written && value != MAP_RESET[index]))
        fail($sformatf("%s 0x%08h after a write of 0x%08h cut by rst_n in cycle %0d", reg_name(target), value,
                       written, at));
      shadow[index] = value;
    end else begin
      reg_rst_n = 1'b0;
      reg_req = 1'b0;
      reg_addr = 16'($urandom);
      reg_wdata = 32'h00EE_EEEE;
      reg_we = 1'b1;
      if (kind == RESET_BOTH) rst_n = 1'b0;
      fork
        begin
          #(reg_period * 4.0);
          reg_rst_n = 1'b1;
        end
        begin
          if (kind == RESET_BOTH) begin
            #(clk_period * 4.0);
            rst_n = 1'b1;
          end
        end
      join
      @(posedge reg_clk);
      @(posedge reg_clk);
      if (kind == RESET_BOTH) begin
        shadow_reset();
        clear_pattern();
      end
      @(negedge reg_clk);

      // first cycle after the reset: a read, with noise on the write data
      reg_addr = first_read;
      reg_we = 1'b0;
      reg_wdata = 32'h00EE_EEEE;
      reg_req = 1'b1;
      waited = 0;
      do begin
        @(negedge reg_clk);
        if (++waited > REG_TIMEOUT)
          fail($sformatf("no acknowledge for the first access after reg_rst_n in cycle %0d", at));
      end while (!reg_ack);
      if (reg_rdata != shadow_of(first_read))
        fail($sformatf("%s reads 0x%08h after reg_rst_n in cycle %0d, expected 0x%08h", reg_name(first_read),
                       reg_rdata, at, shadow_of(first_read)));
      @(negedge reg_clk);
      reg_req = 1'b0;
      waited = 0;
      do begin
        @(negedge reg_clk);
        if (++waited > REG_TIMEOUT) fail("reg_ack stays high after reg_rst_n");
      end while (reg_ack);
      reg_ack_low_at = reg_cycle;

      reg_read(target, value);
      if (kind == RESET_BOTH ? value != MAP_RESET[index] : (value != written && value != previous))
        fail($sformatf("%s 0x%08h after a write of 0x%08h over 0x%08h cut by %s in cycle %0d", reg_name(target),
                       value, written, previous, kind == RESET_BOTH ? "both resets" : "reg_rst_n", at));
      shadow[index] = value;
    end

    // a later access works and nothing else changed
    reg_write(later, $urandom & MAP_MASK[map_index(later)] | 32'h1);
    expect_shadow();
    note_progress();
  endtask

  // random traffic: samples, strobes, readiness and maybe a BIST by pin
  task automatic random_traffic(longint cycles, bit with_bist);
    longint begin_cycle;
    longint bist_at;
    longint next_slot;
    begin_cycle = cycle;
    bist_at = with_bist ? longint'($urandom_range(100, 2000)) : -1;
    next_slot = cycle + $urandom_range(500, 3000);
    start_stream(GEN_NOMINAL);
    while (cycle < begin_cycle + cycles) begin
      tick();
      if (cycle >= next_slot) begin
        slot_delay = 24'($urandom_range(0, 1600));
        slot_drift = 16'($urandom);
        slot_request = 1'b1;
        next_slot = cycle + $urandom_range(1000, 8000);
      end
      if ($urandom_range(0, 2999) == 0) ready_mode = $urandom_range(0, 2);
      if (cycle - begin_cycle == bist_at) mbist_en = 1'b1;
    end
  endtask

  task automatic run_resets();
    logic [23:0] window;
    longint ended;

    rpt_mode = RPT_PATTERN;
    ready_mode = READY_JITTER;
    pattern_config(32'h1);

    // rst_n alone in mid-traffic
    random_traffic(longint'($urandom_range(6000, 12000)), 1'b0);
    ready_mode = READY_JITTER;
    #(clk_period * random_phase());
    rst_n = 1'b0;
    clear_pattern();
    generator = GEN_IDLE;
    fork
      begin
        #(clk_period * 4.0);
        rst_n = 1'b1;
      end
    join_none
    // samples in reset and at the edge that ends it are ignored
    while (!rst_n) begin
      @(negedge clk or posedge rst_n);
      if (!rst_n) chn_valid = 4'hF;
    end
    @(posedge clk);
    @(negedge clk);
    chn_valid = 4'hF;
    @(posedge clk);
    agent_start(1'b1, ADDR_CTRL, 32'h1);
    // first cycle after the reset: a sample, a strobe and a register request
    @(negedge clk);
    chn_valid = 4'hF;
    tim_slot = 1'b1;
    shadow_reset();
    shadow[map_index(ADDR_CTRL)] = 32'h1;
    beam0_count = 1;
    generator = GEN_NOMINAL;
    stream_origin = cycle;
    stream_index = 1;
    while (!agent_done) tick();
    reg_expect(ADDR_STATUS, 32'h0, 32'hF);
    if (mbist_done || mbist_fail) fail("mbist_done or mbist_fail after rst_n");
    for (int i = 0; i < MAP_SIZE; i++)
      if (MAP_KIND[i] != KIND_RW && MAP_ADDR[i] != ADDR_STATUS) reg_expect(MAP_ADDR[i], MAP_RESET[i]);
    expect_shadow();
    pattern_config(32'h1);
    strobe(window);
    reg_expect(ADDR_WINDOW_START, 32'(window));
    reg_expect(ADDR_OCC_COUNT, 32'd1);
    wait_inactive(ended, 60000);
    wait_reports(8'd1);
    $display("%0d: rst_n alone checked", cycle);

    // reg_rst_n alone in mid-traffic; the occasion goes on
    strobe(window);
    ticks($urandom_range(100, 3000));
    ticker_start();
    interrupted_write(RESET_REG, $urandom_range(0, 10), ADDR_OCC_OFFSET, 32'hC0, ADDR_OCC_CFG, ADDR_ROOTS);
    ticker_stop();
    reg_expect(ADDR_WINDOW_START, 32'(window));
    reg_expect(ADDR_OCC_COUNT, 32'd2);
    wait_inactive(ended, 60000);
    wait_reports(8'd2);
    strobe(window);
    reg_expect(ADDR_WINDOW_START, 32'(window));
    wait_inactive(ended, 60000);
    wait_reports(8'd3);
    generator = GEN_IDLE;
    $display("%0d: reg_rst_n alone checked", cycle);

    // each reset at its minimum length in each reg_clk cycle of a transfer
    ticker_start();
    for (int kind = RESET_REG; kind <= RESET_BOTH; kind++)
      for (int at = 0; at < 12; at++)
        interrupted_write(kind, at, ADDR_THRESHOLD, (shadow_of(ADDR_THRESHOLD) ^ 32'h00A5_5A5A) & 32'hFF_FFFF,
                          ADDR_ROOTS, ADDR_OCC_OFFSET);
    ticker_stop();
    $display("%0d: resets across a register transfer checked", cycle);

    // both resets together from a random state
    rpt_mode = RPT_ANY;
    pattern_config(32'h2);
    random_traffic(longint'($urandom_range(3000, 15000)), $urandom_range(0, 1) == 1);
    generator = GEN_IDLE;
    // one idle tick ends the last sample: a chn_valid left high would be counted by the design
    // once rst_n ends, before the bench starts its own count at the end of reg_rst_n
    tick();
    mbist_en = 1'b0;
    #(clk_period * random_phase());
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    rpt_mode = RPT_PATTERN;
    clear_pattern();
    fork
      begin
        #(clk_period * 4.0);
        rst_n = 1'b1;
      end
    join_none
    #(reg_period * 4.0);
    reg_rst_n = 1'b1;
    repeat (2) @(posedge reg_clk);
    ready_mode = READY_JITTER;
    shadow_reset();
    beam0_count = 0;
    tick();
    if (mbist_done || mbist_fail) fail("mbist_done or mbist_fail after both resets");
    for (int i = 0; i < MAP_SIZE; i++)
      if (MAP_ADDR[i] != ADDR_STATUS) reg_expect(MAP_ADDR[i], MAP_RESET[i]);
    ticks(300);
    reg_expect(ADDR_STATUS, 32'h0);
    pattern_config(32'h1);
    start_stream(GEN_NOMINAL);
    ticks(300);
    strobe(window);
    reg_expect(ADDR_WINDOW_START, 32'(window));
    wait_inactive(ended, 60000);
    wait_reports(8'd1);
    generator = GEN_IDLE;
    ticks(2000);
    reg_expect(ADDR_OCC_COUNT, 32'd1);
    reg_expect(ADDR_OVERRUNS, 32'd0);
    if (reports_seen == 0) fail("no report after the resets");
    $display("%0d: both resets from a random state checked", cycle);
  endtask

  // BIST starts as the checks below count them, from the cycle of the mbist_en edge or of the request
  task automatic bist_by_pin();
    tick();
    mbist_en = 1'b1;
    bist_arm(1'b1);
  endtask

  task automatic bist_by_register();
    reg_write(ADDR_CTRL, shadow_of(ADDR_CTRL) | 32'h2);
  endtask

  task automatic wait_done();
    while (bist_state != BIST_DONE) tick();
    mbist_en = 1'b0;
  endtask

  task automatic check_bist_result(logic [17:0] failing, int cycles_expected);
    if (mbist_fail !== (failing != '0))
      fail($sformatf("mbist_fail %0d after a BIST that should fail at 0x%05h", mbist_fail, failing));
    reg_expect(ADDR_MBIST_FAIL, 32'(failing));
    reg_expect(ADDR_STATUS, {28'd0, failing != '0, 3'b100}, 32'hE);
    if (cycles_expected > 0) reg_expect(ADDR_MBIST_CYCLES, 32'(cycles_expected));
  endtask

  // test_mode high only from 'from' to 'to' cycles after the start, so only the reads of ones in there fail
  task automatic bist_with_test_window(int from, int to, logic [17:0] failing);
    bist_by_pin();
    while (bist_state != BIST_DONE) begin
      tick();
      test_mode = (cycle - bist_start_cycle >= from) && (cycle - bist_start_cycle < to);
    end
    test_mode = 1'b0;
    mbist_en = 1'b0;
    check_bist_result(failing, BIST_IDLE_COUNT);
  endtask

  // March C- counted back from mbist_done: reads of ones only in elements 2 and 4 of each group
  task automatic run_test_windows();
    int march_512;
    int march_256;
    march_256 = BIST_IDLE_PINS - 290 - 2560;
    march_512 = march_256 - 10 - 5120;
    bist_with_test_window(march_512 + 1600, march_512 + 2500, FAIL_GROUP_512);
    bist_with_test_window(march_256 + 1850, march_256 + 2250, FAIL_GROUP_256);
    bist_with_test_window(march_512 + 600, march_512 + 1450, '0);
    bist_with_test_window(march_256 + 1340, march_256 + 1730, '0);
    bist_with_test_window(march_256 + 40, march_256 + 730, '0);
    $display("%0d: test_mode inside single March elements checked", cycle);
  endtask

  // MBIST_CYCLES counts in every cycle of a BIST, so its value dates the access. The core reads it
  // at the third clk edge after the reg_clk edge that takes the request (edge_count + 1), one edge
  // either side allowed for coincident edges and a slow synchronizer, and the acknowledge comes
  // about 20 cycles later.
  task automatic read_timing();
    logic [31:0] value;
    longint edge_count;
    for (int i = 0; i < 6; i++) begin
      ticks($urandom_range(20, 60));
      reg_read(ADDR_MBIST_CYCLES, value);
      edge_count = request_edge_cycle - bist_start_cycle;
      if (longint'(value) < edge_count || longint'(value) > edge_count + 2)
        fail($sformatf("MBIST_CYCLES %0d read with its request taken %0d cycles after the start", value, edge_count));
    end
  endtask

  task automatic gap_stream(int gap, longint count);
    stream_gap = gap;
    stream_left = count;
    start_stream(GEN_GAP);
  endtask

  // SAMPLE_DROPS counts every beam-0 sample from the cycle of the mbist_en edge to the first cycle of mbist_done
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

    rpt_mode = RPT_NONE;
    generator = GEN_IDLE;
    reg_write(ADDR_SAMPLE_DROPS, 32'd0);
    reg_expect(ADDR_SAMPLE_DROPS, 32'd0);

    // a sample in every cycle around the start and around mbist_done, beams 1 to 3 alone in between
    ticks(300);
    gap_stream(1, -1);
    ticks(20);
    sample_log.delete();
    bist_by_pin();
    ticks(100);
    stream_beams = 4'hE;
    ticks(300);
    stream_beams = 4'hF;
    ticks(100);
    generator = GEN_IDLE;
    while (cycle - bist_start_cycle < BIST_IDLE_PINS - 30) tick();
    gap_stream(1, -1);
    wait_done();
    ticks(40);
    generator = GEN_IDLE;
    tick();
    dropped = samples_between(bist_start_cycle, bist_done_cycle);
    accepted = samples_between(bist_done_cycle + 1, cycle);
    if (dropped < 200 || accepted < 30) fail("the stream missed the start or the end of the BIST");
    reg_expect(ADDR_SAMPLE_DROPS, 32'(dropped));

    // the accepted samples place the next window
    reg_write(ADDR_OCC_OFFSET, 32'h1000);
    reg_write(ADDR_CTRL, 32'h1);
    slot_delay = 24'd0;
    slot_drift = 16'd0;
    slot_request = 1'b1;
    ticks(5);
    reg_expect(ADDR_WINDOW_START, 32'(accepted + 32'h1000 - 128));
    reg_write(ADDR_CTRL, 32'h0);

    // clear on write, then exact counts
    reg_write(ADDR_SAMPLE_DROPS, 32'hFFFF_FFFF);
    reg_expect(ADDR_SAMPLE_DROPS, 32'd0);
    bist_by_register();
    gap_stream(7, 37);
    while (stream_left > 0) tick();
    reg_expect(ADDR_SAMPLE_DROPS, 32'd37);
    reg_write(ADDR_SAMPLE_DROPS, 32'h1234_5678);
    reg_expect(ADDR_SAMPLE_DROPS, 32'd0);
    gap_stream(5, 250);
    while (stream_left > 0) tick();
    reg_expect(ADDR_SAMPLE_DROPS, 32'd250);

    // a clear while a sample is dropped in every cycle: the clear comes first and the count
    // goes on, so the value lies between the samples after the acknowledge and after the request
    gap_stream(1, -1);
    sample_log.delete();
    ticks(10);
    reg_write(ADDR_SAMPLE_DROPS, 32'd0);
    ticks(50);
    generator = GEN_IDLE;
    tick();
    high = samples_between(reg_request_cycle, cycle);
    low = samples_between(cycle - 50, cycle);
    reg_read(ADDR_SAMPLE_DROPS, value);
    if (value < low || value > high)
      fail($sformatf("SAMPLE_DROPS %0d after a clear among drops, expected %0d to %0d", value, low, high));
    wait_done();
    check_bist_result('0, 0);
    reg_expect(ADDR_OVERRUNS, 32'd0);
    $display("%0d: SAMPLE_DROPS checked", cycle);
  endtask

  // test_mode bypasses the core reset synchronizer, so a sample in the first cycle after
  // rst_n rises is counted; without the bypass the first of them falls in the reset
  task automatic run_test_mode();
    rpt_mode = RPT_NONE;
    generator = GEN_IDLE;
    test_mode = 1'b1;
    @(negedge clk);
    #(clk_period * 0.1);
    rst_n = 1'b0;
    #(clk_period * 4.0);
    @(negedge clk);
    rst_n = 1'b1;
    shadow_reset();
    beam0_count = 0;
    gap_stream(1, 20);
    while (stream_left > 0) tick();
    tick();
    test_mode = 1'b0;
    ticks(4);
    reg_write(ADDR_OCC_OFFSET, 32'h200);
    reg_write(ADDR_CTRL, 32'h1);
    slot_delay = 24'd0;
    slot_drift = 16'd0;
    slot_request = 1'b1;
    ticks(5);
    reg_expect(ADDR_WINDOW_START, 32'(20 + 32'h200 - 128));

    // the same reset outside test_mode
    @(negedge clk);
    #(clk_period * 0.1);
    rst_n = 1'b0;
    #(clk_period * 4.0);
    @(negedge clk);
    rst_n = 1'b1;
    shadow_reset();
    beam0_count = 0;
    gap_stream(1, 20);
    while (stream_left > 0) tick();
    ticks(4);
    reg_write(ADDR_OCC_OFFSET, 32'h200);
    reg_write(ADDR_CTRL, 32'h1);
    slot_request = 1'b1;
    ticks(5);
    reg_expect(ADDR_WINDOW_START, 32'(19 + 32'h200 - 128));
    $display("%0d: reset release with and without test_mode checked", cycle);
  endtask

  // occasions of one repetition whose window needs 160 samples after the strobe, with a
  // threshold that nothing passes, so each one gives exactly one report
  task automatic short_occasion();
    slot_delay = 24'd0;
    slot_drift = 16'h8000;
    slot_request = 1'b1;
    while (slot_request) tick();
    if (earliest_report == NEVER) earliest_report = slot_cycle + 2 * SEGMENT_FLOOR;
    gap_stream(3, 400);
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

  task automatic expect_reports(int first, int count);
    longint begin_cycle;
    begin_cycle = cycle;
    while (report_log.size() < count) begin
      tick();
      if (cycle - begin_cycle > 2000) fail($sformatf("%0d of %0d reports from occasion %0d on", report_log.size(), count, first));
    end
    for (int i = 0; i < count; i++) begin
      logic [63:0] word = report_log.pop_front();
      if (word !== pattern_word(8'(first + i)))
        fail($sformatf("report 0x%016h, expected 0x%016h", word, pattern_word(8'(first + i))));
    end
  endtask

  // rst_n with the queue and the skid buffer full, then the exact room of an empty queue
  task automatic run_report_reset();
    logic [31:0] value;
    longint segment_start;

    rpt_mode = RPT_LOG;
    report_log.delete();
    generator = GEN_IDLE;
    stream_beams = 4'hF;
    ready_mode = READY_LOW;
    occasion_config();
    for (int i = 0; i < QUEUE_ROOM; i++) begin
      short_occasion();
      wait_occasion_end();
    end
    reg_expect(ADDR_DROP_COUNT, 32'd0);
    if (!rpt_valid) fail("no report offered before the reset");
    core_reset_pulse();
    earliest_report = NEVER;
    report_log.delete();
    ready_mode = READY_JITTER;
    ticks(300);
    reg_expect(ADDR_DROP_COUNT, 32'd0);
    reg_expect(ADDR_OCC_COUNT, 32'd0);
    ticks(1000);
    if (report_log.size() != 0) fail("a report left the queue after a reset");

    // the queue is empty: exactly QUEUE_ROOM one-report occasions fit
    ready_mode = READY_LOW;
    occasion_config();
    for (int i = 0; i < QUEUE_ROOM; i++) begin
      short_occasion();
      wait_occasion_end();
    end
    reg_expect(ADDR_DROP_COUNT, 32'd0);
    for (int i = 0; i < 2; i++) begin
      short_occasion();
      wait_occasion_end();
    end
    reg_expect(ADDR_DROP_COUNT, 32'd2);
    ready_mode = READY_HIGH;
    expect_reports(0, QUEUE_ROOM);
    ticks(200);
    if (report_log.size() != 0) fail("more reports than the queue holds");

    // the gap in the occasion numbers, and the segments of one occasion one after the other
    short_occasion();
    segment_start = slot_cycle;
    while (report_log.size() == 0) begin
      tick();
      if (cycle - segment_start > 12000) fail("no report for the occasion after the drops");
    end
    if (cycle - segment_start < 2 * SEGMENT_FLOOR)
      fail($sformatf("an occasion of two segments ended %0d cycles after its strobe", cycle - segment_start));
    expect_reports(QUEUE_ROOM + 2, 1);
    reg_read(ADDR_SEG_CYCLES, value);
    if (value < SEGMENT_FLOOR || value > SEGMENT_BOUND) fail($sformatf("SEG_CYCLES %0d", value));
    reg_write(ADDR_DROP_COUNT, 32'h5A5A);
    reg_expect(ADDR_DROP_COUNT, 32'd0);
    reg_expect(ADDR_OVERRUNS, 32'd0);
    earliest_report = 0;
    $display("%0d: report queue across rst_n checked", cycle);
  endtask

  // rst_n in the middle of a March read ends the BIST; reg_rst_n leaves it running
  task automatic run_bist_resets();
    logic [23:0] window;
    longint ended;
    longint at;

    for (int group = 0; group < 2; group++) begin
      rpt_mode = RPT_PATTERN;
      ready_mode = READY_JITTER;
      pattern_config(32'h1);

      // in the two-operation elements of either group a read is in flight in every cycle
      at = group == 0 ? 27 + 512 + $urandom_range(0, 4 * 512 - 1) : 27 + 5120 + 10 + 256 + $urandom_range(0, 4 * 256 - 1);
      start_stream(GEN_NOMINAL);
      bist_by_pin();
      while (cycle - bist_start_cycle < at) tick();
      mbist_en = 1'b0;
      #(clk_period * random_phase());
      rst_n = 1'b0;
      clear_pattern();
      generator = GEN_IDLE;
      fork
        begin
          #(clk_period * 4.0);
          rst_n = 1'b1;
        end
      join_none
      while (!rst_n) begin
        @(negedge clk or posedge rst_n);
        if (!rst_n) chn_valid = 4'hF;
      end
      @(posedge clk);
      @(negedge clk);
      chn_valid = 4'hF;
      @(posedge clk);
      agent_start(1'b0, ADDR_STATUS, 32'd0, 1'b1, 32'h0, 32'hF);

      // first cycle after the reset: a sample and a register request
      @(negedge clk);
      chn_valid = 4'hF;
      shadow_reset();
      beam0_count = 1;
      generator = GEN_NOMINAL;
      stream_origin = cycle;
      stream_index = 1;
      while (!agent_done) tick();
      reg_expect(ADDR_MBIST_FAIL, 32'd0);
      reg_expect(ADDR_MBIST_CYCLES, 32'd0);
      reg_expect(ADDR_SAMPLE_DROPS, 32'd0);
      ticks(300);
      reg_expect(ADDR_STATUS, 32'h0);
      pattern_config(32'h1);
      strobe(window);
      reg_expect(ADDR_WINDOW_START, 32'(window));
      wait_inactive(ended, 60000);
      wait_reports(8'd1);
      generator = GEN_IDLE;
    end

    // the next BIST from idle runs in full
    rpt_mode = RPT_NONE;
    bist_by_pin();
    wait_done();
    if (bist_done_cycle - bist_start_cycle != BIST_IDLE_PINS)
      fail($sformatf("BIST after a reset in a BIST took %0d cycles at the pins", bist_done_cycle - bist_start_cycle));
    check_bist_result('0, BIST_IDLE_COUNT);

    // reg_rst_n alone in the middle of a BIST, and an access in its first cycle after
    bist_by_register();
    ticks($urandom_range(500, 7000));
    #(reg_period * random_phase());
    reg_rst_n = 1'b0;
    #(reg_period * 4.0);
    reg_rst_n = 1'b1;
    repeat (2) @(posedge reg_clk);
    tick();
    reg_expect(ADDR_STATUS, 32'h2, 32'hE);
    wait_done();
    check_bist_result('0, BIST_IDLE_COUNT);
    $display("%0d: resets in the middle of a BIST checked", cycle);
  endtask

  initial begin
    failed = 1'b0;
    passed = 1'b0;
    judge = 1'b0;
    last_progress = 0;
    progress_note = "";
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
    // test_mode starts high so that both reset pins reach every flop through the synchronizers'
    // test bypass and fall before the first clock edge (see power_up)
    test_mode = 1'b1;
    scan_in = 20'd0;
    mbist_en = 1'b0;
    rpt_mode = RPT_NONE;
    ready_mode = READY_HIGH;
    reports_seen = 0;
    reports_expected = 0;
    last_report_cycle = 0;
    clear_pattern();
    offer_valid = 1'b0;
    offer_ready = 1'b0;
    offer_data = 64'd0;
    earliest_report = 0;
    reg_request_cycle = 0;
    request_edge_cycle = 0;
    request_before = 1'b0;
    bist_state = BIST_OFF;
    bist_start_cycle = 0;
    bist_done_cycle = 0;
    fail_level = 1'b0;
    fail_changes = 0;
    pin_seen = 1'b0;
    pin_start = 1'b0;
    stream_gap = 1;
    stream_left = -1;
    stream_beams = 4'hF;
    slot_cycle = 0;
    agent_go = 1'b0;
    agent_done = 1'b0;
    agent_write = 1'b0;
    agent_check = 1'b0;
    agent_expected = 32'd0;
    agent_mask = 32'd0;
    window_note = "";
    agent_address = 16'd0;
    agent_data = 32'd0;
    agent_result = 32'd0;
    reg_ack_low_at = 0;
    generator = GEN_IDLE;
    stream_origin = 0;
    stream_index = 0;
    stream_driven = 0;
    beam0_count = 0;
    slot_request = 1'b0;
    slot_delay = 24'd0;
    slot_drift = 16'd0;
    slot_samples = 0;
    bist_measured = 0;
    ticker_on = 1'b0;
    ticker_running = 1'b0;
    skew = '{0, 0, 0, 0};
    shadow_reset();

    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if (!$value$plusargs("cases=%s", cases_root)) cases_root = "tests/cases";
    $display("test %s, clk %0.3f ns, reg_clk %0.3f ns, PEAKS %0d", test_name, clk_period, reg_period, PEAKS);

    case (test_name)
      "workload", "aligned", "tracking", "backpressure", "mbist_mid", "mbist_stall", "mbist_queue", "mbist", "regs",
      "resets", "preamble", "bunched": ;
      default: fail({"unknown test '", test_name, "'"});
    endcase
    load_case(test_name);
    power_up();

    // the bench's own part, then the case behind a reset at its minimum length
    case (test_name)
      "mbist": begin
        run_mbist();
        run_bist_resets();
      end
      "regs": begin
        run_regs();
        run_sample_drops();
        run_test_mode();
      end
      "resets": begin
        run_resets();
        run_report_reset();
      end
      default: ;
    endcase
    // regs has no case of its own, so it ends with the weak-noise occasion of ties
    if (test_name == "regs") load_case("ties");
    if (test_name == "mbist" || test_name == "resets" || test_name == "regs") begin
      ready_mode = READY_JITTER;
      core_reset_pulse();
    end
    run_case();

    // bunched goes on with runs of samples swept over pass 0
    if (test_name == "bunched") begin
      load_case("bunched_sweep");
      core_reset_pulse();
      run_case();
    end

    if (!failed) begin
      $display("%0d: %0d reports checked", cycle, reports_seen);
      passed = 1'b1;
      $finish;
    end
  end

endmodule

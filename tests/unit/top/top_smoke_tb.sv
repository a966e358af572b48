module top_smoke_tb;

  import prach_pkg::*;

  localparam int SLOT_CYCLES = 5000;
  localparam int REPS = 2;
  localparam int WATCHDOG_CYCLES = 800000;

  // clocks, core 8.70 ns and an unrelated 20 ns register clock
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  always #4350 clk = ~clk;

  initial begin
    #3217;
    forever #10000 reg_clk = ~reg_clk;
  end

  logic        rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic [3:0]  chn_valid = '0;
  logic [31:0] chn_iq0 = '0;
  logic [31:0] chn_iq1 = '0;
  logic [31:0] chn_iq2 = '0;
  logic [31:0] chn_iq3 = '0;
  logic [23:0] tim_delay = 24'h00_0ABC;
  logic [15:0] tim_drift = 16'hFC00;
  logic        tim_slot = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        rpt_valid;
  logic [63:0] rpt_data;
  logic        rpt_ready = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;
  logic        mbist_en = 1'b0;
  logic        mbist_done;
  logic        mbist_fail;

  prach_top u_dut (.*);

  int errors = 0;
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    $display("SMOKE ERROR at cycle %0d: %s", cycle, message);
  endtask

  // register port, four-phase on reg_clk
  task automatic reg_access(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    @(posedge reg_clk);
    reg_addr  <= addr;
    reg_we    <= write;
    reg_wdata <= wdata;
    reg_req   <= 1'b1;
    do @(posedge reg_clk); while (!reg_ack);
    rdata = reg_rdata;
    reg_req <= 1'b0;
    do @(posedge reg_clk); while (reg_ack);
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    reg_access(1'b1, addr, wdata, rdata);
    if (rdata != 32'h0) begin
      fail($sformatf("write to %h returned read data %h", addr, rdata));
    end
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] rdata);
    reg_access(1'b0, addr, 32'h0, rdata);
  endtask

  task automatic reg_expect(input logic [15:0] addr, input logic [31:0] expected);
    logic [31:0] rdata;
    reg_read(addr, rdata);
    if (rdata !== expected) begin
      fail($sformatf("register %h reads %h, expected %h", addr, rdata, expected));
    end
  endtask

`ifndef STANDIN
  // periodic preamble of root b + 1 on beam b, starting at sample 40 b + 17
  logic [3:0][255:0][31:0] preamble;
  logic [23:0]             threshold;
  real                     peak_power;

  initial begin
    real scale;
    real largest;
    real sample_re[4][256];
    real sample_im[4][256];
    largest = 0.0;
    for (int beam = 0; beam < 4; beam++) begin
      for (int n = 0; n < 256; n++) begin
        sample_re[beam][n] = 0.0;
        sample_im[beam][n] = 0.0;
        for (int bin = 0; bin < 256; bin++) begin
          int  carrier;
          int  phase;
          real angle;
          if (bin > 69 && bin < 187) begin
            continue;
          end
          carrier = (bin <= 69) ? bin + 69 : bin - 187;
          phase = ((beam + 1) * carrier * (carrier + 1) / 2) % 139;
          angle = -2.0 * 3.14159265358979 * phase / 139.0 + 2.0 * 3.14159265358979 * bin * n / 256.0;
          sample_re[beam][n] += $cos(angle);
          sample_im[beam][n] += $sin(angle);
        end
        if (sample_re[beam][n] > largest || -sample_re[beam][n] > largest) begin
          largest = (sample_re[beam][n] > 0.0) ? sample_re[beam][n] : -sample_re[beam][n];
        end
        if (sample_im[beam][n] > largest || -sample_im[beam][n] > largest) begin
          largest = (sample_im[beam][n] > 0.0) ? sample_im[beam][n] : -sample_im[beam][n];
        end
      end
    end
    scale = 20000.0 / largest;
    for (int beam = 0; beam < 4; beam++) begin
      for (int n = 0; n < 256; n++) begin
        preamble[beam][n] = {16'($rtoi(scale * sample_re[beam][n])), 16'($rtoi(scale * sample_im[beam][n]))};
      end
    end
    // 139 bins of amplitude scale, 1/16 through the inverse passes, over 2 REPS segments
    peak_power = (139.0 * scale / 16.0) ** 2 / 32.0 * (2 * REPS) / 128.0;
    threshold = 24'($rtoi(peak_power / 4.0));
    $display("preamble scale %0.1f, expected peak power %0.0f, threshold %0d", scale, peak_power, threshold);
  end

  function automatic logic [31:0] beam_sample(input int beam, input longint index);
    return preamble[beam][(index - 40 * beam - 17) & 255];
  endfunction
`else
  logic [23:0] threshold = 24'h00_6400;

  function automatic logic [31:0] beam_sample(input int beam, input longint index);
    return 32'(index * (2 * beam + 1) * 32'h0001_0003);
  endfunction
`endif

  // sample streams at 3.84 Msps, all beams together
  logic   stream_on = 1'b0;
  longint stream_cycle = 0;
  longint sample_index = 0;

  always @(posedge clk) begin
    if (!stream_on) begin
      chn_valid    <= '0;
      stream_cycle <= 0;
      sample_index <= 0;
    end else begin
      stream_cycle <= stream_cycle + 1;
      if (stream_cycle == (sample_index * 2875) / 96) begin
        chn_valid    <= 4'hF;
        chn_iq0      <= beam_sample(0, sample_index);
        chn_iq1      <= beam_sample(1, sample_index);
        chn_iq2      <= beam_sample(2, sample_index);
        chn_iq3      <= beam_sample(3, sample_index);
        sample_index <= sample_index + 1;
      end else begin
        chn_valid <= '0;
      end
    end
  end

  // slot strobes, with the beam-0 samples given before each
  logic   slots_on = 1'b0;
  longint strobe_samples[$];

  always @(posedge clk) begin
    tim_slot <= slots_on && (cycle % longint'(SLOT_CYCLES) == 0);
    if (slots_on && cycle % longint'(SLOT_CYCLES) == 0) begin
      strobe_samples.push_back(stream_on ? sample_index : 0);
    end
  end

  // window start for a strobe: offset 256, lead 2
  function automatic logic [23:0] window_for(input longint samples);
    longint fine;
    fine = longint'(tim_delay) * 64 + longint'($signed(tim_drift)) * 2;
    return 24'(samples + 256 + (fine >>> 10) - 128);
  endfunction

  // reports, with the scheduler not ready in bursts of 64 cycles, or held off
  logic        ready_hold = 1'b0;
  logic        hold_valid = 1'b0;
  logic [63:0] hold_data = '0;
  logic [63:0] received[$];
  int          bist_window = 0;
  int          reports_in_bist = 0;

  always @(posedge clk) begin
    rpt_ready <= !ready_hold && cycle[6] && $urandom_range(1) != 0;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (hold_valid && (!rpt_valid || rpt_data !== hold_data)) begin
        fail("rpt_data changed while it waited for rpt_ready");
      end
      hold_valid <= rpt_valid && !rpt_ready;
      hold_data  <= rpt_data;
      if (rpt_valid && rpt_ready) begin
        received.push_back(rpt_data);
        if (bist_window != 0) begin
          reports_in_bist++;
        end
      end
    end
    if (scan_out !== 20'h0) begin
      fail("scan_out not 0 outside test mode");
    end
  end

  // read data only with the acknowledge
  always @(posedge reg_clk) begin
    if (!reg_ack && reg_rdata !== 32'h0) begin
      fail("reg_rdata not 0 without reg_ack");
    end
  end

  // nothing reaches the lanes while a BIST is pending or running
  always @(posedge clk) begin
    if (u_dut.bist_busy && (u_dut.in_valid != 4'h0 || u_dut.seg_valid)) begin
      fail("sample or segment command sent to the lanes during a BIST");
    end
  end

  // samples dropped around a pin-started BIST, up to the cycle mbist_done rises
  int   expected_drops = 0;
  logic counting_drops = 1'b0;

  always @(posedge clk) begin
    if (mbist_en && !counting_drops && !mbist_done) begin
      counting_drops <= 1'b1;
    end
    if (counting_drops && mbist_done) begin
      counting_drops <= 1'b0;
    end
    if ((counting_drops || (mbist_en && !mbist_done)) && chn_valid[0]) begin
      expected_drops++;
    end
  end

`ifdef STANDIN
  // reference for the stand-in lanes: merge, first repetition and tracker
  typedef struct {
    logic       valid;
    logic [7:0] lag;
    logic [7:0] hits;
  } record_t;

  record_t tracker[256];

  function automatic logic near(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] distance;
    distance = a - b;
    return distance == 8'd0 || distance == 8'd1 || distance == 8'hFF;
  endfunction

  function automatic void clear_tracker();
    for (int index = 0; index < 256; index++) begin
      tracker[index].valid = 1'b0;
      tracker[index].lag = '0;
      tracker[index].hits = '0;
    end
  endfunction

  function automatic void expected_reports(input logic [7:0] occasion, ref logic [63:0] expected[$]);
    logic [31:0] words[4][PEAKS];
    logic        taken[4][PEAKS];
    logic        accepted[4][PEAKS];
    int          final_rep;
    int          count;
    int          order_lane[$];
    int          order_pos[$];
    final_rep = REPS - 1;
    for (int lane = 0; lane < 4; lane++) begin
      for (int pos = 0; pos < PEAKS; pos++) begin
        words[lane][pos] = standin_pkg::candidate(lane, final_rep, pos);
        taken[lane][pos] = 1'b0;
        accepted[lane][pos] = 1'b0;
      end
    end
    forever begin
      int best_lane;
      int best_pos;
      best_lane = -1;
      best_pos = -1;
      for (int lane = 0; lane < 4; lane++) begin
        for (int pos = 0; pos < PEAKS; pos++) begin
          if (!taken[lane][pos] && words[lane][pos][23:0] > threshold) begin
            if (best_lane < 0 || words[lane][pos][23:0] > words[best_lane][best_pos][23:0]) begin
              best_lane = lane;
              best_pos = pos;
            end
          end
        end
      end
      if (best_lane < 0) begin
        break;
      end
      taken[best_lane][best_pos] = 1'b1;
      order_lane.push_back(best_lane);
      order_pos.push_back(best_pos);
    end
    expected.delete();
    count = 0;
    foreach (order_lane[index]) begin
      int          lane;
      int          pos;
      logic        blocked;
      logic [7:0]  lag;
      int          first;
      logic [7:0]  slot;
      logic [7:0]  hits;
      logic [7:0]  change;
      logic        is_new;
      lane = order_lane[index];
      pos = order_pos[index];
      lag = words[lane][pos][31:24];
      blocked = 1'b0;
      for (int other = 0; other < 4; other++) begin
        for (int other_pos = 0; other_pos < PEAKS; other_pos++) begin
          if (other != lane && accepted[other][other_pos] && near(words[other][other_pos][31:24], lag)) begin
            blocked = 1'b1;
          end
        end
      end
      if (blocked) begin
        continue;
      end
      accepted[lane][pos] = 1'b1;
      first = -1;
      for (int rep = 0; rep <= final_rep && first < 0; rep++) begin
        for (int list_pos = 0; list_pos < PEAKS; list_pos++) begin
          logic [31:0] word;
          word = standin_pkg::candidate(lane, rep, list_pos);
          if (word != 32'h0 && near(word[31:24], lag) && first < 0) begin
            first = rep;
          end
        end
      end
      slot = {2'(lane), lag[7:2]};
      if (tracker[slot].valid) begin
        hits = (tracker[slot].hits == 8'hFF) ? 8'hFF : tracker[slot].hits + 8'd1;
        change = lag - tracker[slot].lag;
        is_new = 1'b0;
      end else begin
        hits = 8'd1;
        change = 8'd0;
        is_new = 1'b1;
      end
      tracker[slot].valid = 1'b1;
      tracker[slot].lag = lag;
      tracker[slot].hits = hits;
      expected.push_back({2'(lane), lag, words[lane][pos][23:0], 4'(first), hits, change, is_new, 1'b0, occasion});
      count++;
    end
    if (count == 0) begin
      expected.push_back({55'b0, 1'b1, occasion});
    end else begin
      expected[count - 1][8] = 1'b1;
    end
  endfunction
`endif

  // reports of one occasion, up to its last word
  logic [63:0] words[$];

  task automatic check_occasion(input int occasion);
    longint      start;
    start = cycle;
    words.delete();
    forever begin
      @(posedge clk);
      while (received.size() != 0) begin
        words.push_back(received.pop_front());
      end
      if (words.size() != 0 && words[words.size() - 1][8]) begin
        break;
      end
      if (cycle - start > 100000) begin
        fail($sformatf("no complete report of occasion %0d", occasion));
        return;
      end
    end
    $display("occasion %0d: %0d reports at cycle %0d", occasion, words.size(), cycle);
    if ($test$plusargs("verbose")) begin
      foreach (words[index]) begin
        $display("  beam %0d lag %0d power %h first_rep %0d hits %0d lag_change %0d new %0d last %0d",
                 words[index][63:62], words[index][61:54], words[index][53:30], words[index][29:26],
                 words[index][25:18], $signed(words[index][17:10]), words[index][9], words[index][8]);
      end
    end
    foreach (words[index]) begin
      if (words[index][7:0] != 8'(occasion)) begin
        fail($sformatf("report %0d of occasion %0d carries occasion %0d", index, occasion, words[index][7:0]));
      end
      if (words[index][8] != (index == words.size() - 1)) begin
        fail($sformatf("last bit wrong in report %0d of occasion %0d", index, occasion));
      end
    end
`ifdef STANDIN
    begin
      logic [63:0] expected[$];
      expected_reports(8'(occasion), expected);
      if (words.size() != expected.size()) begin
        fail($sformatf("occasion %0d: %0d reports, expected %0d", occasion, words.size(), expected.size()));
      end
      foreach (expected[index]) begin
        if (index < words.size() && words[index] !== expected[index]) begin
          fail($sformatf("occasion %0d report %0d is %h, expected %h", occasion, index, words[index], expected[index]));
        end
      end
    end
`endif
  endtask

  // write cut by rst_n at its minimum length after a given number of reg_clk cycles
  int   cut_phase;
  logic cut_done;

  task automatic cut_write(input int at, input logic [31:0] written);
    logic [31:0] value;
    int          waited;
    @(posedge reg_clk);
    reg_addr  <= 16'h0014;
    reg_we    <= 1'b1;
    reg_wdata <= written;
    reg_req   <= 1'b1;
    cut_phase = 0;
    fork
      begin
        #(at * 20000 + (at * 3217) % 8700);
        cut_done = cut_phase == 3;
        rst_n = 1'b0;
        #34800;
        rst_n = 1'b1;
      end
    join_none
    waited = 0;
    while (cut_phase != 3) begin
      @(posedge reg_clk);
      waited++;
      if (cut_phase == 0 && reg_ack) begin
        reg_req <= 1'b0;
        cut_phase = 2;
      end else if (cut_phase == 2 && !reg_ack) begin
        cut_phase = 3;
      end
      if (waited > 200) begin
        fail($sformatf("write cut by rst_n after %0d cycles does not finish", at));
        return;
      end
    end
    wait (rst_n);
    wait_cycles(4);
    reg_read(16'h0014, value);
    if (value != {8'h00, written[23:0]} && value != 32'h0000_0100) begin
      fail($sformatf("THRESHOLD %h after a write of %h cut by rst_n after %0d cycles", value, written, at));
    end
    if (cut_done && value != 32'h0000_0100) begin
      fail($sformatf("THRESHOLD %h after a finished write and rst_n", value));
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_bist_done(output longint cycles);
    longint start;
    start = cycle;
    bist_window = 1;
    do @(posedge clk); while (!mbist_done && cycle - start < 30000);
    cycles = cycle - start;
    bist_window = 0;
    if (!mbist_done) begin
      fail("mbist_done did not rise");
    end
  endtask

  // watchdog
  initial begin
    wait_cycles(WATCHDOG_CYCLES);
    fail("watchdog");
    $display("SMOKE FAIL");
    $finish;
  end

  logic [31:0] value;
  longint      bist_cycles;
  logic [23:0] window_start;

  initial begin
`ifdef STANDIN
    clear_tracker();
    $display("lanes: behavioural stand-in");
`else
    $display("lanes: rtl/lane");
`endif

    // reset, both domains
    wait_cycles(6);
    rst_n <= 1'b1;
    reg_rst_n <= 1'b1;
    wait_cycles(4);

    // reset values and unmapped addresses
    reg_expect(16'h0000, 32'h5052_4143);
    reg_expect(16'h0004, 32'h0);
    reg_expect(16'h000C, 32'h0000_0004);
    reg_expect(16'h0010, 32'h0000_0100);
    reg_expect(16'h0014, 32'h0000_0100);
    reg_expect(16'h0018, 32'h0403_0201);
    reg_expect(16'h001C, 32'h0);
    reg_expect(16'h0040, 32'h0);
    reg_expect(16'h8000, 32'h0);
    wait_cycles(300);
    reg_expect(16'h0008, 32'h0);

    // write and read back, bits 1:0 of the address are ignored
    reg_write(16'h000C, 32'hFFFF_FFFF);
    reg_expect(16'h000C, 32'h0000_03FF);
    reg_write(16'h000E, 32'h200 | REPS);
    reg_expect(16'h000C, 32'h200 | REPS);
    reg_write(16'h0014, {8'hAB, threshold});
    reg_expect(16'h0014, {8'h00, threshold});
    reg_write(16'h0040, 32'h1234_5678);
    reg_expect(16'h0040, 32'h0);

    // one occasion, then a second that finds the tracked windows
    stream_on <= 1'b1;
    slots_on <= 1'b1;
    reg_write(16'h0004, 32'h1);
    do begin
      reg_read(16'h0008, value);
    end while (!value[0]);
    wait_cycles(10);
    reg_read(16'h0024, value);
    begin
      logic matched;
      matched = 1'b0;
      foreach (strobe_samples[index]) begin
        if (value[23:0] == window_for(strobe_samples[index])) begin
          matched = 1'b1;
        end
      end
      $display("WINDOW_START %0d", value);
      window_start = value[23:0];
      if (!matched) begin
        fail("WINDOW_START matches no strobe");
      end
    end
    check_occasion(0);
`ifndef STANDIN
    // one detection per beam at the preamble start within the window
    for (int beam = 0; beam < 4; beam++) begin
      logic [7:0] lag;
      logic       seen;
      lag = 8'(40 * beam + 17) - window_start[7:0];
      seen = 1'b0;
      foreach (words[index]) begin
        if (words[index][63:62] == 2'(beam) && words[index][61:54] == lag) begin
          seen = 1'b1;
        end
      end
      if (!seen) begin
        fail($sformatf("no detection of beam %0d at lag %0d", beam, lag));
      end
    end
`endif
    check_occasion(1);
    reg_read(16'h0034, value);
    $display("SEG_CYCLES %0d", value);
    if (value == 0 || value > 2450) begin
      fail("SEG_CYCLES out of range");
    end
    reg_expect(16'h0030, 32'h0);
    reg_expect(16'h0028, 32'h0);
    reg_expect(16'h002C, 32'h0);

    // register port reset alone, then an access at once
    @(posedge reg_clk);
    reg_rst_n <= 1'b0;
    repeat (4) @(posedge reg_clk);
    reg_rst_n <= 1'b1;
    @(posedge reg_clk);
    reg_expect(16'h0018, 32'h0403_0201);

    // BIST by pin while the streams run, abandoning the current occasion
    wait_cycles(3000);
    mbist_en <= 1'b1;
    wait_bist_done(bist_cycles);
    mbist_en <= 1'b0;
    $display("BIST by pin: %0d cycles, mbist_fail %0d", bist_cycles, mbist_fail);
    if (mbist_fail) begin
      fail("mbist_fail after a clean BIST");
    end
    if (reports_in_bist != 0) begin
      fail("report sent during the BIST");
    end
    reg_expect(16'h0038, 32'h0);
    reg_read(16'h003C, value);
    $display("MBIST_CYCLES %0d", value);
    if (value > 20000 || value < 7680) begin
      fail("MBIST_CYCLES out of range");
    end
    reg_read(16'h002C, value);
    $display("SAMPLE_DROPS %0d, expected %0d", value, expected_drops);
    if (value != 32'(expected_drops)) begin
      fail("SAMPLE_DROPS differs from the samples given during the BIST");
    end
    reg_read(16'h0008, value);
    if (value[2] != 1'b1 || value[1] != 1'b0) begin
      fail($sformatf("STATUS %h after the BIST", value));
    end

    // the data path restarts at occasion 0 with every record invalid
`ifdef STANDIN
    clear_tracker();
`endif
    check_occasion(0);

`ifdef STANDIN
    // scheduler held off until an occasion no longer fits the queue, which is then dropped whole
    begin
      logic [63:0] sample_reports[$];
      record_t     saved[256];
      int          per_occasion;
      int          in_queue;
      int          in_skid;
      int          moved;
      int          dropped_at;
      saved = tracker;
      expected_reports(8'd0, sample_reports);
      tracker = saved;
      per_occasion = sample_reports.size();
      in_queue = 0;
      in_skid = 0;
      dropped_at = 0;
      for (int occasion = 1; dropped_at == 0; occasion++) begin
        if (per_occasion <= LANES * PEAKS - in_queue) begin
          in_queue += per_occasion;
          moved = (2 - in_skid < in_queue) ? 2 - in_skid : in_queue;
          in_skid += moved;
          in_queue -= moved;
        end else begin
          dropped_at = occasion;
        end
      end
      @(posedge clk);
      ready_hold <= 1'b1;
      do begin
        wait_cycles(1000);
        reg_read(16'h0028, value);
      end while (value == 0);
      if (value != 1) begin
        fail($sformatf("DROP_COUNT %0d, expected 1", value));
      end
      @(posedge clk);
      ready_hold <= 1'b0;
      for (int occasion = 1; occasion < dropped_at; occasion++) begin
        check_occasion(occasion);
      end
      expected_reports(8'(dropped_at), sample_reports);
      $display("occasion %0d dropped", dropped_at);
      check_occasion(dropped_at + 1);
      reg_write(16'h0028, 32'h0);
      reg_expect(16'h0028, 32'h0);
    end
`endif

    // BIST by register, with one tracker memory word disturbed during the march
    @(posedge clk);
    stream_on <= 1'b0;
    reg_write(16'h002C, 32'h0);
    reg_expect(16'h002C, 32'h0);
    fork
      begin
        @(posedge u_dut.u_tracker.macro_bist_en);
        wait_cycles(300);
        u_dut.u_tracker.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[200][5] = 1'b1;
      end
    join_none
    reg_write(16'h0004, 32'h3);
    reg_expect(16'h0004, 32'h1);
    wait_bist_done(bist_cycles);
    $display("BIST by register: %0d cycles, mbist_fail %0d", bist_cycles, mbist_fail);
    if (!mbist_fail) begin
      fail("disturbed tracker word not found by the BIST");
    end
    reg_expect(16'h0038, 32'h0002_0000);
    reg_read(16'h0008, value);
    if (value[3:2] != 2'b11) begin
      fail($sformatf("STATUS %h after a failing BIST", value));
    end

    // rst_n at its minimum length in each reg_clk cycle of a write
    for (int at = 0; at < 12; at++) begin
      cut_write(at, 32'h0012_3400 + 32'(at));
    end

    if (errors == 0) begin
      $display("SMOKE PASS");
    end else begin
      $display("SMOKE FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule

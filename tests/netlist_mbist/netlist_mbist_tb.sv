`timescale 1ns/1ps

module netlist_mbist_tb;

  localparam int LIMIT = 20000;
  localparam int REG_TIMEOUT = 200;
  localparam logic [15:0] MBIST_FAIL = 16'h0038;
  localparam logic [15:0] MBIST_CYCLES = 16'h003C;

  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        reg_req = 1'b0;
  logic [15:0] reg_addr = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        rpt_valid;
  logic [63:0] rpt_data;
  logic [19:0] scan_out;
  logic        mbist_en = 1'b0;
  logic        mbist_done;
  logic        mbist_fail;

  prach_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .chn_valid  (4'b0000),
    .chn_iq0    (32'd0),
    .chn_iq1    (32'd0),
    .chn_iq2    (32'd0),
    .chn_iq3    (32'd0),
    .tim_delay  (24'd0),
    .tim_drift  (16'd0),
    .tim_slot   (1'b0),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_we     (1'b0),
    .reg_addr   (reg_addr),
    .reg_wdata  (32'd0),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .rpt_valid  (rpt_valid),
    .rpt_data   (rpt_data),
    .rpt_ready  (1'b1),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (20'd0),
    .scan_out   (scan_out),
    .mbist_en   (mbist_en),
    .mbist_done (mbist_done),
    .mbist_fail (mbist_fail)
  );

  always #4.35 clk = ~clk;
  always #10.0 reg_clk = ~reg_clk;

  // stuck bit, by MBIST_FAIL bit of the macro
  int fault = -1;
  int fault_macro = -1;
  int fault_word = 77;
  int fault_bit = 13;
  bit fault_value = 1'b1;

  always @(negedge clk) begin
    case (fault)
      0: dut.u_lane0.\u_bank0.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[fault_word][fault_bit] = fault_value;
      1: dut.u_lane0.\u_bank1.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[fault_word][fault_bit] = fault_value;
      2: dut.u_lane0.\u_work.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[fault_word][fault_bit] = fault_value;
      3: dut.u_lane0.\u_acc.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[fault_word][fault_bit] = fault_value;
      4: dut.u_lane1.\u_bank0.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[fault_word][fault_bit] = fault_value;
      5: dut.u_lane1.\u_bank1.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[fault_word][fault_bit] = fault_value;
      6: dut.u_lane1.\u_work.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[fault_word][fault_bit] = fault_value;
      7: dut.u_lane1.\u_acc.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[fault_word][fault_bit] = fault_value;
      8: dut.u_lane2.\u_bank0.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[fault_word][fault_bit] = fault_value;
      9: dut.u_lane2.\u_bank1.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[fault_word][fault_bit] = fault_value;
      10: dut.u_lane2.\u_work.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[fault_word][fault_bit] = fault_value;
      11: dut.u_lane2.\u_acc.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[fault_word][fault_bit] = fault_value;
      12: dut.u_lane3.\u_bank0.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[fault_word][fault_bit] = fault_value;
      13: dut.u_lane3.\u_bank1.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[fault_word][fault_bit] = fault_value;
      14: dut.u_lane3.\u_work.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[fault_word][fault_bit] = fault_value;
      15: dut.u_lane3.\u_acc.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[fault_word][fault_bit] = fault_value;
      16: dut.\u_order.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[fault_word][fault_bit] = fault_value;
      17: dut.\u_tracker.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[fault_word][fault_bit] = fault_value;
      default: ;
    endcase
  end

  int failures = 0;

  task automatic fail(input string message);
    $display("FAIL %s", message);
    failures++;
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    int waited;
    @(negedge reg_clk);
    reg_addr = address;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1) begin
      @(negedge reg_clk);
      if (++waited > REG_TIMEOUT) begin
        fail($sformatf("no acknowledge for a read of 0x%04h", address));
        data = 'x;
        reg_req = 1'b0;
        return;
      end
    end
    data = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge reg_clk);
      if (++waited > REG_TIMEOUT) begin
        fail($sformatf("reg_ack stays high after a read of 0x%04h", address));
        return;
      end
    end
    repeat (6) @(negedge reg_clk);
  endtask

  // one BIST from a rising mbist_en, then the pins and registers against the expected fail bits
  task automatic run_bist(input string name, input logic [17:0] expected);
    int cycles;
    logic [31:0] fail_bits;
    logic [31:0] counted;

    @(negedge clk);
    mbist_en = 1'b1;
    cycles = 0;
    while (mbist_done !== 1'b0 && cycles < 8) begin
      @(negedge clk);
      cycles++;
    end
    if (mbist_done !== 1'b0) fail($sformatf("%s: mbist_done stays %b after the start", name, mbist_done));
    while (mbist_done !== 1'b1 && cycles <= LIMIT) begin
      @(negedge clk);
      cycles++;
    end
    $display("FIGURE %s_cycles %0d", name, cycles);
    if (mbist_done !== 1'b1) begin
      fail($sformatf("%s: no mbist_done within %0d cycles", name, LIMIT));
      return;
    end
    mbist_en = 1'b0;

    if (mbist_fail !== (|expected)) fail($sformatf("%s: mbist_fail %b, expected %b", name, mbist_fail, |expected));
    reg_read(MBIST_FAIL, fail_bits);
    reg_read(MBIST_CYCLES, counted);
    $display("%s: mbist_done after %0d cycles, MBIST_CYCLES %0d, mbist_fail %b, MBIST_FAIL 0x%05h, expected 0x%05h",
             name, cycles, counted, mbist_fail, fail_bits, expected);
    if (fail_bits !== {14'd0, expected}) fail($sformatf("%s: MBIST_FAIL 0x%05h, expected 0x%05h", name, fail_bits, expected));
  endtask

  initial begin
    void'($value$plusargs("fault=%d", fault_macro));
    void'($value$plusargs("fault_word=%d", fault_word));
    void'($value$plusargs("fault_bit=%d", fault_bit));
    void'($value$plusargs("fault_value=%d", fault_value));

    // the tracker memory is cleared after the reset before a start is taken
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (400) @(negedge clk);

    run_bist("clean", 18'd0);

    // then one stuck bit in each macro in turn, or in the one asked for
    $display("stuck bit %0d of word %0d at %0d", fault_bit, fault_word, fault_value);
    for (int macro = 0; macro < 18; macro++) begin
      if (fault_macro >= 0 && macro != fault_macro) continue;
      fault = macro;
      run_bist($sformatf("fault_%0d", macro), 18'd1 << macro);
      fault = -1;
    end

    if (failures == 0) $display("NETLIST MBIST PASS");
    else $display("NETLIST MBIST FAIL");
    $finish;
  end

endmodule

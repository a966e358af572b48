`timescale 1ns/1ps

module xcheck_tb;

  localparam int RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 600;
  localparam int REG_TIMEOUT = 100;

  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        rpt_valid;
  logic [63:0] rpt_data;
  logic [19:0] scan_out;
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
    .reg_addr   (16'h0000),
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
    .mbist_en   (1'b0),
    .mbist_done (mbist_done),
    .mbist_fail (mbist_fail)
  );

  always #4.35 clk = ~clk;
  always #10.0 reg_clk = ~reg_clk;

  // known contents, only when asked for: the models start unknown
  task automatic clear_macros();
    for (int word = 0; word < 512; word++) begin
      dut.u_lane0.u_bank0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] = '0;
      dut.u_lane0.u_bank1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] = '0;
      dut.u_lane1.u_bank0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] = '0;
      dut.u_lane1.u_bank1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] = '0;
      dut.u_lane2.u_bank0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] = '0;
      dut.u_lane2.u_bank1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] = '0;
      dut.u_lane3.u_bank0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] = '0;
      dut.u_lane3.u_bank1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] = '0;
      dut.u_order.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] = '0;
    end
    for (int word = 0; word < 256; word++) begin
      dut.u_lane0.u_work.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[word] = '0;
      dut.u_lane0.u_acc.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[word] = '0;
      dut.u_lane1.u_work.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[word] = '0;
      dut.u_lane1.u_acc.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[word] = '0;
      dut.u_lane2.u_work.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[word] = '0;
      dut.u_lane2.u_acc.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[word] = '0;
      dut.u_lane3.u_work.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[word] = '0;
      dut.u_lane3.u_acc.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[word] = '0;
      dut.u_tracker.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] = '0;
    end
    dut.u_lane0.u_bank0.u_macro.i_SRAM_1P_behavioral_bm_bist.dr_r = '0;
    dut.u_lane0.u_bank1.u_macro.i_SRAM_1P_behavioral_bm_bist.dr_r = '0;
    dut.u_lane1.u_bank0.u_macro.i_SRAM_1P_behavioral_bm_bist.dr_r = '0;
    dut.u_lane1.u_bank1.u_macro.i_SRAM_1P_behavioral_bm_bist.dr_r = '0;
    dut.u_lane2.u_bank0.u_macro.i_SRAM_1P_behavioral_bm_bist.dr_r = '0;
    dut.u_lane2.u_bank1.u_macro.i_SRAM_1P_behavioral_bm_bist.dr_r = '0;
    dut.u_lane3.u_bank0.u_macro.i_SRAM_1P_behavioral_bm_bist.dr_r = '0;
    dut.u_lane3.u_bank1.u_macro.i_SRAM_1P_behavioral_bm_bist.dr_r = '0;
    dut.u_order.u_macro.i_SRAM_1P_behavioral_bm_bist.dr_r = '0;
    dut.u_tracker.u_macro.i_SRAM_1P_behavioral_bm_bist.dr_r = '0;
    dut.u_lane0.u_work.u_macro.i_SRAM_2P_behavioral_bm_bist.dr_b_r = '0;
    dut.u_lane0.u_acc.u_macro.i_SRAM_2P_behavioral_bm_bist.dr_b_r = '0;
    dut.u_lane1.u_work.u_macro.i_SRAM_2P_behavioral_bm_bist.dr_b_r = '0;
    dut.u_lane1.u_acc.u_macro.i_SRAM_2P_behavioral_bm_bist.dr_b_r = '0;
    dut.u_lane2.u_work.u_macro.i_SRAM_2P_behavioral_bm_bist.dr_b_r = '0;
    dut.u_lane2.u_acc.u_macro.i_SRAM_2P_behavioral_bm_bist.dr_b_r = '0;
    dut.u_lane3.u_work.u_macro.i_SRAM_2P_behavioral_bm_bist.dr_b_r = '0;
    dut.u_lane3.u_acc.u_macro.i_SRAM_2P_behavioral_bm_bist.dr_b_r = '0;
  endtask

  // Icarus 13 gives a wrong answer for $isunknown on a concatenation, so each
  // signal is reduced on its own and compared with x.
  int unknown = 0;
  bit reported [64];

  task automatic expect_known(input int index, input string name, input logic parity);
    if (parity === 1'bx) begin
      unknown++;
      if (!reported[index]) begin
        reported[index] = 1'b1;
        $display("X %s at %0d ns", name, $time);
      end
    end
  endtask

  task automatic check_outputs();
    expect_known(0, "rpt_valid", ^rpt_valid);
    expect_known(1, "reg_ack", ^reg_ack);
    expect_known(2, "mbist_done", ^mbist_done);
    expect_known(3, "mbist_fail", ^mbist_fail);
    expect_known(4, "scan_out", ^scan_out);
    expect_known(5, "u_lane0.seg_valid", ^dut.u_lane0.seg_valid);
    expect_known(6, "u_lane0.seg_start", ^dut.u_lane0.seg_start);
    expect_known(7, "u_lane0.seg_offset", ^dut.u_lane0.seg_offset);
    expect_known(8, "u_lane0.seg_first", ^dut.u_lane0.seg_first);
    expect_known(9, "u_lane0.seg_pick", ^dut.u_lane0.seg_pick);
    expect_known(10, "u_lane0.seg_clear", ^dut.u_lane0.seg_clear);
    expect_known(11, "u_lane0.seg_idle", ^dut.u_lane0.seg_idle);
    expect_known(12, "u_lane0.seg_done", ^dut.u_lane0.seg_done);
    expect_known(13, "u_lane0.seg_overrun", ^dut.u_lane0.seg_overrun);
    expect_known(14, "u_lane0.pk_valid", ^dut.u_lane0.pk_valid);
    expect_known(15, "u_lane0.bist_fail", ^dut.u_lane0.bist_fail);
    expect_known(16, "u_lane1.seg_valid", ^dut.u_lane1.seg_valid);
    expect_known(17, "u_lane1.seg_start", ^dut.u_lane1.seg_start);
    expect_known(18, "u_lane1.seg_offset", ^dut.u_lane1.seg_offset);
    expect_known(19, "u_lane1.seg_first", ^dut.u_lane1.seg_first);
    expect_known(20, "u_lane1.seg_pick", ^dut.u_lane1.seg_pick);
    expect_known(21, "u_lane1.seg_clear", ^dut.u_lane1.seg_clear);
    expect_known(22, "u_lane1.seg_idle", ^dut.u_lane1.seg_idle);
    expect_known(23, "u_lane1.seg_done", ^dut.u_lane1.seg_done);
    expect_known(24, "u_lane1.seg_overrun", ^dut.u_lane1.seg_overrun);
    expect_known(25, "u_lane1.pk_valid", ^dut.u_lane1.pk_valid);
    expect_known(26, "u_lane1.bist_fail", ^dut.u_lane1.bist_fail);
    expect_known(27, "u_lane2.seg_valid", ^dut.u_lane2.seg_valid);
    expect_known(28, "u_lane2.seg_start", ^dut.u_lane2.seg_start);
    expect_known(29, "u_lane2.seg_offset", ^dut.u_lane2.seg_offset);
    expect_known(30, "u_lane2.seg_first", ^dut.u_lane2.seg_first);
    expect_known(31, "u_lane2.seg_pick", ^dut.u_lane2.seg_pick);
    expect_known(32, "u_lane2.seg_clear", ^dut.u_lane2.seg_clear);
    expect_known(33, "u_lane2.seg_idle", ^dut.u_lane2.seg_idle);
    expect_known(34, "u_lane2.seg_done", ^dut.u_lane2.seg_done);
    expect_known(35, "u_lane2.seg_overrun", ^dut.u_lane2.seg_overrun);
    expect_known(36, "u_lane2.pk_valid", ^dut.u_lane2.pk_valid);
    expect_known(37, "u_lane2.bist_fail", ^dut.u_lane2.bist_fail);
    expect_known(38, "u_lane3.seg_valid", ^dut.u_lane3.seg_valid);
    expect_known(39, "u_lane3.seg_start", ^dut.u_lane3.seg_start);
    expect_known(40, "u_lane3.seg_offset", ^dut.u_lane3.seg_offset);
    expect_known(41, "u_lane3.seg_first", ^dut.u_lane3.seg_first);
    expect_known(42, "u_lane3.seg_pick", ^dut.u_lane3.seg_pick);
    expect_known(43, "u_lane3.seg_clear", ^dut.u_lane3.seg_clear);
    expect_known(44, "u_lane3.seg_idle", ^dut.u_lane3.seg_idle);
    expect_known(45, "u_lane3.seg_done", ^dut.u_lane3.seg_done);
    expect_known(46, "u_lane3.seg_overrun", ^dut.u_lane3.seg_overrun);
    expect_known(47, "u_lane3.pk_valid", ^dut.u_lane3.pk_valid);
    expect_known(48, "u_lane3.bist_fail", ^dut.u_lane3.bist_fail);
  endtask

  bit checking = 1'b0;

  always @(negedge clk) begin
    if (checking) check_outputs();
  end

  // one read of ID, so that the register handshake runs once after the reset
  task automatic read_id();
    int waited;
    @(negedge reg_clk);
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < REG_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      unknown++;
      $display("X no acknowledge for a read of ID, reg_ack %b", reg_ack);
    end else if (reg_rdata !== 32'h5052_4143) begin
      unknown++;
      $display("X reg_rdata 0x%08h for a read of ID", reg_rdata);
    end
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < REG_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
  endtask

  initial begin
    if ($test$plusargs("known")) begin
      #1;
      clear_macros();
      $display("SRAM contents known (0)");
    end else begin
      $display("SRAM contents unknown");
    end

    // each reset at its minimum length in its own clock
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
    join

    // the synchronized resets end at the second rising edge after the pins
    repeat (3) @(negedge reg_clk);
    checking = 1'b1;
`ifdef FORCE_X
    force `FORCE_X = 'x;
    $display("forced to x at %0d ns", $time);
`endif
    fork
      read_id();
      repeat (CHECK_CYCLES) @(negedge clk);
    join
    checking = 1'b0;

    $display("checked %0d cycles after the reset, %0d unknown samples", CHECK_CYCLES, unknown);
    if (unknown == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL");
    $finish;
  end

endmodule

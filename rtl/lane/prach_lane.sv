module prach_lane #(
  parameter int PEAKS = prach_pkg::PEAKS
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]  scan_out,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic        seg_valid,
  input  logic [9:0]  seg_start,
  input  logic [7:0]  seg_offset,
  input  logic        seg_first,
  input  logic        seg_pick,
  input  logic        seg_clear,
  output logic        seg_idle,
  output logic        seg_done,
  output logic        seg_overrun,
  input  logic [7:0]  cfg_root,
  output logic        pk_valid,
  output logic [31:0] pk_data,
  input  logic        pk_ready,
  input  logic        bist_en_512,
  input  logic        bist_en_256,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_clear,
  output logic [3:0]  bist_fail
);

  // scan insertion stitches the chains in the flow
  assign scan_out = 4'b0000;

  // input port registers
  logic        in_valid_q;
  logic [31:0] in_data_q;
  logic        seg_valid_q;
  logic [9:0]  seg_start_q;
  logic [7:0]  seg_offset_q;
  logic        seg_first_q;
  logic        seg_pick_q;
  logic        seg_clear_q;
  logic [7:0]  cfg_root_q;
  logic        pk_ready_q;
  logic        bist_en_512_q;
  logic        bist_en_256_q;
  logic        bist_read_q;
  logic        bist_write_q;
  logic [8:0]  bist_addr_q;
  logic        bist_data_q;
  logic        bist_clear_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      seg_valid_q <= 1'b0;
      seg_clear_q <= 1'b0;
      pk_ready_q <= 1'b0;
      bist_en_512_q <= 1'b0;
      bist_en_256_q <= 1'b0;
      bist_read_q <= 1'b0;
      bist_write_q <= 1'b0;
      bist_addr_q <= '0;
      bist_data_q <= 1'b0;
      bist_clear_q <= 1'b0;
    end else begin
      in_valid_q <= in_valid;
      seg_valid_q <= seg_valid;
      seg_clear_q <= seg_clear;
      pk_ready_q <= pk_ready;
      bist_en_512_q <= bist_en_512;
      bist_en_256_q <= bist_en_256;
      bist_read_q <= bist_read;
      bist_write_q <= bist_write;
      bist_addr_q <= bist_addr;
      bist_data_q <= bist_data;
      bist_clear_q <= bist_clear;
    end
  end

  // sample register, loaded only with a sample because the ingest takes in_data_q only with in_valid_q
  logic sample_clk;

  prach_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_data_q <= '0;
    end else begin
      in_data_q <= in_data;
    end
  end

  // command fields, loaded only with seg_valid because the lane takes them only at an accepted command
  logic fields_clk;

  prach_clock_gate u_fields_gate (
    .clk         (clk),
    .enable      (seg_valid),
    .test_enable (scan_en),
    .gated_clk   (fields_clk)
  );

  always_ff @(posedge fields_clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_start_q <= '0;
      seg_offset_q <= '0;
      seg_first_q <= 1'b0;
      seg_pick_q <= 1'b0;
      cfg_root_q <= '0;
    end else begin
      seg_start_q <= seg_start;
      seg_offset_q <= seg_offset;
      seg_first_q <= seg_first;
      seg_pick_q <= seg_pick;
      cfg_root_q <= cfg_root;
    end
  end

  // segment control
  logic       engine_busy;
  logic       accumulate_busy;
  logic       picker_busy;
  logic       picker_closed;
  logic       sum_valid;
  logic       sum_last;
  logic       active;
  logic       idle;
  logic       accept;
  logic       finish;
  logic       engine_start;
  logic [9:0] segment_start;
  logic [7:0] segment_offset;
  logic       segment_first;
  logic       segment_pick;
  logic [7:0] segment_root;

  assign idle = ~active & ~engine_busy & ~accumulate_busy & ~picker_busy;
  assign accept = seg_valid_q & idle & ~seg_clear_q;
  assign finish = active & (segment_pick ? picker_closed : (sum_valid & sum_last));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      engine_start <= 1'b0;
    end else if (seg_clear_q) begin
      active <= 1'b0;
      engine_start <= 1'b0;
    end else begin
      engine_start <= accept;
      if (accept) begin
        active <= 1'b1;
      end else if (finish) begin
        active <= 1'b0;
      end
    end
  end

  // segment command, loaded once per segment
  logic command_clk;

  prach_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_start <= '0;
      segment_offset <= '0;
      segment_first <= 1'b0;
      segment_pick <= 1'b0;
      segment_root <= '0;
    end else begin
      segment_start <= seg_start_q;
      segment_offset <= seg_offset_q;
      segment_first <= seg_first_q;
      segment_pick <= seg_pick_q;
      segment_root <= cfg_root_q;
    end
  end

  // status port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_idle <= 1'b0;
      seg_done <= 1'b0;
    end else begin
      seg_idle <= idle & ~accept & ~seg_clear_q;
      seg_done <= finish & ~seg_clear_q;
    end
  end

  // engine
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

  prach_engine u_engine (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .clear        (seg_clear_q),
    .start        (engine_start),
    .start_addr   (segment_start),
    .root         (segment_root),
    .busy         (engine_busy),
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

  // sample ingest and history banks
  logic        bank0_men;
  logic        bank0_wen;
  logic [8:0]  bank0_addr;
  logic [31:0] bank0_din;
  logic [31:0] bank0_dout;
  logic        bank1_men;
  logic        bank1_wen;
  logic [8:0]  bank1_addr;
  logic [31:0] bank1_din;
  logic [31:0] bank1_dout;
  logic        overrun;

  prach_ingest u_ingest (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .clear         (seg_clear_q),
    .in_valid      (in_valid_q),
    .in_data       (in_data_q),
    .segment_start (segment_start),
    .hist_pass     (hist_pass),
    .hist_rd       (hist_rd),
    .hist_addr     (hist_addr),
    .hist_data     (hist_data),
    .bank0_men     (bank0_men),
    .bank0_wen     (bank0_wen),
    .bank0_addr    (bank0_addr),
    .bank0_din     (bank0_din),
    .bank0_dout    (bank0_dout),
    .bank1_men     (bank1_men),
    .bank1_wen     (bank1_wen),
    .bank1_addr    (bank1_addr),
    .bank1_din     (bank1_din),
    .bank1_dout    (bank1_dout),
    .overrun       (overrun)
  );

  assign seg_overrun = overrun;

  logic bank0_fail;
  logic bank1_fail;
  logic work_fail;
  logic acc_fail;

  prach_sram_1p512x32 u_bank0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .men        (bank0_men),
    .wen        (bank0_wen),
    .addr       (bank0_addr),
    .din        (bank0_din),
    .dout       (bank0_dout),
    .bist_en    (bist_en_512_q),
    .bist_read  (bist_read_q),
    .bist_write (bist_write_q),
    .bist_addr  (bist_addr_q),
    .bist_data  (bist_data_q),
    .bist_clear (bist_clear_q),
    .bist_fail  (bank0_fail)
  );

  prach_sram_1p512x32 u_bank1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .men        (bank1_men),
    .wen        (bank1_wen),
    .addr       (bank1_addr),
    .din        (bank1_din),
    .dout       (bank1_dout),
    .bist_en    (bist_en_512_q),
    .bist_read  (bist_read_q),
    .bist_write (bist_write_q),
    .bist_addr  (bist_addr_q),
    .bist_data  (bist_data_q),
    .bist_clear (bist_clear_q),
    .bist_fail  (bank1_fail)
  );

  // work memory, driven by the engine
  prach_sram_2p256x32 u_work (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .wr_en      (work_wr_en),
    .wr_addr    (work_wr_addr),
    .wr_data    (work_wr_data),
    .rd_en      (work_rd_en),
    .rd_addr    (work_rd_addr),
    .rd_data    (work_rd_data),
    .bist_en    (bist_en_256_q),
    .bist_read  (bist_read_q),
    .bist_write (bist_write_q),
    .bist_addr  (bist_addr_q[7:0]),
    .bist_data  (bist_data_q),
    .bist_clear (bist_clear_q),
    .bist_fail  (work_fail)
  );

  // accumulation
  logic        acc_rd_en;
  logic [7:0]  acc_rd_addr;
  logic [31:0] acc_rd_data;
  logic        acc_wr_en;
  logic [7:0]  acc_wr_addr;
  logic [31:0] acc_wr_data;
  logic [7:0]  sum_lag;
  logic [7:0]  sum_addr;
  logic [31:0] sum_value;

  prach_accumulate u_accumulate (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .clear       (seg_clear_q),
    .offset      (segment_offset),
    .first       (segment_first),
    .pow_valid   (pow_valid & active),
    .pow_lag     (pow_lag),
    .pow_value   (pow_value),
    .acc_rd_en   (acc_rd_en),
    .acc_rd_addr (acc_rd_addr),
    .acc_rd_data (acc_rd_data),
    .acc_wr_en   (acc_wr_en),
    .acc_wr_addr (acc_wr_addr),
    .acc_wr_data (acc_wr_data),
    .sum_valid   (sum_valid),
    .sum_lag     (sum_lag),
    .sum_addr    (sum_addr),
    .sum_value   (sum_value),
    .sum_last    (sum_last),
    .busy        (accumulate_busy)
  );

  prach_sram_2p256x32 u_acc (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .wr_en      (acc_wr_en),
    .wr_addr    (acc_wr_addr),
    .wr_data    (acc_wr_data),
    .rd_en      (acc_rd_en),
    .rd_addr    (acc_rd_addr),
    .rd_data    (acc_rd_data),
    .bist_en    (bist_en_256_q),
    .bist_read  (bist_read_q),
    .bist_write (bist_write_q),
    .bist_addr  (bist_addr_q[7:0]),
    .bist_data  (bist_data_q),
    .bist_clear (bist_clear_q),
    .bist_fail  (acc_fail)
  );

  // peak picker and candidate port
  prach_picker #(
    .PEAKS (PEAKS)
  ) u_picker (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .clear       (seg_clear_q),
    .offset      (segment_offset),
    .value_valid (sum_valid & segment_pick),
    .value_lag   (sum_lag),
    .value_addr  (sum_addr),
    .value       (sum_value),
    .value_last  (sum_last),
    .pk_ready    (pk_ready_q),
    .pk_valid    (pk_valid),
    .pk_data     (pk_data),
    .closed      (picker_closed),
    .busy        (picker_busy)
  );

  // fail flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= '0;
    end else begin
      bist_fail <= {acc_fail, work_fail, bank1_fail, bank0_fail};
    end
  end

endmodule

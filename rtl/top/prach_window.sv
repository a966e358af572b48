module prach_window (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [23:0] tim_delay,
  input  logic [15:0] tim_drift,
  input  logic        tim_slot,
  input  logic        start_allowed,
  input  logic [3:0]  occ_period,
  input  logic [1:0]  occ_lead,
  input  logic [15:0] occ_offset,
  input  logic [23:0] sample_count,
  input  logic        dpath_clear,
  output logic        occasion_start,
  output logic        window_ready,
  output logic [23:0] window_start,
  output logic [7:0]  occasion_number,
  output logic [7:0]  occ_count
);

  // north pin registers, delay and drift taken only with the strobe
  logic [23:0] delay_pin;
  logic [15:0] drift_pin;
  logic        slot_pin;
  logic        north_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_pin <= 1'b0;
    end else begin
      slot_pin <= tim_slot;
    end
  end

  prach_clock_gate u_north_gate (
    .clk         (clk),
    .enable      (tim_slot),
    .test_enable (scan_en),
    .gated_clk   (north_clk)
  );

  always_ff @(posedge north_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_pin <= '0;
      drift_pin <= '0;
    end else begin
      delay_pin <= tim_delay;
      drift_pin <= tim_drift;
    end
  end

  // occasion period counter
  logic [3:0] period_count;

  assign occasion_start = slot_pin & start_allowed & (period_count == 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_count <= '0;
    end else if (dpath_clear) begin
      period_count <= '0;
    end else if (slot_pin) begin
      period_count <= (period_count >= occ_period) ? 4'd0 : period_count + 4'd1;
    end
  end

  // occasion number
  logic number_enable;
  logic number_clk;

  assign number_enable = dpath_clear | occasion_start;

  prach_clock_gate u_number_gate (
    .clk         (clk),
    .enable      (number_enable),
    .test_enable (scan_en),
    .gated_clk   (number_clk)
  );

  always_ff @(posedge number_clk or negedge rst_n) begin
    if (!rst_n) begin
      occ_count       <= '0;
      occasion_number <= '0;
    end else if (dpath_clear) begin
      occ_count       <= '0;
      occasion_number <= '0;
    end else begin
      occ_count       <= occ_count + 8'd1;
      occasion_number <= occ_count;
    end
  end

  // The delay splits into whole samples (tim_delay[23:4]) and a small signed remainder, 64 times
  // the fraction plus drift times lead, less 128 * 1024 for the window's half width. WINDOW_START
  // is then written two cycles after the strobe, before a register read issued after it arrives.
  logic [17:0] drift_wide;
  logic [17:0] drift_once;
  logic [17:0] drift_twice;
  logic [18:0] fraction_base;
  logic [23:0] count_offset;
  logic [19:0] delay_whole;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [18:0] remainder_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [8:0]  remainder;
  logic [1:0]  stage_valid;

  assign drift_wide = {{2{drift_pin[15]}}, drift_pin};
  assign drift_once = occ_lead[0] ? drift_wide : 18'd0;
  assign drift_twice = occ_lead[1] ? {drift_wide[16:0], 1'b0} : 18'd0;
  assign fraction_base = {3'b110, 6'b0, delay_pin[3:0], 6'b0};
  assign remainder_sum = fraction_base + {drift_once[17], drift_once} + {drift_twice[17], drift_twice};

  logic place_clk;

  prach_clock_gate u_place_gate (
    .clk         (clk),
    .enable      (occasion_start),
    .test_enable (scan_en),
    .gated_clk   (place_clk)
  );

  always_ff @(posedge place_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_offset <= '0;
      delay_whole  <= '0;
      remainder    <= '0;
    end else begin
      count_offset <= sample_count + {8'b0, occ_offset};
      delay_whole  <= delay_pin[23:4];
      remainder    <= remainder_sum[18:10];
    end
  end

  // window start, floor of the delay in samples
  logic start_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else if (dpath_clear) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[0], occasion_start};
    end
  end

  prach_clock_gate u_start_gate (
    .clk         (clk),
    .enable      (stage_valid[0]),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_start <= '0;
    end else if (!dpath_clear) begin
      window_start <= count_offset + {4'b0, delay_whole} + {{15{remainder[8]}}, remainder};
    end
  end

  assign window_ready = stage_valid[1];

endmodule

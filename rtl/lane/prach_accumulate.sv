module prach_accumulate (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic [7:0]  offset,
  input  logic        first,
  input  logic        pow_valid,
  input  logic [7:0]  pow_lag,
  input  logic [31:0] pow_value,
  output logic        acc_rd_en,
  output logic [7:0]  acc_rd_addr,
  input  logic [31:0] acc_rd_data,
  output logic        acc_wr_en,
  output logic [7:0]  acc_wr_addr,
  output logic [31:0] acc_wr_data,
  output logic        sum_valid,
  output logic [7:0]  sum_lag,
  output logic [7:0]  sum_addr,
  output logic [31:0] sum_value,
  output logic        sum_last,
  output logic        busy
);

  // stage 1 issues the read, stage 4 holds its data, the sum stage writes
  logic [4:1]  stage_valid;
  logic [4:1]  stage_last;
  logic [7:0]  stage_lag [1:4];
  logic [7:0]  stage_addr [1:4];
  logic [31:0] stage_power [1:4];
  logic [7:0]  count;

  // control clocked while powers are in flight or a clear is due
  logic control_enable;
  logic control_clk;

  assign control_enable = clear | pow_valid | busy;

  prach_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_last <= '0;
      sum_valid <= 1'b0;
      sum_last <= 1'b0;
      count <= '0;
    end else if (clear) begin
      stage_valid <= '0;
      stage_last <= '0;
      sum_valid <= 1'b0;
      sum_last <= 1'b0;
      count <= '0;
    end else begin
      stage_valid <= {stage_valid[3:1], pow_valid};
      stage_last <= {stage_last[3:1], pow_valid & (count == 8'd255)};
      sum_valid <= stage_valid[4];
      sum_last <= stage_last[4];
      if (pow_valid) begin
        count <= count + 8'd1;
      end
    end
  end

  // datapath clocked only while powers are in flight
  logic datapath_enable;
  logic datapath_clk;

  assign datapath_enable = pow_valid | (|stage_valid);

  prach_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // saturating sum, or the power alone on the first segment
  logic [32:0] sum;
  logic [31:0] value;

  assign sum = {1'b0, acc_rd_data} + {1'b0, stage_power[4]};

  always_comb begin
    if (first) begin
      value = stage_power[4];
    end else if (sum[32]) begin
      value = 32'hffff_ffff;
    end else begin
      value = sum[31:0];
    end
  end

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 1; i <= 4; i++) begin
        stage_lag[i] <= '0;
        stage_addr[i] <= '0;
        stage_power[i] <= '0;
      end
      sum_lag <= '0;
      sum_addr <= '0;
      sum_value <= '0;
    end else begin
      stage_lag[1] <= pow_lag;
      stage_addr[1] <= pow_lag + offset;
      stage_power[1] <= pow_value;
      for (int i = 2; i <= 4; i++) begin
        stage_lag[i] <= stage_lag[i-1];
        stage_addr[i] <= stage_addr[i-1];
        stage_power[i] <= stage_power[i-1];
      end
      sum_lag <= stage_lag[4];
      sum_addr <= stage_addr[4];
      sum_value <= value;
    end
  end

  // the first segment of an occasion loads without reading
  assign acc_rd_en = stage_valid[1] & ~first;
  assign acc_rd_addr = stage_addr[1];

  assign acc_wr_en = sum_valid;
  assign acc_wr_addr = sum_addr;
  assign acc_wr_data = sum_value;

  assign busy = (|stage_valid) | sum_valid;

endmodule

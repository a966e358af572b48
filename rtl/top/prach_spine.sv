module prach_spine (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [3:0]      chn_valid,
  input  logic [31:0]     chn_iq0,
  input  logic [31:0]     chn_iq1,
  input  logic [31:0]     chn_iq2,
  input  logic [31:0]     chn_iq3,
  input  logic            hold,
  input  logic            dpath_clear,
  input  logic            sample_drops_clear,
  output logic [3:0]      in_valid,
  output logic [3:0][31:0] in_data,
  output logic [23:0]     sample_count,
  output logic [23:0]     sample_drops
);

  // west pin registers
  logic [3:0]       pin_valid;
  logic [3:0][31:0] pin_data;
  logic [3:0][31:0] chn_data;

  assign chn_data = {chn_iq3, chn_iq2, chn_iq1, chn_iq0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= '0;
      in_valid  <= '0;
    end else begin
      pin_valid <= chn_valid;
      in_valid  <= pin_valid & {4{~hold}};
    end
  end

  // The data registers of a beam load only with its sample, because the pins carry no data
  // between samples. The second register then changes only in the cycle after the first.
  for (genvar beam = 0; beam < 4; beam++) begin : g_beam
    logic        pin_clk;
    logic        lane_clk;
    logic [31:0] pin_word;
    logic [31:0] lane_word;

    prach_clock_gate u_pin_gate (
      .clk         (clk),
      .enable      (chn_valid[beam]),
      .test_enable (scan_en),
      .gated_clk   (pin_clk)
    );

    always_ff @(posedge pin_clk or negedge rst_n) begin
      if (!rst_n) begin
        pin_word <= '0;
      end else begin
        pin_word <= chn_data[beam];
      end
    end

    assign pin_data[beam] = pin_word;

    // second register beside each lane
    prach_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (pin_valid[beam]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_word <= '0;
      end else begin
        lane_word <= pin_word;
      end
    end

    assign in_data[beam] = lane_word;
  end

  // beam 0 sample count
  logic accepted;
  logic dropped;
  logic count_enable;
  logic count_clk;

  assign accepted = pin_valid[0] & ~hold;
  assign dropped = pin_valid[0] & hold;
  assign count_enable = dpath_clear | accepted;

  prach_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_enable),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= '0;
    end else if (dpath_clear) begin
      sample_count <= '0;
    end else begin
      sample_count <= sample_count + 24'd1;
    end
  end

  // dropped samples, clear before count
  logic drops_enable;
  logic drops_clk;

  assign drops_enable = sample_drops_clear | dropped;

  prach_clock_gate u_drops_gate (
    .clk         (clk),
    .enable      (drops_enable),
    .test_enable (scan_en),
    .gated_clk   (drops_clk)
  );

  always_ff @(posedge drops_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_drops <= '0;
    end else if (sample_drops_clear) begin
      sample_drops <= {23'b0, dropped};
    end else if (sample_drops != 24'hFF_FFFF) begin
      sample_drops <= sample_drops + 24'd1;
    end
  end

endmodule

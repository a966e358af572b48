module prach_spine (
  input  logic            clk,
  input  logic            rst_n,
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= '0;
      pin_data  <= '0;
    end else begin
      pin_valid   <= chn_valid;
      pin_data[0] <= chn_iq0;
      pin_data[1] <= chn_iq1;
      pin_data[2] <= chn_iq2;
      pin_data[3] <= chn_iq3;
    end
  end

  // second register beside each lane
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= '0;
      in_data  <= '0;
    end else begin
      in_valid <= pin_valid & {4{~hold}};
      in_data  <= pin_data;
    end
  end

  // beam 0 sample count
  logic accepted;
  logic dropped;

  assign accepted = pin_valid[0] & ~hold;
  assign dropped = pin_valid[0] & hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= '0;
    end else if (dpath_clear) begin
      sample_count <= '0;
    end else if (accepted) begin
      sample_count <= sample_count + 24'd1;
    end
  end

  // dropped samples, clear before count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_drops <= '0;
    end else if (sample_drops_clear) begin
      sample_drops <= {23'b0, dropped};
    end else if (dropped && sample_drops != 24'hFF_FFFF) begin
      sample_drops <= sample_drops + 24'd1;
    end
  end

endmodule

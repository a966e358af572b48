module prach_bist_collar #(
  parameter int ADDR_BITS = 9,
  parameter int DATA_BITS = 32
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 bist_en,
  input  logic                 bist_read,
  input  logic                 bist_write,
  input  logic [ADDR_BITS-1:0] bist_addr,
  input  logic                 bist_data,
  input  logic                 bist_clear,
  input  logic [DATA_BITS-1:0] read_data,
  output logic                 macro_bist_en,
  output logic                 macro_read,
  output logic                 macro_write,
  output logic [ADDR_BITS-1:0] macro_addr,
  output logic [DATA_BITS-1:0] macro_data,
  output logic                 fail,
  output logic                 busy
);

  // macro-side operation registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_bist_en <= 1'b0;
      macro_read    <= 1'b0;
      macro_write   <= 1'b0;
      macro_addr    <= '0;
      macro_data    <= '0;
    end else begin
      macro_bist_en <= bist_en;
      macro_read    <= bist_en & bist_read;
      macro_write   <= bist_en & bist_write;
      macro_addr    <= bist_addr;
      macro_data    <= {DATA_BITS{bist_data}};
    end
  end

  // expected data, aligned with the read-data flop
  logic read_macro;
  logic read_flop;
  logic data_macro;
  logic data_flop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_macro <= 1'b0;
      read_flop  <= 1'b0;
      data_macro <= 1'b0;
      data_flop  <= 1'b0;
    end else begin
      read_macro <= macro_read;
      read_flop  <= read_macro;
      data_macro <= macro_data[0];
      data_flop  <= data_macro;
    end
  end

  assign busy = macro_bist_en | read_macro | read_flop;

  // sticky fail flag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (bist_clear) begin
      fail <= 1'b0;
    end else if (read_flop && read_data != {DATA_BITS{data_flop}}) begin
      fail <= 1'b1;
    end
  end

endmodule

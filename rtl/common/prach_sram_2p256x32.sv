module prach_sram_2p256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data,
  input  logic        bist_en,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_clear,
  output logic        bist_fail
);

  // functional request registers beside the macro
  logic        wr_en_q;
  logic [7:0]  wr_addr_q;
  logic [31:0] wr_data_q;
  logic        rd_en_q;
  logic [7:0]  rd_addr_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en_q   <= 1'b0;
      wr_addr_q <= '0;
      wr_data_q <= '0;
      rd_en_q   <= 1'b0;
      rd_addr_q <= '0;
    end else begin
      wr_en_q   <= wr_en;
      wr_addr_q <= wr_addr;
      wr_data_q <= wr_data;
      rd_en_q   <= rd_en;
      rd_addr_q <= rd_addr;
    end
  end

  logic        macro_bist_en;
  logic        macro_read;
  logic        macro_write;
  logic [7:0]  macro_addr;
  logic [31:0] macro_data;
  logic [31:0] macro_dout_b;

  // collar clocked only around a test of this group or a clear of its flag
  logic collar_busy;
  logic collar_enable;
  logic collar_clk;

  assign collar_enable = bist_en | bist_clear | collar_busy;

  prach_clock_gate u_collar_gate (
    .clk         (clk),
    .enable      (collar_enable),
    .test_enable (scan_en),
    .gated_clk   (collar_clk)
  );

  // written through port A, read through port B, as in function
  prach_bist_collar #(
    .ADDR_BITS (8),
    .DATA_BITS (32)
  ) u_collar (
    .clk           (collar_clk),
    .rst_n         (rst_n),
    .bist_en       (bist_en),
    .bist_read     (bist_read),
    .bist_write    (bist_write),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_clear    (bist_clear),
    .read_data     (rd_data),
    .macro_bist_en (macro_bist_en),
    .macro_read    (macro_read),
    .macro_write   (macro_write),
    .macro_addr    (macro_addr),
    .macro_data    (macro_data),
    .fail          (bist_fail),
    .busy          (collar_busy)
  );

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (wr_en_q),
    .A_WEN       (wr_en_q),
    .A_REN       (1'b0),
    .A_ADDR      (wr_addr_q),
    .A_DIN       (wr_data_q),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (macro_bist_en),
    .A_BIST_MEN  (macro_write),
    .A_BIST_WEN  (macro_write),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (macro_addr),
    .A_BIST_DIN  (macro_data),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (rd_en_q),
    .B_WEN       (1'b0),
    .B_REN       (rd_en_q),
    .B_ADDR      (rd_addr_q),
    .B_DIN       ({32{1'b0}}),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_dout_b),
    .B_BM        ({32{1'b0}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (macro_bist_en),
    .B_BIST_MEN  (macro_read),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (macro_read),
    .B_BIST_ADDR (macro_addr),
    .B_BIST_DIN  ({32{1'b0}}),
    .B_BIST_BM   ({32{1'b0}})
  );

  // read data straight into a flop, held clear in test mode
  logic dout_rst_n;

  assign dout_rst_n = rst_n & ~test_mode;

  always_ff @(posedge clk or negedge dout_rst_n) begin
    if (!dout_rst_n) begin
      rd_data <= '0;
    end else begin
      rd_data <= macro_dout_b;
    end
  end

`ifndef SYNTHESIS
  // no access in the cycle before or after BIST_EN changes
  logic bist_en_prev;
  logic access_prev;

  always_ff @(posedge clk) begin
    bist_en_prev <= macro_bist_en;
    access_prev  <= wr_en_q | rd_en_q | macro_read | macro_write;
  end

  always_ff @(posedge clk) begin
    if (rst_n && macro_bist_en != bist_en_prev) begin
      assert (!(wr_en_q | rd_en_q | macro_read | macro_write) && !access_prev)
        else $error("macro access next to a BIST_EN change");
    end
  end

  // same word on both ports in one cycle is never issued
  always_ff @(posedge clk) begin
    if (rst_n && wr_en_q && rd_en_q) begin
      assert (wr_addr_q != rd_addr_q)
        else $error("two-port read and write of one word in one cycle");
    end
  end
`endif

endmodule

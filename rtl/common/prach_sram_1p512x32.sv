module prach_sram_1p512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        men,
  input  logic        wen,
  input  logic [8:0]  addr,
  input  logic [31:0] din,
  output logic [31:0] dout,
  input  logic        bist_en,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_clear,
  output logic        bist_fail
);

  // functional request registers beside the macro
  logic        men_q;
  logic        wen_q;
  logic        ren_q;
  logic [8:0]  addr_q;
  logic [31:0] din_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men_q  <= 1'b0;
      wen_q  <= 1'b0;
      ren_q  <= 1'b0;
      addr_q <= '0;
      din_q  <= '0;
    end else begin
      men_q  <= men;
      wen_q  <= men & wen;
      ren_q  <= men & ~wen;
      addr_q <= addr;
      din_q  <= din;
    end
  end

  logic        macro_bist_en;
  logic        macro_read;
  logic        macro_write;
  logic [8:0]  macro_addr;
  logic [31:0] macro_data;
  logic [31:0] macro_dout;

  prach_bist_collar #(
    .ADDR_BITS (9),
    .DATA_BITS (32)
  ) u_collar (
    .clk           (clk),
    .rst_n         (rst_n),
    .bist_en       (bist_en),
    .bist_read     (bist_read),
    .bist_write    (bist_write),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_clear    (bist_clear),
    .read_data     (dout),
    .macro_bist_en (macro_bist_en),
    .macro_read    (macro_read),
    .macro_write   (macro_write),
    .macro_addr    (macro_addr),
    .macro_data    (macro_data),
    .fail          (bist_fail),
    .busy          ()
  );

  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men_q),
    .A_WEN       (wen_q),
    .A_REN       (ren_q),
    .A_ADDR      (addr_q),
    .A_DIN       (din_q),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (macro_bist_en),
    .A_BIST_MEN  (macro_read | macro_write),
    .A_BIST_WEN  (macro_write),
    .A_BIST_REN  (macro_read),
    .A_BIST_ADDR (macro_addr),
    .A_BIST_DIN  (macro_data),
    .A_BIST_BM   ({32{1'b1}})
  );

  // read data straight into a flop, held clear in test mode
  logic dout_rst_n;

  assign dout_rst_n = rst_n & ~test_mode;

  always_ff @(posedge clk or negedge dout_rst_n) begin
    if (!dout_rst_n) begin
      dout <= '0;
    end else begin
      dout <= macro_dout;
    end
  end

`ifndef SYNTHESIS
  // no access in the cycle before or after BIST_EN changes
  logic bist_en_prev;
  logic access_prev;

  always_ff @(posedge clk) begin
    bist_en_prev <= macro_bist_en;
    access_prev  <= men_q | macro_read | macro_write;
  end

  always_ff @(posedge clk) begin
    if (rst_n && macro_bist_en != bist_en_prev) begin
      assert (!(men_q | macro_read | macro_write) && !access_prev)
        else $error("macro access next to a BIST_EN change");
    end
  end
`endif

endmodule

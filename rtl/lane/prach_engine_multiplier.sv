module prach_engine_multiplier (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic        negate_real,
  input  logic        negate_imag,
  input  logic        power,
  output logic [31:0] result
);

  localparam int WIDTH = 33;
  localparam int ROWS  = 17;

  // Each row keeps its sign bit inverted, which adds 2^16 at the row's
  // weight, and the bias takes the sixteen offsets back.
  localparam logic [WIDTH-1:0] SIGN_BIAS = 33'h1_5556_0000;
  localparam logic [WIDTH-1:0] ROUNDING  = 33'h0_0000_2000;

  // operand registers
  logic [31:0] a_q;
  logic [31:0] b_q;
  logic        negate_real_q;
  logic        negate_imag_q;
  logic        power_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_q           <= '0;
      b_q           <= '0;
      negate_real_q <= 1'b0;
      negate_imag_q <= 1'b0;
      power_q       <= 1'b0;
    end else begin
      a_q           <= a;
      b_q           <= b;
      negate_real_q <= negate_real;
      negate_imag_q <= negate_imag;
      power_q       <= power;
    end
  end

  // radix-4 Booth rows of first * first_by + second * second_by
  typedef logic [ROWS-1:0][WIDTH-1:0] rows_t;

  function automatic rows_t product_rows(
    input logic [15:0] first,
    input logic [15:0] first_by,
    input logic [15:0] second,
    input logic [15:0] second_by,
    input logic        negate_second,
    input logic        round
  );
    rows_t       rows;
    logic [15:0] multiplicand;
    logic [16:0] digits;
    logic        negate;
    logic [2:0]  triplet;
    logic        one;
    logic        two;
    logic        sign;
    logic        previous_sign;
    logic [1:0]  last_sign;
    logic [16:0] magnitude;
    logic [16:0] partial;
    previous_sign = 1'b0;
    for (int k = 0; k < 2; k++) begin
      multiplicand = (k == 0) ? first : second;
      digits = (k == 0) ? {first_by, 1'b0} : {second_by, 1'b0};
      negate = (k == 1) && negate_second;
      for (int j = 0; j < 8; j++) begin
        triplet = digits[2*j +: 3];
        one = triplet[1] ^ triplet[0];
        two = (triplet == 3'b100) || (triplet == 3'b011);
        sign = triplet[2] ^ negate;
        if (one) begin
          magnitude = {multiplicand[15], multiplicand};
        end else if (two) begin
          magnitude = {multiplicand, 1'b0};
        end else begin
          magnitude = '0;
        end
        partial = magnitude ^ {17{sign}};
        rows[8*k+j] = WIDTH'({~partial[16], partial[15:0]}) << (2 * j);
        // the +1 of a negative row goes into the free low bits of the next row
        if (j > 0) begin
          rows[8*k+j] = rows[8*k+j] | (WIDTH'(previous_sign) << (2 * j - 2));
        end
        previous_sign = sign;
      end
      last_sign[k] = sign;
    end
    // both last rows put their +1 at bit 14, which the bias row takes in its zero bits 15:14
    rows[16] = SIGN_BIAS | (round ? ROUNDING : '0);
    rows[16] = rows[16] | (WIDTH'({last_sign[0] & last_sign[1], last_sign[0] ^ last_sign[1]}) << 14);
    return rows;
  endfunction

  rows_t real_rows;
  rows_t imag_rows;

  // real: a.re * b.re -/+ a.im * b.im, imaginary: a.im * b.re +/- a.re * b.im
  assign real_rows = product_rows(a_q[31:16], b_q[31:16], a_q[15:0], b_q[15:0], negate_real_q, ~power_q);
  assign imag_rows = product_rows(a_q[15:0], b_q[31:16], a_q[31:16], b_q[15:0], negate_imag_q, 1'b1);

  logic [WIDTH-1:0] real_sum;
  logic [WIDTH-1:0] real_carry;
  logic [WIDTH-1:0] imag_sum;
  logic [WIDTH-1:0] imag_carry;

  prach_engine_carry_save #(
    .WIDTH (WIDTH),
    .ROWS  (ROWS)
  ) u_real_tree (
    .rows  (real_rows),
    .sum   (real_sum),
    .carry (real_carry)
  );

  prach_engine_carry_save #(
    .WIDTH (WIDTH),
    .ROWS  (ROWS)
  ) u_imag_tree (
    .rows  (imag_rows),
    .sum   (imag_sum),
    .carry (imag_carry)
  );

  // carry-save registers
  logic [WIDTH-1:0] real_sum_q;
  logic [WIDTH-1:0] real_carry_q;
  logic [WIDTH-1:0] imag_sum_q;
  logic [WIDTH-1:0] imag_carry_q;
  logic             power_qq;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      real_sum_q   <= '0;
      real_carry_q <= '0;
      imag_sum_q   <= '0;
      imag_carry_q <= '0;
      power_qq     <= 1'b0;
    end else begin
      real_sum_q   <= real_sum;
      real_carry_q <= real_carry;
      imag_sum_q   <= imag_sum;
      imag_carry_q <= imag_carry;
      power_qq     <= power_q;
    end
  end

  // final add, carry-select on the upper 17 bits to keep the ripple short
  function automatic logic [WIDTH-1:0] final_add(input logic [WIDTH-1:0] x, input logic [WIDTH-1:0] y);
    logic [16:0] low;
    logic [16:0] high;
    logic [16:0] high_carry;
    low = {1'b0, x[15:0]} + {1'b0, y[15:0]};
    high = x[32:16] + y[32:16];
    high_carry = x[32:16] + y[32:16] + 17'd1;
    return {low[16] ? high_carry : high, low[15:0]};
  endfunction

  logic [WIDTH-1:0] real_total;
  logic [WIDTH-1:0] imag_total;

  assign real_total = final_add(real_sum_q, real_carry_q);
  assign imag_total = final_add(imag_sum_q, imag_carry_q);

  // >>> 14 with saturation, or the power >> 5

  function automatic logic [15:0] saturate(input logic [18:0] shifted);
    if (shifted[18:15] == 4'b0000 || shifted[18:15] == 4'b1111) begin
      return shifted[15:0];
    end else if (shifted[18]) begin
      return 16'h8000;
    end else begin
      return 16'h7fff;
    end
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result <= '0;
    end else if (power_qq) begin
      result <= {4'b0000, real_total[32:5]};
    end else begin
      result <= {saturate(real_total[32:14]), saturate(imag_total[32:14])};
    end
  end

endmodule

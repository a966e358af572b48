module prach_engine_butterfly (
  input  logic        clk,
  input  logic        free_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        engine_enable,
  input  logic        from_history,
  input  logic [31:0] hist_data,
  input  logic [31:0] work_data,
  input  logic [1:0]  gather_phase,
  input  logic        gather_bypass,
  input  logic [1:0]  combine_phase,
  input  logic        combine_inverse,
  input  logic        combine_bypass,
  input  logic [1:0]  scale_shift,
  input  logic        scale_zero,
  output logic [31:0] z
);

  // read data register
  logic [31:0] sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample <= '0;
    end else if (from_history) begin
      sample <= hist_data;
    end else begin
      sample <= work_data;
    end
  end

  // First three inputs wait for the fourth, each clocked only in its own phase.
  // These gates take the free-running clock and the engine's enable, because a
  // gate behind the engine's gate would deepen the whole tree.
  logic held0_clk;
  logic held2_clk;
  logic held1_clk;

  prach_clock_gate u_held0_gate (
    .clk         (free_clk),
    .enable      (engine_enable & (gather_phase == 2'd0)),
    .test_enable (scan_en),
    .gated_clk   (held0_clk)
  );

  prach_clock_gate u_held2_gate (
    .clk         (free_clk),
    .enable      (engine_enable & (gather_phase == 2'd1)),
    .test_enable (scan_en),
    .gated_clk   (held2_clk)
  );

  prach_clock_gate u_held1_gate (
    .clk         (free_clk),
    .enable      (engine_enable & (gather_phase == 2'd2)),
    .test_enable (scan_en),
    .gated_clk   (held1_clk)
  );

  logic [31:0] held0;
  logic [31:0] held2;
  logic [31:0] held1;

  always_ff @(posedge held0_clk or negedge rst_n) begin
    if (!rst_n) begin
      held0 <= '0;
    end else begin
      held0 <= sample;
    end
  end

  always_ff @(posedge held2_clk or negedge rst_n) begin
    if (!rst_n) begin
      held2 <= '0;
    end else begin
      held2 <= sample;
    end
  end

  always_ff @(posedge held1_clk or negedge rst_n) begin
    if (!rst_n) begin
      held1 <= '0;
    end else begin
      held1 <= sample;
    end
  end

  // first adder level
  logic signed [16:0] a0_re;
  logic signed [16:0] a0_im;
  logic signed [16:0] a2_re;
  logic signed [16:0] a2_im;
  logic signed [16:0] a1_re;
  logic signed [16:0] a1_im;
  logic signed [16:0] a3_re;
  logic signed [16:0] a3_im;

  assign a0_re = 17'($signed(held0[31:16]));
  assign a0_im = 17'($signed(held0[15:0]));
  assign a2_re = 17'($signed(held2[31:16]));
  assign a2_im = 17'($signed(held2[15:0]));
  assign a1_re = 17'($signed(held1[31:16]));
  assign a1_im = 17'($signed(held1[15:0]));
  assign a3_re = 17'($signed(sample[31:16]));
  assign a3_im = 17'($signed(sample[15:0]));

  logic signed [16:0] t0_re;
  logic signed [16:0] t0_im;
  logic signed [16:0] t1_re;
  logic signed [16:0] t1_im;
  logic signed [16:0] t2_re;
  logic signed [16:0] t2_im;
  logic signed [16:0] t3_re;
  logic signed [16:0] t3_im;

  // first level clocked once per butterfly, with its fourth input
  logic level_clk;

  prach_clock_gate u_level_gate (
    .clk         (free_clk),
    .enable      (engine_enable & (gather_phase == 2'd3)),
    .test_enable (scan_en),
    .gated_clk   (level_clk)
  );

  // the Zadoff-Chu pass streams the four inputs through unchanged
  always_ff @(posedge level_clk or negedge rst_n) begin
    if (!rst_n) begin
      t0_re <= '0;
      t0_im <= '0;
      t1_re <= '0;
      t1_im <= '0;
      t2_re <= '0;
      t2_im <= '0;
      t3_re <= '0;
      t3_im <= '0;
    end else if (gather_bypass) begin
      t0_re <= a0_re;
      t0_im <= a0_im;
      t1_re <= a2_re;
      t1_im <= a2_im;
      t2_re <= a1_re;
      t2_im <= a1_im;
      t3_re <= a3_re;
      t3_im <= a3_im;
    end else begin
      t0_re <= a0_re + a2_re;
      t0_im <= a0_im + a2_im;
      t1_re <= a0_re - a2_re;
      t1_im <= a0_im - a2_im;
      t2_re <= a1_re + a3_re;
      t2_im <= a1_im + a3_im;
      t3_re <= a1_re - a3_re;
      t3_im <= a1_im - a3_im;
    end
  end

  // second adder level, one output per cycle in the order 0, 2, 1, 3
  logic signed [17:0] first_re;
  logic signed [17:0] first_im;
  logic signed [17:0] second_re;
  logic signed [17:0] second_im;
  logic               subtract_re;
  logic               subtract_im;
  logic signed [17:0] through_re;
  logic signed [17:0] through_im;

  always_comb begin
    if (combine_phase[1]) begin
      first_re    = 18'(t1_re);
      first_im    = 18'(t1_im);
      second_re   = 18'(t3_im);
      second_im   = 18'(t3_re);
      subtract_re = combine_phase[0] ^ combine_inverse;
      subtract_im = ~subtract_re;
    end else begin
      first_re    = 18'(t0_re);
      first_im    = 18'(t0_im);
      second_re   = 18'(t2_re);
      second_im   = 18'(t2_im);
      subtract_re = combine_phase[0];
      subtract_im = combine_phase[0];
    end
  end

  always_comb begin
    case (combine_phase)
      2'd0: begin
        through_re = 18'(t0_re);
        through_im = 18'(t0_im);
      end
      2'd1: begin
        through_re = 18'(t1_re);
        through_im = 18'(t1_im);
      end
      2'd2: begin
        through_re = 18'(t2_re);
        through_im = 18'(t2_im);
      end
      default: begin
        through_re = 18'(t3_re);
        through_im = 18'(t3_im);
      end
    endcase
  end

  logic signed [17:0] y_re;
  logic signed [17:0] y_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_re <= '0;
      y_im <= '0;
    end else if (combine_bypass) begin
      y_re <= through_re;
      y_im <= through_im;
    end else begin
      y_re <= subtract_re ? first_re - second_re : first_re + second_re;
      y_im <= subtract_im ? first_im - second_im : first_im + second_im;
    end
  end

  // stage scaling
  function automatic logic [15:0] scale(input logic signed [17:0] value, input logic [1:0] shift);
    logic signed [17:0] shifted;
    logic               half;
    logic signed [17:0] rounded;
    case (shift)
      2'd1: begin
        shifted = value >>> 1;
        half    = value[0];
      end
      2'd2: begin
        shifted = value >>> 2;
        half    = value[1];
      end
      default: begin
        shifted = value;
        half    = 1'b0;
      end
    endcase
    rounded = shifted + 18'(half);
    if (rounded[17:15] == 3'b000 || rounded[17:15] == 3'b111) begin
      return rounded[15:0];
    end else if (rounded[17]) begin
      return 16'h8000;
    end else begin
      return 16'h7fff;
    end
  endfunction

  // bins outside the preamble are zeroed here
  assign z = scale_zero ? '0 : {scale(y_re, scale_shift), scale(y_im, scale_shift)};

endmodule

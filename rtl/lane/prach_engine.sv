module prach_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        start,
  input  logic [9:0]  start_addr,
  input  logic [7:0]  root,
  output logic        busy,
  output logic        hist_pass,
  output logic        hist_rd,
  output logic [9:0]  hist_addr,
  input  logic [31:0] hist_data,
  output logic        work_wr_en,
  output logic [7:0]  work_wr_addr,
  output logic [31:0] work_wr_data,
  output logic        work_rd_en,
  output logic [7:0]  work_rd_addr,
  input  logic [31:0] work_rd_data,
  output logic        pow_valid,
  output logic [7:0]  pow_lag,
  output logic [31:0] pow_value
);

  logic begin_segment;

  assign begin_segment = start & ~busy & ~clear;

  // clock gate, open from start until the last power
  logic clock_enable;
  logic gated_clk;

  assign clock_enable = start | busy | clear;

  prach_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // read sequencer, one cycle ahead of the read
  logic       sequence_valid;
  logic [3:0] sequence_pass;
  logic [7:0] sequence_count;
  logic [7:0] sequence_address;
  logic [9:0] base_address;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_valid <= 1'b0;
      sequence_pass  <= '0;
      sequence_count <= '0;
    end else if (clear) begin
      sequence_valid <= 1'b0;
    end else if (begin_segment) begin
      sequence_valid <= 1'b1;
      sequence_pass  <= '0;
      sequence_count <= '0;
    end else if (sequence_valid) begin
      sequence_count <= sequence_count + 8'd1;
      if (sequence_count == 8'd255) begin
        sequence_pass  <= sequence_pass + 4'd1;
        sequence_valid <= sequence_pass != 4'd8;
      end
    end
  end

  // segment base, loaded once per segment
  logic base_clk;

  prach_clock_gate u_base_gate (
    .clk         (clk),
    .enable      (begin_segment),
    .test_enable (scan_en),
    .gated_clk   (base_clk)
  );

  always_ff @(posedge base_clk or negedge rst_n) begin
    if (!rst_n) begin
      base_address <= '0;
    end else begin
      base_address <= start_addr;
    end
  end

  prach_engine_address u_read_address (
    .pass    (sequence_pass),
    .count   (sequence_count),
    .address (sequence_address)
  );

  // stage 0, the read being issued
  logic       issue_valid;
  logic [3:0] issue_pass;
  logic [1:0] issue_phase;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid  <= 1'b0;
      issue_pass   <= '0;
      issue_phase  <= '0;
      hist_rd      <= 1'b0;
      hist_addr    <= '0;
      work_rd_en   <= 1'b0;
      work_rd_addr <= '0;
    end else if (clear) begin
      issue_valid <= 1'b0;
      hist_rd     <= 1'b0;
      work_rd_en  <= 1'b0;
    end else begin
      issue_valid  <= sequence_valid;
      issue_pass   <= sequence_pass;
      issue_phase  <= sequence_count[1:0];
      hist_rd      <= sequence_valid && sequence_pass == 4'd0;
      hist_addr    <= base_address + 10'(sequence_address);
      work_rd_en   <= sequence_valid && sequence_pass != 4'd0;
      work_rd_addr <= sequence_address;
    end
  end

  assign hist_pass = hist_rd;

  // stage k holds the element read k cycles earlier
  logic [8:1] valid_pipe;
  logic [3:1] history_pipe;
  logic [4:1] bypass_pipe;
  logic [4:1][1:0] phase_pipe;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe   <= '0;
      history_pipe <= '0;
      bypass_pipe  <= '0;
      phase_pipe   <= '0;
    end else if (clear) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe   <= {valid_pipe[7:1], issue_valid};
      history_pipe <= {history_pipe[2:1], issue_pass == 4'd0};
      bypass_pipe  <= {bypass_pipe[3:1], issue_pass == 4'd4};
      phase_pipe   <= {phase_pipe[3:1], issue_phase};
    end
  end

  // stage 8 counts the elements again, as they arrive without gaps
  logic [3:0] combine_pass;
  logic [7:0] combine_count;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      combine_pass  <= '0;
      combine_count <= '0;
    end else if (clear || !valid_pipe[8]) begin
      combine_pass  <= '0;
      combine_count <= '0;
    end else begin
      {combine_pass, combine_count} <= {combine_pass, combine_count} + 12'd1;
    end
  end

  // twiddle exponent i * m * 64 / q
  logic [1:0] combine_stage;
  logic [1:0] combine_element;
  logic [5:0] twiddle_step;
  logic [7:0] exponent;

  assign combine_stage = (combine_pass < 4'd4) ? combine_pass[1:0] : 2'(combine_pass + 4'd3);
  assign combine_element = {combine_count[0], combine_count[1]};
  assign twiddle_step = combine_count[7:2] << (2 * combine_stage);

  always_comb begin
    case (combine_element)
      2'd0:    exponent = 8'd0;
      2'd1:    exponent = {2'b00, twiddle_step};
      2'd2:    exponent = {1'b0, twiddle_step, 1'b0};
      default: exponent = {2'b00, twiddle_step} + {1'b0, twiddle_step, 1'b0};
    endcase
  end

  // Zadoff-Chu phase of the bin
  logic       spectrum_pass;
  logic       in_preamble;
  logic [7:0] spectrum_phase;

  assign spectrum_pass = valid_pipe[8] && combine_pass == 4'd4;
  assign in_preamble = combine_count <= 8'd69 || combine_count >= 8'd187;

  prach_engine_zadoff_chu u_zadoff_chu (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .engine_enable (clock_enable),
    .clear         (clear),
    .start         (begin_segment),
    .root          (root),
    .step          (spectrum_pass && in_preamble),
    .restart       (spectrum_pass && combine_count == 8'd186),
    .phase         (spectrum_phase)
  );

  // stages 9 to 11
  logic       valid_9;
  logic       valid_10;
  logic       valid_11;
  logic [3:0] pass_9;
  logic [3:0] pass_10;
  logic [3:0] pass_11;
  logic [7:0] count_9;
  logic [7:0] count_10;
  logic [7:0] count_11;
  logic [1:0] shift_9;
  logic       zero_9;
  logic       spectrum_9;
  logic       power_9;
  logic       negate_real_9;
  logic       negate_imag_9;
  logic [7:0] exponent_9;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_9       <= 1'b0;
      valid_10      <= 1'b0;
      valid_11      <= 1'b0;
      pass_9        <= '0;
      pass_10       <= '0;
      pass_11       <= '0;
      count_9       <= '0;
      count_10      <= '0;
      count_11      <= '0;
      shift_9       <= '0;
      zero_9        <= 1'b0;
      spectrum_9    <= 1'b0;
      power_9       <= 1'b0;
      negate_real_9 <= 1'b0;
      negate_imag_9 <= 1'b0;
      exponent_9    <= '0;
    end else if (clear) begin
      valid_9  <= 1'b0;
      valid_10 <= 1'b0;
      valid_11 <= 1'b0;
    end else begin
      valid_9       <= valid_pipe[8];
      valid_10      <= valid_9;
      valid_11      <= valid_10;
      pass_9        <= combine_pass;
      pass_10       <= pass_9;
      pass_11       <= pass_10;
      count_9       <= combine_count;
      count_10      <= count_9;
      count_11      <= count_10;
      shift_9       <= (combine_pass < 4'd4) ? 2'd2 : (combine_pass == 4'd4) ? 2'd0 : 2'd1;
      zero_9        <= combine_pass == 4'd4 && !in_preamble;
      spectrum_9    <= combine_pass == 4'd4;
      power_9       <= combine_pass == 4'd8;
      negate_real_9 <= combine_pass >= 4'd4 && combine_pass != 4'd8;
      negate_imag_9 <= combine_pass < 4'd4;
      exponent_9    <= exponent;
    end
  end

  // radix-4 kernel and scaling
  logic [31:0] scaled;

  prach_engine_butterfly u_butterfly (
    .clk             (gated_clk),
    .free_clk        (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .engine_enable   (clock_enable),
    .from_history    (history_pipe[3]),
    .hist_data       (hist_data),
    .work_data       (work_rd_data),
    .gather_phase    (phase_pipe[4]),
    .gather_bypass   (bypass_pipe[4]),
    .combine_phase   (combine_count[1:0]),
    .combine_inverse (combine_pass > 4'd4),
    .combine_bypass  (combine_pass == 4'd4),
    .scale_shift     (shift_9),
    .scale_zero      (zero_9),
    .z               (scaled)
  );

  // second operand: twiddle, conjugate spectrum, or the value itself for the power
  logic [15:0] twiddle_cosine;
  logic [15:0] twiddle_sine;
  logic [15:0] spectrum_cosine;
  logic [15:0] spectrum_sine;
  logic [31:0] operand;

  prach_engine_twiddle_table u_twiddle_table (
    .exponent (exponent_9),
    .cosine   (twiddle_cosine),
    .sine     (twiddle_sine)
  );

  prach_engine_zadoff_chu_table u_zadoff_chu_table (
    .phase  (spectrum_phase),
    .cosine (spectrum_cosine),
    .sine   (spectrum_sine)
  );

  always_comb begin
    if (power_9) begin
      operand = scaled;
    end else if (spectrum_9) begin
      operand = {spectrum_cosine, spectrum_sine};
    end else begin
      operand = {twiddle_cosine, twiddle_sine};
    end
  end

  logic [31:0] product;

  prach_engine_multiplier u_multiplier (
    .clk         (gated_clk),
    .rst_n       (rst_n),
    .a           (scaled),
    .b           (operand),
    .negate_real (negate_real_9),
    .negate_imag (negate_imag_9),
    .power       (power_9),
    .result      (product)
  );

  // stage 12: write back, or send the power of lag 64 i + b'
  logic [7:0] write_address;
  logic       pow_last;

  prach_engine_address u_write_address (
    .pass    (pass_11),
    .count   (count_11),
    .address (write_address)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      work_wr_en   <= 1'b0;
      work_wr_addr <= '0;
      pow_valid    <= 1'b0;
      pow_lag      <= '0;
      pow_last     <= 1'b0;
    end else if (clear) begin
      work_wr_en <= 1'b0;
      pow_valid  <= 1'b0;
      pow_last   <= 1'b0;
    end else begin
      work_wr_en   <= valid_11 && pass_11 != 4'd8;
      work_wr_addr <= write_address;
      pow_valid    <= valid_11 && pass_11 == 4'd8;
      pow_lag      <= {count_11[0], count_11[1], count_11[7:2]};
      pow_last     <= valid_11 && pass_11 == 4'd8 && count_11 == 8'd255;
    end
  end

  assign work_wr_data = product;
  assign pow_value = product;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (clear) begin
      busy <= 1'b0;
    end else if (begin_segment) begin
      busy <= 1'b1;
    end else if (pow_last) begin
      busy <= 1'b0;
    end
  end

  // The pending-write check is kept out of synthesis, where its 256 flags
  // would otherwise survive. work_rd_addr carries the element address in
  // pass 0 as well.
`ifndef SYNTHESIS
  logic [255:0] pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else if (clear) begin
      pending <= '0;
    end else begin
      if (work_rd_en) begin
        assert (!pending[work_rd_addr])
          else $error("engine reads work address %0d before its pending write", work_rd_addr);
      end
      if (work_wr_en) begin
        pending[work_wr_addr] <= 1'b0;
      end
      if ((hist_rd || work_rd_en) && issue_pass != 4'd8) begin
        pending[work_rd_addr] <= 1'b1;
      end
    end
  end
`endif

endmodule

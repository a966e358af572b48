module prach_engine_twiddle_table (
  input  logic [7:0]  exponent,
  output logic [15:0] cosine,
  output logic [15:0] sine
);

  // floor(16384 cos(2 pi p / 256) + 0.5) and the same for sin
  function automatic logic [15:0] scaled(input real value);
    return 16'(int'($floor(16384.0 * value + 0.5)));
  endfunction

  logic [15:0] cosines [256];
  logic [15:0] sines [256];

  for (genvar p = 0; p < 256; p++) begin : g_entry
    localparam real ANGLE = 6.283185307179586 * p / 256.0;

    assign cosines[p] = scaled($cos(ANGLE));
    assign sines[p] = scaled($sin(ANGLE));
  end

  assign cosine = cosines[exponent];
  assign sine = sines[exponent];

endmodule

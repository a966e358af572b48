module prach_engine_zadoff_chu_table (
  input  logic [7:0]  phase,
  output logic [15:0] cosine,
  output logic [15:0] sine
);

  // floor(16384 cos(2 pi phi / 139) + 0.5) and the same for sin, phi up to 69
  function automatic logic [15:0] scaled(input real value);
    return 16'(int'($floor(16384.0 * value + 0.5)));
  endfunction

  logic [15:0] cosines [128];
  logic [15:0] sines [128];

  for (genvar phi = 0; phi < 128; phi++) begin : g_entry
    localparam real ANGLE = 6.283185307179586 * phi / 139.0;

    if (phi < 70) begin : g_used
      assign cosines[phi] = scaled($cos(ANGLE));
      assign sines[phi] = scaled($sin(ANGLE));
    end else begin : g_unused
      assign cosines[phi] = '0;
      assign sines[phi] = '0;
    end
  end

  // phi above 69 reads 139 - phi, whose cosine is equal and whose sine is negated
  logic       upper;
  logic [6:0] folded;

  assign upper = phase > 8'd69;
  assign folded = upper ? 7'(8'd139 - phase) : phase[6:0];
  assign cosine = cosines[folded];
  assign sine = upper ? -sines[folded] : sines[folded];

endmodule

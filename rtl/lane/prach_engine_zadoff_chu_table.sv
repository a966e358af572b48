module prach_engine_zadoff_chu_table (
  input  logic [7:0]  phase,
  output logic [15:0] cosine,
  output logic [15:0] sine
);

  // floor(16384 cos(2 pi phi / 139) + 0.5) and the same for sin, phi below 139
  function automatic logic [15:0] scaled(input real value);
    return 16'(int'($floor(16384.0 * value + 0.5)));
  endfunction

  logic [15:0] cosines [256];
  logic [15:0] sines [256];

  for (genvar phi = 0; phi < 256; phi++) begin : g_entry
    localparam real ANGLE = 6.283185307179586 * phi / 139.0;

    if (phi < 139) begin : g_used
      assign cosines[phi] = scaled($cos(ANGLE));
      assign sines[phi] = scaled($sin(ANGLE));
    end else begin : g_unused
      assign cosines[phi] = '0;
      assign sines[phi] = '0;
    end
  end

  assign cosine = cosines[phase];
  assign sine = sines[phase];

endmodule

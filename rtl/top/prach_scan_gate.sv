module prach_scan_gate (
  input  logic        test_mode,
  input  logic [19:0] chain_out,
  output logic [19:0] scan_out
);

  // kit cells, so that synthesis keeps one gate per chain
  for (genvar chain = 0; chain < 20; chain++) begin : g_chain
    sg13g2_and2_1 u_and (
      .A (chain_out[chain]),
      .B (test_mode),
      .X (scan_out[chain])
    );
  end

endmodule

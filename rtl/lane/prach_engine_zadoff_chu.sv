module prach_engine_zadoff_chu (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       engine_enable,
  input  logic       clear,
  input  logic       start,
  input  logic [7:0] root,
  input  logic       step,
  input  logic       restart,
  output logic [7:0] phase
);

  function automatic logic [7:0] add_mod(input logic [7:0] x, input logic [7:0] y);
    logic [8:0] total;
    total = {1'b0, x} + {1'b0, y};
    if (total >= 9'd139) begin
      return 8'(total - 9'd139);
    end else begin
      return total[7:0];
    end
  endfunction

  logic [7:0] reduced_root;

  assign reduced_root = (root >= 8'd139) ? root - 8'd139 : root;

  // phi and delta of the next subcarrier
  logic [7:0] held_root;
  logic [7:0] phi;
  logic [7:0] delta;
  logic [6:0] lead;

  // generator clocked only while it starts, leads or steps, from the free-running clock
  logic generator_enable;
  logic generator_clk;

  assign generator_enable = engine_enable & (clear | start | (lead != 7'd0) | step | restart);

  prach_clock_gate u_generator_gate (
    .clk         (clk),
    .enable      (generator_enable),
    .test_enable (scan_en),
    .gated_clk   (generator_clk)
  );

  // the pass starts at subcarrier 69, so the first 69 steps are taken early
  always_ff @(posedge generator_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_root <= '0;
      phi       <= '0;
      delta     <= '0;
      lead      <= '0;
      phase     <= '0;
    end else if (clear) begin
      lead <= '0;
    end else if (start) begin
      held_root <= reduced_root;
      phi       <= '0;
      delta     <= reduced_root;
      lead      <= 7'd69;
    end else begin
      if (lead != 7'd0 || step) begin
        phi   <= add_mod(phi, delta);
        delta <= add_mod(delta, held_root);
      end else if (restart) begin
        phi   <= '0;
        delta <= held_root;
      end
      if (lead != 7'd0) begin
        lead <= lead - 7'd1;
      end
      if (step) begin
        phase <= phi;
      end
    end
  end

endmodule

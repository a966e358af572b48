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

  // first phase difference (step - 1) / 2 mod 139, 0 for root 0
  function automatic logic [7:0] first_delta(input logic [7:0] step_value);
    if (step_value == 8'd0) begin
      return 8'd0;
    end else if (step_value[0]) begin
      return {1'b0, step_value[7:1]};
    end else begin
      return 8'(({1'b0, step_value} + 9'd138) >> 1);
    end
  endfunction

  logic [7:0] reduced_root;

  assign reduced_root = (root >= 8'd139) ? root - 8'd139 : root;

  // phi and delta of the next subcarrier, step -1/u mod 139
  logic [7:0] held_step;
  logic [7:0] phi;
  logic [7:0] delta;
  logic [6:0] lead;
  logic       search;

  // generator clocked only while it starts, searches, leads or steps, from the free-running clock
  logic generator_enable;
  logic generator_clk;

  assign generator_enable = engine_enable & (clear | start | search | (lead != 7'd0) | step | restart);

  prach_clock_gate u_generator_gate (
    .clk         (clk),
    .enable      (generator_enable),
    .test_enable (scan_en),
    .gated_clk   (generator_clk)
  );

  // the step is found by counting up until step x root = -1 mod 139, at most 138 cycles, then the
  // pass's start at subcarrier 69 is reached by taking the first 69 steps early
  always_ff @(posedge generator_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_step <= '0;
      phi       <= '0;
      delta     <= '0;
      lead      <= '0;
      search    <= 1'b0;
      phase     <= '0;
    end else if (clear) begin
      lead   <= '0;
      search <= 1'b0;
    end else if (start) begin
      held_step <= (reduced_root == 8'd0) ? 8'd0 : 8'd1;
      phi       <= reduced_root;
      search    <= (reduced_root != 8'd0);
      lead      <= (reduced_root == 8'd0) ? 7'd69 : 7'd0;
      delta     <= '0;
    end else if (search) begin
      if (phi == 8'd138) begin
        search <= 1'b0;
        phi    <= '0;
        delta  <= first_delta(held_step);
        lead   <= 7'd69;
      end else begin
        held_step <= held_step + 8'd1;
        phi       <= add_mod(phi, reduced_root);
      end
    end else begin
      if (lead != 7'd0 || step) begin
        phi   <= add_mod(phi, delta);
        delta <= add_mod(delta, held_step);
      end else if (restart) begin
        phi   <= '0;
        delta <= first_delta(held_step);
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

module prach_engine_carry_save #(
  parameter int WIDTH = 33,
  parameter int ROWS  = 17
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // every level turns each group of three rows into two
  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int level;
    level = 0;
    while (rows_at(level) > 2) begin
      level = level + 1;
    end
    return level;
  endfunction

  localparam int LEVELS = level_count();

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int COUNT  = rows_at(l);
    localparam int GROUPS = COUNT / 3;
    localparam int NEXT   = rows_at(l + 1);

    logic [WIDTH-1:0] level_in [COUNT];
    logic [WIDTH-1:0] level_out [NEXT];

    if (l == 0) begin : g_first
      for (genvar r = 0; r < COUNT; r++) begin : g_row
        assign level_in[r] = rows[r];
      end
    end else begin : g_later
      for (genvar r = 0; r < COUNT; r++) begin : g_row
        assign level_in[r] = g_level[l-1].level_out[r];
      end
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_adder
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;
      logic [WIDTH-2:0] majority;

      assign x = level_in[3*g];
      assign y = level_in[3*g+1];
      assign z = level_in[3*g+2];
      assign majority = (x[WIDTH-2:0] & y[WIDTH-2:0]) | (x[WIDTH-2:0] & z[WIDTH-2:0]) | (y[WIDTH-2:0] & z[WIDTH-2:0]);
      assign level_out[2*g] = x ^ y ^ z;
      assign level_out[2*g+1] = {majority, 1'b0};
    end

    for (genvar r = 3 * GROUPS; r < COUNT; r++) begin : g_pass
      assign level_out[r-GROUPS] = level_in[r];
    end
  end

  assign sum = g_level[LEVELS-1].level_out[0];
  assign carry = g_level[LEVELS-1].level_out[1];

endmodule

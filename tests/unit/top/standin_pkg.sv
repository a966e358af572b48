package standin_pkg;

  import prach_pkg::*;

  // lane identity from its root, as ROOTS holds 1 to 4 for beams 0 to 3
  function automatic int lane_of_root(input logic [7:0] root);
    return (int'(root) - 1) & 3;
  endfunction

  // candidate word of a lane, repetition and list position
  function automatic logic [31:0] candidate(input int lane, input int rep, input int pos);
    int lag;
    int power;
    if (lane == 3 && pos == PEAKS - 1) begin
      return 32'h0;
    end
    lag = pos * 56 + 5;
    power = 32'h9000 - pos * 32'h1000;
    case (lane)
      0: ;
      1: begin
        lag = lag + 1;
        if (pos % 2 == 1) begin
          power = power + 32'h80;
        end
      end
      2: begin
        lag = lag + 24;
        power = power - 32'h200;
        if (rep == 0 && pos == 1) begin
          lag = lag + 100;
        end
        if (PEAKS > 2 && pos == PEAKS - 2) begin
          lag = 30;
        end
      end
      default: begin
        lag = lag + 36;
        power = power - 32'h300;
        if (rep == 0 && pos == 0) begin
          lag = lag + 1;
        end
      end
    endcase
    return {8'(lag), 24'(power)};
  endfunction

endpackage

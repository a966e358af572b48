module prach_engine_address (
  input  logic [3:0] pass,
  input  logic [7:0] count,
  output logic [7:0] address
);

  logic [1:0] element;
  logic [5:0] butterfly;
  logic [1:0] stage;
  logic [7:0] natural;

  // elements are taken in the order 0, 2, 1, 3
  assign element = {count[0], count[1]};

  // the last pass takes its butterflies in rev3 order
  assign butterfly = (pass == 4'd8) ? {count[3:2], count[5:4], count[7:6]} : count[7:2];

  assign stage = (pass < 4'd4) ? pass[1:0] : 2'(pass + 4'd3);

  // element digit goes in at position 3 - stage
  always_comb begin
    case (stage)
      2'd0:    natural = {element, butterfly};
      2'd1:    natural = {butterfly[5:4], element, butterfly[3:0]};
      2'd2:    natural = {butterfly[5:2], element, butterfly[1:0]};
      default: natural = {butterfly, element};
    endcase
  end

  // digit-reversed layout from the Zadoff-Chu pass on
  always_comb begin
    if (pass == 4'd4) begin
      address = {count[1:0], count[3:2], count[5:4], count[7:6]};
    end else if (pass > 4'd4) begin
      address = {natural[1:0], natural[3:2], natural[5:4], natural[7:6]};
    end else begin
      address = natural;
    end
  end

endmodule

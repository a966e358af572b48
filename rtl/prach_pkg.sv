package prach_pkg;

  // candidates per lane and repetition, 2 to 8
  localparam int PEAKS = 2;

  localparam int LANES = 4;
  localparam int MAX_REPS = 12;

endpackage

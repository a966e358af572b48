module prach_ingest (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic [9:0]  segment_start,
  input  logic        hist_pass,
  input  logic        hist_rd,
  input  logic [9:0]  hist_addr,
  output logic [31:0] hist_data,
  output logic        bank0_men,
  output logic        bank0_wen,
  output logic [8:0]  bank0_addr,
  output logic [31:0] bank0_din,
  input  logic [31:0] bank0_dout,
  output logic        bank1_men,
  output logic        bank1_wen,
  output logic [8:0]  bank1_addr,
  output logic [31:0] bank1_din,
  input  logic [31:0] bank1_dout,
  output logic        overrun
);

  localparam int DEPTH = 4;

  logic [9:0]             write_pointer;
  logic [DEPTH-1:0]       entry_valid;
  logic [DEPTH-1:0][9:0]  entry_addr;
  logic [DEPTH-1:0][31:0] entry_data;

  // engine reads win the bank
  logic engine_bank0;
  logic engine_bank1;
  logic head_bank;
  logic drain;
  logic [8:0] engine_word;
  logic [8:0] head_word;

  assign engine_bank0 = hist_rd & ~hist_addr[7];
  assign engine_bank1 = hist_rd & hist_addr[7];
  assign head_bank = entry_addr[0][7];
  assign drain = entry_valid[0] & ~clear & ~(head_bank ? engine_bank1 : engine_bank0);
  assign engine_word = {hist_addr[9:8], hist_addr[6:0]};
  assign head_word = {entry_addr[0][9:8], entry_addr[0][6:0]};

  // bank requests, registered inside the wrappers
  assign bank0_men = engine_bank0 | (drain & ~head_bank);
  assign bank0_wen = ~engine_bank0;
  assign bank0_addr = engine_bank0 ? engine_word : head_word;
  assign bank0_din = entry_data[0];

  assign bank1_men = engine_bank1 | (drain & head_bank);
  assign bank1_wen = ~engine_bank1;
  assign bank1_addr = engine_bank1 ? engine_word : head_word;
  assign bank1_din = entry_data[0];

  // write buffer update, entries filled from 0 without gaps
  logic [9:0]             sample_addr;
  logic [DEPTH-1:0]       next_valid;
  logic [DEPTH-1:0][9:0]  next_addr;
  logic [DEPTH-1:0][31:0] next_data;
  logic                   lost;

  assign sample_addr = clear ? 10'd0 : write_pointer;

  always_comb begin
    next_valid = entry_valid;
    next_addr = entry_addr;
    next_data = entry_data;
    lost = 1'b0;

    if (clear) begin
      next_valid = '0;
    end else if (drain) begin
      next_valid = entry_valid >> 1;
      for (int entry = 0; entry < DEPTH - 1; entry++) begin
        next_addr[entry] = entry_addr[entry + 1];
        next_data[entry] = entry_data[entry + 1];
      end
    end

    if (in_valid) begin
      if (next_valid[DEPTH-1]) begin
        lost = 1'b1;
      end else begin
        if (!next_valid[0]) begin
          next_addr[0] = sample_addr;
          next_data[0] = in_data;
        end
        for (int entry = 1; entry < DEPTH; entry++) begin
          if (next_valid[entry - 1] && !next_valid[entry]) begin
            next_addr[entry] = sample_addr;
            next_data[entry] = in_data;
          end
        end
        next_valid = {next_valid[DEPTH-2:0], 1'b1};
      end
    end
  end

  // buffer and pointer change only on a sample, a write or a clear
  logic buffer_enable;
  logic buffer_clk;

  assign buffer_enable = in_valid | drain | clear;

  prach_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (buffer_enable),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      entry_valid <= '0;
      entry_addr <= '0;
      entry_data <= '0;
    end else begin
      write_pointer <= sample_addr + {9'd0, in_valid};
      entry_valid <= next_valid;
      entry_addr <= next_addr;
      entry_data <= next_data;
    end
  end

  // overrun when a sample lands in the running segment's input or finds the buffer full
  logic [9:0] distance;
  logic       in_window;

  assign distance = sample_addr - segment_start;
  assign in_window = hist_pass & (distance < 10'd256);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun <= 1'b0;
    end else begin
      overrun <= in_valid & ~clear & (in_window | lost);
    end
  end

  // read data return three cycles after the request
  logic [2:0] read_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bank <= '0;
    end else begin
      read_bank <= {read_bank[1:0], hist_addr[7]};
    end
  end

  assign hist_data = read_bank[2] ? bank1_dout : bank0_dout;

endmodule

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

  // write buffer, a ring of entries each loaded only by its own sample
  logic [9:0]             write_pointer;
  logic [2:0]             count;
  logic [1:0]             head;
  logic [1:0]             tail;
  logic [DEPTH-1:0][9:0]  entry_addr;
  logic [DEPTH-1:0][31:0] entry_data;

  // engine reads win the bank
  logic       engine_bank0;
  logic       engine_bank1;
  logic [9:0] head_addr;
  logic       head_bank;
  logic       drain;
  logic [8:0] engine_word;
  logic [8:0] head_word;

  assign head_addr = entry_addr[head];
  assign engine_bank0 = hist_rd & ~hist_addr[7];
  assign engine_bank1 = hist_rd & hist_addr[7];
  assign head_bank = head_addr[7];
  assign drain = (count != 3'd0) & ~clear & ~(head_bank ? engine_bank1 : engine_bank0);
  assign engine_word = {hist_addr[9:8], hist_addr[6:0]};
  assign head_word = {head_addr[9:8], head_addr[6:0]};

  // bank requests, registered inside the wrappers
  assign bank0_men = engine_bank0 | (drain & ~head_bank);
  assign bank0_wen = ~engine_bank0;
  assign bank0_addr = engine_bank0 ? engine_word : head_word;
  assign bank0_din = entry_data[head];

  assign bank1_men = engine_bank1 | (drain & head_bank);
  assign bank1_wen = ~engine_bank1;
  assign bank1_addr = engine_bank1 ? engine_word : head_word;
  assign bank1_din = entry_data[head];

  // a sample that finds every entry full and none leaving is lost
  logic [9:0] sample_addr;
  logic       store;
  logic       lost;

  assign sample_addr = clear ? 10'd0 : write_pointer;
  assign store = in_valid & (clear | drain | (count != 3'd4));
  assign lost = in_valid & ~store;

  // pointers change only on a sample, a write or a clear
  logic pointer_enable;
  logic pointer_clk;

  assign pointer_enable = in_valid | drain | clear;

  prach_clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (pointer_enable),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      count <= '0;
      head <= '0;
      tail <= '0;
    end else begin
      write_pointer <= sample_addr + {9'd0, in_valid};
      if (clear) begin
        count <= {2'b00, in_valid};
        head <= '0;
        tail <= {1'b0, in_valid};
      end else begin
        count <= count + {2'b00, store} - {2'b00, drain};
        head <= head + {1'b0, drain};
        tail <= tail + {1'b0, store};
      end
    end
  end

  // each entry clocked only by the sample that it takes
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_enable;
    logic entry_clk;

    assign entry_enable = store & ((clear ? 2'd0 : tail) == 2'(entry));

    prach_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_addr[entry] <= '0;
        entry_data[entry] <= '0;
      end else begin
        entry_addr[entry] <= sample_addr;
        entry_data[entry] <= in_data;
      end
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

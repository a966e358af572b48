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

  localparam int DEPTH = 3;

  // write buffer, a ring of entries each loaded only by its own sample
  logic [9:0]             write_pointer;
  logic [1:0]             count;
  logic [1:0]             head;
  logic [1:0]             tail;
  logic [9:0]             entry_addr [DEPTH];
  logic [31:0]            entry_data [DEPTH];

  function automatic logic [1:0] next_entry(input logic [1:0] entry);
    return (entry == 2'(DEPTH - 1)) ? 2'd0 : entry + 2'd1;
  endfunction

  // engine reads win the bank
  logic       engine_bank0;
  logic       engine_bank1;
  logic [9:0] head_addr;
  logic       head_bank;
  logic       drain;
  logic [9:0] sample_addr;
  logic       sample_bank;
  logic       direct;

  assign engine_bank0 = hist_rd & ~hist_addr[7];
  assign engine_bank1 = hist_rd & hist_addr[7];
  assign head_addr = entry_addr[head];
  assign head_bank = head_addr[7];
  assign drain = (count != 2'd0) & ~clear & ~(head_bank ? engine_bank1 : engine_bank0);

  // a sample that finds the buffer empty and its bank free is written at once
  assign sample_addr = clear ? 10'd0 : write_pointer;
  assign sample_bank = sample_addr[7];
  assign direct = in_valid & ((count == 2'd0) | clear) & ~(sample_bank ? engine_bank1 : engine_bank0);

  // bank requests, registered inside the wrappers
  logic [9:0]  write_addr;
  logic [31:0] write_data;
  logic [8:0]  engine_word;
  logic [8:0]  write_word;

  assign write_addr = drain ? head_addr : sample_addr;
  assign write_data = drain ? entry_data[head] : in_data;
  assign engine_word = {hist_addr[9:8], hist_addr[6:0]};
  assign write_word = {write_addr[9:8], write_addr[6:0]};

  assign bank0_men = engine_bank0 | ((drain | direct) & ~write_addr[7]);
  assign bank0_wen = ~engine_bank0;
  assign bank0_addr = engine_bank0 ? engine_word : write_word;
  assign bank0_din = write_data;

  assign bank1_men = engine_bank1 | ((drain | direct) & write_addr[7]);
  assign bank1_wen = ~engine_bank1;
  assign bank1_addr = engine_bank1 ? engine_word : write_word;
  assign bank1_din = write_data;

  // a sample that finds every entry full and none leaving is lost
  logic store;
  logic lost;

  assign store = in_valid & ~direct & (clear | drain | (count != 2'(DEPTH)));
  assign lost = in_valid & ~direct & ~store;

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
        count <= {1'b0, store};
        head <= '0;
        tail <= {1'b0, store};
      end else begin
        count <= count + {1'b0, store} - {1'b0, drain};
        if (drain) begin
          head <= next_entry(head);
        end
        if (store) begin
          tail <= next_entry(tail);
        end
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

    logic [9:0]  held_addr;
    logic [31:0] held_data;

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        held_addr <= '0;
        held_data <= '0;
      end else begin
        held_addr <= sample_addr;
        held_data <= in_data;
      end
    end

    assign entry_addr[entry] = held_addr;
    assign entry_data[entry] = held_data;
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

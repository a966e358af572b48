module prach_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        start,
  input  logic [9:0]  start_addr,
  input  logic [7:0]  root,
  output logic        busy,
  output logic        hist_pass,
  output logic        hist_rd,
  output logic [9:0]  hist_addr,
  input  logic [31:0] hist_data,
  output logic        work_wr_en,
  output logic [7:0]  work_wr_addr,
  output logic [31:0] work_wr_data,
  output logic        work_rd_en,
  output logic [7:0]  work_rd_addr,
  input  logic [31:0] work_rd_data,
  output logic        pow_valid,
  output logic [7:0]  pow_lag,
  output logic [31:0] pow_value
);

  localparam int LEAD = 4;
  localparam int DEPTH = 24;
  localparam int PASS_CYCLES = 256;
  localparam int LAST_POW = LEAD + 9 * PASS_CYCLES + DEPTH - 1;

  // filled by the bench before each segment
  logic [31:0] pow_table [256];
  logic [31:0] hist_expect [256];
  int          hist_errors;
  int          work_errors;
  logic        check_history;

  int          cycle;
  logic        running;
  logic [9:0]  base;
  logic [2:0]  read_order [4];
  logic [31:0] work_shadow [256];

  initial begin
    read_order[0] = 3'd0;
    read_order[1] = 3'd2;
    read_order[2] = 3'd1;
    read_order[3] = 3'd3;
    hist_errors = 0;
    work_errors = 0;
    check_history = 1'b1;
  end

  function automatic logic [7:0] element(input int index);
    return 8'((index / 4) + 64 * int'(read_order[index % 4]));
  endfunction

  logic [7:0] pending_hist [4];
  logic [3:0] pending_hist_valid;
  logic [7:0] pending_work [4];
  logic [3:0] pending_work_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      cycle <= 0;
      base <= '0;
      pending_hist_valid <= '0;
      pending_work_valid <= '0;
    end else if (clear) begin
      running <= 1'b0;
      cycle <= 0;
      pending_hist_valid <= '0;
      pending_work_valid <= '0;
    end else begin
      if (start && !running) begin
        running <= 1'b1;
        cycle <= 0;
        base <= start_addr;
      end else if (running) begin
        cycle <= cycle + 1;
        if (cycle == LAST_POW) begin
          running <= 1'b0;
        end
      end

      pending_hist_valid <= {pending_hist_valid[2:0], hist_rd};
      pending_hist[0] <= hist_rd ? 8'(hist_addr - base) : 8'd0;
      for (int i = 1; i < 4; i++) begin
        pending_hist[i] <= pending_hist[i-1];
      end
      if (check_history && pending_hist_valid[2] && hist_data !== hist_expect[pending_hist[2]]) begin
        hist_errors <= hist_errors + 1;
        $display("history element %0d read %08x, expected %08x", pending_hist[2], hist_data, hist_expect[pending_hist[2]]);
      end

      pending_work_valid <= {pending_work_valid[2:0], work_rd_en};
      pending_work[0] <= work_rd_addr;
      for (int i = 1; i < 4; i++) begin
        pending_work[i] <= pending_work[i-1];
      end
      if (pending_work_valid[2] && work_rd_data !== work_shadow[pending_work[2]]) begin
        work_errors <= work_errors + 1;
        $display("work address %0d read %08x, expected %08x", pending_work[2], work_rd_data, work_shadow[pending_work[2]]);
      end
      if (work_wr_en) begin
        work_shadow[work_wr_addr] <= work_wr_data;
      end
    end
  end

  // pass p reads in cycles LEAD + 256p ... and writes DEPTH cycles later
  int read_index;
  int read_pass;
  int write_index;
  int write_pass;

  always_comb begin
    read_index = cycle - LEAD;
    read_pass = read_index / PASS_CYCLES;
    write_index = cycle - LEAD - DEPTH;
    write_pass = write_index / PASS_CYCLES;
  end

  assign busy = running;
  assign hist_pass = running && read_index >= 0 && read_pass == 0;
  assign hist_rd = hist_pass;
  assign hist_addr = base + 10'(element(read_index % PASS_CYCLES));

  assign work_rd_en = running && read_index >= 0 && read_pass >= 1 && read_pass <= 8;
  assign work_rd_addr = 8'(read_index % PASS_CYCLES);
  assign work_wr_en = running && write_index >= 0 && write_pass <= 7;
  assign work_wr_addr = 8'(write_index % PASS_CYCLES);
  assign work_wr_data = {base[5:0], root, 2'(write_pass), 16'(write_index)};

  assign pow_valid = running && write_index >= 0 && write_pass == 8;
  assign pow_lag = element(write_index % PASS_CYCLES);
  assign pow_value = pow_table[pow_lag];

endmodule

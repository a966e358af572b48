module prach_report
  import prach_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        report_open,
  input  logic [5:0]  report_count,
  input  logic [7:0]  occasion_number,
  input  logic        entry_valid,
  input  logic [1:0]  entry_lane,
  input  logic [7:0]  entry_lag,
  input  logic [23:0] entry_power,
  input  logic [3:0]  entry_first_rep,
  input  logic        entry_last,
  input  logic [7:0]  entry_hits,
  input  logic [7:0]  entry_lag_change,
  input  logic        entry_new,
  input  logic        drop_count_clear,
  output logic [15:0] drop_count,
  output logic        rpt_valid,
  output logic [63:0] rpt_data,
  input  logic        rpt_ready
);

  localparam int DEPTH = LANES * PEAKS;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int USED_BITS = $clog2(DEPTH + 1);

  // an occasion enters the queue whole or not at all
  logic [USED_BITS-1:0] used;
  logic [6:0]           needed;
  logic [6:0]           room;
  logic                 fits;
  logic                 discard;
  logic                 empty_pending;

  assign needed = (report_count == 6'd0) ? 7'd1 : {1'b0, report_count};
  assign room = 7'(DEPTH) - 7'(used);
  assign fits = needed <= room;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard       <= 1'b0;
      empty_pending <= 1'b0;
    end else begin
      empty_pending <= report_open && fits && report_count == 6'd0;
      if (report_open) begin
        discard <= ~fits;
      end
    end
  end

  // dropped occasions, clear before count
  logic dropped;

  logic drops_enable;
  logic drops_clk;

  assign dropped = report_open & ~fits;
  assign drops_enable = drop_count_clear | dropped;

  prach_clock_gate u_drops_gate (
    .clk         (clk),
    .enable      (drops_enable),
    .test_enable (scan_en),
    .gated_clk   (drops_clk)
  );

  always_ff @(posedge drops_clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else if (drop_count_clear) begin
      drop_count <= {15'b0, dropped};
    end else if (drop_count != 16'hFFFF) begin
      drop_count <= drop_count + 16'd1;
    end
  end

  // report word
  logic        push;
  logic [63:0] push_word;

  assign push = empty_pending | (entry_valid & ~discard);

  always_comb begin
    if (empty_pending) begin
      push_word = {55'b0, 1'b1, occasion_number};
    end else begin
      push_word = {entry_lane, entry_lag, entry_power, entry_first_rep, entry_hits, entry_lag_change, entry_new, entry_last, occasion_number};
    end
  end

  // queue entries, each clocked only when written
  logic [POINTER_BITS-1:0]   head;
  logic [POINTER_BITS-1:0]   tail;
  logic [DEPTH-1:0][63:0]    entry;
  logic                      pop;
  logic                      spare_valid;

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic        load;
    logic        gated_clk;
    logic [63:0] word;

    assign load = push && tail == POINTER_BITS'(index);

    prach_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= push_word;
      end
    end

    assign entry[index] = word;
  end

  assign pop = used != '0 && !spare_valid;

  // While the queue, the skid buffer and the port are empty, rpt_data and spare_data already
  // hold entry[head] from the cycle before, so their clock stops one cycle after the last activity.
  logic active;
  logic active_prev;
  logic queue_enable;
  logic queue_clk;

  assign active = push | spare_valid | rpt_valid | (used != '0);
  assign queue_enable = active | active_prev;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_prev <= 1'b0;
    end else begin
      active_prev <= active;
    end
  end

  prach_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (queue_enable),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      used <= '0;
    end else begin
      if (push) begin
        tail <= (tail == POINTER_BITS'(DEPTH - 1)) ? '0 : tail + POINTER_BITS'(1);
      end
      if (pop) begin
        head <= (head == POINTER_BITS'(DEPTH - 1)) ? '0 : head + POINTER_BITS'(1);
      end
      used <= used + USED_BITS'(push) - USED_BITS'(pop);
    end
  end

  // two-entry skid buffer at the east pins, rpt_ready only enables it
  logic [63:0] head_word;
  logic [63:0] spare_data;

  assign head_word = entry[head];

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      rpt_valid <= 1'b0;
      rpt_data  <= '0;
    end else if (rpt_ready || !rpt_valid) begin
      rpt_valid <= spare_valid | pop;
      rpt_data  <= spare_valid ? spare_data : head_word;
    end
  end

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
    end else if (rpt_ready) begin
      spare_valid <= 1'b0;
    end else if (rpt_valid && pop) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_data <= '0;
    end else if (!spare_valid) begin
      spare_data <= head_word;
    end
  end

endmodule

module prach_tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        dpath_clear,
  input  logic        det_valid,
  input  logic [1:0]  det_lane,
  input  logic [7:0]  det_lag,
  input  logic [23:0] det_power,
  input  logic [7:0]  occasion_number,
  output logic        mem_men,
  output logic        mem_wen,
  output logic [7:0]  mem_addr,
  output logic [63:0] mem_din,
  // power and occasion of the old record are not needed
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] mem_dout,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        det_done,
  output logic [7:0]  entry_hits,
  output logic [7:0]  entry_lag_change,
  output logic        entry_new,
  output logic        clearing,
  output logic        idle
);

  typedef enum logic [2:0] {
    T_IDLE,
    T_READ,
    T_WAIT,
    T_MACRO,
    T_UPDATE,
    T_WRITE
  } state_t;

  state_t state;

  // clear after reset and after a memory BIST
  logic [7:0] clear_addr;
  logic       clear_enable;
  logic       clear_clk;

  assign clear_enable = dpath_clear | clearing;

  prach_clock_gate u_clear_gate (
    .clk         (clk),
    .enable      (clear_enable),
    .test_enable (scan_en),
    .gated_clk   (clear_clk)
  );

  always_ff @(posedge clear_clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing   <= 1'b1;
      clear_addr <= '0;
    end else if (dpath_clear) begin
      clearing   <= 1'b1;
      clear_addr <= '0;
    end else begin
      clear_addr <= clear_addr + 8'd1;
      if (clear_addr == 8'hFF) begin
        clearing <= 1'b0;
      end
    end
  end

  assign idle = state == T_IDLE && !clearing;

  // one read-modify-write per detection, the write lands before the next read
  logic        record_valid;
  logic [7:0]  record_lag;
  logic [7:0]  record_hits;

  assign record_valid = mem_dout[63];
  assign record_lag = mem_dout[62:55];
  assign record_hits = mem_dout[22:15];

  logic update_enable;
  logic update_clk;

  assign update_enable = dpath_clear | det_valid | state != T_IDLE;

  prach_clock_gate u_update_gate (
    .clk         (clk),
    .enable      (update_enable),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= T_IDLE;
      entry_hits       <= '0;
      entry_lag_change <= '0;
      entry_new        <= 1'b0;
    end else if (dpath_clear) begin
      state <= T_IDLE;
    end else begin
      case (state)
        T_IDLE: begin
          if (det_valid && !clearing) begin
            state <= T_READ;
          end
        end
        T_READ: begin
          state <= T_WAIT;
        end
        T_WAIT: begin
          state <= T_MACRO;
        end
        T_MACRO: begin
          state <= T_UPDATE;
        end
        T_UPDATE: begin
          entry_new <= ~record_valid;
          if (!record_valid) begin
            entry_hits       <= 8'd1;
            entry_lag_change <= 8'd0;
          end else begin
            entry_hits       <= (record_hits == 8'hFF) ? 8'hFF : record_hits + 8'd1;
            entry_lag_change <= det_lag - record_lag;
          end
          state <= T_WRITE;
        end
        T_WRITE: begin
          state <= T_IDLE;
        end
        default: begin
          state <= T_IDLE;
        end
      endcase
    end
  end

  assign det_done = state == T_WRITE;

  // memory requests, registered again in the wrapper
  always_comb begin
    if (clearing) begin
      mem_men  = 1'b1;
      mem_wen  = 1'b1;
      mem_addr = clear_addr;
      mem_din  = '0;
    end else begin
      mem_men  = state == T_READ || state == T_WRITE;
      mem_wen  = state == T_WRITE;
      mem_addr = {det_lane, det_lag[7:2]};
      mem_din  = {1'b1, det_lag, det_power, occasion_number, entry_hits, 15'b0};
    end
  end

endmodule

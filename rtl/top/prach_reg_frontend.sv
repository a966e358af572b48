module prach_reg_frontend (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_we,
  // the byte offset in bits 1:0 is ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] reg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        req_held,
  output logic [13:0] addr_held,
  output logic        we_held,
  output logic [31:0] wdata_held,
  input  logic        core_ack,
  input  logic [31:0] core_rdata
);

  logic port_rst_n;

  prach_reset_sync u_reset_sync (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (port_rst_n)
  );

  logic ack_sync;

  prach_sync2 u_ack_sync (
    .clk   (reg_clk),
    .rst_n (port_rst_n),
    .d     (core_ack),
    .q     (ack_sync)
  );

  // After a core reset the core can still repeat the old access for about three core cycles
  // after req_held falls, so a new request waits four reg_clk cycles until that acknowledge is back.
  logic [2:0] idle_cycles;
  logic       accept;

  always_ff @(posedge reg_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      idle_cycles <= 3'd4;
    end else if (req_held) begin
      idle_cycles <= '0;
    end else if (idle_cycles != 3'd4) begin
      idle_cycles <= idle_cycles + 3'd1;
    end
  end

  assign accept = port_rst_n & reg_req & ~req_held & ~ack_sync & (idle_cycles == 3'd4);

  always_ff @(posedge reg_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      req_held <= 1'b0;
    end else if (accept) begin
      req_held <= 1'b1;
    end else if (!reg_req) begin
      req_held <= 1'b0;
    end
  end

  // held request fields, no reset
  logic accept_clk;

  prach_clock_gate u_accept_gate (
    .clk         (reg_clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (accept_clk)
  );

  always_ff @(posedge accept_clk) begin
    addr_held  <= reg_addr[15:2];
    we_held    <= reg_we;
    wdata_held <= reg_wdata;
  end

  // acknowledge and read data at the pins, raised only while a request is held
  logic answer;

  assign answer = ack_sync & (req_held | reg_ack);

  // reg_rdata is already 0 whenever reg_ack is low, so the pins need a clock only while either is high
  logic answer_enable;
  logic answer_clk;

  assign answer_enable = answer | reg_ack;

  prach_clock_gate u_answer_gate (
    .clk         (reg_clk),
    .enable      (answer_enable),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack   <= answer;
      reg_rdata <= answer ? core_rdata : '0;
    end
  end

endmodule

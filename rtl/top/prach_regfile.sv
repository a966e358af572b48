module prach_regfile (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        req_held,
  input  logic [13:0] addr_held,
  input  logic        we_held,
  input  logic [31:0] wdata_held,
  output logic        core_ack,
  output logic [31:0] core_rdata,
  output logic        ctrl_enable,
  output logic [9:0]  occ_cfg,
  output logic [15:0] occ_offset,
  output logic [23:0] threshold,
  output logic [31:0] roots,
  output logic        mbist_start,
  output logic        drop_count_clear,
  output logic        sample_drops_clear,
  output logic        overruns_clear,
  output logic        seg_cycles_clear,
  input  logic        occasion_active,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_failed,
  input  logic        tracker_clearing,
  input  logic [7:0]  occ_count,
  input  logic [23:0] window_start,
  input  logic [15:0] drop_count,
  input  logic [23:0] sample_drops,
  input  logic [15:0] overruns,
  input  logic [15:0] seg_cycles,
  input  logic [17:0] mbist_fail_bits,
  input  logic [15:0] mbist_cycles
);

  localparam logic [13:0] ID           = 14'h00;
  localparam logic [13:0] CTRL         = 14'h01;
  localparam logic [13:0] STATUS       = 14'h02;
  localparam logic [13:0] OCC_CFG      = 14'h03;
  localparam logic [13:0] OCC_OFFSET   = 14'h04;
  localparam logic [13:0] THRESHOLD    = 14'h05;
  localparam logic [13:0] ROOTS        = 14'h06;
  localparam logic [13:0] OCC_COUNT    = 14'h08;
  localparam logic [13:0] WINDOW_START = 14'h09;
  localparam logic [13:0] DROP_COUNT   = 14'h0A;
  localparam logic [13:0] SAMPLE_DROPS = 14'h0B;
  localparam logic [13:0] OVERRUNS     = 14'h0C;
  localparam logic [13:0] SEG_CYCLES   = 14'h0D;
  localparam logic [13:0] MBIST_FAIL   = 14'h0E;
  localparam logic [13:0] MBIST_CYCLES = 14'h0F;

  // request from the register clock domain
  logic req_sync;

  prach_sync2 u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_held),
    .q     (req_sync)
  );

  logic access;
  logic write;

  assign access = req_sync & ~core_ack;
  assign write = access & we_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ack <= 1'b0;
    end else begin
      core_ack <= req_sync;
    end
  end

  // configuration and read data, clocked only by an access
  logic access_clk;

  prach_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
      occ_cfg     <= 10'h004;
      occ_offset  <= 16'h0100;
      threshold   <= 24'h00_0100;
      roots       <= 32'h0403_0201;
    end else if (write) begin
      case (addr_held)
        CTRL:       ctrl_enable <= wdata_held[0];
        OCC_CFG:    occ_cfg <= wdata_held[9:0];
        OCC_OFFSET: occ_offset <= wdata_held[15:0];
        THRESHOLD:  threshold <= wdata_held[23:0];
        ROOTS:      roots <= wdata_held;
        default:    ;
      endcase
    end
  end

  // write strobes to the units
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_start        <= 1'b0;
      drop_count_clear   <= 1'b0;
      sample_drops_clear <= 1'b0;
      overruns_clear     <= 1'b0;
      seg_cycles_clear   <= 1'b0;
    end else begin
      mbist_start        <= write && addr_held == CTRL && wdata_held[1];
      drop_count_clear   <= write && addr_held == DROP_COUNT;
      sample_drops_clear <= write && addr_held == SAMPLE_DROPS;
      overruns_clear     <= write && addr_held == OVERRUNS;
      seg_cycles_clear   <= write && addr_held == SEG_CYCLES;
    end
  end

  // read multiplexer
  logic [31:0] read_value;

  always_comb begin
    case (addr_held)
      ID:           read_value = 32'h5052_4143;
      CTRL:         read_value = {31'b0, ctrl_enable};
      STATUS:       read_value = {27'b0, tracker_clearing, bist_failed, bist_done, bist_busy, occasion_active};
      OCC_CFG:      read_value = {22'b0, occ_cfg};
      OCC_OFFSET:   read_value = {16'b0, occ_offset};
      THRESHOLD:    read_value = {8'b0, threshold};
      ROOTS:        read_value = roots;
      OCC_COUNT:    read_value = {24'b0, occ_count};
      WINDOW_START: read_value = {8'b0, window_start};
      DROP_COUNT:   read_value = {16'b0, drop_count};
      SAMPLE_DROPS: read_value = {8'b0, sample_drops};
      OVERRUNS:     read_value = {16'b0, overruns};
      SEG_CYCLES:   read_value = {16'b0, seg_cycles};
      MBIST_FAIL:   read_value = {14'b0, mbist_fail_bits};
      MBIST_CYCLES: read_value = {16'b0, mbist_cycles};
      default:      read_value = '0;
    endcase
  end

  // held read data, no reset, loaded only by the access
  always_ff @(posedge access_clk) begin
    core_rdata <= we_held ? '0 : read_value;
  end

endmodule

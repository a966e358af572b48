module prach_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  chn_valid,
  input  logic [31:0] chn_iq0,
  input  logic [31:0] chn_iq1,
  input  logic [31:0] chn_iq2,
  input  logic [31:0] chn_iq3,
  input  logic [23:0] tim_delay,
  input  logic [15:0] tim_drift,
  input  logic        tim_slot,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        rpt_valid,
  output logic [63:0] rpt_data,
  input  logic        rpt_ready,
  input  logic        scan_en,
  input  logic        test_mode,
  // chains 3:0 are stitched by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0] scan_out,
  input  logic        mbist_en,
  output logic        mbist_done,
  output logic        mbist_fail
);

  // core reset, synchronized once and sent to the lanes as it is
  logic core_rst_n;

  prach_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // register port
  logic        req_held;
  logic [13:0] addr_held;
  logic        we_held;
  logic [31:0] wdata_held;
  logic        core_ack;
  logic [31:0] core_rdata;

  prach_reg_frontend u_reg_frontend (
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .req_held   (req_held),
    .addr_held  (addr_held),
    .we_held    (we_held),
    .wdata_held (wdata_held),
    .core_ack   (core_ack),
    .core_rdata (core_rdata)
  );

  logic        ctrl_enable;
  logic [9:0]  occ_cfg;
  logic [15:0] occ_offset;
  logic [23:0] threshold;
  logic [31:0] roots;
  logic        mbist_start;
  logic        drop_count_clear;
  logic        sample_drops_clear;
  logic        overruns_clear;
  logic        seg_cycles_clear;
  logic        occasion_active;
  logic        bist_busy;
  logic        tracker_clearing;
  logic [7:0]  occ_count;
  logic [23:0] window_start;
  logic [15:0] drop_count;
  logic [23:0] sample_drops;
  logic [15:0] overruns;
  logic [15:0] seg_cycles;
  logic [17:0] mbist_fail_bits;
  logic [15:0] mbist_cycles;

  prach_regfile u_regfile (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .req_held           (req_held),
    .addr_held          (addr_held),
    .we_held            (we_held),
    .wdata_held         (wdata_held),
    .core_ack           (core_ack),
    .core_rdata         (core_rdata),
    .ctrl_enable        (ctrl_enable),
    .occ_cfg            (occ_cfg),
    .occ_offset         (occ_offset),
    .threshold          (threshold),
    .roots              (roots),
    .mbist_start        (mbist_start),
    .drop_count_clear   (drop_count_clear),
    .sample_drops_clear (sample_drops_clear),
    .overruns_clear     (overruns_clear),
    .seg_cycles_clear   (seg_cycles_clear),
    .occasion_active    (occasion_active),
    .bist_busy          (bist_busy),
    .bist_done          (mbist_done),
    .bist_failed        (mbist_fail),
    .tracker_clearing   (tracker_clearing),
    .occ_count          (occ_count),
    .window_start       (window_start),
    .drop_count         (drop_count),
    .sample_drops       (sample_drops),
    .overruns           (overruns),
    .seg_cycles         (seg_cycles),
    .mbist_fail_bits    (mbist_fail_bits),
    .mbist_cycles       (mbist_cycles)
  );

  // memory BIST and the data-path reset that follows it
  logic            bist_stop;
  logic            bist_hold;
  logic            dpath_clear;
  logic            lanes_quiet;
  logic            orderer_idle;
  logic            tracker_idle;
  logic            bist_en_512;
  logic            bist_en_256;
  logic            bist_read;
  logic            bist_write;
  logic [8:0]      bist_addr;
  logic            bist_data;
  logic            bist_clear;
  logic [3:0][3:0] lane_bist_fail;
  logic            order_fail;
  logic            tracker_fail;

  prach_mbist u_mbist (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .mbist_en         (mbist_en),
    .reg_start        (mbist_start),
    .lanes_quiet      (lanes_quiet),
    .orderer_idle     (orderer_idle),
    .tracker_idle     (tracker_idle),
    .tracker_clearing (tracker_clearing),
    .busy             (bist_busy),
    .stop             (bist_stop),
    .hold             (bist_hold),
    .dpath_clear      (dpath_clear),
    .bist_en_512      (bist_en_512),
    .bist_en_256      (bist_en_256),
    .bist_read        (bist_read),
    .bist_write       (bist_write),
    .bist_addr        (bist_addr),
    .bist_data        (bist_data),
    .bist_clear       (bist_clear),
    .lane_fail        (lane_bist_fail),
    .order_fail       (order_fail),
    .tracker_fail     (tracker_fail),
    .mbist_done       (mbist_done),
    .mbist_fail       (mbist_fail),
    .fail_bits        (mbist_fail_bits),
    .cycles           (mbist_cycles)
  );

  // west streams
  logic [3:0]       in_valid;
  logic [3:0][31:0] in_data;
  logic [23:0]      sample_count;

  prach_spine u_spine (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .chn_valid          (chn_valid),
    .chn_iq0            (chn_iq0),
    .chn_iq1            (chn_iq1),
    .chn_iq2            (chn_iq2),
    .chn_iq3            (chn_iq3),
    .hold               (bist_hold),
    .dpath_clear        (dpath_clear),
    .sample_drops_clear (sample_drops_clear),
    .in_valid           (in_valid),
    .in_data            (in_data),
    .sample_count       (sample_count),
    .sample_drops       (sample_drops)
  );

  // occasion placement
  logic       start_allowed;
  logic       occasion_start;
  logic       window_ready;
  logic [7:0] occasion_number;

  prach_window u_window (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .tim_delay       (tim_delay),
    .tim_drift       (tim_drift),
    .tim_slot        (tim_slot),
    .start_allowed   (start_allowed),
    .occ_period      (occ_cfg[7:4]),
    .occ_lead        (occ_cfg[9:8]),
    .occ_offset      (occ_offset),
    .sample_count    (sample_count),
    .dpath_clear     (dpath_clear),
    .occasion_start  (occasion_start),
    .window_ready    (window_ready),
    .window_start    (window_start),
    .occasion_number (occasion_number),
    .occ_count       (occ_count)
  );

  // segment commands
  logic            seg_valid;
  logic [9:0]      seg_start;
  logic [7:0]      seg_offset;
  logic            seg_first;
  logic            seg_pick;
  logic            seg_clear;
  logic [3:0][7:0] cfg_root;
  logic [3:0]      seg_idle;
  logic [3:0]      seg_done;
  logic [3:0]      seg_overrun;
  logic            pick_issued;
  logic [3:0]      pick_rep;
  logic            pick_final;
  logic            occasion_done;

  prach_scheduler u_scheduler (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .ctrl_enable      (ctrl_enable),
    .stop             (bist_stop),
    .dpath_clear      (dpath_clear),
    .occasion_start   (occasion_start),
    .occ_reps         (occ_cfg[3:0]),
    .roots            (roots),
    .window_ready     (window_ready),
    .window_start     (window_start),
    .sample_count     (sample_count),
    .occasion_done    (occasion_done),
    .start_allowed    (start_allowed),
    .occasion_active  (occasion_active),
    .seg_valid        (seg_valid),
    .seg_start        (seg_start),
    .seg_offset       (seg_offset),
    .seg_first        (seg_first),
    .seg_pick         (seg_pick),
    .seg_clear        (seg_clear),
    .cfg_root         (cfg_root),
    .seg_idle         (seg_idle),
    .seg_done         (seg_done),
    .seg_overrun      (seg_overrun),
    .pick_issued      (pick_issued),
    .pick_rep         (pick_rep),
    .pick_final       (pick_final),
    .lanes_quiet      (lanes_quiet),
    .seg_cycles_clear (seg_cycles_clear),
    .overruns_clear   (overruns_clear),
    .seg_cycles       (seg_cycles),
    .overruns         (overruns)
  );

  // candidates and merge
  logic [3:0]       pk_valid;
  logic [3:0][31:0] pk_data;
  logic [3:0]       pk_ready;
  logic             order_men;
  logic             order_wen;
  logic [8:0]       order_addr;
  logic [31:0]      order_din;
  logic [31:0]      order_dout;
  logic             det_valid;
  logic [1:0]       det_lane;
  logic [7:0]       det_lag;
  logic [23:0]      det_power;
  logic [3:0]       det_first_rep;
  logic             det_last;
  logic             det_done;
  logic             report_open;
  logic [5:0]       report_count;

  prach_orderer u_orderer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .pk_valid      (pk_valid),
    .pk_data       (pk_data),
    .pk_ready      (pk_ready),
    .pick_issued   (pick_issued),
    .pick_rep      (pick_rep),
    .pick_final    (pick_final),
    .stop          (bist_stop),
    .dpath_clear   (dpath_clear),
    .threshold     (threshold),
    .order_men     (order_men),
    .order_wen     (order_wen),
    .order_addr    (order_addr),
    .order_din     (order_din),
    .order_dout    (order_dout),
    .det_valid     (det_valid),
    .det_lane      (det_lane),
    .det_lag       (det_lag),
    .det_power     (det_power),
    .det_first_rep (det_first_rep),
    .det_last      (det_last),
    .det_done      (det_done),
    .report_open   (report_open),
    .report_count  (report_count),
    .tracker_idle  (tracker_idle),
    .occasion_done (occasion_done),
    .idle          (orderer_idle)
  );

  prach_sram_1p512x32 u_order (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .men        (order_men),
    .wen        (order_wen),
    .addr       (order_addr),
    .din        (order_din),
    .dout       (order_dout),
    .bist_en    (bist_en_512),
    .bist_read  (bist_read),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .bist_fail  (order_fail)
  );

  // window tracking
  logic        tracker_men;
  logic        tracker_wen;
  logic [7:0]  tracker_addr;
  logic [63:0] tracker_din;
  logic [63:0] tracker_dout;
  logic [7:0]  entry_hits;
  logic [7:0]  entry_lag_change;
  logic        entry_new;

  prach_tracker u_tracking (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .dpath_clear      (dpath_clear),
    .det_valid        (det_valid),
    .det_lane         (det_lane),
    .det_lag          (det_lag),
    .det_power        (det_power),
    .occasion_number  (occasion_number),
    .mem_men          (tracker_men),
    .mem_wen          (tracker_wen),
    .mem_addr         (tracker_addr),
    .mem_din          (tracker_din),
    .mem_dout         (tracker_dout),
    .det_done         (det_done),
    .entry_hits       (entry_hits),
    .entry_lag_change (entry_lag_change),
    .entry_new        (entry_new),
    .clearing         (tracker_clearing),
    .idle             (tracker_idle)
  );

  prach_sram_1p256x64 u_tracker (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .men        (tracker_men),
    .wen        (tracker_wen),
    .addr       (tracker_addr),
    .din        (tracker_din),
    .dout       (tracker_dout),
    .bist_en    (bist_en_256),
    .bist_read  (bist_read),
    .bist_write (bist_write),
    .bist_addr  (bist_addr[7:0]),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .bist_fail  (tracker_fail)
  );

  // reports to the east
  prach_report u_report (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .report_open      (report_open),
    .report_count     (report_count),
    .occasion_number  (occasion_number),
    .entry_valid      (det_done),
    .entry_lane       (det_lane),
    .entry_lag        (det_lag),
    .entry_power      (det_power),
    .entry_first_rep  (det_first_rep),
    .entry_last       (det_last),
    .entry_hits       (entry_hits),
    .entry_lag_change (entry_lag_change),
    .entry_new        (entry_new),
    .drop_count_clear (drop_count_clear),
    .drop_count       (drop_count),
    .rpt_valid        (rpt_valid),
    .rpt_data         (rpt_data),
    .rpt_ready        (rpt_ready)
  );

  // lanes, with every port except clock, reset and scan registered on both sides
  logic [3:0][3:0] lane_scan_out;

  prach_lane u_lane0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[7:4]),
    .scan_out    (lane_scan_out[0]),
    .in_valid    (in_valid[0]),
    .in_data     (in_data[0]),
    .seg_valid   (seg_valid),
    .seg_start   (seg_start),
    .seg_offset  (seg_offset),
    .seg_first   (seg_first),
    .seg_pick    (seg_pick),
    .seg_clear   (seg_clear),
    .seg_idle    (seg_idle[0]),
    .seg_done    (seg_done[0]),
    .seg_overrun (seg_overrun[0]),
    .cfg_root    (cfg_root[0]),
    .pk_valid    (pk_valid[0]),
    .pk_data     (pk_data[0]),
    .pk_ready    (pk_ready[0]),
    .bist_en_512 (bist_en_512),
    .bist_en_256 (bist_en_256),
    .bist_read   (bist_read),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_clear  (bist_clear),
    .bist_fail   (lane_bist_fail[0])
  );

  prach_lane u_lane1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[11:8]),
    .scan_out    (lane_scan_out[1]),
    .in_valid    (in_valid[1]),
    .in_data     (in_data[1]),
    .seg_valid   (seg_valid),
    .seg_start   (seg_start),
    .seg_offset  (seg_offset),
    .seg_first   (seg_first),
    .seg_pick    (seg_pick),
    .seg_clear   (seg_clear),
    .seg_idle    (seg_idle[1]),
    .seg_done    (seg_done[1]),
    .seg_overrun (seg_overrun[1]),
    .cfg_root    (cfg_root[1]),
    .pk_valid    (pk_valid[1]),
    .pk_data     (pk_data[1]),
    .pk_ready    (pk_ready[1]),
    .bist_en_512 (bist_en_512),
    .bist_en_256 (bist_en_256),
    .bist_read   (bist_read),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_clear  (bist_clear),
    .bist_fail   (lane_bist_fail[1])
  );

  prach_lane u_lane2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[15:12]),
    .scan_out    (lane_scan_out[2]),
    .in_valid    (in_valid[2]),
    .in_data     (in_data[2]),
    .seg_valid   (seg_valid),
    .seg_start   (seg_start),
    .seg_offset  (seg_offset),
    .seg_first   (seg_first),
    .seg_pick    (seg_pick),
    .seg_clear   (seg_clear),
    .seg_idle    (seg_idle[2]),
    .seg_done    (seg_done[2]),
    .seg_overrun (seg_overrun[2]),
    .cfg_root    (cfg_root[2]),
    .pk_valid    (pk_valid[2]),
    .pk_data     (pk_data[2]),
    .pk_ready    (pk_ready[2]),
    .bist_en_512 (bist_en_512),
    .bist_en_256 (bist_en_256),
    .bist_read   (bist_read),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_clear  (bist_clear),
    .bist_fail   (lane_bist_fail[2])
  );

  prach_lane u_lane3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[19:16]),
    .scan_out    (lane_scan_out[3]),
    .in_valid    (in_valid[3]),
    .in_data     (in_data[3]),
    .seg_valid   (seg_valid),
    .seg_start   (seg_start),
    .seg_offset  (seg_offset),
    .seg_first   (seg_first),
    .seg_pick    (seg_pick),
    .seg_clear   (seg_clear),
    .seg_idle    (seg_idle[3]),
    .seg_done    (seg_done[3]),
    .seg_overrun (seg_overrun[3]),
    .cfg_root    (cfg_root[3]),
    .pk_valid    (pk_valid[3]),
    .pk_data     (pk_data[3]),
    .pk_ready    (pk_ready[3]),
    .bist_en_512 (bist_en_512),
    .bist_en_256 (bist_en_256),
    .bist_read   (bist_read),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_clear  (bist_clear),
    .bist_fail   (lane_bist_fail[3])
  );

  // scan outputs, constant unless in test mode
  prach_scan_gate u_scan_gate (
    .test_mode (test_mode),
    .chain_out ({lane_scan_out, 4'b0000}),
    .scan_out  (scan_out)
  );

endmodule

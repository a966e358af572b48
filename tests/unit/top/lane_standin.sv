// stand-in for prach_lane in the top-level smoke test
module prach_lane
  import prach_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic        seg_valid,
  input  logic [9:0]  seg_start,
  input  logic [7:0]  seg_offset,
  input  logic        seg_first,
  input  logic        seg_pick,
  input  logic        seg_clear,
  output logic        seg_idle,
  output logic        seg_done,
  output logic        seg_overrun,
  input  logic [7:0]  cfg_root,
  output logic        pk_valid,
  output logic [31:0] pk_data,
  input  logic        pk_ready,
  input  logic        bist_en_512,
  input  logic        bist_en_256,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_clear,
  output logic [3:0]  bist_fail
);

  localparam int SEGMENT_CYCLES = 2340;

  // pin registers
  logic        in_valid_q;
  logic [31:0] in_data_q;
  logic        seg_valid_q;
  logic [9:0]  seg_start_q;
  logic [7:0]  seg_offset_q;
  logic        seg_first_q;
  logic        seg_pick_q;
  logic        seg_clear_q;
  logic [7:0]  cfg_root_q;
  logic        pk_ready_q;
  logic        bist_en_512_q;
  logic        bist_en_256_q;
  logic        bist_read_q;
  logic        bist_write_q;
  logic [8:0]  bist_addr_q;
  logic        bist_data_q;
  logic        bist_clear_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q    <= 1'b0;
      in_data_q     <= '0;
      seg_valid_q   <= 1'b0;
      seg_start_q   <= '0;
      seg_offset_q  <= '0;
      seg_first_q   <= 1'b0;
      seg_pick_q    <= 1'b0;
      seg_clear_q   <= 1'b0;
      cfg_root_q    <= '0;
      pk_ready_q    <= 1'b0;
      bist_en_512_q <= 1'b0;
      bist_en_256_q <= 1'b0;
      bist_read_q   <= 1'b0;
      bist_write_q  <= 1'b0;
      bist_addr_q   <= '0;
      bist_data_q   <= 1'b0;
      bist_clear_q  <= 1'b0;
    end else begin
      in_valid_q    <= in_valid;
      in_data_q     <= in_data;
      seg_valid_q   <= seg_valid;
      seg_start_q   <= seg_start;
      seg_offset_q  <= seg_offset;
      seg_first_q   <= seg_first;
      seg_pick_q    <= seg_pick;
      seg_clear_q   <= seg_clear;
      cfg_root_q    <= cfg_root;
      pk_ready_q    <= pk_ready;
      bist_en_512_q <= bist_en_512;
      bist_en_256_q <= bist_en_256;
      bist_read_q   <= bist_read;
      bist_write_q  <= bist_write;
      bist_addr_q   <= bist_addr;
      bist_data_q   <= bist_data;
      bist_clear_q  <= bist_clear;
    end
  end

  // sample writer
  logic [9:0] write_pointer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (seg_clear_q) begin
      write_pointer <= '0;
    end else if (in_valid_q) begin
      write_pointer <= write_pointer + 10'd1;
    end
  end

  // segment engine stand-in
  logic        busy;
  logic [11:0] count;
  logic        pick;
  logic [3:0]  rep;
  logic        done_now;
  logic [PEAKS-1:0][31:0] list;
  logic [3:0]  list_head;
  logic [3:0]  list_count;
  logic        pop;

  assign done_now = busy && count == 12'(SEGMENT_CYCLES);
  assign pop = pk_ready_q && pk_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      count      <= '0;
      pick       <= 1'b0;
      rep        <= '0;
      list       <= '0;
      list_head  <= '0;
      list_count <= '0;
    end else if (seg_clear_q) begin
      busy       <= 1'b0;
      count      <= '0;
      rep        <= '0;
      list_head  <= '0;
      list_count <= '0;
    end else begin
      if (seg_valid_q && !busy && list_count == 4'd0) begin
        busy  <= 1'b1;
        count <= '0;
        pick  <= seg_pick_q;
        if (seg_first_q) begin
          rep <= '0;
        end
      end else if (busy) begin
        count <= count + 12'd1;
      end
      if (done_now) begin
        busy <= 1'b0;
        if (pick) begin
          for (int pos = 0; pos < PEAKS; pos++) begin
            list[pos] <= standin_pkg::candidate(standin_pkg::lane_of_root(cfg_root_q), int'(rep), pos);
          end
          list_head  <= '0;
          list_count <= 4'(PEAKS);
          rep        <= rep + 4'd1;
        end
      end
      if (pop) begin
        list_head  <= list_head + 4'd1;
        list_count <= list_count - 4'd1;
      end
    end
  end

  // output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_idle    <= 1'b0;
      seg_done    <= 1'b0;
      seg_overrun <= 1'b0;
      pk_valid    <= 1'b0;
      pk_data     <= '0;
    end else begin
      seg_idle    <= !busy && list_count == 4'd0 && !(seg_valid_q && !seg_clear_q);
      seg_done    <= done_now;
      seg_overrun <= 1'b0;
      pk_valid    <= (list_count - 4'(pop)) != 4'd0 && !seg_clear_q;
      pk_data     <= list[list_head + 4'(pop)];
    end
  end

  // memories with functional traffic and the BIST collars
  logic [1:0][31:0] bank_dout;
  logic [31:0]      work_dout;
  logic [31:0]      accum_dout;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    prach_sram_1p512x32 u_bank (
      .clk        (clk),
      .rst_n      (rst_n),
      .test_mode  (test_mode),
      .men        (in_valid_q && write_pointer[7] == 1'(bank)),
      .wen        (1'b1),
      .addr       ({write_pointer[9:8], write_pointer[6:0]}),
      .din        (in_data_q),
      .dout       (bank_dout[bank]),
      .bist_en    (bist_en_512_q),
      .bist_read  (bist_read_q),
      .bist_write (bist_write_q),
      .bist_addr  (bist_addr_q),
      .bist_data  (bist_data_q),
      .bist_clear (bist_clear_q),
      .bist_fail  (bist_fail[bank])
    );
  end

  prach_sram_2p256x32 u_work (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .wr_en      (busy),
    .wr_addr    (count[7:0]),
    .wr_data    ({20'b0, count}),
    .rd_en      (busy),
    .rd_addr    (count[7:0] + 8'd128),
    .rd_data    (work_dout),
    .bist_en    (bist_en_256_q),
    .bist_read  (bist_read_q),
    .bist_write (bist_write_q),
    .bist_addr  (bist_addr_q[7:0]),
    .bist_data  (bist_data_q),
    .bist_clear (bist_clear_q),
    .bist_fail  (bist_fail[2])
  );

  prach_sram_2p256x32 u_accum (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .wr_en      (busy && pick),
    .wr_addr    (count[7:0] + seg_offset_q),
    .wr_data    (work_dout),
    .rd_en      (busy && !seg_first_q),
    .rd_addr    (count[7:0] + seg_offset_q + 8'd64),
    .rd_data    (accum_dout),
    .bist_en    (bist_en_256_q),
    .bist_read  (bist_read_q),
    .bist_write (bist_write_q),
    .bist_addr  (bist_addr_q[7:0]),
    .bist_data  (bist_data_q),
    .bist_clear (bist_clear_q),
    .bist_fail  (bist_fail[3])
  );

  // one flop per chain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_out <= '0;
    end else if (scan_en) begin
      scan_out <= scan_in;
    end
  end

  logic unused_standin;

  assign unused_standin = ^{bank_dout, accum_dout, seg_start_q};

endmodule

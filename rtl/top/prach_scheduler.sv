module prach_scheduler
  import prach_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            ctrl_enable,
  input  logic            stop,
  input  logic            dpath_clear,
  input  logic            occasion_start,
  input  logic [3:0]      occ_reps,
  input  logic [31:0]     roots,
  input  logic            window_ready,
  input  logic [23:0]     window_start,
  input  logic [23:0]     sample_count,
  input  logic            occasion_done,
  output logic            start_allowed,
  output logic            occasion_active,
  output logic            seg_valid,
  output logic [9:0]      seg_start,
  output logic [7:0]      seg_offset,
  output logic            seg_first,
  output logic            seg_pick,
  output logic            seg_clear,
  output logic [3:0][7:0] cfg_root,
  input  logic [3:0]      seg_idle,
  input  logic [3:0]      seg_done,
  input  logic [3:0]      seg_overrun,
  output logic            pick_issued,
  output logic [3:0]      pick_rep,
  output logic            pick_final,
  output logic            lanes_quiet,
  input  logic            seg_cycles_clear,
  input  logic            overruns_clear,
  output logic [15:0]     seg_cycles,
  output logic [15:0]     overruns
);

  // lane status pin registers
  logic [3:0] idle_pin;
  logic [3:0] done_pin;
  logic [3:0] overrun_pin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_pin    <= '0;
      done_pin    <= '0;
      overrun_pin <= '0;
    end else begin
      idle_pin    <= seg_idle;
      done_pin    <= seg_done;
      overrun_pin <= seg_overrun;
    end
  end

  // repetitions of the occasion
  logic [3:0] reps_used;

  always_comb begin
    if (occ_reps == 4'd0) begin
      reps_used = 4'd1;
    end else if (occ_reps > 4'(MAX_REPS)) begin
      reps_used = 4'(MAX_REPS);
    end else begin
      reps_used = occ_reps;
    end
  end

  // occasion state
  logic       placed;
  logic [4:0] seg_index;
  logic [4:0] seg_total;
  logic [23:0] target;
  logic [9:0] seg_address;
  logic       reached;
  logic [3:0] holdoff;
  logic [6:0] settle;
  logic       issue;

  assign start_allowed = ctrl_enable & ~occasion_active & ~stop;
  assign lanes_quiet = (&idle_pin) & (holdoff == 4'd0);
  assign issue = occasion_active & placed & ~stop & (seg_index != seg_total) & (settle == 7'd72) & lanes_quiet;

  logic state_enable;
  logic state_clk;

  assign state_enable = dpath_clear | occasion_start | occasion_done | window_ready | issue;

  prach_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (state_enable),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      occasion_active <= 1'b0;
      placed          <= 1'b0;
      seg_index       <= '0;
      seg_total       <= '0;
    end else if (dpath_clear) begin
      occasion_active <= 1'b0;
      placed          <= 1'b0;
      seg_index       <= '0;
    end else if (occasion_start) begin
      occasion_active <= 1'b1;
      placed          <= 1'b0;
      seg_index       <= '0;
      seg_total       <= {reps_used, 1'b0};
    end else begin
      if (occasion_done) begin
        occasion_active <= 1'b0;
      end
      if (window_ready) begin
        placed <= 1'b1;
      end
      if (issue) begin
        seg_index <= seg_index + 5'd1;
      end
    end
  end

  // sample count needed by the next segment, compared modulo 2^24
  logic [23:0] count_ahead;

  assign count_ahead = sample_count - target;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reached <= 1'b0;
    end else begin
      reached <= count_ahead < 24'h80_0000;
    end
  end

  logic position_enable;
  logic position_clk;

  assign position_enable = window_ready | issue;

  prach_clock_gate u_position_gate (
    .clk         (clk),
    .enable      (position_enable),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      target      <= '0;
      seg_address <= '0;
    end else if (window_ready) begin
      target      <= window_start + 24'd256;
      seg_address <= window_start[9:0];
    end else begin
      target      <= target + 24'd128;
      seg_address <= seg_address + 10'd128;
    end
  end

  // the other beams may arrive up to 64 cycles after beam 0, so the command waits for their last samples
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= '0;
    end else if (issue || window_ready || !reached) begin
      settle <= '0;
    end else if (settle != 7'd72) begin
      settle <= settle + 7'd1;
    end
  end

  // a lane shows busy only some cycles after a command
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holdoff <= '0;
    end else if (issue || window_ready) begin
      holdoff <= 4'd8;
    end else if (holdoff != 4'd0) begin
      holdoff <= holdoff - 4'd1;
    end
  end

  // segment command, broadcast to the lanes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_valid   <= 1'b0;
      seg_clear   <= 1'b0;
      pick_issued <= 1'b0;
    end else begin
      seg_valid   <= issue;
      seg_clear   <= dpath_clear;
      pick_issued <= issue & seg_index[0];
    end
  end

  // command fields, with the picking segment for the orderer
  logic command_clk;

  prach_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_start  <= '0;
      seg_offset <= '0;
      seg_first  <= 1'b0;
      seg_pick   <= 1'b0;
      pick_rep   <= '0;
      pick_final <= 1'b0;
    end else begin
      seg_start  <= seg_address;
      seg_offset <= {seg_index[0], 7'b0};
      seg_first  <= seg_index == 5'd0;
      seg_pick   <= seg_index[0];
      pick_rep   <= seg_index[4:1];
      pick_final <= seg_index + 5'd1 == seg_total;
    end
  end

  // roots, fixed through an occasion
  logic root_clk;

  prach_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (occasion_start),
    .test_enable (scan_en),
    .gated_clk   (root_clk)
  );

  always_ff @(posedge root_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_root <= '0;
    end else begin
      cfg_root <= roots;
    end
  end

  // segment cycles, from the command at the lane to its completion
  logic [15:0] timer;
  logic [15:0] measured;
  logic        finished;

  assign finished = |done_pin;
  assign measured = timer - 16'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timer <= '0;
    end else if (issue) begin
      timer <= '0;
    end else if (timer != 16'hFFFF) begin
      timer <= timer + 16'd1;
    end
  end

  logic cycles_enable;
  logic cycles_clk;

  assign cycles_enable = seg_cycles_clear | finished;

  prach_clock_gate u_cycles_gate (
    .clk         (clk),
    .enable      (cycles_enable),
    .test_enable (scan_en),
    .gated_clk   (cycles_clk)
  );

  always_ff @(posedge cycles_clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_cycles <= '0;
    end else if (seg_cycles_clear) begin
      seg_cycles <= finished ? measured : 16'd0;
    end else if (measured > seg_cycles) begin
      seg_cycles <= measured;
    end
  end

  // overruns of all lanes
  logic [2:0]  overrun_events;
  logic [16:0] overrun_sum;

  assign overrun_events = 3'(overrun_pin[0]) + 3'(overrun_pin[1]) + 3'(overrun_pin[2]) + 3'(overrun_pin[3]);
  assign overrun_sum = {1'b0, overruns} + {14'b0, overrun_events};

  logic overruns_enable;
  logic overruns_clk;

  assign overruns_enable = overruns_clear | (|overrun_pin);

  prach_clock_gate u_overruns_gate (
    .clk         (clk),
    .enable      (overruns_enable),
    .test_enable (scan_en),
    .gated_clk   (overruns_clk)
  );

  always_ff @(posedge overruns_clk or negedge rst_n) begin
    if (!rst_n) begin
      overruns <= '0;
    end else if (overruns_clear) begin
      overruns <= {13'b0, overrun_events};
    end else if (overrun_sum[16]) begin
      overruns <= 16'hFFFF;
    end else begin
      overruns <= overrun_sum[15:0];
    end
  end

endmodule

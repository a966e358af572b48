module prach_orderer
  import prach_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       pk_valid,
  input  logic [3:0][31:0] pk_data,
  output logic [3:0]       pk_ready,
  input  logic             pick_issued,
  input  logic [3:0]       pick_rep,
  input  logic             pick_final,
  input  logic             stop,
  input  logic             dpath_clear,
  input  logic [23:0]      threshold,
  output logic             order_men,
  output logic             order_wen,
  output logic [8:0]       order_addr,
  output logic [31:0]      order_din,
  input  logic [31:0]      order_dout,
  output logic             det_valid,
  output logic [1:0]       det_lane,
  output logic [7:0]       det_lag,
  output logic [23:0]      det_power,
  output logic [3:0]       det_first_rep,
  output logic             det_last,
  input  logic             det_done,
  output logic             report_open,
  output logic [5:0]       report_count,
  input  logic             tracker_idle,
  output logic             occasion_done,
  output logic             idle
);

  localparam int ENTRIES = LANES * PEAKS;
  localparam int POS_BITS = (PEAKS > 2) ? $clog2(PEAKS) : 1;
  localparam int TAKEN_BITS = $clog2(PEAKS + 1);
  localparam int LIST_BITS = $clog2(ENTRIES);

  typedef enum logic [2:0] {
    S_IDLE,
    S_SCAN,
    S_PICK,
    S_CHECK,
    S_OPEN,
    S_SEND,
    S_FINISH
  } state_t;

  state_t state;

  // Lane pin registers. A lane drives pk_data to 0 while pk_valid is low, so a word register
  // needs a clock only while pk_valid is high and in the cycle after it falls.
  logic [3:0]       valid_pin;
  logic [3:0][31:0] data_pin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pin <= '0;
    end else begin
      valid_pin <= pk_valid;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_pin
    logic        pin_enable;
    logic        pin_clk;
    logic [31:0] pin_word;

    assign pin_enable = pk_valid[lane] | valid_pin[lane];

    prach_clock_gate u_pin_gate (
      .clk         (clk),
      .enable      (pin_enable),
      .test_enable (scan_en),
      .gated_clk   (pin_clk)
    );

    always_ff @(posedge pin_clk or negedge rst_n) begin
      if (!rst_n) begin
        pin_word <= '0;
      end else begin
        pin_word <= pk_data[lane];
      end
    end

    assign data_pin[lane] = pin_word;
  end

  // ready pulses, one lane per cycle in turn, so each lane rests three cycles
  logic [1:0] slot;
  logic [3:0] pulse;
  logic [3:0] ready_seen;

  always_comb begin
    pulse = '0;
    pulse[slot] = valid_pin[slot];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot       <= '0;
      pk_ready   <= '0;
      ready_seen <= '0;
    end else begin
      slot       <= slot + 2'd1;
      pk_ready   <= pulse;
      ready_seen <= pk_ready;
    end
  end

  // the word at the pins two cycles after the decision is the one taken
  logic [1:0]                  capture_lane;
  logic [31:0]                 capture_word;
  logic [3:0][TAKEN_BITS-1:0]  taken;
  logic                        store;

  assign capture_lane = slot - 2'd2;
  assign capture_word = data_pin[capture_lane];
  assign store = ready_seen[capture_lane] & valid_pin[capture_lane] & (taken[capture_lane] != TAKEN_BITS'(PEAKS));

  // repetition being collected
  logic [8:0] rep_base;
  logic [3:0] final_rep;
  logic       final_pending;
  logic       final_ready;

  always_comb begin
    final_ready = final_pending;
    for (int lane = 0; lane < 4; lane++) begin
      if (taken[lane] != TAKEN_BITS'(PEAKS)) begin
        final_ready = 1'b0;
      end
    end
  end

  logic merge_start;
  logic collect_enable;
  logic collect_clk;

  assign merge_start = state == S_IDLE && final_ready && !stop;
  assign collect_enable = dpath_clear | pick_issued | store | merge_start;

  prach_clock_gate u_collect_gate (
    .clk         (clk),
    .enable      (collect_enable),
    .test_enable (scan_en),
    .gated_clk   (collect_clk)
  );

  always_ff @(posedge collect_clk or negedge rst_n) begin
    if (!rst_n) begin
      taken         <= '0;
      rep_base      <= '0;
      final_rep     <= '0;
      final_pending <= 1'b0;
    end else if (dpath_clear) begin
      taken         <= '0;
      final_pending <= 1'b0;
    end else if (pick_issued) begin
      taken         <= '0;
      rep_base      <= 9'(pick_rep) * 9'(ENTRIES);
      final_rep     <= pick_rep;
      final_pending <= pick_final;
    end else begin
      if (store) begin
        taken[capture_lane] <= taken[capture_lane] + TAKEN_BITS'(1);
      end
      if (merge_start) begin
        final_pending <= 1'b0;
      end
    end
  end

  // candidate registers, each written once per repetition
  logic [3:0][PEAKS-1:0][31:0] cand;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    for (genvar pos = 0; pos < PEAKS; pos++) begin : g_pos
      logic        load;
      logic        gated_clk;
      logic [31:0] word;

      assign load = store && capture_lane == 2'(lane) && taken[lane] == TAKEN_BITS'(pos);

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
          word <= capture_word;
        end
      end

      assign cand[lane][pos] = word;
    end
  end

  // lag within one of a probe lag, for every candidate
  logic [7:0]            probe_lag;
  logic [3:0][PEAKS-1:0] near;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int pos = 0; pos < PEAKS; pos++) begin
        logic [7:0] distance;
        distance = cand[lane][pos][31:24] - probe_lag;
        near[lane][pos] = distance == 8'd0 || distance == 8'd1 || distance == 8'hFF;
      end
    end
  end

  // earlier repetitions read back in address order
  logic                scan_read;
  logic [8:0]          scan_addr;
  logic [3:0]          scan_rep;
  logic [1:0]          scan_lane;
  logic [POS_BITS-1:0] scan_pos;
  logic [2:0]          tag_valid;
  logic [2:0][3:0]     tag_rep;
  logic [2:0][1:0]     tag_lane;
  logic                scan_match;

  assign scan_read = state == S_SCAN && scan_rep != final_rep;
  assign scan_match = tag_valid[2] && order_dout != '0;

  // tags shift only while a read is in flight, since they are used only with tag_valid
  logic tag_enable;
  logic tag_clk;

  assign tag_enable = scan_read | (|tag_valid);

  prach_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (tag_enable),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_rep   <= '0;
      tag_lane  <= '0;
    end else begin
      tag_valid <= {tag_valid[1:0], scan_read};
      tag_rep   <= {tag_rep[1:0], scan_rep};
      tag_lane  <= {tag_lane[1:0], scan_lane};
    end
  end

  // merge state
  logic [23:0]                 merge_threshold;
  logic [3:0][PEAKS-1:0]       found;
  logic [3:0][PEAKS-1:0][3:0]  first_rep;
  logic [3:0][PEAKS-1:0]       accepted;
  logic [3:0][TAKEN_BITS-1:0]  ptr;
  logic [1:0]                  sel_lane;
  logic [7:0]                  sel_lag;
  logic [ENTRIES-1:0][1:0]     list_lane;
  logic [ENTRIES-1:0][POS_BITS-1:0] list_pos;
  logic [5:0]                  det_count;
  logic [5:0]                  send_index;

  assign probe_lag = (state == S_SCAN) ? order_dout[31:24] : sel_lag;

  // list heads above the threshold
  logic [3:0][31:0] head_word;
  logic [3:0]       head_ok;
  logic [3:0][23:0] head_power;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      head_word[lane] = '0;
      for (int pos = 0; pos < PEAKS; pos++) begin
        if (ptr[lane] == TAKEN_BITS'(pos)) begin
          head_word[lane] = cand[lane][pos];
        end
      end
      head_power[lane] = head_word[lane][23:0];
      head_ok[lane] = ptr[lane] != TAKEN_BITS'(PEAKS) && head_power[lane] > merge_threshold;
    end
  end

  // strongest head, the lower lane on a tie, from six comparisons side by side
  logic [3:0][3:0] upper_stronger;
  logic [3:0]      wins;
  logic [1:0]      best_lane;
  logic            any_head;

  always_comb begin
    upper_stronger = '0;
    for (int low = 0; low < 4; low++) begin
      for (int high = low + 1; high < 4; high++) begin
        upper_stronger[low][high] = head_power[high] > head_power[low];
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      wins[lane] = head_ok[lane];
      for (int other = 0; other < 4; other++) begin
        if (other < lane && head_ok[other] && !upper_stronger[other][lane]) begin
          wins[lane] = 1'b0;
        end
        if (other > lane && head_ok[other] && upper_stronger[lane][other]) begin
          wins[lane] = 1'b0;
        end
      end
    end
    best_lane = '0;
    for (int lane = 3; lane >= 0; lane--) begin
      if (wins[lane]) begin
        best_lane = 2'(lane);
      end
    end
  end

  assign any_head = |head_ok;

  // accepted candidate of another lane within one lag
  logic [3:0][PEAKS-1:0] blocking;
  logic                  blocked;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      blocking[lane] = accepted[lane] & near[lane] & {PEAKS{sel_lane != 2'(lane)}};
    end
  end

  assign blocked = |blocking;

  // detection to hand to the tracker
  logic [1:0]          send_lane;
  logic [POS_BITS-1:0] send_pos;
  logic [31:0]         send_word;
  logic [3:0]          send_first_rep;

  always_comb begin
    send_lane = '0;
    send_pos = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      if (send_index == 6'(index)) begin
        send_lane = list_lane[index];
        send_pos = list_pos[index];
      end
    end
    send_word = '0;
    send_first_rep = '0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int pos = 0; pos < PEAKS; pos++) begin
        if (send_lane == 2'(lane) && send_pos == POS_BITS'(pos)) begin
          send_word = cand[lane][pos];
          send_first_rep = first_rep[lane][pos];
        end
      end
    end
  end

  // merge registers, clocked from the start of a merge until the cycle after it ends
  logic merge_enable;
  logic merge_clk;

  assign merge_enable = merge_start | dpath_clear | state != S_IDLE | report_open | occasion_done;

  prach_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (merge_enable),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= S_IDLE;
      merge_threshold <= '0;
      scan_addr       <= '0;
      scan_rep        <= '0;
      scan_lane       <= '0;
      scan_pos        <= '0;
      found           <= '0;
      first_rep       <= '0;
      accepted        <= '0;
      ptr             <= '0;
      sel_lane        <= '0;
      sel_lag         <= '0;
      list_lane       <= '0;
      list_pos        <= '0;
      det_count       <= '0;
      send_index      <= '0;
      report_open     <= 1'b0;
      report_count    <= '0;
      det_valid       <= 1'b0;
      det_lane        <= '0;
      det_lag         <= '0;
      det_power       <= '0;
      det_first_rep   <= '0;
      det_last        <= 1'b0;
      occasion_done   <= 1'b0;
    end else if (dpath_clear) begin
      state         <= S_IDLE;
      report_open   <= 1'b0;
      det_valid     <= 1'b0;
      occasion_done <= 1'b0;
    end else begin
      report_open   <= 1'b0;
      occasion_done <= 1'b0;
      case (state)
        S_IDLE: begin
          if (merge_start) begin
            state           <= S_SCAN;
            merge_threshold <= threshold;
            scan_addr       <= '0;
            scan_rep        <= '0;
            scan_lane       <= '0;
            scan_pos        <= '0;
            found           <= '0;
            first_rep       <= {ENTRIES{final_rep}};
            accepted        <= '0;
            ptr             <= '0;
            det_count       <= '0;
            send_index      <= '0;
          end
        end

        // first repetition of every final candidate
        S_SCAN: begin
          if (scan_read) begin
            scan_addr <= scan_addr + 9'd1;
            if (scan_pos == POS_BITS'(PEAKS - 1)) begin
              scan_pos  <= '0;
              scan_lane <= scan_lane + 2'd1;
              if (scan_lane == 2'd3) begin
                scan_rep <= scan_rep + 4'd1;
              end
            end else begin
              scan_pos <= scan_pos + POS_BITS'(1);
            end
          end else if (tag_valid == 3'b000) begin
            state <= S_PICK;
          end
          if (scan_match) begin
            for (int lane = 0; lane < 4; lane++) begin
              for (int pos = 0; pos < PEAKS; pos++) begin
                if (tag_lane[2] == 2'(lane) && near[lane][pos] && !found[lane][pos]) begin
                  found[lane][pos]     <= 1'b1;
                  first_rep[lane][pos] <= tag_rep[2];
                end
              end
            end
          end
        end

        // lists are sorted, so the merge only looks at their heads
        S_PICK: begin
          sel_lane <= best_lane;
          sel_lag  <= head_word[best_lane][31:24];
          state    <= any_head ? S_CHECK : S_OPEN;
        end

        S_CHECK: begin
          if (!blocked) begin
            for (int pos = 0; pos < PEAKS; pos++) begin
              if (ptr[sel_lane] == TAKEN_BITS'(pos)) begin
                accepted[sel_lane][pos] <= 1'b1;
              end
            end
            list_lane[det_count[LIST_BITS-1:0]] <= sel_lane;
            list_pos[det_count[LIST_BITS-1:0]]  <= ptr[sel_lane][POS_BITS-1:0];
            det_count <= det_count + 6'd1;
          end
          ptr[sel_lane] <= ptr[sel_lane] + TAKEN_BITS'(1);
          state <= S_PICK;
        end

        S_OPEN: begin
          report_open  <= 1'b1;
          report_count <= det_count;
          state        <= (det_count == 6'd0) ? S_FINISH : S_SEND;
        end

        // one detection at a time, in merge order, held until the tracker has written it
        S_SEND: begin
          if (!det_valid) begin
            det_valid     <= 1'b1;
            det_lane      <= send_lane;
            det_lag       <= send_word[31:24];
            det_power     <= send_word[23:0];
            det_first_rep <= send_first_rep;
            det_last      <= send_index + 6'd1 == det_count;
          end else if (det_done) begin
            det_valid  <= 1'b0;
            send_index <= send_index + 6'd1;
            if (det_last) begin
              state <= S_FINISH;
            end
          end
        end

        S_FINISH: begin
          if (tracker_idle) begin
            occasion_done <= 1'b1;
            state         <= S_IDLE;
          end
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // ordering memory: candidate writes, then the read-back
  logic [8:0] word_addr;

  assign word_addr = rep_base + 9'(capture_lane) * 9'(PEAKS) + 9'(taken[capture_lane]);

  assign order_men = store | scan_read;
  assign order_wen = store;
  assign order_addr = store ? word_addr : scan_addr;
  assign order_din = capture_word;

  assign idle = state == S_IDLE && valid_pin == 4'b0 && pk_ready == 4'b0 && ready_seen == 4'b0;

endmodule

module prach_picker #(
  parameter int PEAKS = prach_pkg::PEAKS
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic [7:0]  offset,
  input  logic        value_valid,
  input  logic [7:0]  value_lag,
  input  logic [7:0]  value_addr,
  input  logic [31:0] value,
  input  logic        value_last,
  input  logic        pk_ready,
  output logic        pk_valid,
  output logic [31:0] pk_data,
  output logic        closed,
  output logic        busy
);

  localparam int COUNT_BITS = $clog2(PEAKS + 1);

  // steps 1 to 4 decide the boundary pairs, step 5 inserts the last candidate and step 6 closes the list
  logic [2:0] step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else if (clear) begin
      step <= '0;
    end else if (step == 3'd6) begin
      step <= '0;
    end else if (step != 3'd0) begin
      step <= step + 3'd1;
    end else if (value_valid && value_last) begin
      step <= 3'd1;
    end
  end

  assign closed = (step == 3'd6);

  // first and latest value of each quarter
  logic [31:0] first_value [4];
  logic [31:0] last_value [4];
  logic [3:0]  rising;
  logic [3:0]  first_holds;

  logic [1:0]  quarter;
  logic [5:0]  position;
  logic [31:0] previous;
  logic        greater;

  assign quarter = value_lag[7:6];
  assign position = value_lag[5:0];
  assign previous = last_value[quarter];
  assign greater = value > previous;

  // only one lag of a boundary pair (64p+63 and 64p+64) can be a maximum, so one comparison decides it
  logic [1:0]  pair_left;
  logic [1:0]  pair_right;
  logic        keep_left;
  logic [7:0]  pair_lag;

  assign pair_left = step[1:0] - 2'd1;
  assign pair_right = step[1:0];
  assign keep_left = last_value[pair_left] >= first_value[pair_right];
  assign pair_lag = keep_left ? {pair_left, 6'd63} : {pair_right, 6'd0};

  logic        decide_pair;
  logic        decide_inner;
  logic        next_candidate_valid;
  logic [31:0] next_candidate_value;
  logic [7:0]  next_candidate_addr;

  assign decide_pair = (step >= 3'd1) && (step <= 3'd4);
  assign decide_inner = value_valid && (position >= 6'd2);

  always_comb begin
    if (decide_pair) begin
      next_candidate_valid = keep_left ? rising[pair_left] : first_holds[pair_right];
      next_candidate_value = keep_left ? last_value[pair_left] : first_value[pair_right];
      next_candidate_addr = pair_lag + offset;
    end else begin
      next_candidate_valid = decide_inner && rising[quarter] && !greater;
      next_candidate_value = previous;
      next_candidate_addr = value_addr - 8'd1;
    end
  end

  // candidate stage
  logic        candidate_valid;
  logic [31:0] candidate_value;
  logic [7:0]  candidate_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
    end else if (clear) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= next_candidate_valid;
    end
  end

  // quarter state and candidate data
  logic track_enable;
  logic track_clk;

  assign track_enable = value_valid | decide_pair;

  prach_clock_gate u_track_gate (
    .clk         (clk),
    .enable      (track_enable),
    .test_enable (scan_en),
    .gated_clk   (track_clk)
  );

  always_ff @(posedge track_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int q = 0; q < 4; q++) begin
        first_value[q] <= '0;
        last_value[q] <= '0;
      end
      rising <= '0;
      first_holds <= '0;
      candidate_value <= '0;
      candidate_addr <= '0;
    end else begin
      candidate_value <= next_candidate_value;
      candidate_addr <= next_candidate_addr;
      if (value_valid) begin
        last_value[quarter] <= value;
        rising[quarter] <= greater;
        if (position == 6'd0) begin
          first_value[quarter] <= value;
        end
        if (position == 6'd1) begin
          first_holds[quarter] <= !greater;
        end
      end
    end
  end

  // sorted list, strongest first, ties to the lower lag
  logic [PEAKS-1:0] entry_valid;
  logic [31:0]      entry_value [PEAKS];
  logic [7:0]       entry_addr [PEAKS];

  logic [PEAKS-1:0] beats;
  logic [PEAKS-1:0] insert_here;

  always_comb begin
    for (int i = 0; i < PEAKS; i++) begin
      beats[i] = !entry_valid[i]
              || (candidate_value > entry_value[i])
              || ((candidate_value == entry_value[i]) && (candidate_addr < entry_addr[i]));
    end
    insert_here = beats & ~{beats[PEAKS-2:0], 1'b0};
  end

  // pk_ready arrives through a port register, so it is matched with pk_valid of the cycle before
  logic [COUNT_BITS-1:0] present;
  logic                  shown;
  logic                  take;

  assign take = pk_ready && shown && (present != '0);

  logic list_enable;
  logic list_clk;

  assign list_enable = candidate_valid | take | clear;

  prach_clock_gate u_list_gate (
    .clk         (clk),
    .enable      (list_enable),
    .test_enable (scan_en),
    .gated_clk   (list_clk)
  );

  always_ff @(posedge list_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      for (int i = 0; i < PEAKS; i++) begin
        entry_value[i] <= '0;
        entry_addr[i] <= '0;
      end
    end else if (clear) begin
      entry_valid <= '0;
    end else if (take) begin
      for (int i = 0; i < PEAKS - 1; i++) begin
        entry_valid[i] <= entry_valid[i+1];
        entry_value[i] <= entry_value[i+1];
        entry_addr[i] <= entry_addr[i+1];
      end
      entry_valid[PEAKS-1] <= 1'b0;
    end else if (candidate_valid) begin
      for (int i = 0; i < PEAKS; i++) begin
        if (insert_here[i]) begin
          entry_valid[i] <= 1'b1;
          entry_value[i] <= candidate_value;
          entry_addr[i] <= candidate_addr;
        end
      end
      for (int i = 1; i < PEAKS; i++) begin
        if (beats[i] && !insert_here[i]) begin
          entry_valid[i] <= entry_valid[i-1];
          entry_value[i] <= entry_value[i-1];
          entry_addr[i] <= entry_addr[i-1];
        end
      end
    end
  end

  // list order, judged only out of reset since a random start can hold any list
  always_ff @(posedge clk) begin
    for (int i = 0; i < PEAKS - 1; i++) begin
      if (rst_n && entry_valid[i+1]) begin
        assert (entry_valid[i]
                && ((entry_value[i] > entry_value[i+1])
                    || ((entry_value[i] == entry_value[i+1]) && (entry_addr[i] < entry_addr[i+1]))))
          else $error("candidate list out of order at entry %0d", i);
      end
    end
  end

  // head word of the list after this cycle's take
  logic                  head_valid;
  logic [31:0]           head_value;
  logic [7:0]            head_addr;
  logic [COUNT_BITS-1:0] next_present;
  logic [24:0]           head_scaled;
  logic [23:0]           head_power;

  assign head_valid = take ? entry_valid[1] : entry_valid[0];
  assign head_value = take ? entry_value[1] : entry_value[0];
  assign head_addr = take ? entry_addr[1] : entry_addr[0];
  assign head_scaled = 25'(head_value >> 7);
  assign head_power = head_scaled[24] ? 24'hff_ffff : head_scaled[23:0];

  always_comb begin
    if (clear) begin
      next_present = '0;
    end else if (closed) begin
      next_present = COUNT_BITS'(PEAKS);
    end else if (take) begin
      next_present = present - 1'b1;
    end else begin
      next_present = present;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      present <= '0;
      shown <= 1'b0;
      pk_valid <= 1'b0;
    end else begin
      present <= next_present;
      shown <= pk_valid;
      pk_valid <= (next_present != '0);
    end
  end

  // The port word can only change in a cycle with a clear, a close or a take,
  // or in the cycle after one of those or an insert changed the list.
  logic port_due;
  logic port_changed;
  logic port_enable;
  logic port_clk;

  assign port_due = clear | closed | take;
  assign port_enable = port_due | port_changed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_changed <= 1'b0;
    end else begin
      port_changed <= port_due | candidate_valid;
    end
  end

  prach_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_enable),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      pk_data <= '0;
    end else begin
      pk_data <= ((next_present != '0) && head_valid) ? {head_addr, head_power} : 32'd0;
    end
  end

  assign busy = (step != 3'd0) | candidate_valid | (present != '0);

endmodule

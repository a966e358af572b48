module prach_mbist (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic           mbist_en,
  input  logic           reg_start,
  input  logic           lanes_quiet,
  input  logic           orderer_idle,
  input  logic           tracker_idle,
  input  logic           tracker_clearing,
  output logic           busy,
  output logic           stop,
  output logic           hold,
  output logic           dpath_clear,
  output logic           bist_en_512,
  output logic           bist_en_256,
  output logic           bist_read,
  output logic           bist_write,
  output logic [8:0]     bist_addr,
  output logic           bist_data,
  output logic           bist_clear,
  input  logic [3:0][3:0] lane_fail,
  input  logic           order_fail,
  input  logic           tracker_fail,
  output logic           mbist_done,
  output logic           mbist_fail,
  output logic [17:0]    fail_bits,
  output logic [15:0]    cycles
);

  typedef enum logic [3:0] {
    B_IDLE,
    B_DRAIN,
    B_PREPARE,
    B_ENTER,
    B_MARCH,
    B_LEAVE,
    B_SETTLE,
    B_RESET,
    B_CLEAR
  } state_t;

  state_t state;

  // start by pin edge or register bit
  logic en_pin;
  logic en_prev;
  logic start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      en_pin  <= 1'b0;
      en_prev <= 1'b0;
    end else begin
      en_pin  <= mbist_en;
      en_prev <= en_pin;
    end
  end

  assign start = state == B_IDLE && ((en_pin && !en_prev) || reg_start);
  assign busy = state != B_IDLE;
  assign stop = busy | start;

  // a sample at the pins in the cycle mbist_done rises is still dropped
  logic [1:0] busy_after;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_after <= '0;
    end else begin
      busy_after <= {busy_after[0], busy};
    end
  end

  assign hold = stop | (|busy_after);

  // The controller's clock runs from the start to the return to B_IDLE. The lane flags change
  // only while a test runs and have settled by its end, so their pin registers share that clock.
  logic test_clk;

  prach_clock_gate u_test_gate (
    .clk         (clk),
    .enable      (stop),
    .test_enable (scan_en),
    .gated_clk   (test_clk)
  );

  // lane fail flag pin registers
  logic [3:0][3:0] fail_pin;

  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_pin <= '0;
    end else begin
      fail_pin <= lane_fail;
    end
  end

  // march C- position
  logic       group_256;
  logic [2:0] element;
  logic       second_op;
  logic [8:0] address;
  logic [8:0] last_address;
  logic       two_ops;
  logic       downward;
  logic       op_read;
  logic       op_value;
  logic       element_end;
  logic       next_downward;
  logic [4:0] wait_count;
  logic       drained;

  assign last_address = group_256 ? 9'd255 : 9'd511;
  assign two_ops = element != 3'd0 && element != 3'd5;
  assign downward = element == 3'd3 || element == 3'd4;
  assign next_downward = element == 3'd2 || element == 3'd3;
  assign op_read = element == 3'd5 || (two_ops && !second_op);
  assign op_value = (element == 3'd2 || element == 3'd4) ? ~second_op : (two_ops & second_op);
  assign element_end = downward ? address == 9'd0 : address == last_address;
  assign drained = lanes_quiet & orderer_idle & tracker_idle;

  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= B_IDLE;
      group_256   <= 1'b0;
      element     <= '0;
      second_op   <= 1'b0;
      address     <= '0;
      wait_count  <= '0;
      dpath_clear <= 1'b0;
      bist_en_512 <= 1'b0;
      bist_en_256 <= 1'b0;
      bist_read   <= 1'b0;
      bist_write  <= 1'b0;
      bist_addr   <= '0;
      bist_data   <= 1'b0;
      bist_clear  <= 1'b0;
      mbist_done  <= 1'b0;
      mbist_fail  <= 1'b0;
      fail_bits   <= '0;
    end else begin
      dpath_clear <= 1'b0;
      bist_clear  <= 1'b0;
      bist_read   <= 1'b0;
      bist_write  <= 1'b0;
      wait_count  <= wait_count + 5'd1;
      case (state)
        B_IDLE: begin
          if (start) begin
            state      <= B_DRAIN;
            mbist_done <= 1'b0;
            wait_count <= '0;
          end
        end

        // in-flight samples and commands settle before the test
        B_DRAIN: begin
          if (wait_count == 5'd31) begin
            wait_count <= wait_count;
            if (drained) begin
              state      <= B_PREPARE;
              bist_clear <= 1'b1;
              group_256  <= 1'b0;
              wait_count <= '0;
            end
          end
        end

        // enable rises two cycles after the last functional enable
        B_PREPARE: begin
          if (wait_count == 5'd1) begin
            bist_en_512 <= ~group_256;
            bist_en_256 <= group_256;
            state       <= B_ENTER;
            wait_count  <= '0;
          end
        end

        B_ENTER: begin
          if (wait_count == 5'd1) begin
            state     <= B_MARCH;
            element   <= '0;
            second_op <= 1'b0;
            address   <= '0;
          end
        end

        B_MARCH: begin
          bist_read  <= op_read;
          bist_write <= ~op_read;
          bist_addr  <= address;
          bist_data  <= op_value;
          if (two_ops && !second_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            if (!element_end) begin
              address <= downward ? address - 9'd1 : address + 9'd1;
            end else if (element == 3'd5) begin
              state      <= B_LEAVE;
              wait_count <= '0;
            end else begin
              element <= element + 3'd1;
              address <= next_downward ? last_address : 9'd0;
            end
          end
        end

        // two quiet cycles on each side of every enable change
        B_LEAVE: begin
          if (wait_count == 5'd2) begin
            bist_en_512 <= 1'b0;
            bist_en_256 <= 1'b0;
          end
          if (wait_count == 5'd4) begin
            wait_count <= '0;
            if (group_256) begin
              state <= B_SETTLE;
            end else begin
              group_256 <= 1'b1;
              state     <= B_PREPARE;
            end
          end
        end

        // lane flags come back through four registers and the collar
        B_SETTLE: begin
          if (wait_count == 5'd15) begin
            fail_bits  <= {tracker_fail, order_fail, fail_pin};
            mbist_fail <= tracker_fail | order_fail | (|fail_pin);
            state      <= B_RESET;
          end
        end

        B_RESET: begin
          dpath_clear <= 1'b1;
          state       <= B_CLEAR;
          wait_count  <= '0;
        end

        // the tracker shows its clear one cycle after the reset pulse
        B_CLEAR: begin
          if (wait_count == 5'd2) begin
            wait_count <= wait_count;
            if (!tracker_clearing) begin
              mbist_done <= 1'b1;
              state      <= B_IDLE;
            end
          end
        end

        default: begin
          state <= B_IDLE;
        end
      endcase
    end
  end

  // cycles from the start to mbist_done
  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      cycles <= '0;
    end else if (start) begin
      cycles <= 16'd1;
    end else if (cycles != 16'hFFFF) begin
      cycles <= cycles + 16'd1;
    end
  end

endmodule

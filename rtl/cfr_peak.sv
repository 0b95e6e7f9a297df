// Peak and output pass

module cfr_peak (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [1:0]   mode,
  input  logic [15:0]  threshold,
  output logic         done,
  output logic         busy,
  output logic         stall,
  output logic [3:0]   bank_ce,
  output logic [3:0]   bank_we,
  output logic [31:0]  bank_addr,
  output logic [135:0] bank_wdata,
  input  logic [135:0] bank_rdata,
  output logic         sb_ce,
  output logic         sb_we,
  output logic [7:0]   sb_addr,
  output logic [127:0] sb_wdata,
  input  logic [127:0] sb_rdata
);

  localparam logic [8:0] BEATS = 9'd256;

  // Bank of sample 4a, which sets the lane rotation of beat a
  function automatic logic [1:0] beat_rotation(input logic [7:0] address);
    return 2'(cfr_pkg::digitsum({address, 2'b00}));
  endfunction

  function automatic logic [15:0] sat16(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'h7fff;
    end
    if (value < -18'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // Mode decode
  logic residual_pass;
  logic bank_read;

  assign residual_pass = !mode[1];
  assign bank_read = (mode == 2'd1) || (mode == 2'd2);

  // Datapath clock
  logic clk_gated;

  cfr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (start || busy || !rst_n),
    .test_enable (scan_en),
    .clk_gated   (clk_gated)
  );

  // Slot phase
  // Reads are issued at the start edge and every second edge after it, and
  // writes at the edges in between.
  logic phase_q;
  logic read_edge;
  logic write_edge;

  assign read_edge = start || (busy && !phase_q);
  assign write_edge = busy && phase_q;

  // Issue and wait slots
  logic [8:0] issue_count_q;
  logic       hold_q;
  logic       hold_new;
  logic       issue_read;
  logic       take_hold;

  assign take_hold = read_edge && hold_q;
  assign issue_read = read_edge && !hold_q && (issue_count_q != BEATS);

  // Read pipeline flags: request, macro output, registered data, sum, power
  logic read_request_q;
  logic read_output_q;
  logic read_held_q;
  logic beat_load_q [4][2];
  logic beat_valid_q;
  logic power_valid_q;

  // Writes
  logic [8:0] write_count_q;
  logic       sb_write;
  logic       bank_write;
  logic       out_valid;
  logic       out_last;
  logic [1:0] out_lane;
  logic [33:0] out_r;

  assign sb_write = write_edge && read_held_q && !residual_pass;
  assign bank_write = out_last;

  // Control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      stall <= 1'b0;
      phase_q <= 1'b0;
      issue_count_q <= '0;
      hold_q <= 1'b0;
      read_request_q <= 1'b0;
      read_output_q <= 1'b0;
      read_held_q <= 1'b0;
      for (int lane = 0; lane < 4; lane++) begin
        beat_load_q[lane] <= '{1'b0, 1'b0};
      end
      beat_valid_q <= 1'b0;
      power_valid_q <= 1'b0;
      write_count_q <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
      end
      if (busy || start) begin
        phase_q <= !phase_q;
      end
      if (read_edge) begin
        stall <= take_hold;
      end
      if (take_hold) begin
        hold_q <= 1'b0;
      end
      if (hold_new) begin
        hold_q <= 1'b1;
      end
      if (issue_read) begin
        issue_count_q <= issue_count_q + 9'd1;
      end
      read_request_q <= issue_read;
      read_output_q <= read_request_q;
      read_held_q <= read_output_q;
      for (int lane = 0; lane < 4; lane++) begin
        beat_load_q[lane] <= '{read_output_q, read_output_q};
      end
      beat_valid_q <= read_held_q && residual_pass;
      power_valid_q <= beat_valid_q;
      if (sb_write || bank_write) begin
        write_count_q <= write_count_q + 9'd1;
      end

      // End of pass
      if (busy && (write_count_q == BEATS)) begin
        busy <= 1'b0;
        done <= 1'b1;
        stall <= 1'b0;
        phase_q <= 1'b0;
        issue_count_q <= '0;
        hold_q <= 1'b0;
        write_count_q <= '0;
      end
    end
  end

  // Memory enables
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sb_ce <= 1'b0;
      sb_we <= 1'b0;
      bank_ce <= '0;
      bank_we <= '0;
    end else begin
      sb_ce <= issue_read || sb_write;
      sb_we <= sb_write;
      bank_ce <= {4{(issue_read && bank_read) || bank_write}};
      bank_we <= {4{bank_write}};
    end
  end

  // Read rotation
  // Sample 4a+m sits in bank (digitsum(a)+m) mod 4. The select is kept once
  // for each lane and part, to hold its load low.
  logic [1:0] rotation_request_q;
  logic [1:0] rotation_output_q;
  logic [1:0] lane_select_q [4][2];
  logic       lane_bank_q [4];

  always_ff @(posedge clk_gated) begin
    if (issue_read) begin
      rotation_request_q <= beat_rotation(issue_count_q[7:0]);
    end
    rotation_output_q <= rotation_request_q;
    for (int lane = 0; lane < 4; lane++) begin
      for (int part = 0; part < 2; part++) begin
        lane_select_q[lane][part] <= rotation_output_q + 2'(lane);
      end
      lane_bank_q[lane] <= bank_read;
    end
  end

  // Read data
  logic [127:0] symbol_q;
  logic [135:0] cancel_q;

  always_ff @(posedge clk_gated) begin
    symbol_q <= sb_rdata;
    cancel_q <= bank_rdata;
  end

  // Sum with the cancellation signal
  logic signed [17:0] sum_re [4];
  logic signed [17:0] sum_im [4];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic signed [16:0] cancel_re;
      logic signed [16:0] cancel_im;
      cancel_re = lane_bank_q[lane] ? cancel_q[34*lane_select_q[lane][0] +: 17] : 17'sd0;
      cancel_im = lane_bank_q[lane] ? cancel_q[34*lane_select_q[lane][1] + 17 +: 17] : 17'sd0;
      sum_re[lane] = 18'(signed'(symbol_q[32*lane +: 16])) + 18'(cancel_re);
      sum_im[lane] = 18'(signed'(symbol_q[32*lane+16 +: 16])) + 18'(cancel_im);
    end
  end

  // Beat after the sum
  // The beat is held for two cycles, so that the queue can take it from here
  // after the power stage. The load enable is kept once for each lane and
  // part.
  logic [35:0] beat_y_q [4];

  always_ff @(posedge clk_gated) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (beat_load_q[lane][0]) begin
        beat_y_q[lane][17:0] <= sum_re[lane];
      end
      if (beat_load_q[lane][1]) begin
        beat_y_q[lane][35:18] <= sum_im[lane];
      end
    end
  end

  // Squared magnitude
  logic [34:0] power_q [4];

  always_ff @(posedge clk_gated) begin
    for (int lane = 0; lane < 4; lane++) begin
      power_q[lane] <= 35'($signed(beat_y_q[lane][17:0]) * $signed(beat_y_q[lane][17:0]))
                     + 35'($signed(beat_y_q[lane][35:18]) * $signed(beat_y_q[lane][35:18]));
    end
  end

  // Threshold square
  logic [15:0] threshold_q;
  logic [31:0] threshold_sq_q;

  always_ff @(posedge clk_gated) begin
    threshold_q <= threshold;
    threshold_sq_q <= threshold_q * threshold_q;
  end

  // Threshold compare
  logic [3:0] above;
  logic [2:0] above_count;

  always_comb begin
    above_count = '0;
    for (int lane = 0; lane < 4; lane++) begin
      above[lane] = power_q[lane] > 35'(threshold_sq_q);
      above_count = above_count + 3'(above[lane]);
    end
  end

  assign hold_new = power_valid_q && (above_count >= 3'd3);

  // Beat queue
  // A beat with three or four samples above the threshold feeds the scaler
  // for two slots. Its wait slot is taken at the next read edge, by which
  // time two more beats are in flight, so the queue holds two beats. Beats
  // enter and windows start at write edges.
  logic        entry_valid_q [2];
  logic [3:0]  entry_left_q [2];
  logic        entry_long_q [2];
  logic [35:0] entry_y_q [2][4];
  logic        write_pointer_q;
  logic        read_pointer_q;
  logic [1:0]  feed_cycle_q;

  logic        head_valid;
  logic [3:0]  head_left;
  logic        head_long;
  logic        feed_any;
  logic [1:0]  feed_lane;
  logic        window_end;

  assign head_valid = entry_valid_q[read_pointer_q];
  assign head_left = entry_left_q[read_pointer_q];
  assign head_long = entry_long_q[read_pointer_q];
  assign window_end = head_valid && (feed_cycle_q == (head_long ? 2'd3 : 2'd1));

  always_comb begin
    feed_any = |head_left;
    feed_lane = 2'd0;
    for (int lane = 3; lane >= 0; lane--) begin
      if (head_left[lane]) begin
        feed_lane = 2'(lane);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int entry = 0; entry < 2; entry++) begin
        entry_valid_q[entry] <= 1'b0;
        entry_left_q[entry] <= '0;
        entry_long_q[entry] <= 1'b0;
      end
      write_pointer_q <= 1'b0;
      read_pointer_q <= 1'b0;
      feed_cycle_q <= '0;
    end else begin
      // Feed the head beat, one sample a cycle
      if (head_valid) begin
        entry_left_q[read_pointer_q][feed_lane] <= 1'b0;
        feed_cycle_q <= window_end ? 2'd0 : feed_cycle_q + 2'd1;
        if (window_end) begin
          entry_valid_q[read_pointer_q] <= 1'b0;
          read_pointer_q <= !read_pointer_q;
        end
      end

      // Queue a new beat
      if (power_valid_q) begin
        entry_valid_q[write_pointer_q] <= 1'b1;
        entry_left_q[write_pointer_q] <= above;
        entry_long_q[write_pointer_q] <= above_count >= 3'd3;
        write_pointer_q <= !write_pointer_q;
      end
    end
  end

  always_ff @(posedge clk_gated) begin
    if (power_valid_q) begin
      entry_y_q[write_pointer_q] <= beat_y_q;
    end
  end

  // Scaler input
  logic        feed_valid_q;
  logic        feed_last_q;
  logic [1:0]  feed_lane_q;
  logic [35:0] feed_y_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_valid_q <= 1'b0;
      feed_last_q <= 1'b0;
    end else begin
      feed_valid_q <= head_valid && feed_any;
      feed_last_q <= window_end;
    end
  end

  always_ff @(posedge clk_gated) begin
    feed_lane_q <= feed_lane;
    feed_y_q <= entry_y_q[read_pointer_q][feed_lane];
  end

  cfr_scaler u_scaler (
    .clk       (clk_gated),
    .rst_n     (rst_n),
    .threshold (threshold_q),
    .in_valid  (feed_valid_q),
    .in_last   (feed_last_q),
    .in_lane   (feed_lane_q),
    .in_y      (feed_y_q),
    .out_valid (out_valid),
    .out_last  (out_last),
    .out_lane  (out_lane),
    .out_r     (out_r)
  );

  // Residual beat assembly
  // The residuals are collected in the bank write data, in bank order. The
  // next beat's first residual lands at the edge at which the bank takes the
  // word, so the word is cleared only then.
  logic [1:0] write_rotation_q;
  logic [1:0] out_bank;
  logic       word_taken_q;

  assign out_bank = out_lane + write_rotation_q;

  always_ff @(posedge clk_gated) begin
    if (bank_write) begin
      write_rotation_q <= beat_rotation(write_count_q[7:0] + 8'd1);
    end else if (!busy) begin
      write_rotation_q <= 2'd0;
    end
    word_taken_q <= bank_write || !busy;
  end

  // Memory addresses and write data
  // One address serves all four banks.
  logic [7:0] bank_address_q;

  assign bank_addr = {4{bank_address_q}};

  always_ff @(posedge clk_gated) begin
    if (issue_read) begin
      sb_addr <= issue_count_q[7:0];
      bank_address_q <= issue_count_q[7:0];
    end
    if (sb_write) begin
      sb_addr <= write_count_q[7:0];
      for (int lane = 0; lane < 4; lane++) begin
        sb_wdata[32*lane +: 32] <= {sat16(sum_im[lane]), sat16(sum_re[lane])};
      end
    end
    if (bank_write) begin
      bank_address_q <= write_count_q[7:0];
    end
    for (int bank = 0; bank < 4; bank++) begin
      if (out_valid && (out_bank == 2'(bank))) begin
        bank_wdata[34*bank +: 34] <= out_r;
      end else if (word_taken_q) begin
        bank_wdata[34*bank +: 34] <= '0;
      end
    end
  end

  // Hold the checks until the reset has acted. The two-state flags start at zero,
  // also from random starts, and synthesis drops them because only the checks
  // read them. The second flag lags by one edge, because disable iff takes current
  // values and would otherwise open the checks at the reset edge itself.
  bit reset_seen;
  bit checks_on;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    checks_on <= reset_seen;
  end

  // Port rules
  // The slot parity keeps reads and writes apart on every memory.
  read_write_apart: assert property (@(posedge clk) disable iff (!checks_on || !rst_n)
    !(issue_read && (sb_write || bank_write)));
  bank_write_slot: assert property (@(posedge clk) disable iff (!checks_on || !rst_n)
    bank_write |-> write_edge);
  queue_room: assert property (@(posedge clk) disable iff (!checks_on || !rst_n)
    power_valid_q |-> (!entry_valid_q[write_pointer_q] || (window_end && (write_pointer_q == read_pointer_q))));
  queue_slot: assert property (@(posedge clk) disable iff (!checks_on || !rst_n)
    power_valid_q |-> write_edge);
  one_wait: assert property (@(posedge clk) disable iff (!checks_on || !rst_n)
    hold_new |-> !hold_q);

endmodule

// Transform engine

module cfr_transform
  import cfr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic         inverse,
  input  logic [255:0] mask,
  output logic         done,
  output logic         busy,
  output logic [3:0]   bank_ce,
  output logic [3:0]   bank_we,
  output logic [31:0]  bank_addr,
  output logic [135:0] bank_wdata,
  input  logic [135:0] bank_rdata,
  output logic         tw_ce,
  output logic [7:0]   tw_addr,
  input  logic [127:0] tw_rdata
);

  // Token positions, in cycles after the read request is registered
  localparam int READ_SELECT_POSITION = 2;
  localparam int SHIFT_POSITION = 8;
  localparam int WRITE_SELECT_POSITION = 9;
  localparam int WRITE_POSITION = TRANSFORM_LATENCY - 1;
  localparam logic [2:0] LAST_STAGE = 3'(STAGES - 1);

  // Copy each lane and bank select for every nine bits of a word, which keeps a select under 32 loads
  localparam int SLICE_BITS = 9;
  localparam int SLICES = (WORD_WIDTH + SLICE_BITS - 1) / SLICE_BITS;

  // Run state
  logic                   inverse_q;
  logic                   inverse_tap_q;
  logic                   finished_q;
  logic                   draining_q;
  logic                   select_slot_q;
  logic [2:0]             stage_q;
  logic [BUTTERFLIES-1:0] pending_q;
  logic                   negate_for_real_q [1:LANES-1];
  logic                   negate_for_imag_q [1:LANES-1];

  // Butterfly selection
  logic [15:0]            group_pending;
  logic [15:0]            group_single;
  logic [3:0]             first_group;
  logic [15:0]            first_group_pending;
  logic [7:0]             first_butterfly;
  logic [BUTTERFLIES-1:0] pending_cleared;
  logic                   stage_empty;
  logic                   stage_last;
  logic [2:0]             next_stage;
  logic                   pipeline_clear;
  logic                   select_now;
  logic                   done_now;

  // Selected butterfly
  logic                   selected_q;
  logic [7:0]             selected_butterfly_q [BANKS];
  logic [2:0]             selected_digit_q [BANKS];
  logic [7:0]             selected_entry_q;
  logic [1:0]             read_lane [BANKS];
  logic [7:0]             read_address [BANKS];

  // Butterflies in flight
  logic [WRITE_POSITION-1:0] token_valid_q;
  logic [7:0]             token_butterfly_q [WRITE_POSITION];
  logic [2:0]             token_digit_q [WRITE_POSITION];
  logic [1:0]             token_rotation_q [WRITE_POSITION];

  // Controls taken from the tokens
  logic [BANKS-1:0]       read_select_q [LANES][SLICES];
  logic [2*LANES-1:0]     shift_q;
  logic [LANES-1:0]       write_select_q [BANKS][SLICES];
  logic                   write_due_q [BANKS];
  logic [7:0]             write_butterfly_q [BANKS];
  logic [2:0]             write_digit_q [BANKS];
  logic [1:0]             write_lane_q [BANKS];
  logic [7:0]             write_address [BANKS];

  // Datapath
  logic                   clk_gated;
  logic [135:0]           read_word_q;
  logic [95:0]            twiddle_word_q;
  logic [WORD_WIDTH-1:0]  lane_word [LANES];
  logic [WORD_WIDTH-1:0]  lane0_q [4];
  logic [37:0]            twiddled [1:LANES-1];
  logic [135:0]           butterfly_result;
  logic [135:0]           write_word;
  logic [135:0]           write_word_q;
  logic                   unused_twiddle_bits;

  // Find the butterfly digit of a stage
  function automatic logic [2:0] stage_digit(input logic inverse_transform, input logic [2:0] stage);
    return inverse_transform ? stage : LAST_STAGE - stage;
  endfunction

  // Tell whether a stage runs only the marked butterflies
  function automatic logic pruned(input logic inverse_transform, input logic [2:0] stage);
    return inverse_transform ? (stage == 3'd0) : (stage == LAST_STAGE);
  endfunction

  // Find the twiddle entry of a butterfly
  function automatic logic [7:0] twiddle_entry(input logic inverse_transform, input logic [2:0] stage,
                                               input logic [7:0] butterfly);
    case (stage)
      3'd0: return 8'd0;
      3'd1: return inverse_transform ? {butterfly[1:0], 6'd0} : {butterfly[7:6], 6'd0};
      3'd2: return inverse_transform ? {butterfly[3:0], 4'd0} : {butterfly[5:4], butterfly[7:6], 4'd0};
      3'd3: return inverse_transform ? {butterfly[5:0], 2'd0} : {butterfly[3:2], butterfly[5:4], butterfly[7:6], 2'd0};
      default: return inverse_transform ? butterfly : {butterfly[1:0], butterfly[3:2], butterfly[5:4], butterfly[7:6]};
    endcase
  endfunction

  // Find the lowest set bit of 16
  function automatic logic [3:0] lowest_set(input logic [15:0] bits);
    logic [3:0] index;
    index = 4'd0;
    for (int position = 15; position >= 0; position--) begin
      if (bits[position]) begin
        index = 4'(position);
      end
    end
    return index;
  endfunction

  // Find the bank rotation of a butterfly
  function automatic logic [1:0] rotation(input logic [7:0] butterfly);
    return 2'(digitsum(10'(butterfly)));
  endfunction

  // Tell whether at most one bit of 16 is set
  function automatic logic at_most_one(input logic [15:0] bits);
    return !(|(bits & (bits - 16'd1)));
  endfunction

  // Make a one-hot select
  function automatic logic [3:0] one_hot(input logic [1:0] number);
    return 4'b0001 << number;
  endfunction

  // Find the butterfly output that a bank takes.
  // The IFFT swaps X1 and X3, which turns t1 - j*t3 into t1 + j*t3.
  function automatic logic [3:0] write_select(input logic inverse_transform, input logic [1:0] bank,
                                              input logic [1:0] bank_rotation);
    logic [1:0] index;
    index = bank - bank_rotation;
    index[1] = index[1] ^ (inverse_transform & index[0]);
    return one_hot(index);
  endfunction

  // Run, stage order and drain
  assign next_stage = stage_q + 3'd1;
  assign pipeline_clear = !(|token_valid_q);
  assign select_now = busy && select_slot_q && !finished_q && (!draining_q || pipeline_clear);
  assign done_now = busy && finished_q && !selected_q && pipeline_clear && !write_due_q[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      finished_q <= 1'b0;
      draining_q <= 1'b0;
      select_slot_q <= 1'b0;
    end else begin
      done <= done_now;
      select_slot_q <= busy && !select_slot_q;
      if (start && !busy) begin
        busy <= 1'b1;
        finished_q <= 1'b0;
        draining_q <= 1'b0;
        select_slot_q <= 1'b1;
      end
      if (done_now) begin
        busy <= 1'b0;
      end
      if (select_now) begin
        draining_q <= 1'b0;
      end
      if (select_now && stage_last && stage_q == LAST_STAGE) begin
        finished_q <= 1'b1;
      end
      // Hold the first read of a pruned stage, and of the stage after it, until the last write before it.
      if (select_now && stage_last && stage_q != LAST_STAGE) begin
        draining_q <= pruned(inverse_q, stage_q) || pruned(inverse_q, next_stage);
      end
    end
  end

  // Capture the mode and load each stage's butterflies
  always_ff @(posedge clk) begin
    if (start && !busy) begin
      inverse_q <= inverse;
      inverse_tap_q <= inverse;
      stage_q <= 3'd0;
      pending_q <= inverse ? mask : '1;
      for (int lane = 1; lane < LANES; lane++) begin
        negate_for_real_q[lane] <= !inverse;
        negate_for_imag_q[lane] <= inverse;
      end
    end else if (select_now) begin
      pending_q <= pending_cleared;
      if (stage_last && stage_q != LAST_STAGE) begin
        stage_q <= next_stage;
        pending_q <= pruned(inverse_q, next_stage) ? mask : '1;
      end
    end
  end

  // Pick the lowest pending butterfly
  always_comb begin
    for (int group = 0; group < 16; group++) begin
      group_pending[group] = |pending_q[16 * group +: 16];
      group_single[group] = at_most_one(pending_q[16 * group +: 16]);
    end
  end

  assign first_group = lowest_set(group_pending);
  assign first_group_pending = pending_q[16 * first_group +: 16];
  assign first_butterfly = {first_group, lowest_set(first_group_pending)};
  assign pending_cleared = pending_q & (pending_q - 1'b1);
  assign stage_empty = !(|group_pending);
  assign stage_last = at_most_one(group_pending) && (&group_single);

  // Hold the selection for the read request, one copy per bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      selected_q <= 1'b0;
    end else begin
      selected_q <= select_now && !stage_empty;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      selected_butterfly_q[bank] <= first_butterfly;
      selected_digit_q[bank] <= stage_digit(inverse_q, stage_q);
    end
    selected_entry_q <= twiddle_entry(inverse_q, stage_q, first_butterfly);
  end

  // Pass the tokens along
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_valid_q <= '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        write_due_q[bank] <= 1'b0;
      end
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        write_due_q[bank] <= token_valid_q[WRITE_POSITION - 1];
      end
      token_valid_q <= {token_valid_q[WRITE_POSITION-2:0], selected_q};
    end
  end

  always_ff @(posedge clk) begin
    token_butterfly_q[0] <= selected_butterfly_q[0];
    token_digit_q[0] <= selected_digit_q[0];
    token_rotation_q[0] <= rotation(selected_butterfly_q[0]);
    for (int position = 1; position < WRITE_POSITION; position++) begin
      token_butterfly_q[position] <= token_butterfly_q[position - 1];
      token_digit_q[position] <= token_digit_q[position - 1];
      token_rotation_q[position] <= token_rotation_q[position - 1];
    end
  end

  // Copy the lane selects, shifts and write addresses for every lane, bank and slice
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        read_select_q[lane][slice] <= one_hot(token_rotation_q[READ_SELECT_POSITION - 1] + 2'(lane));
      end
    end
    for (int part = 0; part < 2 * LANES; part++) begin
      shift_q[part] <= !inverse_tap_q || token_digit_q[SHIFT_POSITION - 1] == LAST_STAGE;
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        write_select_q[bank][slice] <= write_select(inverse_tap_q, 2'(bank),
                                                    token_rotation_q[WRITE_SELECT_POSITION - 1]);
      end
      write_butterfly_q[bank] <= token_butterfly_q[WRITE_POSITION - 1];
      write_digit_q[bank] <= token_digit_q[WRITE_POSITION - 1];
      write_lane_q[bank] <= 2'(bank) - token_rotation_q[WRITE_POSITION - 1];
    end
  end

  // Form the bank addresses
  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_address
    assign read_lane[bank] = 2'(bank) - rotation(selected_butterfly_q[bank]);

    cfr_transform_address u_read_address (
      .digit     (selected_digit_q[bank]),
      .butterfly (selected_butterfly_q[bank]),
      .lane      (read_lane[bank]),
      .address   (read_address[bank])
    );

    cfr_transform_address u_write_address (
      .digit     (write_digit_q[bank]),
      .butterfly (write_butterfly_q[bank]),
      .lane      (write_lane_q[bank]),
      .address   (write_address[bank])
    );
  end

  // Request reads and writes on alternate cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ce <= '0;
      bank_we <= '0;
      tw_ce <= 1'b0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        bank_ce[bank] <= selected_q || write_due_q[bank];
        bank_we[bank] <= write_due_q[bank];
      end
      tw_ce <= selected_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_addr[8 * bank +: 8] <= write_due_q[bank] ? write_address[bank] : read_address[bank];
    end
    tw_addr <= selected_entry_q;
  end

  // Gate the datapath clock
  cfr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy || !rst_n),
    .test_enable (scan_en),
    .clk_gated   (clk_gated)
  );

  // Register the read data at once
  always_ff @(posedge clk_gated) begin
    read_word_q <= bank_rdata;
    twiddle_word_q <= tw_rdata[95:0];
  end

  assign unused_twiddle_bits = ^tw_rdata[127:96];

  // Give each lane its bank
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int position = 0; position < WORD_WIDTH; position++) begin
        lane_word[lane][position] = 1'b0;
        for (int bank = 0; bank < BANKS; bank++) begin
          lane_word[lane][position] |= read_select_q[lane][position / SLICE_BITS][bank]
                                       & read_word_q[WORD_WIDTH * bank + position];
        end
      end
    end
  end

  // Delay input 0 to meet the twiddled inputs
  always_ff @(posedge clk_gated) begin
    lane0_q[0] <= lane_word[0];
    for (int rank = 1; rank < 4; rank++) begin
      lane0_q[rank] <= lane0_q[rank - 1];
    end
  end

  // Multiply inputs 1 to 3
  for (genvar lane = 1; lane < LANES; lane++) begin : gen_twiddle
    cfr_twiddle_multiplier u_twiddle_multiplier (
      .clk             (clk_gated),
      .data            (lane_word[lane]),
      .twiddle         (twiddle_word_q[32 * (lane - 1) +: 32]),
      .negate_for_real (negate_for_real_q[lane]),
      .negate_for_imag (negate_for_imag_q[lane]),
      .product         (twiddled[lane])
    );
  end

  cfr_butterfly u_butterfly (
    .clk    (clk_gated),
    .input0 (lane0_q[3]),
    .input1 (twiddled[1]),
    .input2 (twiddled[2]),
    .input3 (twiddled[3]),
    .shift  (shift_q),
    .result (butterfly_result)
  );

  // Give each bank its output
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int position = 0; position < WORD_WIDTH; position++) begin
        write_word[WORD_WIDTH * bank + position] = 1'b0;
        for (int index = 0; index < LANES; index++) begin
          write_word[WORD_WIDTH * bank + position] |= write_select_q[bank][position / SLICE_BITS][index]
                                                      & butterfly_result[WORD_WIDTH * index + position];
        end
      end
    end
  end

  always_ff @(posedge clk_gated) begin
    write_word_q <= write_word;
    bank_wdata <= write_word_q;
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

  // Check the bank schedule
  always_ff @(posedge clk) begin
    if (checks_on && rst_n) begin
      assert (!(selected_q && write_due_q[0]))
        else $error("transform: read and write requested in one cycle");
    end
  end

  // Nest $past to stay within the tick count that Verilator takes without a warning.
  write_after_read: assert property (
    @(posedge clk) disable iff (!checks_on || !rst_n)
    bank_we != 4'd0 |-> bank_ce == 4'hF && bank_we == 4'hF &&
                        $past($past({bank_ce, bank_we, bank_addr}), TRANSFORM_LATENCY - 1) == {4'hF, 4'h0, bank_addr}
  ) else $error("transform: write at %h without a read %0d cycles before", bank_addr, TRANSFORM_LATENCY);

endmodule

// Tone load and update

module cfr_gradient (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         load_start,
  output logic         load_done,
  input  logic         update_start,
  input  logic         first,
  output logic         update_done,
  output logic         busy,
  output logic [255:0] mask,
  output logic         tt_ce,
  output logic         tt_we,
  output logic [5:0]   tt_addr,
  output logic [255:0] tt_wdata,
  input  logic [255:0] tt_rdata,
  output logic [3:0]   bank_ce,
  output logic [3:0]   bank_we,
  output logic [31:0]  bank_addr,
  output logic [135:0] bank_wdata,
  input  logic [135:0] bank_rdata
);

  localparam logic [6:0] TONES = 7'd64;

  // Bank and address of position rev(k)
  function automatic logic [7:0] tone_address(input logic [9:0] index);
    return 8'(cfr_pkg::rev(index) >> 2);
  endfunction

  function automatic logic [1:0] tone_bank(input logic [9:0] index);
    return 2'(cfr_pkg::digitsum(cfr_pkg::rev(index)));
  endfunction

  function automatic logic signed [17:0] sat18(input logic signed [20:0] value);
    if (value > 21'sd131071) begin
      return 18'h1ffff;
    end
    if (value < -21'sd131072) begin
      return 18'h20000;
    end
    return value[17:0];
  endfunction

  function automatic logic [16:0] sat17(input logic signed [17:0] value);
    if (value > 18'sd65535) begin
      return 17'h0ffff;
    end
    if (value < -18'sd65536) begin
      return 17'h10000;
    end
    return value[16:0];
  endfunction

  // Sequence
  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    GATHER,
    BETA,
    DIRECTION,
    MU,
    CLEAR_WAIT,
    STEP
  } state_t;

  state_t state_q;

  // Datapath clock
  logic clk_gated;

  cfr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (load_start || update_start || busy || !rst_n),
    .test_enable (scan_en),
    .clk_gated   (clk_gated)
  );

  // Tone load, one read a cycle
  logic [6:0] load_reads_q;
  logic       load_read;
  logic       load_request_q;
  logic       load_output_q;
  logic       load_shifted_q;

  assign load_read = (state_q == LOAD) && (load_reads_q != TONES);

  // Tone passes
  // Tone t is read and written back five cycles later. Reads take every
  // second cycle, so the writes fall in the cycles between.
  logic       tone_pass;
  logic [6:0] pass_reads_q;
  logic [6:0] pass_writes_q;
  logic       read_slot_q;
  logic       tone_read;
  logic       tone_write;
  logic       pass_finished;
  logic       tone_request_q;
  logic       tone_output_q;
  logic       word_valid_q;
  logic       scaled_valid_q;
  logic       result_valid_q;
  logic       square_valid_q;
  logic       word_load_q [7];
  logic       field_load_q [7];
  logic       result_load_q [2];

  assign tone_pass = (state_q == GATHER) || (state_q == DIRECTION) || (state_q == STEP);
  assign tone_read = tone_pass && read_slot_q && (pass_reads_q != TONES);
  assign tone_write = result_valid_q;
  assign pass_finished = tone_pass && (pass_writes_q == TONES) && !square_valid_q;

  // Bank clear, all four banks at one address a cycle
  logic       clear_active_q;
  logic       cleared_q;
  logic [7:0] clear_address_q;
  logic       clear_start;

  assign clear_start = tone_read && (state_q == GATHER) && (pass_reads_q == TONES - 7'd1);

  // Ratio divider
  logic        divide_start_q;
  logic        divide_done;
  logic [15:0] divide_quotient;
  logic [47:0] rho_q;
  logic [47:0] rho_prev_q;
  logic [47:0] sum_q;

  cfr_divider u_divider (
    .clk      (clk_gated),
    .rst_n    (rst_n),
    .start    (divide_start_q),
    .dividend (rho_q),
    .divisor  ((state_q == BETA) ? rho_prev_q : sum_q),
    .done     (divide_done),
    .quotient (divide_quotient)
  );

  // Control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      busy <= 1'b0;
      load_done <= 1'b0;
      update_done <= 1'b0;
      load_reads_q <= '0;
      load_request_q <= 1'b0;
      load_output_q <= 1'b0;
      load_shifted_q <= 1'b0;
      pass_reads_q <= '0;
      pass_writes_q <= '0;
      read_slot_q <= 1'b0;
      tone_request_q <= 1'b0;
      tone_output_q <= 1'b0;
      word_valid_q <= 1'b0;
      scaled_valid_q <= 1'b0;
      result_valid_q <= 1'b0;
      square_valid_q <= 1'b0;
      word_load_q <= '{default: 1'b0};
      field_load_q <= '{default: 1'b0};
      result_load_q <= '{default: 1'b0};
      clear_active_q <= 1'b0;
      cleared_q <= 1'b0;
      clear_address_q <= '0;
      divide_start_q <= 1'b0;
    end else begin
      load_done <= 1'b0;
      update_done <= 1'b0;
      divide_start_q <= 1'b0;

      // Load pipeline
      if (load_read) begin
        load_reads_q <= load_reads_q + 7'd1;
      end
      load_request_q <= load_read;
      load_output_q <= load_request_q;
      load_shifted_q <= load_output_q;

      // Tone pass pipeline
      if (tone_pass) begin
        read_slot_q <= !read_slot_q;
      end
      if (tone_read) begin
        pass_reads_q <= pass_reads_q + 7'd1;
      end
      if (tone_write) begin
        pass_writes_q <= pass_writes_q + 7'd1;
      end
      tone_request_q <= tone_read;
      tone_output_q <= tone_request_q;
      word_valid_q <= tone_output_q;
      scaled_valid_q <= word_valid_q;
      result_valid_q <= scaled_valid_q;
      square_valid_q <= result_valid_q;

      // Load enables of the tone word, one for each field part
      word_load_q <= '{default: tone_request_q};
      field_load_q <= '{default: word_valid_q};
      result_load_q <= '{default: scaled_valid_q};

      // Bank clear
      if (clear_start) begin
        clear_active_q <= 1'b1;
      end
      if (clear_active_q) begin
        clear_address_q <= clear_address_q + 8'd1;
        if (clear_address_q == 8'd255) begin
          clear_active_q <= 1'b0;
          cleared_q <= 1'b1;
        end
      end

      // Steps
      case (state_q)
        IDLE: begin
          if (load_start) begin
            state_q <= LOAD;
            busy <= 1'b1;
            load_reads_q <= '0;
          end else if (update_start) begin
            state_q <= GATHER;
            busy <= 1'b1;
            read_slot_q <= 1'b1;
            cleared_q <= 1'b0;
          end
        end
        LOAD: begin
          if ((load_reads_q == TONES) && !load_request_q && !load_output_q && !load_shifted_q) begin
            state_q <= IDLE;
            busy <= 1'b0;
            load_done <= 1'b1;
          end
        end
        GATHER: begin
          if (pass_finished) begin
            state_q <= first ? DIRECTION : BETA;
            divide_start_q <= !first;
            read_slot_q <= 1'b1;
            pass_reads_q <= '0;
            pass_writes_q <= '0;
          end
        end
        BETA: begin
          if (divide_done) begin
            state_q <= DIRECTION;
          end
        end
        DIRECTION: begin
          if (pass_finished) begin
            state_q <= MU;
            divide_start_q <= 1'b1;
            read_slot_q <= 1'b1;
            pass_reads_q <= '0;
            pass_writes_q <= '0;
          end
        end
        MU: begin
          if (divide_done) begin
            state_q <= cleared_q ? STEP : CLEAR_WAIT;
          end
        end
        CLEAR_WAIT: begin
          if (cleared_q) begin
            state_q <= STEP;
          end
        end
        STEP: begin
          if (pass_finished) begin
            state_q <= IDLE;
            busy <= 1'b0;
            update_done <= 1'b1;
            read_slot_q <= 1'b0;
            pass_reads_q <= '0;
            pass_writes_q <= '0;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Index copy
  // The 64 indices form a ring. The load shifts them in, and the gather and
  // the coefficient write each turn it once, taking tone t from its head.
  logic [9:0] index_q [64];
  logic [9:0] head_index;
  logic       ring_shift;
  logic       ring_turn;

  assign head_index = index_q[0];
  assign ring_turn = ((state_q == GATHER) && tone_read) || ((state_q == STEP) && tone_write);
  assign ring_shift = load_output_q || ring_turn;

  always_ff @(posedge clk_gated) begin
    if (ring_shift) begin
      for (int tone = 0; tone < 63; tone++) begin
        index_q[tone] <= index_q[tone+1];
      end
      index_q[63] <= load_output_q ? tt_rdata[9:0] : head_index;
    end
  end

  // Butterfly mask
  // Clear it in the first cycle of the load, three cycles before the first index
  // arrives. It is cleared from the load state and not from load_start, so that
  // the sequencer's register drives none of the 256 bits.
  logic mask_clear;

  assign mask_clear = (state_q == LOAD) && (load_reads_q == 7'd0);

  always_ff @(posedge clk_gated) begin
    if (mask_clear) begin
      mask <= '0;
    end else if (load_shifted_q) begin
      mask[tone_address(index_q[63])] <= 1'b1;
    end
  end

  // Tone word
  // The word is held for two cycles, so that the write data can be taken
  // from it after the arithmetic has read it. Parts 0 to 5 are the I and Q
  // parts of C, g and d.
  localparam int C_PART = 0;
  localparam int G_PART = 2;
  localparam int D_PART = 4;

  logic [9:0]  word_index_q;
  logic [17:0] word_part_q [6];

  always_ff @(posedge clk_gated) begin
    if (word_load_q[6]) begin
      word_index_q <= tt_rdata[9:0];
    end
    for (int part = 0; part < 6; part++) begin
      if (word_load_q[part]) begin
        word_part_q[part] <= tt_rdata[64 * (part / 2 + 1) + 18 * (part % 2) +: 18];
      end
    end
  end

  // Gathered gradient
  logic [1:0]  gather_bank_q;
  logic [1:0]  gather_select_q [2];
  logic [33:0] gather_word_q;

  always_ff @(posedge clk_gated) begin
    gather_bank_q <= tone_bank(head_index);
    gather_select_q[0] <= gather_bank_q;
    gather_select_q[1] <= gather_bank_q;
    gather_word_q[16:0] <= bank_rdata[34*gather_select_q[0] +: 17];
    gather_word_q[33:17] <= bank_rdata[34*gather_select_q[1] + 17 +: 17];
  end

  // Scaled direction: rnd(coefficient * d, 14)
  logic [15:0]        coefficient_q [2];
  logic signed [19:0] scaled_re_q;
  logic signed [19:0] scaled_im_q;
  logic signed [17:0] base_re_q;
  logic signed [17:0] base_im_q;
  logic signed [17:0] d_re;
  logic signed [17:0] d_im;

  assign d_re = word_part_q[D_PART];
  assign d_im = word_part_q[D_PART+1];

  always_ff @(posedge clk_gated) begin
    if ((state_q == IDLE) && update_start) begin
      coefficient_q[0] <= '0;
      coefficient_q[1] <= '0;
    end else if (divide_done) begin
      coefficient_q[0] <= divide_quotient;
      coefficient_q[1] <= divide_quotient;
    end
    scaled_re_q <= 20'((35'(d_re * $signed({1'b0, coefficient_q[0]})) + 35'sd8192) >>> 14);
    scaled_im_q <= 20'((35'(d_im * $signed({1'b0, coefficient_q[1]})) + 35'sd8192) >>> 14);
  end

  // Base of the sum: gathered g, stored g, or stored C (0 in iteration 1)
  always_ff @(posedge clk_gated) begin
    case (state_q)
      GATHER: begin
        base_re_q <= 18'(signed'(gather_word_q[16:0]));
        base_im_q <= 18'(signed'(gather_word_q[33:17]));
      end
      DIRECTION: begin
        base_re_q <= word_part_q[G_PART];
        base_im_q <= word_part_q[G_PART+1];
      end
      default: begin
        base_re_q <= first ? 18'sd0 : word_part_q[C_PART];
        base_im_q <= first ? 18'sd0 : word_part_q[C_PART+1];
      end
    endcase
  end

  // New g, d or C
  logic signed [17:0] result_re_q;
  logic signed [17:0] result_im_q;

  always_ff @(posedge clk_gated) begin
    if (state_q == STEP) begin
      result_re_q <= sat18(21'(base_re_q) - 21'(scaled_re_q));
      result_im_q <= sat18(21'(base_im_q) - 21'(scaled_im_q));
    end else begin
      result_re_q <= sat18(21'(base_re_q) + 21'(scaled_re_q));
      result_im_q <= sat18(21'(base_im_q) + 21'(scaled_im_q));
    end
  end

  // Inner products: rho in the gather, delta in the direction pass
  logic [35:0] square_sum_q;

  always_ff @(posedge clk_gated) begin
    square_sum_q <= 36'(result_re_q * result_re_q) + 36'(result_im_q * result_im_q);
    if (tone_pass && (pass_reads_q == 7'd0) && !square_valid_q) begin
      sum_q <= '0;
    end else if (square_valid_q && (state_q != STEP)) begin
      sum_q <= sum_q + 48'(square_sum_q);
    end
    if ((state_q == GATHER) && pass_finished) begin
      rho_q <= sum_q;
    end
    if (state_q == LOAD) begin
      rho_prev_q <= '0;
    end else if ((state_q == DIRECTION) && pass_finished) begin
      rho_prev_q <= rho_q;
    end
  end

  // Tone table requests
  logic [9:0]  write_index_q;
  logic [17:0] write_part_q [6];
  logic [2:0]  result_part;

  always_comb begin
    case (state_q)
      GATHER: result_part = 3'(G_PART);
      DIRECTION: result_part = 3'(D_PART);
      default: result_part = 3'(C_PART);
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tt_ce <= 1'b0;
      tt_we <= 1'b0;
    end else begin
      tt_ce <= load_read || tone_read || tone_write;
      tt_we <= tone_write;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (load_read) begin
      tt_addr <= load_reads_q[5:0];
    end else if (tone_read) begin
      tt_addr <= pass_reads_q[5:0];
    end else if (tone_write) begin
      tt_addr <= pass_writes_q[5:0];
    end

    // Take the unchanged fields, then the new one
    if (field_load_q[6]) begin
      write_index_q <= word_index_q;
    end
    for (int part = 0; part < 6; part++) begin
      if (field_load_q[part]) begin
        write_part_q[part] <= word_part_q[part];
      end
    end
    if (result_load_q[0]) begin
      write_part_q[result_part] <= result_re_q;
    end
    if (result_load_q[1]) begin
      write_part_q[result_part+1] <= result_im_q;
    end
  end

  assign tt_wdata = {28'd0, write_part_q[D_PART+1], write_part_q[D_PART],
                     28'd0, write_part_q[G_PART+1], write_part_q[G_PART],
                     28'd0, write_part_q[C_PART+1], write_part_q[C_PART],
                     54'd0, write_index_q};

  // Bank requests: gather reads, clear, coefficient writes
  logic gather_read;
  logic coefficient_write;

  assign gather_read = (state_q == GATHER) && tone_read;
  assign coefficient_write = (state_q == STEP) && tone_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ce <= '0;
      bank_we <= '0;
    end else begin
      bank_ce <= '0;
      bank_we <= '0;
      if (gather_read) begin
        bank_ce[tone_bank(head_index)] <= 1'b1;
      end
      if (clear_active_q) begin
        bank_ce <= 4'hf;
        bank_we <= 4'hf;
      end
      if (coefficient_write) begin
        bank_ce[tone_bank(head_index)] <= 1'b1;
        bank_we[tone_bank(head_index)] <= 1'b1;
      end
    end
  end

  // One address and one word serve all four banks
  logic [7:0]  bank_address_q;
  logic [33:0] bank_word_q;

  always_ff @(posedge clk_gated) begin
    if (gather_read || coefficient_write) begin
      bank_address_q <= tone_address(head_index);
    end else if (clear_active_q) begin
      bank_address_q <= clear_address_q;
    end
    if (coefficient_write) begin
      bank_word_q <= {sat17(result_im_q), sat17(result_re_q)};
    end else if (clear_active_q) begin
      bank_word_q <= '0;
    end
  end

  assign bank_addr = {4{bank_address_q}};
  assign bank_wdata = {4{bank_word_q}};

  // Unused tone word fields
  logic unused_fields;

  assign unused_fields = ^{tt_rdata[255:228], tt_rdata[191:164], tt_rdata[127:100], tt_rdata[63:10]};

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
  bank_read_write_apart: assert property (@(posedge clk) disable iff (!checks_on || !rst_n)
    !(gather_read && (clear_active_q || coefficient_write)));
  bank_one_writer: assert property (@(posedge clk) disable iff (!checks_on || !rst_n)
    !(clear_active_q && coefficient_write));
  table_read_write_apart: assert property (@(posedge clk) disable iff (!checks_on || !rst_n)
    !((load_read || tone_read) && tone_write));
  clear_before_write: assert property (@(posedge clk) disable iff (!checks_on || !rst_n)
    coefficient_write |-> cleared_q);

endmodule

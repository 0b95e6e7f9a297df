// Step-scale ECO: the logic that release 1.1 adds to the 1.0 netlist
//
// Each part takes the registers it reads as their QN (suffix _n) and the present next state of each register it
// changes (suffix _d), and gives that register's new next state (suffix _dnew). The new registers carry the names of
// the patched RTL, so that the equivalence check pairs them, and each new next state is the old one under a mux, in
// the same priority as the patched RTL. eco/logic/taps.tcl ties every port to the layout.

// Register block: STEP_SCALE at word 7, its read, and the OKAY answers of offset 0x01C
module cfr_step_scale_registers_patch (
  input  logic        cfg_clk,
  input  logic        cfg_reset_n_q_n,
  input  logic        aw_held_n,
  input  logic        w_held_n,
  input  logic        write_started_n,
  input  logic [9:0]  write_address_n,
  input  logic [15:0] write_data_n,
  input  logic        ar_held_n,
  input  logic        read_started_n,
  input  logic [9:0]  read_address_n,
  input  logic [15:0] rdata_d,
  input  logic        rresp_d,
  input  logic        bresp_d,
  output logic [15:0] rdata_dnew,
  output logic        rresp_dnew,
  output logic        bresp_dnew,
  output logic [15:0] step_scale
);

  localparam logic [9:0] STEP_SCALE = 10'h007;

  logic cfg_reset_n_q;
  logic write_step_scale;
  logic read_step_scale;

  assign cfg_reset_n_q = !cfg_reset_n_q_n;
  assign write_step_scale = !aw_held_n && !w_held_n && write_started_n && ~write_address_n == STEP_SCALE;
  assign read_step_scale = cfg_reset_n_q && !ar_held_n && read_started_n && ~read_address_n == STEP_SCALE;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_reset_n_q) begin
      step_scale <= 16'h4000;
    end else if (write_step_scale) begin
      step_scale <= ~write_data_n;
    end
  end

  assign rdata_dnew = read_step_scale ? step_scale : rdata_d;
  assign rresp_dnew = read_step_scale ? 1'b0 : rresp_d;
  assign bresp_dnew = cfg_reset_n_q && write_step_scale ? 1'b0 : bresp_d;

endmodule

// Sequencer: the scale through the ingest delay into the buffer of each symbol, and the one of the symbol in process
module cfr_step_scale_sequencer_patch (
  input  logic        clk,
  input  logic [15:0] step_scale,
  input  logic        symbol_first_n,
  input  logic [1:0]  ingest_ptr_n,
  input  logic [1:0]  process_ptr_n,
  output logic [15:0] update_scale
);

  logic [2:0][15:0] buffer_step_scale;
  logic [1:0][15:0] step_scale_delayed;
  logic [1:0]       ingest_ptr;
  logic [1:0]       process_ptr;

  assign ingest_ptr = ~ingest_ptr_n;
  assign process_ptr = ~process_ptr_n;

  always_ff @(posedge clk) begin
    step_scale_delayed[0] <= step_scale;
    step_scale_delayed[1] <= step_scale_delayed[0];
  end

  always_ff @(posedge clk) begin
    if (!symbol_first_n) begin
      buffer_step_scale[ingest_ptr] <= step_scale_delayed[1];
    end
  end

  // pointer value 3 reads entry 2, as for the threshold
  always_comb begin
    case (process_ptr)
      2'd0: update_scale = buffer_step_scale[0];
      2'd1: update_scale = buffer_step_scale[1];
      default: update_scale = buffer_step_scale[2];
    endcase
  end

endmodule

// Update: s in the direction's place when the step division ends, and mu_s into the step two edges later
module cfr_step_scale_gradient_patch (
  input  logic        clk,
  input  logic        rst_n_n,
  input  logic [2:0]  state_q_n,
  input  logic        divide_done_n,
  input  logic [19:0] scaled_re_q_n,
  input  logic [15:0] step_scale,
  input  logic [17:0] word_part_d,
  input  logic [15:0] coefficient0_d,
  input  logic [15:0] coefficient1_d,
  output logic [17:0] word_part_dnew,
  output logic [15:0] coefficient0_dnew,
  output logic [15:0] coefficient1_dnew
);

  localparam logic [2:0] MU = 3'd5;

  logic [1:0]  scale_q;
  logic        scale_load;
  logic [19:0] scaled_re_q;
  logic [15:0] scaled_step;

  assign scale_load = ~state_q_n == MU && !divide_done_n;
  assign scaled_re_q = ~scaled_re_q_n;
  assign scaled_step = |scaled_re_q[19:16] ? 16'hffff : scaled_re_q[15:0];

  always_ff @(posedge clk) begin
    if (rst_n_n) begin
      scale_q <= '0;
    end else begin
      scale_q <= {scale_q[0], scale_load};
    end
  end

  assign word_part_dnew = scale_load ? {2'b00, step_scale} : word_part_d;
  assign coefficient0_dnew = scale_q[1] ? scaled_step : coefficient0_d;
  assign coefficient1_dnew = scale_q[1] ? scaled_step : coefficient1_d;

endmodule

// The three parts, under the instance names of the units they join
module cfr_step_scale_patch (
  input  logic        core_clk_sequencer,
  input  logic        core_clk_gradient,
  input  logic        cfg_clk,
  input  logic        cfg_reset_n_q_n,
  input  logic        aw_held_n,
  input  logic        w_held_n,
  input  logic        write_started_n,
  input  logic [9:0]  write_address_n,
  input  logic [15:0] write_data_n,
  input  logic        ar_held_n,
  input  logic        read_started_n,
  input  logic [9:0]  read_address_n,
  input  logic [15:0] rdata_d,
  input  logic        rresp_d,
  input  logic        bresp_d,
  output logic [15:0] rdata_dnew,
  output logic        rresp_dnew,
  output logic        bresp_dnew,
  input  logic        symbol_first_n,
  input  logic [1:0]  ingest_ptr_n,
  input  logic [1:0]  process_ptr_n,
  input  logic        core_reset_n_q_n,
  input  logic [2:0]  state_q_n,
  input  logic        divide_done_n,
  input  logic [19:0] scaled_re_q_n,
  input  logic [17:0] word_part_d,
  input  logic [15:0] coefficient0_d,
  input  logic [15:0] coefficient1_d,
  output logic [17:0] word_part_dnew,
  output logic [15:0] coefficient0_dnew,
  output logic [15:0] coefficient1_dnew
);

  logic [15:0] step_scale;
  logic [15:0] update_scale;

  cfr_step_scale_registers_patch u_registers (
    .cfg_clk         (cfg_clk),
    .cfg_reset_n_q_n (cfg_reset_n_q_n),
    .aw_held_n       (aw_held_n),
    .w_held_n        (w_held_n),
    .write_started_n (write_started_n),
    .write_address_n (write_address_n),
    .write_data_n    (write_data_n),
    .ar_held_n       (ar_held_n),
    .read_started_n  (read_started_n),
    .read_address_n  (read_address_n),
    .rdata_d         (rdata_d),
    .rresp_d         (rresp_d),
    .bresp_d         (bresp_d),
    .rdata_dnew      (rdata_dnew),
    .rresp_dnew      (rresp_dnew),
    .bresp_dnew      (bresp_dnew),
    .step_scale      (step_scale)
  );

  cfr_step_scale_sequencer_patch u_sequencer (
    .clk            (core_clk_sequencer),
    .step_scale     (step_scale),
    .symbol_first_n (symbol_first_n),
    .ingest_ptr_n   (ingest_ptr_n),
    .process_ptr_n  (process_ptr_n),
    .update_scale   (update_scale)
  );

  cfr_step_scale_gradient_patch u_gradient (
    .clk               (core_clk_gradient),
    .rst_n_n           (core_reset_n_q_n),
    .state_q_n         (state_q_n),
    .divide_done_n     (divide_done_n),
    .scaled_re_q_n     (scaled_re_q_n),
    .step_scale        (update_scale),
    .word_part_d       (word_part_d),
    .coefficient0_d    (coefficient0_d),
    .coefficient1_d    (coefficient1_d),
    .word_part_dnew    (word_part_dnew),
    .coefficient0_dnew (coefficient0_dnew),
    .coefficient1_dnew (coefficient1_dnew)
  );

endmodule

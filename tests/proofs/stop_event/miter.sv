// Miter of the 1.7 register block against a mutant

`define BLOCK_OUTPUTS(side) \
  .s_axil_awready(side.s_axil_awready), .s_axil_wready(side.s_axil_wready), .s_axil_bresp(side.s_axil_bresp), \
  .s_axil_bvalid(side.s_axil_bvalid), .s_axil_arready(side.s_axil_arready), .s_axil_rdata(side.s_axil_rdata), \
  .s_axil_rresp(side.s_axil_rresp), .s_axil_rvalid(side.s_axil_rvalid), .irq(side.irq), .run(side.run), \
  .threshold(side.threshold), .iterations(side.iterations), .step_scale(side.step_scale), \
  .table_busy(side.table_busy), .tt_ce(side.tt_ce), .tt_we(side.tt_we), .tt_addr(side.tt_addr), \
  .tt_wdata(side.tt_wdata), .tw_ce(side.tw_ce), .tw_we(side.tw_we), .tw_addr(side.tw_addr), \
  .tw_wdata(side.tw_wdata)

`define SEQUENCER_OUTPUTS(side) \
  .accept(side.accept), .go(side.go), .ingest_ptr(side.ingest_ptr), .process_ptr(side.process_ptr), \
  .drain_ptr(side.drain_ptr), .transform_start(side.transform_start), \
  .transform_inverse(side.transform_inverse), .peak_start(side.peak_start), .peak_mode(side.peak_mode), \
  .peak_threshold(side.peak_threshold), .load_start(side.load_start), .update_start(side.update_start), \
  .update_first(side.update_first), .update_scale(side.update_scale), .bank_owner(side.bank_owner), \
  .busy(side.busy), .stopped(side.stopped), .tone_stopped(side.tone_stopped), \
  .twiddle_stopped(side.twiddle_stopped), .symbol_count(side.symbol_count), \
  .framing_count(side.framing_count), .last_iterations(side.last_iterations), \
  .last_stall(side.last_stall), .last_cycles(side.last_cycles), .symbol_done(side.symbol_done), \
  .framing(side.framing)

module stop_event_miter #(
  parameter int CORE_RESET_CYCLES = 8,
  parameter int CFG_RESET_CYCLES = 4
) (
  // Reset requests, seen at the pins one edge later
  input  logic         core_rst_request_n,
  input  logic         cfg_rst_request_n,

  // AXI4-Lite master
  input  logic [11:2]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  input  logic [31:0]  s_axil_wdata,
  input  logic         s_axil_wvalid,
  input  logic         s_axil_bready,
  input  logic [11:2]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  input  logic         s_axil_rready,

`ifdef SEQUENCER
  // Ingest, drain and units
  input  logic         symbol_first,
  input  logic         symbol_full,
  input  logic         symbol_abort,
  input  logic         in_symbol,
  input  logic         symbol_sent,
  input  logic         transform_done,
  input  logic         transform_busy,
  input  logic         peak_done,
  input  logic         peak_stall,
  input  logic         peak_busy,
  input  logic         load_done,
  input  logic         update_done,
  input  logic         gradient_busy,
`else
  // Core status
  input  logic         busy,
  input  logic         stopped,
  input  logic         stopped_copy,
  input  logic [15:0]  symbol_count,
  input  logic [15:0]  framing_count,
  input  logic [2:0]   last_iterations,
  input  logic [15:0]  last_stall,
  input  logic [15:0]  last_cycles,
  input  logic         symbol_done,
  input  logic         framing,
`endif

  // Table read data
  input  logic [9:0]   tt_rdata,
  input  logic [95:0]  tw_rdata
);

  typedef struct packed {
    logic         s_axil_awready;
    logic         s_axil_wready;
    logic [1:0]   s_axil_bresp;
    logic         s_axil_bvalid;
    logic         s_axil_arready;
    logic [31:0]  s_axil_rdata;
    logic [1:0]   s_axil_rresp;
    logic         s_axil_rvalid;
    logic         irq;
    logic         run;
    logic [15:0]  threshold;
    logic [2:0]   iterations;
    logic [15:0]  step_scale;
    logic         table_busy;
    logic         tt_ce;
    logic         tt_we;
    logic [5:0]   tt_addr;
    logic [255:0] tt_wdata;
    logic         tw_ce;
    logic         tw_we;
    logic [7:0]   tw_addr;
    logic [127:0] tw_wdata;
  } block_outputs_t;

  typedef struct packed {
    logic         accept;
    logic         go;
    logic [1:0]   ingest_ptr;
    logic [1:0]   process_ptr;
    logic [1:0]   drain_ptr;
    logic         transform_start;
    logic         transform_inverse;
    logic         peak_start;
    logic [1:0]   peak_mode;
    logic [15:0]  peak_threshold;
    logic         load_start;
    logic         update_start;
    logic         update_first;
    logic [15:0]  update_scale;
    logic [1:0]   bank_owner;
    logic         busy;
    logic         stopped;
    logic [7:0]   tone_stopped;
    logic         twiddle_stopped;
    logic [15:0]  symbol_count;
    logic [15:0]  framing_count;
    logic [2:0]   last_iterations;
    logic [15:0]  last_stall;
    logic [15:0]  last_cycles;
    logic         symbol_done;
    logic         framing;
  } sequencer_outputs_t;

  logic core_clk;
  logic cfg_clk;
  logic first_step;

  proof_clocks u_clocks (.core_clk, .cfg_clk, .first_step);

  // Reset pins, driven from a register on their own clock and low from the start
  logic       core_rst_n = 1'b0;
  logic       cfg_rst_n = 1'b0;
  logic [3:0] core_low_cycles = 4'd1;
  logic [3:0] cfg_low_cycles = 4'd1;

  always_ff @(posedge core_clk) begin
    core_rst_n <= core_rst_request_n;
    if (core_rst_request_n) begin
      core_low_cycles <= 4'd0;
    end else if (core_low_cycles != 4'd15) begin
      core_low_cycles <= core_low_cycles + 4'd1;
    end
  end

  always_ff @(posedge cfg_clk) begin
    cfg_rst_n <= cfg_rst_request_n;
    if (cfg_rst_request_n) begin
      cfg_low_cycles <= 4'd0;
    end else if (cfg_low_cycles != 4'd15) begin
      cfg_low_cycles <= cfg_low_cycles + 4'd1;
    end
  end

  // Hold each reset for its minimum length
  always_comb begin
    if (!core_rst_n && core_low_cycles < 4'(CORE_RESET_CYCLES)) begin
      assume (!core_rst_request_n);
    end
    if (!cfg_rst_n && cfg_low_cycles < 4'(CFG_RESET_CYCLES)) begin
      assume (!cfg_rst_request_n);
    end
  end

  // Register each reset once, as the top does
  logic core_reset_n_q = 1'b0;
  logic cfg_reset_n_q = 1'b0;

  always_ff @(posedge core_clk) begin
    core_reset_n_q <= core_rst_n;
  end

  always_ff @(posedge cfg_clk) begin
    cfg_reset_n_q <= cfg_rst_n;
  end

  // Reference and mutant on the same inputs
  block_outputs_t reference;
  block_outputs_t mutant;

`ifdef SEQUENCER
  sequencer_outputs_t reference_sequencer;
  sequencer_outputs_t mutant_sequencer;

  stop_event_scope u_reference (.*, `BLOCK_OUTPUTS(reference), `SEQUENCER_OUTPUTS(reference_sequencer));
  stop_event_scope_mutant u_mutant (.*, `BLOCK_OUTPUTS(mutant), `SEQUENCER_OUTPUTS(mutant_sequencer));
`else
  cfr_registers u_reference (.*, `BLOCK_OUTPUTS(reference));
  cfr_registers_mutant u_mutant (.*, `BLOCK_OUTPUTS(mutant));
`endif

  // Start both from the same power-up state
  always_comb begin
    if (first_step) begin
      `include "start_equal.svh"
    end
  end

  // Compare every output at every step
  always_comb begin
    assert (reference == mutant);
`ifdef SEQUENCER
    assert (reference_sequencer == mutant_sequencer);
`endif
`ifdef SAME_REGISTERS
    `include "same_registers.svh"
`endif
  end

`ifdef SEQUENCER
  // The copy that the event reads equals stopped from the first core edge on
  logic core_started = 1'b0;

  always_ff @(posedge core_clk) begin
    core_started <= 1'b1;
  end

  always_comb begin
    if (core_started) begin
      assert (u_reference.twiddle_stopped == u_reference.stopped);
    end
  end
`endif

endmodule

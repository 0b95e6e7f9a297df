// Register block with the sequencer

module stop_event_scope (
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         cfg_reset_n_q,
  input  logic         core_reset_n_q,

  // AXI4-Lite slave
  input  logic [11:2]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:2]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic         irq,

  // Settings
  output logic         run,
  output logic [15:0]  threshold,
  output logic [2:0]   iterations,
  output logic [15:0]  step_scale,
  output logic         table_busy,

  // Ingest, drain and units
  output logic         accept,
  input  logic         symbol_first,
  input  logic         symbol_full,
  input  logic         symbol_abort,
  input  logic         in_symbol,
  output logic         go,
  input  logic         symbol_sent,
  output logic [1:0]   ingest_ptr,
  output logic [1:0]   process_ptr,
  output logic [1:0]   drain_ptr,
  output logic         transform_start,
  output logic         transform_inverse,
  input  logic         transform_done,
  input  logic         transform_busy,
  output logic         peak_start,
  output logic [1:0]   peak_mode,
  output logic [15:0]  peak_threshold,
  input  logic         peak_done,
  input  logic         peak_stall,
  input  logic         peak_busy,
  output logic         load_start,
  input  logic         load_done,
  output logic         update_start,
  output logic         update_first,
  output logic [15:0]  update_scale,
  input  logic         update_done,
  input  logic         gradient_busy,
  output logic [1:0]   bank_owner,

  // Status
  output logic         busy,
  output logic         stopped,
  output logic [7:0]   tone_stopped,
  output logic         twiddle_stopped,
  output logic [15:0]  symbol_count,
  output logic [15:0]  framing_count,
  output logic [2:0]   last_iterations,
  output logic [15:0]  last_stall,
  output logic [15:0]  last_cycles,
  output logic         symbol_done,
  output logic         framing,

  // Tables
  output logic         tt_ce,
  output logic         tt_we,
  output logic [5:0]   tt_addr,
  output logic [255:0] tt_wdata,
  input  logic [9:0]   tt_rdata,
  output logic         tw_ce,
  output logic         tw_we,
  output logic [7:0]   tw_addr,
  output logic [127:0] tw_wdata,
  input  logic [95:0]  tw_rdata
);

  // Connect the two units as the top does
  cfr_registers u_registers (
    .cfg_clk, .cfg_rst_n, .cfg_reset_n_q, .core_clk, .core_reset_n_q,
    .s_axil_awaddr, .s_axil_awvalid, .s_axil_awready, .s_axil_wdata, .s_axil_wvalid, .s_axil_wready,
    .s_axil_bresp, .s_axil_bvalid, .s_axil_bready, .s_axil_araddr, .s_axil_arvalid, .s_axil_arready,
    .s_axil_rdata, .s_axil_rresp, .s_axil_rvalid, .s_axil_rready, .irq,
    .run, .threshold, .iterations, .step_scale,
    .busy, .stopped, .stopped_copy(twiddle_stopped), .symbol_count, .framing_count, .last_iterations,
    .last_stall, .last_cycles, .symbol_done, .framing, .table_busy,
    .tt_ce, .tt_we, .tt_addr, .tt_wdata, .tt_rdata, .tw_ce, .tw_we, .tw_addr, .tw_wdata, .tw_rdata
  );

  cfr_sequencer u_sequencer (
    .clk(core_clk), .rst_n(core_reset_n_q),
    .run, .threshold, .iterations, .step_scale, .table_busy,
    .accept, .symbol_first, .symbol_full, .symbol_abort, .in_symbol, .go, .symbol_sent,
    .ingest_ptr, .process_ptr, .drain_ptr,
    .transform_start, .transform_inverse, .transform_done, .transform_busy,
    .peak_start, .peak_mode, .peak_threshold, .peak_done, .peak_stall, .peak_busy,
    .load_start, .load_done, .update_start, .update_first, .update_scale, .update_done, .gradient_busy,
    .bank_owner, .busy, .stopped, .tone_stopped, .twiddle_stopped, .symbol_count, .framing_count,
    .last_iterations, .last_stall, .last_cycles, .symbol_done, .framing
  );

endmodule

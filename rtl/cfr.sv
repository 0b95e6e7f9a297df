// CFR engine top

module cfr (
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,

  // Input stream
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,

  // Output stream
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,

  // Register access
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  s_axil_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   s_axil_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  s_axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic         irq,

  // Scan
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  logic core_reset_n_q;
  logic cfg_reset_n_q;

  // Settings and status between the clocks
  logic        run;
  logic [15:0] threshold;
  logic [2:0]  iterations;
  logic        busy;
  logic        stopped;
  logic [7:0]  tone_stopped;
  logic        twiddle_stopped;
  logic [15:0] symbol_count;
  logic [15:0] framing_count;
  logic [2:0]  last_iterations;
  logic [15:0] last_stall;
  logic [15:0] last_cycles;
  logic        symbol_done;
  logic        framing;
  logic        table_busy;

  // Ingest and drain
  logic         accept;
  logic         symbol_first;
  logic         symbol_full;
  logic         symbol_abort;
  logic         in_symbol;
  logic         go;
  logic         symbol_sent;
  logic [1:0]   ingest_ptr;
  logic [1:0]   process_ptr;
  logic [1:0]   drain_ptr;
  logic         ingest_sb_ce;
  logic [7:0]   ingest_sb_addr;
  logic [127:0] ingest_sb_wdata;
  logic         drain_sb_ce;
  logic [7:0]   drain_sb_addr;
  logic [127:0] drain_sb_rdata;

  // Unit commands
  logic         transform_start;
  logic         transform_inverse;
  logic         transform_done;
  logic         transform_busy;
  logic         peak_start;
  logic [1:0]   peak_mode;
  logic [15:0]  peak_threshold;
  logic         peak_done;
  logic         peak_stall;
  logic         peak_busy;
  logic         load_start;
  logic         load_done;
  logic         update_start;
  logic         update_first;
  logic         update_done;
  logic         gradient_busy;
  logic [255:0] mask;
  logic [1:0]   bank_owner;

  // Peak pass on the symbol buffers
  logic         peak_sb_ce;
  logic         peak_sb_we;
  logic [7:0]   peak_sb_addr;
  logic [127:0] peak_sb_wdata;
  logic [127:0] peak_sb_rdata;

  // Bank bundles
  logic [3:0]   transform_bank_ce;
  logic [3:0]   transform_bank_we;
  logic [31:0]  transform_bank_addr;
  logic [135:0] transform_bank_wdata;
  logic [3:0]   peak_bank_ce;
  logic [3:0]   peak_bank_we;
  logic [31:0]  peak_bank_addr;
  logic [135:0] peak_bank_wdata;
  logic [3:0]   gradient_bank_ce;
  logic [3:0]   gradient_bank_we;
  logic [31:0]  gradient_bank_addr;
  logic [135:0] gradient_bank_wdata;
  logic [3:0]   bank_ce;
  logic [3:0]   bank_we;
  logic [31:0]  bank_addr;
  logic [135:0] bank_wdata;
  logic [135:0] bank_rdata;

  // Symbol buffers
  logic [2:0]        buffer_ce;
  logic [2:0]        buffer_we;
  logic [2:0][7:0]   buffer_addr;
  logic [2:0][127:0] buffer_wdata;
  logic [2:0][127:0] buffer_rdata;

  // Tables
  logic         registers_tt_ce;
  logic         registers_tt_we;
  logic [5:0]   registers_tt_addr;
  logic [255:0] registers_tt_wdata;
  logic         gradient_tt_ce;
  logic         gradient_tt_we;
  logic [5:0]   gradient_tt_addr;
  logic [255:0] gradient_tt_wdata;
  logic         tone_ce;
  logic         tone_we;
  logic [5:0]   tone_addr;
  logic [255:0] tone_wdata;
  logic [255:0] tone_rdata;
  logic         registers_tw_ce;
  logic         registers_tw_we;
  logic [7:0]   registers_tw_addr;
  logic [127:0] registers_tw_wdata;
  logic         transform_tw_ce;
  logic [7:0]   transform_tw_addr;
  logic         twiddle_ce;
  logic         twiddle_we;
  logic [7:0]   twiddle_addr;
  logic [127:0] twiddle_wdata;
  logic [127:0] twiddle_rdata;

  // Register each reset once in its own domain
  always_ff @(posedge core_clk) begin
    core_reset_n_q <= core_rst_n;
  end

  always_ff @(posedge cfg_clk) begin
    cfg_reset_n_q <= cfg_rst_n;
  end

  // Scan chains are stitched after placement
  assign scan_out = 8'd0;

  cfr_registers u_registers (
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_rst_n),
    .cfg_reset_n_q   (cfg_reset_n_q),
    .core_clk        (core_clk),
    .core_reset_n_q  (core_reset_n_q),
    .s_axil_awaddr   (s_axil_awaddr[11:2]),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_araddr   (s_axil_araddr[11:2]),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .irq             (irq),
    .run             (run),
    .threshold       (threshold),
    .iterations      (iterations),
    .busy            (busy),
    .stopped         (stopped),
    .symbol_count    (symbol_count),
    .framing_count   (framing_count),
    .last_iterations (last_iterations),
    .last_stall      (last_stall),
    .last_cycles     (last_cycles),
    .symbol_done     (symbol_done),
    .framing         (framing),
    .table_busy      (table_busy),
    .tt_ce           (registers_tt_ce),
    .tt_we           (registers_tt_we),
    .tt_addr         (registers_tt_addr),
    .tt_wdata        (registers_tt_wdata),
    .tt_rdata        (tone_rdata[9:0]),
    .tw_ce           (registers_tw_ce),
    .tw_we           (registers_tw_we),
    .tw_addr         (registers_tw_addr),
    .tw_wdata        (registers_tw_wdata),
    .tw_rdata        (twiddle_rdata[95:0])
  );

  cfr_sequencer u_sequencer (
    .clk               (core_clk),
    .rst_n             (core_reset_n_q),
    .run               (run),
    .threshold         (threshold),
    .iterations        (iterations),
    .table_busy        (table_busy),
    .accept            (accept),
    .symbol_first      (symbol_first),
    .symbol_full       (symbol_full),
    .symbol_abort      (symbol_abort),
    .in_symbol         (in_symbol),
    .go                (go),
    .symbol_sent       (symbol_sent),
    .ingest_ptr        (ingest_ptr),
    .process_ptr       (process_ptr),
    .drain_ptr         (drain_ptr),
    .transform_start   (transform_start),
    .transform_inverse (transform_inverse),
    .transform_done    (transform_done),
    .transform_busy    (transform_busy),
    .peak_start        (peak_start),
    .peak_mode         (peak_mode),
    .peak_threshold    (peak_threshold),
    .peak_done         (peak_done),
    .peak_stall        (peak_stall),
    .peak_busy         (peak_busy),
    .load_start        (load_start),
    .load_done         (load_done),
    .update_start      (update_start),
    .update_first      (update_first),
    .update_done       (update_done),
    .gradient_busy     (gradient_busy),
    .bank_owner        (bank_owner),
    .busy              (busy),
    .stopped           (stopped),
    .tone_stopped      (tone_stopped),
    .twiddle_stopped   (twiddle_stopped),
    .symbol_count      (symbol_count),
    .framing_count     (framing_count),
    .last_iterations   (last_iterations),
    .last_stall        (last_stall),
    .last_cycles       (last_cycles),
    .symbol_done       (symbol_done),
    .framing           (framing)
  );

  cfr_ingest u_ingest (
    .clk           (core_clk),
    .rst_n         (core_reset_n_q),
    .port_rst_n    (core_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .accept        (accept),
    .symbol_first  (symbol_first),
    .symbol_full   (symbol_full),
    .symbol_abort  (symbol_abort),
    .in_symbol     (in_symbol),
    .sb_ce         (ingest_sb_ce),
    .sb_addr       (ingest_sb_addr),
    .sb_wdata      (ingest_sb_wdata)
  );

  cfr_drain u_drain (
    .clk           (core_clk),
    .rst_n         (core_reset_n_q),
    .port_rst_n    (core_rst_n),
    .go            (go),
    .symbol_sent   (symbol_sent),
    .sb_ce         (drain_sb_ce),
    .sb_addr       (drain_sb_addr),
    .sb_rdata      (drain_sb_rdata),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast)
  );

  cfr_buffer_switch u_buffer_switch (
    .clk          (core_clk),
    .rst_n        (core_reset_n_q),
    .ingest_ptr   (ingest_ptr),
    .process_ptr  (process_ptr),
    .drain_ptr    (drain_ptr),
    .ingest_ce    (ingest_sb_ce),
    .ingest_addr  (ingest_sb_addr),
    .ingest_wdata (ingest_sb_wdata),
    .peak_ce      (peak_sb_ce),
    .peak_we      (peak_sb_we),
    .peak_addr    (peak_sb_addr),
    .peak_wdata   (peak_sb_wdata),
    .peak_rdata   (peak_sb_rdata),
    .drain_ce     (drain_sb_ce),
    .drain_addr   (drain_sb_addr),
    .drain_rdata  (drain_sb_rdata),
    .buffer_ce    (buffer_ce),
    .buffer_we    (buffer_we),
    .buffer_addr  (buffer_addr),
    .buffer_wdata (buffer_wdata),
    .buffer_rdata (buffer_rdata)
  );

  cfr_bank_switch u_bank_switch (
    .clk             (core_clk),
    .rst_n           (core_reset_n_q),
    .bank_owner      (bank_owner),
    .transform_ce    (transform_bank_ce),
    .transform_we    (transform_bank_we),
    .transform_addr  (transform_bank_addr),
    .transform_wdata (transform_bank_wdata),
    .peak_ce         (peak_bank_ce),
    .peak_we         (peak_bank_we),
    .peak_addr       (peak_bank_addr),
    .peak_wdata      (peak_bank_wdata),
    .gradient_ce     (gradient_bank_ce),
    .gradient_we     (gradient_bank_we),
    .gradient_addr   (gradient_bank_addr),
    .gradient_wdata  (gradient_bank_wdata),
    .bank_ce         (bank_ce),
    .bank_we         (bank_we),
    .bank_addr       (bank_addr),
    .bank_wdata      (bank_wdata)
  );

  cfr_transform u_transform (
    .clk        (core_clk),
    .rst_n      (core_reset_n_q),
    .scan_en    (scan_en),
    .start      (transform_start),
    .inverse    (transform_inverse),
    .mask       (mask),
    .done       (transform_done),
    .busy       (transform_busy),
    .bank_ce    (transform_bank_ce),
    .bank_we    (transform_bank_we),
    .bank_addr  (transform_bank_addr),
    .bank_wdata (transform_bank_wdata),
    .bank_rdata (bank_rdata),
    .tw_ce      (transform_tw_ce),
    .tw_addr    (transform_tw_addr),
    .tw_rdata   (twiddle_rdata)
  );

  cfr_peak u_peak (
    .clk        (core_clk),
    .rst_n      (core_reset_n_q),
    .scan_en    (scan_en),
    .start      (peak_start),
    .mode       (peak_mode),
    .threshold  (peak_threshold),
    .done       (peak_done),
    .busy       (peak_busy),
    .stall      (peak_stall),
    .bank_ce    (peak_bank_ce),
    .bank_we    (peak_bank_we),
    .bank_addr  (peak_bank_addr),
    .bank_wdata (peak_bank_wdata),
    .bank_rdata (bank_rdata),
    .sb_ce      (peak_sb_ce),
    .sb_we      (peak_sb_we),
    .sb_addr    (peak_sb_addr),
    .sb_wdata   (peak_sb_wdata),
    .sb_rdata   (peak_sb_rdata)
  );

  cfr_gradient u_gradient (
    .clk          (core_clk),
    .rst_n        (core_reset_n_q),
    .scan_en      (scan_en),
    .load_start   (load_start),
    .load_done    (load_done),
    .update_start (update_start),
    .first        (update_first),
    .update_done  (update_done),
    .busy         (gradient_busy),
    .mask         (mask),
    .tt_ce        (gradient_tt_ce),
    .tt_we        (gradient_tt_we),
    .tt_addr      (gradient_tt_addr),
    .tt_wdata     (gradient_tt_wdata),
    .tt_rdata     (tone_rdata),
    .bank_ce      (gradient_bank_ce),
    .bank_we      (gradient_bank_we),
    .bank_addr    (gradient_bank_addr),
    .bank_wdata   (gradient_bank_wdata),
    .bank_rdata   (bank_rdata)
  );

  // The tables belong to the register side while the engine is stopped. Each group
  // of selects takes its own copy of stopped, so that no copy drives more than 31
  // loads. Copy 0 serves the tone requests, copy 1 the index and copies 2 to 7 the
  // 18-bit parts of C, g and d.
  localparam int TONE_PARTS = 6;

  assign tone_ce = tone_stopped[0] ? registers_tt_ce : gradient_tt_ce;
  assign tone_we = tone_stopped[0] ? registers_tt_we : gradient_tt_we;
  assign tone_addr = tone_stopped[0] ? registers_tt_addr : gradient_tt_addr;

  // The bits outside the fields are zero from both sides and leave no select
  always_comb begin
    tone_wdata = stopped ? registers_tt_wdata : gradient_tt_wdata;
    tone_wdata[9:0] = tone_stopped[1] ? registers_tt_wdata[9:0] : gradient_tt_wdata[9:0];
    for (int part = 0; part < TONE_PARTS; part++) begin
      tone_wdata[64 * (part / 2 + 1) + 18 * (part % 2) +: 18] = tone_stopped[part + 2]
          ? registers_tt_wdata[64 * (part / 2 + 1) + 18 * (part % 2) +: 18]
          : gradient_tt_wdata[64 * (part / 2 + 1) + 18 * (part % 2) +: 18];
    end
  end

  assign twiddle_ce = twiddle_stopped ? registers_tw_ce : transform_tw_ce;
  assign twiddle_we = twiddle_stopped && registers_tw_we;
  assign twiddle_addr = twiddle_stopped ? registers_tw_addr : transform_tw_addr;
  assign twiddle_wdata = registers_tw_wdata;

  // Memories
  cfr_sram_256x128 u_symbol_buffer_0 (
    .clk   (core_clk),
    .ce    (buffer_ce[0]),
    .we    (buffer_we[0]),
    .addr  (buffer_addr[0]),
    .wdata (buffer_wdata[0]),
    .rdata (buffer_rdata[0])
  );

  cfr_sram_256x128 u_symbol_buffer_1 (
    .clk   (core_clk),
    .ce    (buffer_ce[1]),
    .we    (buffer_we[1]),
    .addr  (buffer_addr[1]),
    .wdata (buffer_wdata[1]),
    .rdata (buffer_rdata[1])
  );

  cfr_sram_256x128 u_symbol_buffer_2 (
    .clk   (core_clk),
    .ce    (buffer_ce[2]),
    .we    (buffer_we[2]),
    .addr  (buffer_addr[2]),
    .wdata (buffer_wdata[2]),
    .rdata (buffer_rdata[2])
  );

  cfr_sram_256x128 u_twiddle_table (
    .clk   (core_clk),
    .ce    (twiddle_ce),
    .we    (twiddle_we),
    .addr  (twiddle_addr),
    .wdata (twiddle_wdata),
    .rdata (twiddle_rdata)
  );

  cfr_sram_256x34 u_bank_0 (
    .clk   (core_clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[7:0]),
    .wdata (bank_wdata[33:0]),
    .rdata (bank_rdata[33:0])
  );

  cfr_sram_256x34 u_bank_1 (
    .clk   (core_clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[15:8]),
    .wdata (bank_wdata[67:34]),
    .rdata (bank_rdata[67:34])
  );

  cfr_sram_256x34 u_bank_2 (
    .clk   (core_clk),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[23:16]),
    .wdata (bank_wdata[101:68]),
    .rdata (bank_rdata[101:68])
  );

  cfr_sram_256x34 u_bank_3 (
    .clk   (core_clk),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[31:24]),
    .wdata (bank_wdata[135:102]),
    .rdata (bank_rdata[135:102])
  );

  cfr_sram_64x256 u_tone_table (
    .clk   (core_clk),
    .ce    (tone_ce),
    .we    (tone_we),
    .addr  (tone_addr),
    .wdata (tone_wdata),
    .rdata (tone_rdata)
  );

  // Hold the checks until the reset has acted. The two-state flags start at zero,
  // also from random starts, and synthesis drops them because only the checks
  // read them. The second flag lags by one edge, because disable iff takes current
  // values and would otherwise open the checks at the reset edge itself.
  bit reset_seen;
  bit checks_on;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n_q) begin
      reset_seen <= 1'b1;
    end
    checks_on <= reset_seen;
  end

  // Each table has one user at a time
  assert property (@(posedge core_clk) disable iff (!checks_on || core_reset_n_q !== 1'b1) stopped |-> !gradient_tt_ce && !transform_tw_ce);
  assert property (@(posedge core_clk) disable iff (!checks_on || core_reset_n_q !== 1'b1) registers_tt_ce || registers_tw_ce |-> stopped);

endmodule

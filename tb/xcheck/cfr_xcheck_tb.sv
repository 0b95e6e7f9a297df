// Four-state reset testbench
`timescale 1ns/1ps

module cfr_xcheck_tb;

  localparam int CORE_RESET_MIN = 8;
  localparam int CFG_RESET_MIN = 4;
  localparam int SETTLE_CYCLES = 16;

  int core_reset_cycles = CORE_RESET_MIN;
  int cfg_reset_cycles = CFG_RESET_MIN;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  logic         s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         s_axil_awready;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         irq;
  logic [7:0]   scan_out;

  // Every input idle and known, so that only the state can be unknown
  cfr dut (
    .core_clk       (core_clk),
    .cfg_clk        (cfg_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .s_axis_tdata   (128'd0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (1'b0),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b1),
    .m_axis_tlast   (m_axis_tlast),
    .s_axil_awaddr  (12'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'hf),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b1),
    .s_axil_araddr  (12'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b1),
    .irq            (irq),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // cfg_clk at half the core_clk rate, every rising edge on a rising edge of core_clk
  initial begin
    #5;
    forever begin
      core_clk = 1'b1;
      #5 core_clk = 1'b0;
      #5;
    end
  end
  initial begin
    #5;
    forever begin
      cfg_clk = 1'b1;
      #10 cfg_clk = 1'b0;
      #10;
    end
  end

  // Control outputs and the tied scan outputs
  function automatic string unknown_outputs();
    string names = "";
    if ($isunknown(s_axis_tready))  names = {names, " s_axis_tready"};
    if ($isunknown(m_axis_tvalid))  names = {names, " m_axis_tvalid"};
    if ($isunknown(m_axis_tlast))   names = {names, " m_axis_tlast"};
    if ($isunknown(s_axil_awready)) names = {names, " s_axil_awready"};
    if ($isunknown(s_axil_wready))  names = {names, " s_axil_wready"};
    if ($isunknown(s_axil_bvalid))  names = {names, " s_axil_bvalid"};
    if ($isunknown(s_axil_bresp))   names = {names, " s_axil_bresp"};
    if ($isunknown(s_axil_arready)) names = {names, " s_axil_arready"};
    if ($isunknown(s_axil_rvalid))  names = {names, " s_axil_rvalid"};
    if ($isunknown(s_axil_rresp))   names = {names, " s_axil_rresp"};
    if ($isunknown(irq))            names = {names, " irq"};
    if ($isunknown(scan_out))       names = {names, " scan_out"};
    return names;
  endfunction

  int failures = 0;
  int passes = 0;

  // Check the outputs at each falling core_clk edge for a number of cycles
  task automatic watch(string phase, int cycles);
    int bad = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      string names;
      @(negedge core_clk);
      names = unknown_outputs();
      if (names != "") begin
        if (bad < 5) $display("xcheck: %s, cycle %0d: unknown:%s", phase, cycle, names);
        bad++;
      end
    end
    if (bad == 0) begin
      $display("xcheck: %s PASS", phase);
      passes++;
    end else begin
      $display("xcheck: %s FAIL, %0d cycles with unknown outputs", phase, bad);
      failures++;
    end
  endtask

  // Hold a reset low over a number of its own rising edges, changing it at a falling core_clk edge
  task automatic pulse_core_reset(int edges);
    @(negedge core_clk) core_rst_n = 1'b0;
    repeat (edges) @(posedge core_clk);
    @(negedge core_clk) core_rst_n = 1'b1;
  endtask

  task automatic pulse_cfg_reset(int edges);
    @(negedge cfg_clk) cfg_rst_n = 1'b0;
    repeat (edges) @(posedge cfg_clk);
    @(negedge core_clk) cfg_rst_n = 1'b1;
  endtask

  initial begin
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("cfg_reset_cycles=%d", cfg_reset_cycles));
    $display("xcheck: core_rst_n for %0d core_clk cycles, cfg_rst_n for %0d cfg_clk cycles",
             core_reset_cycles, cfg_reset_cycles);

    // Both resets from the unknown start, released after their own lengths
    fork
      begin
        repeat (core_reset_cycles) @(posedge core_clk);
        @(negedge core_clk) core_rst_n = 1'b1;
      end
      begin
        repeat (cfg_reset_cycles) @(posedge cfg_clk);
        @(negedge core_clk) cfg_rst_n = 1'b1;
      end
    join
    $display("xcheck: both resets released at %0t", $time);
    watch("both resets", SETTLE_CYCLES);

    // Each reset alone, watched while it is low and after it
    fork
      pulse_core_reset(core_reset_cycles);
      watch("core reset alone, during", core_reset_cycles + 1);
    join
    watch("core reset alone, after", SETTLE_CYCLES);
    fork
      pulse_cfg_reset(cfg_reset_cycles);
      watch("cfg reset alone, during", 2 * cfg_reset_cycles + 1);
    join
    watch("cfg reset alone, after", SETTLE_CYCLES);

    $display("xcheck: %0d passed, %0d failed", passes, failures);
    if (failures > 0) $error("xcheck: %0d phases with unknown outputs", failures);
    $finish;
  end

endmodule

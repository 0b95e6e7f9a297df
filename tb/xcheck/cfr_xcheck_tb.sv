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

  // Judged outputs
  localparam int OUTPUTS = 12;
  localparam int SCAN_OUT = 11;
  localparam string OUTPUT_NAMES [OUTPUTS] = '{
    "s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "s_axil_awready", "s_axil_wready", "s_axil_bvalid",
    "s_axil_bresp", "s_axil_arready", "s_axil_rvalid", "s_axil_rresp", "irq", "scan_out"
  };

  // A stitched netlist drives scan_out from the last flip-flop of each chain, which need not have a reset, so
  // scan_out is left out there and the scan shift check covers it instead.
  bit scan_chains_stitched = 1'b0;
  bit [OUTPUTS-1:0] judged = '1;
  bit [OUTPUTS-1:0] ever_unknown = '0;

  function automatic bit [OUTPUTS-1:0] unknown_mask();
    bit [OUTPUTS-1:0] mask;
    mask[0]  = $isunknown(s_axis_tready);
    mask[1]  = $isunknown(m_axis_tvalid);
    mask[2]  = $isunknown(m_axis_tlast);
    mask[3]  = $isunknown(s_axil_awready);
    mask[4]  = $isunknown(s_axil_wready);
    mask[5]  = $isunknown(s_axil_bvalid);
    mask[6]  = $isunknown(s_axil_bresp);
    mask[7]  = $isunknown(s_axil_arready);
    mask[8]  = $isunknown(s_axil_rvalid);
    mask[9]  = $isunknown(s_axil_rresp);
    mask[10] = $isunknown(irq);
    mask[11] = $isunknown(scan_out);
    return mask & judged;
  endfunction

  function automatic string name_list(bit [OUTPUTS-1:0] mask);
    string names = "";
    for (int index = 0; index < OUTPUTS; index++)
      if (mask[index]) names = {names, " ", OUTPUT_NAMES[index]};
    return names;
  endfunction

  function automatic int unknown_bits(logic [127:0] value, int width);
    int count = 0;
    for (int index = 0; index < width; index++)
      if ($isunknown(value[index])) count++;
    return count;
  endfunction

  int failures = 0;
  int passes = 0;

  // Check the outputs at each falling core_clk edge for a number of cycles
  task automatic watch(string phase, int cycles);
    int bad = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      bit [OUTPUTS-1:0] mask;
      @(negedge core_clk);
      mask = unknown_mask();
      if (mask != 0) begin
        if (bad < 5) $display("xcheck: %s, cycle %0d: unknown:%s", phase, cycle, name_list(mask));
        ever_unknown |= mask;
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
    scan_chains_stitched = $test$plusargs("scan_chains_stitched");
    judged[SCAN_OUT] = !scan_chains_stitched;

    // Name every output judged and every one left out
    $display("xcheck: judged:%s", name_list(judged));
    $display("xcheck: left out: m_axis_tdata, data that m_axis_tvalid qualifies, with no reset in the RTL");
    $display("xcheck: left out: s_axil_rdata, data that s_axil_rvalid qualifies");
    if (scan_chains_stitched)
      $display("xcheck: left out: scan_out, driven by the last flip-flop of each chain, which need not have a reset");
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
    $display("xcheck: after both resets: m_axis_tdata %0d of 128 bits unknown, s_axil_rdata %0d of 32, scan_out %b",
             unknown_bits(m_axis_tdata, 128), unknown_bits({96'd0, s_axil_rdata}, 32), scan_out);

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

    if (ever_unknown != 0) $display("xcheck: unknown after reset:%s", name_list(ever_unknown));
    $display("xcheck: %0d passed, %0d failed", passes, failures);
    if (failures > 0) $error("xcheck: %0d phases with unknown outputs", failures);
    $finish;
  end

endmodule

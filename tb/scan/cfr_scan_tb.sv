// Scan shift testbench
`timescale 1ns/1ps

module cfr_scan_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD = 5.0;

  // Chain lengths and polarity come from the netlist trace as plusargs
  int length [CHAINS];
  bit invert [CHAINS];
  int extra = 256;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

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

  cfr dut (
    .core_clk       (core_clk),
    .cfg_clk        (cfg_clk),
    .core_rst_n     (1'b0),
    .cfg_rst_n      (1'b0),
    .s_axis_tdata   (128'd0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (1'b0),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b0),
    .m_axis_tlast   (m_axis_tlast),
    .s_axil_awaddr  (12'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  (12'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b0),
    .irq            (irq),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Both clocks at the shift period, rising together
  always #(PERIOD / 2) core_clk = ~core_clk;
  always #(PERIOD / 2) cfg_clk = ~cfg_clk;

  bit sent [CHAINS][$];
  int checked [CHAINS];
  int errors [CHAINS];

  initial begin
    int cycles;
    int longest;
    int failed;

    // Read the chains
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int polarity;
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "scan_shift: no length for chain %0d", chain);
      end
      if (!$value$plusargs($sformatf("invert_%0d=%%d", chain), polarity)) begin
        $fatal(1, "scan_shift: no polarity for chain %0d", chain);
      end
      invert[chain] = polarity[0];
      if (length[chain] > longest) longest = length[chain];
      $display("scan_shift: chain %0d, %0d flip-flops, %s", chain, length[chain],
               invert[chain] ? "inverting" : "not inverting");
    end
    void'($value$plusargs("extra=%d", extra));
    cycles = longest + extra;
    $display("scan_shift: shifting %0d cycles with scan_en high", cycles);

    // Sample each scan_out, then present the next bit, at every falling edge
    // After shift edge k + length the last flip-flop holds the bit sent before edge k + 1.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          logic expected;
          expected = sent[chain][cycle - length[chain]] ^ invert[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 5) begin
              $display("scan_shift: chain %0d, cycle %0d: scan_out is %b, expected %b", chain, cycle,
                       scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
        sent[chain].push_back(1'($urandom));
        scan_in[chain] = sent[chain][cycle];
      end
      if (cycle % 500 == 0) $display("scan_shift: cycle %0d of %0d", cycle, cycles);
    end

    // Report
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0 && checked[chain] > 0) begin
        $display("scan_shift: chain %0d PASS, %0d bits checked", chain, checked[chain]);
      end else begin
        $display("scan_shift: chain %0d FAIL, %0d of %0d bits wrong", chain, errors[chain], checked[chain]);
        failed++;
      end
    end
    $display("scan_shift: %0d passed, %0d failed", CHAINS - failed, failed);
    if (failed > 0) $error("scan_shift: %0d chains failed", failed);
    $finish;
  end

endmodule

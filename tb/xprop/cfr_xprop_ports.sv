// Unknown values at the ports
`timescale 1ns/1ps

module cfr_xprop_ports (
  input logic         core_clk,
  input logic         cfg_clk,
  input logic         core_rst_n,
  input logic         cfg_rst_n,
  input logic         s_axis_tready,
  input logic [127:0] m_axis_tdata,
  input logic         m_axis_tvalid,
  input logic         m_axis_tlast,
  input logic         s_axil_awready,
  input logic         s_axil_wready,
  input logic [1:0]   s_axil_bresp,
  input logic         s_axil_bvalid,
  input logic         s_axil_arready,
  input logic [31:0]  s_axil_rdata,
  input logic [1:0]   s_axil_rresp,
  input logic         s_axil_rvalid,
  input logic         irq,
  input logic [7:0]   scan_out
);

  typedef enum int {
    STREAM_CONTROL,
    STREAM_BEAT,
    REGISTER_CONTROL,
    WRITE_RESPONSE,
    READ_RESPONSE,
    INTERRUPT,
    SCAN,
    CHECKS
  } check_t;

  localparam int REPORTS = 4;

  string names [CHECKS] = '{
    "s_axis_tready, m_axis_tvalid",
    "m_axis_tdata, m_axis_tlast while m_axis_tvalid",
    "s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid",
    "s_axil_bresp while s_axil_bvalid",
    "s_axil_rdata, s_axil_rresp while s_axil_rvalid",
    "irq",
    "scan_out"
  };

  int cycle = 0;
  int checked = 0;
  int failures [CHECKS];
  int first_failure [CHECKS];
  bit core_seen = 1'b0;
  bit cfg_seen = 1'b0;
  bit core_out = 1'b0;
  bit cfg_out = 1'b0;

  initial begin
    foreach (failures[check]) begin
      failures[check] = 0;
      first_failure[check] = -1;
    end
  end

  // Note each reset at the edge that samples it
  always @(posedge core_clk) begin
    cycle++;
    if (core_rst_n !== 1'b1) core_seen = 1'b1;
  end

  always @(posedge cfg_clk) begin
    if (cfg_rst_n !== 1'b1) cfg_seen = 1'b1;
  end

  // Count an unknown value and report the first few
  function automatic void expect_known(check_t check, bit unknown);
    if (!unknown) return;
    failures[check]++;
    if (first_failure[check] < 0) first_failure[check] = cycle;
    if (failures[check] <= REPORTS)
      $display("[%0d] xprop: unknown value on %s (at %0.3f ns)", cycle, names[check], $realtime);
  endfunction

  // Sample at the falling edge
  always @(negedge core_clk) begin
    if (core_seen && core_rst_n === 1'b1) core_out = 1'b1;
    if (cfg_seen && cfg_rst_n === 1'b1) cfg_out = 1'b1;

    if (core_out) begin
      checked++;
      expect_known(STREAM_CONTROL, $isunknown({s_axis_tready, m_axis_tvalid}));
      expect_known(STREAM_BEAT, m_axis_tvalid === 1'b1 && $isunknown({m_axis_tdata, m_axis_tlast}));
    end

    if (cfg_out) begin
      expect_known(REGISTER_CONTROL,
                   $isunknown({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid}));
      expect_known(WRITE_RESPONSE, s_axil_bvalid === 1'b1 && $isunknown(s_axil_bresp));
      expect_known(READ_RESPONSE, s_axil_rvalid === 1'b1 && $isunknown({s_axil_rdata, s_axil_rresp}));
    end

    if (core_out && cfg_out) begin
      expect_known(INTERRUPT, $isunknown(irq));
      expect_known(SCAN, $isunknown(scan_out));
    end
  end

  // Print each check that failed and the total
  final begin
    int total;
    total = 0;
    foreach (failures[check]) begin
      total += failures[check];
      if (failures[check] > 0)
        $display("xprop: port %s unknown in %0d cycles, first at cycle %0d", names[check], failures[check],
                 first_failure[check]);
    end
    $display("xprop: ports checked in %0d cycles, %0d unknown", checked, total);
  end

endmodule

bind cfr cfr_xprop_ports xprop_ports (.*);

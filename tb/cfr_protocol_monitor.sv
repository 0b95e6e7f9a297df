// CFR port protocol monitor
`timescale 1ns/1ps

module cfr_protocol_monitor (
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tready,
  input  logic [127:0] m_axis_tdata,
  input  logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  input  logic         m_axis_tlast,
  input  logic         s_axil_awvalid,
  input  logic         s_axil_awready,
  input  logic         s_axil_wvalid,
  input  logic         s_axil_wready,
  input  logic [1:0]   s_axil_bresp,
  input  logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic         s_axil_arvalid,
  input  logic         s_axil_arready,
  input  logic [31:0]  s_axil_rdata,
  input  logic [1:0]   s_axil_rresp,
  input  logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  input  logic         irq,
  output int           errors
);

  // Inputs change between the rising and the falling edge, so the values at
  // the falling edge are the ones that the next rising edge samples.
  bit core_seen = 1'b0;
  bit cfg_seen = 1'b0;
  bit core_out = 1'b0;
  bit cfg_out = 1'b0;
  bit core_previous = 1'b1;
  bit cfg_previous = 1'b1;

  bit           output_held = 1'b0;
  logic [127:0] held_data;
  logic         held_last;
  bit           response_held = 1'b0;
  logic [1:0]   held_bresp;
  bit           read_held = 1'b0;
  logic [31:0]  held_rdata;
  logic [1:0]   held_rresp;

  int addresses_taken = 0;
  int data_taken = 0;
  int writes_open = 0;
  int reads_open = 0;

  initial errors = 0;

  function automatic void complain(string text);
    errors++;
    if (errors <= 10) $display("BENCH FAIL: %s (at %0.3f ns)", text, $realtime);
  endfunction

  always @(negedge core_clk) begin
    bit core_pin;
    bit cfg_pin;
    bit cfg_edge;
    bit aw;
    bit w;
    bit b;
    bit ar;
    bit r;

    core_pin = core_rst_n === 1'b1;
    cfg_pin = cfg_rst_n === 1'b1;
    cfg_edge = cfg_clk === 1'b0;

    // core ports at the coming core edge
    if (core_out) begin
      if ($isunknown(s_axis_tready) || $isunknown(m_axis_tvalid))
        complain("s_axis_tready or m_axis_tvalid is unknown after reset");
      if (m_axis_tvalid === 1'b1 && ($isunknown(m_axis_tdata) || $isunknown(m_axis_tlast)))
        complain("m_axis beat with unknown bits");
    end
    if (core_seen) begin
      if (!core_previous && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0))
        complain("s_axis_tready or m_axis_tvalid high while the core logic samples its reset");
      if (!core_previous && s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1)
        complain("s_axis beat taken while the core logic samples its reset");
      if (!core_previous && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1)
        complain("m_axis beat sent while the core logic samples its reset");
      if (output_held && !(m_axis_tvalid === 1'b1 && m_axis_tdata === held_data && m_axis_tlast === held_last))
        complain("m_axis beat withdrawn or changed before it was taken");
    end
    output_held = core_seen && core_pin && m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1;
    held_data = m_axis_tdata;
    held_last = m_axis_tlast;
    if (core_seen && core_pin) core_out = 1'b1;
    if (!core_pin) core_seen = 1'b1;
    core_previous = core_pin;

    // register ports at the coming cfg edge
    if (cfg_edge) begin
      aw = s_axil_awvalid === 1'b1 && s_axil_awready === 1'b1;
      w = s_axil_wvalid === 1'b1 && s_axil_wready === 1'b1;
      b = s_axil_bvalid === 1'b1 && s_axil_bready === 1'b1;
      ar = s_axil_arvalid === 1'b1 && s_axil_arready === 1'b1;
      r = s_axil_rvalid === 1'b1 && s_axil_rready === 1'b1;

      if (cfg_out) begin
        if ($isunknown({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid}))
          complain("AXI4-Lite ready or valid is unknown after reset");
        if (core_out && $isunknown(irq))
          complain("irq is unknown after reset");
        if (s_axil_bvalid === 1'b1 && $isunknown(s_axil_bresp))
          complain("write response with unknown bits");
        if (s_axil_rvalid === 1'b1 && ($isunknown(s_axil_rresp) || $isunknown(s_axil_rdata)))
          complain("read response with unknown bits");
      end
      if (cfg_seen) begin
        if (!cfg_previous && {s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid} !== 5'b0)
          complain("AXI4-Lite ready or valid high while the register logic samples its reset");
        if (!cfg_previous && (aw || w || b || ar || r))
          complain("AXI4-Lite transfer while the register logic samples its reset");
        if (response_held && !(s_axil_bvalid === 1'b1 && s_axil_bresp === held_bresp))
          complain("write response withdrawn or changed before it was taken");
        if (read_held && !(s_axil_rvalid === 1'b1 && s_axil_rdata === held_rdata && s_axil_rresp === held_rresp))
          complain("read response withdrawn or changed before it was taken");
        if (s_axil_bvalid === 1'b1 && writes_open == 0)
          complain("write response without an open write");
        if (s_axil_rvalid === 1'b1 && reads_open == 0)
          complain("read response without an open read");
      end

      // count open transfers
      if (aw) addresses_taken++;
      if (w) data_taken++;
      while (addresses_taken > 0 && data_taken > 0) begin
        addresses_taken--;
        data_taken--;
        writes_open++;
      end
      if (b && writes_open > 0) writes_open--;
      if (ar) reads_open++;
      if (r && reads_open > 0) reads_open--;

      // A transfer at the first edge of a reset is discarded.
      if (!cfg_pin) begin
        addresses_taken = 0;
        data_taken = 0;
        writes_open = 0;
        reads_open = 0;
      end

      response_held = cfg_seen && cfg_pin && s_axil_bvalid === 1'b1 && s_axil_bready !== 1'b1;
      held_bresp = s_axil_bresp;
      read_held = cfg_seen && cfg_pin && s_axil_rvalid === 1'b1 && s_axil_rready !== 1'b1;
      held_rdata = s_axil_rdata;
      held_rresp = s_axil_rresp;
      if (cfg_seen && cfg_pin) cfg_out = 1'b1;
      if (!cfg_pin) cfg_seen = 1'b1;
      cfg_previous = cfg_pin;
    end
  end

endmodule

// Four-state reset testbench
`timescale 1ns/1ps

module cfr_xcheck_tb;

  localparam int CORE_RESET_MIN = 8;
  localparam int CFG_RESET_MIN = 4;
  localparam int SETTLE_CYCLES = 16;

  // Registers and limits of the event phases
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] EVENTS = 12'h00c;
  localparam logic [11:0] IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ITERATIONS = 12'h018;
  localparam logic [2:0] DONE = 3'b001;
  localparam logic [2:0] FRAMING = 3'b010;
  localparam logic [2:0] STOPPED = 3'b100;
  localparam int SYMBOL_BEATS = 256;
  localparam int ACCESS_LIMIT = 32;
  localparam int BEAT_LIMIT = 64;
  localparam int EVENT_POLLS = 400;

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

  // Register and stream inputs, idle outside the event phases
  logic [11:0]  axil_awaddr = '0;
  logic         axil_awvalid = 1'b0;
  logic [31:0]  axil_wdata = '0;
  logic         axil_wvalid = 1'b0;
  logic [11:0]  axil_araddr = '0;
  logic         axil_arvalid = 1'b0;
  logic         stream_tvalid = 1'b0;
  logic         stream_tlast = 1'b0;

  // Every input known at all times, so that only the state can be unknown
  cfr dut (
    .core_clk       (core_clk),
    .cfg_clk        (cfg_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .s_axis_tdata   (128'd0),
    .s_axis_tvalid  (stream_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (stream_tlast),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b1),
    .m_axis_tlast   (m_axis_tlast),
    .s_axil_awaddr  (axil_awaddr),
    .s_axil_awvalid (axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (axil_wdata),
    .s_axil_wstrb   (4'hf),
    .s_axil_wvalid  (axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b1),
    .s_axil_araddr  (axil_araddr),
    .s_axil_arvalid (axil_arvalid),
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

  // Faults of the event phase that runs
  int faults = 0;

  function automatic void fault(string phase, string text);
    if (faults < 5) $display("xcheck: %s: %s", phase, text);
    faults++;
  endfunction

  task automatic judge(string phase);
    if (faults == 0) begin
      $display("xcheck: %s PASS", phase);
      passes++;
    end else begin
      $display("xcheck: %s FAIL, %0d faults", phase, faults);
      failures++;
    end
    faults = 0;
  endtask

  // Write a register and wait for its response. The master drives and samples at falling cfg_clk edges, so each
  // handshake seen there completes at the rising edge that follows.
  task automatic register_write(string phase, logic [11:0] address, logic [31:0] data);
    bit address_now;
    bit data_now;
    bit response_now;
    logic [1:0] response;

    @(negedge cfg_clk);
    axil_awaddr = address;
    axil_wdata = data;
    axil_awvalid = 1'b1;
    axil_wvalid = 1'b1;
    for (int cycle = 0; cycle < ACCESS_LIMIT; cycle++) begin
      address_now = axil_awvalid && s_axil_awready === 1'b1;
      data_now = axil_wvalid && s_axil_wready === 1'b1;
      response_now = !axil_awvalid && !axil_wvalid && s_axil_bvalid === 1'b1;
      response = s_axil_bresp;
      @(negedge cfg_clk);
      if (address_now) axil_awvalid = 1'b0;
      if (data_now) axil_wvalid = 1'b0;
      if (response_now) begin
        if (response !== 2'b00) fault(phase, $sformatf("write of 0x%03h answered %b", address, response));
        return;
      end
    end
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    fault(phase, $sformatf("write of 0x%03h got no response", address));
  endtask

  task automatic register_read(string phase, logic [11:0] address, output logic [31:0] data);
    bit address_now;
    bit response_now;
    logic [1:0] response;
    logic [31:0] value;

    data = 'x;
    @(negedge cfg_clk);
    axil_araddr = address;
    axil_arvalid = 1'b1;
    for (int cycle = 0; cycle < ACCESS_LIMIT; cycle++) begin
      address_now = axil_arvalid && s_axil_arready === 1'b1;
      response_now = !axil_arvalid && s_axil_rvalid === 1'b1;
      response = s_axil_rresp;
      value = s_axil_rdata;
      @(negedge cfg_clk);
      if (address_now) axil_arvalid = 1'b0;
      if (response_now) begin
        if (response !== 2'b00) fault(phase, $sformatf("read of 0x%03h answered %b", address, response));
        data = value;
        return;
      end
    end
    axil_arvalid = 1'b0;
    fault(phase, $sformatf("read of 0x%03h got no response", address));
  endtask

  // Send beats of zero data at falling core_clk edges, with tlast on the last one
  task automatic send_beats(string phase, int beats);
    for (int beat = 0; beat < beats; beat++) begin
      int waited = 0;
      @(negedge core_clk);
      stream_tvalid = 1'b1;
      stream_tlast = beat == beats - 1;
      while (s_axis_tready !== 1'b1 && waited < BEAT_LIMIT) begin
        @(negedge core_clk);
        waited++;
      end
      if (waited == BEAT_LIMIT) begin
        fault(phase, $sformatf("beat %0d of %0d not taken", beat + 1, beats));
        break;
      end
    end
    @(negedge core_clk);
    stream_tvalid = 1'b0;
    stream_tlast = 1'b0;
  endtask

  // Unknown data bits in the last beat that left, for the log
  int last_beat_unknown = -1;

  always @(negedge core_clk) begin
    if (m_axis_tvalid === 1'b1 && m_axis_tlast === 1'b1) last_beat_unknown = unknown_bits(m_axis_tdata, 128);
  end

  // Events that the part has, read back from IRQ_ENABLE after all three bits are written. Releases 1.7 and 1.8
  // keep bit 2 (STOPPED), and the earlier ones drop it.
  // The parts with the STOPPED event are named on the command line, so that a netlist that lost bit 2 fails
  logic [2:0] part_events = 3'b011;

  task automatic wait_events(string phase, logic [2:0] expected);
    logic [31:0] value;
    for (int poll = 0; poll < EVENT_POLLS; poll++) begin
      register_read(phase, EVENTS, value);
      if ((value[2:0] & expected) === expected) return;
    end
    fault(phase, $sformatf("EVENTS reads %b, bits %b expected", value[2:0], expected));
  endtask

  // Enable every event, make the wanted ones pending where they are not, and check that irq is high. Only DONE
  // needs a whole symbol, and it is sent with no iterations, so that the tables, still unknown, are never read.
  task automatic make_events_pending(string phase, logic [2:0] wanted);
    logic [31:0] value;
    logic [2:0] missing;

    register_write(phase, IRQ_ENABLE, 32'd7);
    register_read(phase, IRQ_ENABLE, value);
    if (value[2:0] !== part_events) fault(phase, $sformatf("IRQ_ENABLE reads %b, %b expected", value[2:0], part_events));
    wanted &= part_events;

    register_read(phase, EVENTS, value);
    missing = wanted & ~value[2:0];
    if (missing != 3'b000) begin
      register_write(phase, ITERATIONS, 32'd0);
      register_write(phase, CONTROL, 32'd1);
      if (missing & DONE) send_beats(phase, SYMBOL_BEATS);
      if (missing & FRAMING) send_beats(phase, 1);
      wait_events(phase, missing & (DONE | FRAMING));
      register_write(phase, CONTROL, 32'd0);
      wait_events(phase, wanted);
    end

    @(negedge cfg_clk);
    if (irq !== 1'b1) fault(phase, $sformatf("irq is %b with EVENTS and IRQ_ENABLE set", irq));
  endtask

  // Drive the resets and judge the outputs at each falling core_clk edge. Core edges are counted from C0, the cfg
  // edge that registers cfg_rst_n low, and the core reset is registered low at core edge offset. irq must fall at
  // C0 + 2, the first cfg edge that samples the registered cfg reset low, or at an earlier cfg edge if EVENTS have
  // already been cleared by the registered core reset (at core edge offset + 1). It must stay low after that.
  task automatic drive_resets(string phase, bit with_core, int offset, output string irq_seen);
    int first = with_core && offset < 0 ? offset : 0;
    int lead = (2 - first) / 2 * 2;
    int cfg_end = 2 * cfg_reset_cycles - 1;
    int core_end = with_core ? offset + core_reset_cycles : 0;
    int last = (cfg_end > core_end ? cfg_end : core_end) + SETTLE_CYCLES;
    int expected_fall = 2;
    int irq_fall = -lead;
    string place;
    bit [OUTPUTS-1:0] mask;

    if (with_core && offset + 2 < expected_fall) expected_fall = offset + 2 + ((offset + 2) % 2 != 0);

    // Slot t is the falling edge before core edge t, where the pins for edge t are set and the outputs of edge
    // t - 1 are judged
    @(posedge cfg_clk);
    for (int slot = 1 - lead; slot <= last; slot++) begin
      @(negedge core_clk);
      mask = unknown_mask();
      place = $sformatf("core edge %0d", slot - 1);
      if (with_core) place = $sformatf("offset %0d, %s", offset, place);
      if (mask != 0) begin
        fault(phase, $sformatf("%s: unknown:%s", place, name_list(mask)));
        ever_unknown |= mask;
      end else if (irq !== (slot - 1 < expected_fall)) begin
        fault(phase, $sformatf("%s: irq %b, low from core edge %0d expected", place, irq, expected_fall));
      end
      if (irq !== 1'b0) irq_fall = slot;
      cfg_rst_n = !(slot >= 0 && slot < cfg_end);
      core_rst_n = !(with_core && slot >= offset && slot < core_end);
    end
    irq_seen = irq === 1'b0 ? $sformatf("irq low from core edge %0d", irq_fall)
                            : $sformatf("irq %b at core edge %0d", irq, last - 1);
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
    string irq_seen;
    int earlier_faults;

    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("cfg_reset_cycles=%d", cfg_reset_cycles));
    scan_chains_stitched = $test$plusargs("scan_chains_stitched");
    if ($test$plusargs("stopped_event")) part_events = 3'b111;
    $display("xcheck: events judged: %s", part_events[2] ? "DONE, FRAMING and STOPPED" : "DONE and FRAMING");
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

    // Every event pending and enabled, then the cfg reset alone, which leaves EVENTS for the first offset below
    make_events_pending("events pending", DONE | FRAMING | STOPPED);
    if (last_beat_unknown >= 0)
      $display("xcheck: events pending, m_axis_tdata %0d of 128 bits unknown in the last beat of the DONE symbol",
               last_beat_unknown);
    judge("events pending");
    drive_resets("cfg reset alone, irq", 1'b0, 0, irq_seen);
    $display("xcheck: cfg reset alone, %s, C0 at 0", irq_seen);
    judge("cfg reset alone, irq");

    // Both resets at every offset, from the core reset wholly after the cfg reset to wholly before it
    for (int offset = 2 * cfg_reset_cycles + 1; offset >= -core_reset_cycles - 1; offset--) begin
      earlier_faults = faults;
      make_events_pending("both resets at every offset, irq", DONE | FRAMING | STOPPED);
      drive_resets("both resets at every offset, irq", 1'b1, offset, irq_seen);
      $display("xcheck: offset %0d: %s, %s", offset, irq_seen, faults == earlier_faults ? "pass" : "fail");
    end
    judge("both resets at every offset, irq");

    if (ever_unknown != 0) $display("xcheck: unknown after reset:%s", name_list(ever_unknown));
    $display("xcheck: %0d passed, %0d failed", passes, failures);
    if (failures > 0) $error("xcheck: %0d phases failed", failures);
    $finish;
  end

endmodule

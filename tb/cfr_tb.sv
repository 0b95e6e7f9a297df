// CFR engine top-level testbench
`timescale 1ns/1ps

module cfr_tb;

  // register map
  localparam logic [11:0] REG_ID              = 12'h000;
  localparam logic [11:0] REG_CONTROL         = 12'h004;
  localparam logic [11:0] REG_STATUS          = 12'h008;
  localparam logic [11:0] REG_EVENTS          = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE      = 12'h010;
  localparam logic [11:0] REG_THRESHOLD       = 12'h014;
  localparam logic [11:0] REG_ITERATIONS      = 12'h018;
  localparam logic [11:0] REG_SYMBOL_COUNT    = 12'h020;
  localparam logic [11:0] REG_FRAMING_COUNT   = 12'h024;
  localparam logic [11:0] REG_LAST_ITERATIONS = 12'h028;
  localparam logic [11:0] REG_LAST_STALL      = 12'h02C;
  localparam logic [11:0] REG_LAST_CYCLES     = 12'h030;
  localparam logic [11:0] REG_TWIDDLE_DATA0   = 12'h040;
  localparam logic [11:0] REG_TWIDDLE_DATA1   = 12'h044;
  localparam logic [11:0] REG_TWIDDLE_DATA2   = 12'h048;
  localparam logic [11:0] REG_TWIDDLE_ACCESS  = 12'h04C;
  localparam logic [11:0] REG_TONE            = 12'h100;

  localparam logic [31:0] ID_VALUE = 32'h4346_5231;

  // Parts with the STOPPED event have bit 2 in EVENTS and IRQ_ENABLE
  localparam bit          STOPPED_EVENT = 1'b0;
  localparam logic [31:0] EVENT_BITS = STOPPED_EVENT ? 32'h7 : 32'h3;

  localparam int RESP_OKAY = 0;
  localparam int RESP_SLVERR = 2;
  localparam int RESP_NONE = -1;
  localparam int RESP_TIMEOUT = -2;
  localparam int RESP_UNKNOWN = -3;

  localparam int AIR_CYCLES = 40137;
  localparam int SYMBOL_BOUND = 39000;
  localparam int CORE_RESET_MIN = 8;
  localparam int CFG_RESET_MIN = 4;

  // symbols that a run can send, with the offset sweep of both resets
  localparam int SYMBOL_RECORDS = 1024;

  localparam int SINK_READY = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_STALL = 2;
  localparam int SINK_HOLD_LAST = 3;

  // start states of the offset sweep of both resets
  localparam int STATE_IDLE = 0;
  localparam int STATE_INGEST = 1;
  localparam int STATE_PROCESSING = 2;
  localparam int STATE_DRAINING = 3;
  localparam int STATE_ACCESS = 4;
  localparam int STATE_PENDING = 5;
  localparam int STATES = 6;

  // reset length pairs of the offset sweep: the minimum lengths, then the two
  // that nest one reset inside the other
  localparam int PAIRS = 3;

  // clocks, resets and ports
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         s_axis_tlast = 1'b0;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  logic         m_axis_tlast;

  logic [11:0]  s_axil_awaddr = '0;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = 4'hf;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b1;
  logic [11:0]  s_axil_araddr = '0;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b1;
  logic         irq;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  // DUT pins of the inputs that class methods drive
  logic         core_rst_n_pin;
  logic         cfg_rst_n_pin;
  logic [11:0]  s_axil_awaddr_pin;
  logic         s_axil_awvalid_pin;
  logic [31:0]  s_axil_wdata_pin;
  logic [3:0]   s_axil_wstrb_pin;
  logic         s_axil_wvalid_pin;
  logic         s_axil_bready_pin;
  logic [11:0]  s_axil_araddr_pin;
  logic         s_axil_arvalid_pin;
  logic         s_axil_rready_pin;

  cfr dut (
    .core_clk       (core_clk),
    .cfg_clk        (cfg_clk),
    .core_rst_n     (core_rst_n_pin),
    .cfg_rst_n      (cfg_rst_n_pin),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (s_axis_tlast),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tlast   (m_axis_tlast),
    .s_axil_awaddr  (s_axil_awaddr_pin),
    .s_axil_awvalid (s_axil_awvalid_pin),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata_pin),
    .s_axil_wstrb   (s_axil_wstrb_pin),
    .s_axil_wvalid  (s_axil_wvalid_pin),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready_pin),
    .s_axil_araddr  (s_axil_araddr_pin),
    .s_axil_arvalid (s_axil_arvalid_pin),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready_pin),
    .irq            (irq),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  int monitor_errors;

  cfr_protocol_monitor monitor (
    .core_clk       (core_clk),
    .cfg_clk        (cfg_clk),
    .core_rst_n     (core_rst_n_pin),
    .cfg_rst_n      (cfg_rst_n_pin),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tlast   (m_axis_tlast),
    .s_axil_awvalid (s_axil_awvalid_pin),
    .s_axil_awready (s_axil_awready),
    .s_axil_wvalid  (s_axil_wvalid_pin),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready_pin),
    .s_axil_arvalid (s_axil_arvalid_pin),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready_pin),
    .irq            (irq),
    .errors         (monitor_errors)
  );

  // Every rising edge of cfg_clk is a rising edge of core_clk. Resets and the
  // streams change an eighth of a period after a core edge and the tests act a
  // quarter period after it, so no input moves near an edge and the tests see
  // the stream state of the edge just passed. Pins that the tests drive reach
  // the design three eighths of a period after the edge.
  real     period_ns = 0.889;
  realtime t_high = 0.444;
  realtime t_low = 0.445;
  realtime t_early = 0.111;
  realtime t_drive = 0.222;
  realtime t_pin = 0.333;
  int      edge_no = 0;
  bit      core_pin_at_edge = 1'b1;
  bit      cfg_pin_at_edge = 1'b1;
  int      core_first_low = -1;

  initial begin : clock_generator
    int period_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    t_high = (period_ps / 2) / 1000.0;
    t_low = (period_ps - period_ps / 2) / 1000.0;
    t_early = (period_ps / 8) / 1000.0;
    t_drive = (period_ps / 4) / 1000.0;
    t_pin = (3 * period_ps / 8) / 1000.0;
    forever begin
      #(t_low);
      edge_no++;
      core_pin_at_edge = core_rst_n_pin;
      if (!core_rst_n_pin && core_first_low < 0) core_first_low = edge_no;
      if (!cfg_clk) cfg_pin_at_edge = cfg_rst_n_pin;
      cfg_clk = ~cfg_clk;
      core_clk = 1'b1;
      #(t_high);
      core_clk = 1'b0;
    end
  end

  // A write from a class method is not followed in Verilator by a new
  // evaluation of the design's logic until the next clock event, so a handshake
  // formed from such a pin would be a cycle late. Copy those values to the pins
  // from a module process, after every write of the cycle and before the
  // falling edge.
  initial begin : pin_drive
    forever begin
      core_rst_n_pin = core_rst_n;
      cfg_rst_n_pin = cfg_rst_n;
      s_axil_awaddr_pin = s_axil_awaddr;
      s_axil_awvalid_pin = s_axil_awvalid;
      s_axil_wdata_pin = s_axil_wdata;
      s_axil_wstrb_pin = s_axil_wstrb;
      s_axil_wvalid_pin = s_axil_wvalid;
      s_axil_bready_pin = s_axil_bready;
      s_axil_araddr_pin = s_axil_araddr;
      s_axil_arvalid_pin = s_axil_arvalid;
      s_axil_rready_pin = s_axil_rready;
      @(posedge core_clk);
      #(t_pin);
    end
  end

  // next cfg edge seen from a drive point
  function automatic int next_cfg_edge();
    return cfg_clk ? edge_no + 2 : edge_no + 1;
  endfunction

  // result and progress
  int    errors = 0;
  string test_name = "workload";
  bit    finished = 1'b0;

  // Code after $finish still runs to the end of the time step, so nothing is
  // printed once the verdict is out.
  function automatic void finish_bench();
    int total;
    if (finished) return;
    finished = 1'b1;
    total = errors + monitor_errors;
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in test %s", total, test_name);
    $finish;
  endfunction

  function automatic void fail(string text);
    errors++;
    if (finished) return;
    $display("BENCH FAIL: %s (cycle %0d)", text, edge_no);
    if (errors >= 10) finish_bench();
  endfunction

  function automatic void note(string text);
    if (!finished) $display("[%0d] %s: %s", edge_no, test_name, text);
  endfunction

  function automatic void figure(string name, int value);
    if (!finished) $display("FIGURE %s %0d", name, value);
  endfunction

  // case files
  logic [127:0] in_mem [0:2047];
  logic [127:0] out_mem [0:2047];
  logic [31:0]  stats_mem [0:7];
  logic [11:0]  tones_mem [0:127];
  logic [15:0]  settings_mem [0:3];
  logic [95:0]  twiddle_mem [0:255];
  logic [15:0]  count_buffer [0:0];
  int           case_count [0:1];
  string        case_name [0:1];

  // Check the line count and width before reading, because a short or wrong
  // file would otherwise leave stale words in the arrays.
  function automatic bit check_file(string path, int lines, int digits);
    int    handle;
    int    found;
    int    width;
    string line;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
      finish_bench();
      return 1'b0;
    end
    found = 0;
    while ($fgets(line, handle) > 0) begin
      width = 0;
      while (width < line.len() && line[width] != "\n" && line[width] != "\r") width++;
      if (width == 0) continue;
      if (digits > 0 && width != digits) begin
        fail($sformatf("%s line %0d has %0d digits, %0d expected", path, found, width, digits));
        finish_bench();
        $fclose(handle);
        return 1'b0;
      end
      found++;
    end
    $fclose(handle);
    if (found != lines) begin
      fail($sformatf("%s has %0d lines, %0d expected", path, found, lines));
      finish_bench();
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void load_case(string name, int slot);
    string folder;
    int    count;
    folder = {"tests/cases/", name, "/"};
    if (!check_file({folder, "count.hex"}, 1, 4)) return;
    $readmemh({folder, "count.hex"}, count_buffer);
    count = count_buffer[0];
    if (count < 1 || count > 4) begin
      fail($sformatf("case %s has %0d symbols, 1 to 4 supported", name, count));
      finish_bench();
      return;
    end
    if (!check_file({folder, "tones.hex"}, 64, 3) || !check_file({folder, "settings.hex"}, 2, 0) ||
        !check_file({folder, "in.hex"}, count * 256, 32) || !check_file({folder, "out.hex"}, count * 256, 32) ||
        !check_file({folder, "stats.hex"}, count, 8))
      return;
    $readmemh({folder, "tones.hex"}, tones_mem, slot * 64, slot * 64 + 63);
    $readmemh({folder, "settings.hex"}, settings_mem, slot * 2, slot * 2 + 1);
    $readmemh({folder, "in.hex"}, in_mem, slot * 1024, slot * 1024 + count * 256 - 1);
    $readmemh({folder, "out.hex"}, out_mem, slot * 1024, slot * 1024 + count * 256 - 1);
    $readmemh({folder, "stats.hex"}, stats_mem, slot * 4, slot * 4 + count - 1);
    case_count[slot] = count;
    case_name[slot] = name;
    note($sformatf("case %s has %0d symbols, threshold 0x%04h, iterations %0d", name, count, settings_mem[slot * 2],
                   settings_mem[slot * 2 + 1]));
  endfunction

  function automatic void load_twiddle_file();
    if (check_file("tests/cases/twiddle.hex", 256, 24)) $readmemh("tests/cases/twiddle.hex", twiddle_mem);
  endfunction

  function automatic logic [127:0] input_beat(int slot, int index, int beat);
    return in_mem[slot * 1024 + index * 256 + beat % 256];
  endfunction

  function automatic logic [127:0] output_beat(int slot, int index, int beat);
    return out_mem[slot * 1024 + index * 256 + beat];
  endfunction

  // stream traffic
  typedef struct packed {
    int slot;
    int index;
    int beats;
    int last_at;
    int start_edge;
    int pause_percent;
    int hold_beat;
    int hold_cycles;
    int id;
    bit expect_out;
    bit bypass;
    bit swept;
  } request_t;

  typedef struct packed {
    int slot;
    int index;
    int tlast_edge;
    int id;
    bit bypass;
    bit swept;
  } symbol_t;

  request_t source_queue [$];
  symbol_t  pending [$];
  int       next_id = 0;
  int       request_accepted [0:511];
  int       request_first_edge [0:511];
  int       request_last_edge [0:511];
  bit       request_done [0:511];
  bit       source_active = 1'b0;
  bit       source_drop_on_reset = 1'b0;
  bit       source_release = 1'b0;
  int       beats_in = 0;
  int       beats_out = 0;

  int       sink_mode = SINK_READY;
  int       sink_percent = 100;
  int       sink_release_edge = 0;
  int       out_beat = 0;
  int       out_symbols = 0;
  bit       out_valid_symbol = 1'b0;
  symbol_t  out_current;
  int       out_last_edge [0:SYMBOL_RECORDS-1];
  int       out_latency [0:SYMBOL_RECORDS-1];
  bit       out_as_input [0:SYMBOL_RECORDS-1];
  bit       out_as_case [0:SYMBOL_RECORDS-1];
  symbol_t  out_info [0:SYMBOL_RECORDS-1];
  int       mismatch_reports = 0;

  bit       check_stats = 1'b0;
  int       stats_queue [$];
  bit       stats_busy = 1'b0;
  int       stat_stall [0:SYMBOL_RECORDS-1];
  int       stat_iterations [0:SYMBOL_RECORDS-1];
  int       stat_cycles [0:SYMBOL_RECORDS-1];

  function automatic request_t symbol_request(int slot, int index);
    request_t request;
    request.slot = slot;
    request.index = index;
    request.beats = 256;
    request.last_at = 255;
    request.start_edge = 0;
    request.pause_percent = 0;
    request.hold_beat = -1;
    request.hold_cycles = 0;
    request.id = -1;
    request.expect_out = 1'b1;
    request.bypass = 1'b0;
    request.swept = 1'b0;
    return request;
  endfunction

  function automatic int submit(request_t request);
    request.id = next_id;
    next_id = (next_id + 1) % 512;
    request_accepted[request.id] = 0;
    request_first_edge[request.id] = -1;
    request_last_edge[request.id] = -1;
    request_done[request.id] = 1'b0;
    source_queue.push_back(request);
    return request.id;
  endfunction

  function automatic int submit_symbol(int slot, int index, bit bypass = 1'b0);
    request_t request;
    request = symbol_request(slot, index);
    request.bypass = bypass;
    return submit(request);
  endfunction

  function automatic void take_output(logic [127:0] data, logic last);
    logic [127:0] expected;
    beats_out++;
    if (out_beat == 0) begin
      if (out_symbols >= SYMBOL_RECORDS) begin
        fail($sformatf("more than %0d symbols out in one run", SYMBOL_RECORDS));
        finish_bench();
      end
      if (pending.size() == 0) begin
        fail("output beat with no symbol expected");
        out_valid_symbol = 1'b0;
      end else begin
        out_current = pending.pop_front();
        out_valid_symbol = 1'b1;
        out_latency[out_symbols] = edge_no - out_current.tlast_edge;
        out_info[out_symbols] = out_current;
      end
    end
    if (out_valid_symbol) begin
      expected = out_current.bypass ? input_beat(out_current.slot, out_current.index, out_beat)
                                    : output_beat(out_current.slot, out_current.index, out_beat);
      if (out_beat == 0) begin
        out_as_input[out_symbols] = 1'b1;
        out_as_case[out_symbols] = 1'b1;
      end
      if (data !== input_beat(out_current.slot, out_current.index, out_beat)) out_as_input[out_symbols] = 1'b0;
      if (data !== output_beat(out_current.slot, out_current.index, out_beat)) out_as_case[out_symbols] = 1'b0;
      // A symbol of a capture sweep is judged whole by the sweep.
      if (!out_current.swept && data !== expected) begin
        if (mismatch_reports < 4) begin
          mismatch_reports++;
          fail($sformatf("case %s symbol %0d beat %0d: got %032h, expected %032h", case_name[out_current.slot],
                         out_current.index, out_beat, data, expected));
        end else begin
          errors++;
        end
      end
      if (last !== (out_beat == 255))
        fail($sformatf("case %s symbol %0d beat %0d: m_axis_tlast is %b", case_name[out_current.slot],
                       out_current.index, out_beat, last));
    end
    out_beat++;
    if (out_beat == 256) begin
      out_beat = 0;
      if (out_valid_symbol) begin
        out_last_edge[out_symbols] = edge_no;
        if (check_stats) stats_queue.push_back(out_symbols);
        out_symbols++;
      end
    end
  endfunction

  // One process drives both streams, so that a reset flush always follows the
  // transfers of the same edge.
  initial begin : stream
    request_t     request;
    int           beat;
    int           gap;
    int           hold_left;
    bit           held;
    bit           go;
    bit           will_in;
    bit           will_out;
    logic [127:0] out_data;
    logic         out_last;
    symbol_t      entry;

    beat = 0;
    gap = 0;
    hold_left = 0;
    held = 1'b1;
    will_in = 1'b0;
    will_out = 1'b0;
    forever begin
      @(posedge core_clk);
      #(t_early);

      // output beat of the edge just passed
      if (will_out && core_first_low >= 0 && edge_no > core_first_low) take_output(out_data, out_last);

      // input beat of the edge just passed
      if (will_in) begin
        beats_in++;
        request_accepted[request.id]++;
        if (beat == 0) request_first_edge[request.id] = edge_no;
        if (beat == request.last_at && request.expect_out) begin
          entry.slot = request.slot;
          entry.index = request.index;
          entry.tlast_edge = edge_no;
          entry.id = request.id;
          entry.bypass = request.bypass;
          entry.swept = request.swept;
          pending.push_back(entry);
        end
        beat++;
        s_axis_tvalid = 1'b0;
        if (beat == request.beats) begin
          request_done[request.id] = 1'b1;
          request_last_edge[request.id] = edge_no;
          source_active = 1'b0;
        end else if (request.pause_percent > 0 && $urandom_range(99) < request.pause_percent) begin
          gap = $urandom_range(4, 1);
        end
      end

      // core reset sampled at the edge just passed
      if (!core_pin_at_edge) begin
        pending.delete();
        out_beat = 0;
        out_valid_symbol = 1'b0;
        if (source_drop_on_reset) begin
          source_queue.delete();
          source_active = 1'b0;
          s_axis_tvalid = 1'b0;
        end else if (source_active) begin
          beat = 0;
          gap = 0;
          held = 1'b1;
          request_accepted[request.id] = 0;
          s_axis_tvalid = 1'b0;
        end
      end

      // output ready for the next edge
      case (sink_mode)
        SINK_RANDOM: m_axis_tready = $urandom_range(99) < sink_percent;
        SINK_STALL: m_axis_tready = 1'b0;
        SINK_HOLD_LAST: m_axis_tready = out_beat != 255 || edge_no + 1 >= sink_release_edge;
        default: m_axis_tready = 1'b1;
      endcase
      will_out = m_axis_tvalid === 1'b1 && m_axis_tready;
      out_data = m_axis_tdata;
      out_last = m_axis_tlast;

      // input beat for the next edge
      if (!source_active && source_queue.size() > 0) begin
        request = source_queue.pop_front();
        source_active = 1'b1;
        beat = 0;
        gap = 0;
        held = request.hold_beat < 0;
        hold_left = request.hold_cycles;
      end
      if (source_active && !s_axis_tvalid) begin
        go = 1'b1;
        if (gap > 0) begin
          gap--;
          go = 1'b0;
        end
        if (beat == 0 && edge_no + 1 < request.start_edge) go = 1'b0;
        if (go && !held && beat == request.hold_beat) begin
          if (request.hold_cycles < 0) begin
            if (source_release) begin
              source_release = 1'b0;
              held = 1'b1;
            end else begin
              go = 1'b0;
            end
          end else if (hold_left > 0) begin
            hold_left--;
            go = 1'b0;
          end else begin
            held = 1'b1;
          end
        end
        if (go) begin
          s_axis_tvalid = 1'b1;
          s_axis_tdata = input_beat(request.slot, request.index, beat);
          s_axis_tlast = beat == request.last_at;
        end
      end
      will_in = s_axis_tvalid && s_axis_tready === 1'b1;
    end
  end

  // AXI4-Lite master
  bit write_busy = 1'b0;
  bit read_busy = 1'b0;

  function automatic string response_name(int response);
    case (response)
      RESP_OKAY: return "OKAY";
      RESP_SLVERR: return "SLVERR";
      RESP_NONE: return "no response";
      RESP_TIMEOUT: return "time-out";
      RESP_UNKNOWN: return "unknown response";
      default: return $sformatf("response %0d", response);
    endcase
  endfunction

  function automatic string outcome_name(byte outcome);
    case (outcome)
      "O": return "OKAY";
      "S": return "SLVERR";
      "N": return "no response with effect";
      "n": return "no response and no effect";
      default: return "unknown response";
    endcase
  endfunction

  function automatic logic [11:0] tone_address(int tone);
    return REG_TONE + 12'(4 * tone);
  endfunction

  bit irq_watch = 1'b0;
  bit irq_dropped = 1'b0;

  always @(negedge core_clk) if (irq_watch && irq !== 1'b1) irq_dropped = 1'b1;

  // first core edge at which each write response is offered
  int response_edge = -1;
  bit response_offered = 1'b0;

  always @(negedge core_clk) begin
    if (s_axil_bvalid === 1'b1 && !response_offered) response_edge = edge_no + 1;
    response_offered = s_axil_bvalid === 1'b1;
  end

  function automatic bit symbol_is_zero(int slot, int index, bit output_side);
    for (int beat = 0; beat < 256; beat++) begin
      if (output_side ? output_beat(slot, index, beat) !== '0 : input_beat(slot, index, beat) !== '0) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit symbols_equal_input(int slot, int index);
    for (int beat = 0; beat < 256; beat++) begin
      if (output_beat(slot, index, beat) !== input_beat(slot, index, beat)) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit symbols_equal(int slot, int first, int second);
    for (int beat = 0; beat < 256; beat++) begin
      if (output_beat(slot, first, beat) !== output_beat(slot, second, beat)) return 1'b0;
    end
    return 1'b1;
  endfunction

  // one framing error from a single beat with tlast, taken at a chosen edge
  function automatic int submit_short_frame(int slot, int start_edge);
    request_t request;
    request = symbol_request(slot, 0);
    request.beats = 1;
    request.last_at = 0;
    request.expect_out = 1'b0;
    request.start_edge = start_edge;
    return submit(request);
  endfunction

  // status samples of the stop test
  bit          stop_reading = 1'b0;
  int          status_edges [$];
  logic [31:0] status_values [$];

  function automatic int pair_core_cycles(int pair);
    return pair == 2 ? 2 * CORE_RESET_MIN : CORE_RESET_MIN;
  endfunction

  function automatic int pair_cfg_cycles(int pair);
    return pair == 1 ? 2 * CFG_RESET_MIN : CFG_RESET_MIN;
  endfunction

  // d from the core reset ending two cycles before the cfg reset starts to
  // the core reset starting after the tone read that follows the cfg reset
  // has been served
  function automatic int pair_first_offset(int pair);
    return -pair_core_cycles(pair) - 2;
  endfunction

  function automatic int pair_last_offset(int pair);
    return 2 * pair_cfg_cycles(pair) + 12;
  endfunction

  // Two phases at each d, so that the offsets meet all four: cfg_rst_n falls
  // with cfg_clk low or high (L or H) and rises with it high or low
  function automatic int pair_phase(int offset, int index);
    return index | (index ^ (offset & 1)) << 1;
  endfunction

  function automatic string phase_name(int phase);
    return {phase[0] ? "H" : "L", phase[1] ? "L" : "H"};
  endfunction

  function automatic string state_name(int state);
    case (state)
      STATE_IDLE: return "idle with RUN set";
      STATE_INGEST: return "mid-symbol in ingest";
      STATE_PROCESSING: return "processing";
      STATE_DRAINING: return "draining";
      STATE_ACCESS: return "stopped with a tone write in flight";
      default: return "stopped with events pending";
    endcase
  endfunction

  // Tone access against both resets, by the specification's table. Edges are
  // absolute. The access is taken at its AXI4-Lite handshake and raises its
  // request four edges later, at W, unless the cfg reset starts before W. The
  // core side serves it at W + 1. A write takes effect when core_rst_n is high
  // at W and is answered at W + 2. A read returns data when the engine is
  // stopped and core_rst_n is high at W to W + 2, and is answered at W + 2 when
  // refused at W + 1, else at W + 4. The response is taken two edges after the
  // answer, and only when the cfg reset has not started before that edge.
  function automatic byte access_outcome(bit write_access, int handshake, int cfg_first, int core_first,
                                         int core_cycles, bit stopped, output int response_edge);
    int request;
    bit effect;
    bit refused_early;
    bit refused;
    request = handshake + 4;
    response_edge = -1;
    if (cfg_first < request) return "n";
    if (write_access) begin
      effect = !(core_first <= request && request < core_first + core_cycles);
      if (cfg_first < request + 4) return effect ? "N" : "n";
      response_edge = request + 4;
      return effect ? "O" : "S";
    end
    refused_early = !stopped || core_first <= request && request < core_first + core_cycles;
    refused = refused_early || core_first <= request + 2 && request + 1 < core_first + core_cycles;
    if (cfg_first < request + (refused_early ? 4 : 6)) return "n";
    response_edge = request + (refused_early ? 4 : 6);
    return refused ? "S" : "O";
  endfunction

  // an edge counted from C0
  function automatic string edge_name(int edge_from_c0);
    if (edge_from_c0 < 0) return $sformatf("C0%0d", edge_from_c0);
    return $sformatf("C0+%0d", edge_from_c0);
  endfunction

  // an outcome with its response edge, if a response came
  function automatic string outcome_at(byte outcome, int response_edge, int cfg_first);
    if (outcome != "O" && outcome != "S") return outcome_name(outcome);
    return {outcome_name(outcome), " at ", edge_name(response_edge - cfg_first)};
  endfunction

  // Tasks are static methods of a class because Verilator inlines a module's
  // tasks into every caller, and the main process then takes many minutes to
  // compile. A method is compiled once.
  class bench;

    static task tick();
      @(posedge core_clk);
      #(t_drive);
    endtask

    static task tick_cfg();
      @(posedge cfg_clk);
      #(t_drive);
    endtask

    static task wait_cycles(int count);
      repeat (count) tick();
    endtask

    // The master stops at a cfg edge that samples cfg_rst_n low, as a master
    // in the same domain would. A response taken at that edge still counts.
    static task axil_write(input logic [11:0] address, input logic [31:0] data, output int response,
                           output int taken_edge, output int done_edge, input int address_delay = 0,
                           input int data_delay = 0, input int response_delay = 0);
      int         cycles;
      int         seen;
      bit         address_done;
      bit         data_done;
      bit         address_now;
      bit         data_now;
      bit         response_now;
      logic [1:0] bresp_now;

      while (write_busy) tick();
      write_busy = 1'b1;
      response = RESP_TIMEOUT;
      taken_edge = -1;
      done_edge = -1;
      cycles = 0;
      seen = -1;
      address_done = 1'b0;
      data_done = 1'b0;
      s_axil_awaddr = address;
      s_axil_wdata = data;
      s_axil_wstrb = 4'hf;
      forever begin
        s_axil_awvalid = !address_done && cycles >= address_delay;
        s_axil_wvalid = !data_done && cycles >= data_delay;
        if (s_axil_bvalid === 1'b1 && seen < 0) seen = cycles;
        s_axil_bready = response_delay == 0 || (seen >= 0 && cycles - seen >= response_delay);
        address_now = s_axil_awvalid && s_axil_awready === 1'b1;
        data_now = s_axil_wvalid && s_axil_wready === 1'b1;
        response_now = s_axil_bready && s_axil_bvalid === 1'b1;
        bresp_now = s_axil_bresp;
        tick_cfg();
        cycles++;
        if (address_now) address_done = 1'b1;
        if (data_now) data_done = 1'b1;
        if ((address_now || data_now) && address_done && data_done) taken_edge = edge_no;
        if (response_now) begin
          response = $isunknown(bresp_now) ? RESP_UNKNOWN : int'(bresp_now);
          done_edge = edge_no;
          break;
        end
        if (!cfg_pin_at_edge) begin
          response = RESP_NONE;
          break;
        end
        if (cycles > 4000) begin
          fail($sformatf("write of 0x%03h got no response", address));
          break;
        end
      end
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      s_axil_bready = 1'b1;
      write_busy = 1'b0;
    endtask

    static task axil_read(input logic [11:0] address, output int response, output logic [31:0] data,
                          output int taken_edge, output int done_edge, input int response_delay = 0);
      int          cycles;
      int          seen;
      bit          address_done;
      bit          address_now;
      bit          response_now;
      logic [1:0]  rresp_now;
      logic [31:0] rdata_now;

      while (read_busy) tick();
      read_busy = 1'b1;
      response = RESP_TIMEOUT;
      data = 'x;
      taken_edge = -1;
      done_edge = -1;
      cycles = 0;
      seen = -1;
      address_done = 1'b0;
      s_axil_araddr = address;
      forever begin
        s_axil_arvalid = !address_done;
        if (s_axil_rvalid === 1'b1 && seen < 0) seen = cycles;
        s_axil_rready = response_delay == 0 || (seen >= 0 && cycles - seen >= response_delay);
        address_now = s_axil_arvalid && s_axil_arready === 1'b1;
        response_now = s_axil_rready && s_axil_rvalid === 1'b1;
        rresp_now = s_axil_rresp;
        rdata_now = s_axil_rdata;
        tick_cfg();
        cycles++;
        if (address_now) begin
          address_done = 1'b1;
          taken_edge = edge_no;
        end
        if (response_now) begin
          response = $isunknown(rresp_now) ? RESP_UNKNOWN : int'(rresp_now);
          data = rdata_now;
          done_edge = edge_no;
          break;
        end
        if (!cfg_pin_at_edge) begin
          response = RESP_NONE;
          break;
        end
        if (cycles > 4000) begin
          fail($sformatf("read of 0x%03h got no response", address));
          break;
        end
      end
      s_axil_arvalid = 1'b0;
      s_axil_rready = 1'b1;
      read_busy = 1'b0;
    endtask

    static task write_response(input logic [11:0] address, input logic [31:0] data, output int response,
                               input int response_delay = 0);
      int taken;
      int done;
      axil_write(address, data, response, taken, done, 0, 0, response_delay);
    endtask

    static task read_response(input logic [11:0] address, output int response, output logic [31:0] data,
                              input int response_delay = 0);
      int taken;
      int done;
      axil_read(address, response, data, taken, done, response_delay);
    endtask

    static task write_expect(logic [11:0] address, logic [31:0] data, int expected, int response_delay = 0);
      int response;
      write_response(address, data, response, response_delay);
      if (response != expected)
        fail($sformatf("write 0x%08h to 0x%03h: %s, %s expected", data, address, response_name(response),
                       response_name(expected)));
    endtask

    static task write_reg(logic [11:0] address, logic [31:0] data);
      write_expect(address, data, RESP_OKAY);
    endtask

    static task read_reg(input logic [11:0] address, output logic [31:0] data);
      int response;
      read_response(address, response, data);
      if (response != RESP_OKAY)
        fail($sformatf("read of 0x%03h: %s, OKAY expected", address, response_name(response)));
    endtask

    static task check_reg(logic [11:0] address, logic [31:0] expected, string what);
      logic [31:0] data;
      read_reg(address, data);
      if (data !== expected) fail($sformatf("%s: 0x%03h reads 0x%08h, 0x%08h expected", what, address, data, expected));
    endtask

    static task check_read_error(logic [11:0] address, string what, int response_delay = 0);
      int          response;
      logic [31:0] data;
      read_response(address, response, data, response_delay);
      if (response != RESP_SLVERR || data !== 32'h0)
        fail($sformatf("%s: read of 0x%03h gave %s with 0x%08h, SLVERR with zero expected", what, address,
                       response_name(response), data));
    endtask

    static task wait_stopped(int timeout, string what);
      logic [31:0] status;
      int          start;
      start = edge_no;
      forever begin
        read_reg(REG_STATUS, status);
        if (status[1]) break;
        if (edge_no - start > timeout) begin
          fail($sformatf("%s: STATUS.STOPPED not set after %0d cycles (STATUS 0x%08h)", what, timeout, status));
          finish_bench();
        end
      end
    endtask

    // waits
    static task wait_outputs(int count, int timeout, string what);
      int start;
      start = edge_no;
      while (out_symbols < count) begin
        tick();
        if (edge_no - start > timeout) begin
          fail($sformatf("%s: %0d of %0d symbols out after %0d cycles", what, out_symbols, count, timeout));
          finish_bench();
        end
      end
    endtask

    static task wait_output_beats(int beats, int timeout, string what);
      int start;
      start = edge_no;
      while (out_beat < beats) begin
        tick();
        if (edge_no - start > timeout) begin
          fail($sformatf("%s: %0d of %0d beats out after %0d cycles", what, out_beat, beats, timeout));
          finish_bench();
        end
      end
    endtask

    static task wait_accepted(int id, int beats, int timeout, string what);
      int start;
      start = edge_no;
      while (request_accepted[id] < beats && !request_done[id]) begin
        tick();
        if (edge_no - start > timeout) begin
          fail($sformatf("%s: %0d of %0d beats taken after %0d cycles", what, request_accepted[id], beats, timeout));
          finish_bench();
        end
      end
    endtask

    static task wait_done(int id, int timeout, string what);
      int start;
      start = edge_no;
      while (!request_done[id]) begin
        tick();
        if (edge_no - start > timeout) begin
          fail($sformatf("%s: %0d beats taken after %0d cycles", what, request_accepted[id], timeout));
          finish_bench();
        end
      end
    endtask

    static task wait_stats(int timeout);
      int start;
      start = edge_no;
      while (stats_queue.size() > 0 || stats_busy) begin
        tick();
        if (edge_no - start > timeout) begin
          fail("statistics reads did not finish");
          finish_bench();
        end
      end
    endtask

    static task wait_idle(int timeout, string what);
      int start;
      start = edge_no;
      while (source_queue.size() > 0 || source_active || pending.size() > 0 || out_beat != 0) begin
        tick();
        if (edge_no - start > timeout) begin
          fail($sformatf("%s: traffic still open after %0d cycles (%0d symbols pending)", what, timeout,
                         pending.size()));
          finish_bench();
        end
      end
      wait_stats(2000);
    endtask

    // resets
    static task drive_core_reset(int first_edge, int cycles);
      if (first_edge <= edge_no) begin
        fail("core reset scheduled in the past");
        finish_bench();
      end
      while (edge_no < first_edge - 1) @(posedge core_clk);
      #(t_early);
      core_rst_n = 1'b0;
      repeat (cycles) @(posedge core_clk);
      #(t_early);
      core_rst_n = 1'b1;
      #(t_drive - t_early);
    endtask

    // cfg_rst_n falls in the core cycle before the first cfg edge and rises in
    // the one after the last, each with cfg_clk in one half of its period.
    // Bit 0 of halves moves the fall a core cycle earlier and bit 1 the rise a
    // core cycle later, into the other half, and the cfg edges that sample the
    // reset stay the same.
    static task drive_cfg_reset(int first_edge, int cycles, int halves = 0);
      if (first_edge - halves[0] <= edge_no) begin
        fail("cfg reset scheduled in the past");
        finish_bench();
      end
      while (edge_no < first_edge - 1 - halves[0]) @(posedge core_clk);
      #(t_early);
      cfg_rst_n = 1'b0;
      repeat (cycles) @(posedge cfg_clk);
      if (halves[1]) @(posedge core_clk);
      #(t_early);
      cfg_rst_n = 1'b1;
      #(t_drive - t_early);
    endtask

    // irq is low from the first cfg edge at which the registered reset is low,
    // the cfg edge after the first one that samples cfg_rst_n low
    static task check_irq_in_cfg_reset(int first_edge, string what);
      while (edge_no < first_edge + 2) tick();
      if (irq !== 1'b0) fail($sformatf("%s: irq high at the first cfg edge at which the registered reset is low", what));
    endtask

    static task core_reset(int cycles);
      drive_core_reset(edge_no + 1, cycles);
    endtask

    static task cfg_reset(int cycles);
      drive_cfg_reset(next_cfg_edge(), cycles);
    endtask

    // table and settings loads
    static task load_twiddles();
      load_twiddle_file();
      note("loading the twiddle table");
      for (int entry = 0; entry < 256; entry++) begin
        write_reg(REG_TWIDDLE_DATA0, twiddle_mem[entry][31:0]);
        write_reg(REG_TWIDDLE_DATA1, twiddle_mem[entry][63:32]);
        write_reg(REG_TWIDDLE_DATA2, twiddle_mem[entry][95:64]);
        write_reg(REG_TWIDDLE_ACCESS, 32'h8000_0000 | entry);
      end
    endtask

    static task check_twiddle(int entry, logic [95:0] expected, string what);
      write_reg(REG_TWIDDLE_ACCESS, entry);
      check_reg(REG_TWIDDLE_DATA0, expected[31:0], what);
      check_reg(REG_TWIDDLE_DATA1, expected[63:32], what);
      check_reg(REG_TWIDDLE_DATA2, expected[95:64], what);
    endtask

    static task load_tones(int slot);
      for (int tone = 0; tone < 64; tone++) write_reg(tone_address(tone), tones_mem[slot * 64 + tone]);
    endtask

    static task load_settings(int slot, int iterations = -1);
      write_reg(REG_THRESHOLD, settings_mem[slot * 2]);
      write_reg(REG_ITERATIONS, iterations < 0 ? settings_mem[slot * 2 + 1] : iterations);
    endtask

    static task stop_engine(int timeout);
      write_reg(REG_CONTROL, 0);
      wait_stopped(timeout, "stopping");
    endtask

    static task start_case(int slot, int iterations = -1);
      note($sformatf("loading case %s", case_name[slot]));
      load_tones(slot);
      load_settings(slot, iterations);
      write_reg(REG_CONTROL, 1);
    endtask

    static task check_core_cleared(string what);
      check_reg(REG_EVENTS, 0, what);
      check_reg(REG_SYMBOL_COUNT, 0, what);
      check_reg(REG_FRAMING_COUNT, 0, what);
      check_reg(REG_LAST_ITERATIONS, 0, what);
      check_reg(REG_LAST_STALL, 0, what);
      check_reg(REG_LAST_CYCLES, 0, what);
    endtask

    static task check_cfg_cleared(string what);
      check_reg(REG_CONTROL, 0, what);
      check_reg(REG_IRQ_ENABLE, 0, what);
      check_reg(REG_THRESHOLD, 32'h4000, what);
      check_reg(REG_ITERATIONS, 6, what);
      check_reg(REG_TWIDDLE_DATA0, 0, what);
      check_reg(REG_TWIDDLE_DATA1, 0, what);
      check_reg(REG_TWIDDLE_DATA2, 0, what);
    endtask

    // workload: air-rate symbols for the figures and the power activity
    static task test_workload();
      int       count;
      int       base;
      int       worst;
      int       fewest;
      int       id [0:3];
      request_t request;

      load_case("workload", 0);
      load_twiddles();
      start_case(0);
      check_stats = 1'b1;
      count = case_count[0];
      base = edge_no + 16;
      note($sformatf("sending %0d symbols at the air rate", count));
      for (int symbol = 0; symbol < count; symbol++) begin
        request = symbol_request(0, symbol);
        request.start_edge = base + symbol * AIR_CYCLES;
        id[symbol] = submit(request);
      end
      wait_outputs(count, (count - 1) * AIR_CYCLES + 2 * SYMBOL_BOUND, "workload");
      wait_stats(2000);

      for (int symbol = 0; symbol < count; symbol++) begin
        if (request_first_edge[id[symbol]] != base + symbol * AIR_CYCLES ||
            request_last_edge[id[symbol]] != base + symbol * AIR_CYCLES + 255)
          fail($sformatf("symbol %0d was not taken back to back at the air rate (edges %0d to %0d)", symbol,
                         request_first_edge[id[symbol]], request_last_edge[id[symbol]]));
        note($sformatf("symbol %0d: %0d cycles from tlast to the first beat, %0d stall cycles, %0d iterations",
                       symbol, out_latency[symbol], stat_stall[symbol], stat_iterations[symbol]));
        if (out_latency[symbol] - stat_stall[symbol] > SYMBOL_BOUND)
          fail($sformatf("symbol %0d took %0d cycles with %0d stall cycles, over the bound of %0d", symbol,
                         out_latency[symbol], stat_stall[symbol], SYMBOL_BOUND));
      end
      worst = 0;
      fewest = 7;
      for (int symbol = 0; symbol < count; symbol++) begin
        if (out_latency[symbol] > out_latency[worst]) worst = symbol;
        if (stat_iterations[symbol] < fewest) fewest = stat_iterations[symbol];
      end
      figure("symbol_cycles", out_latency[worst]);
      figure("scaler_stall_cycles", stat_stall[worst]);
      figure("iterations", fewest);
      check_reg(REG_SYMBOL_COUNT, count, "symbols sent");
      check_reg(REG_FRAMING_COUNT, 0, "framing errors");
    endtask

    // single: a lone peaky symbol, the same again and a zero symbol
    static task test_single();
      load_case("single", 0);
      if (case_count[0] != 3 || !symbols_equal(0, 0, 1) || !symbol_is_zero(0, 2, 1'b0) || !symbol_is_zero(0, 2, 1'b1))
        fail("case single must hold P, P again and a zero symbol");
      load_twiddles();
      start_case(0);
      check_stats = 1'b1;

      note("peaky symbol followed by idle input");
      void'(submit_symbol(0, 0));
      wait_outputs(1, 2 * SYMBOL_BOUND, "single");
      wait_stats(2000);
      note($sformatf("%0d cycles from tlast to the first beat, %0d stall cycles", out_latency[0], stat_stall[0]));
      if (out_latency[0] > SYMBOL_BOUND + stat_stall[0])
        fail($sformatf("lone symbol took %0d cycles, bound %0d plus %0d stall cycles", out_latency[0], SYMBOL_BOUND,
                       stat_stall[0]));

      note("the same symbol again, then a zero symbol");
      void'(submit_symbol(0, 1));
      void'(submit_symbol(0, 2));
      wait_outputs(3, 4 * SYMBOL_BOUND, "single");
      wait_stats(2000);
      if (out_latency[1] > SYMBOL_BOUND + stat_stall[1])
        fail($sformatf("repeated symbol took %0d cycles, bound %0d plus %0d stall cycles", out_latency[1],
                       SYMBOL_BOUND, stat_stall[1]));
      check_reg(REG_SYMBOL_COUNT, 3, "symbols sent");
    endtask

    // core reset alone in mid-traffic
    static task test_core_reset();
      int          held;
      int          last;
      logic [31:0] data;
      logic [31:0] threshold;
      logic [31:0] iterations;
      logic [11:0] tone_value;
      request_t    request;

      load_case("short", 0);
      load_twiddles();
      threshold = settings_mem[0];
      iterations = settings_mem[1];
      tone_value = tones_mem[7];
      write_reg(REG_IRQ_ENABLE, 3);
      start_case(0);

      note("four symbols, the third held in ingest at beat 100");
      void'(submit_symbol(0, 0));
      void'(submit_symbol(0, 1));
      request = symbol_request(0, 0);
      request.hold_beat = 100;
      request.hold_cycles = -1;
      held = submit(request);
      last = submit_symbol(0, 1);
      wait_output_beats(100, 3 * SYMBOL_BOUND, "first symbol");
      if (request_accepted[held] != 100)
        fail($sformatf("held symbol has %0d beats in, 100 expected", request_accepted[held]));

      note("core reset with one symbol draining, one processed and one in ingest");
      fork
        core_reset(100);
        begin
          wait_cycles(3);
          if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0) fail("stream ready or valid high in core reset");
          read_reg(REG_STATUS, data);
          if (data[2] !== 1'b1) fail($sformatf("STATUS 0x%08h in core reset, CORE_RESET expected", data));
          write_expect(tone_address(7), tone_value ^ 12'h155, RESP_SLVERR);
          check_read_error(tone_address(7), "tone read in core reset");
          write_expect(REG_TWIDDLE_ACCESS, 32'h8000_0003, RESP_SLVERR);
          if (core_rst_n !== 1'b0) fail("core reset ended before the accesses inside it");
        end
      join

      note("a beat and a register read in the first cycle after the reset");
      if (!s_axis_tvalid) fail("no beat offered in the first cycle after the core reset");
      check_reg(REG_SYMBOL_COUNT, 0, "symbol count after core reset");
      check_core_cleared("core registers after core reset");
      check_reg(REG_CONTROL, 1, "RUN kept through core reset");
      check_reg(REG_THRESHOLD, threshold, "THRESHOLD kept through core reset");
      check_reg(REG_ITERATIONS, iterations, "ITERATIONS kept through core reset");
      check_reg(REG_IRQ_ENABLE, 3, "IRQ_ENABLE kept through core reset");

      note("traffic after the reset");
      wait_outputs(2, 4 * SYMBOL_BOUND, "after core reset");
      if (out_info[0].id != held || out_info[1].id != last) fail("wrong symbols out after core reset");
      wait_idle(4 * SYMBOL_BOUND, "after core reset");
      check_reg(REG_SYMBOL_COUNT, 2, "symbols sent after core reset");
      stop_engine(4 * SYMBOL_BOUND);
      check_reg(tone_address(7), tone_value, "tone written in core reset");
      check_twiddle(3, twiddle_mem[3], "twiddle entry written in core reset");
    endtask

    // cfg reset alone in mid-traffic
    static task test_cfg_reset();
      int          held;
      int          third;
      int          response;
      logic [31:0] data;
      request_t    request;

      load_case("short", 0);
      load_twiddles();
      write_reg(REG_IRQ_ENABLE, 3);
      write_reg(REG_TWIDDLE_DATA0, 32'h1234_5678);
      start_case(0);

      note("four symbols, the second held in ingest at beat 100");
      void'(submit_symbol(0, 0));
      request = symbol_request(0, 1);
      request.hold_beat = 100;
      request.hold_cycles = -1;
      held = submit(request);
      third = submit_symbol(0, 0);
      void'(submit_symbol(0, 1));
      wait_accepted(held, 100, 4000, "held symbol");

      note("cfg reset with a read in flight");
      fork
        read_response(REG_THRESHOLD, response, data);
        begin
          tick();
          cfg_reset(6);
        end
      join
      if (response == RESP_OKAY && data !== settings_mem[0])
        fail($sformatf("read in flight at cfg reset returned 0x%08h", data));
      else if (response != RESP_OKAY && response != RESP_NONE)
        fail($sformatf("read in flight at cfg reset: %s", response_name(response)));

      note("register read in the first cycle after the reset");
      check_reg(REG_CONTROL, 0, "RUN after cfg reset");
      check_reg(REG_THRESHOLD, 32'h4000, "THRESHOLD after cfg reset");
      check_reg(REG_ITERATIONS, 6, "ITERATIONS after cfg reset");
      check_reg(REG_IRQ_ENABLE, 0, "IRQ_ENABLE after cfg reset");
      check_reg(REG_TWIDDLE_DATA0, 0, "twiddle staging after cfg reset");
      if (irq !== 1'b0) fail("irq high after cfg reset");

      note("the symbol in ingest completes, the next one waits");
      source_release = 1'b1;
      wait_done(held, 4000, "held symbol");
      wait_outputs(2, 4 * SYMBOL_BOUND, "symbols in flight at cfg reset");
      wait_stopped(4 * SYMBOL_BOUND, "after cfg reset");
      if (request_accepted[third] != 0)
        fail($sformatf("%0d beats taken after the symbol boundary with RUN clear", request_accepted[third]));
      check_reg(REG_SYMBOL_COUNT, 2, "symbol count kept through cfg reset");

      note("restart");
      load_settings(0);
      write_reg(REG_CONTROL, 1);
      wait_outputs(4, 4 * SYMBOL_BOUND, "after restart");
      wait_idle(4000, "after restart");
      check_reg(REG_SYMBOL_COUNT, 4, "symbols sent");
    endtask

    // resets at their minimum lengths and across table transfers
    static task check_tone_transfer(bit write_access, bit core_domain);
      int          tone;
      int          length;
      int          start;
      int          taken;
      int          done;
      int          response;
      int          first_edge;
      int          first_offset;
      int          step;
      int          phase;
      bit          effect;
      bit          seen_effect;
      logic [11:0] old_value;
      logic [11:0] new_value;
      logic [31:0] data;
      logic [31:0] value;
      string       what;
      string       outcomes;

      tone = 9;
      old_value = tones_mem[tone];
      new_value = old_value ^ 12'h2a5;
      if (write_access) what = "tone write";
      else what = "tone read";
      if (core_domain) what = {what, " with core reset"};
      else what = {what, " with cfg reset"};

      // plain transfer for its length
      if (!cfg_clk) tick();
      start = edge_no;
      if (write_access) axil_write(tone_address(tone), new_value, response, taken, done);
      else axil_read(tone_address(tone), response, data, taken, done);
      if (response != RESP_OKAY) fail($sformatf("%s: plain transfer gave %s", what, response_name(response)));
      length = done - start;
      if (write_access) write_reg(tone_address(tone), old_value);
      note($sformatf("%s: plain transfer takes %0d cycles, sweeping the reset start over it", what, length));

      // A core reset also starts ahead of the transfer, so that its end sweeps
      // over the edges at which the request is raised and served.
      seen_effect = 1'b0;
      phase = 0;
      outcomes = "";
      step = core_domain ? 1 : 2;
      first_offset = core_domain ? -CORE_RESET_MIN - 1 : step;
      for (int offset = first_offset; offset <= length + 2; offset += step) begin
        if (!cfg_clk) tick();
        start = edge_no + 2 * CORE_RESET_MIN;
        first_edge = start + offset;
        fork
          begin
            while (edge_no < start) tick();
            if (write_access) axil_write(tone_address(tone), new_value, response, taken, done);
            else axil_read(tone_address(tone), response, data, taken, done);
          end
          begin
            if (core_domain) drive_core_reset(first_edge, CORE_RESET_MIN);
            else drive_cfg_reset(first_edge, CFG_RESET_MIN);
          end
        join
        if (response == RESP_TIMEOUT) finish_bench();
        wait_cycles(4);
        wait_stopped(2000, what);
        read_reg(tone_address(tone), value);
        effect = value[11:0] == new_value;
        if (value !== {20'h0, old_value} && value !== {20'h0, new_value})
          fail($sformatf("%s, offset %0d: tone reads 0x%08h", what, offset, value));

        if (core_domain) begin
          if (response != RESP_OKAY && response != RESP_SLVERR)
            fail($sformatf("%s, offset %0d: %s", what, offset, response_name(response)));
          if (write_access && response == RESP_OKAY && !effect)
            fail($sformatf("%s, offset %0d: OKAY without effect", what, offset));
          if (write_access && response == RESP_SLVERR && effect)
            fail($sformatf("%s, offset %0d: SLVERR with effect", what, offset));
          if (!write_access && response == RESP_OKAY && data !== {20'h0, old_value})
            fail($sformatf("%s, offset %0d: OKAY with 0x%08h", what, offset, data));
          if (!write_access && response == RESP_SLVERR && data !== 32'h0)
            fail($sformatf("%s, offset %0d: SLVERR with 0x%08h", what, offset, data));
          if (offset == 1 && response != RESP_SLVERR)
            fail($sformatf("%s: reset low before the request, %s", what, response_name(response)));
          if (offset > length && response != RESP_OKAY)
            fail($sformatf("%s: reset after the response, %s", what, response_name(response)));
          if (offset + CORE_RESET_MIN < 0 && response != RESP_OKAY)
            fail($sformatf("%s: reset over before the transfer, %s", what, response_name(response)));

          // OKAY while the reset ends before the request, then SLVERR, then OKAY
          // once the reset starts after the request is served
          if (phase == 0 && response == RESP_SLVERR) phase = 1;
          if (phase == 1 && response == RESP_OKAY) phase = 2;
          if (phase == 2 && response != RESP_OKAY)
            fail($sformatf("%s, offset %0d: %s after an earlier start gave OKAY", what, offset,
                           response_name(response)));
          if (response == RESP_OKAY) seen_effect = 1'b1;
        end else begin
          if (response != RESP_OKAY && response != RESP_NONE)
            fail($sformatf("%s, offset %0d: %s", what, offset, response_name(response)));
          if (response == RESP_OKAY && done > first_edge)
            fail($sformatf("%s, offset %0d: response after the reset", what, offset));
          if (write_access && response == RESP_OKAY && !effect)
            fail($sformatf("%s, offset %0d: OKAY without effect", what, offset));
          if (!write_access && response == RESP_OKAY && data !== {20'h0, old_value})
            fail($sformatf("%s, offset %0d: OKAY with 0x%08h", what, offset, data));
          if (!write_access && effect) fail($sformatf("%s, offset %0d: tone changed by a read", what, offset));
          if (offset > length && response != RESP_OKAY)
            fail($sformatf("%s: reset after the response, %s", what, response_name(response)));
          if (seen_effect && write_access && !effect)
            fail($sformatf("%s, offset %0d: no effect after an earlier start took effect", what, offset));
          if (effect) seen_effect = 1'b1;
        end
        // O for OKAY, S for SLVERR, n for no response, N for no response with effect
        case (response)
          RESP_OKAY: outcomes = {outcomes, "O"};
          RESP_SLVERR: outcomes = {outcomes, "S"};
          default: if (effect) outcomes = {outcomes, "N"}; else outcomes = {outcomes, "n"};
        endcase
        if (effect) write_reg(tone_address(tone), old_value);
      end
      note($sformatf("%s: outcomes for reset starts %0d to %0d cycles after the request: %s", what,
                     first_offset, length + 2, outcomes));
      if (write_access && !seen_effect) fail($sformatf("%s: no offset took effect", what));
    endtask

    // Both resets over a tone transfer at every offset d of each length pair,
    // with the cfg reset starting at each cfg edge from the handshake to well
    // after the response, in two phases at each d, so that the core reset
    // meets every core cycle of the transfer
    static task check_tone_transfer_both(bit write_access);
      int          tone;
      int          start;
      int          cfg_first;
      int          core_first;
      int          core_cycles;
      int          cfg_cycles;
      int          taken;
      int          done;
      int          response;
      int          response_edge;
      int          trials;
      int          phase;
      bit          effect;
      byte         outcome;
      byte         expected;
      logic [11:0] old_value;
      logic [11:0] new_value;
      logic [31:0] data;
      logic [31:0] value;
      string       what;
      string       outcomes;

      tone = 9;
      old_value = tones_mem[tone];
      new_value = old_value ^ 12'h2a5;
      what = write_access ? "tone write with both resets" : "tone read with both resets";
      trials = 0;
      note($sformatf("%s: handshake 0 to 14 cycles before the cfg reset, in two phases at each d", what));
      for (int pair = 0; pair < PAIRS; pair++) begin
        core_cycles = pair_core_cycles(pair);
        cfg_cycles = pair_cfg_cycles(pair);
        for (int offset = pair_first_offset(pair); offset <= pair_last_offset(pair); offset++) begin
          outcomes = "";
          for (int index = 0; index < 2; index++) begin
            phase = pair_phase(offset, index);
            if (index > 0) outcomes = {outcomes, " "};
            for (int cfg_offset = 2; cfg_offset <= 16; cfg_offset += 2) begin
              if (!cfg_clk) tick();
              start = edge_no + 4 + (offset < 0 ? 2 * ((1 - offset) / 2) : 0);
              cfg_first = start + cfg_offset;
              core_first = cfg_first + offset;
              fork
                begin
                  while (edge_no < start) tick();
                  if (write_access) axil_write(tone_address(tone), new_value, response, taken, done);
                  else axil_read(tone_address(tone), response, data, taken, done);
                end
                drive_cfg_reset(cfg_first, cfg_cycles, phase);
                drive_core_reset(core_first, core_cycles);
              join
              if (response == RESP_TIMEOUT) finish_bench();
              wait_cycles(4);
              wait_stopped(2000, what);
              read_reg(tone_address(tone), value);
              effect = value[11:0] == new_value;
              if (value !== {20'h0, old_value} && value !== {20'h0, new_value})
                fail($sformatf("%s, d %0d: tone reads 0x%08h", what, offset, value));
              case (response)
                RESP_OKAY: outcome = "O";
                RESP_SLVERR: outcome = "S";
                RESP_NONE: outcome = effect ? "N" : "n";
                default: outcome = "?";
              endcase
              expected = access_outcome(write_access, start + 2, cfg_first, core_first, core_cycles, 1'b1,
                                        response_edge);
              if (taken != start + 2)
                fail($sformatf("%s, d %0d: handshake at edge %0d, %0d planned", what, offset, taken, start + 2));
              else if (outcome != expected || response_edge >= 0 && done != response_edge)
                fail($sformatf("%s, d %0d, phase %s, core %0d and cfg %0d cycles, handshake %0d edges before C0: %s, %s expected",
                               what, offset, phase_name(phase), core_cycles, cfg_cycles, cfg_offset - 2,
                               outcome_at(outcome, done, cfg_first), outcome_at(expected, response_edge, cfg_first)));
              if (!write_access && response == RESP_OKAY && data !== {20'h0, old_value})
                fail($sformatf("%s, d %0d, phase %s: OKAY with 0x%08h", what, offset, phase_name(phase), data));
              if (!write_access && response == RESP_SLVERR && data !== 32'h0)
                fail($sformatf("%s, d %0d, phase %s: SLVERR with 0x%08h", what, offset, phase_name(phase), data));
              if (!write_access && effect) fail($sformatf("%s, d %0d: tone changed by a read", what, offset));
              outcomes = {outcomes, $sformatf("%c", outcome)};
              if (effect) write_reg(tone_address(tone), old_value);
            end
          end
          note($sformatf("%s, core %0d and cfg %0d cycles, d %0d, phases %s and %s: %s", what, core_cycles,
                         cfg_cycles, offset, phase_name(pair_phase(offset, 0)), phase_name(pair_phase(offset, 1)),
                         outcomes));
          trials += outcomes.len() - 1;
        end
      end
      note($sformatf("%s: %0d trials", what, trials));
    endtask

    // Each case of the offset sweep starts with SYMBOL_DONE from the symbol
    // before it, FRAMING from a single beat with tlast and, in parts with the
    // event, STOPPED from a stop, all enabled, with the settings of case short
    static task raise_events(bit run, string what);
      int id;
      write_reg(REG_THRESHOLD, settings_mem[2]);
      write_reg(REG_ITERATIONS, settings_mem[3]);
      write_reg(REG_IRQ_ENABLE, EVENT_BITS);
      write_reg(REG_CONTROL, 1);
      id = submit_short_frame(1, 0);
      wait_done(id, 2000, "framing beat");
      wait_cycles(6);
      if (STOPPED_EVENT || !run) begin
        write_reg(REG_CONTROL, 0);
        wait_stopped(200, what);
        if (run) write_reg(REG_CONTROL, 1);
      end
      check_reg(REG_EVENTS, EVENT_BITS, {what, ": EVENTS before the resets"});
      if (irq !== 1'b1) fail({what, ": irq low before the resets with every event pending and enabled"});
    endtask

    // One case of the offset sweep. A symbol of case short is offered from the
    // first cycle after the core reset and a tone read is raised in the first
    // cycle after the cfg reset. After both, RUN is set again with ITERATIONS
    // 0 and a symbol of case bypass follows. A symbol that starts before that
    // has the settings of case short, one iteration, and leaves as its case
    // output. Beats that wait until then start a symbol that leaves equal to
    // its input. The outcome must match the specification's table by d.
    static task offset_case(int offset, int phase, int pair, int state);
      int          core_cycles;
      int          cfg_cycles;
      int          cfg_first;
      int          core_first;
      int          access_start;
      int          id;
      int          held_id;
      int          number;
      int          window_number;
      int          beats;
      int          first_beat;
      int          read_response;
      int          read_taken;
      int          read_done;
      int          read_edge;
      int          write_response;
      int          write_taken;
      int          write_done;
      int          write_edge;
      int          irq_edge;
      int          expected_beats;
      int          expected_out;
      bit          run;
      bit          window_expected;
      bit          skid_expected;
      bit          in_flight;
      bit          effect;
      bit          window_symbol;
      byte         outcome;
      byte         expected;
      logic        irq_before;
      logic        irq_after;
      logic [1:0]  stream_ports;
      logic [11:0] read_value;
      logic [11:0] access_old;
      logic [11:0] access_new;
      logic [31:0] read_data;
      logic [31:0] status;
      logic [31:0] events;
      logic [31:0] symbols;
      logic [31:0] last_iterations;
      logic [31:0] value;
      string       what;
      string       core_ports;
      string       cfg_ports;
      string       seen;
      string       table_row;
      request_t    request;

      core_cycles = pair_core_cycles(pair);
      cfg_cycles = pair_cfg_cycles(pair);
      what = $sformatf("d %0d, phase %s, core %0d and cfg %0d cycles, %s", offset, phase_name(phase), core_cycles,
                       cfg_cycles, state_name(state));
      run = state != STATE_ACCESS && state != STATE_PENDING;

      // Outcome by the table. With RUN set, the core side runs while it still
      // sees RUN for d <= 1 - L, and a symbol starts in the window for d < -L.
      // The read after the cfg reset raises its request at W = C0 + 2 Lc + 8,
      // and a symbol of the start state is still in flight at W + 1 when the
      // core reset comes later. irq falls at the first cfg edge after the core
      // reset clears the events or at C0 + 2, whichever comes first.
      window_expected = run && offset < -core_cycles;
      skid_expected = run && !window_expected && offset <= 1 - core_cycles;
      in_flight = (state == STATE_INGEST || state == STATE_PROCESSING || state == STATE_DRAINING) &&
                  offset >= 2 * cfg_cycles + 9;
      expected_beats = window_expected ? 256 : skid_expected ? 2 : 0;
      irq_edge = offset >= -1 ? 2 : offset + 2 + (offset & 1);
      raise_events(run, what);

      // start state
      case (state)
        STATE_INGEST: begin
          request = symbol_request(1, 0);
          request.hold_beat = $urandom_range(250, 1);
          request.hold_cycles = -1;
          id = submit(request);
          wait_accepted(id, request.hold_beat, 4000, what);
        end
        STATE_PROCESSING: begin
          id = submit_symbol(1, 0);
          wait_done(id, 4000, what);
          wait_cycles($urandom_range(400, 1));
        end
        STATE_DRAINING: begin
          write_reg(REG_ITERATIONS, 0);
          id = submit_symbol(0, 0, 1'b1);
          wait_accepted(id, 1, 4000, what);
          write_reg(REG_ITERATIONS, settings_mem[3]);
          wait_output_beats($urandom_range(160, 1), SYMBOL_BOUND, what);
        end
        default: ;
      endcase

      // both resets, the beat after the core reset and the read after the cfg reset
      read_value = tones_mem[64 + 20];
      access_old = tones_mem[64 + 21];
      access_new = access_old ^ 12'h2a5;
      if (!cfg_clk) tick();
      cfg_first = edge_no + 24 + (offset < 0 ? 2 * ((1 - offset) / 2) : 0);
      core_first = cfg_first + offset;
      access_start = cfg_first - 2 - 2 * $urandom_range(7);
      number = out_symbols;
      held_id = -1;
      source_drop_on_reset = 1'b1;
      fork
        drive_cfg_reset(cfg_first, cfg_cycles, phase);
        drive_core_reset(core_first, core_cycles);
        begin
          while (edge_no < core_first) tick();
          source_drop_on_reset = 1'b0;
          request = symbol_request(1, 0);
          request.start_edge = core_first + core_cycles;
          request.swept = 1'b1;
          held_id = submit(request);
        end
        begin
          while (edge_no < cfg_first + 2 * (cfg_cycles - 1) + phase[1]) tick();
          axil_read(tone_address(20), read_response, read_data, read_taken, read_done);
        end
        begin
          while (edge_no < cfg_first + irq_edge - 2) tick();
          irq_before = irq;
          while (edge_no < cfg_first + irq_edge) tick();
          irq_after = irq;
        end
        begin
          // s_axis_tready and m_axis_tvalid from the last edge of the core reset
          core_ports = "";
          while (edge_no < core_first + core_cycles - 1) tick();
          repeat (4) begin
            core_ports = {core_ports, core_ports == "" ? "" : "/", $sformatf("%b%b", s_axis_tready, m_axis_tvalid)};
            tick();
          end
        end
        begin
          // AWREADY, WREADY, ARREADY, BVALID and RVALID from the last cfg edge
          // of the cfg reset, and the streams at the third
          cfg_ports = "";
          while (edge_no < cfg_first + 2 * (cfg_cycles - 1)) tick();
          repeat (3) begin
            cfg_ports = {cfg_ports, cfg_ports == "" ? "" : "/", $sformatf("%b%b%b%b%b", s_axil_awready,
                                                                          s_axil_wready, s_axil_arready,
                                                                          s_axil_bvalid, s_axil_rvalid)};
            stream_ports = {s_axis_tready, m_axis_tvalid};
            tick_cfg();
          end
        end
        begin
          if (state == STATE_ACCESS) begin
            while (edge_no < access_start) tick();
            axil_write(tone_address(21), access_new, write_response, write_taken, write_done);
          end
        end
      join
      while (edge_no < core_first + core_cycles + 4) tick();
      read_reg(REG_STATUS, status);

      // what the window left
      wait_cycles(16);
      wait_stopped(3 * SYMBOL_BOUND, what);
      wait_cycles(8);
      read_reg(REG_EVENTS, events);
      read_reg(REG_SYMBOL_COUNT, symbols);
      read_reg(REG_LAST_ITERATIONS, last_iterations);
      beats = request_accepted[held_id];
      first_beat = request_first_edge[held_id] < 0 ? -1 : request_first_edge[held_id] - core_first;
      window_symbol = 1'b0;
      window_number = -1;
      for (int symbol = number; symbol < out_symbols; symbol++) begin
        if (out_info[symbol].id == held_id) begin
          window_symbol = 1'b1;
          window_number = symbol;
        end
      end
      if (window_symbol && (!out_as_case[window_number] || last_iterations !== {29'h0, settings_mem[3][2:0]}))
        fail($sformatf("%s: symbol started before RUN was set again left with other data or settings than case short (LAST_ITERATIONS %0d)",
                       what, last_iterations));
      if (symbols !== out_symbols - number)
        fail($sformatf("%s: SYMBOL_COUNT %0d after the resets, %0d symbols out", what, symbols, out_symbols - number));
      if (read_response == RESP_OKAY && read_data !== {20'h0, read_value})
        fail($sformatf("%s: tone read after the cfg reset returned 0x%08h", what, read_data));
      if (read_response == RESP_SLVERR && read_data !== 32'h0)
        fail($sformatf("%s: tone read after the cfg reset refused with 0x%08h", what, read_data));

      // the outcome against the table
      expected = access_outcome(1'b0, cfg_first + 2 * cfg_cycles + 4, 32'h7fff_ffff, core_first, core_cycles,
                                !window_expected && !in_flight, read_edge);
      seen = $sformatf("stopped event %s, EVENTS %0d, STATUS %0d, window beats %0d, skid %0d, window symbol %0d, first beat %s, tone read %s handshake %s response %s, core ports %s, cfg ports %s, streams %b, irq %b%b",
                       STOPPED_EVENT ? $sformatf("%0d", events[2]) : "-", events, status, beats,
                       window_symbol ? 0 : beats, window_symbol,
                       first_beat < 0 ? "after RUN" : $sformatf("K0+%0d", first_beat), response_name(read_response),
                       edge_name(read_taken - cfg_first), edge_name(read_done - cfg_first), core_ports, cfg_ports,
                       stream_ports, irq_before, irq_after);
      table_row = $sformatf("stopped event %s, EVENTS %0d, STATUS %0d, window beats %0d, skid %0d, window symbol %0d, first beat %s, tone read %s handshake %s response %s, core ports %s, cfg ports %s, streams %b%b, irq 10",
                            STOPPED_EVENT ? $sformatf("%0d", window_expected || skid_expected) : "-",
                            {STOPPED_EVENT && (window_expected || skid_expected), 1'b0, window_expected},
                            window_expected ? 1 : 2, expected_beats, skid_expected ? 2 : 0, window_expected,
                            window_expected || skid_expected ? $sformatf("K0+%0d", core_cycles + 3) : "after RUN",
                            outcome_name(expected), edge_name(2 * cfg_cycles + 4), edge_name(read_edge - cfg_first),
                            window_expected || skid_expected ? "00/00/00/10" : "00/00/00/00",
                            "00000/00000/11100",
                            window_expected || state == STATE_INGEST && offset >= 2 * cfg_cycles + 3,
                            state == STATE_DRAINING && offset >= 2 * cfg_cycles + 3);
      note($sformatf("%s: %s, irq falls at %s", what, seen, edge_name(irq_edge)));
      if (seen != table_row) fail($sformatf("%s: %s, the table gives %s", what, seen, table_row));

      // the write in flight at the resets
      if (state == STATE_ACCESS) begin
        read_reg(tone_address(21), value);
        effect = value[11:0] == access_new;
        case (write_response)
          RESP_OKAY: outcome = "O";
          RESP_SLVERR: outcome = "S";
          RESP_NONE: outcome = effect ? "N" : "n";
          default: outcome = "?";
        endcase
        expected = access_outcome(1'b1, access_start + 2, cfg_first, core_first, core_cycles, 1'b1, write_edge);
        note($sformatf("%s: tone write with its handshake at %s, %s", what, edge_name(write_taken - cfg_first),
                       outcome_at(outcome, write_done, cfg_first)));
        if (write_taken != access_start + 2 || outcome != expected || write_edge >= 0 && write_done != write_edge)
          fail($sformatf("%s: tone write with its handshake at %s, the table gives %s", what,
                         edge_name(access_start + 2 - cfg_first), outcome_at(expected, write_edge, cfg_first)));
        if (effect) write_reg(tone_address(21), access_old);
      end

      // RUN again with ITERATIONS 0, and a symbol of case bypass
      write_reg(REG_THRESHOLD, settings_mem[0]);
      write_reg(REG_ITERATIONS, 0);
      write_reg(REG_CONTROL, 1);
      number = out_symbols;
      void'(submit_symbol(0, 0, 1'b1));
      wait_idle(3 * SYMBOL_BOUND, what);
      expected_out = window_symbol ? 1 : 2;
      if (out_symbols - number != expected_out)
        fail($sformatf("%s: %0d symbols out after RUN was set again, %0d expected", what, out_symbols - number,
                       expected_out));
      for (int symbol = number; symbol < out_symbols; symbol++)
        if (out_info[symbol].id == held_id && !out_as_input[symbol])
          fail($sformatf("%s: symbol held over the resets left with other data than its input", what));
      check_reg(REG_LAST_ITERATIONS, 0, {what, ": LAST_ITERATIONS after RUN was set again"});
      check_reg(REG_SYMBOL_COUNT, symbols + out_symbols - number, {what, ": SYMBOL_COUNT after RUN was set again"});
    endtask

    static task offset_sweep();
      int order [0:STATES-1];
      int count;
      int cases;
      int other;

      note("offset sweep of both resets: tones of case short, and a symbol ahead of the first case");
      load_case("short", 1);
      load_twiddles();
      load_tones(1);
      write_reg(REG_THRESHOLD, settings_mem[0]);
      write_reg(REG_ITERATIONS, 0);
      write_reg(REG_CONTROL, 1);
      void'(submit_symbol(0, 0, 1'b1));
      wait_idle(SYMBOL_BOUND, "before the offset sweep");

      // every start state in an order drawn from the seed for d -10 to -5,
      // and one drawn start state at every other offset
      cases = 0;
      for (int pair = 0; pair < PAIRS; pair++) begin
        for (int offset = pair_first_offset(pair); offset <= pair_last_offset(pair); offset++) begin
          for (int index = 0; index < 2; index++) begin
            if (pair == 0 && offset >= -10 && offset <= -5) begin
              count = STATES;
              for (int state = 0; state < STATES; state++) order[state] = state;
              for (int state = STATES - 1; state > 0; state--) begin
                other = $urandom_range(state);
                {order[state], order[other]} = {order[other], order[state]};
              end
            end else begin
              count = 1;
              order[0] = $urandom_range(STATES - 1);
            end
            for (int position = 0; position < count; position++) begin
              offset_case(offset, pair_phase(offset, index), pair, order[position]);
              cases++;
            end
          end
        end
      end
      note($sformatf("offset sweep: %0d cases", cases));
      write_reg(REG_CONTROL, 0);
      wait_stopped(2000, "after the offset sweep");
    endtask

    static task random_traffic(int symbols);
      request_t request;
      for (int symbol = 0; symbol < symbols; symbol++) begin
        request = symbol_request(0, 0);
        request.bypass = 1'b1;
        request.pause_percent = 20;
        void'(submit(request));
      end
      sink_mode = SINK_RANDOM;
      sink_percent = 60;
    endtask

    static task test_reset_sweep();
      logic [31:0] threshold;
      logic [31:0] symbols;
      logic [31:0] framing;
      logic [31:0] events;
      logic [31:0] last_iterations;
      logic [31:0] last_stall;
      logic [31:0] last_cycles;
      logic [95:0] entry_a;
      logic [95:0] entry_b;
      int          id;
      int          first;

      load_case("bypass", 0);
      note("reset values after both resets at their minimum lengths");
      check_reg(REG_ID, ID_VALUE, "ID");
      check_reg(REG_STATUS, 2, "STATUS after reset");
      check_core_cleared("after reset");
      check_cfg_cleared("after reset");
      if (irq !== 1'b0) fail("irq high after reset");

      note("tables and a random register state");
      entry_a = {$urandom(), $urandom(), $urandom()};
      entry_b = {$urandom(), $urandom(), $urandom()};
      write_reg(REG_TWIDDLE_DATA0, entry_a[31:0]);
      write_reg(REG_TWIDDLE_DATA1, entry_a[63:32]);
      write_reg(REG_TWIDDLE_DATA2, entry_a[95:64]);
      write_reg(REG_TWIDDLE_ACCESS, 32'h8000_0005);
      write_reg(REG_TWIDDLE_DATA0, entry_b[31:0]);
      write_reg(REG_TWIDDLE_DATA1, entry_b[63:32]);
      write_reg(REG_TWIDDLE_DATA2, entry_b[95:64]);
      write_reg(REG_TWIDDLE_ACCESS, 32'h8000_00c8);
      threshold = $urandom_range(16'hffff, 1);
      write_reg(REG_IRQ_ENABLE, 3);
      start_case(0, 0);
      write_reg(REG_THRESHOLD, threshold);

      note("core reset alone at its minimum length in mid-traffic");
      void'(submit_short_frame(0, 0));
      random_traffic(3);
      wait_outputs(1, SYMBOL_BOUND, "random traffic");
      wait_cycles($urandom_range(300));
      if ($urandom_range(1)) tick();
      source_drop_on_reset = 1'b1;
      core_reset(CORE_RESET_MIN);
      sink_mode = SINK_READY;
      check_core_cleared("after core reset");
      check_reg(REG_STATUS, 0, "STATUS after core reset with RUN set");
      check_reg(REG_CONTROL, 1, "CONTROL kept through core reset");
      check_reg(REG_THRESHOLD, threshold, "THRESHOLD kept through core reset");
      check_reg(REG_ITERATIONS, 0, "ITERATIONS kept through core reset");
      check_reg(REG_IRQ_ENABLE, 3, "IRQ_ENABLE kept through core reset");
      if (irq !== 1'b0) fail("irq high after core reset");
      source_drop_on_reset = 1'b0;
      void'(submit_symbol(0, 0, 1'b1));
      wait_idle(SYMBOL_BOUND, "after core reset");
      check_reg(REG_SYMBOL_COUNT, 1, "symbols sent after core reset");

      note("cfg reset alone at its minimum length, with every event pending and enabled");
      id = submit_short_frame(0, 0);
      wait_done(id, 2000, "framing beat");
      wait_cycles(20);
      if (STOPPED_EVENT) begin
        write_reg(REG_CONTROL, 0);
        wait_stopped(200, "a stop before the cfg reset");
        write_reg(REG_CONTROL, 1);
      end
      write_reg(REG_IRQ_ENABLE, EVENT_BITS);
      write_reg(REG_TWIDDLE_DATA0, $urandom());
      write_reg(REG_TWIDDLE_DATA1, $urandom());
      write_reg(REG_TWIDDLE_DATA2, $urandom());
      read_reg(REG_SYMBOL_COUNT, symbols);
      read_reg(REG_FRAMING_COUNT, framing);
      read_reg(REG_EVENTS, events);
      read_reg(REG_LAST_ITERATIONS, last_iterations);
      read_reg(REG_LAST_STALL, last_stall);
      read_reg(REG_LAST_CYCLES, last_cycles);
      if (events !== EVENT_BITS || framing !== 1)
        fail($sformatf("EVENTS 0x%08h and FRAMING_COUNT %0d before cfg reset", events, framing));
      if (irq !== 1'b1) fail("irq low before the cfg reset with every event pending and enabled");
      if (!cfg_clk) tick();
      first = edge_no + 4;
      fork
        drive_cfg_reset(first, CFG_RESET_MIN, $urandom_range(3));
        check_irq_in_cfg_reset(first, "cfg reset alone");
      join
      check_cfg_cleared("after cfg reset");
      check_reg(REG_STATUS, 2, "STATUS after cfg reset");
      check_reg(REG_SYMBOL_COUNT, symbols, "SYMBOL_COUNT kept through cfg reset");
      check_reg(REG_FRAMING_COUNT, framing, "FRAMING_COUNT kept through cfg reset");
      check_reg(REG_EVENTS, events, "EVENTS kept through cfg reset");
      check_reg(REG_LAST_ITERATIONS, last_iterations, "LAST_ITERATIONS kept through cfg reset");
      check_reg(REG_LAST_STALL, last_stall, "LAST_STALL kept through cfg reset");
      check_reg(REG_LAST_CYCLES, last_cycles, "LAST_CYCLES kept through cfg reset");
      if (irq !== 1'b0) fail("irq high after cfg reset");

      for (int variant = 0; variant < 3; variant++) begin
        note($sformatf("both resets at their minimum lengths in mid-traffic, core %0d cycles after cfg", variant));
        write_reg(REG_IRQ_ENABLE, 3);
        write_reg(REG_THRESHOLD, $urandom());
        start_case(0, 0);
        void'(submit_short_frame(0, 0));
        random_traffic(2);
        wait_outputs(out_symbols + 1, SYMBOL_BOUND, "random traffic");
        wait_cycles($urandom_range(200));
        source_drop_on_reset = 1'b1;
        if (!cfg_clk) tick();
        fork
          drive_cfg_reset(edge_no + 2, CFG_RESET_MIN);
          drive_core_reset(edge_no + 2 + variant, CORE_RESET_MIN);
        join
        sink_mode = SINK_READY;
        source_drop_on_reset = 1'b0;
        check_core_cleared("after both resets");
        check_cfg_cleared("after both resets");
        check_reg(REG_STATUS, 2, "STATUS after both resets");
        check_reg(REG_ID, ID_VALUE, "ID");
        if (irq !== 1'b0) fail("irq high after both resets");
      end

      note("tables kept through the resets");
      for (int tone = 0; tone < 4; tone++) check_reg(tone_address(tone), tones_mem[tone], "tone kept through resets");
      check_twiddle(5, entry_a, "twiddle entry kept through resets");
      check_twiddle(200, entry_b, "twiddle entry kept through resets");

      check_tone_transfer(1'b1, 1'b1);
      check_tone_transfer(1'b0, 1'b1);
      check_tone_transfer(1'b1, 1'b0);
      check_tone_transfer(1'b0, 1'b0);
      check_tone_transfer_both(1'b1);
      check_tone_transfer_both(1'b0);

      offset_sweep();

      note("traffic after the sweeps");
      start_case(0, 0);
      void'(submit_symbol(0, 0, 1'b1));
      wait_idle(SYMBOL_BOUND, "after the sweeps");
    endtask

    // long backpressure on m_axis and pauses on s_axis
    static task test_backpressure();
      request_t request;

      load_case("short", 0);
      load_twiddles();
      start_case(0);
      sink_mode = SINK_STALL;
      for (int symbol = 0; symbol < 6; symbol++) begin
        request = symbol_request(0, symbol % case_count[0]);
        request.pause_percent = 25;
        if (symbol == 1) begin
          request.hold_beat = 128;
          request.hold_cycles = 1500;
        end
        void'(submit(request));
      end

      note("output held low while three symbols arrive");
      wait_cycles(25000);
      if (beats_out != 0) fail("beats left with m_axis_tready low");
      if (m_axis_tvalid !== 1'b1) fail("no processed symbol offered after 25,000 cycles");
      if (beats_in < 3 * 256 || beats_in > 3 * 256 + 2)
        fail($sformatf("%0d beats taken with the output held, three symbols and at most two more expected",
                       beats_in));

      note("random output ready");
      sink_mode = SINK_RANDOM;
      sink_percent = 30;
      wait_cycles(6000);
      note("output held low again");
      sink_mode = SINK_STALL;
      wait_cycles(4000);
      note("random output ready until every symbol is out");
      sink_mode = SINK_RANDOM;
      sink_percent = 70;
      wait_outputs(6, 8 * SYMBOL_BOUND, "backpressure");
      sink_mode = SINK_READY;
      wait_idle(2000, "backpressure");
      check_reg(REG_SYMBOL_COUNT, 6, "symbols sent");
      check_reg(REG_FRAMING_COUNT, 0, "framing errors");

      // An output slower than processing keeps every buffer occupied, so ingest
      // waits on each buffer in turn while that buffer is processed.
      note("six symbols back to back against an output slower than processing");
      for (int symbol = 0; symbol < 6; symbol++) void'(submit_symbol(0, symbol % case_count[0]));
      sink_mode = SINK_RANDOM;
      sink_percent = 3;
      wait_outputs(12, 6 * 12000, "slow output");
      sink_mode = SINK_READY;
      wait_idle(2000, "slow output");
      check_reg(REG_SYMBOL_COUNT, 12, "symbols sent");
      check_reg(REG_FRAMING_COUNT, 0, "framing errors");
    endtask

    // framing errors
    static task test_framing();
      request_t    request;
      int          id;
      logic [31:0] data;

      load_case("short", 0);
      load_twiddles();
      start_case(0);

      note("tlast on beat 100, then a good symbol");
      request = symbol_request(0, 0);
      request.beats = 100;
      request.last_at = 99;
      request.expect_out = 1'b0;
      void'(submit(request));
      void'(submit_symbol(0, 0));
      wait_outputs(1, 2 * SYMBOL_BOUND, "symbol after early tlast");
      check_reg(REG_FRAMING_COUNT, 1, "framing errors");
      check_reg(REG_EVENTS, 3, "events after a framing error and a symbol");
      if (irq !== 1'b0) fail("irq high with no event enabled");

      note("interrupt enables and clears");
      write_reg(REG_IRQ_ENABLE, 2);
      wait_cycles(10);
      if (irq !== 1'b1) fail("irq low with FRAMING set and enabled");
      write_reg(REG_EVENTS, 2);
      wait_cycles(10);
      if (irq !== 1'b0) fail("irq high after FRAMING was cleared");
      check_reg(REG_EVENTS, 1, "events after clearing FRAMING");
      write_reg(REG_IRQ_ENABLE, 1);
      wait_cycles(10);
      if (irq !== 1'b1) fail("irq low with SYMBOL_DONE set and enabled");
      write_reg(REG_EVENTS, 1);
      wait_cycles(10);
      if (irq !== 1'b0) fail("irq high after SYMBOL_DONE was cleared");
      check_reg(REG_EVENTS, 0, "events after clearing SYMBOL_DONE");
      write_reg(REG_EVENTS, 0);
      write_reg(REG_IRQ_ENABLE, 2);

      note("beat 256 without tlast, twenty beats dropped, then a good symbol");
      request = symbol_request(0, 1 % case_count[0]);
      request.beats = 276;
      request.last_at = 275;
      request.expect_out = 1'b0;
      id = submit(request);
      void'(submit_symbol(0, 1 % case_count[0]));
      wait_done(id, 2000, "symbol without tlast");
      wait_cycles(20);
      if (irq !== 1'b1) fail("irq low after a framing error with FRAMING enabled");
      wait_outputs(2, 2 * SYMBOL_BOUND, "symbol after missing tlast");
      check_reg(REG_FRAMING_COUNT, 2, "framing errors");
      read_reg(REG_EVENTS, data);
      if (data[1] !== 1'b1) fail("EVENTS.FRAMING not set after a missing tlast");

      note("single-beat symbol, one dropped beat, tlast on beat 255");
      void'(submit_short_frame(0, 0));
      request = symbol_request(0, 0);
      request.beats = 257;
      request.last_at = 256;
      request.expect_out = 1'b0;
      void'(submit(request));
      request = symbol_request(0, 0);
      request.beats = 255;
      request.last_at = 254;
      request.expect_out = 1'b0;
      void'(submit(request));
      void'(submit_symbol(0, 0));
      wait_outputs(3, 2 * SYMBOL_BOUND, "symbol after framing errors");
      wait_idle(2000, "framing");
      check_reg(REG_FRAMING_COUNT, 5, "framing errors");
      check_reg(REG_SYMBOL_COUNT, 3, "symbols sent");
    endtask

    // register map, table access rules and settings capture
    static task test_registers();
      int          response;
      int          taken_write;
      int          done_write;
      int          taken_read;
      int          done_read;
      int          first;
      int          second;
      int          third;
      logic [31:0] data;
      logic [31:0] threshold;
      logic [11:0] tone_value;
      request_t    request;
      logic [11:0] unmapped [0:8];

      load_case("short", 0);
      load_twiddles();
      threshold = settings_mem[0];

      note("identity and field widths");
      check_reg(REG_ID, ID_VALUE, "ID");
      check_reg(REG_STATUS, 2, "STATUS when stopped");
      write_reg(REG_THRESHOLD, 32'hffff_1234);
      check_reg(REG_THRESHOLD, 32'h1234, "THRESHOLD width");
      write_reg(REG_ITERATIONS, 32'hffff_ffff);
      check_reg(REG_ITERATIONS, 7, "ITERATIONS width");
      write_reg(REG_IRQ_ENABLE, 32'hffff_ffff);
      check_reg(REG_IRQ_ENABLE, 3, "IRQ_ENABLE width");
      write_reg(REG_IRQ_ENABLE, 0);
      write_reg(REG_CONTROL, 32'hffff_fffe);
      check_reg(REG_CONTROL, 0, "CONTROL width");
      write_reg(tone_address(63), 32'hffff_ffff);
      check_reg(tone_address(63), 32'h3ff, "TONE width");

      note("read-only registers ignore writes");
      write_reg(REG_ID, 0);
      write_reg(REG_STATUS, 32'hffff_ffff);
      write_reg(REG_SYMBOL_COUNT, 32'h55);
      write_reg(REG_FRAMING_COUNT, 32'h55);
      write_reg(REG_LAST_ITERATIONS, 32'h5);
      write_reg(REG_LAST_STALL, 32'h55);
      write_reg(REG_LAST_CYCLES, 32'h55);
      check_reg(REG_ID, ID_VALUE, "ID after a write");
      check_reg(REG_STATUS, 2, "STATUS after a write");
      check_core_cleared("read-only registers after writes");

      load_tones(0);

      note("unmapped offsets, every other response held");
      unmapped = '{12'h01c, 12'h034, 12'h038, 12'h03c, 12'h050, 12'h0fc, 12'h200, 12'h800, 12'hffc};
      foreach (unmapped[position]) begin
        write_expect(unmapped[position], 32'hffff_ffff, RESP_SLVERR, 3 * (position % 2));
        check_read_error(unmapped[position], "unmapped offset", 3 * (position % 2));
      end
      check_reg(REG_THRESHOLD, 32'h1234, "THRESHOLD after unmapped writes");
      check_reg(tone_address(0), tones_mem[0], "TONE[0] after unmapped writes");

      note("write address and data in either order, responses held");
      axil_write(REG_THRESHOLD, 32'h0101, response, taken_write, done_write, 0, 3, 0);
      check_reg(REG_THRESHOLD, 32'h0101, "write with data after address");
      axil_write(REG_THRESHOLD, 32'h0202, response, taken_write, done_write, 3, 0, 5);
      check_reg(REG_THRESHOLD, 32'h0202, "write with address after data");
      axil_read(REG_THRESHOLD, response, data, taken_read, done_read, 5);
      if (response != RESP_OKAY || data !== 32'h0202) fail("read with a held response");

      note("write and read of one register at one edge");
      fork
        axil_write(REG_THRESHOLD, 32'h0303, response, taken_write, done_write);
        axil_read(REG_THRESHOLD, response, data, taken_read, done_read);
      join
      if (taken_write == taken_read && data !== 32'h0202)
        fail($sformatf("read at the edge of a write returned 0x%08h, the old value 0x0202 expected", data));
      else if (taken_write != taken_read)
        note("write and read were not taken at one edge, order not checked");

      note("twiddle staging and entry read-back");
      write_reg(REG_TWIDDLE_DATA0, 32'h1111_2222);
      write_reg(REG_TWIDDLE_DATA1, 32'h3333_4444);
      write_reg(REG_TWIDDLE_DATA2, 32'h5555_6666);
      write_reg(REG_TWIDDLE_ACCESS, 32'h8000_0011);
      check_twiddle(0, twiddle_mem[0], "twiddle entry 0");
      check_twiddle(17, 96'h5555_6666_3333_4444_1111_2222, "twiddle entry written back");
      check_twiddle(255, twiddle_mem[255], "twiddle entry 255");
      check_reg(REG_TWIDDLE_ACCESS, 0, "write-only TWIDDLE_ACCESS");
      write_reg(REG_TWIDDLE_DATA0, twiddle_mem[17][31:0]);
      write_reg(REG_TWIDDLE_DATA1, twiddle_mem[17][63:32]);
      write_reg(REG_TWIDDLE_DATA2, twiddle_mem[17][95:64]);
      write_reg(REG_TWIDDLE_ACCESS, 32'h8000_0011);

      note("tone write and read together");
      tone_value = tones_mem[3];
      fork
        axil_write(tone_address(3), tone_value ^ 12'h0ff, response, taken_write, done_write);
        axil_read(tone_address(3), response, data, taken_read, done_read);
      join
      if (taken_read >= taken_write && data !== {20'h0, tone_value ^ 12'h0ff})
        fail($sformatf("tone read together with a write returned 0x%08h, the written value expected", data));
      write_reg(tone_address(3), tone_value);

      note("table accesses while running are refused");
      load_settings(0);
      write_reg(REG_CONTROL, 1);
      write_expect(tone_address(3), tone_value ^ 12'h0f0, RESP_SLVERR);
      check_read_error(tone_address(3), "tone read while running");
      write_reg(REG_TWIDDLE_DATA0, 32'h0);
      write_reg(REG_TWIDDLE_DATA1, 32'h0);
      write_reg(REG_TWIDDLE_DATA2, 32'h0);
      write_expect(REG_TWIDDLE_ACCESS, 32'h8000_0040, RESP_SLVERR);
      write_expect(REG_TWIDDLE_ACCESS, 32'h0000_0040, RESP_SLVERR);
      check_reg(REG_TWIDDLE_DATA0, 0, "staging after a refused twiddle read");

      // A held response must keep its own code, whatever the last table access answered.
      note("held responses after a refused table access");
      write_expect(REG_IRQ_ENABLE, 0, RESP_OKAY, 4);
      read_response(REG_IRQ_ENABLE, response, data, 4);
      if (response != RESP_OKAY || data !== 32'h0)
        fail($sformatf("held read of IRQ_ENABLE gave %s with 0x%08h", response_name(response), data));

      note("settings changed during a symbol apply from the next one");
      first = submit_symbol(0, 0);
      request = symbol_request(0, 1 % case_count[0]);
      request.bypass = 1'b1;
      second = submit(request);
      request = symbol_request(0, 0);
      request.bypass = 1'b1;
      third = submit(request);
      void'(submit_symbol(0, 1 % case_count[0]));
      wait_accepted(first, 50, 2000, "first symbol");
      write_reg(REG_THRESHOLD, 32'hffff);
      if (request_first_edge[second] >= 0) fail("second symbol started before the settings write");
      wait_accepted(second, 50, 2 * SYMBOL_BOUND, "second symbol");
      read_reg(REG_STATUS, data);
      if (data[0] !== 1'b1 || data[1] !== 1'b0) fail($sformatf("STATUS 0x%08h with symbols in flight", data));
      write_expect(tone_address(3), tone_value ^ 12'h0f0, RESP_SLVERR);
      check_read_error(tone_address(3), "tone read with symbols in flight");
      write_reg(REG_THRESHOLD, threshold);
      write_reg(REG_ITERATIONS, 0);
      wait_accepted(third, 50, 2 * SYMBOL_BOUND, "third symbol");
      write_reg(REG_ITERATIONS, settings_mem[1]);
      wait_outputs(4, 6 * SYMBOL_BOUND, "settings capture");
      wait_idle(2000, "settings capture");

      note("tables unchanged by the refused accesses");
      stop_engine(2000);
      check_reg(tone_address(3), tone_value, "tone after refused writes");
      check_twiddle(64, twiddle_mem[64], "twiddle entry after a refused write");
      check_reg(REG_SYMBOL_COUNT, 4, "symbols sent");

      note("settings captured at the edge of the first beat");
      write_reg(REG_CONTROL, 1);
      sweep_capture(REG_THRESHOLD, threshold, 32'hffff, "THRESHOLD");
      sweep_capture(REG_ITERATIONS, settings_mem[1], 0, "ITERATIONS");
      stop_engine(2000);
    endtask

    // Each trial times a write so that the first beat of symbol 0 of the loaded
    // case is taken from two edges before to one edge after the response edge,
    // the first edge at which the write response is offered. The symbol must
    // take the new value exactly when its first beat is taken at or after that
    // edge. The new value leaves the symbol unchanged and the old one does not.
    static task sweep_capture(logic [11:0] address, logic [31:0] old_value, logic [31:0] new_value, string what);
      int       latency;
      int       start;
      int       planned;
      int       id;
      int       number;
      int       offered;
      bit       took_new;
      string    outcomes;
      request_t request;

      if (symbols_equal_input(0, 0)) begin
        fail($sformatf("case %s symbol 0 leaves unchanged, so no capture can show", case_name[0]));
        finish_bench();
      end

      // time a write from a cfg edge to its response
      if (!cfg_clk) tick();
      start = edge_no;
      write_reg(address, old_value);
      latency = response_edge - start;
      note($sformatf("%s: response edge %0d edges after the write starts", what, latency));

      outcomes = "";
      for (int offset = -2; offset <= 1; offset++) begin
        if (!cfg_clk) tick();
        start = edge_no + 20;
        planned = start + latency + offset;
        took_new = offset >= 0;
        request = symbol_request(0, 0);
        request.start_edge = planned;
        request.bypass = took_new;
        request.swept = 1'b1;
        id = submit(request);
        number = out_symbols;
        while (edge_no < start) tick();
        write_reg(address, new_value);
        offered = response_edge;
        wait_accepted(id, 1, 200, what);
        write_reg(address, old_value);
        wait_idle(2 * SYMBOL_BOUND, what);

        if (offered != start + latency || request_first_edge[id] != planned) begin
          fail($sformatf("%s: response at edge %0d and first beat at %0d, planned %0d and %0d", what, offered,
                         request_first_edge[id], start + latency, planned));
          continue;
        end
        if (out_symbols != number + 1) begin
          fail($sformatf("%s: %0d symbols out in a trial", what, out_symbols - number));
          continue;
        end
        if (out_as_input[number]) outcomes = {outcomes, "N"};
        else if (out_as_case[number]) outcomes = {outcomes, "O"};
        else outcomes = {outcomes, "?"};
        if (took_new && !out_as_input[number])
          fail($sformatf("%s: first beat at offset %0d from the response edge, new value 0x%0h not taken",
                         what, offset, new_value));
        else if (!took_new && !out_as_case[number])
          fail($sformatf("%s: first beat at offset %0d from the response edge, old value 0x%0h not kept",
                         what, offset, old_value));
      end
      note($sformatf("%s: first beat at offsets -2 to 1 from the response edge: %s", what, outcomes));
    endtask

    // event clears meeting new events
    static task sweep_framing_clear();
      int          results [0:32];
      bit          dropped [0:32];
      int          first_set;
      int          start;
      int          planned;
      int          id;
      logic [31:0] count_before;
      logic [31:0] data;

      write_reg(REG_IRQ_ENABLE, 2);
      id = submit_short_frame(0, 0);
      wait_done(id, 2000, "framing beat");
      wait_cycles(30);
      for (int trial = 0; trial <= 32; trial++) begin
        read_reg(REG_EVENTS, data);
        if (data[1] !== 1'b1) begin
          id = submit_short_frame(0, 0);
          wait_done(id, 2000, "framing beat");
          wait_cycles(30);
        end
        read_reg(REG_FRAMING_COUNT, count_before);
        if (!cfg_clk) tick();
        start = edge_no + 20;
        planned = start + 2 + trial - 16;
        id = submit_short_frame(0, planned);
        while (edge_no < start - 4) tick();
        irq_dropped = 1'b0;
        irq_watch = 1'b1;
        while (edge_no < start) tick();
        write_reg(REG_EVENTS, 2);
        wait_done(id, 2000, "framing beat");
        wait_cycles(40);
        irq_watch = 1'b0;
        if (request_first_edge[id] != planned)
          fail($sformatf("framing beat taken at edge %0d, planned for %0d", request_first_edge[id], planned));
        read_reg(REG_EVENTS, data);
        results[trial] = data[1];
        dropped[trial] = irq_dropped;
        if (irq !== data[1])
          fail($sformatf("irq %b with EVENTS.FRAMING %b and FRAMING enabled", irq, data[1]));
        check_reg(REG_FRAMING_COUNT, count_before + 1, "one framing error per trial");
      end
      first_set = -1;
      for (int trial = 0; trial <= 32; trial++) begin
        if (results[trial] && first_set < 0) first_set = trial;
        if (!results[trial] && first_set >= 0)
          fail($sformatf("framing event %0d cycles from the clear was lost", trial - 16));
      end
      if (first_set >= 0)
        note($sformatf("FRAMING survives events from %0d cycles after the clear's write starts", first_set - 16));
      if (first_set < 0) fail("no framing event survived the clear");
      else if (first_set == 0) fail("framing sweep did not reach events that the clear removes");
      else if (dropped[first_set])
        fail("irq fell at the first surviving framing event, so the event at the clear's edge was lost");
    endtask

    static task sweep_done_clear();
      int          results [0:20];
      bit          dropped [0:20];
      int          first_set;
      int          start;
      int          planned;
      int          number;
      logic [31:0] data;

      write_reg(REG_IRQ_ENABLE, 1);
      sink_mode = SINK_READY;
      void'(submit_symbol(0, 0, 1'b1));
      wait_idle(SYMBOL_BOUND, "first symbol");
      sink_mode = SINK_HOLD_LAST;
      sink_release_edge = 32'h7fff_ffff;
      for (int trial = 0; trial <= 20; trial++) begin
        read_reg(REG_EVENTS, data);
        if (data[0] !== 1'b1) fail("SYMBOL_DONE not set before a trial");
        number = out_symbols;
        void'(submit_symbol(0, 0, 1'b1));
        wait_output_beats(255, SYMBOL_BOUND, "symbol before its last beat");
        if (!cfg_clk) tick();
        start = edge_no + 12;
        planned = start + 2 + trial - 10;
        sink_release_edge = planned;
        irq_dropped = 1'b0;
        irq_watch = 1'b1;
        while (edge_no < start) tick();
        write_reg(REG_EVENTS, 1);
        wait_outputs(number + 1, 2000, "last beat");
        wait_cycles(40);
        irq_watch = 1'b0;
        sink_release_edge = 32'h7fff_ffff;
        if (out_last_edge[number] != planned)
          fail($sformatf("last beat left at edge %0d, planned for %0d", out_last_edge[number], planned));
        read_reg(REG_EVENTS, data);
        results[trial] = data[0];
        dropped[trial] = irq_dropped;
        if (irq !== data[0])
          fail($sformatf("irq %b with EVENTS.SYMBOL_DONE %b and SYMBOL_DONE enabled", irq, data[0]));
        if (!data[0]) begin
          sink_mode = SINK_READY;
          void'(submit_symbol(0, 0, 1'b1));
          wait_idle(SYMBOL_BOUND, "extra symbol");
          sink_mode = SINK_HOLD_LAST;
        end
      end
      sink_mode = SINK_READY;
      first_set = -1;
      for (int trial = 0; trial <= 20; trial++) begin
        if (results[trial] && first_set < 0) first_set = trial;
        if (!results[trial] && first_set >= 0)
          fail($sformatf("symbol-done event %0d cycles from the clear was lost", trial - 10));
      end
      if (first_set >= 0)
        note($sformatf("SYMBOL_DONE survives events from %0d cycles after the clear's write starts", first_set - 10));
      if (first_set < 0) fail("no symbol-done event survived the clear");
      else if (first_set == 0) fail("symbol-done sweep did not reach events that the clear removes");
      else if (dropped[first_set])
        fail("irq fell at the first surviving symbol-done event, so the event at the clear's edge was lost");
    endtask

    static task test_events();
      load_case("bypass", 0);
      start_case(0, 0);
      note("framing errors swept over the edges around an EVENTS clear");
      sweep_framing_clear();
      note("symbol-done events swept over the edges around an EVENTS clear");
      sweep_done_clear();
      wait_idle(SYMBOL_BOUND, "events");
    endtask

    // stopping with symbols in flight
    static task test_stop();
      int          first;
      int          second;
      int          third;
      int          attempt;
      int          response;
      int          taken;
      int          done;
      int          okay_done;
      int          slot_tone;
      int          last_beat_edge;
      bit          okay_seen;
      logic [11:0] original [0:1];
      logic [11:0] value;
      logic [31:0] data;
      request_t    request;

      load_case("short", 0);
      load_twiddles();
      start_case(0);
      original[0] = tones_mem[10];
      original[1] = tones_mem[11];

      note("RUN cleared while one symbol is processed and the next arrives");
      first = submit_symbol(0, 0);
      request = symbol_request(0, 1 % case_count[0]);
      request.hold_beat = 100;
      request.hold_cycles = 400;
      second = submit(request);
      third = submit_symbol(0, 0);
      wait_accepted(second, 50, 4000, "second symbol");
      if (!request_done[first]) fail("first symbol not complete before RUN was cleared");
      write_reg(REG_CONTROL, 0);

      okay_seen = 1'b0;
      okay_done = -1;
      attempt = 0;
      stop_reading = 1'b1;
      fork
        begin
          while (!okay_seen) begin
            slot_tone = 10 + attempt % 2;
            value = original[attempt % 2] ^ 12'(1 + attempt % 1000);
            axil_write(tone_address(slot_tone), value, response, taken, done);
            if (response == RESP_OKAY) begin
              okay_seen = 1'b1;
              okay_done = done;
            end else if (response != RESP_SLVERR) begin
              fail($sformatf("tone write while stopping: %s", response_name(response)));
              finish_bench();
            end else begin
              attempt++;
            end
            if (edge_no > 10 * SYMBOL_BOUND + 100000) begin
              fail("tone writes still refused long after stopping");
              finish_bench();
            end
          end
          stop_reading = 1'b0;
        end
        begin
          while (stop_reading) begin
            axil_read(REG_STATUS, response, data, taken, done);
            status_edges.push_back(done);
            status_values.push_back(data);
          end
        end
      join

      note($sformatf("tone write %0d was the first served", attempt));
      if (out_symbols != 2) fail($sformatf("%0d symbols out when a tone write was served, 2 expected", out_symbols));
      last_beat_edge = out_last_edge[1];
      if (okay_done <= last_beat_edge) fail("tone write served before the last beat left");
      if (attempt == 0) fail("the first tone write after clearing RUN was served");
      if (request_accepted[third] != 0) fail("a beat of the next symbol was taken after RUN was cleared");
      foreach (status_values[position]) begin
        if (status_edges[position] < last_beat_edge && (status_values[position][1] !== 1'b0 ||
                                                        status_values[position][0] !== 1'b1))
          fail($sformatf("STATUS 0x%08h before the last beat left", status_values[position]));
      end
      check_reg(REG_STATUS, 2, "STATUS after stopping");
      value = original[attempt % 2] ^ 12'(1 + attempt % 1000);
      check_reg(tone_address(10 + attempt % 2), value, "served tone write");
      check_reg(tone_address(10 + (attempt + 1) % 2), original[(attempt + 1) % 2], "refused tone write");

      note("restart");
      write_reg(tone_address(10), original[0]);
      write_reg(tone_address(11), original[1]);
      write_reg(REG_CONTROL, 1);
      read_reg(REG_STATUS, data);
      if (data[1] !== 1'b0) fail("STATUS.STOPPED set after RUN was set");
      wait_outputs(3, 2 * SYMBOL_BOUND, "after restart");
      wait_idle(2000, "after restart");
      check_reg(REG_SYMBOL_COUNT, 3, "symbols sent");

      note("RUN cleared at edges around the first beat of a symbol");
      sweep_run_clear();
      check_reg(REG_SYMBOL_COUNT, 3 + 12, "symbols sent after the sweep");
      check_reg(REG_FRAMING_COUNT, 0, "framing errors after the sweep");
    endtask

    // A first beat that the port takes as the cleared RUN reaches ingest does not
    // start a symbol. It waits in the input skid buffer, with at most one more
    // beat, until RUN is set again.
    static task sweep_run_clear();
      int          start;
      int          planned;
      int          id;
      int          number;
      int          taken;
      int          phase;
      string       outcomes;
      logic [31:0] data;
      request_t    request;

      write_reg(REG_ITERATIONS, 0);
      phase = 0;
      outcomes = "";
      for (int trial = 0; trial < 12; trial++) begin
        write_reg(REG_CONTROL, 1);
        if (!cfg_clk) tick();
        start = edge_no + 20;
        planned = start + trial;
        request = symbol_request(0, 0);
        request.bypass = 1'b1;
        request.start_edge = planned;
        id = submit(request);
        number = out_symbols;
        while (edge_no < start) tick();
        write_reg(REG_CONTROL, 0);
        wait_stopped(2 * SYMBOL_BOUND, "RUN cleared at a symbol start");
        taken = request_accepted[id];
        wait_cycles(20);

        // whole symbol, none of it, or the beats held at the port
        if (request_accepted[id] != taken) fail($sformatf("trial %0d: beats taken while stopped", trial));
        if (taken == 256) begin
          outcomes = {outcomes, "W"};
          if (out_symbols != number + 1) fail($sformatf("trial %0d: stopped before the symbol left", trial));
          if (phase > 0) fail($sformatf("trial %0d: whole symbol taken after a later clear stopped it", trial));
        end else if (taken == 0) begin
          outcomes = {outcomes, "-"};
          phase = 2;
        end else if (taken <= 2) begin
          outcomes = {outcomes, "H"};
          if (phase > 1) fail($sformatf("trial %0d: beats held after a later clear took none", trial));
          phase = 1;
        end else begin
          fail($sformatf("trial %0d: %0d beats taken with RUN clear", trial, taken));
        end
        if (taken != 256 && out_symbols != number) fail($sformatf("trial %0d: symbol out with RUN clear", trial));
        read_reg(REG_STATUS, data);
        if (data[0] !== 1'b0) fail($sformatf("trial %0d: STATUS 0x%08h when stopped", trial, data));

        // restart and let the symbol through
        write_reg(REG_CONTROL, 1);
        wait_done(id, 4000, "symbol after the restart");
        wait_idle(2 * SYMBOL_BOUND, "symbol after the restart");
        if (out_symbols != number + 1) fail($sformatf("trial %0d: %0d symbols out", trial, out_symbols - number));
      end
      note($sformatf("first beat planned 0 to 11 cycles after the clear's write starts: %s", outcomes));
      if (phase != 2 || outcomes[0] != "W") fail("the sweep did not span the clear");
    endtask

    // tone sets and a restart without reloading
    static task test_tones();
      load_twiddles();
      check_stats = 1'b1;

      load_case("workload", 0);
      start_case(0);
      note("one symbol with tone set A");
      void'(submit_symbol(0, 0));
      wait_idle(2 * SYMBOL_BOUND, "tone set A");

      stop_engine(1000);
      load_case("shared", 1);
      start_case(1);
      note("tone set B, sharing butterflies with set A");
      for (int symbol = 0; symbol < case_count[1]; symbol++) void'(submit_symbol(1, symbol));
      wait_idle((case_count[1] + 1) * SYMBOL_BOUND, "tone set B");

      stop_engine(1000);
      load_case("duplicate", 0);
      start_case(0);
      note("duplicate tone indices");
      void'(submit_symbol(0, 0));
      wait_idle(2 * SYMBOL_BOUND, "duplicate tones");

      note("core reset alone, then the next symbol without reloading the tables");
      core_reset(CORE_RESET_MIN);
      void'(submit_symbol(0, case_count[0] - 1));
      wait_idle(2 * SYMBOL_BOUND, "after core reset");
      check_reg(REG_SYMBOL_COUNT, 1, "symbols sent after core reset");

      stop_engine(1000);
      load_case("marked", 0);
      start_case(0);
      note("tone set C, in butterflies that sets A and B leave unmarked");
      void'(submit_symbol(0, 0));
      wait_idle(2 * SYMBOL_BOUND, "tone set C");
    endtask

    // scaler stalls, saturation, bypass and the short case
    static task test_stall();
      load_twiddles();
      check_stats = 1'b1;

      load_case("stall", 0);
      start_case(0);
      note("stall case");
      for (int symbol = 0; symbol < case_count[0]; symbol++) void'(submit_symbol(0, symbol));
      wait_idle((case_count[0] + 1) * SYMBOL_BOUND, "stall");

      stop_engine(1000);
      load_case("fullscale", 0);
      // ITERATIONS 7 runs as 6
      start_case(0, settings_mem[1] == 6 ? 7 : -1);
      note("full-scale case");
      for (int symbol = 0; symbol < case_count[0]; symbol++) void'(submit_symbol(0, symbol));
      wait_idle((case_count[0] + 1) * SYMBOL_BOUND, "fullscale");

      stop_engine(1000);
      load_case("bypass", 0);
      for (int symbol = 0; symbol < case_count[0]; symbol++)
        for (int beat = 0; beat < 256; beat++)
          if (output_beat(0, symbol, beat) !== input_beat(0, symbol, beat)) begin
            fail("case bypass: out.hex differs from in.hex");
            finish_bench();
          end
      start_case(0);
      note("bypass case");
      for (int symbol = 0; symbol < case_count[0]; symbol++) void'(submit_symbol(0, symbol));
      wait_idle(SYMBOL_BOUND, "bypass");

      stop_engine(1000);
      load_case("short", 0);
      start_case(0);
      note("short case");
      for (int symbol = 0; symbol < case_count[0]; symbol++) void'(submit_symbol(0, symbol));
      wait_idle((case_count[0] + 1) * SYMBOL_BOUND, "short");
    endtask

  endclass

  // Each symbol's statistics are read right after its last beat leaves, while
  // the next symbol is still being processed.
  initial begin : stats_reader
    int          number;
    int          slot;
    int          index;
    logic [31:0] expected;
    logic [31:0] stall;
    logic [31:0] iterations;
    logic [31:0] cycles;
    forever begin
      bench::tick();
      if (stats_queue.size() > 0) begin
        stats_busy = 1'b1;
        number = stats_queue.pop_front();
        bench::read_reg(REG_LAST_STALL, stall);
        bench::read_reg(REG_LAST_ITERATIONS, iterations);
        bench::read_reg(REG_LAST_CYCLES, cycles);
        slot = out_info[number].slot;
        index = out_info[number].index;
        expected = out_info[number].bypass ? 32'h0 : stats_mem[slot * 4 + index];
        stat_stall[number] = stall;
        stat_iterations[number] = iterations;
        stat_cycles[number] = cycles;
        if (stall !== {16'h0, expected[15:0]})
          fail($sformatf("case %s symbol %0d: LAST_STALL 0x%08h, %0d expected", case_name[slot], index, stall,
                         expected[15:0]));
        if (iterations !== {29'h0, expected[18:16]})
          fail($sformatf("case %s symbol %0d: LAST_ITERATIONS 0x%08h, %0d expected", case_name[slot], index,
                         iterations, expected[18:16]));
        if ($isunknown(cycles) || expected[18:16] != 0 && (cycles == 0 || cycles > 32'hffff))
          fail($sformatf("case %s symbol %0d: LAST_CYCLES 0x%08h", case_name[slot], index, cycles));

        // Clear the flag away from the drive point, so that a waiting test
        // sees it at the same edge in every simulator.
        #(t_early);
        stats_busy = 1'b0;
      end
    end
  end

  initial begin : watchdog
    int limit;
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "workload", "tones": limit = 600000;
      "single", "stall": limit = 400000;
      "reset_sweep": limit = 3000000;
      default: limit = 250000;
    endcase
    repeat (limit) @(posedge core_clk);
    fail($sformatf("watchdog: %s did not finish in %0d cycles", test_name, limit));
    finish_bench();
  end

  initial begin : main
    // both resets from the first edge at their minimum lengths
    while (edge_no < 2 * CFG_RESET_MIN - 1) @(posedge core_clk);
    #(t_early);
    cfg_rst_n = 1'b1;
    while (edge_no < CORE_RESET_MIN) @(posedge core_clk);
    #(t_early);
    core_rst_n = 1'b1;
    #(t_drive - t_early);
    note($sformatf("out of reset, core_clk period %0.3f ns", period_ns));
    bench::wait_stopped(200, "after reset");

    case (test_name)
      "workload": bench::test_workload();
      "single": bench::test_single();
      "core_reset": bench::test_core_reset();
      "cfg_reset": bench::test_cfg_reset();
      "reset_sweep": bench::test_reset_sweep();
      "backpressure": bench::test_backpressure();
      "framing": bench::test_framing();
      "registers": bench::test_registers();
      "events": bench::test_events();
      "stop": bench::test_stop();
      "tones": bench::test_tones();
      "stall": bench::test_stall();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    bench::wait_cycles(20);
    note("done");
    finish_bench();
  end

endmodule

// Register block and table access engine

module cfr_registers (
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         cfg_reset_n_q,
  input  logic         core_clk,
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

  // Core status
  input  logic         busy,
  input  logic         stopped,
  input  logic [15:0]  symbol_count,
  input  logic [15:0]  framing_count,
  input  logic [2:0]   last_iterations,
  input  logic [15:0]  last_stall,
  input  logic [15:0]  last_cycles,
  input  logic         symbol_done,
  input  logic         framing,
  output logic         table_busy,

  // Tone table
  output logic         tt_ce,
  output logic         tt_we,
  output logic [5:0]   tt_addr,
  output logic [255:0] tt_wdata,
  input  logic [9:0]   tt_rdata,

  // Twiddle table
  output logic         tw_ce,
  output logic         tw_we,
  output logic [7:0]   tw_addr,
  output logic [127:0] tw_wdata,
  input  logic [95:0]  tw_rdata
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Word offsets
  localparam logic [9:0] ID = 10'h000;
  localparam logic [9:0] CONTROL = 10'h001;
  localparam logic [9:0] STATUS = 10'h002;
  localparam logic [9:0] EVENTS = 10'h003;
  localparam logic [9:0] IRQ_ENABLE = 10'h004;
  localparam logic [9:0] THRESHOLD = 10'h005;
  localparam logic [9:0] ITERATIONS = 10'h006;
  localparam logic [9:0] SYMBOL_COUNT = 10'h008;
  localparam logic [9:0] FRAMING_COUNT = 10'h009;
  localparam logic [9:0] LAST_ITERATIONS = 10'h00a;
  localparam logic [9:0] LAST_STALL = 10'h00b;
  localparam logic [9:0] LAST_CYCLES = 10'h00c;
  localparam logic [9:0] TWIDDLE_DATA0 = 10'h010;
  localparam logic [9:0] TWIDDLE_DATA1 = 10'h011;
  localparam logic [9:0] TWIDDLE_DATA2 = 10'h012;
  localparam logic [9:0] TWIDDLE_ACCESS = 10'h013;
  localparam logic [3:0] TONE_BLOCK = 4'b0001;

  localparam logic [31:0] ID_VALUE = 32'h43465231;

  // AXI4-Lite slave and settings on cfg_clk
  logic             aw_held;
  logic             w_held;
  logic [9:0]       write_address;
  logic [31:0]      write_data;
  logic             write_started;
  logic             write_waiting;
  logic             ar_held;
  logic [9:0]       read_address;
  logic             read_started;
  logic             read_waiting;
  logic [1:0]       irq_enable;
  logic [1:0]       clear_toggle;
  logic [2:0][31:0] twiddle_data;
  logic             table_request;
  logic             table_for_write;
  logic             table_write;
  logic             table_tone;
  logic [7:0]       table_entry;
  logic [95:0]      table_wdata;

  // Events and table access engine on core_clk
  logic [1:0]  events;
  logic [1:0]  clear_seen;
  logic        table_done;
  logic        table_error;
  logic [95:0] table_rdata;
  logic        read_issued;
  logic        read_arriving;
  logic        access_we;
  logic [7:0]  access_addr;
  logic [95:0] access_wdata;

  logic        aw_handshake;
  logic        w_handshake;
  logic        b_handshake;
  logic        ar_handshake;
  logic        r_handshake;
  logic        aw_held_next;
  logic        w_held_next;
  logic        ar_held_next;
  logic        write_perform;
  logic        write_to_tone;
  logic        write_to_core;
  logic        write_mapped;
  logic        read_perform;
  logic        read_to_tone;
  logic        read_mapped;
  logic [31:0] read_value;
  logic        table_grant;
  logic        table_answer;
  logic        table_okay;
  logic        serve;
  logic        serve_access;
  logic        refuse;
  logic        complete_write;
  logic        capture;

  assign aw_handshake = s_axil_awvalid && s_axil_awready;
  assign w_handshake = s_axil_wvalid && s_axil_wready;
  assign b_handshake = s_axil_bvalid && s_axil_bready;
  assign ar_handshake = s_axil_arvalid && s_axil_arready;
  assign r_handshake = s_axil_rvalid && s_axil_rready;

  // Hold one write until its response is taken
  assign aw_held_next = aw_held && !b_handshake || aw_handshake;
  assign w_held_next = w_held && !b_handshake || w_handshake;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_reset_n_q) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (aw_handshake) begin
      write_address <= s_axil_awaddr;
    end
    if (w_handshake) begin
      write_data <= s_axil_wdata;
    end
  end

  // Ready flops also take the pin, so that each is low at every edge at which the
  // logic behind it samples reset
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n || !cfg_reset_n_q) begin
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_arready <= 1'b0;
    end else begin
      s_axil_awready <= !aw_held_next;
      s_axil_wready <= !w_held_next;
      s_axil_arready <= !ar_held_next;
    end
  end

  // Decode the write
  assign write_perform = aw_held && w_held && !write_started;
  assign write_to_tone = write_address[9:6] == TONE_BLOCK;
  assign write_to_core = write_to_tone || write_address == TWIDDLE_ACCESS;

  always_comb begin
    case (write_address)
      ID, CONTROL, STATUS, EVENTS, IRQ_ENABLE, THRESHOLD, ITERATIONS,
      SYMBOL_COUNT, FRAMING_COUNT, LAST_ITERATIONS, LAST_STALL, LAST_CYCLES,
      TWIDDLE_DATA0, TWIDDLE_DATA1, TWIDDLE_DATA2: write_mapped = 1'b1;
      default: write_mapped = 1'b0;
    endcase
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_reset_n_q) begin
      write_started <= 1'b0;
    end else if (b_handshake) begin
      write_started <= 1'b0;
    end else if (write_perform) begin
      write_started <= 1'b1;
    end
  end

  // Write the local registers
  always_ff @(posedge cfg_clk) begin
    if (!cfg_reset_n_q) begin
      run <= 1'b0;
      irq_enable <= 2'b00;
      threshold <= 16'h4000;
      iterations <= 3'd6;
      clear_toggle <= 2'b00;
    end else if (write_perform) begin
      case (write_address)
        CONTROL: run <= write_data[0];
        EVENTS: clear_toggle <= clear_toggle ^ write_data[1:0];
        IRQ_ENABLE: irq_enable <= write_data[1:0];
        THRESHOLD: threshold <= write_data[15:0];
        ITERATIONS: iterations <= write_data[2:0];
        default: ;
      endcase
    end
  end

  // Twiddle staging, written through AXI4-Lite or loaded from the table
  always_ff @(posedge cfg_clk) begin
    if (!cfg_reset_n_q) begin
      twiddle_data <= '0;
    end else if (table_answer && table_okay && table_for_write && !table_tone && !table_write) begin
      twiddle_data <= table_rdata;
    end else if (write_perform) begin
      case (write_address)
        TWIDDLE_DATA0: twiddle_data[0] <= write_data;
        TWIDDLE_DATA1: twiddle_data[1] <= write_data;
        TWIDDLE_DATA2: twiddle_data[2] <= write_data;
        default: ;
      endcase
    end
  end

  // Write response. The valid flop also takes the pin.
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n || !cfg_reset_n_q) begin
      s_axil_bvalid <= 1'b0;
    end else if (b_handshake) begin
      s_axil_bvalid <= 1'b0;
    end else if (write_perform && !write_to_core || table_answer && table_for_write) begin
      s_axil_bvalid <= 1'b1;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_reset_n_q) begin
      s_axil_bresp <= OKAY;
    end else if (write_perform && !write_to_core) begin
      s_axil_bresp <= write_mapped ? OKAY : SLVERR;
    end else if (table_answer && table_for_write) begin
      s_axil_bresp <= table_okay ? OKAY : SLVERR;
    end
  end

  // Hold one read until its response is taken
  assign ar_held_next = ar_held && !r_handshake || ar_handshake;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_reset_n_q) begin
      ar_held <= 1'b0;
      read_started <= 1'b0;
    end else begin
      ar_held <= ar_held_next;
      if (r_handshake) begin
        read_started <= 1'b0;
      end else if (read_perform) begin
        read_started <= 1'b1;
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (ar_handshake) begin
      read_address <= s_axil_araddr;
    end
  end

  // Read the local registers
  assign read_perform = ar_held && !read_started;
  assign read_to_tone = read_address[9:6] == TONE_BLOCK;

  always_comb begin
    read_mapped = 1'b1;
    read_value = 32'd0;
    case (read_address)
      ID: read_value = ID_VALUE;
      CONTROL: read_value[0] = run;
      STATUS: read_value[2:0] = {!core_reset_n_q, stopped, busy};
      EVENTS: read_value[1:0] = events;
      IRQ_ENABLE: read_value[1:0] = irq_enable;
      THRESHOLD: read_value[15:0] = threshold;
      ITERATIONS: read_value[2:0] = iterations;
      SYMBOL_COUNT: read_value[15:0] = symbol_count;
      FRAMING_COUNT: read_value[15:0] = framing_count;
      LAST_ITERATIONS: read_value[2:0] = last_iterations;
      LAST_STALL: read_value[15:0] = last_stall;
      LAST_CYCLES: read_value[15:0] = last_cycles;
      TWIDDLE_DATA0: read_value = twiddle_data[0];
      TWIDDLE_DATA1: read_value = twiddle_data[1];
      TWIDDLE_DATA2: read_value = twiddle_data[2];
      TWIDDLE_ACCESS: read_value = 32'd0;
      default: read_mapped = 1'b0;
    endcase
  end

  // Read response. The valid flop also takes the pin.
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n || !cfg_reset_n_q) begin
      s_axil_rvalid <= 1'b0;
    end else if (r_handshake) begin
      s_axil_rvalid <= 1'b0;
    end else if (read_perform && !read_to_tone || table_answer && !table_for_write) begin
      s_axil_rvalid <= 1'b1;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_reset_n_q) begin
      s_axil_rresp <= OKAY;
      s_axil_rdata <= 32'd0;
    end else if (read_perform && !read_to_tone) begin
      s_axil_rresp <= read_mapped ? OKAY : SLVERR;
      s_axil_rdata <= read_value;
    end else if (table_answer && !table_for_write) begin
      s_axil_rresp <= table_okay ? OKAY : SLVERR;
      s_axil_rdata <= table_okay ? {22'd0, table_rdata[9:0]} : 32'd0;
    end
  end

  // Table requests. A request is a level that stays up until the core side answers,
  // and the next one waits until the answer has dropped. Writes go first.
  assign table_grant = !table_request && !table_done && (write_waiting || read_waiting);
  assign table_answer = table_request && table_done;
  assign table_okay = !table_error;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_reset_n_q) begin
      write_waiting <= 1'b0;
      read_waiting <= 1'b0;
    end else begin
      if (write_perform && write_to_core) begin
        write_waiting <= 1'b1;
      end else if (table_answer && table_for_write) begin
        write_waiting <= 1'b0;
      end
      if (read_perform && read_to_tone) begin
        read_waiting <= 1'b1;
      end else if (table_answer && !table_for_write) begin
        read_waiting <= 1'b0;
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_reset_n_q) begin
      table_request <= 1'b0;
    end else if (table_grant) begin
      table_request <= 1'b1;
    end else if (table_answer) begin
      table_request <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (table_grant) begin
      table_for_write <= write_waiting;
      if (write_waiting) begin
        table_tone <= write_to_tone;
        table_write <= write_to_tone || write_data[31];
        table_entry <= write_to_tone ? {2'b00, write_address[5:0]} : write_data[7:0];
      end else begin
        table_tone <= 1'b1;
        table_write <= 1'b0;
        table_entry <= {2'b00, read_address[5:0]};
      end
    end
  end

  // The write data and staging registers hold still while a request is up
  assign table_wdata = table_tone ? {86'd0, write_data[9:0]} : twiddle_data;

  // Interrupt
  always_ff @(posedge cfg_clk) begin
    if (!cfg_reset_n_q) begin
      irq <= 1'b0;
    end else begin
      irq <= |(events & irq_enable);
    end
  end

  // Keep the event flags on core_clk. Act on each clear toggle at exactly one core
  // edge, and ignore the toggles while the cfg side is in reset, because its reset
  // returns them to zero.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n_q) begin
      clear_seen <= 2'b00;
      events <= 2'b00;
    end else begin
      clear_seen <= clear_toggle;
      events <= {framing, symbol_done} | events & ~((clear_toggle ^ clear_seen) & {2{cfg_reset_n_q}});
    end
  end

  // Serve a table request while stopped. A write goes to the macro one edge after
  // it is served, and a read is answered two edges later with the data.
  assign serve = table_request && !table_done && !read_issued && !read_arriving;
  assign serve_access = serve && stopped;
  assign table_busy = table_request && !table_done || read_issued || read_arriving;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n_q) begin
      tt_ce <= 1'b0;
      tw_ce <= 1'b0;
      read_issued <= 1'b0;
      read_arriving <= 1'b0;
    end else begin
      tt_ce <= serve_access && table_tone;
      tw_ce <= serve_access && !table_tone;
      read_issued <= serve_access && !table_write;
      read_arriving <= read_issued;
    end
  end

  always_ff @(posedge core_clk) begin
    if (serve_access) begin
      access_we <= table_write;
      access_addr <= table_entry;
      access_wdata <= table_wdata;
    end
  end

  assign tt_we = access_we;
  assign tt_addr = access_addr[5:0];
  assign tt_wdata = {246'd0, access_wdata[9:0]};
  assign tw_we = access_we;
  assign tw_addr = access_addr;
  assign tw_wdata = {32'd0, access_wdata};

  // The answer has no core reset, so that an access served before a core reset
  // still completes with OKAY. A request that meets the core reset is refused, and
  // the answer drops with the request.
  assign refuse = !core_reset_n_q || serve && !stopped;
  assign complete_write = core_reset_n_q && serve_access && table_write;
  assign capture = core_reset_n_q && read_arriving;

  always_ff @(posedge core_clk) begin
    table_done <= table_request && (table_done || refuse || complete_write || capture);
    if (!table_done) begin
      table_error <= refuse;
    end
    if (capture) begin
      table_rdata <= table_tone ? {86'd0, tt_rdata} : tw_rdata;
    end
  end

  // Hold the checks until the reset has acted. The two-state flags start at zero,
  // also from random starts, and synthesis drops them because only the checks
  // read them. The second flag lags by one edge, because disable iff takes current
  // values and would otherwise open the checks at the reset edge itself.
  bit cfg_reset_seen;
  bit cfg_checks_on;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_reset_n_q) begin
      cfg_reset_seen <= 1'b1;
    end
    cfg_checks_on <= cfg_reset_seen;
  end

  // No handshake completes while the logic behind the port is in reset. A transfer
  // at the first edge of a reset completes, and the reset then clears it.
  assert property (@(posedge cfg_clk) disable iff (!cfg_checks_on) cfg_reset_n_q !== 1'b0 || !aw_handshake);
  assert property (@(posedge cfg_clk) disable iff (!cfg_checks_on) cfg_reset_n_q !== 1'b0 || !w_handshake);
  assert property (@(posedge cfg_clk) disable iff (!cfg_checks_on) cfg_reset_n_q !== 1'b0 || !b_handshake);
  assert property (@(posedge cfg_clk) disable iff (!cfg_checks_on) cfg_reset_n_q !== 1'b0 || !ar_handshake);
  assert property (@(posedge cfg_clk) disable iff (!cfg_checks_on) cfg_reset_n_q !== 1'b0 || !r_handshake);

  // Hold the core side check in the same way
  bit core_reset_seen;
  bit core_checks_on;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n_q) begin
      core_reset_seen <= 1'b1;
    end
    core_checks_on <= core_reset_seen;
  end

  // A request is served once
  assert property (@(posedge core_clk) disable iff (!core_checks_on || core_reset_n_q !== 1'b1) serve_access |-> !tt_ce && !tw_ce);

endmodule

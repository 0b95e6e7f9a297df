// Symbol drain

module cfr_drain (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,

  // Sequencer
  input  logic         go,
  output logic         symbol_sent,

  // Symbol buffer under the drain pointer
  output logic         sb_ce,
  output logic [7:0]   sb_addr,
  input  logic [127:0] sb_rdata,

  // Output stream
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast
);

  // The output register and two skid entries hold every read in flight. Three
  // entries cover the two-cycle read, so that one beat leaves in every cycle.
  localparam int unsigned ENTRIES = 3;

  logic              active;
  logic [8:0]        read_address;
  logic              read_last;
  logic              arriving;
  logic              arriving_last;
  logic [1:0]        skid_valid;
  logic [1:0][127:0] skid_data;
  logic [1:0]        skid_last;

  logic       pop;
  logic       out_free;
  logic       issue;
  logic       to_output;
  logic       to_skid;
  logic       shift;
  logic [2:0] committed;

  assign pop = m_axis_tvalid && m_axis_tready;
  assign out_free = !m_axis_tvalid || pop;

  // Read ahead while the beats in flight and in hand fit the entries
  assign committed = 3'(m_axis_tvalid) + 3'(skid_valid[0]) + 3'(skid_valid[1]) + 3'(sb_ce) + 3'(arriving);
  assign issue = active && !read_address[8] && committed - 3'(pop) < 3'(ENTRIES);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      read_address <= 9'd0;
    end else if (go) begin
      active <= 1'b1;
      read_address <= 9'd0;
    end else begin
      if (pop && m_axis_tlast) begin
        active <= 1'b0;
      end
      if (issue) begin
        read_address <= read_address + 9'd1;
      end
    end
  end

  // Read the buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sb_ce <= 1'b0;
      read_last <= 1'b0;
      arriving <= 1'b0;
      arriving_last <= 1'b0;
    end else begin
      sb_ce <= issue;
      read_last <= issue && read_address[7:0] == 8'd255;
      arriving <= sb_ce;
      arriving_last <= sb_ce && read_last;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      sb_addr <= read_address[7:0];
    end
  end

  // Route each arriving beat to the output register or the skid entries
  assign shift = out_free && skid_valid[0];
  assign to_output = out_free && !skid_valid[0] && arriving;
  assign to_skid = arriving && !to_output;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 2'b00;
    end else if (shift) begin
      skid_valid[0] <= skid_valid[1] || to_skid;
      skid_valid[1] <= skid_valid[1] && to_skid;
    end else if (to_skid) begin
      skid_valid[0] <= 1'b1;
      skid_valid[1] <= skid_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    if (shift) begin
      if (skid_valid[1]) begin
        skid_data[0] <= skid_data[1];
        skid_last[0] <= skid_last[1];
      end else if (to_skid) begin
        skid_data[0] <= sb_rdata;
        skid_last[0] <= arriving_last;
      end
      if (skid_valid[1] && to_skid) begin
        skid_data[1] <= sb_rdata;
        skid_last[1] <= arriving_last;
      end
    end else if (to_skid) begin
      if (skid_valid[0]) begin
        skid_data[1] <= sb_rdata;
        skid_last[1] <= arriving_last;
      end else begin
        skid_data[0] <= sb_rdata;
        skid_last[0] <= arriving_last;
      end
    end
  end

  // Output register. The valid flop also takes the pin, so that it is low at
  // every edge at which the logic behind it samples reset.
  always_ff @(posedge clk) begin
    if (!port_rst_n || !rst_n) begin
      m_axis_tvalid <= 1'b0;
    end else if (out_free) begin
      m_axis_tvalid <= skid_valid[0] || arriving;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tlast <= 1'b0;
    end else if (shift) begin
      m_axis_tlast <= skid_last[0];
    end else if (to_output) begin
      m_axis_tlast <= arriving_last;
    end
  end

  always_ff @(posedge clk) begin
    if (shift) begin
      m_axis_tdata <= skid_data[0];
    end else if (to_output) begin
      m_axis_tdata <= sb_rdata;
    end
  end

  // Report the last beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_sent <= 1'b0;
    end else begin
      symbol_sent <= pop && m_axis_tlast;
    end
  end

  // Hold the checks until the reset has acted. The two-state flags start at zero,
  // also from random starts, and synthesis drops them because only the checks
  // read them. The second flag lags by one edge, because disable iff takes current
  // values and would otherwise open the checks at the reset edge itself.
  bit reset_seen;
  bit checks_on;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    checks_on <= reset_seen;
  end

  // No beat leaves while the logic behind the port is in reset. A beat at the
  // first edge of a reset leaves and the reset then clears the drain.
  assert property (@(posedge clk) disable iff (!checks_on) rst_n !== 1'b0 || !(m_axis_tvalid && m_axis_tready));

  // One symbol at a time, and never more beats than entries
  assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) go |-> !active);
  assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) to_skid |-> !skid_valid[1] || shift);

endmodule

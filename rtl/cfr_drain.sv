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

  // The output register and three entries hold every read in flight. The read
  // ahead does not see the pop of its own cycle, so that m_axis_tready reaches
  // only the output register, the entry valids and the read slot. A place that a
  // pop frees is therefore seen one cycle later, and the fourth place covers that
  // cycle, so that one beat still leaves in every cycle.
  localparam int unsigned PLACES = 4;

  logic              active;
  logic [8:0]        read_address;
  logic              read_last;
  logic              arriving;
  logic              arriving_last;
  logic [2:0]        entry_valid;
  logic [2:0][127:0] entry_data;
  logic [2:0]        entry_last;
  logic [2:0]        write_slot;
  logic [2:0]        read_slot;

  logic         pop;
  logic         out_free;
  logic         head_valid;
  logic [127:0] head_data;
  logic         head_last;
  logic         take;
  logic         issue;
  logic [2:0]   held;

  assign pop = m_axis_tvalid && m_axis_tready;
  assign out_free = !m_axis_tvalid || m_axis_tready;

  // Read ahead while the beats in hand and in flight fit the places
  assign held = 3'(m_axis_tvalid) + 3'(entry_valid[0]) + 3'(entry_valid[1]) + 3'(entry_valid[2])
              + 3'(sb_ce) + 3'(arriving);
  assign issue = active && !read_address[8] && held < 3'(PLACES);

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

  // Write every arriving beat to the next entry, so that the entry writes never
  // depend on m_axis_tready. A beat that goes straight to the output register
  // leaves its entry in the same cycle.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 3; entry++) begin
      if (arriving && write_slot[entry]) begin
        entry_data[entry] <= sb_rdata;
        entry_last[entry] <= arriving_last;
      end
    end
  end

  // Oldest beat in hand
  always_comb begin
    head_valid = |(entry_valid & read_slot);
    head_data = '0;
    head_last = 1'b0;
    for (int entry = 0; entry < 3; entry++) begin
      head_data |= entry_data[entry] & {128{read_slot[entry]}};
      head_last |= entry_last[entry] & read_slot[entry];
    end
  end

  assign take = out_free && (head_valid || arriving);

  // Entry valids and one-hot slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 3'b000;
      write_slot <= 3'b001;
      read_slot <= 3'b001;
    end else begin
      entry_valid <= (entry_valid | (write_slot & {3{arriving}})) & ~(read_slot & {3{take}});
      if (arriving) begin
        write_slot <= {write_slot[1:0], write_slot[2]};
      end
      if (take) begin
        read_slot <= {read_slot[1:0], read_slot[2]};
      end
    end
  end

  // Output register. The valid flop also takes the pin, so that it is low at
  // every edge at which the logic behind it samples reset.
  always_ff @(posedge clk) begin
    if (!port_rst_n || !rst_n) begin
      m_axis_tvalid <= 1'b0;
    end else if (out_free) begin
      m_axis_tvalid <= head_valid || arriving;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tlast <= 1'b0;
    end else if (take) begin
      m_axis_tlast <= head_valid ? head_last : arriving_last;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      m_axis_tdata <= head_valid ? head_data : sb_rdata;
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

  // One symbol at a time, and never more beats than places
  assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) go |-> !active);
  assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) held <= 3'(PLACES));
  assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) arriving |-> !(|(entry_valid & write_slot)));

endmodule

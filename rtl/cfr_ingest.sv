// Symbol ingest

module cfr_ingest (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,

  // Input stream
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,

  // Sequencer
  input  logic         accept,
  output logic         symbol_first,
  output logic         symbol_full,
  output logic         symbol_abort,
  output logic         in_symbol,

  // Symbol buffer under the ingest pointer
  output logic         sb_ce,
  output logic [7:0]   sb_addr,
  output logic [127:0] sb_wdata
);

  localparam logic [7:0] LAST_BEAT = 8'd255;

  logic         head_valid;
  logic [127:0] head_data;
  logic         head_last;
  logic         spare_valid;
  logic [127:0] spare_data;
  logic         spare_last;
  logic         port_between;
  logic [7:0]   beat;
  logic         dropping;

  logic push;
  logic take;
  logic head_free;
  logic head_valid_next;
  logic spare_valid_next;
  logic port_between_next;
  logic starts_symbol;
  logic early_last;
  logic missing_last;
  logic write_beat;

  assign push = s_axis_tvalid && s_axis_tready;

  // Take the head beat unless it would start a symbol that the sequencer cannot accept
  assign starts_symbol = !dropping && beat == 8'd0;
  assign take = head_valid && (!starts_symbol || accept);
  assign head_free = !head_valid || take;

  // Classify the head beat
  assign early_last = !dropping && head_last && beat != LAST_BEAT;
  assign missing_last = !dropping && !head_last && beat == LAST_BEAT;
  assign write_beat = take && !dropping && !early_last && !missing_last;

  // Skid buffer
  always_comb begin
    head_valid_next = head_valid;
    spare_valid_next = spare_valid;
    if (head_free) begin
      head_valid_next = spare_valid || push;
      spare_valid_next = 1'b0;
    end else if (push) begin
      spare_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      if (spare_valid) begin
        head_data <= spare_data;
        head_last <= spare_last;
      end else if (push) begin
        head_data <= s_axis_tdata;
        head_last <= s_axis_tlast;
      end
    end
    if (push && !head_free) begin
      spare_data <= s_axis_tdata;
      spare_last <= s_axis_tlast;
    end
  end

  // Track symbol boundaries at the port, so that a new symbol waits for accept
  assign port_between_next = push ? s_axis_tlast : port_between;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_between <= 1'b1;
    end else begin
      port_between <= port_between_next;
    end
  end

  // The ready flop also takes the pin, so that it is low at every edge at which
  // the logic behind it samples reset
  always_ff @(posedge clk) begin
    if (!port_rst_n || !rst_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= !spare_valid_next && (!port_between_next || accept);
    end
  end

  // Count beats and check framing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= 8'd0;
      dropping <= 1'b0;
    end else if (take) begin
      if (dropping) begin
        dropping <= !head_last;
      end else if (head_last) begin
        beat <= 8'd0;
      end else if (missing_last) begin
        beat <= 8'd0;
        dropping <= 1'b1;
      end else begin
        beat <= beat + 8'd1;
      end
    end
  end

  assign in_symbol = beat != 8'd0 || dropping;

  // Report symbol events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_first <= 1'b0;
      symbol_full <= 1'b0;
      symbol_abort <= 1'b0;
    end else begin
      symbol_first <= write_beat && beat == 8'd0;
      symbol_full <= write_beat && beat == LAST_BEAT;
      symbol_abort <= take && (early_last || missing_last);
    end
  end

  // Write the beat to its word of the buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sb_ce <= 1'b0;
    end else begin
      sb_ce <= write_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (write_beat) begin
      sb_addr <= beat;
      sb_wdata <= head_data;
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

  // No beat is taken while the logic behind the port is in reset. A beat at the
  // first edge of a reset is taken by the port and then cleared.
  assert property (@(posedge clk) disable iff (!checks_on) rst_n !== 1'b0 || !(s_axis_tvalid && s_axis_tready));

  // The skid buffer never overflows
  assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) push |-> !spare_valid);

endmodule

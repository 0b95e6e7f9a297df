// Symbol buffer switch

module cfr_buffer_switch (
  input  logic         clk,
  input  logic         rst_n,

  // Sequencer pointers
  input  logic [1:0]   ingest_ptr,
  input  logic [1:0]   process_ptr,
  input  logic [1:0]   drain_ptr,

  // Ingest, write only
  input  logic         ingest_ce,
  input  logic [7:0]   ingest_addr,
  input  logic [127:0] ingest_wdata,

  // Peak pass
  input  logic         peak_ce,
  input  logic         peak_we,
  input  logic [7:0]   peak_addr,
  input  logic [127:0] peak_wdata,
  output logic [127:0] peak_rdata,

  // Drain, read only
  input  logic         drain_ce,
  input  logic [7:0]   drain_addr,
  output logic [127:0] drain_rdata,

  // Buffers
  output logic [2:0]   buffer_ce,
  output logic [2:0]   buffer_we,
  output logic [2:0][7:0]   buffer_addr,
  output logic [2:0][127:0] buffer_wdata,
  input  logic [2:0][127:0] buffer_rdata
);

  // Each read select copy drives one slice of a data word, to keep every register
  // within its load budget
  localparam int SLICE = 16;
  localparam int SLICES = 128 / SLICE;

  logic [2:0]             ingest_select;
  logic [2:0]             process_select;
  logic [2:0]             drain_select;
  logic [2:0][SLICES-1:0] process_read_select;
  logic [2:0][SLICES-1:0] drain_read_select;
  logic [2:0]             ingest_write;

  // Decode the pointers. A unit registers its first request to a new buffer no
  // sooner than the edge after its pointer moves, so a registered select is in
  // time.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingest_select <= 3'b000;
      process_select <= 3'b000;
      drain_select <= 3'b000;
    end else begin
      for (int buffer = 0; buffer < 3; buffer++) begin
        ingest_select[buffer] <= ingest_ptr == 2'(buffer);
        process_select[buffer] <= process_ptr == 2'(buffer);
        drain_select[buffer] <= drain_ptr == 2'(buffer);
      end
    end
  end

  // Select the read data by the pointer of the cycle before, when the read was asked
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      process_read_select <= '0;
      drain_read_select <= '0;
    end else begin
      for (int buffer = 0; buffer < 3; buffer++) begin
        process_read_select[buffer] <= {SLICES{process_select[buffer]}};
        drain_read_select[buffer] <= {SLICES{drain_select[buffer]}};
      end
    end
  end

  // Requests. Pick the write data by the request and not by the pointer, because
  // the ingest and processing pointers can rest on one buffer.
  always_comb begin
    for (int buffer = 0; buffer < 3; buffer++) begin
      ingest_write[buffer] = ingest_select[buffer] && ingest_ce;
      buffer_ce[buffer] = ingest_write[buffer]
                       || process_select[buffer] && peak_ce
                       || drain_select[buffer] && drain_ce;
      buffer_we[buffer] = ingest_write[buffer]
                       || process_select[buffer] && peak_ce && peak_we;
      buffer_addr[buffer] = ingest_addr & {8{ingest_write[buffer]}}
                         | peak_addr & {8{process_select[buffer] && peak_ce}}
                         | drain_addr & {8{drain_select[buffer] && drain_ce}};
      buffer_wdata[buffer] = ingest_write[buffer] ? ingest_wdata : peak_wdata;
    end
  end

  // Read data
  always_comb begin
    peak_rdata = '0;
    drain_rdata = '0;
    for (int buffer = 0; buffer < 3; buffer++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        peak_rdata[slice*SLICE +: SLICE] |=
          buffer_rdata[buffer][slice*SLICE +: SLICE] & {SLICE{process_read_select[buffer][slice]}};
        drain_rdata[slice*SLICE +: SLICE] |=
          buffer_rdata[buffer][slice*SLICE +: SLICE] & {SLICE{drain_read_select[buffer][slice]}};
      end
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

  // At most one unit asks for a buffer in a cycle, because a buffer is in one state
  // at a time
  for (genvar buffer = 0; buffer < 3; buffer++) begin : g_check
    assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
      $onehot0({ingest_write[buffer],
                process_select[buffer] && peak_ce,
                drain_select[buffer] && drain_ce}));
  end

endmodule

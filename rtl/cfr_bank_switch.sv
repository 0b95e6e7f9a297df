// Transform bank switch

module cfr_bank_switch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   bank_owner,

  // Transform
  input  logic [3:0]   transform_ce,
  input  logic [3:0]   transform_we,
  input  logic [31:0]  transform_addr,
  input  logic [135:0] transform_wdata,

  // Peak pass
  input  logic [3:0]   peak_ce,
  input  logic [3:0]   peak_we,
  input  logic [31:0]  peak_addr,
  input  logic [135:0] peak_wdata,

  // Gradient
  input  logic [3:0]   gradient_ce,
  input  logic [3:0]   gradient_we,
  input  logic [31:0]  gradient_addr,
  input  logic [135:0] gradient_wdata,

  // Banks
  output logic [3:0]   bank_ce,
  output logic [3:0]   bank_we,
  output logic [31:0]  bank_addr,
  output logic [135:0] bank_wdata
);

  localparam logic [1:0] OWNER_TRANSFORM = 2'd1;
  localparam logic [1:0] OWNER_PEAK = 2'd2;
  localparam logic [1:0] OWNER_GRADIENT = 2'd3;

  // One select copy for the control of each bank and one for each half of its word,
  // to keep every register within its load budget
  logic [3:0]      transform_select;
  logic [3:0]      peak_select;
  logic [3:0]      gradient_select;
  logic [3:0][1:0] transform_data_select;
  logic [3:0][1:0] peak_data_select;
  logic [3:0][1:0] gradient_data_select;

  // Decode the owner. The sequencer sets it a cycle ahead of the start, so the
  // registered select is in place before the new owner asks.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transform_select <= 4'b0000;
      peak_select <= 4'b0000;
      gradient_select <= 4'b0000;
      transform_data_select <= '0;
      peak_data_select <= '0;
      gradient_data_select <= '0;
    end else begin
      transform_select <= {4{bank_owner == OWNER_TRANSFORM}};
      peak_select <= {4{bank_owner == OWNER_PEAK}};
      gradient_select <= {4{bank_owner == OWNER_GRADIENT}};
      transform_data_select <= {8{bank_owner == OWNER_TRANSFORM}};
      peak_data_select <= {8{bank_owner == OWNER_PEAK}};
      gradient_data_select <= {8{bank_owner == OWNER_GRADIENT}};
    end
  end

  // Connect the owner's bundle
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_ce[bank] = transform_ce[bank] && transform_select[bank]
                   || peak_ce[bank] && peak_select[bank]
                   || gradient_ce[bank] && gradient_select[bank];
      bank_we[bank] = transform_we[bank] && transform_select[bank]
                   || peak_we[bank] && peak_select[bank]
                   || gradient_we[bank] && gradient_select[bank];
      bank_addr[bank*8 +: 8] = transform_addr[bank*8 +: 8] & {8{transform_select[bank]}}
                            | peak_addr[bank*8 +: 8] & {8{peak_select[bank]}}
                            | gradient_addr[bank*8 +: 8] & {8{gradient_select[bank]}};
      for (int half = 0; half < 2; half++) begin
        bank_wdata[bank*34 + half*17 +: 17] =
          transform_wdata[bank*34 + half*17 +: 17] & {17{transform_data_select[bank][half]}}
          | peak_wdata[bank*34 + half*17 +: 17] & {17{peak_data_select[bank][half]}}
          | gradient_wdata[bank*34 + half*17 +: 17] & {17{gradient_data_select[bank][half]}};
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

  // Only the owner asks for the banks
  assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) (transform_ce & ~transform_select) == 4'b0000);
  assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) (peak_ce & ~peak_select) == 4'b0000);
  assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) (gradient_ce & ~gradient_select) == 4'b0000);

  // A bank never gets a read and a write in one cycle from two units
  for (genvar bank = 0; bank < 4; bank++) begin : g_check
    assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
      $onehot0({transform_ce[bank], peak_ce[bank], gradient_ce[bank]}));
  end

endmodule

// 256 x 34 bank SRAM wrapper

module cfr_sram_256x34 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [33:0] wdata,
  output logic [33:0] rdata
);

  fakeram7_256x34 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

  // The macro has one port, so a read and a write in one cycle can only show up as
  // a collision in the units and the bank switch, which check for it. Here every
  // access must be fully known, because an unknown address or write enable
  // corrupts the whole bank.
  assert property (@(posedge clk) ce |-> !$isunknown({we, addr}));

endmodule

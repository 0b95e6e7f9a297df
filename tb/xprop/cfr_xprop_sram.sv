// Unknown values at the SRAM pins
`timescale 1ns/1ps

module cfr_xprop_sram #(
  parameter int ADDRESS_BITS = 8,
  parameter int DATA_BITS = 128
) (
  input logic                    clk,
  input logic                    ce_in,
  input logic                    we_in,
  input logic [ADDRESS_BITS-1:0] addr_in,
  input logic [DATA_BITS-1:0]    wd_in,
  input logic [DATA_BITS-1:0]    rd_out
);

  localparam int REPORTS = 4;

  int  cycle = 0;
  bit  armed = 1'b0;
  bit  read_edge = 1'b0;
  int  idle_edges = 0;
  int  reads = 0;
  int  writes = 0;
  int  unknown_enables = 0;
  int  unknown_accesses = 0;
  int  unknown_writes = 0;
  int  unknown_reads = 0;
  int  first_unknown_write = -1;
  int  first_unknown_read = -1;

  // Count the accesses, once the enable has been known
  always @(posedge clk) begin
    cycle++;
    read_edge = 1'b0;
    if (!$isunknown(ce_in)) armed = 1'b1;
    if (armed) begin
      if ($isunknown(ce_in)) begin
        unknown_enables++;
        if (unknown_enables <= REPORTS) $display("[%0d] xprop: %m: unknown chip enable", cycle);
      end else if (!ce_in) begin
        idle_edges++;
      end else if ($isunknown({we_in, addr_in})) begin
        unknown_accesses++;
        if (unknown_accesses <= REPORTS)
          $display("[%0d] xprop: %m: access with unknown address or write enable", cycle);
      end else if (we_in) begin
        writes++;
        if ($isunknown(wd_in)) begin
          unknown_writes++;
          if (first_unknown_write < 0) first_unknown_write = cycle;
          if (unknown_writes <= REPORTS)
            $display("[%0d] xprop: %m: write of a word with unknown bits at address 0x%0h", cycle, addr_in);
        end
      end else begin
        reads++;
        read_edge = 1'b1;
      end
    end
  end

  // Look at the word that an enabled read returned
  always @(negedge clk) begin
    if (read_edge && $isunknown(rd_out)) begin
      unknown_reads++;
      if (first_unknown_read < 0) first_unknown_read = cycle;
    end
  end

  // Print the counts
  final begin
    $write("xprop: SRAM %m: %0d reads, %0d writes, %0d idle edges; unknown: %0d enables, %0d addresses, ",
           reads, writes, idle_edges, unknown_enables, unknown_accesses);
    $display("%0d written words (first at cycle %0d), %0d words read (first at cycle %0d)",
             unknown_writes, first_unknown_write, unknown_reads, first_unknown_read);
  end

endmodule

bind fakeram_256x128 cfr_xprop_sram #(.ADDRESS_BITS(8), .DATA_BITS(128)) xprop_sram (.*);
bind fakeram7_256x34 cfr_xprop_sram #(.ADDRESS_BITS(8), .DATA_BITS(34)) xprop_sram (.*);
bind fakeram7_64x256 cfr_xprop_sram #(.ADDRESS_BITS(6), .DATA_BITS(256)) xprop_sram (.*);

// STOPPED event in spare cells

module stop_event_patch (
  input  wire cfg_clk,
  input  wire core_clk,
  input  wire cfg_reset,
  input  wire core_reset,
  input  wire core_reset_n,
  input  wire stopped,
  input  wire stopped_n,
  input  wire write_data,
  input  wire events_write,
  input  wire events_write_n,
  input  wire enable_write,
  input  wire enable_write_n,
  input  wire events_read,
  input  wire enable_read,
  input  wire irq_before,
  output wire irq_after,
  input  wire read_before,
  output wire read_after
);

  wire stopped_before_d, stopped_before_n;
  wire clear_seen_d, clear_seen_n;
  wire event_d, event_n, event_q, event_clear, event_clear_n, event_keep_n;
  wire toggle_d, toggle_n, toggle_flip, toggle_load_n, write_data_n;
  wire enable_d, enable_n, enable_q, enable_load_n;
  wire irq_term, read_term;

  // Previous value of stopped, set by the core reset
  NAND2xp5_ASAP7_75t_L stopped_before_set (.A(core_reset), .B(stopped_n), .Y(stopped_before_d));
  SDFHx1_ASAP7_75t_L stopped_before_reg (.CLK(core_clk), .D(stopped_before_d), .QN(stopped_before_n));

  // Clear toggle and its core-side copy
  INVx2_ASAP7_75t_L write_data_invert (.A(write_data), .Y(write_data_n));
  XOR2xp5_ASAP7_75t_L toggle_xor (.A(toggle_n), .B(write_data_n), .Y(toggle_flip));
  NAND2xp5_ASAP7_75t_L toggle_load (.A(cfg_reset), .B(toggle_flip), .Y(toggle_load_n));
  AOI22xp5_ASAP7_75t_L toggle_select (.A1(events_write), .A2(toggle_load_n), .B1(events_write_n), .B2(toggle_n),
                                      .Y(toggle_d));
  SDFHx1_ASAP7_75t_L toggle_reg (.CLK(cfg_clk), .D(toggle_d), .QN(toggle_n));
  NOR2xp33_ASAP7_75t_L clear_seen_load (.A(core_reset_n), .B(toggle_n), .Y(clear_seen_d));
  SDFHx1_ASAP7_75t_L clear_seen_reg (.CLK(core_clk), .D(clear_seen_d), .QN(clear_seen_n));

  // Event flag: set on the rise of stopped, held until a clear
  XOR2xp5_ASAP7_75t_L event_clear_xor (.A(toggle_n), .B(clear_seen_n), .Y(event_clear));
  NAND2xp5_ASAP7_75t_L event_clear_gate (.A(cfg_reset), .B(event_clear), .Y(event_clear_n));
  INVx2_ASAP7_75t_L event_invert (.A(event_n), .Y(event_q));
  AOI22xp5_ASAP7_75t_L event_next (.A1(stopped), .A2(stopped_before_n), .B1(event_q), .B2(event_clear_n),
                                   .Y(event_keep_n));
  NOR2xp33_ASAP7_75t_L event_reset (.A(core_reset_n), .B(event_keep_n), .Y(event_d));
  SDFHx1_ASAP7_75t_L event_reg (.CLK(core_clk), .D(event_d), .QN(event_n));

  // Interrupt enable
  NAND2xp5_ASAP7_75t_L enable_load (.A(cfg_reset), .B(write_data), .Y(enable_load_n));
  AOI22xp5_ASAP7_75t_L enable_select (.A1(enable_write), .A2(enable_load_n), .B1(enable_write_n), .B2(enable_n),
                                      .Y(enable_d));
  SDFHx1_ASAP7_75t_L enable_reg (.CLK(cfg_clk), .D(enable_d), .QN(enable_n));
  INVx2_ASAP7_75t_L enable_invert (.A(enable_n), .Y(enable_q));

  // Interrupt term, gated by the cfg reset ahead of the irq register
  NOR2xp33_ASAP7_75t_L irq_and (.A(event_n), .B(enable_n), .Y(irq_term));
  AO22x1_ASAP7_75t_L irq_or (.A1(cfg_reset), .A2(irq_term), .B1(irq_before), .B2(irq_before), .Y(irq_after));

  // Read data bit 2 at the read multiplexer's output, ahead of the load that holds it
  AO22x1_ASAP7_75t_L read_select (.A1(events_read), .A2(event_q), .B1(enable_read), .B2(enable_q), .Y(read_term));
  AO22x1_ASAP7_75t_L read_or (.A1(read_before), .A2(read_before), .B1(read_term), .B2(read_term), .Y(read_after));

endmodule

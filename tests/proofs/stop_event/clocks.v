// Proof clocks

module proof_clocks (
  output wire core_clk,
  output wire cfg_clk,
  output wire first_step
);

  (* gclk *) reg global_clock;
  reg [1:0] phase = 2'd0;
  reg       first = 1'b1;

  // Count the solver's steps, two to each core cycle
  always @(posedge global_clock) begin
    phase <= phase + 2'd1;
    first <= 1'b0;
  end

  // Rise both clocks together at phase 1, and core_clk again at phase 3
  assign core_clk = phase[0];
  assign cfg_clk = phase == 2'd1 || phase == 2'd2;
  assign first_step = first;

endmodule

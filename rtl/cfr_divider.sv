// Update ratio divider

module cfr_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [47:0] dividend,
  input  logic [47:0] divisor,
  output logic        done,
  output logic [15:0] quotient
);

  // Control
  logic [4:0] steps_left_q;
  logic       running;

  assign running = steps_left_q != 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      steps_left_q <= '0;
      done <= 1'b0;
    end else begin
      done <= running && (steps_left_q == 5'd1);
      if (start) begin
        steps_left_q <= 5'd16;
      end else if (running) begin
        steps_left_q <= steps_left_q - 5'd1;
      end
    end
  end

  // Long division of a * 2**14 by b
  // A quotient of 2**16 or more needs a >= 4b, which is caught at the start
  // and saturates, so that the remainder starts below b and 16 steps remain.
  logic [47:0] divisor_q;
  logic [47:0] remainder_q;
  logic [1:0]  dividend_low_q;
  logic [15:0] bits_q;
  logic        zero_q;
  logic        large_q;
  logic [48:0] shifted;
  logic [47:0] reduced;
  logic        take;

  assign shifted = {remainder_q, dividend_low_q[1]};
  assign reduced = 48'(shifted - 49'(divisor_q));
  assign take = shifted >= 49'(divisor_q);

  // Take the operands while idle, so that the start pulse drives only the
  // step count
  always_ff @(posedge clk) begin
    if (!running) begin
      divisor_q <= divisor;
      remainder_q <= 48'(dividend[47:2]);
      dividend_low_q <= dividend[1:0];
      bits_q <= '0;
      zero_q <= divisor == 48'd0;
      large_q <= 50'(dividend) >= {divisor, 2'b00};
    end else if (running) begin
      remainder_q <= take ? reduced : shifted[47:0];
      dividend_low_q <= {dividend_low_q[0], 1'b0};
      bits_q <= {bits_q[14:0], take};
    end
  end

  always_comb begin
    if (zero_q) begin
      quotient = 16'd0;
    end else if (large_q) begin
      quotient = 16'hffff;
    end else begin
      quotient = bits_q;
    end
  end

endmodule

// Twiddle multiplier

module cfr_twiddle_multiplier (
  input  logic        clk,
  input  logic [33:0] data,
  input  logic [31:0] twiddle,
  input  logic        negate_for_real,
  input  logic        negate_for_imag,
  output logic [37:0] product
);

  // Operand copies
  logic signed [16:0] data_real_for_real_q;
  logic signed [16:0] data_real_for_imag_q;
  logic signed [16:0] data_imag_for_real_q;
  logic signed [16:0] data_imag_for_imag_q;
  logic signed [15:0] twiddle_real_for_real_q;
  logic signed [15:0] twiddle_real_for_imag_q;
  logic signed [16:0] twiddle_imag_for_real_q;
  logic signed [16:0] twiddle_imag_for_imag_q;

  // Half products, split at bit 8 of the twiddle
  logic signed [24:0] real_real_low_q;
  logic signed [24:0] real_real_high_q;
  logic signed [24:0] imag_imag_low_q;
  logic signed [25:0] imag_imag_high_q;
  logic signed [24:0] imag_real_low_q;
  logic signed [24:0] imag_real_high_q;
  logic signed [24:0] real_imag_low_q;
  logic signed [25:0] real_imag_high_q;

  // Products
  logic signed [32:0] real_real_q;
  logic signed [32:0] imag_imag_q;
  logic signed [32:0] imag_real_q;
  logic signed [32:0] real_imag_q;

  // Sums
  logic signed [33:0] real_sum;
  logic signed [33:0] imag_sum;
  logic signed [18:0] real_q;
  logic signed [18:0] imag_q;

  logic signed [16:0] twiddle_imag;

  assign twiddle_imag = 17'(signed'(twiddle[31:16]));

  // Register one copy of each operand for each product, which keeps an operand bit under 32 loads.
  // Negate the imaginary twiddle part in 17 bits, so that -32768 conjugates exactly.
  always_ff @(posedge clk) begin
    data_real_for_real_q <= data[16:0];
    data_real_for_imag_q <= data[16:0];
    data_imag_for_real_q <= data[33:17];
    data_imag_for_imag_q <= data[33:17];
    twiddle_real_for_real_q <= twiddle[15:0];
    twiddle_real_for_imag_q <= twiddle[15:0];
    twiddle_imag_for_real_q <= negate_for_real ? -twiddle_imag : twiddle_imag;
    twiddle_imag_for_imag_q <= negate_for_imag ? -twiddle_imag : twiddle_imag;
  end

  // Form the half products
  always_ff @(posedge clk) begin
    real_real_low_q <= data_real_for_real_q * signed'({1'b0, twiddle_real_for_real_q[7:0]});
    real_real_high_q <= data_real_for_real_q * signed'(twiddle_real_for_real_q[15:8]);
    imag_imag_low_q <= data_imag_for_real_q * signed'({1'b0, twiddle_imag_for_real_q[7:0]});
    imag_imag_high_q <= data_imag_for_real_q * signed'(twiddle_imag_for_real_q[16:8]);
    imag_real_low_q <= data_imag_for_imag_q * signed'({1'b0, twiddle_real_for_imag_q[7:0]});
    imag_real_high_q <= data_imag_for_imag_q * signed'(twiddle_real_for_imag_q[15:8]);
    real_imag_low_q <= data_real_for_imag_q * signed'({1'b0, twiddle_imag_for_imag_q[7:0]});
    real_imag_high_q <= data_real_for_imag_q * signed'(twiddle_imag_for_imag_q[16:8]);
  end

  // Add the halves
  always_ff @(posedge clk) begin
    real_real_q <= 33'(real_real_low_q) + 33'({real_real_high_q, 8'd0});
    imag_imag_q <= 33'(imag_imag_low_q) + 33'({imag_imag_high_q, 8'd0});
    imag_real_q <= 33'(imag_real_low_q) + 33'({imag_real_high_q, 8'd0});
    real_imag_q <= 33'(real_imag_low_q) + 33'({real_imag_high_q, 8'd0});
  end

  // Sum the products and round off 15 bits
  assign real_sum = 34'(real_real_q) + 34'(imag_imag_q) + 34'sd16384;
  assign imag_sum = 34'(imag_real_q) + 34'(real_imag_q) + 34'sd16384;

  always_ff @(posedge clk) begin
    real_q <= 19'(real_sum >>> 15);
    imag_q <= 19'(imag_sum >>> 15);
  end

  assign product = {imag_q, real_q};

endmodule

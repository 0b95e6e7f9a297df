// Radix-4 butterfly

module cfr_butterfly (
  input  logic         clk,
  input  logic [33:0]  input0,
  input  logic [37:0]  input1,
  input  logic [37:0]  input2,
  input  logic [37:0]  input3,
  input  logic [7:0]   shift,
  output logic [135:0] result
);

  // Inputs by part
  logic signed [18:0] input_real [4];
  logic signed [18:0] input_imag [4];

  // First level
  logic signed [19:0] sum_real_q [4];
  logic signed [19:0] sum_imag_q [4];

  // Second level
  logic signed [20:0] output_real_q [4];
  logic signed [20:0] output_imag_q [4];

  // Scaled outputs
  logic [16:0] scaled_real_q [4];
  logic [16:0] scaled_imag_q [4];

  // Round off one bit when asked, then clamp to 17 bits
  function automatic logic [16:0] scale(input logic signed [20:0] value, input logic round);
    logic signed [21:0] rounded;
    rounded = round ? (22'(value) + 22'sd1) >>> 1 : 22'(value);
    if (rounded > 22'sd65535) begin
      return 17'h0FFFF;
    end
    if (rounded < -22'sd65536) begin
      return 17'h10000;
    end
    return rounded[16:0];
  endfunction

  assign input_real[0] = 19'(signed'(input0[16:0]));
  assign input_imag[0] = 19'(signed'(input0[33:17]));
  assign input_real[1] = input1[18:0];
  assign input_imag[1] = input1[37:19];
  assign input_real[2] = input2[18:0];
  assign input_imag[2] = input2[37:19];
  assign input_real[3] = input3[18:0];
  assign input_imag[3] = input3[37:19];

  // Add and subtract inputs 0, 2 and 1, 3
  always_ff @(posedge clk) begin
    sum_real_q[0] <= 20'(input_real[0]) + 20'(input_real[2]);
    sum_imag_q[0] <= 20'(input_imag[0]) + 20'(input_imag[2]);
    sum_real_q[1] <= 20'(input_real[0]) - 20'(input_real[2]);
    sum_imag_q[1] <= 20'(input_imag[0]) - 20'(input_imag[2]);
    sum_real_q[2] <= 20'(input_real[1]) + 20'(input_real[3]);
    sum_imag_q[2] <= 20'(input_imag[1]) + 20'(input_imag[3]);
    sum_real_q[3] <= 20'(input_real[1]) - 20'(input_real[3]);
    sum_imag_q[3] <= 20'(input_imag[1]) - 20'(input_imag[3]);
  end

  // Combine in the FFT's form, with X1 = t1 - j*t3 and X3 = t1 + j*t3
  always_ff @(posedge clk) begin
    output_real_q[0] <= 21'(sum_real_q[0]) + 21'(sum_real_q[2]);
    output_imag_q[0] <= 21'(sum_imag_q[0]) + 21'(sum_imag_q[2]);
    output_real_q[1] <= 21'(sum_real_q[1]) + 21'(sum_imag_q[3]);
    output_imag_q[1] <= 21'(sum_imag_q[1]) - 21'(sum_real_q[3]);
    output_real_q[2] <= 21'(sum_real_q[0]) - 21'(sum_real_q[2]);
    output_imag_q[2] <= 21'(sum_imag_q[0]) - 21'(sum_imag_q[2]);
    output_real_q[3] <= 21'(sum_real_q[1]) - 21'(sum_imag_q[3]);
    output_imag_q[3] <= 21'(sum_imag_q[1]) + 21'(sum_real_q[3]);
  end

  // Scale each part by its own shift copy
  always_ff @(posedge clk) begin
    for (int index = 0; index < 4; index++) begin
      scaled_real_q[index] <= scale(output_real_q[index], shift[2 * index]);
      scaled_imag_q[index] <= scale(output_imag_q[index], shift[2 * index + 1]);
    end
  end

  assign result = {scaled_imag_q[3], scaled_real_q[3], scaled_imag_q[2], scaled_real_q[2],
                   scaled_imag_q[1], scaled_real_q[1], scaled_imag_q[0], scaled_real_q[0]};

endmodule

// Shared peak scaler

module cfr_scaler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] threshold,
  input  logic        in_valid,
  input  logic        in_last,
  input  logic [1:0]  in_lane,
  input  logic [35:0] in_y,
  output logic        out_valid,
  output logic        out_last,
  output logic [1:0]  out_lane,
  output logic [33:0] out_r
);

  localparam int ROOT_STAGES = 6;
  localparam int QUOTIENT_STAGES = 6;
  localparam int CARRY_STAGES = 1 + ROOT_STAGES + QUOTIENT_STAGES;

  // Tag and sample pipeline
  logic [CARRY_STAGES-1:0] valid_q;
  logic [CARRY_STAGES-1:0] last_q;
  logic [1:0]              lane_q [CARRY_STAGES];
  logic [35:0]             y_q [CARRY_STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      last_q <= '0;
    end else begin
      valid_q <= {valid_q[CARRY_STAGES-2:0], in_valid};
      last_q <= {last_q[CARRY_STAGES-2:0], in_last};
    end
  end

  always_ff @(posedge clk) begin
    lane_q[0] <= in_lane;
    y_q[0] <= in_y;
    for (int stage = 1; stage < CARRY_STAGES; stage++) begin
      lane_q[stage] <= lane_q[stage-1];
      y_q[stage] <= y_q[stage-1];
    end
  end

  // Squared magnitude
  logic signed [17:0] in_re;
  logic signed [17:0] in_im;
  logic [34:0]        power_q;

  assign in_re = in_y[17:0];
  assign in_im = in_y[35:18];

  always_ff @(posedge clk) begin
    power_q <= 35'(in_re * in_re) + 35'(in_im * in_im);
  end

  // Integer square root, three bits a stage
  // Each stage keeps the partial root, its remainder and the radicand bits
  // not yet used, left-aligned.
  logic [17:0] root_remainder_in [ROOT_STAGES];
  logic [17:0] root_value_in [ROOT_STAGES];
  logic [35:0] radicand_in [ROOT_STAGES];
  logic [17:0] magnitude;

  assign root_remainder_in[0] = '0;
  assign root_value_in[0] = '0;
  assign radicand_in[0] = {1'b0, power_q};

  for (genvar s = 0; s < ROOT_STAGES; s++) begin : g_root
    localparam int ROOT_BITS = 3 * (s + 1);

    logic [17:0] remainder;
    logic [17:0] root;
    logic [35:0] radicand;
    logic [19:0] extended;
    logic [19:0] trial;

    always_comb begin
      remainder = root_remainder_in[s];
      root = root_value_in[s];
      radicand = radicand_in[s];
      extended = '0;
      trial = '0;
      for (int step = 0; step < 3; step++) begin
        extended = {remainder[17:0], radicand[35:34]};
        trial = {root, 2'b01};
        radicand = {radicand[33:0], 2'b00};
        if (extended >= trial) begin
          remainder = 18'(extended - trial);
          root = {root[16:0], 1'b1};
        end else begin
          remainder = extended[17:0];
          root = {root[16:0], 1'b0};
        end
      end
    end

    logic [ROOT_BITS-1:0] root_q;

    always_ff @(posedge clk) begin
      root_q <= root[ROOT_BITS-1:0];
    end

    if (s < ROOT_STAGES - 1) begin : g_carry
      logic [ROOT_BITS:0]      remainder_q;
      logic [35-2*ROOT_BITS:0] radicand_q;

      always_ff @(posedge clk) begin
        remainder_q <= remainder[ROOT_BITS:0];
        radicand_q <= radicand[35:2*ROOT_BITS];
      end

      assign root_remainder_in[s+1] = 18'(remainder_q);
      assign root_value_in[s+1] = 18'(root_q);
      assign radicand_in[s+1] = {radicand_q, (2*ROOT_BITS)'(0)};
    end else begin : g_last
      assign magnitude = root_q;
    end
  end

  // Quotient T * 2**16 / m
  // Because a sample above the threshold has m >= T, the long division starts
  // from T. With m == T every bit comes out set, which is the saturated 65535.
  logic [17:0] quotient_remainder_in [QUOTIENT_STAGES];
  logic [17:0] quotient_divisor_in [QUOTIENT_STAGES];
  logic [15:0] quotient_bits_in [QUOTIENT_STAGES];
  logic [15:0] quotient;

  assign quotient_remainder_in[0] = 18'(threshold);
  assign quotient_divisor_in[0] = magnitude;
  assign quotient_bits_in[0] = '0;

  for (genvar s = 0; s < QUOTIENT_STAGES; s++) begin : g_quotient
    localparam int STEPS = (s < 4) ? 3 : 2;
    localparam int QUOTIENT_BITS = (s < 4) ? 3 * (s + 1) : 12 + 2 * (s - 3);

    logic [17:0]              remainder;
    logic [QUOTIENT_BITS-1:0] bits;
    logic [18:0]              doubled;

    always_comb begin
      remainder = quotient_remainder_in[s];
      bits = QUOTIENT_BITS'(quotient_bits_in[s]);
      doubled = '0;
      for (int step = 0; step < STEPS; step++) begin
        doubled = {remainder, 1'b0};
        if (doubled >= 19'(quotient_divisor_in[s])) begin
          remainder = 18'(doubled - 19'(quotient_divisor_in[s]));
          bits = {bits[QUOTIENT_BITS-2:0], 1'b1};
        end else begin
          remainder = doubled[17:0];
          bits = {bits[QUOTIENT_BITS-2:0], 1'b0};
        end
      end
    end

    logic [QUOTIENT_BITS-1:0] bits_q;

    always_ff @(posedge clk) begin
      bits_q <= bits;
    end

    if (s < QUOTIENT_STAGES - 1) begin : g_carry
      logic [17:0] remainder_q;
      logic [17:0] divisor_q;

      always_ff @(posedge clk) begin
        remainder_q <= remainder;
        divisor_q <= quotient_divisor_in[s];
      end

      assign quotient_remainder_in[s+1] = remainder_q;
      assign quotient_divisor_in[s+1] = divisor_q;
      assign quotient_bits_in[s+1] = 16'(bits_q);
    end else begin : g_last
      assign quotient = bits_q;
    end
  end

  // Residual
  // r = y - rnd(y*q, 16) is formed as (y*(65536 - q) + 32767) >> 16, and
  // 65536 - q as ~q + 1, so that one product per part remains.
  logic signed [17:0] y_re;
  logic signed [17:0] y_im;
  logic signed [16:0] weight;
  logic signed [19:0] scaled_re_q;
  logic signed [19:0] scaled_im_q;
  logic               scaled_valid_q;
  logic               scaled_last_q;
  logic [1:0]         scaled_lane_q;

  assign y_re = y_q[CARRY_STAGES-1][17:0];
  assign y_im = y_q[CARRY_STAGES-1][35:18];
  assign weight = {1'b0, ~quotient};

  always_ff @(posedge clk) begin
    scaled_re_q <= 20'((36'(y_re * weight) + 36'(y_re) + 36'sd32767) >>> 16);
    scaled_im_q <= 20'((36'(y_im * weight) + 36'(y_im) + 36'sd32767) >>> 16);
    scaled_lane_q <= lane_q[CARRY_STAGES-1];
  end

  // Saturate to the bank word
  function automatic logic [16:0] sat17(input logic signed [19:0] value);
    if (value > 20'sd65535) begin
      return 17'h0ffff;
    end
    if (value < -20'sd65536) begin
      return 17'h10000;
    end
    return value[16:0];
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scaled_valid_q <= 1'b0;
      scaled_last_q <= 1'b0;
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end else begin
      scaled_valid_q <= valid_q[CARRY_STAGES-1];
      scaled_last_q <= last_q[CARRY_STAGES-1];
      out_valid <= scaled_valid_q;
      out_last <= scaled_last_q;
    end
  end

  always_ff @(posedge clk) begin
    out_lane <= scaled_lane_q;
    out_r <= {sat17(scaled_im_q), sat17(scaled_re_q)};
  end

endmodule

// IEEE binary32 subtraction (minuend - subtrahend) with round to nearest even. Denormal inputs
// and results are flushed to zero with their sign kept, and every NaN result is 0x7FC00000.
// Stage 1 orders the operands by exponent and aligns the smaller significand, stage 2 adds or
// subtracts, and stage 3 normalizes, rounds and packs. All three stages advance on enable.
module fp32_sub (
  input  logic        clk,
  input  logic        enable,
  input  logic [31:0] minuend,
  input  logic [31:0] subtrahend,
  output logic [31:0] difference
);

  // unpack
  logic        minuend_sign;
  logic        addend_sign;
  logic [7:0]  minuend_exponent;
  logic [7:0]  subtrahend_exponent;
  logic        minuend_nan;
  logic        subtrahend_nan;
  logic        minuend_infinite;
  logic        subtrahend_infinite;

  // We add the subtrahend with its sign inverted, so addend_sign is the sign of -subtrahend.
  assign minuend_sign = minuend[31];
  assign addend_sign = ~subtrahend[31];
  assign minuend_exponent = minuend[30:23];
  assign subtrahend_exponent = subtrahend[30:23];

  assign minuend_nan = (&minuend_exponent) & (|minuend[22:0]);
  assign subtrahend_nan = (&subtrahend_exponent) & (|subtrahend[22:0]);
  assign minuend_infinite = (&minuend_exponent) & ~(|minuend[22:0]);
  assign subtrahend_infinite = (&subtrahend_exponent) & ~(|subtrahend[22:0]);

  // flush denormal inputs
  logic        minuend_normal;
  logic        subtrahend_normal;
  logic [23:0] minuend_significand;
  logic [23:0] subtrahend_significand;

  assign minuend_normal = |minuend_exponent;
  assign subtrahend_normal = |subtrahend_exponent;
  assign minuend_significand = minuend_normal ? {1'b1, minuend[22:0]} : 24'd0;
  assign subtrahend_significand = subtrahend_normal ? {1'b1, subtrahend[22:0]} : 24'd0;

  // special results
  logic subtract;
  logic nan_result;
  logic infinite_result;
  logic infinite_sign;

  assign subtract = minuend_sign ^ addend_sign;
  assign nan_result = minuend_nan | subtrahend_nan | (minuend_infinite & subtrahend_infinite & subtract);
  assign infinite_result = minuend_infinite | subtrahend_infinite;
  assign infinite_sign = minuend_infinite ? minuend_sign : addend_sign;

  // order by exponent
  logic        minuend_first;
  logic [7:0]  minuend_lead;
  logic [7:0]  subtrahend_lead;
  logic [7:0]  large_exponent;
  logic [23:0] large_significand;

  assign minuend_first = minuend_exponent >= subtrahend_exponent;
  assign minuend_lead = minuend_exponent - subtrahend_exponent;
  assign subtrahend_lead = subtrahend_exponent - minuend_exponent;
  assign large_exponent = minuend_first ? minuend_exponent : subtrahend_exponent;
  assign large_significand = minuend_first ? minuend_significand : subtrahend_significand;

  // Three bits below the significand (guard, round, sticky) are enough for exact RNE. Bit j of
  // the significand falls below the round bit when the shift is at least j + 3, and we build
  // that sticky bit from a mask beside the shifter to keep it off the shifter's path. For a
  // subtraction the result is inverted, with ones shifted in, and the adder adds the missing
  // one as its carry in.
  function automatic logic [26:0] align(input logic [23:0] significand, input logic [7:0] lead, input logic invert);
    logic [4:0]  amount;
    logic [23:0] lost_mask;
    logic [25:0] shifted;
    amount = (|lead[7:5]) ? 5'd31 : lead[4:0];
    for (int j = 0; j < 24; j++) begin
      lost_mask[j] = amount >= 5'(j + 3);
    end
    shifted = 26'($signed({invert, {significand, 2'b00} ^ {26{invert}}}) >>> amount);
    return {shifted, (|(significand & lost_mask)) ^ invert};
  endfunction

  // Both significands are aligned, each by its own lead, so the exponent compare only picks one
  // of the two shifter outputs instead of steering a single shifter.
  logic [26:0] aligned_subtrahend;
  logic [26:0] aligned_minuend;

  assign aligned_subtrahend = align(subtrahend_significand, minuend_lead, subtract);
  assign aligned_minuend = align(minuend_significand, subtrahend_lead, subtract);

  // Equal exponents can still leave the subtrahend larger. The swap is decided beside the
  // shifter, so the adder always takes the larger operand first and the difference is never
  // negative.
  logic exponents_equal;
  logic swap;
  logic equal_magnitude;
  logic large_sign;
  logic zero_result;

  assign exponents_equal = minuend_exponent == subtrahend_exponent;
  assign swap = exponents_equal & (subtrahend_significand[22:0] > minuend_significand[22:0]);
  assign equal_magnitude = exponents_equal & (subtrahend_significand == minuend_significand);
  assign large_sign = (minuend_first & ~swap) ? minuend_sign : addend_sign;

  // Exact zeros are +0, except that two zeros of the same sign keep it.
  assign zero_result = equal_magnitude & (subtract | ~minuend_normal);

  // stage 1 registers
  logic [26:0] stage1_first;
  logic [26:0] stage1_second;
  logic [7:0]  stage1_exponent;
  logic        stage1_subtract;
  logic        stage1_sign;
  logic        stage1_zero;
  logic        stage1_nan;
  logic        stage1_infinite;
  logic        stage1_infinite_sign;

  always_ff @(posedge clk) begin
    if (enable) begin
      stage1_first <= swap ? {subtrahend_significand, 3'b000} : {large_significand, 3'b000};
      if (swap) begin
        stage1_second <= {minuend_significand, 3'b000} ^ {27{subtract}};
      end else if (minuend_first) begin
        stage1_second <= aligned_subtrahend;
      end else begin
        stage1_second <= aligned_minuend;
      end
      stage1_exponent <= large_exponent;
      stage1_subtract <= subtract;
      stage1_sign <= large_sign & ~(zero_result & subtract);
      stage1_zero <= zero_result;
      stage1_nan <= nan_result;
      stage1_infinite <= infinite_result;
      stage1_infinite_sign <= infinite_sign;
    end
  end

  // add or subtract significands
  logic [27:0] sum;

  assign sum = {1'b0, stage1_first} + {stage1_subtract, stage1_second} + {27'd0, stage1_subtract};

  // stage 2 registers
  logic [27:0] stage2_sum;
  logic [7:0]  stage2_exponent;
  logic [8:0]  stage2_near_base;
  logic        stage2_sign;
  logic        stage2_zero;
  logic        stage2_nan;
  logic        stage2_infinite;
  logic        stage2_infinite_sign;

  always_ff @(posedge clk) begin
    if (enable) begin
      stage2_sum <= sum;
      stage2_exponent <= stage1_exponent;
      stage2_near_base <= {1'b0, stage1_exponent} - 9'd2;
      stage2_sign <= stage1_sign;
      stage2_zero <= stage1_zero;
      stage2_nan <= stage1_nan;
      stage2_infinite <= stage1_infinite;
      stage2_infinite_sign <= stage1_infinite_sign;
    end
  end

  // The sum carries the hidden bit at 26. With a leading one at 27, 26 or 25 (far path) the
  // result is rounded after a fixed shift. A lower leading one only comes from cancellation with
  // exponents at most one apart, which is exact (near path), so the long shift needs no rounding.
  logic far;

  assign far = |stage2_sum[27:25];

  // far path fraction
  logic [22:0] far_fraction;
  logic        guard;
  logic        sticky;

  always_comb begin
    if (stage2_sum[27]) begin
      far_fraction = stage2_sum[26:4];
      guard = stage2_sum[3];
      sticky = |stage2_sum[2:0];
    end else if (stage2_sum[26]) begin
      far_fraction = stage2_sum[25:3];
      guard = stage2_sum[2];
      sticky = |stage2_sum[1:0];
    end else begin
      far_fraction = stage2_sum[24:2];
      guard = stage2_sum[1];
      sticky = stage2_sum[0];
    end
  end

  // round to nearest even
  logic        round_up;
  logic [22:0] rounded;

  assign round_up = guard & (sticky | far_fraction[0]);
  assign rounded = far_fraction + {22'd0, round_up};

  // far path exponent
  logic       top_carry;
  logic       middle_carry;
  logic       low_carry;
  logic [7:0] far_exponent;
  logic       far_overflow;
  logic       far_underflow;

  // The rounding carry of each shift case is found from the sum directly, so the exponent and
  // the overflow check do not wait for the incrementer.
  assign top_carry = stage2_sum[3] & (&stage2_sum[26:4]);
  assign middle_carry = stage2_sum[2] & (&stage2_sum[25:3]);
  assign low_carry = stage2_sum[1] & (&stage2_sum[24:2]);

  always_comb begin
    if (stage2_sum[27]) begin
      far_exponent = stage2_exponent + (top_carry ? 8'd2 : 8'd1);
      far_overflow = (stage2_exponent >= 8'd254) | ((stage2_exponent == 8'd253) & top_carry);
      far_underflow = 1'b0;
    end else if (stage2_sum[26]) begin
      far_exponent = stage2_exponent + (middle_carry ? 8'd1 : 8'd0);
      far_overflow = (stage2_exponent == 8'd254) & middle_carry;
      far_underflow = 1'b0;
    end else begin
      far_exponent = stage2_exponent - (low_carry ? 8'd0 : 8'd1);
      far_overflow = 1'b0;
      far_underflow = (stage2_exponent == 8'd1) & ~low_carry;
    end
  end

  // near path leading zero count
  logic [22:0] near_value;
  logic [31:0] count_input;
  logic        group_empty [6][32];
  logic [4:0]  group_count [6][32];
  logic [4:0]  leading_zeros;

  assign near_value = stage2_sum[24:2];
  assign count_input = {near_value, 9'h1FF};

  // Tree count, pairing groups of 2^level bits from the top.
  always_comb begin
    for (int level = 0; level < 6; level++) begin
      for (int g = 0; g < 32; g++) begin
        group_empty[level][g] = 1'b0;
        group_count[level][g] = 5'd0;
      end
    end
    for (int g = 0; g < 32; g++) begin
      group_empty[0][g] = ~count_input[31 - g];
    end
    for (int level = 1; level < 6; level++) begin
      for (int g = 0; g < (32 >> level); g++) begin
        group_empty[level][g] = group_empty[level - 1][2 * g] & group_empty[level - 1][2 * g + 1];
        if (group_empty[level - 1][2 * g]) begin
          group_count[level][g] = group_count[level - 1][2 * g + 1] | 5'(1 << (level - 1));
        end else begin
          group_count[level][g] = group_count[level - 1][2 * g];
        end
      end
    end
  end

  assign leading_zeros = group_count[5][0];

  // near path normalize
  logic [21:0] near_shifted;
  logic [7:0]  near_exponent;
  logic        near_underflow;

  // The top bit of the shift is the hidden bit and is dropped.
  assign near_shifted = 22'(near_value << leading_zeros);
  // The near exponent is the large exponent less two less the count. We take the two off a
  // stage early so that the underflow test is a plain compare.
  assign near_exponent = stage2_near_base[7:0] - {3'd0, leading_zeros};
  assign near_underflow = stage2_near_base[8] | (stage2_near_base <= {4'd0, leading_zeros});

  // pack
  logic [31:0] packed_result;

  always_comb begin
    if (stage2_nan) begin
      packed_result = 32'h7FC0_0000;
    end else if (stage2_infinite) begin
      packed_result = {stage2_infinite_sign, 8'hFF, 23'd0};
    end else if (stage2_zero) begin
      packed_result = {stage2_sign, 31'd0};
    end else if (far & far_overflow) begin
      packed_result = {stage2_sign, 8'hFF, 23'd0};
    end else if (far & ~far_underflow) begin
      packed_result = {stage2_sign, far_exponent, rounded};
    end else if (~far & ~near_underflow) begin
      packed_result = {stage2_sign, near_exponent, near_shifted, 1'b0};
    end else begin
      packed_result = {stage2_sign, 31'd0};
    end
  end

  // stage 3 registers
  always_ff @(posedge clk) begin
    if (enable) begin
      difference <= packed_result;
    end
  end

endmodule

// Array layer conversion of eight FP32 lanes to saturated unsigned integers, rounded to nearest
// even. NaN, negative values and denormals give 0, and anything from 65,535.5 up gives 65,535.
module layer_convert (
  input  logic [255:0] operand,
  output logic [255:0] layer
);

  for (genvar lane = 0; lane < 8; lane++) begin : lanes
    logic        sign;
    logic [7:0]  exponent;
    logic [22:0] fraction;
    logic        nan;
    logic        below_half;
    logic        saturate;
    logic        carry_out;
    logic [15:0] integer_part;
    logic        round_up;
    logic [15:0] rounded;
    logic [15:0] result;

    assign sign = operand[32 * lane + 31];
    assign exponent = operand[32 * lane + 30 -: 8];
    assign fraction = operand[32 * lane + 22 -: 23];

    // range
    assign nan = (&exponent) & (|fraction);
    assign below_half = exponent < 8'd126;
    assign saturate = exponent > 8'd142;

    // Rounding past 65,535 only happens at exponent 142 with the fraction above the round bit
    // all ones, so the carry out is found from the input instead of the incrementer.
    assign carry_out = (exponent == 8'd142) & (&fraction[22:7]);

    // Exponents 126 to 142 cover 0.5 up to 65,536. Each exponent is its own case, so the integer
    // part and the rounding decision come out of one mux on the exponent with no shifter or
    // shift amount adder in front of the incrementer.
    always_comb begin
      integer_part = 16'd0;
      round_up = 1'b0;
      for (int k = 0; k <= 16; k++) begin
        logic [39:0] fixed_point;
        fixed_point = {16'd0, 1'b1, fraction} << k;
        if (exponent[4:0] == 5'(126 + k)) begin
          integer_part = fixed_point[39:24];
          round_up = fixed_point[23] & ((|fixed_point[22:0]) | fixed_point[24]);
        end
      end
    end

    assign rounded = integer_part + {15'd0, round_up};

    // select
    always_comb begin
      if (sign | nan | below_half) begin
        result = 16'd0;
      end else if (saturate | carry_out) begin
        result = 16'hFFFF;
      end else begin
        result = rounded;
      end
    end

    assign layer[32 * lane + 31 -: 32] = {16'd0, result};
  end

endmodule

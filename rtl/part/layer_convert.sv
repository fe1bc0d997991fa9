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
    logic [4:0]  shift_amount;
    logic [39:0] fixed_point;
    logic [15:0] integer_part;
    logic        round_up;
    logic [16:0] rounded;
    logic [15:0] result;

    assign sign = operand[32 * lane + 31];
    assign exponent = operand[32 * lane + 30 -: 8];
    assign fraction = operand[32 * lane + 22 -: 23];

    // range
    assign nan = (&exponent) & (|fraction);
    assign below_half = exponent < 8'd126;
    assign saturate = exponent > 8'd142;

    // Exponents 126 to 142 cover 0.5 up to 65,536. Bit 24 of fixed_point has weight 1, and the
    // 24 bits below it give the guard and sticky bits.
    assign shift_amount = 5'(exponent - 8'd126);
    assign fixed_point = {16'd0, 1'b1, fraction} << shift_amount;
    assign integer_part = fixed_point[39:24];
    assign round_up = fixed_point[23] & ((|fixed_point[22:0]) | integer_part[0]);
    assign rounded = {1'b0, integer_part} + {16'd0, round_up};

    // select
    always_comb begin
      if (sign | nan | below_half) begin
        result = 16'd0;
      end else if (saturate | rounded[16]) begin
        result = 16'hFFFF;
      end else begin
        result = rounded[15:0];
      end
    end

    assign layer[32 * lane + 31 -: 32] = {16'd0, result};
  end

endmodule

// Parabolic fit of the held peak to a fractional offset in 1/64 sample.
module bsa_fit #(
  parameter int PREAMBLE_PERIOD = 64
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [19:0] peak_metric,      // M0
  input  logic [19:0] before_metric,    // Mm
  input  logic [19:0] after_metric,     // Mp
  input  logic        accepted,
  output logic        busy,
  output logic        found,
  output logic [5:0]  frac
);

  // The fit runs on the held peak every cycle, and the peak is held for P/32 words before it is accepted.
  // So found waits only for the fit stages that the hold-off does not cover.
  localparam int STAGES = 5;
  localparam int WAIT = STAGES - PREAMBLE_PERIOD / 32;

  // CURVATURE AND SLOPE
  // D = 2 M0 - Mm - Mp and |Mp - Mm| <= D < 2^21 for a peak searched under one threshold. A threshold change
  // during the search can break that, and frac is then free but for D = 0.
  logic signed [22:0] centre;
  logic signed [22:0] left;
  logic signed [22:0] right;
  logic [20:0]        curvature;
  logic [22:0]        curvature_triple;  // 3 D, so that each compare of the divider has two operands
  logic [20:0]        slope;
  logic               rising;            // Mp > Mm

  assign centre = 23'($signed(peak_metric));
  assign left = 23'($signed(before_metric));
  assign right = 23'($signed(after_metric));

  always_ff @(posedge clk) begin
    curvature <= 21'(23'sd2 * centre - left - right);
    curvature_triple <= 23'sd6 * centre - 23'sd3 * left - 23'sd3 * right;
    rising <= right > left;
    if (right > left)
      slope <= 21'(right - left);
    else
      slope <= 21'(left - right);
  end

  // DIVIDER
  // t = floor(64 |Mp - Mm| / D) in seven bits, two a stage from compares with D, 2D and 3D side by side.
  // Each stage reads the curvature straight from its register, which is steady while the peak is held.
  function automatic logic [22:0] divide_step(input logic [22:0] dividend, input logic [20:0] divisor,
                                              input logic [22:0] triple);
    // A kept difference is a remainder below D < 2^21, so only its sign and low 21 bits are read.
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [24:0] less_one;
    logic signed [24:0] less_two;
    logic signed [24:0] less_three;
    /* verilator lint_on UNUSEDSIGNAL */
    less_one = 25'(dividend) - 25'(divisor);
    less_two = 25'(dividend) - 25'({divisor, 1'b0});
    less_three = 25'(dividend) - 25'(triple);
    if (!less_three[24])
      return {2'd3, less_three[20:0]};
    else if (!less_two[24])
      return {2'd2, less_two[20:0]};
    else if (!less_one[24])
      return {2'd1, less_one[20:0]};
    else
      return {2'd0, dividend[20:0]};
  endfunction

  logic [1:0]  quotient_high;
  logic [1:0]  quotient_middle;
  logic [1:0]  quotient_low;
  logic [20:0] remainder_high;
  logic [20:0] remainder_middle;
  logic [20:0] remainder_low;

  always_ff @(posedge clk) begin
    {quotient_high, remainder_high} <= divide_step({1'b0, slope, 1'b0}, curvature, curvature_triple);
    {quotient_middle, remainder_middle} <= divide_step({remainder_high, 2'b00}, curvature, curvature_triple);
    {quotient_low, remainder_low} <= divide_step({remainder_middle, 2'b00}, curvature, curvature_triple);
  end

  // ROUNDING AND SATURATION
  // r = floor((t + 1) / 2) rounds half away from zero, and +1/2 saturates to +31. With D = 0 every compare of the
  // divider succeeds, so D is tested before the sign.
  logic       last_bit;
  logic [6:0] rounded;
  logic       flat;

  assign last_bit = {remainder_low, 1'b0} >= {1'b0, curvature};
  assign rounded = 7'({quotient_high, quotient_middle, quotient_low}) + 7'(last_bit);
  assign flat = curvature == 21'd0;

  always_ff @(posedge clk)
    if (flat)
      frac <= 6'd0;
    else if (!rising)
      frac <= 6'(-rounded);
    else if (rounded > 7'd31)
      frac <= 6'd31;
    else
      frac <= rounded[5:0];

  // FOUND
  logic [WAIT-1:0] pending;

  always_ff @(posedge clk)
    if (rst)
      pending <= '0;
    else
      pending <= WAIT'({pending, accepted});

  assign found = pending[WAIT-1];
  assign busy = |pending;

endmodule

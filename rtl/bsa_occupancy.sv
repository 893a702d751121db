// Ring occupancy from the oldest needed word: the full rule and the level.
module bsa_occupancy (
  input  logic        clk,
  input  logic        rst,
  input  logic [19:0] holding,           // a block or a waiting burst still needs its words
  input  logic [19:0] taken,             // its last beat was taken in the previous cycle
  input  logic [8:0]  age [20],          // words from its first word to the word at rx, saturating
  output logic        full,              // the word in the capture register is refused
  output logic [7:0]  level              // words held, two cycles late
);

  localparam int HOLDERS = 20;

  // FULL
  // A block stops holding F once its last beat has been taken, so a holder whose last beat left in the previous
  // cycle does not count for the word at rx. The level keeps it for the word in the capture register.
  logic [HOLDERS-1:0] far;

  always_comb
    for (int index = 0; index < HOLDERS; index++)
      far[index] = age[index][8] | age[index][7];

  always_ff @(posedge clk)
    if (rst)
      full <= 1'b0;
    else
      full <= |(holding & ~taken & far);

  // LEVEL
  // The largest age, capped at 128, through a maximum tree of 20, 10, 5, 3 and 1 values.
  function automatic logic [7:0] larger(input logic [7:0] left, input logic [7:0] right);
    return left > right ? left : right;
  endfunction

  logic [7:0] capped [HOLDERS];

  always_comb
    for (int index = 0; index < HOLDERS; index++)
      capped[index] = ~holding[index] ? 8'd0 : far[index] ? 8'd128 : {1'b0, age[index][6:0]};

  logic [7:0] tens [10];

  always_ff @(posedge clk)
    for (int index = 0; index < 10; index++)
      tens[index] <= larger(capped[2*index], capped[2*index+1]);

  logic [7:0] fives [5];
  logic [7:0] threes [3];

  always_comb
    for (int index = 0; index < 5; index++)
      fives[index] = larger(tens[2*index], tens[2*index+1]);

  always_ff @(posedge clk) begin
    threes[0] <= larger(fives[0], fives[1]);
    threes[1] <= larger(fives[2], fives[3]);
    threes[2] <= fives[4];
  end

  assign level = larger(larger(threes[0], threes[1]), threes[2]);

endmodule

// Ring occupancy from the oldest needed word: the full rule and the level.
module bsa_occupancy (
  input  logic        clk,
  input  logic        rst,
  input  logic [7:0]  word_number,       // word in the capture register
  input  logic [19:0] holding,           // a block or a waiting burst still needs its words
  input  logic [7:0]  first_word [20],   // its first raw word, mod 256
  output logic        full,              // the word in the capture register is refused
  output logic [7:0]  level              // words held, two cycles late
);

  localparam int HOLDERS = 20;

  // DISTANCES
  // Positions are kept mod 256, which is exact while every holder is less than 256 words back. A holder
  // that falls 192 words back keeps the ring full until nothing is held, because every block still held
  // then lies at least 128 words behind the write position.
  logic [7:0]         distance [HOLDERS];   // from the holder's first word to the next word
  logic [HOLDERS-1:0] past;
  logic [HOLDERS-1:0] stale;
  logic               held;
  logic               overrun;

  always_comb
    for (int index = 0; index < HOLDERS; index++) begin
      distance[index] = word_number + 8'd1 - first_word[index];
      past[index]     = holding[index] & distance[index][7];
      stale[index]    = past[index] & distance[index][6];
    end

  assign held = |holding;

  always_ff @(posedge clk)
    if (rst) begin
      overrun <= 1'b0;
      full    <= 1'b0;
    end else begin
      overrun <= held & (overrun | (|stale));
      full    <= held & (overrun | (|past));
    end

  // LEVEL
  // The largest distance, capped at 128, through a maximum tree of 20, 10, 5, 3 and 1 values.
  function automatic logic [7:0] larger(input logic [7:0] left, input logic [7:0] right);
    return left > right ? left : right;
  endfunction

  logic [7:0] capped [HOLDERS];

  always_comb
    for (int index = 0; index < HOLDERS; index++)
      capped[index] = ~holding[index] ? 8'd0 : distance[index][7] ? 8'd128 : distance[index];

  logic [7:0] tens [10];
  logic       tens_overrun;

  always_ff @(posedge clk) begin
    for (int index = 0; index < 10; index++)
      tens[index] <= larger(capped[2*index], capped[2*index+1]);
    tens_overrun <= held & overrun;
  end

  logic [7:0] fives [5];
  logic [7:0] threes [3];
  logic       threes_overrun;

  always_comb
    for (int index = 0; index < 5; index++)
      fives[index] = larger(tens[2*index], tens[2*index+1]);

  always_ff @(posedge clk) begin
    threes[0]      <= larger(fives[0], fives[1]);
    threes[1]      <= larger(fives[2], fives[3]);
    threes[2]      <= fives[4];
    threes_overrun <= tens_overrun;
  end

  assign level = threes_overrun ? 8'd128 : larger(larger(threes[0], threes[1]), threes[2]);

endmodule

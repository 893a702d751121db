// Lag-P correlation of the quantized sample stream, kept as an exact running sum over one period.
module bsa_correlator #(
  parameter int PREAMBLE_PERIOD = 64,
  parameter int SHIFT = 3,
  parameter int REAL_WIDTH = 11,
  parameter int IMAG_WIDTH = 10
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic [383:0]                     word,
  input  logic                             clear,            // products of this word count as zero
  output logic [15:0][REAL_WIDTH-1:0]      correlation_real, // C(n) >>> SHIFT
  output logic [15:0][IMAG_WIDTH-1:0]      correlation_imag,
  output logic [15:0][REAL_WIDTH-1:0]      lagged_real,      // C(n - P) >>> SHIFT
  output logic [15:0][IMAG_WIDTH-1:0]      lagged_imag
);

  localparam int WORDS = PREAMBLE_PERIOD / 16;
  localparam int SUM_REAL = REAL_WIDTH + SHIFT;
  localparam int SUM_IMAG = IMAG_WIDTH + SHIFT;

  // QUANTIZER
  // x >>> 3 of a 6-bit component is its top three bits (XI, XQ, YI, YQ from the low end).
  logic [15:0][3:0][2:0] quantized;

  always_comb
    for (int s = 0; s < 16; s++)
      for (int c = 0; c < 4; c++)
        quantized[s][c] = word[24*s + 6*c + 3 +: 3];

  // SAMPLE DELAY LINE
  logic [15:0][3:0][2:0] quantized_line [WORDS];

  always_ff @(posedge clk) begin
    quantized_line[0] <= quantized;
    for (int k = 1; k < WORDS; k++)
      quantized_line[k] <= quantized_line[k-1];
  end

  // The line is stale for P/16 words after a restart, so the products there come out zero.
  logic [15:0][3:0][2:0] earlier;

  assign earlier = clear ? '0 : quantized_line[WORDS-1];

  // LAG-P PRODUCTS
  // With a + jb = q(n) and c + jd = q(n - P): real a*c + b*d, imaginary b*c - a*d, both polarizations added.
  function automatic logic [14:0] product(input logic [3:0][2:0] sample, input logic [3:0][2:0] lag);
    logic signed [7:0] real_part;
    logic signed [6:0] imag_part;
    real_part = $signed(sample[0]) * $signed(lag[0]) + $signed(sample[1]) * $signed(lag[1])
              + $signed(sample[2]) * $signed(lag[2]) + $signed(sample[3]) * $signed(lag[3]);
    imag_part = $signed(sample[1]) * $signed(lag[0]) - $signed(sample[0]) * $signed(lag[1])
              + $signed(sample[3]) * $signed(lag[2]) - $signed(sample[2]) * $signed(lag[3]);
    return {imag_part, real_part};
  endfunction

  // PRODUCT DELAY LINE
  // Entry 0 holds p(n) of the word in the difference stage, entry WORDS holds p(n - P).
  logic [15:0][14:0] product_line [WORDS+1];
  logic              clear_product;       // word in product_line[0] was cleared

  always_ff @(posedge clk) begin
    for (int s = 0; s < 16; s++)
      product_line[0][s] <= product(quantized[s], earlier[s]);
    for (int k = 1; k <= WORDS; k++)
      product_line[k] <= product_line[k-1];
  end

  // DIFFERENCES AND PREFIX SUMS IN GROUPS OF FOUR
  // The line end is stale while the cleared words pass, and is dropped with them.
  logic [15:0][14:0] leaving;
  logic signed [7:0] difference_real [16];
  logic signed [7:0] difference_imag [16];
  logic signed [9:0] group_real [16];
  logic signed [9:0] group_imag [16];

  assign leaving = clear_product ? '0 : product_line[WORDS];

  always_comb
    for (int s = 0; s < 16; s++) begin
      difference_real[s] = $signed(product_line[0][s][7:0]) - $signed(leaving[s][7:0]);
      difference_imag[s] = 8'($signed(product_line[0][s][14:8])) - 8'($signed(leaving[s][14:8]));
    end

  always_comb
    for (int s = 0; s < 16; s++)
      if (s % 4 == 0) begin
        group_real[s] = 10'(difference_real[s]);
        group_imag[s] = 10'(difference_imag[s]);
      end else begin
        group_real[s] = group_real[s-1] + 10'(difference_real[s]);
        group_imag[s] = group_imag[s-1] + 10'(difference_imag[s]);
      end

  logic signed [9:0] partial_real [16];
  logic signed [9:0] partial_imag [16];
  logic              clear_partial;       // word in the partial register was cleared

  always_ff @(posedge clk) begin
    partial_real <= group_real;
    partial_imag <= group_imag;
  end

  // PREFIX SUMS ACROSS THE WORD
  logic signed [11:0] base_real [4];
  logic signed [11:0] base_imag [4];
  logic signed [11:0] prefix_real [16];
  logic signed [11:0] prefix_imag [16];

  always_comb begin
    base_real[0] = '0;
    base_imag[0] = '0;
    for (int g = 1; g < 4; g++) begin
      base_real[g] = base_real[g-1] + 12'(partial_real[4*g-1]);
      base_imag[g] = base_imag[g-1] + 12'(partial_imag[4*g-1]);
    end
  end

  logic signed [11:0] prefix_sum_real [16];
  logic signed [11:0] prefix_sum_imag [16];

  always_comb
    for (int s = 0; s < 16; s++) begin
      prefix_sum_real[s] = base_real[s/4] + 12'(partial_real[s]);
      prefix_sum_imag[s] = base_imag[s/4] + 12'(partial_imag[s]);
    end

  always_ff @(posedge clk) begin
    prefix_real <= prefix_sum_real;
    prefix_imag <= prefix_sum_imag;
  end

  // RUNNING SUM
  // C of the word's last sample is carried to the next word. It is zeroed before the first cleared word
  // arrives, so the sum restarts from zero with that word.
  logic signed [SUM_REAL-1:0] carried_real;
  logic signed [SUM_IMAG-1:0] carried_imag;
  logic signed [SUM_REAL-1:0] sum_real [16];
  logic signed [SUM_IMAG-1:0] sum_imag [16];

  always_comb
    for (int s = 0; s < 16; s++) begin
      sum_real[s] = carried_real + SUM_REAL'(prefix_real[s]);
      sum_imag[s] = carried_imag + SUM_IMAG'(prefix_imag[s]);
    end

  always_ff @(posedge clk)
    if (rst || clear_partial) begin
      carried_real <= '0;
      carried_imag <= '0;
    end else begin
      carried_real <= sum_real[15];
      carried_imag <= sum_imag[15];
    end

  // RESTART FLAGS
  always_ff @(posedge clk)
    if (rst) begin
      clear_product <= 1'b1;
      clear_partial <= 1'b1;
    end else begin
      clear_product <= clear;
      clear_partial <= clear_product;
    end

  // CORRELATION REGISTER AND DELAY LINE
  // Only the bits above the metric's shift are kept.
  logic [15:0][REAL_WIDTH+IMAG_WIDTH-1:0] correlation_line [WORDS];

  always_ff @(posedge clk)
    for (int s = 0; s < 16; s++) begin
      correlation_real[s] <= sum_real[s][SUM_REAL-1:SHIFT];
      correlation_imag[s] <= sum_imag[s][SUM_IMAG-1:SHIFT];
    end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 16; s++)
      correlation_line[0][s] <= {correlation_imag[s], correlation_real[s]};
    for (int k = 1; k < WORDS; k++)
      correlation_line[k] <= correlation_line[k-1];
  end

  always_comb
    for (int s = 0; s < 16; s++) begin
      lagged_real[s] = correlation_line[WORDS-1][s][REAL_WIDTH-1:0];
      lagged_imag[s] = correlation_line[WORDS-1][s][REAL_WIDTH +: IMAG_WIDTH];
    end

endmodule

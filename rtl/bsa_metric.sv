// Preamble metric M(n) = -(Cr(n)*Cr(n-P) + Ci(n)*Ci(n-P)) at the 16 positions of a word.
module bsa_metric #(
  parameter int REAL_WIDTH = 11,
  parameter int IMAG_WIDTH = 10
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic [15:0][REAL_WIDTH-1:0] correlation_real,
  input  logic [15:0][IMAG_WIDTH-1:0] correlation_imag,
  input  logic [15:0][REAL_WIDTH-1:0] lagged_real,
  input  logic [15:0][IMAG_WIDTH-1:0] lagged_imag,
  input  logic                        valid,            // 3P/16 words have passed since the restart
  output logic [15:0][19:0]           metric            // zero where not valid
);

  // PRODUCTS
  // Cr lies in [-512, 512] and Ci in [-448, 448], so the real product needs 20 bits and the imaginary one 19.
  logic signed [19:0] product_real [16];
  logic signed [18:0] product_imag [16];
  logic               valid_product;

  always_ff @(posedge clk)
    for (int s = 0; s < 16; s++) begin
      product_real[s] <= $signed(correlation_real[s]) * $signed(lagged_real[s]);
      product_imag[s] <= $signed(correlation_imag[s]) * $signed(lagged_imag[s]);
    end

  always_ff @(posedge clk)
    if (rst)
      valid_product <= 1'b0;
    else
      valid_product <= valid;

  // METRIC
  always_ff @(posedge clk)
    for (int s = 0; s < 16; s++)
      if (valid_product)
        metric[s] <= 20'(-product_real[s] - 20'(product_imag[s]));
      else
        metric[s] <= '0;

endmodule

// Preamble detector of a port: finds the last preamble sample n0 of a burst in each window.
module bsa_detect #(
  parameter int PREAMBLE_PERIOD = 64
) (
  input  logic         clk,              // clk_smp, ungated
  input  logic         rst,
  input  logic         scan_en,
  input  logic [383:0] word,
  input  logic [7:0]   word_number,      // w mod 256
  input  logic         word_arm,
  input  logic         word_open,
  input  logic [11:0]  word_blocks,
  input  logic         enable,
  input  logic [19:0]  threshold,
  output logic         found,
  output logic         nowin,
  output logic [7:0]   found_word,       // a0 mod 256
  output logic [3:0]   found_offset,     // (n0 + 1) mod 16
  output logic [15:0]  found_index,      // n0 - 16 s
  output logic [5:0]   found_frac,
  output logic [19:0]  found_peak,       // M(n0)
  output logic [11:0]  found_blocks
);

  if (!(PREAMBLE_PERIOD inside {32, 64, 96, 128})) begin : g_period_check
    $error("PREAMBLE_PERIOD must be 32, 64, 96 or 128");
  end

  // WIDTHS
  // C has a real part in [-48 P, 64 P] and an imaginary part in [-56 P, 56 P]. The metric takes both
  // shifted right by clog2(P) - 3, which leaves values in [-512, 512].
  localparam int SHIFT = $clog2(PREAMBLE_PERIOD) - 3;
  localparam int REAL_WIDTH = $clog2(64 * PREAMBLE_PERIOD + 1) + 1 - SHIFT;
  localparam int IMAG_WIDTH = $clog2(56 * PREAMBLE_PERIOD + 1) + 1 - SHIFT;

  localparam int CLEAR_WORDS = PREAMBLE_PERIOD / 16;
  localparam int VALID_WORDS = 3 * PREAMBLE_PERIOD / 16;
  localparam int AGE_WIDTH = $clog2(VALID_WORDS + 1);

  // CLOCK GATE
  logic gated_clk;
  logic search_busy;
  logic fit_busy;
  logic running;

  assign running = word_arm || word_open || search_busy || fit_busy;

  bsa_clock_gate u_gate (
    .clk         (clk),
    .enable      (running),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // RESTART
  // ticked is high when the gated clock had an edge at the end of the last cycle, in reset too. The word
  // that the first edge after a stop takes is w0, the first word after a restart.
  logic                 ticked;
  logic                 restart;
  logic [AGE_WIDTH-1:0] age;              // words since w0, held at VALID_WORDS

  always_ff @(posedge clk)
    if (rst)
      ticked <= 1'b1;
    else
      ticked <= running;

  assign restart = !ticked;

  always_ff @(posedge gated_clk)
    if (rst)
      age <= '0;
    else if (restart)
      age <= AGE_WIDTH'(1);
    else if (age != AGE_WIDTH'(VALID_WORDS))
      age <= age + 1'b1;

  logic clear;
  logic valid;

  assign clear = restart || age < AGE_WIDTH'(CLEAR_WORDS);
  assign valid = !restart && age == AGE_WIDTH'(VALID_WORDS);

  // The metric takes the flag with its correlation, four cycles after the word.
  logic [3:0] valid_line;

  always_ff @(posedge gated_clk)
    if (rst)
      valid_line <= '0;
    else
      valid_line <= {valid_line[2:0], valid};

  // CORRELATION
  logic [15:0][REAL_WIDTH-1:0] correlation_real;
  logic [15:0][IMAG_WIDTH-1:0] correlation_imag;
  logic [15:0][REAL_WIDTH-1:0] lagged_real;
  logic [15:0][IMAG_WIDTH-1:0] lagged_imag;

  bsa_correlator #(
    .PREAMBLE_PERIOD (PREAMBLE_PERIOD),
    .SHIFT           (SHIFT),
    .REAL_WIDTH      (REAL_WIDTH),
    .IMAG_WIDTH      (IMAG_WIDTH)
  ) u_correlator (
    .clk              (gated_clk),
    .rst              (rst),
    .word             (word),
    .clear            (clear),
    .correlation_real (correlation_real),
    .correlation_imag (correlation_imag),
    .lagged_real      (lagged_real),
    .lagged_imag      (lagged_imag)
  );

  // METRIC
  logic [15:0][19:0] metric;

  bsa_metric #(
    .REAL_WIDTH (REAL_WIDTH),
    .IMAG_WIDTH (IMAG_WIDTH)
  ) u_metric (
    .clk              (gated_clk),
    .rst              (rst),
    .correlation_real (correlation_real),
    .correlation_imag (correlation_imag),
    .lagged_real      (lagged_real),
    .lagged_imag      (lagged_imag),
    .valid            (valid_line[3]),
    .metric           (metric)
  );

  // PEAK SEARCH
  // The metric of a word comes six cycles after the word: four in the correlator and two in the metric.
  logic        accepted;
  logic [19:0] before_metric;
  logic [19:0] after_metric;
  logic [7:0]  peak_word;

  bsa_peak #(
    .PREAMBLE_PERIOD (PREAMBLE_PERIOD),
    .LATENCY         (6)
  ) u_peak (
    .clk           (gated_clk),
    .rst           (rst),
    .metric        (metric),
    .threshold     (threshold),
    .word_open     (word_open),
    .enable        (enable),
    .word_number   (word_number),
    .word_blocks   (word_blocks),
    .busy          (search_busy),
    .accepted      (accepted),
    .nowin         (nowin),
    .peak_metric   (found_peak),
    .before_metric (before_metric),
    .after_metric  (after_metric),
    .peak_index    (found_index),
    .peak_word     (peak_word),
    .peak_blocks   (found_blocks)
  );

  // FIT
  bsa_fit #(
    .PREAMBLE_PERIOD (PREAMBLE_PERIOD)
  ) u_fit (
    .clk           (gated_clk),
    .rst           (rst),
    .peak_metric   (found_peak),
    .before_metric (before_metric),
    .after_metric  (after_metric),
    .accepted      (accepted),
    .busy          (fit_busy),
    .found         (found),
    .frac          (found_frac)
  );

  // OFFSET
  // Payload sample 0 is n0 + 1, in the next word when n0 is the last sample of its word.
  assign found_offset = found_index[3:0] + 1'b1;
  assign found_word = peak_word + 8'(found_index[3:0] == 4'd15);

endmodule

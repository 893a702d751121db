// Burst statistics and detection reports of the eight ports.
module bsa_stats
  import bsa_pkg::PREAMBLE_PERIOD;
(
  input  logic             clk_smp,
  input  logic             rst,
  input  logic             scan_en,
  input  logic [7:0]       st_detect,
  input  logic [7:0][15:0] st_index,
  input  logic [7:0][5:0]  st_frac,
  input  logic [7:0][19:0] st_peak,
  input  logic [7:0]       st_nowin,
  input  logic [7:0]       st_overflow,
  input  logic [7:0][7:0]  st_level,
  input  logic             grant_taken,
  input  logic [7:0][1:0]  late_events,
  input  logic [7:0][3:0]  repeats,
  input  logic [7:0]       clear_bursts,
  input  logic [7:0]       clear_noburst,
  input  logic [7:0]       clear_overflow,
  input  logic [7:0]       clear_late,
  input  logic [7:0]       clear_high_water,
  output logic [7:0]       det_valid,
  output logic [7:0][15:0] det_index,
  output logic [7:0][5:0]  det_frac,
  output logic [15:0]      grants,
  output logic [7:0][15:0] bursts,
  output logic [7:0][15:0] noburst,
  output logic [7:0][15:0] overflow,
  output logic [7:0][15:0] late,
  output logic [7:0][15:0] last_index,
  output logic [7:0][5:0]  last_frac,
  output logic [7:0][19:0] last_peak,
  output logic [7:0][15:0] arrival,
  output logic [7:0][7:0]  high_water
);

  // PARTITION STATUS
  logic [7:0]       detect;
  logic [7:0]       nowin;
  logic [7:0]       overrun;
  logic [7:0][15:0] index;
  logic [7:0][5:0]  frac;
  logic [7:0][19:0] peak;
  logic [7:0][7:0]  level;

  always_ff @(posedge clk_smp) begin
    if (rst) begin
      detect <= '0;
      nowin <= '0;
      overrun <= '0;
    end else begin
      detect <= st_detect;
      nowin <= st_nowin;
      overrun <= st_overflow;
    end
  end

  always_ff @(posedge clk_smp) begin
    index <= st_index;
    frac <= st_frac;
    peak <= st_peak;
    level <= st_level;
  end

  assign det_valid = detect;
  assign det_index = index;
  assign det_frac = frac;

  // GRANTS
  logic        grants_clock;
  logic [16:0] grants_sum;

  bsa_clock_gate u_grants_gate (
    .clk         (clk_smp),
    .enable      (grant_taken),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (grants_clock)
  );

  assign grants_sum = {1'b0, grants} + 17'd1;

  always_ff @(posedge grants_clock) begin
    if (rst) begin
      grants <= '0;
    end else begin
      grants <= grants_sum[16] ? 16'hFFFF : grants_sum[15:0];
    end
  end

  // PORT STATISTICS
  for (genvar p = 0; p < 8; p++) begin : g_port
    logic [3:0][1:0]  events;
    logic [3:0]       clear;
    logic [3:0][15:0] counts;
    logic             last_clock;
    logic [15:0]      arrival_next;
    logic [15:0]      index_held;
    logic [5:0]       frac_held;
    logic [19:0]      peak_held;
    logic [15:0]      arrival_held;
    logic [7:0]       water;

    // Counters, in the order BURSTS, NOBURST, OVERFLOW, LATE
    assign events = {late_events[p], {1'b0, overrun[p]}, {1'b0, nowin[p]}, {1'b0, detect[p]}};
    assign clear = {clear_late[p], clear_overflow[p], clear_noburst[p], clear_bursts[p]};

    for (genvar k = 0; k < 4; k++) begin : g_counter
      logic        counter_clock;
      logic [15:0] value;
      logic [16:0] sum;

      bsa_clock_gate u_gate (
        .clk         (clk_smp),
        .enable      (clear[k] | (events[k] != 2'd0)),
        .reset       (rst),
        .test_enable (scan_en),
        .gated_clk   (counter_clock)
      );

      assign sum = {1'b0, value} + {15'd0, events[k]};

      // A clear from a register write wins over an event in the same cycle.
      always_ff @(posedge counter_clock) begin
        if (rst | clear[k]) begin
          value <= '0;
        end else begin
          value <= sum[16] ? 16'hFFFF : sum[15:0];
        end
      end

      assign counts[k] = value;
    end

    assign bursts[p] = counts[0];
    assign noburst[p] = counts[1];
    assign overflow[p] = counts[2];
    assign late[p] = counts[3];

    // Last accepted burst
    bsa_clock_gate u_last_gate (
      .clk         (clk_smp),
      .enable      (detect[p]),
      .reset       (rst),
      .test_enable (scan_en),
      .gated_clk   (last_clock)
    );

    assign arrival_next = index[p] + 16'd1 - 16'(repeats[p] * PREAMBLE_PERIOD);

    always_ff @(posedge last_clock) begin
      if (rst) begin
        index_held <= '0;
        frac_held <= '0;
        peak_held <= '0;
        arrival_held <= '0;
      end else begin
        index_held <= index[p];
        frac_held <= frac[p];
        peak_held <= peak[p];
        arrival_held <= arrival_next;
      end
    end

    assign last_index[p] = index_held;
    assign last_frac[p] = frac_held;
    assign last_peak[p] = peak_held;
    assign arrival[p] = arrival_held;

    // High-water mark
    always_ff @(posedge clk_smp) begin
      if (rst | clear_high_water[p]) begin
        water <= '0;
      end else if (level[p] > water) begin
        water <= level[p];
      end
    end

    assign high_water[p] = water;
  end

endmodule

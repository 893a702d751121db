// Peak search of the metric over a window's span, with threshold, hold-off and window test.
module bsa_peak #(
  parameter int PREAMBLE_PERIOD = 64,
  parameter int LATENCY = 6                 // cycles from a word at the input to its metric
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [15:0][19:0] metric,
  input  logic [19:0]      threshold,
  input  logic             word_open,       // aligned with the input word, as are the three below
  input  logic             enable,
  input  logic [7:0]       word_number,
  input  logic [11:0]      word_blocks,
  output logic             busy,
  output logic             accepted,        // peak confirmed inside the window of an enabled port
  output logic             nowin,           // the search ended with no burst accepted
  output logic [19:0]      peak_metric,     // M(n0)
  output logic [19:0]      before_metric,   // M(n0 - 1)
  output logic [19:0]      after_metric,    // M(n0 + 1)
  output logic [15:0]      peak_index,      // n0 - 16 s
  output logic [7:0]       peak_word,       // word of n0, mod 256
  output logic [11:0]      peak_blocks
);

  localparam int HOLD = PREAMBLE_PERIOD / 32;
  localparam int COUNT_WIDTH = $clog2(HOLD + 1);

  // WINDOW DELAY LINES
  // Bit k of a line holds its input of k + 1 cycles ago. The span of the word in the first search stage
  // reaches HOLD words either side of bit LATENCY - 1.
  logic [LATENCY+HOLD-1:0] open_line;
  logic [LATENCY:0]        enable_line;

  always_ff @(posedge clk)
    if (rst) begin
      open_line <= '0;
      enable_line <= '0;
    end else begin
      open_line <= {open_line[LATENCY+HOLD-2:0], word_open};
      enable_line <= {enable_line[LATENCY-1:0], enable};
    end

  // win_blocks can change in the next run-in, and at P = 32 a late peak is reported after the next window
  // has opened. So the blocks pass from the open window to the held peak.
  logic [11:0] window_blocks;

  always_ff @(posedge clk)
    if (word_open)
      window_blocks <= word_blocks;

  // THRESHOLD
  // Only a positive M can exceed the unsigned threshold, and two such values compare on their low 19 bits.
  logic [15:0] above;

  always_comb
    for (int s = 0; s < 16; s++)
      above[s] = !metric[s][19] && ({1'b0, metric[s][18:0]} > threshold);

  // NEIGHBOURS
  // The last sample of the previous word is kept here. The first sample of the next word is read in the
  // second stage.
  logic [19:0] last_metric;
  logic [19:0] preceding [16];
  logic [19:0] following [16];

  always_ff @(posedge clk)
    last_metric <= metric[15];

  always_comb begin
    preceding[0] = last_metric;
    following[15] = '0;
    for (int s = 1; s < 16; s++) begin
      preceding[s] = metric[s-1];
      following[s-1] = metric[s];
    end
  end

  // BEST OF EACH GROUP OF FOUR
  // A sample wins over a later one when it is at least as large, over an earlier one when it is larger.
  logic [15:0] chosen;

  always_comb
    for (int s = 0; s < 16; s++) begin
      chosen[s] = above[s];
      for (int t = 4 * (s / 4); t < 4 * (s / 4) + 4; t++)
        if (t < s)
          chosen[s] = chosen[s] && (!above[t] || metric[s][18:0] > metric[t][18:0]);
        else if (t > s)
          chosen[s] = chosen[s] && (!above[t] || metric[s][18:0] >= metric[t][18:0]);
    end

  logic [18:0] best_value [4];
  logic [1:0]  best_offset [4];
  logic [19:0] best_before [4];
  logic [19:0] best_after [4];

  always_comb
    for (int g = 0; g < 4; g++) begin
      best_value[g] = '0;
      best_offset[g] = '0;
      best_before[g] = '0;
      best_after[g] = '0;
      for (int i = 0; i < 4; i++)
        if (chosen[4*g+i]) begin
          best_value[g] |= metric[4*g+i][18:0];
          best_offset[g] |= 2'(i);
          best_before[g] |= preceding[4*g+i];
          best_after[g] |= following[4*g+i];
        end
    end

  logic [3:0]  group_found;
  logic [18:0] group_value [4];
  logic [1:0]  group_offset [4];
  logic [19:0] group_before [4];
  logic [19:0] group_after [4];
  logic        span;

  always_ff @(posedge clk) begin
    for (int g = 0; g < 4; g++)
      group_found[g] <= |above[4*g +: 4];
    group_value <= best_value;
    group_offset <= best_offset;
    group_before <= best_before;
    group_after <= best_after;
  end

  always_ff @(posedge clk)
    if (rst)
      span <= 1'b0;
    else
      span <= |open_line[LATENCY-1-HOLD +: 2*HOLD+1];

  // BEST OF THE WORD AGAINST THE HELD PEAK
  logic                   held;
  logic [18:0]            held_value;
  logic                   held_inside;
  logic [COUNT_WIDTH-1:0] hold_count;
  logic                   done;            // peak confirmed, rest of the span ignored
  logic                   span_last;
  logic [11:0]            window_count;    // window words before the one in this stage
  logic [3:0]             winner;
  logic [3:0]             larger;

  always_comb
    for (int g = 0; g < 4; g++) begin
      winner[g] = group_found[g];
      for (int h = 0; h < 4; h++)
        if (h < g)
          winner[g] = winner[g] && (!group_found[h] || group_value[g] > group_value[h]);
        else if (h > g)
          winner[g] = winner[g] && (!group_found[h] || group_value[g] >= group_value[h]);
      larger[g] = group_value[g] > held_value;
    end

  logic [18:0] word_value;
  logic [3:0]  word_offset;
  logic [19:0] word_before;
  logic [19:0] word_after;

  always_comb begin
    word_value = '0;
    word_offset = '0;
    word_before = '0;
    word_after = '0;
    for (int g = 0; g < 4; g++)
      if (winner[g]) begin
        word_value |= group_value[g];
        word_offset |= {2'(g), group_offset[g]};
        word_before |= group_before[g];
        word_after |= group_after[g];
      end
    if (word_offset == 4'd15)
      word_after = metric[0];
  end

  logic candidate;
  logic replace;
  logic confirm;
  logic ended;
  logic in_window;

  assign candidate = span && !done && |group_found;
  assign replace = candidate && (!held || |(winner & larger));
  assign confirm = held && !replace && hold_count == COUNT_WIDTH'(1);
  assign ended = span_last && !span && !held && !done;
  assign in_window = open_line[LATENCY];

  // HELD PEAK
  always_ff @(posedge clk)
    if (replace) begin
      held_value <= word_value;
      held_inside <= in_window;
      before_metric <= word_before;
      after_metric <= word_after;
      peak_index <= {window_count, word_offset};
      peak_word <= word_number - 8'(LATENCY + 1);
      peak_blocks <= window_blocks;
    end

  assign peak_metric = {1'b0, held_value};

  // SEARCH STATE
  always_ff @(posedge clk)
    if (rst) begin
      held <= 1'b0;
      hold_count <= '0;
      done <= 1'b0;
      span_last <= 1'b0;
      window_count <= '0;
    end else begin
      held <= replace || (held && !confirm);
      if (replace)
        hold_count <= COUNT_WIDTH'(HOLD);
      else if (held)
        hold_count <= hold_count - 1'b1;
      done <= span && (done || confirm);
      span_last <= span;
      if (span)
        window_count <= window_count + 12'(in_window);
      else
        window_count <= '0;
    end

  // OUTCOME
  always_ff @(posedge clk)
    if (rst) begin
      accepted <= 1'b0;
      nowin <= 1'b0;
    end else begin
      accepted <= confirm && held_inside && enable_line[LATENCY];
      nowin <= (confirm && !(held_inside && enable_line[LATENCY])) || ended;
    end

  assign busy = |open_line || span || span_last || held || accepted || nowin;

endmodule

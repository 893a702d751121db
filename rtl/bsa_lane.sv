// Word register and registered output of one equalizer lane, with a one-beat skid.
module bsa_lane (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         load,             // an aligned word lands
  input  logic [383:0] word,
  input  logic         word_sob,
  input  logic         word_first,
  input  logic         word_last,
  input  logic         word_end,         // last word of a block
  input  logic [5:0]   word_frac,
  output logic         free,             // a word can land in this cycle
  output logic         held_next,        // no word can land in the next cycle, whatever the ready
  output logic         block_taken,      // the last beat of a block left in the previous cycle
  output logic [95:0]  lane_data,
  output logic         lane_valid,
  output logic         lane_sob,
  output logic         lane_first,
  output logic         lane_last,
  output logic [5:0]   lane_frac,
  input  logic         lane_ready
);

  // WORD REGISTER
  logic         gated_clk;
  logic [383:0] held_word;
  logic         held_sob;
  logic         held_first;
  logic         held_last;
  logic         held_end;
  logic [5:0]   held_frac;

  bsa_clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    held_word  <= word;
    held_sob   <= word_sob;
    held_first <= word_first;
    held_last  <= word_last;
    held_end   <= word_end;
  end

  // The gate is open during reset, so frac is reset there, and the lane's frac output is 0 from reset on, in the
  // gates as in the RTL. The pick that it takes otherwise is unknown in the gates until the lane lists are written.
  always_ff @(posedge gated_clk)
    if (rst)
      held_frac <= '0;
    else
      held_frac <= word_frac;

  // BEAT SELECT
  logic       held;
  logic [1:0] beat;
  logic       skid_valid;
  logic       push;
  logic       final_beat;

  assign push       = held & ~skid_valid;
  assign final_beat = beat == 2'd3;
  assign free       = ~held | (push & final_beat);
  assign held_next  = held & (~beat[1] | (~beat[0] & skid_valid));

  always_ff @(posedge clk)
    if (rst) begin
      held <= 1'b0;
      beat <= '0;
    end else begin
      if (load)
        held <= 1'b1;
      else if (push & final_beat)
        held <= 1'b0;
      if (load)
        beat <= '0;
      else if (push)
        beat <= beat + 2'd1;
    end

  logic [95:0] beat_data;
  logic        beat_sob;
  logic        beat_first;
  logic        beat_last;
  logic        beat_end;

  always_comb
    case (beat)
      2'd0:    beat_data = held_word[0 +: 96];
      2'd1:    beat_data = held_word[96 +: 96];
      2'd2:    beat_data = held_word[192 +: 96];
      default: beat_data = held_word[288 +: 96];
    endcase

  assign beat_sob   = push & held_sob & (beat == 2'd0);
  assign beat_first = push & held_first & (beat == 2'd0);
  assign beat_last  = push & held_last & final_beat;
  assign beat_end   = push & held_end & final_beat;

  // OUTPUT AND SKID
  // The output register follows lane_ready directly. Everything behind it sees only skid_valid, so the
  // ready goes no further than the output register and the skid's valid bit.
  logic [95:0] skid_data;
  logic        skid_sob;
  logic        skid_first;
  logic        skid_last;
  logic        skid_end;
  logic [5:0]  skid_frac;
  logic        lane_end;
  logic        advance;

  assign advance = ~lane_valid | lane_ready;

  always_ff @(posedge clk)
    if (advance) begin
      lane_data <= skid_valid ? skid_data : beat_data;
      lane_frac <= skid_valid ? skid_frac : held_frac;
    end

  // An empty skid register takes every beat, so its data need no ready.
  always_ff @(posedge clk)
    if (!skid_valid) begin
      skid_data  <= beat_data;
      skid_frac  <= held_frac;
      skid_sob   <= beat_sob;
      skid_first <= beat_first;
      skid_last  <= beat_last;
      skid_end   <= beat_end;
    end

  always_ff @(posedge clk)
    if (rst) begin
      lane_valid  <= 1'b0;
      lane_sob    <= 1'b0;
      lane_first  <= 1'b0;
      lane_last   <= 1'b0;
      lane_end    <= 1'b0;
      skid_valid  <= 1'b0;
      block_taken <= 1'b0;
    end else begin
      if (advance) begin
        lane_valid <= skid_valid | push;
        lane_sob   <= skid_valid ? skid_sob : beat_sob;
        lane_first <= skid_valid ? skid_first : beat_first;
        lane_last  <= skid_valid ? skid_last : beat_last;
        lane_end   <= skid_valid ? skid_end : beat_end;
        skid_valid <= 1'b0;
      end else if (push) begin
        skid_valid <= 1'b1;
      end
      block_taken <= lane_valid & lane_ready & lane_end;
    end

endmodule

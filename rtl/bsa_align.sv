// Sixteen samples from any offset across two consecutive words, in two register stages.
module bsa_align (
  input  logic         clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [767:0] pair,        // 32 samples, word a first (the last is never picked)
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]   offset,      // o
  output logic [383:0] aligned      // samples o to o + 15
);

  localparam int SAMPLE = 24;
  localparam int WINDOW = 19 * SAMPLE;

  // COARSE SHIFT
  // Steps of four samples leave 19 samples, enough for the fine step of up to three.
  logic [WINDOW-1:0] coarse_next;
  logic [WINDOW-1:0] coarse;
  logic [1:0]        fine_offset;

  always_comb
    case (offset[3:2])
      2'd0:    coarse_next = pair[0 +: WINDOW];
      2'd1:    coarse_next = pair[4*SAMPLE +: WINDOW];
      2'd2:    coarse_next = pair[8*SAMPLE +: WINDOW];
      default: coarse_next = pair[12*SAMPLE +: WINDOW];
    endcase

  always_ff @(posedge clk) begin
    coarse      <= coarse_next;
    fine_offset <= offset[1:0];
  end

  // FINE SHIFT
  logic [383:0] aligned_next;

  always_comb
    case (fine_offset)
      2'd0:    aligned_next = coarse[0 +: 384];
      2'd1:    aligned_next = coarse[SAMPLE +: 384];
      2'd2:    aligned_next = coarse[2*SAMPLE +: 384];
      default: aligned_next = coarse[3*SAMPLE +: 384];
    endcase

  always_ff @(posedge clk)
    aligned <= aligned_next;

endmodule

// Input registers of a port: receive word, window and control, with the word count.
module bsa_capture (
  input  logic         clk,
  input  logic         rst,
  input  logic [383:0] rx_data,
  input  logic         win_arm,
  input  logic         win_open,
  input  logic [11:0]  win_blocks,
  input  logic         ctl_enable,
  input  logic [19:0]  ctl_threshold,
  output logic [383:0] word,
  output logic [7:0]   word_number,    // w mod 256 of the word in the register
  output logic         word_arm,
  output logic         word_open,
  output logic [11:0]  word_blocks,
  output logic         enable,
  output logic [19:0]  threshold
);

  // DATA
  always_ff @(posedge clk) begin
    word        <= rx_data;
    word_blocks <= win_blocks;
    threshold   <= ctl_threshold;
  end

  // CONTROL
  always_ff @(posedge clk)
    if (rst) begin
      word_arm    <= 1'b0;
      word_open   <= 1'b0;
      enable      <= 1'b0;
      word_number <= '0;
    end else begin
      word_arm    <= win_arm;
      word_open   <= win_open;
      enable      <= ctl_enable;
      word_number <= word_number + 8'd1;
    end

endmodule

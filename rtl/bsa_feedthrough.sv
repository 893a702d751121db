// Downstream transmit feedthrough through two flop stages.
module bsa_feedthrough (
  input  logic         clk_smp,
  input  logic [511:0] ft_in,
  output logic [511:0] ft_out
);

  // The stages have no reset and run through every reset, and each is placed at its own edge.
  logic [511:0] south_stage;    // beside ft_in
  logic [511:0] north_stage;    // beside ft_out

  always_ff @(posedge clk_smp) begin
    south_stage <= ft_in;
  end

  always_ff @(posedge clk_smp) begin
    north_stage <= south_stage;
  end

  assign ft_out = north_stage;

endmodule

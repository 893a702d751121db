// Reset synchronizer with asynchronous assertion and release on the clock.
module bsa_reset_sync (
  input  logic clk,
  input  logic rst_n,    // raw reset, active low
  output logic reset     // synchronized reset, active high
);

  // These are the only flops with an asynchronous control, since no scan flop of the kit has one.
  (* async_reg = "true" *) logic [1:0] stages;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      stages <= 2'b11;
    else
      stages <= {stages[0], 1'b0};

  assign reset = stages[1];

endmodule

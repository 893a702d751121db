// Clock gate on the kit's integrated clock gating cell.
module bsa_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,          // synchronized, active high
  input  logic test_enable,    // scan_en
  output logic gated_clk
);

  // The clock runs during reset, so the registers behind the gate take their synchronous reset.
  logic open;
  assign open = enable | reset;

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (open),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule

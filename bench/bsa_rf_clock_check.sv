`timescale 1ns/1ps

// Bound into every register file macro. The bank clock gates are checked from the macro's own pins, so the same
// bind works on the RTL and on a netlist that keeps the macro model.
module bsa_rf_clock_check (
  input logic wclk,
  input logic wen_in,
  input logic rclk,
  input logic ren_in
);

  int write_edges = 0;
  int write_needed = 0;
  int read_edges = 0;
  int read_needed = 0;

  // WRITE CLOCK
  // The enable is compared with === 1'b0 because it is X for the first cycles of a netlist run, and an X edge is
  // not counted as a fault.
  always @(posedge wclk) begin
    write_edges++;
    if (wen_in === 1'b1) write_needed++;
    if (wen_in === 1'b0) $error("%m: wclk rising edge at %0.3f ns with wen_in low", $realtime);
  end

  // READ CLOCK
  always @(posedge rclk) begin
    read_edges++;
    if (ren_in === 1'b1) read_needed++;
    if (ren_in === 1'b0) $error("%m: rclk rising edge at %0.3f ns with ren_in low", $realtime);
  end

  // SUMMARY
  final
    $display("RF CLOCKS %m: wclk %0d edges, %0d needed; rclk %0d edges, %0d needed",
             write_edges, write_needed, read_edges, read_needed);

endmodule

bind fakeregfile_64x64 bsa_rf_clock_check u_rf_clock_check (
  .wclk   (wclk),
  .wen_in (wen_in),
  .rclk   (rclk),
  .ren_in (ren_in)
);

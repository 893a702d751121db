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
  int write_unknown = 0;
  int read_edges = 0;
  int read_needed = 0;
  int read_unknown = 0;
  realtime last_unknown = 0.0;

  // WRITE CLOCK
  // In a four-state run the gates and enables are X until the reset has been clocked in. Such edges are counted
  // apart, with the time of the last one, and are neither needed nor a fault.
  always @(posedge wclk) begin
    write_edges++;
    if (wen_in === 1'b1) write_needed++;
    else if (wen_in === 1'b0) $error("%m: wclk rising edge at %0.3f ns with wen_in low", $realtime);
    else begin
      write_unknown++;
      last_unknown = $realtime;
    end
  end

  // READ CLOCK
  always @(posedge rclk) begin
    read_edges++;
    if (ren_in === 1'b1) read_needed++;
    else if (ren_in === 1'b0) $error("%m: rclk rising edge at %0.3f ns with ren_in low", $realtime);
    else begin
      read_unknown++;
      last_unknown = $realtime;
    end
  end

  // SUMMARY
  final
    $display("RF CLOCKS %m: wclk %0d edges, %0d needed, %0d unknown; ", write_edges, write_needed, write_unknown,
             "rclk %0d edges, %0d needed, %0d unknown; last unknown at %0.3f ns", read_edges, read_needed, read_unknown,
             last_unknown);

endmodule

bind fakeregfile_64x64 bsa_rf_clock_check u_rf_clock_check (
  .wclk   (wclk),
  .wen_in (wen_in),
  .rclk   (rclk),
  .ren_in (ren_in)
);

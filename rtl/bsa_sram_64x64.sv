// One 64-word by 64-bit register file macro, with a clock gate on each of its clocks.
module bsa_sram_64x64 (
  input  logic        clk,
  input  logic        test_enable,   // scan_en
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data      // valid after the edge that samples read_enable
);

  // CLOCK GATES
  // The macro takes a write clock edge only on a cycle that writes it, and a read clock edge only on a cycle that
  // reads it. It takes no reset, so the gates stay shut through one.
  logic write_clk;
  logic read_clk;

  bsa_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .reset       (1'b0),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  bsa_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .reset       (1'b0),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  // MACRO
  // Both clocks come from one sampling-clock edge, so a read of the row being written returns the old word.
  fakeregfile_64x64 u_macro (
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

endmodule

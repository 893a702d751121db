// One 64-word by 64-bit register file macro. Its write and read clocks are the sampling clock behind the bank's
// clock gates (bsa_buffer), so each edge is one that a write or a read takes.
module bsa_sram_64x64 (
  input  logic        wclk,
  input  logic        rclk,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data      // valid after the edge that samples read_enable
);

  // Both clocks come from one sampling-clock edge, so a read of the row being written returns the old word.
  fakeregfile_64x64 u_macro (
    .wclk      (wclk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (rclk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

endmodule

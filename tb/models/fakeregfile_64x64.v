// Two-port behavioural model of the fakeregfile_64x64 macro.
module fakeregfile_64x64 (
  input             wclk,
  input             wen_in,
  input      [5:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in,
  input             rclk,
  input             ren_in,
  input      [5:0]  raddr_in,
  output reg [63:0] rdata_out
);

  reg [63:0] rows [0:63];

  // WRITE PORT
  always @(posedge wclk)
    if (wen_in)
      rows[waddr_in] <= (rows[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

  // READ PORT
  // The word is taken at the rising edge and held until the next enabled read. A read of the row
  // written on the same edge returns the old word.
  always @(posedge rclk)
    if (ren_in)
      rdata_out <= rows[raddr_in];

endmodule

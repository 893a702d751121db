// Payload ring of 128 words in two banks of six register-file macros.
module bsa_buffer (
  input  logic         clk,
  input  logic         test_enable,     // scan_en: opens the clock gates in scan shift
  input  logic         write_enable,
  input  logic [6:0]   write_address,
  input  logic [383:0] write_data,
  input  logic         read_enable,
  input  logic [6:0]   read_address,    // word a
  output logic [767:0] read_pair        // word a + 1 above word a
);

  // BANK ADDRESSES
  // Word a sits in bank a[0] at row a[6:1]. Word a + 1 is in the other bank, one row further on when a is odd.
  logic [1:0] bank_write;
  logic [5:0] read_row [2];

  assign bank_write[0] = write_enable & ~write_address[0];
  assign bank_write[1] = write_enable & write_address[0];

  assign read_row[0] = read_address[6:1] + 6'(read_address[0]);
  assign read_row[1] = read_address[6:1];

  // MACROS
  logic [383:0] bank_data [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar slice = 0; slice < 6; slice++) begin : g_slice
      bsa_sram_64x64 u_sram (
        .clk           (clk),
        .test_enable   (test_enable),
        .write_enable  (bank_write[bank]),
        .write_address (write_address[6:1]),
        .write_data    (write_data[64*slice +: 64]),
        .read_enable   (read_enable),
        .read_address  (read_row[bank]),
        .read_data     (bank_data[bank][64*slice +: 64])
      );
    end
  end

  // BANK SWAP
  logic odd;

  always_ff @(posedge clk)
    odd <= read_address[0];

  always_ff @(posedge clk)
    read_pair <= odd ? {bank_data[0], bank_data[1]} : {bank_data[1], bank_data[0]};

endmodule

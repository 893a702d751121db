// Port partition: capture, preamble detector, payload ring, shifter and the four lanes.
module bsa_port #(
  parameter int PREAMBLE_PERIOD = bsa_pkg::PREAMBLE_PERIOD
) (
  input  logic         clk_smp,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic [383:0] rx_data,
  output logic [95:0]  lane0_data,
  output logic         lane0_valid,
  output logic         lane0_sob,
  output logic         lane0_first,
  output logic         lane0_last,
  output logic [5:0]   lane0_frac,
  input  logic         lane0_ready,
  output logic [95:0]  lane1_data,
  output logic         lane1_valid,
  output logic         lane1_sob,
  output logic         lane1_first,
  output logic         lane1_last,
  output logic [5:0]   lane1_frac,
  input  logic         lane1_ready,
  output logic [95:0]  lane2_data,
  output logic         lane2_valid,
  output logic         lane2_sob,
  output logic         lane2_first,
  output logic         lane2_last,
  output logic [5:0]   lane2_frac,
  input  logic         lane2_ready,
  output logic [95:0]  lane3_data,
  output logic         lane3_valid,
  output logic         lane3_sob,
  output logic         lane3_first,
  output logic         lane3_last,
  output logic [5:0]   lane3_frac,
  input  logic         lane3_ready,
  input  logic         win_arm,
  input  logic         win_open,
  input  logic [11:0]  win_blocks,
  input  logic         ctl_enable,
  input  logic [19:0]  ctl_threshold,
  output logic         st_detect,
  output logic [15:0]  st_index,
  output logic [5:0]   st_frac,
  output logic [19:0]  st_peak,
  output logic         st_nowin,
  output logic         st_overflow,
  output logic [7:0]   st_level
);

  // SCAN
  // The chains are stitched in the layout. test_mode has no use in the function.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0] scan_unused;
  assign scan_unused = {scan_in, test_mode};
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_out = '0;

  // RESET
  logic rst;

  bsa_reset_sync u_reset (
    .clk   (clk_smp),
    .rst_n (rst_n),
    .reset (rst)
  );

  // CAPTURE
  logic [383:0] word;
  logic [7:0]   word_number;
  logic         word_arm;
  logic         word_open;
  logic [11:0]  word_blocks;
  logic         enable;
  logic [19:0]  threshold;

  bsa_capture u_capture (
    .clk           (clk_smp),
    .rst           (rst),
    .rx_data       (rx_data),
    .win_arm       (win_arm),
    .win_open      (win_open),
    .win_blocks    (win_blocks),
    .ctl_enable    (ctl_enable),
    .ctl_threshold (ctl_threshold),
    .word          (word),
    .word_number   (word_number),
    .word_arm      (word_arm),
    .word_open     (word_open),
    .word_blocks   (word_blocks),
    .enable        (enable),
    .threshold     (threshold)
  );

  // DETECTOR
  logic        found;
  logic        nowin;
  logic [7:0]  found_word;
  logic [3:0]  found_offset;
  logic [15:0] found_index;
  logic [5:0]  found_frac;
  logic [19:0] found_peak;
  logic [11:0] found_blocks;

  bsa_detect #(
    .PREAMBLE_PERIOD (PREAMBLE_PERIOD)
  ) u_detect (
    .clk          (clk_smp),
    .rst          (rst),
    .scan_en      (scan_en),
    .word         (word),
    .word_number  (word_number),
    .word_arm     (word_arm),
    .word_open    (word_open),
    .word_blocks  (word_blocks),
    .enable       (enable),
    .threshold    (threshold),
    .found        (found),
    .nowin        (nowin),
    .found_word   (found_word),
    .found_offset (found_offset),
    .found_index  (found_index),
    .found_frac   (found_frac),
    .found_peak   (found_peak),
    .found_blocks (found_blocks)
  );

  // PAYLOAD PATH
  logic         write_enable;
  logic         read_enable;
  logic [6:0]   read_address;
  logic [767:0] read_pair;
  logic [3:0]   align_offset;
  logic [383:0] aligned;

  bsa_buffer u_buffer (
    .clk           (clk_smp),
    .test_enable   (scan_en),
    .write_enable  (write_enable),
    .write_address (word_number[6:0]),
    .write_data    (word),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_pair     (read_pair)
  );

  bsa_align u_align (
    .clk     (clk_smp),
    .pair    (read_pair),
    .offset  (align_offset),
    .aligned (aligned)
  );

  // LAUNCHER
  logic [3:0][95:0] lane_data;
  logic [3:0]       lane_valid;
  logic [3:0]       lane_sob;
  logic [3:0]       lane_first;
  logic [3:0]       lane_last;
  logic [3:0][5:0]  lane_frac;
  logic [3:0]       lane_ready;
  logic             accepted;
  logic             overflow;
  logic [7:0]       level;

  bsa_launch u_launch (
    .clk          (clk_smp),
    .rst          (rst),
    .scan_en      (scan_en),
    .found        (found),
    .found_word   (found_word),
    .found_offset (found_offset),
    .found_frac   (found_frac),
    .found_blocks (found_blocks),
    .word_number  (word_number),
    .enable       (enable),
    .write_enable (write_enable),
    .read_enable  (read_enable),
    .read_address (read_address),
    .align_offset (align_offset),
    .aligned      (aligned),
    .lane_data    (lane_data),
    .lane_valid   (lane_valid),
    .lane_sob     (lane_sob),
    .lane_first   (lane_first),
    .lane_last    (lane_last),
    .lane_frac    (lane_frac),
    .lane_ready   (lane_ready),
    .accepted     (accepted),
    .overflow     (overflow),
    .level        (level)
  );

  // LANE PORTS
  assign lane_ready = {lane3_ready, lane2_ready, lane1_ready, lane0_ready};

  assign lane0_data  = lane_data[0];
  assign lane0_valid = lane_valid[0];
  assign lane0_sob   = lane_sob[0];
  assign lane0_first = lane_first[0];
  assign lane0_last  = lane_last[0];
  assign lane0_frac  = lane_frac[0];

  assign lane1_data  = lane_data[1];
  assign lane1_valid = lane_valid[1];
  assign lane1_sob   = lane_sob[1];
  assign lane1_first = lane_first[1];
  assign lane1_last  = lane_last[1];
  assign lane1_frac  = lane_frac[1];

  assign lane2_data  = lane_data[2];
  assign lane2_valid = lane_valid[2];
  assign lane2_sob   = lane_sob[2];
  assign lane2_first = lane_first[2];
  assign lane2_last  = lane_last[2];
  assign lane2_frac  = lane_frac[2];

  assign lane3_data  = lane_data[3];
  assign lane3_valid = lane_valid[3];
  assign lane3_sob   = lane_sob[3];
  assign lane3_first = lane_first[3];
  assign lane3_last  = lane_last[3];
  assign lane3_frac  = lane_frac[3];

  // STATUS REGISTERS
  always_ff @(posedge clk_smp)
    if (accepted) begin
      st_index <= found_index;
      st_frac  <= found_frac;
      st_peak  <= found_peak;
    end

  always_ff @(posedge clk_smp)
    if (rst) begin
      st_detect   <= 1'b0;
      st_nowin    <= 1'b0;
      st_overflow <= 1'b0;
      st_level    <= '0;
    end else begin
      st_detect   <= accepted;
      st_nowin    <= nowin;
      st_overflow <= overflow;
      st_level    <= level;
    end

endmodule

// Register map of the top and of the eight ports.
module bsa_regfile (
  input  logic             clk_smp,
  input  logic             rst,
  input  logic             access,
  input  logic             access_write,
  input  logic [11:0]      access_address,
  input  logic [31:0]      access_data,
  output logic [31:0]      read_data,
  output logic [7:0]       port_enable,
  output logic [7:0][3:0]  repeats,
  output logic [7:0][19:0] threshold,
  output logic [7:0]       clear_bursts,
  output logic [7:0]       clear_noburst,
  output logic [7:0]       clear_overflow,
  output logic [7:0]       clear_late,
  output logic [7:0]       clear_high_water,
  input  logic [15:0]      timebase,
  input  logic [15:0]      grants,
  input  logic [7:0][15:0] bursts,
  input  logic [7:0][15:0] noburst,
  input  logic [7:0][15:0] overflow,
  input  logic [7:0][15:0] late,
  input  logic [7:0][15:0] last_index,
  input  logic [7:0][5:0]  last_frac,
  input  logic [7:0][19:0] last_peak,
  input  logic [7:0][15:0] arrival,
  input  logic [7:0][7:0]  high_water,
  input  logic [7:0][2:0]  queue_count,
  input  logic [7:0]       window_active
);

  localparam logic [31:0] ID_VALUE = 32'h4253_4101;

  // Top registers
  localparam int ID = 0;
  localparam int SCRATCH = 1;
  localparam int TIMEBASE = 2;
  localparam int GRANTS = 3;

  // Port registers, at 0x100 + 0x10 * port
  localparam int CTRL = 0;
  localparam int THRESHOLD = 1;
  localparam int BURSTS = 2;
  localparam int NOBURST = 3;
  localparam int OVERFLOW = 4;
  localparam int LATE = 5;
  localparam int LAST_INDEX = 6;
  localparam int LAST_FRAC = 7;
  localparam int LAST_PEAK = 8;
  localparam int ARRIVAL = 9;
  localparam int HIGH_WATER = 10;
  localparam int STATUS = 11;

  // DECODE
  // The address and data stay still for the whole access, because the register port holds them until it closes.
  logic [3:0]  top_hit;
  logic [7:0]  port_hit;
  logic [11:0] offset_hit;
  logic        write_strobe;

  for (genvar i = 0; i < 4; i++) begin : g_top_hit
    assign top_hit[i] = access_address[11:2] == 10'd0 && access_address[1:0] == 2'(i);
  end

  for (genvar p = 0; p < 8; p++) begin : g_port_hit
    assign port_hit[p] = access_address[11:7] == 5'b00010 && access_address[6:4] == 3'(p);
  end

  for (genvar o = 0; o < 12; o++) begin : g_offset_hit
    assign offset_hit[o] = access_address[3:0] == 4'(o);
  end

  assign write_strobe = access & access_write;

  // WRITE
  logic [31:0] scratch;

  always_ff @(posedge clk_smp) begin
    if (rst) begin
      scratch <= '0;
    end else if (write_strobe & top_hit[SCRATCH]) begin
      scratch <= access_data;
    end
  end

  for (genvar p = 0; p < 8; p++) begin : g_control
    logic        enabled;
    logic [3:0]  repetitions;
    logic [19:0] limit;
    logic        write_port;

    assign write_port = write_strobe & port_hit[p];

    always_ff @(posedge clk_smp) begin
      if (rst) begin
        enabled <= 1'b0;
        repetitions <= 4'd4;
        limit <= 20'h02000;
      end else begin
        if (write_port & offset_hit[CTRL]) begin
          enabled <= access_data[0];
          repetitions <= access_data[7:4];
        end
        if (write_port & offset_hit[THRESHOLD]) begin
          limit <= access_data[19:0];
        end
      end
    end

    assign port_enable[p] = enabled;
    assign repeats[p] = repetitions;
    assign threshold[p] = limit;

    // Counter clears
    assign clear_bursts[p] = write_port & offset_hit[BURSTS];
    assign clear_noburst[p] = write_port & offset_hit[NOBURST];
    assign clear_overflow[p] = write_port & offset_hit[OVERFLOW];
    assign clear_late[p] = write_port & offset_hit[LATE];
    assign clear_high_water[p] = write_port & offset_hit[HIGH_WATER];
  end

  // READ
  // The selects are taken with the access, and the register port takes the word in the next cycle.
  logic [3:0]  top_select;
  logic [7:0]  port_select;
  logic [11:0] offset_select;

  always_ff @(posedge clk_smp) begin
    if (access) begin
      top_select <= top_hit;
      port_select <= port_hit;
      offset_select <= offset_hit;
    end
  end

  logic [7:0][11:0][19:0] port_words;

  for (genvar p = 0; p < 8; p++) begin : g_port_words
    assign port_words[p][CTRL] = {12'd0, repeats[p], 3'd0, port_enable[p]};
    assign port_words[p][THRESHOLD] = threshold[p];
    assign port_words[p][BURSTS] = {4'd0, bursts[p]};
    assign port_words[p][NOBURST] = {4'd0, noburst[p]};
    assign port_words[p][OVERFLOW] = {4'd0, overflow[p]};
    assign port_words[p][LATE] = {4'd0, late[p]};
    assign port_words[p][LAST_INDEX] = {4'd0, last_index[p]};
    assign port_words[p][LAST_FRAC] = {14'd0, last_frac[p]};
    assign port_words[p][LAST_PEAK] = last_peak[p];
    assign port_words[p][ARRIVAL] = {4'd0, arrival[p]};
    assign port_words[p][HIGH_WATER] = {12'd0, high_water[p]};
    assign port_words[p][STATUS] = {16'd0, window_active[p], queue_count[p]};
  end

  always_comb begin
    read_data = '0;
    if (top_select[ID]) begin
      read_data = read_data | ID_VALUE;
    end
    if (top_select[SCRATCH]) begin
      read_data = read_data | scratch;
    end
    if (top_select[TIMEBASE]) begin
      read_data = read_data | {16'd0, timebase};
    end
    if (top_select[GRANTS]) begin
      read_data = read_data | {16'd0, grants};
    end
    for (int p = 0; p < 8; p++) begin
      for (int o = 0; o < 12; o++) begin
        if (port_select[p] & offset_select[o]) begin
          read_data = read_data | {12'd0, port_words[p][o]};
        end
      end
    end
  end

endmodule

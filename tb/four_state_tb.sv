`timescale 1ns/1ps

module four_state_tb;

  localparam int PORTS = 8;
  localparam int LANES = 4;
  localparam int LANE_COUNT = PORTS * LANES;
  localparam int CONTROLS = 4 * LANE_COUNT + PORTS + 2;
  localparam int RESET_CYCLES = 20;             // clk_cfg cycles, 100 of clk_smp
  localparam realtime RELEASE_SKEW = 0.2ns;     // off both clocks' edges

  // The reset synchronizers take 2 edges to release, or 3 when the port rises just before an edge, and one
  // more edge brings the first state out of reset to the output registers.
  localparam int BOUND = 4;
  localparam int SMP_WINDOW = 1000;
  localparam int CFG_WINDOW = 200;
  localparam int MESSAGE_LIMIT = 20;

  // CLOCKS AND RESETS
  logic clk_smp = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_smp_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  bit hold_reset = 1'b0;

  always #0.5 clk_smp = ~clk_smp;

  // clk_cfg is placed off the clk_smp grid so that no edges coincide.
  initial begin
    #1.37;
    forever #2.5 clk_cfg = ~clk_cfg;
  end

  // DUT
  wire [95:0] lane_data [LANE_COUNT];
  wire [5:0] lane_frac [LANE_COUNT];
  wire [LANE_COUNT-1:0] lane_valid, lane_sob, lane_first, lane_last;
  wire [PORTS-1:0] det_valid;
  wire [15:0] det_index [PORTS];
  wire [5:0] det_frac [PORTS];
  wire mac_grant_ready;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  wire [511:0] ft_out;
  wire [9:0] scan_out;

`define FOUR_STATE_LANE(P, L, I) \
    .lane``P``_``L``_data(lane_data[I]), .lane``P``_``L``_valid(lane_valid[I]), \
    .lane``P``_``L``_sob(lane_sob[I]), .lane``P``_``L``_first(lane_first[I]), \
    .lane``P``_``L``_last(lane_last[I]), .lane``P``_``L``_frac(lane_frac[I]), .lane``P``_``L``_ready(1'b0)
`define FOUR_STATE_PORT(P) \
    .rx``P``_data(384'd0), \
    .det``P``_valid(det_valid[P]), .det``P``_index(det_index[P]), .det``P``_frac(det_frac[P]), \
    `FOUR_STATE_LANE(P, 0, 4*P), `FOUR_STATE_LANE(P, 1, 4*P+1), `FOUR_STATE_LANE(P, 2, 4*P+2), \
    `FOUR_STATE_LANE(P, 3, 4*P+3)

  bsa_top dut (
    .clk_smp, .clk_cfg, .rst_smp_n, .rst_cfg_n,
    `FOUR_STATE_PORT(0), `FOUR_STATE_PORT(1), `FOUR_STATE_PORT(2), `FOUR_STATE_PORT(3),
    `FOUR_STATE_PORT(4), `FOUR_STATE_PORT(5), `FOUR_STATE_PORT(6), `FOUR_STATE_PORT(7),
    .mac_tsync(1'b0), .mac_grant_valid(1'b0), .mac_grant_port(3'd0), .mac_grant_start(16'd0),
    .mac_grant_len(12'd0), .mac_grant_blocks(12'd0), .mac_grant_ready,
    .ft_in(512'd0), .ft_out,
    .cfg_req(1'b0), .cfg_we(1'b0), .cfg_addr(12'd0), .cfg_wdata(32'd0), .cfg_ack, .cfg_rdata,
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(10'd0), .scan_out
  );

`undef FOUR_STATE_PORT
`undef FOUR_STATE_LANE

  // CONTROL OUTPUTS
  // Every control output has a known idle value here: no grant, no request and every port disabled.
  string control_name [CONTROLS];
  logic control_idle [CONTROLS];
  logic control [CONTROLS];
  int unknown_cycles [CONTROLS];
  int wrong_cycles [CONTROLS];
  int messages = 0;

  initial begin
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      automatic string prefix = $sformatf("lane%0d_%0d_", lane / LANES, lane % LANES);
      control_name[4*lane] = {prefix, "valid"};
      control_name[4*lane+1] = {prefix, "sob"};
      control_name[4*lane+2] = {prefix, "first"};
      control_name[4*lane+3] = {prefix, "last"};
    end
    for (int port = 0; port < PORTS; port++) control_name[4*LANE_COUNT+port] = $sformatf("det%0d_valid", port);
    control_name[CONTROLS-2] = "mac_grant_ready";
    control_name[CONTROLS-1] = "cfg_ack";
    foreach (control_idle[index]) control_idle[index] = 1'b0;
    control_idle[CONTROLS-2] = 1'b1;
  end

  always_comb begin
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      control[4*lane] = lane_valid[lane];
      control[4*lane+1] = lane_sob[lane];
      control[4*lane+2] = lane_first[lane];
      control[4*lane+3] = lane_last[lane];
    end
    for (int port = 0; port < PORTS; port++) control[4*LANE_COUNT+port] = det_valid[port];
    control[CONTROLS-2] = mac_grant_ready;
    control[CONTROLS-1] = cfg_ack;
  end

  function automatic void check_control(int index, int cycle, string clock);
    if ($isunknown(control[index])) begin
      unknown_cycles[index]++;
      if (messages++ < MESSAGE_LIMIT)
        $error("%s is %b in %s cycle %0d after the bound", control_name[index], control[index], clock, cycle);
    end else if (control[index] !== control_idle[index]) begin
      wrong_cycles[index]++;
      if (messages++ < MESSAGE_LIMIT)
        $error("%s is %b in %s cycle %0d after the bound, idle value %b", control_name[index], control[index],
               clock, cycle, control_idle[index]);
    end
  endfunction

  // LANE FRAC
  // Each lane's frac is 0 after reset, as in the RTL, and is held to it like a control output.
  int frac_unknown_cycles [LANE_COUNT];
  int frac_wrong_cycles [LANE_COUNT];

  function automatic void check_frac(int cycle);
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      if ($isunknown(lane_frac[lane])) begin
        frac_unknown_cycles[lane]++;
        if (messages++ < MESSAGE_LIMIT)
          $error("lane%0d_%0d_frac is %b in clk_smp cycle %0d after the bound", lane / LANES, lane % LANES,
                 lane_frac[lane], cycle);
      end else if (lane_frac[lane] !== 6'd0) begin
        frac_wrong_cycles[lane]++;
        if (messages++ < MESSAGE_LIMIT)
          $error("lane%0d_%0d_frac is %b in clk_smp cycle %0d after the bound, RTL value 000000", lane / LANES,
                 lane % LANES, lane_frac[lane], cycle);
      end
    end
  endfunction

  // DATA OUTPUTS
  // These may be X and are only reported: the cycles in which any output of a kind holds an X, and the outputs
  // and bits that hold one in the last cycle.
  localparam int KINDS = 6;
  localparam string KIND_NAME [KINDS] = '{"laneP_L_data", "laneP_L_frac", "detP_index", "detP_frac", "ft_out",
                                          "cfg_rdata"};
  localparam int KIND_WIDTH [KINDS] = '{96, 6, 16, 6, 512, 32};
  localparam int KIND_COUNT [KINDS] = '{LANE_COUNT, LANE_COUNT, PORTS, PORTS, 1, 1};
  int unknown_outputs [KINDS];
  int unknown_bits [KINDS];
  int unknown_data_cycles [KINDS];

  function automatic void tally(int kind, logic [511:0] value);
    int bits = 0;
    for (int bit_index = 0; bit_index < KIND_WIDTH[kind]; bit_index++) bits += $isunknown(value[bit_index]);
    unknown_bits[kind] += bits;
    unknown_outputs[kind] += bits > 0;
  endfunction

  function automatic void sample_data();
    unknown_outputs = '{default: 0};
    unknown_bits = '{default: 0};
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      tally(0, lane_data[lane]);
      tally(1, lane_frac[lane]);
    end
    for (int port = 0; port < PORTS; port++) begin
      tally(2, det_index[port]);
      tally(3, det_frac[port]);
    end
    tally(4, ft_out);
    tally(5, cfg_rdata);
    foreach (unknown_data_cycles[kind]) unknown_data_cycles[kind] += unknown_outputs[kind] > 0;
  endfunction

  // RESET
  realtime release_time;

  initial begin
    void'($value$plusargs("hold_reset=%d", hold_reset));
    repeat (RESET_CYCLES) @(posedge clk_cfg);
    #RELEASE_SKEW;
    release_time = $realtime;
    if (!hold_reset) begin
      rst_smp_n = 1'b1;
      rst_cfg_n = 1'b1;
    end
  end

  // WINDOWS
  // Each domain's outputs are looked at on its falling edge, once per cycle, from the bound on.
  bit smp_done = 1'b0;
  bit cfg_done = 1'b0;

  initial begin
    wait (release_time > 0);
    repeat (BOUND) @(posedge clk_smp);
    for (int cycle = 0; cycle < SMP_WINDOW; cycle++) begin
      @(negedge clk_smp);
      for (int index = 0; index < CONTROLS - 1; index++) check_control(index, cycle, "clk_smp");
      check_frac(cycle);
      sample_data();
    end
    smp_done = 1'b1;
  end

  initial begin
    wait (release_time > 0);
    repeat (BOUND) @(posedge clk_cfg);
    for (int cycle = 0; cycle < CFG_WINDOW; cycle++) begin
      @(negedge clk_cfg);
      check_control(CONTROLS - 1, cycle, "clk_cfg");
    end
    cfg_done = 1'b1;
  end

  // SUMMARY
  initial begin
    int failing;
    int frac_failing;
    wait (smp_done && cfg_done);
    foreach (control_name[index]) begin
      if (unknown_cycles[index] || wrong_cycles[index]) begin
        $display("%s: unknown in %0d cycles, not idle in %0d", control_name[index], unknown_cycles[index],
                 wrong_cycles[index]);
        failing++;
      end
    end
    $display("width  outputs  with X  X bits  X cycles  data output");
    foreach (KIND_NAME[kind])
      $display("%5d  %7d  %6d  %6d  %8d  %s", KIND_WIDTH[kind], KIND_COUNT[kind], unknown_outputs[kind],
               unknown_bits[kind], unknown_data_cycles[kind], KIND_NAME[kind]);
    foreach (frac_unknown_cycles[lane]) begin
      if (frac_unknown_cycles[lane] || frac_wrong_cycles[lane]) begin
        $display("lane%0d_%0d_frac: unknown in %0d cycles, not 0 in %0d", lane / LANES, lane % LANES,
                 frac_unknown_cycles[lane], frac_wrong_cycles[lane]);
        frac_failing++;
      end
    end
    if (frac_failing)
      $error("frac check failed: %0d of %0d lane frac outputs unknown or not 0 after reset", frac_failing,
             LANE_COUNT);
    else
      $display("frac check passed: %0d lane frac outputs known and 0 for %0d clk_smp cycles", LANE_COUNT,
               SMP_WINDOW);
    if (failing)
      $error("four-state check failed: %0d of %0d control outputs unknown or not idle after reset", failing,
             CONTROLS);
    else
      $display("four-state check passed: %0d control outputs known and idle for %0d clk_smp and %0d clk_cfg cycles",
               CONTROLS, SMP_WINDOW, CFG_WINDOW);
    $finish;
  end

endmodule

`timescale 1ns/1ps

module bsa_frac_reset_tb;

  localparam int PORTS = 8;
  localparam int LANES = 4;
  localparam int LANE_COUNT = PORTS * LANES;
  localparam int RESET_CYCLES = 20;             // clk_cfg cycles
  localparam int PULSE_CYCLES = 10;             // clk_smp cycles
  localparam realtime RELEASE_SKEW = 0.2ns;
  localparam int BOUND = 4;                     // clk_smp edges after release
  localparam int FIRST_WINDOW = 200;
  localparam int SECOND_WINDOW = 100;
  localparam int MESSAGE_LIMIT = 20;

  // CLOCKS AND RESETS
  real period_ns = 1.0;
  logic clk_smp = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_smp_n = 1'b0;
  logic rst_cfg_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2) clk_smp = ~clk_smp;
  end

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

`define FRAC_RESET_LANE(P, L, I) \
    .lane``P``_``L``_data(lane_data[I]), .lane``P``_``L``_valid(lane_valid[I]), \
    .lane``P``_``L``_sob(lane_sob[I]), .lane``P``_``L``_first(lane_first[I]), \
    .lane``P``_``L``_last(lane_last[I]), .lane``P``_``L``_frac(lane_frac[I]), .lane``P``_``L``_ready(1'b0)
`define FRAC_RESET_PORT(P) \
    .rx``P``_data(384'd0), \
    .det``P``_valid(det_valid[P]), .det``P``_index(det_index[P]), .det``P``_frac(det_frac[P]), \
    `FRAC_RESET_LANE(P, 0, 4*P), `FRAC_RESET_LANE(P, 1, 4*P+1), `FRAC_RESET_LANE(P, 2, 4*P+2), \
    `FRAC_RESET_LANE(P, 3, 4*P+3)

  bsa_top dut (
    .clk_smp, .clk_cfg, .rst_smp_n, .rst_cfg_n,
    `FRAC_RESET_PORT(0), `FRAC_RESET_PORT(1), `FRAC_RESET_PORT(2), `FRAC_RESET_PORT(3),
    `FRAC_RESET_PORT(4), `FRAC_RESET_PORT(5), `FRAC_RESET_PORT(6), `FRAC_RESET_PORT(7),
    .mac_tsync(1'b0), .mac_grant_valid(1'b0), .mac_grant_port(3'd0), .mac_grant_start(16'd0),
    .mac_grant_len(12'd0), .mac_grant_blocks(12'd0), .mac_grant_ready,
    .ft_in(512'd0), .ft_out,
    .cfg_req(1'b0), .cfg_we(1'b0), .cfg_addr(12'd0), .cfg_wdata(32'd0), .cfg_ack, .cfg_rdata,
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(10'd0), .scan_out
  );

`undef FRAC_RESET_PORT
`undef FRAC_RESET_LANE

  // LANE CHECK
  int errors = 0;
  int checked = 0;

  task automatic check_window(string phase, int cycles);
    repeat (BOUND) @(posedge clk_smp);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_smp);
      checked++;
      for (int lane = 0; lane < LANE_COUNT; lane++) begin
        if (lane_frac[lane] !== 6'd0 || lane_valid[lane] !== 1'b0) begin
          errors++;
          if (errors <= MESSAGE_LIMIT)
            $display("ERROR %s cycle %0d: lane%0d_%0d frac %b valid %b", phase, cycle, lane / LANES, lane % LANES,
                     lane_frac[lane], lane_valid[lane]);
        end
      end
    end
  endtask

  // SEQUENCE
  // Each release is placed 0.2 ns after a clk_smp rising edge, which at 1 ns keeps it clear of both clocks.
  initial begin
    repeat (RESET_CYCLES) @(posedge clk_cfg);
    @(posedge clk_smp);
    #RELEASE_SKEW;
    rst_smp_n = 1'b1;
    rst_cfg_n = 1'b1;
    check_window("first reset", FIRST_WINDOW);

    @(posedge clk_smp);
    #RELEASE_SKEW;
    rst_smp_n = 1'b0;
    repeat (PULSE_CYCLES) @(posedge clk_smp);
    #RELEASE_SKEW;
    rst_smp_n = 1'b1;
    check_window("second reset", SECOND_WINDOW);

    if (errors == 0) begin
      $display("lane frac and valid idle in %0d cycles on %0d lanes", checked, LANE_COUNT);
      $display("BENCH PASS");
    end else begin
      $error("%0d lane mismatches in %0d cycles", errors, checked);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #20us;
    $error("run did not finish in 20 us");
    $display("BENCH FAIL");
    $finish;
  end

endmodule

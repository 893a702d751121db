`timescale 1ns/1ps

module bsa_port_tb;

  // BENCH CONSTANTS
  localparam int P = bsa_pkg::PREAMBLE_PERIOD;
  localparam int RUNIN = 3 * P / 16 + P / 32 + 2;
  localparam int LANES = 4;
  localparam int BEATS_PER_BLOCK = 32;
  localparam int BLOCK_WORDS = 8;
  localparam int RING_WORDS = 128;
  localparam int RX_DEPTH = 1 << 15;
  localparam int EVENT_DEPTH = 1 << 12;
  localparam int DET_DEPTH = 1 << 10;
  localparam int BEAT_DEPTH = 1 << 14;
  localparam int RESET_LIMIT = 16;
  localparam int SETUP = 48;             // bench cycles before case cycle 0
  localparam int SETUP_RESET = 8;        // of which rst_n is low
  localparam int SYNC_HOLD = 2;          // cycles the reset synchronizer holds after rst_n rises
  localparam int DRAIN_LIMIT = 4000;
  localparam int DRAIN_QUIET = 64;
  localparam int LANE_BOUND = 34;        // the specification's bound
  localparam int LEVEL_SETTLE = 16;      // cycles after a reset in which no burst can be held
  localparam int LEVEL_DELAY_LIMIT = 8;  // st_level lags the occupancy by fewer cycles than this
  localparam int OFFSET_BOUND = 23;
  localparam int RATE_WINDOW = 1000;
  localparam int REPORT_LIMIT = 25;

  localparam logic [383:0] FILL = {12{32'hBAD0_C0DE}};
  localparam logic [111:0] BEAT_END = '1;
  localparam logic [127:0] DET_END = '1;

  localparam logic [7:0] GRANT = 8'h01, TSYNC = 8'h02, WINDOW = 8'h03, ENABLE = 8'h04, READY = 8'h05;
  localparam logic [7:0] RANDOM_READY = 8'h06, RESET_SMP = 8'h07, RESET_CFG = 8'h08, CONFIG = 8'h09;
  localparam logic [7:0] THRESHOLD = 8'h0A, END = 8'hFF;

  // CLOCK
  logic clk_smp = 1'b0;
  real period_ns = 1.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_smp = ~clk_smp;
  end

  // DUT
  logic rst_n = 1'b0;
  logic [383:0] rx_data = '0;
  logic win_arm = 1'b0, win_open = 1'b0;
  logic [11:0] win_blocks = '0;
  logic ctl_enable = 1'b0;
  logic [19:0] ctl_threshold = '0;
  logic [LANES-1:0] lane_ready = '1;

  wire [LANES-1:0][95:0] lane_data;
  wire [LANES-1:0][5:0] lane_frac;
  wire [LANES-1:0] lane_valid, lane_sob, lane_first, lane_last;
  wire st_detect, st_nowin, st_overflow;
  wire [15:0] st_index;
  wire [5:0] st_frac;
  wire [19:0] st_peak;
  wire [7:0] st_level;
  wire [7:0] scan_out;

  bsa_port dut (
    .clk_smp, .rst_n,
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(8'h00), .scan_out,
    .rx_data,
    .lane0_data(lane_data[0]), .lane0_valid(lane_valid[0]), .lane0_sob(lane_sob[0]), .lane0_first(lane_first[0]),
    .lane0_last(lane_last[0]), .lane0_frac(lane_frac[0]), .lane0_ready(lane_ready[0]),
    .lane1_data(lane_data[1]), .lane1_valid(lane_valid[1]), .lane1_sob(lane_sob[1]), .lane1_first(lane_first[1]),
    .lane1_last(lane_last[1]), .lane1_frac(lane_frac[1]), .lane1_ready(lane_ready[1]),
    .lane2_data(lane_data[2]), .lane2_valid(lane_valid[2]), .lane2_sob(lane_sob[2]), .lane2_first(lane_first[2]),
    .lane2_last(lane_last[2]), .lane2_frac(lane_frac[2]), .lane2_ready(lane_ready[2]),
    .lane3_data(lane_data[3]), .lane3_valid(lane_valid[3]), .lane3_sob(lane_sob[3]), .lane3_first(lane_first[3]),
    .lane3_last(lane_last[3]), .lane3_frac(lane_frac[3]), .lane3_ready(lane_ready[3]),
    .win_arm, .win_open, .win_blocks,
    .ctl_enable, .ctl_threshold,
    .st_detect, .st_index, .st_frac, .st_peak,
    .st_nowin, .st_overflow, .st_level
  );

  // CASE FILES
  string case_list [$];
  int case_number = 0;
  string case_name, case_dir;
  logic [383:0] rx_mem [RX_DEPTH];
  logic [63:0] config_mem [8];
  logic [63:0] counts_mem [8];
  logic [127:0] event_mem [EVENT_DEPTH];
  logic [127:0] det_mem [DET_DEPTH];
  logic [111:0] beat_mem [LANES * BEAT_DEPTH];   // lane L from L * BEAT_DEPTH
  logic [13:0] window_plan [SETUP + RX_DEPTH];  // arm, open, blocks by bench cycle

  int case_length, event_count, det_count, window_count;
  int window_starts [EVENT_DEPTH];
  int window_lengths [EVENT_DEPTH];
  int beat_count [LANES];
  int reset_count;
  int reset_at [RESET_LIMIT];
  bit ready_events;

  // BURSTS
  int det_n0 [DET_DEPTH];
  int det_a0 [DET_DEPTH];
  int det_blocks [DET_DEPTH];
  bit det_cut [DET_DEPTH];
  int det_lane [DET_DEPTH];
  int det_first_valid [DET_DEPTH];
  bit det_behind [DET_DEPTH];
  int det_beat_low [DET_DEPTH][LANES];
  int det_beat_high [DET_DEPTH][LANES];
  int lane_burst [LANES][DET_DEPTH];
  int lane_burst_count [LANES];
  int long_burst;

  // RUN STATE
  bit loaded = 0, checking = 0, draining = 0, finished = 0;
  int cycle = -SETUP;
  int drain_done_at = -1;
  int event_next = 0;
  int errors = 0, case_errors = 0;
  int watchdog_cycles = 0;
  int reset_low_until = -SETUP + SETUP_RESET;
  int quiet_from = 1 << 30, quiet_to = 0;
  int empty_from = 1 << 30, empty_to = 0;
  bit random_ready [LANES];
  logic fixed_ready [LANES];
  logic [15:0] ready_chance [LANES];
  logic [31:0] ready_state [LANES];

  int beat_next [LANES];
  int first_seen [LANES];
  int last_take [LANES];
  int lane_burst_next [LANES];
  int take_cycle [LANES * BEAT_DEPTH];
  bit held_valid [LANES];
  logic [111:0] held_beat [LANES];

  int det_next = 0, detect_seen = 0, nowin_seen = 0, overflow_seen = 0;
  bit reported = 0;
  logic [41:0] report_held;
  int level_max = 0, lane_latency_max = 0, offset_latency_max = 0, bursts_timed = 0, bursts_behind = 0;
  logic [7:0] level_at [RX_DEPTH];
  bit report_from_window = 0;
  int hold_until = -1;

  // outputs of the current cycle
  logic [111:0] beat_now [LANES];
  logic [LANES-1:0] valid_now;
  logic detect_now, nowin_now, overflow_now;
  logic [15:0] index_now;
  logic [5:0] frac_now;
  logic [19:0] peak_now;
  logic [7:0] level_now;

  function automatic void fail(string message);
    errors++;
    case_errors++;
    if (case_errors <= REPORT_LIMIT) $display("ERROR %s: %s", case_name, message);
    else if (case_errors == REPORT_LIMIT + 1) $display("ERROR %s: further errors not shown", case_name);
  endfunction

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part) return 1;
    return 0;
  endfunction

  function automatic string show_beat(logic [111:0] beat);
    return $sformatf("sob %b first %b last %b frac %0d data %h", beat[104], beat[103], beat[102], $signed(beat[101:96]),
                     beat[95:0]);
  endfunction

  // LOADING
  task automatic load_case();
    case_dir = {"tests/cases/", case_name, "/"};

    event_mem[0] = FILL[127:0];
    $readmemh({case_dir, "events.hex"}, event_mem);
    event_count = 0;
    case_length = -1;
    for (int i = 0; i < EVENT_DEPTH && case_length < 0; i++) begin
      if ($isunknown(event_mem[i]) || event_mem[i] == FILL[127:0]) break;
      event_count++;
      if (event_mem[i][103:96] == END) case_length = int'(event_mem[i][127:104]);
    end
    if (event_count == 0) fail({case_dir, "events.hex is missing or empty"});
    else if (case_length < 0) fail("events.hex has no END line");
    else if (case_length > RX_DEPTH)
      fail($sformatf("case length %0d is beyond the bench's %0d", case_length, RX_DEPTH));

    rx_mem[0] = FILL;
    if (case_length > 0 && case_length <= RX_DEPTH) rx_mem[case_length - 1] = FILL;
    $readmemh({case_dir, "rx0.hex"}, rx_mem);
    if (rx_mem[0] === FILL) fail({case_dir, "rx0.hex is missing or empty"});
    else if (case_length > 0 && case_length <= RX_DEPTH && rx_mem[case_length - 1] === FILL)
      fail($sformatf("rx0.hex is shorter than the case (%0d cycles)", case_length));

    config_mem[0] = FILL[63:0];
    $readmemh({case_dir, "config.hex"}, config_mem);
    if (config_mem[0] === FILL[63:0]) fail({case_dir, "config.hex is missing or empty"});

    counts_mem[0] = FILL[63:0];
    $readmemh({case_dir, "expect_counts.hex"}, counts_mem);
    if (counts_mem[0] === FILL[63:0]) fail({case_dir, "expect_counts.hex is missing or empty"});

    det_mem[0] = FILL[127:0];
    $readmemh({case_dir, "expect_det.hex"}, det_mem);
    det_count = -1;
    for (int i = 0; i < DET_DEPTH && det_count < 0; i++) begin
      if ($isunknown(det_mem[i]) || det_mem[i] == FILL[127:0]) break;
      if (det_mem[i] == DET_END) det_count = i;
    end
    if (det_count < 0) begin
      fail("expect_det.hex is missing, empty or has no end line");
      det_count = 0;
    end

    for (int lane = 0; lane < LANES; lane++) begin
      string name = $sformatf("%sexpect_lane0_%0d.hex", case_dir, lane);
      beat_mem[lane * BEAT_DEPTH] = FILL[111:0];
      $readmemh(name, beat_mem, lane * BEAT_DEPTH);
      beat_count[lane] = -1;
      for (int k = 0; k < BEAT_DEPTH && beat_count[lane] < 0; k++) begin
        logic [111:0] beat = beat_mem[lane * BEAT_DEPTH + k];
        if ($isunknown(beat) || beat == FILL[111:0]) break;
        if (beat == BEAT_END) beat_count[lane] = k;
      end
      if (beat_count[lane] < 0) begin
        fail({name, " is missing, empty or has no end line"});
        beat_count[lane] = 0;
      end
    end
  endtask

  // PLANNING
  // Windows are laid out per bench cycle ahead of the run, so a run-in may begin before case cycle 0.
  task automatic plan_case();
    int block, next_reset, most_blocks, lane_blocks [LANES];
    int threshold_changes [EVENT_DEPTH];
    int threshold_count = 0;

    foreach (window_plan[i]) window_plan[i] = '0;
    window_count = 0;
    reset_count = 0;
    ready_events = 0;
    for (int i = 0; i < event_count; i++) begin
      logic [7:0] kind = event_mem[i][103:96];
      int when = int'(event_mem[i][127:104]);
      if (kind == WINDOW) begin
        int start = int'(event_mem[i][79:64]);
        int length = int'(event_mem[i][63:52]);
        logic [11:0] blocks = event_mem[i][51:40];
        window_starts[window_count] = start;
        window_lengths[window_count] = length;
        window_count++;
        if (start - RUNIN < -SETUP + SETUP_RESET + 4 || start + length > RX_DEPTH) begin
          fail($sformatf("window at %0d (length %0d) does not fit the bench", start, length));
          continue;
        end
        for (int c = start - RUNIN; c < start + length; c++) begin
          if (window_plan[c + SETUP] != 0) fail($sformatf("windows overlap in cycle %0d", c));
          window_plan[c + SETUP] = {c < start, c >= start, blocks};
        end
      end else if (kind == RESET_SMP) begin
        if (reset_count < RESET_LIMIT) reset_at[reset_count++] = when;
        else fail("too many RESET_SMP events");
      end else if (kind == READY || kind == RANDOM_READY) begin
        ready_events = 1;
      end else if (kind == THRESHOLD) begin
        threshold_changes[threshold_count++] = when;
      end else if (!(kind inside {GRANT, TSYNC, ENABLE, RESET_CFG, CONFIG, THRESHOLD, END})) begin
        fail($sformatf("unknown event kind %h in line %0d", kind, i));
      end
    end

    // block stream, lane of each first block, beat ranges
    block = 0;
    next_reset = 0;
    most_blocks = 0;
    long_burst = -1;
    foreach (lane_blocks[lane]) lane_blocks[lane] = 0;
    foreach (lane_burst_count[lane]) lane_burst_count[lane] = 0;
    for (int i = 0; i < det_count; i++) begin
      det_n0[i] = int'(det_mem[i][123:100]);
      det_a0[i] = int'(det_mem[i][99:76]);
      det_blocks[i] = int'(det_mem[i][33:22]);
      det_cut[i] = det_mem[i][21];
      det_first_valid[i] = -1;
      det_behind[i] = 0;
      while (next_reset < reset_count && reset_at[next_reset] < det_n0[i]) begin
        block = 0;
        next_reset++;
      end
      det_lane[i] = block % LANES;
      if (det_blocks[i] > 0) begin
        lane_burst[det_lane[i]][lane_burst_count[det_lane[i]]] = i;
        lane_burst_count[det_lane[i]]++;
      end
      for (int lane = 0; lane < LANES; lane++) det_beat_low[i][lane] = lane_blocks[lane] * BEATS_PER_BLOCK;
      for (int b = block; b < block + det_blocks[i]; b++) lane_blocks[b % LANES]++;
      for (int lane = 0; lane < LANES; lane++) det_beat_high[i][lane] = lane_blocks[lane] * BEATS_PER_BLOCK;
      block += det_blocks[i];
      if (det_blocks[i] > most_blocks) begin
        most_blocks = det_blocks[i];
        long_burst = i;
      end
    end

    // The interface leaves open which words of a search see a threshold that changes while it runs, so the case
    // cannot tell which window finds a burst. Each report is then timed from the window in which it falls.
    report_from_window = 0;
    for (int t = 0; t < threshold_count; t++)
      for (int w = 0; w < window_count; w++)
        if (threshold_changes[t] >= window_starts[w] - RUNIN &&
            threshold_changes[t] <= window_starts[w] + window_lengths[w] + OFFSET_BOUND)
          report_from_window = 1;

    // In a case named port_last_beat_T, lane 0 takes 31 beats of the first block and its last beat in cycle
    // a0 + T, whatever its ready events say before then.
    hold_until = -1;
    if (case_name.len() > 15 && case_name.substr(0, 14) == "port_last_beat_" && det_count > 0)
      hold_until = det_a0[0] + case_name.substr(15, case_name.len() - 1).atoi();

    // A reset may cut a block part way, so the beat count per lane is only exact without one.
    if (reset_count == 0)
      for (int lane = 0; lane < LANES; lane++)
        if (beat_count[lane] != lane_blocks[lane] * BEATS_PER_BLOCK)
          fail($sformatf("expect_lane0_%0d.hex holds %0d beats, expect_det.hex gives %0d blocks to the lane",
                         lane, beat_count[lane], lane_blocks[lane]));
  endtask

  // STIMULUS
  task automatic apply_events();
    while (event_next < event_count && int'(event_mem[event_next][127:104]) <= cycle) begin
      logic [127:0] entry = event_mem[event_next];
      case (entry[103:96])
        ENABLE: ctl_enable = entry[0];
        THRESHOLD: ctl_threshold = entry[19:0];
        READY:
          for (int lane = 0; lane < LANES; lane++)
            if (entry[76 + lane]) begin
              random_ready[lane] = 0;
              fixed_ready[lane] = entry[75];
            end
        RANDOM_READY:
          for (int lane = 0; lane < LANES; lane++)
            if (entry[76 + lane]) begin
              random_ready[lane] = 1;
              ready_chance[lane] = entry[15:0];
              ready_state[lane] = {entry[31:16], 16'h0} ^ (32'h9E37_79B9 * (lane + 1));
              if (ready_state[lane] == 0) ready_state[lane] = 32'h1;
            end
        // The expected counts are the top's counters, which the reset clears.
        RESET_SMP: begin
          reset_low_until = cycle + int'(entry[15:0]);
          quiet_from = cycle + 1;
          quiet_to = reset_low_until + SYNC_HOLD;
          empty_from = quiet_to;
          empty_to = quiet_to + LEVEL_SETTLE;
          detect_seen = 0;
          nowin_seen = 0;
          overflow_seen = 0;
          foreach (held_valid[lane]) held_valid[lane] = 0;
        end
        default: ;
      endcase
      event_next++;
    end
  endtask

  task automatic drive_inputs();
    if (cycle >= 0 && !draining) apply_events();

    rst_n = cycle >= reset_low_until;
    rx_data = cycle >= 0 && cycle < case_length ? rx_mem[cycle] : '0;
    {win_arm, win_open, win_blocks} = cycle + SETUP < SETUP + RX_DEPTH ? window_plan[cycle + SETUP] : '0;

    for (int lane = 0; lane < LANES; lane++) begin
      if (draining) lane_ready[lane] = 1'b1;
      else if (random_ready[lane]) begin
        ready_state[lane] ^= ready_state[lane] << 13;
        ready_state[lane] ^= ready_state[lane] >> 17;
        ready_state[lane] ^= ready_state[lane] << 5;
        lane_ready[lane] = ready_state[lane][15:0] < ready_chance[lane];
      end else lane_ready[lane] = fixed_ready[lane];
    end
    if (hold_until >= 0 && !draining && cycle <= hold_until && beat_next[0] >= BEATS_PER_BLOCK - 1)
      lane_ready[0] = cycle == hold_until;
  endtask

  // The drain ends with a reset of one cycle right after all is delivered. Where the last beat falls in the
  // drain, the reset meets the lanes' end-of-block pulses, and the port must still come out of it holding nothing.
  task automatic reset_after_drain();
    reset_low_until = cycle + 2;
    quiet_from = cycle + 1;
    quiet_to = reset_low_until + SYNC_HOLD;
    empty_from = quiet_to;
    empty_to = cycle + DRAIN_QUIET - 1;
  endtask

  // CHECKS
  task automatic sample_outputs();
    for (int lane = 0; lane < LANES; lane++)
      beat_now[lane] = {7'b0, lane_sob[lane], lane_first[lane], lane_last[lane], lane_frac[lane], lane_data[lane]};
    valid_now = lane_valid;
    {detect_now, nowin_now, overflow_now} = {st_detect, st_nowin, st_overflow};
    {index_now, frac_now, peak_now, level_now} = {st_index, st_frac, st_peak, st_level};
  endtask

  task automatic check_unknown();
    assert (!$isunknown({valid_now, detect_now, nowin_now, overflow_now, level_now}))
    else begin
      $error("X or Z on a control output in cycle %0d", cycle);
      errors++;
    end
    for (int lane = 0; lane < LANES; lane++)
      if (valid_now[lane] === 1'b1)
        assert (!$isunknown(beat_now[lane][104:96]))
        else begin
          $error("X or Z on lane %0d flags in cycle %0d", lane, cycle);
          errors++;
        end
    if (detect_now === 1'b1)
      assert (!$isunknown({index_now, frac_now, peak_now}))
      else begin
        $error("X or Z on the detection report in cycle %0d", cycle);
        errors++;
      end
  endtask

  task automatic check_lanes();
    for (int lane = 0; lane < LANES; lane++) begin
      int k = beat_next[lane];
      logic [111:0] expected = k < beat_count[lane] ? beat_mem[lane * BEAT_DEPTH + k] : '1;

      if (held_valid[lane] && (valid_now[lane] !== 1'b1 || beat_now[lane] !== held_beat[lane]))
        fail($sformatf("lane %0d beat %0d cycle %0d: withdrawn or changed before it was taken (%s, was %s)",
                       lane, k, cycle, valid_now[lane] === 1'b1 ? show_beat(beat_now[lane]) : "valid low",
                       show_beat(held_beat[lane])));

      // burst start, for the lane latency
      if (valid_now[lane] === 1'b1 && k < beat_count[lane] && expected[103] && first_seen[lane] != k) begin
        first_seen[lane] = k;
        if (lane_burst_next[lane] < lane_burst_count[lane]) begin
          int burst = lane_burst[lane][lane_burst_next[lane]++];
          det_first_valid[burst] = cycle;
          det_behind[burst] = last_take[lane] >= det_a0[burst];
        end else fail($sformatf("lane %0d beat %0d: a burst's first beat that expect_det.hex does not place here",
                                lane, k));
      end

      if (valid_now[lane] === 1'b1 && lane_ready[lane]) begin
        if (k >= beat_count[lane])
          fail($sformatf("lane %0d cycle %0d: extra beat %0d (%s)", lane, cycle, k, show_beat(beat_now[lane])));
        else if (beat_now[lane] !== expected)
          fail($sformatf("lane %0d beat %0d cycle %0d: expected %s, got %s", lane, k, cycle, show_beat(expected),
                         show_beat(beat_now[lane])));
        if (k < BEAT_DEPTH) take_cycle[lane * BEAT_DEPTH + k] = cycle;
        beat_next[lane]++;
        last_take[lane] = cycle;
      end

      held_valid[lane] = valid_now[lane] === 1'b1 && !lane_ready[lane];
      held_beat[lane] = beat_now[lane];
    end
  endtask

  task automatic check_status();
    if (detect_now === 1'b1) begin
      int i = det_next;
      detect_seen++;
      if (i >= det_count) fail($sformatf("cycle %0d: extra detection report (index %0d frac %0d peak %0d)", cycle,
                                         index_now, $signed(frac_now), peak_now));
      else begin
        int latency;
        if (report_from_window) begin
          int w = 0;
          while (w + 1 < window_count && window_starts[w + 1] <= cycle) w++;
          det_n0[i] = window_starts[w] + int'(index_now) / 16;
          det_a0[i] = window_starts[w] + (int'(index_now) + 1) / 16;
        end
        latency = cycle - det_n0[i];
        if ({index_now, frac_now, peak_now} !== det_mem[i][75:34])
          fail($sformatf("report %0d cycle %0d: expected index %0d frac %0d peak %0d, got index %0d frac %0d peak %0d",
                         i, cycle, det_mem[i][75:60], $signed(det_mem[i][59:54]), det_mem[i][53:34], index_now,
                         $signed(frac_now), peak_now));
        if (latency > OFFSET_BOUND)
          fail($sformatf("report %0d cycle %0d: offset latency %0d cycles, bound %0d", i, cycle, latency,
                         OFFSET_BOUND));
        if (latency > offset_latency_max) offset_latency_max = latency;
      end
      det_next++;
    end
    if (rst_n !== 1'b1)
      reported = 0;
    if (reported && detect_now !== 1'b1 && {index_now, frac_now, peak_now} !== report_held)
      fail($sformatf("cycle %0d: report fields changed between reports", cycle));
    if (detect_now === 1'b1) begin
      reported = 1;
      report_held = {index_now, frac_now, peak_now};
    end
    if (nowin_now === 1'b1) nowin_seen++;
    if (overflow_now === 1'b1) overflow_seen++;

    if (level_now > RING_WORDS) fail($sformatf("cycle %0d: st_level %0d above %0d", cycle, level_now, RING_WORDS));
    if (level_now > level_max) level_max = level_now;

    if (cycle >= quiet_from && cycle <= quiet_to && (valid_now !== '0 || {detect_now, nowin_now, overflow_now} !== '0))
      fail($sformatf("cycle %0d: output active during the reset (lanes %b, detect %b nowin %b overflow %b)", cycle,
                     valid_now, detect_now, nowin_now, overflow_now));
    for (int lane = 0; lane < LANES; lane++)
      if (valid_now[lane] !== 1'b1 && beat_now[lane][104:102] !== '0)
        fail($sformatf("cycle %0d: lane %0d flags sob %b first %b last %b with valid low", cycle, lane,
                       beat_now[lane][104], beat_now[lane][103], beat_now[lane][102]));
    if (cycle >= empty_from && cycle <= empty_to && level_now !== '0)
      fail($sformatf("cycle %0d: st_level %0d after a reset, with no burst held", cycle, level_now));
  endtask

  // RESULTS
  function automatic bit all_delivered();
    for (int lane = 0; lane < LANES; lane++)
      if (beat_next[lane] < beat_count[lane]) return 0;
    return det_next >= det_count;
  endfunction

  // A burst whose lane still had beats of earlier blocks to send at word a0 is not timed, since its first beat
  // waits for them.
  task automatic measure_latency();
    for (int i = 0; i < det_count; i++) begin
      int latency = det_first_valid[i] - det_a0[i];
      if (det_blocks[i] == 0 || det_first_valid[i] < 0) continue;
      if (det_behind[i]) begin
        bursts_behind++;
        continue;
      end
      bursts_timed++;
      if (latency > lane_latency_max) lane_latency_max = latency;
      if (latency > LANE_BOUND)
        fail($sformatf("burst %0d: lane latency %0d cycles (first beat on lane %0d in cycle %0d, a0 in %0d), bound %0d",
                       i, latency, det_lane[i], det_first_valid[i], det_a0[i], LANE_BOUND));
    end
  endtask

  // The port rate is four times the slowest lane's, taken over the cycles in which every lane is inside the burst.
  task automatic measure_rate();
    int window_start = 0, window_end = 1 << 30, window;
    real lowest = 1.0e9;

    if (long_burst < 0 || ready_events || reset_count > 0 || det_blocks[long_burst] < 2 * LANES) return;
    for (int lane = 0; lane < LANES; lane++) begin
      int low = det_beat_low[long_burst][lane], high = det_beat_high[long_burst][lane] - 1;
      if (high >= beat_next[lane] || high >= BEAT_DEPTH) return;
      if (take_cycle[lane * BEAT_DEPTH + low] > window_start) window_start = take_cycle[lane * BEAT_DEPTH + low];
      if (take_cycle[lane * BEAT_DEPTH + high] < window_end) window_end = take_cycle[lane * BEAT_DEPTH + high];
    end
    window = window_end - window_start + 1;
    if (window < RATE_WINDOW && !contains(case_name, "workload")) return;

    for (int lane = 0; lane < LANES; lane++) begin
      int taken = 0;
      for (int k = det_beat_low[long_burst][lane]; k < det_beat_high[long_burst][lane]; k++)
        if (take_cycle[lane * BEAT_DEPTH + k] >= window_start && take_cycle[lane * BEAT_DEPTH + k] <= window_end)
          taken++;
      if (4.0 * taken / window < lowest) lowest = 4.0 * taken / window;
    end
    $display("rate: burst %0d (%0d blocks), cycles %0d to %0d (%0d), slowest lane %0.3f samples a cycle", long_burst,
             det_blocks[long_burst], window_start, window_end, window, lowest);
    if (window < RATE_WINDOW) $display("note: the window is shorter than %0d cycles", RATE_WINDOW);
    if (case_number == 0) $display("FIGURE samples_per_cycle %0.3f", LANES * lowest);
  endtask

  // Capacity is read from st_level's peak, which the blocks delivered must bracket: B blocks at offset o prove
  // 8B words (one more when o is not 0), and a burst cut at B blocks held fewer than the words of block B + 1.
  task automatic measure_capacity();
    int burst = -1, blocks = 0, offset, proven, above;

    for (int i = 0; i < det_count && burst < 0; i++)
      if (det_cut[i]) burst = i;
    if (burst < 0 || reset_count > 0) begin
      fail("capacity case without a cut burst");
      return;
    end
    for (int lane = 0; lane < LANES; lane++)
      for (int k = det_beat_low[burst][lane]; k < det_beat_high[burst][lane] && k < beat_next[lane]; k++)
        if (beat_mem[lane * BEAT_DEPTH + k][104]) blocks++;
    offset = (int'(det_mem[burst][75:60]) + 1) % 16;
    proven = 8 * blocks + (offset != 0);
    above = 8 * (blocks + 1) + (offset != 0);
    $display("buffer: burst %0d delivered %0d blocks at o = %0d, so at least %0d words were held", burst, blocks,
             offset, proven);
    $display("buffer: st_level peaked at %0d words", level_max);
    if (level_max < proven || level_max >= above)
      fail($sformatf("st_level peak %0d does not agree with %0d blocks delivered (expected %0d to %0d words)",
                     level_max, blocks, proven, above - 1));
    if (case_number == 0) $display("FIGURE buffer_samples %0d", 16 * level_max);
  endtask

  // BUFFER-FULL EDGES
  // The occupancy in cycle t is t - F + 1 words, at most the ring, where F is the first raw word of the oldest block
  // whose last beat had not been taken before t. st_level shows it a fixed number of cycles later, which is found
  // from a stretch in which F stays put before the level is compared where F moves.
  function automatic int occupancy(int at, int first_word);
    if (first_word < 0) return 0;
    return at - first_word + 1 > RING_WORDS ? RING_WORDS : at - first_word + 1;
  endfunction

  function automatic int level_delay(int first_word, int from, int to);
    for (int delay = 0; delay < LEVEL_DELAY_LIMIT; delay++) begin
      int at = from;
      while (at <= to && int'(level_at[at + delay]) == occupancy(at, first_word)) at++;
      if (at > to) return delay;
    end
    return -1;
  endfunction

  function automatic void expect_level(int from, int to, int first_word, int delay, string what);
    for (int at = from; at <= to; at++)
      if (int'(level_at[at + delay]) != occupancy(at, first_word)) begin
        fail($sformatf("st_level %0d for cycle %0d, %s, expected %0d", level_at[at + delay], at, what,
                       occupancy(at, first_word)));
        return;
      end
  endfunction

  // Cycle in which the last beat of block b of burst i was taken, or -1
  function automatic int block_taken(int i, int b);
    int lane = (det_lane[i] + b) % LANES;
    int beat = det_beat_low[i][lane] + BEATS_PER_BLOCK * (b / LANES) + BEATS_PER_BLOCK - 1;
    if (i >= det_count || b >= det_blocks[i] || beat >= beat_next[lane]) return -1;
    return take_cycle[lane * BEAT_DEPTH + beat];
  endfunction

  // Lane 0 takes block 0's last beat in cycle a0 + T, so F is a0 up to that cycle and a0 + 8 after it.
  function automatic void check_last_beat();
    int a0 = det_a0[0], taken = block_taken(0, 0), delay;
    if (taken != hold_until) begin
      fail($sformatf("the last beat of block 0 was taken in cycle %0d, not in %0d as the case needs", taken,
                     hold_until));
      return;
    end
    delay = level_delay(a0, a0 + 40, a0 + 100);
    if (delay < 0) begin
      fail($sformatf("st_level does not count the words from a0 (cycle %0d) while block 0 is held", a0));
      return;
    end
    expect_level(taken - 4, taken, a0, delay, "block 0 held");
    expect_level(taken + 1, taken + 12, a0 + BLOCK_WORDS, delay, "block 1 held");
  endfunction

  // Bursts A, B and C in order. Lane 1 holds A's block 1 until its release, then B's block 0. Once A's block is
  // taken the ring must take words again as soon as F is less than the ring behind, however far back A's block was.
  function automatic void check_hold(bit wrap);
    int first = det_a0[0] + BLOCK_WORDS, later = det_a0[1];
    int held = block_taken(0, 1), next = block_taken(1, 0), delay;
    if (det_count < 3 || held < 0 || next < 0) begin
      fail("the case needs three bursts, with A's block 1 and B's block 0 taken on lane 1");
      return;
    end
    if (!wrap && held - first < 192)
      fail($sformatf("A's block 1 was taken %0d words after its first word, fewer than the case needs", held - first));
    if (!wrap && held >= det_a0[2])
      fail($sformatf("A's block 1 was taken in cycle %0d, not before C's first word in %0d", held, det_a0[2]));
    if (wrap && held - first <= 256)
      fail($sformatf("A's block 1 was taken %0d words after its first word, not more than 256", held - first));
    if (wrap && next + 8 >= det_n0[2])
      fail($sformatf("B's block 0 was taken in cycle %0d, less than 8 cycles before C's n0 in %0d", next, det_n0[2]));
    delay = level_delay(first, det_a0[0] + 120, det_a0[0] + 134);
    if (delay < 0) begin
      fail($sformatf("st_level does not count the words from %0d while A's block 1 is held", first));
      return;
    end
    expect_level(det_a0[0] + 120, held, first, delay, "A's block 1 held");
    expect_level(held + 1, next, later, delay, "B's block 0 held");
    if (wrap) expect_level(next + 1, next + 8, -1, delay, "nothing held");
  endfunction

  task automatic finish_run();
    int expected_bursts = int'(counts_mem[0][63:48]);
    int expected_nowin = int'(counts_mem[0][47:32]);
    int expected_overflow = int'(counts_mem[0][31:16]);

    for (int lane = 0; lane < LANES; lane++)
      if (beat_next[lane] < beat_count[lane])
        fail($sformatf("lane %0d: %0d of %0d beats delivered, beat %0d (%s) missing", lane, beat_next[lane],
                       beat_count[lane], beat_next[lane], show_beat(beat_mem[lane * BEAT_DEPTH + beat_next[lane]])));
    if (det_next < det_count)
      fail($sformatf("%0d of %0d detection reports, report %0d (index %0d) missing", det_next, det_count, det_next,
                     det_mem[det_next][75:60]));
    if (detect_seen != expected_bursts || nowin_seen != expected_nowin || overflow_seen != expected_overflow)
      fail($sformatf("counts BURSTS %0d NOBURST %0d OVERFLOW %0d, expected %0d %0d %0d", detect_seen, nowin_seen,
                     overflow_seen, expected_bursts, expected_nowin, expected_overflow));

    if (level_now !== '0) fail($sformatf("st_level %0d after the drain, with no burst pending", level_now));
    measure_latency();
    if (hold_until >= 0) check_last_beat();
    if (case_name == "port_hold_release") check_hold(0);
    if (case_name == "port_hold_wrap") check_hold(1);

    $display("case %s: %0d cycles, %0d windows, %0d bursts, %0d resets, drained by cycle %0d", case_name, case_length,
             window_count, det_count, reset_count, cycle);
    $display("lanes: %0d/%0d %0d/%0d %0d/%0d %0d/%0d beats", beat_next[0], beat_count[0], beat_next[1], beat_count[1],
             beat_next[2], beat_count[2], beat_next[3], beat_count[3]);
    $display("status: %0d/%0d reports, BURSTS %0d NOBURST %0d OVERFLOW %0d, st_level peak %0d", det_next, det_count,
             detect_seen, nowin_seen, overflow_seen, level_max);
    $display("latency: lane %0d over %0d bursts (%0d queued behind earlier beats not timed), offset %0d",
             lane_latency_max, bursts_timed, bursts_behind, offset_latency_max);

    if (contains(case_name, "capacity")) measure_capacity();
    measure_rate();
    if (case_number == 0) begin
      if (bursts_timed > 0) $display("FIGURE lane_latency_cycles %0d", lane_latency_max);
      if (det_count > 0) $display("FIGURE offset_latency_cycles %0d", offset_latency_max);
      $display("FIGURE cycles %0d", cycle + SETUP);
    end
    $display("case %s %s", case_name, case_errors == 0 ? "passed" : $sformatf("failed with %0d errors", case_errors));
    if (case_number + 1 < case_list.size()) begin
      case_number++;
      start_case();
      return;
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // RUN
  // +case takes one case or several separated by commas, run one after another with a reset between them. Only
  // the first case prints figures.
  task automatic start_case();
    case_name = case_list[case_number];
    case_errors = 0;
    checking = 0;
    draining = 0;
    finished = 0;
    cycle = -SETUP;
    drain_done_at = -1;
    event_next = 0;
    watchdog_cycles = 0;
    reset_low_until = -SETUP + SETUP_RESET;
    quiet_from = 1 << 30;
    quiet_to = 0;
    empty_from = 1 << 30;
    empty_to = 0;
    det_next = 0;
    detect_seen = 0;
    nowin_seen = 0;
    overflow_seen = 0;
    reported = 0;
    level_max = 0;
    lane_latency_max = 0;
    offset_latency_max = 0;
    bursts_timed = 0;
    bursts_behind = 0;
    foreach (level_at[i]) level_at[i] = '0;

    load_case();
    if (event_count > 0 && case_length > 0) plan_case();
    if (case_errors > 0) begin
      $display("case %s could not be run", case_name);
      $display("BENCH FAIL");
      $finish;
    end

    ctl_enable = config_mem[0][56];
    ctl_threshold = config_mem[0][19:0];

    // Gate-level runs fill unset variables at random, so every lane's state is set here.
    for (int lane = 0; lane < LANES; lane++) begin
      random_ready[lane] = 0;
      fixed_ready[lane] = 1'b1;
      ready_chance[lane] = '0;
      ready_state[lane] = 32'h1;
      beat_next[lane] = 0;
      first_seen[lane] = -1;
      last_take[lane] = -1 << 20;
      lane_burst_next[lane] = 0;
      held_valid[lane] = 0;
      held_beat[lane] = '0;
    end
    loaded = 1;
  endtask

  initial begin
    string names;
    if (!$value$plusargs("case=%s", names)) begin
      case_name = "none";
      fail("no +case=<name>");
      $display("BENCH FAIL");
      $finish;
    end
    for (int from = 0, at = 0; at <= names.len(); at++)
      if (at == names.len() || names[at] == ",") begin
        if (at > from) case_list.push_back(names.substr(from, at - 1));
        from = at + 1;
      end
    start_case();
  end

  // Each case cycle is handled at the falling edge, half a cycle away from the edges that the DUT samples on.
  always @(negedge clk_smp) if (loaded && !finished) begin
    sample_outputs();
    drive_inputs();
    if (cycle == -SETUP + SETUP_RESET + SYNC_HOLD + 2) checking = 1;
    if (checking) begin
      check_unknown();
      check_lanes();
      check_status();
    end
    if (cycle >= 0 && cycle < RX_DEPTH) level_at[cycle] = level_now;

    if (cycle == case_length) draining = 1;
    if (draining && drain_done_at < 0 && all_delivered()) begin
      drain_done_at = cycle;
      reset_after_drain();
    end
    if (drain_done_at >= 0 && cycle >= drain_done_at + DRAIN_QUIET || cycle >= case_length + DRAIN_LIMIT) finished = 1;
    if (finished) finish_run();
    else cycle++;
  end

  // WATCHDOG
  always @(posedge clk_smp) if (loaded) begin
    watchdog_cycles++;
    if (watchdog_cycles > SETUP + case_length + DRAIN_LIMIT + 100) begin
      fail($sformatf("watchdog: no end after %0d cycles", cycle));
      $display("BENCH FAIL");
      $finish;
    end
  end

endmodule

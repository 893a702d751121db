module bsa_top_tb;
  timeunit 1ns;
  timeprecision 100fs;

  localparam int PORTS = 8;
  localparam int LANES = 4;
  localparam int LANE_COUNT = PORTS * LANES;
  localparam int PREAMBLE_PERIOD = bsa_pkg::PREAMBLE_PERIOD;
  localparam int RUNIN = 3 * PREAMBLE_PERIOD / 16 + PREAMBLE_PERIOD / 32 + 2;
  localparam int QUEUE_DEPTH = 4;
  localparam int MAX_CYCLES = 16384;            // longest case
  localparam int MAX_EVENTS = 4096;
  localparam int MAX_BEATS = 16384;             // per lane
  localparam int MAX_DETS = 2048;
  localparam int BLOCK_BEATS = 32;
  localparam int BLOCK_WORDS = 8;
  localparam int RING_WORDS = 128;
  localparam int LANE_LATENCY_BOUND = 34;       // the specification's bound
  localparam int OFFSET_LATENCY_BOUND = 24;
  localparam int SLOT_WAIT_SPAN = 3;            // wait for the first block's lane slot, 0 to 3 cycles
  localparam int LONG_BURST_BLOCKS = 125;       // 1,000 cycles of payload
  localparam int DRAIN_LIMIT = 6000;
  localparam int QUIET_CYCLES = 64;
  localparam int ACK_LIMIT = 64;                // clk_cfg cycles outside a clk_smp reset
  localparam real CFG_PERIOD_NS = 5.0;
  localparam real CFG_OFFSET_NS = 1.3701;
  localparam int SMP_SYNC_STAGES = 2;           // request synchronizer into clk_smp
  localparam int CFG_SYNC_STAGES = 2;           // acknowledge synchronizer into clk_cfg
  localparam int SMP_SETTLE_CYCLES = 8;         // clk_smp cycles after a reset before an access is timed
  localparam real TRIAL_RESET_DELAY_NS = 0.3;   // from a clk_cfg edge to rst_smp_n falling
  localparam int TRIAL_RESET_SHORTEST = 2;      // clk_smp cycles
  localparam int TRIAL_RESET_LONGEST = 7;
  localparam int TRIAL_PHASES = 5;
  localparam real TRIAL_PHASE_STEP_NS = 0.2;    // keeps clk_cfg's edges off the clk_smp grid
  localparam int WATCHDOG_CYCLES = 150000;      // beyond the case and its drain
  localparam int MESSAGE_LIMIT = 120;
  localparam int LANE_MESSAGE_LIMIT = 6;

  localparam logic [7:0] EV_GRANT = 8'h01, EV_TSYNC = 8'h02, EV_WINDOW = 8'h03, EV_ENABLE = 8'h04,
                         EV_READY = 8'h05, EV_RANDOM_READY = 8'h06, EV_RESET_SMP = 8'h07, EV_RESET_CFG = 8'h08,
                         EV_CONFIG = 8'h09, EV_THRESHOLD = 8'h0A, EV_END = 8'hFF;

  localparam logic [11:0] REG_ID = 12'h000, REG_SCRATCH = 12'h001, REG_TIMEBASE = 12'h002, REG_GRANTS = 12'h003;
  localparam int CTRL = 0, THRESHOLD = 1, BURSTS = 2, NOBURST = 3, OVERFLOW = 4, LATE = 5, LAST_INDEX = 6,
                 LAST_FRAC = 7, LAST_PEAK = 8, ARRIVAL = 9, HIGH_WATER = 10, STATUS = 11;
  localparam logic [31:0] ID_VALUE = 32'h4253_4101;
  localparam logic [31:0] SCRATCH_MARK = 32'h5A5A_0001;
  localparam logic [31:0] TRIAL_CTRL = 32'h0000_0051;      // R = 5, enabled

  localparam logic [111:0] BEAT_FILL = {1'b1, 111'd0};      // never a legal line
  localparam logic [127:0] DET_FILL = 128'd1;
  localparam logic [383:0] RX_FILL = '1;

  typedef struct packed {
    logic [2:0] port;
    logic [15:0] start;
    logic [11:0] len;
    logic [11:0] blocks;
  } grant_t;

  // CLOCKS AND RESETS
  real period_ns = 1.0;
  logic clk_smp = 1'b0;
  logic clk_cfg = 1'b0;
  logic smp_reset_n = 1'b0;                     // boot and case resets, on clk_smp edges
  logic smp_trial_reset = 1'b0;                 // the register port's trials, on clk_cfg edges
  wire rst_smp_n = smp_reset_n && !smp_trial_reset;
  logic cfg_boot_reset = 1'b1;
  logic cfg_trial_reset = 1'b0;
  logic cfg_event_reset = 1'b0;
  wire rst_cfg_n = !(cfg_boot_reset || cfg_trial_reset || cfg_event_reset);

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_smp = ~clk_smp;
  end

  // Every clk_smp edge lies on the half-picosecond grid for a period in whole picoseconds. clk_cfg is placed
  // 0.1 ps off that grid so that no edges of the two clocks coincide at any such period. cfg_stretch lengthens one
  // low phase of clk_cfg to move its edges against clk_smp's.
  real cfg_stretch = 0.0;
  realtime cfg_first_edge = CFG_OFFSET_NS + CFG_PERIOD_NS / 2.0;

  initial begin
    real stretch;
    #CFG_OFFSET_NS;
    forever begin
      stretch = cfg_stretch;
      cfg_stretch = 0.0;
      #(CFG_PERIOD_NS / 2.0 + stretch);
      cfg_first_edge += stretch;
      clk_cfg = 1'b1;
      #(CFG_PERIOD_NS / 2.0) clk_cfg = 1'b0;
    end
  end

  // Rising edges of clk_cfg, numbered from the first
  function automatic int cfg_edge();
    return int'(($realtime - cfg_first_edge) / CFG_PERIOD_NS);
  endfunction

  // DUT
  logic [383:0] rx_data [PORTS];
  logic [LANE_COUNT-1:0] lane_ready = '1;
  logic mac_tsync = 1'b0;
  logic mac_grant_valid = 1'b0;
  logic [2:0] mac_grant_port = '0;
  logic [15:0] mac_grant_start = '0;
  logic [11:0] mac_grant_len = '0;
  logic [11:0] mac_grant_blocks = '0;
  logic [511:0] ft_in = '0;
  logic cfg_request = 1'b0;
  logic cfg_we = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire cfg_req = cfg_request && rst_cfg_n;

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

`define BSA_LANE(P, L, I) \
    .lane``P``_``L``_data(lane_data[I]), .lane``P``_``L``_valid(lane_valid[I]), \
    .lane``P``_``L``_sob(lane_sob[I]), .lane``P``_``L``_first(lane_first[I]), \
    .lane``P``_``L``_last(lane_last[I]), .lane``P``_``L``_frac(lane_frac[I]), \
    .lane``P``_``L``_ready(lane_ready[I])
`define BSA_PORT(P) \
    .rx``P``_data(rx_data[P]), \
    .det``P``_valid(det_valid[P]), .det``P``_index(det_index[P]), .det``P``_frac(det_frac[P]), \
    `BSA_LANE(P, 0, 4*P), `BSA_LANE(P, 1, 4*P+1), `BSA_LANE(P, 2, 4*P+2), `BSA_LANE(P, 3, 4*P+3)

  bsa_top dut (
    .clk_smp, .clk_cfg, .rst_smp_n, .rst_cfg_n,
    `BSA_PORT(0), `BSA_PORT(1), `BSA_PORT(2), `BSA_PORT(3),
    `BSA_PORT(4), `BSA_PORT(5), `BSA_PORT(6), `BSA_PORT(7),
    .mac_tsync, .mac_grant_valid, .mac_grant_port, .mac_grant_start, .mac_grant_len, .mac_grant_blocks,
    .mac_grant_ready,
    .ft_in, .ft_out,
    .cfg_req, .cfg_we, .cfg_addr, .cfg_wdata, .cfg_ack, .cfg_rdata,
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(10'd0), .scan_out
  );

`undef BSA_PORT
`undef BSA_LANE

  // CASE DATA
  string case_list [$];
  int case_number = 0;
  int case_first_error = 0;
  int case_start_cycle = 0;
  string case_name = "";
  string case_dir = "";
  int case_length = 0;
  logic [383:0] rx_words [PORTS*MAX_CYCLES];
  logic [127:0] events [MAX_EVENTS];
  logic [63:0] config_words [PORTS];
  logic [63:0] expect_counts [PORTS];
  logic [127:0] expect_det [MAX_DETS];
  logic [111:0] expect_beats [LANE_COUNT*MAX_BEATS];
  int event_total = 0;
  int det_total = 0;
  int beat_total [LANE_COUNT];
  int port_dets [PORTS][$];       // expect_det rows of a port, in order
  int port_delivering [PORTS][$]; // the rows with at least one block delivered
  int smp_reset_cycles [$];       // case cycles of RESET_SMP, each with its release
  int smp_release_cycles [$];

  // RUN STATE
  int errors = 0;
  int messages = 0;
  int sim_cycle = 0;
  int case_cycle = -1;            // case cycle of the clk_smp cycle in progress
  bit case_armed = 0;
  bit case_over = 0;
  int event_next = 0;
  bit smp_boot_reset = 1;
  int smp_reset_left = 0;
  int cfg_event_left = 0;
  int smp_low_run = 0;
  int smp_since_release = 1000;
  bit smp_reset_acted = 0;
  int smp_resets = 0;
  int last_activity = 0;

  grant_t grant_queue [$];
  int grants_offered = 0;
  int grants_taken = 0;
  int grants_since_reset = 0;
  int grants_flushed = 0;
  int extra_late [PORTS];
  int probe_grant_issue = -1;
  int probe_grant_wait = -1;
  bit port_enabled [PORTS];
  int queued_runin [PORTS][$];    // run-in cycles of accepted grants that cannot have left the queue yet
  int queued_taken [PORTS][$];
  int queued_end [PORTS];
  int ready_low_cycles = 0;
  int ready_full_checks = 0;

  bit [LANE_COUNT-1:0] ready_random = '0;
  logic [LANE_COUNT-1:0] ready_fixed = '1;
  logic [31:0] ready_state [LANE_COUNT];
  int ready_probability [LANE_COUNT];
  bit port_backpressured [PORTS];

  logic [511:0] ft_history [8];
  int ft_errors = 0;
  int x_errors = 0;
  int quiet_errors = 0;
  int ft_min = 1000;
  int ft_max = -1;
  int ft_checked = 0;
  int timebase_model = 0;
  int tsync_seen = 0;

  // LANE AND REPORT TRACKING
  int beat_next [LANE_COUNT];
  int lane_messages [LANE_COUNT];
  bit lane_pending [LANE_COUNT];
  logic [111:0] lane_held [LANE_COUNT];
  int offer_cycle [LANE_COUNT];
  int last_take [LANE_COUNT];
  int take_cycle [LANE_COUNT*MAX_BEATS];
  int beats_checked = 0;
  int beat_mismatches = 0;
  int beats_extra = 0;
  int first_seen [PORTS];
  int last_seen [PORTS];
  int burst_first_take [PORTS][$];
  int burst_last_take [PORTS][$];
  int lane_latency_max = -1;
  int lane_latency_timed = 0;
  int lane_latency_untimed = 0;
  int idle_latency_min [PORTS] = '{default: 1 << 30};    // o = 0 counted one cycle longer
  int idle_latency_max [PORTS] = '{default: -1};
  int idle_bursts [PORTS] = '{default: 0};
  int lane_latency_spread = -1;
  int det_next [PORTS];
  int dets_checked = 0;
  int det_mismatches = 0;
  int dets_extra = 0;
  int offset_latency_max = -1;

  // REGISTER PORT STATE
  bit cfg_busy = 0;
  bit cfg_dead = 0;
  int cfg_low_edges = 0;
  int cfg_since_release = 1000;
  bit cfg_reset_acted = 0;
  int cfg_accesses = 0;
  int cfg_ack_min = 1 << 30;
  int cfg_ack_max = 0;
  int access_span_max = 0;        // clk_smp cycles of the longest access
  realtime cfg_free_time = -1.0;
  int cfg_lowered_edge = 0;       // edge on which the block last lowered cfg_ack
  bit cfg_lowered_known = 0;
  int cfg_resets = 0;
  int smp_low_cycles = 0;
  int ack_first = 0;              // clk_cfg edges from the take to cfg_ack seen
  int ack_last = 0;
  int take_first = 0;             // clk_cfg edges from cfg_ack lowered to the next take
  int take_last = 0;
  int acks_timed = 0;
  int takes_timed = 0;
  int ack_timing_errors = 0;
  int take_timing_errors = 0;
  int taken_at_request = 0;
  int taken_at_ack = 0;
  int register_checks = 0;
  logic [31:0] scratch_value = '0;
  bit reconfig_done = 1;
  int reconfig_cycle = -1;
  int cut_trials = 0;
  int cut_applied = 0;
  real samples_per_cycle = -1.0;
  string high_waters = "";
  int buffer_samples = -1;

  // MESSAGES
  task automatic fail(input string text);
    errors++;
    if (messages < MESSAGE_LIMIT && case_cycle < 0)
      $display("ERROR %s set-up: %s", case_name, text);
    else if (messages < MESSAGE_LIMIT)
      $display("ERROR %s cycle %0d: %s", case_name, case_cycle, text);
    else if (messages == MESSAGE_LIMIT)
      $display("ERROR %s: further errors are counted but not printed", case_name);
    messages++;
  endtask

  task automatic fail_repeated(ref int count, input string text);
    count++;
    if (count <= 4) fail(text);
    else errors++;
  endtask

  function automatic string reg_name(input logic [11:0] address);
    if (address == REG_ID) return "ID";
    if (address == REG_SCRATCH) return "SCRATCH";
    if (address == REG_TIMEBASE) return "TIMEBASE";
    if (address == REG_GRANTS) return "GRANTS";
    if (address >= 12'h100 && address < 12'h180 && address[3:0] < 4'd12) begin
      case (address[3:0])
        4'd0: return $sformatf("CTRL[%0d]", address[6:4]);
        4'd1: return $sformatf("THRESHOLD[%0d]", address[6:4]);
        4'd2: return $sformatf("BURSTS[%0d]", address[6:4]);
        4'd3: return $sformatf("NOBURST[%0d]", address[6:4]);
        4'd4: return $sformatf("OVERFLOW[%0d]", address[6:4]);
        4'd5: return $sformatf("LATE[%0d]", address[6:4]);
        4'd6: return $sformatf("LAST_INDEX[%0d]", address[6:4]);
        4'd7: return $sformatf("LAST_FRAC[%0d]", address[6:4]);
        4'd8: return $sformatf("LAST_PEAK[%0d]", address[6:4]);
        4'd9: return $sformatf("ARRIVAL[%0d]", address[6:4]);
        4'd10: return $sformatf("HIGH_WATER[%0d]", address[6:4]);
        default: return $sformatf("STATUS[%0d]", address[6:4]);
      endcase
    end
    return $sformatf("unmapped 0x%03h", address);
  endfunction

  function automatic logic [11:0] port_reg(input int port, input int offset);
    return 12'h100 + 12'(16 * port + offset);
  endfunction

  function automatic logic [31:0] reset_value(input int offset);
    if (offset == CTRL) return 32'h0000_0040;
    if (offset == THRESHOLD) return 32'h0000_2000;
    return '0;
  endfunction

  function automatic string beat_text(input logic [111:0] beat);
    return $sformatf("sob %b first %b last %b frac %0d data %h", beat[104], beat[103], beat[102],
                     $signed(beat[101:96]), beat[95:0]);
  endfunction

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next = state;
    next ^= next << 13;
    next ^= next >> 17;
    next ^= next << 5;
    return next;
  endfunction

  // CASE LOADING
  function automatic bit file_present(input string path);
    int fd = $fopen(path, "r");
    if (fd == 0) return 0;
    $fclose(fd);
    return 1;
  endfunction

  task automatic need_file(input string path, output bit present);
    present = file_present(path);
    if (!present) fail($sformatf("missing file %s", path));
  endtask

  task automatic load_case();
    string path;
    bit present;
    int lane, row, port;
    logic [111:0] beat;

    foreach (events[i]) events[i] = '0;
    need_file({case_dir, "/events.hex"}, present);
    if (present) $readmemh({case_dir, "/events.hex"}, events);
    event_total = 0;
    while (event_total < MAX_EVENTS && events[event_total][103:96] != EV_END && events[event_total] != '0)
      event_total++;
    if (event_total == MAX_EVENTS || events[event_total][103:96] != EV_END) begin
      fail("events.hex is empty or has no END line");
      case_length = 0;
    end else begin
      case_length = int'(events[event_total][127:104]);
    end
    if (case_length > MAX_CYCLES) begin
      fail($sformatf("case length %0d is beyond the bench's %0d cycles", case_length, MAX_CYCLES));
      case_length = MAX_CYCLES;
    end
    for (int i = 1; i < event_total; i++)
      if (events[i][127:104] < events[i-1][127:104]) fail($sformatf("events.hex line %0d is out of order", i));
    for (int i = 0; i < event_total; i++)
      if (events[i][103:96] == EV_RESET_SMP && events[i][15:0] != 0) begin
        smp_reset_cycles.push_back(int'(events[i][127:104]));
        smp_release_cycles.push_back(int'(events[i][127:104]) + int'(events[i][15:0]));
      end

    foreach (rx_words[i]) rx_words[i] = RX_FILL;
    for (port = 0; port < PORTS; port++) begin
      path = $sformatf("%s/rx%0d.hex", case_dir, port);
      need_file(path, present);
      if (!present) continue;
      $readmemh(path, rx_words, port * MAX_CYCLES);
      if (case_length > 0 && (rx_words[port*MAX_CYCLES] === RX_FILL ||
                              rx_words[port*MAX_CYCLES + case_length - 1] === RX_FILL))
        fail($sformatf("%s is empty or shorter than the case (%0d cycles)", path, case_length));
    end

    foreach (config_words[i]) config_words[i] = '1;
    foreach (expect_counts[i]) expect_counts[i] = '1;
    need_file({case_dir, "/config.hex"}, present);
    if (present) $readmemh({case_dir, "/config.hex"}, config_words);
    need_file({case_dir, "/expect_counts.hex"}, present);
    if (present) $readmemh({case_dir, "/expect_counts.hex"}, expect_counts);
    for (port = 0; port < PORTS; port++) begin
      if (config_words[port] === '1 || $isunknown(config_words[port]))
        fail($sformatf("config.hex has no line for port %0d", port));
      if (expect_counts[port] === '1 || $isunknown(expect_counts[port]))
        fail($sformatf("expect_counts.hex has no line for port %0d", port));
    end

    foreach (expect_det[i]) expect_det[i] = DET_FILL;
    need_file({case_dir, "/expect_det.hex"}, present);
    if (present) $readmemh({case_dir, "/expect_det.hex"}, expect_det);
    det_total = 0;
    while (det_total < MAX_DETS && expect_det[det_total] !== '1 && expect_det[det_total] !== DET_FILL &&
           !$isunknown(expect_det[det_total]))
      det_total++;
    if (det_total == MAX_DETS || expect_det[det_total] !== '1)
      fail("expect_det.hex is empty or has no end line");
    for (row = 0; row < det_total; row++) begin
      port = int'(expect_det[row][127:124]);
      if (port >= PORTS) begin
        fail($sformatf("expect_det.hex line %0d names port %0d", row, port));
        continue;
      end
      port_dets[port].push_back(row);
      if (expect_det[row][33:22] != 0) port_delivering[port].push_back(row);
    end

    foreach (expect_beats[i]) expect_beats[i] = BEAT_FILL;
    for (lane = 0; lane < LANE_COUNT; lane++) begin
      path = $sformatf("%s/expect_lane%0d_%0d.hex", case_dir, lane / LANES, lane % LANES);
      beat_total[lane] = 0;
      need_file(path, present);
      if (!present) continue;
      $readmemh(path, expect_beats, lane * MAX_BEATS);
      for (row = 0; row < MAX_BEATS; row++) begin
        beat = expect_beats[lane*MAX_BEATS + row];
        if (beat === '1) break;
        if (beat === BEAT_FILL || $isunknown(beat) || beat[111:105] != 0) begin
          fail($sformatf("%s line %0d is missing or malformed", path, row));
          break;
        end
      end
      if (row == MAX_BEATS) fail($sformatf("%s has no end line within %0d beats", path, MAX_BEATS));
      beat_total[lane] = row;
    end
  endtask

  // CLK_SMP STIMULUS
  task automatic apply_event(input logic [127:0] entry);
    int port = int'(entry[82:80]);
    int mask = int'(entry[79:76]);
    int lane;
    grant_t grant;
    case (entry[103:96])
      EV_GRANT: begin
        grant.port = entry[82:80];
        grant.start = entry[79:64];
        grant.len = entry[63:52];
        grant.blocks = entry[51:40];
        grant_queue.push_back(grant);
        grants_offered++;
      end
      EV_TSYNC: mac_tsync <= 1'b1;
      EV_READY: begin
        for (int l = 0; l < LANES; l++)
          if (mask[l]) begin
            lane = port * LANES + l;
            ready_random[lane] = 0;
            ready_fixed[lane] = entry[75];
          end
        if (!entry[75]) port_backpressured[port] = 1;
      end
      EV_RANDOM_READY: begin
        for (int l = 0; l < LANES; l++)
          if (mask[l]) begin
            lane = port * LANES + l;
            ready_random[lane] = 1;
            ready_probability[lane] = int'(entry[15:0]);
            ready_state[lane] = {entry[31:16], 16'(lane + 1)};
          end
        port_backpressured[port] = 1;
      end
      EV_RESET_SMP: begin
        if (entry[15:0] != 0) begin
          smp_reset_left = int'(entry[15:0]);
          grants_flushed += grant_queue.size();
          grant_queue.delete();
          grants_since_reset = 0;
          foreach (extra_late[p]) begin
            extra_late[p] = 0;
            port_enabled[p] = 0;
            queued_runin[p].delete();
            queued_taken[p].delete();
            queued_end[p] = -1000000;
          end
          reconfig_done = 0;
          smp_resets++;
        end
      end
      EV_RESET_CFG: cfg_event_left = int'(entry[15:0]);
      EV_CONFIG:
        if (!reconfig_done) fail("the configuration is not written again by the CONFIG event");
      EV_WINDOW, EV_ENABLE, EV_THRESHOLD:
        fail($sformatf("event kind 0x%02h belongs to the port bench", entry[103:96]));
      default: fail($sformatf("unknown event kind 0x%02h", entry[103:96]));
    endcase
  endtask

  task automatic drive_next_cycle();
    logic [LANE_COUNT-1:0] ready_next;

    if (case_cycle >= 0) case_cycle++;
    else if (case_armed) case_cycle = 0;
    if (case_cycle == case_length && case_length > 0) case_over = 1;

    mac_tsync <= 1'b0;
    if (case_cycle >= 0 && case_cycle < case_length) begin
      while (event_next < event_total && int'(events[event_next][127:104]) == case_cycle) begin
        apply_event(events[event_next]);
        event_next++;
      end
      for (int p = 0; p < PORTS; p++) rx_data[p] <= rx_words[p*MAX_CYCLES + case_cycle];
    end else begin
      for (int p = 0; p < PORTS; p++) rx_data[p] <= '0;
    end

    // resets
    smp_reset_n <= !(smp_boot_reset || smp_reset_left > 0);
    cfg_event_reset <= cfg_event_left > 0;
    if (cfg_event_left > 0) cfg_event_left--;

    // A grant offered in the first cycle after a reset of clk_smp must wait for mac_grant_ready. When the
    // case offers none there, a zero-length grant to port 0 is offered, which LATE[0] counts.
    if (smp_reset_left == 0 && !smp_reset_n && !smp_boot_reset && case_cycle >= 0) begin
      if (grant_queue.size() == 0) begin
        grant_queue.push_back('{port: 3'd0, start: 16'd0, len: 12'd0, blocks: 12'd1});
        grants_offered++;
        extra_late[0]++;
      end
      probe_grant_issue = case_cycle;
      probe_grant_wait = -1;
    end
    if (smp_reset_left > 0) smp_reset_left--;

    // grants
    if (grant_queue.size() > 0) begin
      mac_grant_valid <= 1'b1;
      mac_grant_port <= grant_queue[0].port;
      mac_grant_start <= grant_queue[0].start;
      mac_grant_len <= grant_queue[0].len;
      mac_grant_blocks <= grant_queue[0].blocks;
    end else begin
      mac_grant_valid <= 1'b0;
      mac_grant_port <= '0;
      mac_grant_start <= '0;
      mac_grant_len <= '0;
      mac_grant_blocks <= '0;
    end

    // lane ready
    if (case_over) begin
      ready_random = '0;
      ready_fixed = '1;
    end
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      ready_next[lane] = ready_fixed[lane];
      if (ready_random[lane]) begin
        ready_state[lane] = xorshift(ready_state[lane]);
        ready_next[lane] = int'(ready_state[lane][15:0]) < ready_probability[lane];
      end
    end
    lane_ready <= ready_next;

    for (int k = 0; k < 16; k++) ft_in[32*k +: 32] <= $urandom;
  endtask

  // CLK_SMP MONITORS
  task automatic take_beat(input int lane, input logic [111:0] beat);
    int port = lane / LANES;
    int index = beat_next[lane];
    int row, latency, start, adjusted;
    logic [111:0] expected;

    if (index >= beat_total[lane]) begin
      beats_extra++;
      if (lane_messages[lane]++ < LANE_MESSAGE_LIMIT)
        fail($sformatf("lane %0d.%0d beat %0d is extra: %s", port, lane % LANES, index, beat_text(beat)));
      return;
    end
    expected = expect_beats[lane*MAX_BEATS + index];
    beats_checked++;
    if (beat !== expected) begin
      beat_mismatches++;
      if (lane_messages[lane]++ < LANE_MESSAGE_LIMIT)
        fail($sformatf("lane %0d.%0d beat %0d: got %s, expected %s", port, lane % LANES, index,
                       beat_text(beat), beat_text(expected)));
    end

    // lane latency
    if (beat[103]) begin
      if (first_seen[port] < port_delivering[port].size()) begin
        row = port_delivering[port][first_seen[port]];
        start = int'(expect_det[row][99:76]);
        latency = offer_cycle[lane] - start;
        if (last_take[lane] < start) begin
          lane_latency_timed++;
          if (latency > lane_latency_max) lane_latency_max = latency;
          if (latency > LANE_LATENCY_BOUND)
            fail($sformatf("port %0d burst at n0 cycle %0d: lane latency %0d cycles, bound %0d", port,
                           int'(expect_det[row][123:100]), latency, LANE_LATENCY_BOUND));

          // A burst whose port has taken every earlier burst to its last beat before a0 waits only for its
          // lane slot. o = 0 is counted one cycle longer, since n0 then lies in the word before a0.
          if (last_seen[port] == first_seen[port] &&
              (burst_last_take[port].size() == 0 || burst_last_take[port][$] < start)) begin
            adjusted = latency + int'(start == int'(expect_det[row][123:100]) + 1);
            if (adjusted < idle_latency_min[port]) idle_latency_min[port] = adjusted;
            if (adjusted > idle_latency_max[port]) idle_latency_max[port] = adjusted;
            idle_bursts[port]++;
          end
        end else begin
          lane_latency_untimed++;
        end
      end
      first_seen[port]++;
      burst_first_take[port].push_back(case_cycle);
    end
    if (beat[102]) begin
      last_seen[port]++;
      burst_last_take[port].push_back(case_cycle);
    end

    take_cycle[lane*MAX_BEATS + index] = case_cycle;
    last_take[lane] = case_cycle;
    beat_next[lane]++;
  endtask

  task automatic check_lanes(input bit quiet);
    logic [111:0] beat;
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      beat = {7'd0, lane_sob[lane], lane_first[lane], lane_last[lane], lane_frac[lane], lane_data[lane]};
      if (lane_valid[lane] === 1'b1) begin
        last_activity = case_cycle;
        if (quiet) begin
          fail_repeated(quiet_errors, $sformatf("lane %0d.%0d valid during a clk_smp reset", lane / LANES,
                                                lane % LANES));
          lane_pending[lane] = 0;
          continue;
        end
        if (lane_pending[lane] && beat !== lane_held[lane])
          fail($sformatf("lane %0d.%0d beat %0d changed while waiting for ready", lane / LANES, lane % LANES,
                         beat_next[lane]));
        if (!lane_pending[lane]) offer_cycle[lane] = case_cycle;
        if (lane_ready[lane]) take_beat(lane, beat);
        lane_pending[lane] = !lane_ready[lane];
        lane_held[lane] = beat;
      end else begin
        if (lane_pending[lane] && rst_smp_n && smp_since_release > 3)
          fail($sformatf("lane %0d.%0d dropped valid before its beat %0d was taken", lane / LANES,
                         lane % LANES, beat_next[lane]));
        lane_pending[lane] = 0;
      end
    end
  endtask

  task automatic check_reports(input bit quiet);
    int row, latency;
    for (int port = 0; port < PORTS; port++) begin
      if (det_valid[port] !== 1'b1) continue;
      last_activity = case_cycle;
      if (quiet) begin
        fail_repeated(quiet_errors, $sformatf("det%0d_valid during a clk_smp reset", port));
        continue;
      end
      if (det_next[port] >= port_dets[port].size()) begin
        dets_extra++;
        fail($sformatf("det%0d report %0d is extra: index %0d frac %0d", port, det_next[port], det_index[port],
                       $signed(det_frac[port])));
        det_next[port]++;
        continue;
      end
      row = port_dets[port][det_next[port]];
      dets_checked++;
      if (det_index[port] !== expect_det[row][75:60] || det_frac[port] !== expect_det[row][59:54]) begin
        det_mismatches++;
        fail($sformatf("det%0d report %0d: index %0d frac %0d, expected index %0d frac %0d", port, det_next[port],
                       det_index[port], $signed(det_frac[port]), expect_det[row][75:60],
                       $signed(expect_det[row][59:54])));
      end
      latency = case_cycle - int'(expect_det[row][123:100]);
      if (latency > offset_latency_max) offset_latency_max = latency;
      if (latency > OFFSET_LATENCY_BOUND)
        fail($sformatf("det%0d report %0d: offset latency %0d cycles, bound %0d", port, det_next[port], latency,
                       OFFSET_LATENCY_BOUND));
      det_next[port]++;
    end
  endtask

  task automatic check_feedthrough();
    for (int d = 7; d > 0; d--) ft_history[d] = ft_history[d-1];
    ft_history[0] = ft_in;
    if (!smp_reset_acted || sim_cycle < 8) return;
    ft_checked++;
    if (ft_out !== ft_history[2]) fail_repeated(ft_errors, "ft_out is not ft_in of two cycles before");
    for (int d = 0; d < 8; d++)
      if (ft_out === ft_history[d]) begin
        if (d < ft_min) ft_min = d;
        if (d > ft_max) ft_max = d;
        break;
      end
  endtask

  // A grant that was accepted cannot leave its queue before its run-in begins. Four of them on one port leave no
  // room, so mac_grant_ready must be low. Grants that may be late behind the window before them are left out,
  // and the grants of the last cycle are given time to reach the queue.
  task automatic check_queue_room();
    int full = -1;
    for (int port = 0; port < PORTS; port++) begin
      while (queued_runin[port].size() > 0 && queued_runin[port][0] <= sim_cycle + 2) begin
        void'(queued_runin[port].pop_front());
        void'(queued_taken[port].pop_front());
      end
      if (queued_runin[port].size() >= QUEUE_DEPTH && queued_taken[port][QUEUE_DEPTH-1] < sim_cycle - 1) full = port;
    end
    if (full < 0) return;
    ready_full_checks++;
    if (mac_grant_ready === 1'b1)
      fail($sformatf("mac_grant_ready high while port %0d holds %0d grants whose run-in has not begun", full,
                     queued_runin[full].size()));
  endtask

  task automatic note_grant(input grant_t grant);
    int lead = (int'(grant.start) - timebase_model + 65536) % 65536;
    int runin = sim_cycle + lead - RUNIN;
    if (lead < 32 || lead > 32767 || grant.len == 0 || grant.blocks == 0 || !port_enabled[grant.port]) return;
    if (runin >= queued_end[grant.port] + 4) begin
      queued_runin[grant.port].push_back(runin);
      queued_taken[grant.port].push_back(sim_cycle);
    end
    if (runin + RUNIN + int'(grant.len) > queued_end[grant.port])
      queued_end[grant.port] = runin + RUNIN + int'(grant.len);
  endtask

  task automatic check_grant_transfer(input bit quiet);
    if (mac_grant_ready === 1'b1 && quiet) fail_repeated(quiet_errors, "mac_grant_ready high during a clk_smp reset");
    if (!quiet) check_queue_room();
    if (mac_grant_valid && mac_grant_ready !== 1'b1) ready_low_cycles++;
    if (mac_grant_valid && mac_grant_ready === 1'b1 && grant_queue.size() > 0) begin
      note_grant(grant_queue.pop_front());
      grants_taken++;
      if (grants_since_reset < 16'hFFFF) grants_since_reset++;
      if (probe_grant_issue >= 0 && probe_grant_wait < 0) probe_grant_wait = case_cycle - probe_grant_issue;
    end
  endtask

  always @(posedge clk_smp) begin
    bit quiet;
    sim_cycle++;

    // reset window: from the second cycle of the reset to two cycles after its release
    if (!rst_smp_n) begin
      smp_low_run++;
      smp_low_cycles++;
      smp_since_release = 0;
    end else begin
      smp_low_run = 0;
      smp_since_release++;
    end
    if (smp_low_run >= 3) smp_reset_acted = 1;
    quiet = smp_reset_acted && (smp_low_run >= 2 || (rst_smp_n && smp_since_release <= 2));

    check_feedthrough();
    if (smp_reset_acted) begin
      check_grant_transfer(quiet);
      check_lanes(quiet);
      check_reports(quiet);
    end

    if (!rst_smp_n) timebase_model = 0;
    else if (mac_tsync) begin
      timebase_model = 0;
      tsync_seen++;
    end else timebase_model = (timebase_model + 1) % 65536;

    drive_next_cycle();

    if (sim_cycle - case_start_cycle > case_length + DRAIN_LIMIT + WATCHDOG_CYCLES) begin
      fail("watchdog: the run did not finish");
      finish_run();
    end
  end

  // X or Z on a control output after reset is caught in the four-state simulator; two-state runs pass it.
  always @(posedge clk_smp)
    if (smp_reset_acted)
      assert (!$isunknown({lane_valid, det_valid, mac_grant_ready}))
      else begin
        if (x_errors++ < 4)
          $error("X or Z on a lane valid, detP_valid or mac_grant_ready at case cycle %0d", case_cycle);
        errors++;
      end

  // CLK_CFG MONITOR
  always @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      cfg_low_edges++;
      cfg_since_release = 0;
    end else begin
      cfg_low_edges = 0;
      cfg_since_release++;
    end
    if (cfg_low_edges >= 3) cfg_reset_acted = 1;
    if (cfg_reset_acted) begin
      assert (!$isunknown(cfg_ack))
      else begin
        if (x_errors++ < 4) $error("X or Z on cfg_ack at case cycle %0d", case_cycle);
        errors++;
      end
      if (cfg_low_edges >= 2 && cfg_ack !== 1'b0) fail_repeated(quiet_errors, "cfg_ack high during a clk_cfg reset");
      if (rst_cfg_n && cfg_since_release > 2 && cfg_ack === 1'b1 && !cfg_busy)
        fail("cfg_ack high with no access open");
    end
  end

  always @(negedge rst_cfg_n) begin
    cfg_resets++;
    cfg_lowered_known = 0;
  end

  // REGISTER PORT TIMING
  function automatic string edge_span(input int first, input int last);
    if (first == last) return $sformatf("%0d", first);
    return $sformatf("%0d to %0d", first, last);
  endfunction

  // Windows in clk_cfg edges, from the clock ratio r = Tsmp / Tcfg. Done rises d + (SMP_SYNC_STAGES + 1) Tsmp
  // after the take edge and falls d + SMP_SYNC_STAGES Tsmp after the edge that lowers cfg_ack, where d is the time
  // to the next clk_smp edge, 0 < d < Tsmp. The clk_cfg synchronizer first samples done on edge k after that, so
  // cfg_ack rises on edge k + CFG_SYNC_STAGES and is seen one edge later, and the next take can follow on edge
  // k + CFG_SYNC_STAGES.
  task automatic set_access_windows();
    real ratio = period_ns / CFG_PERIOD_NS;
    ack_first = int'($floor((SMP_SYNC_STAGES + 1) * ratio)) + 1 + CFG_SYNC_STAGES + 1;
    ack_last = int'($ceil((SMP_SYNC_STAGES + 2) * ratio)) + CFG_SYNC_STAGES + 1;
    take_first = int'($floor(SMP_SYNC_STAGES * ratio)) + 1 + CFG_SYNC_STAGES;
    take_last = int'($ceil((SMP_SYNC_STAGES + 1) * ratio)) + CFG_SYNC_STAGES;
    $display("register port at r = %.4f: cfg_ack seen on edge %s after the take, next take on edge %s after it fell",
             ratio, edge_span(ack_first, ack_last), edge_span(take_first, take_last));
  endtask

  // Only cfg_ack is seen. When the request alone sets the take, cfg_ack is timed from it. When the close of the
  // previous access holds the request back, the take is found from cfg_ack through the acknowledge window and timed
  // from the edge on which cfg_ack fell.
  task automatic time_access(input string what, input int request_edge, input int ack_edge);
    int earliest, latest;
    if (request_edge + 1 >= cfg_lowered_edge + take_last) begin
      acks_timed++;
      if (ack_edge - request_edge - 1 < ack_first || ack_edge - request_edge - 1 > ack_last)
        fail_repeated(ack_timing_errors,
                      $sformatf("%s: cfg_ack seen on clk_cfg edge %0d after the take, window %s", what,
                                ack_edge - request_edge - 1, edge_span(ack_first, ack_last)));
    end else begin
      takes_timed++;
      earliest = request_edge + 1 > cfg_lowered_edge + take_first ? request_edge + 1 : cfg_lowered_edge + take_first;
      latest = cfg_lowered_edge + take_last;
      if (ack_edge - ack_first < earliest || ack_edge - ack_last > latest)
        fail_repeated(take_timing_errors,
                      $sformatf("%s: cfg_ack seen on clk_cfg edge %0d after it fell, so taken on edge %s, window %s",
                                what, ack_edge - cfg_lowered_edge,
                                edge_span(ack_edge - ack_last - cfg_lowered_edge,
                                          ack_edge - ack_first - cfg_lowered_edge),
                                edge_span(earliest - cfg_lowered_edge, latest - cfg_lowered_edge)));
    end
  endtask

  // REGISTER PORT REQUESTER
  task automatic cfg_access(input bit write, input logic [11:0] address, input logic [31:0] value,
                            output logic [31:0] data, output bit served);
    int waited = 0;
    int started = sim_cycle;
    int request_edge, ack_edge, resets, smp_low;
    bit timed;
    served = 0;
    data = '0;
    if (cfg_dead) return;

    // Back to back, the request goes out on the edge where the last cfg_ack was seen low, which is the earliest
    // that the protocol allows.
    if ($realtime != cfg_free_time) @(posedge clk_cfg);
    while (!rst_cfg_n) @(posedge clk_cfg);
    cfg_we <= write;
    cfg_addr <= address;
    cfg_wdata <= write ? value : '0;
    cfg_request <= 1'b1;
    cfg_busy = 1;
    taken_at_request = grants_taken;

    // Outside resets every access is timed. The first access after a reset of clk_cfg is left out, since it may
    // wait for an access that the reset cut.
    request_edge = cfg_edge();
    timed = cfg_lowered_known && rst_smp_n && smp_since_release > SMP_SETTLE_CYCLES;
    resets = cfg_resets;
    smp_low = smp_low_cycles;

    forever begin
      @(posedge clk_cfg or negedge rst_cfg_n);
      if (!rst_cfg_n) begin
        cfg_request <= 1'b0;
        cfg_busy = 0;
        return;
      end
      if (cfg_ack === 1'b1) break;
      if (rst_smp_n) waited++;
      if (waited > ACK_LIMIT) begin
        fail($sformatf("no cfg_ack within %0d clk_cfg cycles for %s %s", ACK_LIMIT, write ? "write" : "read",
                       reg_name(address)));
        cfg_request <= 1'b0;
        cfg_busy = 0;
        cfg_dead = 1;
        return;
      end
    end
    data = cfg_rdata;
    served = 1;
    taken_at_ack = grants_taken;
    cfg_accesses++;
    if (waited + 1 < cfg_ack_min) cfg_ack_min = waited + 1;
    if (waited + 1 > cfg_ack_max) cfg_ack_max = waited + 1;
    cfg_request <= 1'b0;

    ack_edge = cfg_edge();
    timed = timed && smp_low_cycles == smp_low && cfg_resets == resets;
    if (timed) time_access({write ? "write " : "read ", reg_name(address)}, request_edge, ack_edge);

    waited = 0;
    do begin
      @(posedge clk_cfg or negedge rst_cfg_n);
      if (!rst_cfg_n) begin
        cfg_busy = 0;
        return;
      end
      if (++waited > ACK_LIMIT) begin
        fail($sformatf("cfg_ack stays high after %s %s", write ? "write" : "read", reg_name(address)));
        cfg_dead = 1;
        break;
      end
    end while (cfg_ack !== 1'b0);
    cfg_busy = 0;
    cfg_free_time = $realtime;
    if (cfg_resets == resets) begin
      if (timed && cfg_edge() != ack_edge + 2)
        fail_repeated(ack_timing_errors,
                      $sformatf("%s %s: cfg_ack seen low %0d clk_cfg cycles after cfg_req fell, expected 2",
                                write ? "write" : "read", reg_name(address), cfg_edge() - ack_edge));
      cfg_lowered_edge = cfg_edge() - 1;
      cfg_lowered_known = 1;
    end
    if (sim_cycle - started > access_span_max) access_span_max = sim_cycle - started;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] data;
    bit served;
    cfg_access(1, address, value, data, served);
    if (!served && !cfg_dead) fail($sformatf("write of %s was not served", reg_name(address)));
    if (address == REG_SCRATCH && served) scratch_value = value;
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit served;
    cfg_access(0, address, '0, data, served);
    if (!served && !cfg_dead) fail($sformatf("read of %s was not served", reg_name(address)));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what = "");
    logic [31:0] data;
    reg_read(address, data);
    register_checks++;
    if (data !== expected && !cfg_dead)
      fail($sformatf("%s reads 0x%08h, expected 0x%08h%s", reg_name(address), data, expected,
                     what == "" ? "" : {" (", what, ")"}));
  endtask

  // The timebase model can lag the design by the reset synchronizer, so a read is judged against the span of the
  // access with a small margin.
  task automatic check_timebase(input string what);
    logic [31:0] data;
    int first, last, tsyncs, offset;
    first = timebase_model;
    tsyncs = tsync_seen;
    reg_read(REG_TIMEBASE, data);
    last = timebase_model;
    register_checks++;
    if (tsync_seen != tsyncs || cfg_dead) return;
    offset = (int'(data[15:0]) - first + 4 + 65536) % 65536;
    if (data[31:16] != 0 || offset > (last - first + 65536) % 65536 + 8)
      fail($sformatf("TIMEBASE reads 0x%08h, the timebase ran from %0d to %0d during the read (%s)", data,
                     first, last, what));
  endtask

  task automatic write_config();
    for (int port = 0; port < PORTS; port++) begin
      reg_write(port_reg(port, THRESHOLD), {12'd0, config_words[port][19:0]});
      reg_write(port_reg(port, CTRL), {24'd0, config_words[port][63:60], 3'd0, config_words[port][56]});
      port_enabled[port] = config_words[port][56];
    end
  endtask

  // REGISTER TESTS
  task automatic check_reset_values();
    reg_expect(REG_ID, ID_VALUE, "reset value");
    reg_expect(REG_SCRATCH, '0, "reset value");
    check_timebase("after reset");
    reg_expect(REG_GRANTS, '0, "reset value");
    for (int port = 0; port < PORTS; port++)
      for (int offset = CTRL; offset <= STATUS; offset++)
        reg_expect(port_reg(port, offset), reset_value(offset), "reset value");
  endtask

  task automatic check_read_write();
    logic [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5C3_5A3C, 32'h5A3C_A5C3};
    foreach (patterns[i]) begin
      reg_write(REG_SCRATCH, patterns[i]);
      reg_expect(REG_SCRATCH, patterns[i], "read back");
    end
    for (int port = 0; port < PORTS; port++) begin
      reg_write(port_reg(port, CTRL), '1);
      reg_write(port_reg(port, THRESHOLD), '1);
      reg_expect(port_reg(port, CTRL), 32'h0000_00F1, "all ones written");
      reg_expect(port_reg(port, THRESHOLD), 32'h000F_FFFF, "all ones written");
    end

    // distinct values in every port, read back after all are written
    for (int port = 0; port < PORTS; port++) begin
      reg_write(port_reg(port, CTRL), 32'((port + 3) << 4));
      reg_write(port_reg(port, THRESHOLD), 32'h0005_A5A5 ^ 32'(port * 32'h1_1111));
    end
    for (int port = 0; port < PORTS; port++) begin
      reg_expect(port_reg(port, CTRL), 32'((port + 3) << 4), "read back");
      reg_expect(port_reg(port, THRESHOLD), (32'h0005_A5A5 ^ 32'(port * 32'h1_1111)) & 32'h000F_FFFF, "read back");
    end
  endtask

  task automatic check_read_only();
    reg_write(REG_ID, 32'h0000_0000);
    reg_write(REG_TIMEBASE, 32'h0000_0000);
    reg_write(REG_GRANTS, 32'hFFFF_FFFF);
    for (int port = 0; port < PORTS; port++)
      for (int offset = LAST_INDEX; offset <= STATUS; offset++)
        if (offset != HIGH_WATER) reg_write(port_reg(port, offset), '1);

    reg_expect(REG_ID, ID_VALUE, "after a write");
    check_timebase("after a write");
    reg_expect(REG_GRANTS, '0, "after a write");
    for (int port = 0; port < PORTS; port++) begin
      reg_expect(port_reg(port, LAST_INDEX), '0, "after a write");
      reg_expect(port_reg(port, LAST_FRAC), '0, "after a write");
      reg_expect(port_reg(port, LAST_PEAK), '0, "after a write");
      reg_expect(port_reg(port, ARRIVAL), '0, "after a write");
      reg_expect(port_reg(port, STATUS), '0, "after a write");
    end
  endtask

  task automatic check_unmapped();
    logic [11:0] addresses [14] = '{12'h004, 12'h005, 12'h00F, 12'h0FF, 12'h10C, 12'h10F, 12'h17C, 12'h17F,
                                    12'h180, 12'h1FF, 12'h200, 12'h7FF, 12'h800, 12'hFFF};
    foreach (addresses[i]) reg_write(addresses[i], '1);
    foreach (addresses[i]) reg_expect(addresses[i], '0, "unmapped, after a write");
    reg_expect(REG_SCRATCH, scratch_value, "after writes to unmapped addresses");
    reg_expect(port_reg(0, CTRL), 32'h0000_0030, "after writes to unmapped addresses");
    reg_expect(port_reg(PORTS - 1, THRESHOLD), (32'h0005_A5A5 ^ 32'((PORTS - 1) * 32'h1_1111)) & 32'h000F_FFFF,
               "after writes to unmapped addresses");
  endtask

  task automatic check_last_burst();
    int row;
    logic [15:0] arrival;
    for (int port = 0; port < PORTS; port++) begin
      reg_expect(port_reg(port, STATUS), '0, "after the case");
      if (port_dets[port].size() == 0) begin
        for (int offset = LAST_INDEX; offset <= ARRIVAL; offset++)
          reg_expect(port_reg(port, offset), '0, "no burst");
        continue;
      end
      row = port_dets[port][port_dets[port].size() - 1];
      arrival = expect_det[row][75:60] + 16'd1 - 16'(int'(config_words[port][63:60]) * PREAMBLE_PERIOD);
      reg_expect(port_reg(port, LAST_INDEX), {16'd0, expect_det[row][75:60]}, "last burst");
      reg_expect(port_reg(port, LAST_FRAC), {26'd0, expect_det[row][59:54]}, "last burst");
      reg_expect(port_reg(port, LAST_PEAK), {12'd0, expect_det[row][53:34]}, "last burst");
      reg_expect(port_reg(port, ARRIVAL), {16'd0, arrival}, "last burst");
    end
  endtask

  // Two windows far ahead on the first enabled port: both wait in the queue, then the first one opens.
  task automatic check_status();
    int port = 0;
    int taken;
    logic [31:0] data;
    while (port < PORTS - 1 && !config_words[port][56]) port++;
    grant_queue.push_back('{port: 3'(port), start: 16'(timebase_model + 400), len: 12'd100, blocks: 12'd1});
    grant_queue.push_back('{port: 3'(port), start: 16'(timebase_model + 700), len: 12'd100, blocks: 12'd1});
    grants_offered += 2;
    while (grant_queue.size() > 0) @(posedge clk_smp);
    taken = case_cycle;
    repeat (8) @(posedge clk_smp);
    reg_expect(port_reg(port, STATUS), 32'h0000_0002, "two grants queued");
    wait (case_cycle >= taken + 440);
    reg_read(port_reg(port, STATUS), data);
    register_checks++;
    if (data[31:4] != 0 || data[3] != 1'b1 || data[2:0] > 3'd2)
      fail($sformatf("STATUS[%0d] reads 0x%08h with a window open and one grant queued", port, data));
    wait (case_cycle >= taken + 840);
    reg_expect(port_reg(port, STATUS), '0, "both windows closed");
  endtask

  // A stream of late grants is counted in LATE[0] in every cycle while the counter is cleared. The count read
  // afterwards must lie between the grants taken after cfg_ack and those taken after cfg_req, so the clear
  // landed once, inside the access.
  task automatic check_clear_once();
    int request_mark, ack_mark;
    logic [31:0] data;
    for (int k = 0; k < 240; k++) grant_queue.push_back('{port: 3'd0, start: 16'd0, len: 12'd0, blocks: 12'd1});
    grants_offered += 240;
    repeat (60) @(posedge clk_smp);
    reg_write(port_reg(0, LATE), '1);
    request_mark = taken_at_request;
    ack_mark = taken_at_ack;
    while (grant_queue.size() > 0) @(posedge clk_smp);
    repeat (16) @(posedge clk_smp);
    reg_read(port_reg(0, LATE), data);
    register_checks++;
    if (int'(data) < grants_taken - ack_mark || int'(data) > grants_taken - request_mark + 8)
      fail($sformatf("LATE[0] counts %0d after a clear amid late grants: %0d taken after cfg_ack, %0d after cfg_req",
                     data, grants_taken - ack_mark, grants_taken - request_mark));
  endtask

  // Counters are cleared one at a time, and those not yet cleared must keep their counts. An empty grant to
  // every port first makes sure that no LATE counter reads 0.
  task automatic check_counter_clear();
    logic [31:0] counts [LATE+1];
    for (int port = 0; port < PORTS; port++)
      grant_queue.push_back('{port: 3'(port), start: 16'd0, len: 12'd0, blocks: 12'd1});
    grants_offered += PORTS;
    while (grant_queue.size() > 0) @(posedge clk_smp);
    repeat (16) @(posedge clk_smp);

    for (int port = 0; port < PORTS; port++) begin
      for (int offset = BURSTS; offset <= LATE; offset++) reg_read(port_reg(port, offset), counts[offset]);
      for (int offset = BURSTS; offset <= LATE; offset++) begin
        reg_write(port_reg(port, offset), 32'h0000_1234);
        reg_expect(port_reg(port, offset), '0, "after a clearing write");
        for (int other = offset + 1; other <= LATE; other++)
          reg_expect(port_reg(port, other), counts[other],
                     $sformatf("after a clear of %s", reg_name(port_reg(port, offset))));
      end
    end
    for (int port = 0; port < PORTS; port++) begin
      reg_write(port_reg(port, HIGH_WATER), '0);
      reg_expect(port_reg(port, HIGH_WATER), '0, "cleared with the port idle");
    end
  endtask

  // Every idle port gets a window, a grant whose run-in would begin before that window closes, and a window
  // after it. The middle grant must leave the head of its queue as LATE, and the queue must go on to the third.
  // A port that is disabled or still holds a grant of the case is left out.
  task automatic check_late_chain();
    logic [31:0] late [PORTS];
    logic [31:0] noburst [PORTS];
    logic [31:0] status;
    bit idle [PORTS];
    int issued, first;
    for (int port = 0; port < PORTS; port++) begin
      reg_read(port_reg(port, STATUS), status);
      idle[port] = port_enabled[port] && status == '0;
      if (idle[port]) begin
        reg_read(port_reg(port, LATE), late[port]);
        reg_read(port_reg(port, NOBURST), noburst[port]);
      end
    end

    issued = case_cycle;
    first = timebase_model + 200;
    for (int port = 0; port < PORTS; port++)
      if (idle[port]) begin
        grant_queue.push_back('{port: 3'(port), start: 16'(first + 4 * port), len: 12'd20, blocks: 12'd1});
        grant_queue.push_back('{port: 3'(port), start: 16'(first + 4 * port + 20 + RUNIN / 2), len: 12'd8,
                                blocks: 12'd1});
        grant_queue.push_back('{port: 3'(port), start: 16'(first + 4 * port + 100), len: 12'd20, blocks: 12'd1});
        grants_offered += 3;
      end
    wait (case_cycle >= issued + 200 + 4 * PORTS + 160);

    for (int port = 0; port < PORTS; port++)
      if (idle[port]) begin
        reg_expect(port_reg(port, LATE), late[port] + 1, "one grant late behind a window");
        reg_expect(port_reg(port, NOBURST), noburst[port] + 2, "two windows around a late grant");
        reg_expect(port_reg(port, STATUS), '0, "after a late grant and the window behind it");
      end
  endtask

  // A block holds the ring from its first raw word up to the cycle in which its last beat is taken, so the
  // largest occupancy since the last clear is the longest hold, at most the ring. Blocks are matched to lane
  // beats as they were dealt: in stream order, one lane after another, the stream starting again at lane 0
  // after a reset of clk_smp.
  function automatic int longest_hold(input int port);
    int since = -1000000;
    int stream = 0;
    int previous = -1000000;
    int dealt [LANES];
    int row, first, lane, beat, hold, longest;
    foreach (smp_release_cycles[r]) if (smp_release_cycles[r] <= case_cycle) since = smp_release_cycles[r];
    foreach (dealt[l]) dealt[l] = 0;
    longest = 0;
    for (int b = 0; b < port_delivering[port].size(); b++) begin
      row = port_delivering[port][b];
      first = int'(expect_det[row][99:76]);
      foreach (smp_reset_cycles[r]) if (smp_reset_cycles[r] > previous && smp_reset_cycles[r] <= first) stream = 0;
      previous = first;
      for (int block = 0; block < int'(expect_det[row][33:22]); block++) begin
        lane = port * LANES + stream % LANES;
        beat = BLOCK_BEATS * dealt[stream % LANES] + BLOCK_BEATS - 1;
        dealt[stream % LANES]++;
        stream++;
        if (beat >= beat_next[lane] || take_cycle[lane*MAX_BEATS + beat] < since) continue;
        hold = take_cycle[lane*MAX_BEATS + beat] - (first + BLOCK_WORDS * block) + 1;
        if (hold > longest) longest = hold;
      end
    end
    return longest > RING_WORDS ? RING_WORDS : longest;
  endfunction

  task automatic check_counters();
    logic [15:0] late;
    int hold;
    for (int port = 0; port < PORTS; port++) begin
      late = expect_counts[port][15:0] + 16'(extra_late[port]);
      reg_expect(port_reg(port, BURSTS), {16'd0, expect_counts[port][63:48]}, "end of case");
      reg_expect(port_reg(port, NOBURST), {16'd0, expect_counts[port][47:32]}, "end of case");
      reg_expect(port_reg(port, OVERFLOW), {16'd0, expect_counts[port][31:16]}, "end of case");
      reg_expect(port_reg(port, LATE), {16'd0, late}, "end of case");
      hold = longest_hold(port);
      reg_expect(port_reg(port, HIGH_WATER), 32'(hold), "the longest hold of a block");
      high_waters = {high_waters, $sformatf(" %0d", hold)};
    end
    reg_expect(REG_GRANTS, 32'(grants_since_reset), "grants taken since the last reset");
  endtask

  // RESET OF CLK_SMP IN THE CASE
  // After each RESET_SMP the first access goes out in the first clk_cfg cycle after rst_smp_n rises. Reset values
  // are then read while the CONFIG deadline leaves room, and the configuration is written again.
  task automatic serve_smp_resets();
    int reset_cycle, release_cycle, config_cycle, budget;
    int offsets [11] = '{CTRL, THRESHOLD, LAST_INDEX, LAST_FRAC, LAST_PEAK, ARRIVAL, BURSTS, NOBURST, OVERFLOW,
                         HIGH_WATER, STATUS};
    int reads;
    for (int e = 0; e < event_total; e++) begin
      if (events[e][103:96] != EV_RESET_SMP || events[e][15:0] == 0) continue;
      reset_cycle = int'(events[e][127:104]);
      release_cycle = reset_cycle + int'(events[e][15:0]);
      config_cycle = -1;
      for (int c = e + 1; c < event_total; c++)
        if (events[c][103:96] == EV_CONFIG) begin
          config_cycle = int'(events[c][127:104]);
          break;
        end
      if (config_cycle < 0) fail($sformatf("RESET_SMP at cycle %0d has no CONFIG event after it", reset_cycle));

      wait (case_cycle >= release_cycle);
      reg_expect(REG_SCRATCH, '0, "first access after a clk_smp reset");
      scratch_value = '0;
      reads = 0;
      for (int k = 0; k < PORTS * 11; k++) begin
        budget = config_cycle - case_cycle - (2 * PORTS + 3) * access_span_max;
        if (config_cycle >= 0 && budget < 0) break;
        reg_expect(port_reg(k % PORTS, offsets[k / PORTS]), reset_value(offsets[k / PORTS]), "after a clk_smp reset");
        reads++;
      end
      $display("reset of clk_smp at case cycle %0d: %0d of %0d port registers read back at reset value",
               reset_cycle, reads, PORTS * 11);
      write_config();
      reconfig_done = 1;
      reconfig_cycle = case_cycle;
      if (config_cycle >= 0 && reconfig_cycle > config_cycle)
        fail($sformatf("configuration written again only at cycle %0d, CONFIG is at %0d", reconfig_cycle,
                       config_cycle));
    end
  endtask

  // RESET OF CLK_CFG IN MID-ACCESS
  // A write is cut by a reset of clk_cfg, and the access after it goes out in the first clk_cfg cycle after
  // rst_cfg_n rises. The cut write must land once or not at all: if its cfg_ack was already seen it must have
  // landed, and it must not land after the next write.
  task automatic cut_write(input logic [11:0] address, input logic [31:0] value, input int delay, output bit acked);
    logic [31:0] unused;
    fork
      cfg_access(1, address, value, unused, acked);
      begin
        wait (cfg_request === 1'b1);
        repeat (delay) @(posedge clk_cfg);
        #1.1 cfg_trial_reset = 1'b1;
      end
    join
    repeat (3) @(posedge clk_cfg);
    #2.2 cfg_trial_reset = 1'b0;
  endtask

  task automatic settle_cut(input logic [31:0] value, input logic [31:0] old, input bit acked);
    logic [31:0] data;
    bit served;
    cut_trials++;
    if (acked) cut_applied++;
    cfg_access(0, REG_SCRATCH, '0, data, served);
    if (!served) fail("the read of SCRATCH in the first clk_cfg cycle after a reset was not served");
    else if (data !== value && (acked || data !== old))
      fail($sformatf("SCRATCH reads 0x%08h after a write of 0x%08h was cut%s, expected %s", data, value,
                     acked ? " after its cfg_ack" : "", acked ? "the write" : $sformatf("it or 0x%08h", old)));
    reg_write(REG_SCRATCH, ~value);
    repeat (4) @(posedge clk_cfg);
    reg_expect(REG_SCRATCH, ~value, "a cut write must not land later");
  endtask

  task automatic cut_scratch_writes();
    logic [31:0] value, old, unused;
    bit acked;
    int reset_cycle, release_cycle;

    // the case's own resets, each timed to land a cycle or two into a write
    for (int e = 0; e < event_total; e++) begin
      if (events[e][103:96] != EV_RESET_CFG || events[e][15:0] == 0) continue;
      reset_cycle = int'(events[e][127:104]);
      release_cycle = reset_cycle + int'(events[e][15:0]);
      wait (case_cycle >= reset_cycle - int'(3 * CFG_PERIOD_NS / period_ns));
      value = 32'hC0DE_0000 | 32'(cut_trials);
      old = scratch_value;
      cfg_access(1, REG_SCRATCH, value, unused, acked);
      wait (case_cycle >= release_cycle);
      settle_cut(value, old, acked);
    end

    // then one reset for every clk_cfg cycle of a write
    wait (case_cycle >= 100);
    for (int delay = 0; delay <= cfg_ack_max + 1; delay++) begin
      value = 32'hC0DE_0000 | 32'(cut_trials);
      old = scratch_value;
      cut_write(REG_SCRATCH, value, delay, acked);
      settle_cut(value, old, acked);
    end
  endtask

  task automatic offer_zero_grant(input int port);
    grant_queue.push_back('{port: 3'(port), start: 16'd0, len: 12'd0, blocks: 12'd1});
    grants_offered++;
    extra_late[port]++;
    for (int c = 0; c < 200 && grant_queue.size() > 0; c++) @(posedge clk_smp);
    if (grant_queue.size() > 0) fail("a zero-length grant was not taken");
    repeat (16) @(posedge clk_smp);
  endtask

  // A counter clear cut by a reset of clk_cfg: LATE[0] reads its count or 0, and the next late grant adds one
  // to whichever it read.
  task automatic cut_counter_clear();
    logic [15:0] count;
    logic [31:0] data;
    bit acked, served;
    offer_zero_grant(0);
    count = expect_counts[0][15:0] + 16'(extra_late[0]);
    reg_expect(port_reg(0, LATE), {16'd0, count}, "before a cut clear");
    cut_write(port_reg(0, LATE), '0, cfg_ack_max / 2, acked);
    cut_trials++;
    if (acked) cut_applied++;
    cfg_access(0, port_reg(0, LATE), '0, data, served);
    if (!served) fail("the read of LATE[0] in the first clk_cfg cycle after a reset was not served");
    else if (data !== '0 && (acked || data !== {16'd0, count}))
      fail($sformatf("LATE[0] reads %0d after a cut clear, expected 0%s", data,
                     acked ? "" : $sformatf(" or %0d", count)));
    offer_zero_grant(0);
    reg_expect(port_reg(0, LATE), data + 1, "one count after a cut clear");
  endtask

  // RESET OF CLK_SMP AROUND AN ACCESS
  // rst_smp_n falls TRIAL_RESET_DELAY_NS after a clk_cfg edge and rises 2 to 7 clk_smp cycles later. An access whose
  // cfg_ack has risen before the reset is complete, so the reset clears its register and it is not applied again.
  // An access still waiting for cfg_ack when the reset ends is served once after it, against the reset values, and
  // its cfg_ack stays low until then.
  realtime trial_fall = 0.0, trial_release = 0.0, ack_rise = 0.0;
  int trials_acked = 0, trials_waiting = 0;

  always @(posedge cfg_ack) ack_rise = $realtime;

  task automatic trial_reset(input int cycles);
    #TRIAL_RESET_DELAY_NS;
    trial_fall = $realtime;
    trial_release = $realtime + cycles * period_ns;
    smp_trial_reset = 1'b1;
    #(cycles * period_ns) smp_trial_reset = 1'b0;
  endtask

  // One edge after cfg_ack was seen low the port is idle, and the block takes the request on the next edge.
  task automatic trial_request(input bit write, input logic [11:0] address, input logic [31:0] value);
    @(posedge clk_cfg);
    cfg_we <= write;
    cfg_addr <= address;
    cfg_wdata <= write ? value : '0;
    cfg_request <= 1'b1;
    cfg_busy = 1;
  endtask

  task automatic trial_wait_ack(input string what, output bit seen);
    int waited = 0;
    seen = 1;
    do begin
      @(posedge clk_cfg);
      if (++waited > ACK_LIMIT) begin
        fail($sformatf("no cfg_ack for the %s", what));
        cfg_request <= 1'b0;
        cfg_busy = 0;
        cfg_dead = 1;
        seen = 0;
        return;
      end
    end while (cfg_ack !== 1'b1);
  endtask

  task automatic trial_close(input string what);
    int waited = 0;
    while (cfg_ack !== 1'b0 && !cfg_dead) begin
      @(posedge clk_cfg);
      if (++waited > ACK_LIMIT) begin
        fail($sformatf("cfg_ack stays high after the %s", what));
        cfg_dead = 1;
      end
    end
    cfg_busy = 0;
    cfg_free_time = $realtime;
    cfg_lowered_known = 0;
  endtask

  function automatic logic [31:0] reset_value_at(input logic [11:0] address);
    return address == REG_SCRATCH ? '0 : reset_value(int'(address[3:0]));
  endfunction

  // The requester sees cfg_ack, the reset falls just after that edge, and cfg_req is held hold edges longer.
  task automatic acked_then_reset(input logic [11:0] address, input logic [31:0] value, input int cycles,
                                  input int hold);
    string what = $sformatf("write of 0x%08h to %s acknowledged, a clk_smp reset of %0d cycles, cfg_req held %0d more",
                            value, reg_name(address), cycles, hold);
    bit seen;
    if (cfg_dead) return;
    trial_request(1, address, value);
    trial_wait_ack(what, seen);
    if (!seen) return;

    fork
      trial_reset(cycles);
    join_none
    if (hold == 0) cfg_request <= 1'b0;
    for (int k = 1; k <= hold + 1; k++) begin
      @(posedge clk_cfg);
      if (cfg_ack !== 1'b1)
        fail($sformatf("cfg_ack low %0d clk_cfg edges after it was seen, before cfg_req was sampled low (%s)", k,
                       what));
      if (k == hold) cfg_request <= 1'b0;
    end
    @(posedge clk_cfg);
    if (cfg_ack !== 1'b0) fail($sformatf("cfg_ack still high two clk_cfg edges after cfg_req fell (%s)", what));
    trial_close(what);
    trials_acked++;

    wait (!smp_trial_reset);
    reg_expect(address, reset_value_at(address), what);
    if (address == REG_SCRATCH) scratch_value = '0;
  endtask

  // The reset falls just after clk_cfg edge fall_edge, counted from the edge after which cfg_req rose, which is
  // before cfg_ack can rise.
  task automatic waiting_across_reset(input bit write, input logic [11:0] address, input logic [31:0] value,
                                      input int fall_edge, input int cycles);
    string what = $sformatf("%s, with a clk_smp reset of %0d cycles from clk_cfg edge %0d of the access",
                            write ? $sformatf("write of 0x%08h to %s", value, reg_name(address)) :
                                    $sformatf("read of %s", reg_name(address)), cycles, fall_edge);
    logic [31:0] data;
    bit seen;
    if (cfg_dead) return;
    if (!write) reg_write(address, value);
    trial_request(write, address, value);
    fork
      begin
        repeat (fall_edge) @(posedge clk_cfg);
        trial_reset(cycles);
      end
    join_none
    trial_wait_ack(what, seen);
    if (!seen) return;
    data = cfg_rdata;
    if (ack_rise <= trial_release)
      fail($sformatf("cfg_ack rose at %.3f ns, and the clk_smp reset lasted from %.3f to %.3f ns (%s)", ack_rise,
                     trial_fall, trial_release, what));
    cfg_request <= 1'b0;
    trial_close(what);
    trials_waiting++;

    if (write) reg_expect(address, value, what);
    else if (data !== reset_value_at(address)) begin
      register_checks++;
      fail($sformatf("%s: read 0x%08h, expected the reset value 0x%08h", what, data, reset_value_at(address)));
    end
    if (address == REG_SCRATCH) scratch_value = write ? value : '0;
  endtask

  // Each phase moves clk_cfg's edges TRIAL_PHASE_STEP_NS later against clk_smp's.
  task automatic reset_around_access();
    int order = 0;
    for (int phase = 0; phase < TRIAL_PHASES; phase++) begin
      if (phase > 0) begin
        cfg_stretch = TRIAL_PHASE_STEP_NS;
        repeat (3) @(posedge clk_cfg);
      end
      for (int cycles = TRIAL_RESET_SHORTEST; cycles <= TRIAL_RESET_LONGEST; cycles++) begin
        for (int hold = 0; hold <= 2; hold++)
          if ((cycles + hold + phase) % 2 == 0) acked_then_reset(port_reg(1, CTRL), TRIAL_CTRL, cycles, hold);
          else acked_then_reset(REG_SCRATCH, 32'h5C00_0000 | 32'(order++), cycles, hold);
        for (int fall_edge = 0; fall_edge < 4; fall_edge++)
          if ((cycles + fall_edge + phase) % 2 == 0)
            waiting_across_reset(0, port_reg(1, CTRL), TRIAL_CTRL, fall_edge, cycles);
          else if (phase % 2 == 0) waiting_across_reset(1, port_reg(1, CTRL), TRIAL_CTRL, fall_edge, cycles);
          else waiting_across_reset(1, REG_SCRATCH, 32'h5C00_0000 | 32'(order++), fall_edge, cycles);
      end
    end
  endtask

  // FIGURES
  // Lane samples per cycle: every lane of a port is timed from its first to its last beat of a long burst, and
  // the four lane rates are added, so the ramp in and out of the four-lane stagger does not count as a gap.
  task automatic measure_samples_per_cycle();
    int first, last, count, lo, hi, total;
    real rate, port_rate;
    for (int port = 0; port < PORTS; port++) begin
      if (port_backpressured[port]) continue;
      port_rate = -1.0;
      for (int b = 0; b < burst_first_take[port].size() && b < burst_last_take[port].size(); b++) begin
        first = burst_first_take[port][b];
        last = burst_last_take[port][b];
        total = 0;
        rate = 0.0;
        for (int l = 0; l < LANES; l++) begin
          count = 0;
          lo = -1;
          hi = -1;
          for (int k = 0; k < beat_next[port*LANES + l]; k++)
            if (take_cycle[(port*LANES + l)*MAX_BEATS + k] >= first &&
                take_cycle[(port*LANES + l)*MAX_BEATS + k] <= last) begin
              if (lo < 0) lo = take_cycle[(port*LANES + l)*MAX_BEATS + k];
              hi = take_cycle[(port*LANES + l)*MAX_BEATS + k];
              count++;
            end
          total += count;
          if (count > 0) rate += 4.0 * count / (hi - lo + 1);
        end
        if (total / 32 < LONG_BURST_BLOCKS) continue;
        $display("port %0d: burst of %0d blocks over cycles %0d to %0d, %.3f lane samples per cycle", port,
                 total / 32, first, last, rate);
        if (port_rate < 0.0 || rate < port_rate) port_rate = rate;
      end
      if (port_rate >= 0.0 && (samples_per_cycle < 0.0 || port_rate < samples_per_cycle))
        samples_per_cycle = port_rate;
    end
  endtask

  // Buffer capacity: with every lane stalled, a burst cut after D blocks held between 8D and 8D + 7 raw words from
  // the word of payload sample 0 (one more when it starts off word position 0). HIGH_WATER must fall in that
  // range, and 16 times it gives the samples held.
  task automatic measure_buffer_samples();
    logic [31:0] high_water;
    int row, blocks, position, lo, hi, found;
    for (int port = 0; port < PORTS; port++) begin
      found = -1;
      for (int b = 0; b < port_delivering[port].size(); b++) begin
        row = port_delivering[port][b];
        if (expect_det[row][21] && b < burst_first_take[port].size() && b < burst_last_take[port].size()) found = b;
      end
      if (found < 0) continue;
      row = port_delivering[port][found];
      blocks = 0;
      for (int l = 0; l < LANES; l++)
        for (int k = 0; k < beat_next[port*LANES + l]; k++)
          if (take_cycle[(port*LANES + l)*MAX_BEATS + k] >= burst_first_take[port][found] &&
              take_cycle[(port*LANES + l)*MAX_BEATS + k] <= burst_last_take[port][found] &&
              expect_beats[(port*LANES + l)*MAX_BEATS + k][104])
            blocks++;
      position = (int'(expect_det[row][75:60]) + 1) % 16;
      lo = 8 * blocks + (position != 0);
      hi = lo + 7;
      reg_read(port_reg(port, HIGH_WATER), high_water);
      $display("port %0d: cut burst at o = %0d delivered %0d blocks, so %0d to %0d words were held; HIGH_WATER %0d",
               port, position, blocks, lo, hi, high_water);
      if (int'(high_water) < lo || int'(high_water) > hi)
        fail($sformatf("HIGH_WATER[%0d] = %0d does not match %0d blocks delivered", port, high_water, blocks));
      else if (buffer_samples < 0 || 16 * int'(high_water) < buffer_samples)
        buffer_samples = 16 * int'(high_water);
    end
    if (buffer_samples < 0) fail("no cut burst to measure the buffer with");
  endtask

  // LANE LATENCY SPREAD
  // The ports are identical, so bursts found on an idle port differ in lane latency only by the wait for the
  // lane slot, whatever the phase of each port's slots. The spread needs no absolute bound, and still holds when
  // every port's payload path grows by the same number of cycles.
  task automatic check_latency_spread();
    int low = 1 << 30, high = -1, low_port = -1, high_port = -1, ports = 0;
    string text = "";

    for (int port = 0; port < PORTS; port++) begin
      if (idle_bursts[port] == 0) begin
        text = {text, " -"};
        continue;
      end
      ports++;
      text = {text, $sformatf(" %0d-%0d/%0d", idle_latency_min[port], idle_latency_max[port], idle_bursts[port])};
      if (idle_latency_min[port] < low) begin
        low = idle_latency_min[port];
        low_port = port;
      end
      if (idle_latency_max[port] > high) begin
        high = idle_latency_max[port];
        high_port = port;
      end
    end
    if (ports == 0) begin
      $display("  lane latency spread: no burst found its port idle, not checked");
      return;
    end

    lane_latency_spread = high - low;
    $display("  lane latency on an idle port, o = 0 plus one, lowest-highest/bursts by port:%s", text);
    $display("  lane latency spread: %0d cycles over %0d ports, at most %0d", lane_latency_spread, ports,
             SLOT_WAIT_SPAN);
    if (ports < 2)
      $display("  lane latency spread: only port %0d had a burst on an idle port, so no ports were compared", low_port);
    if (lane_latency_spread > SLOT_WAIT_SPAN)
      fail($sformatf("lane latency on an idle port runs from %0d cycles (port %0d) to %0d (port %0d), %0d apart",
                     low, low_port, high, high_port, lane_latency_spread));
  endtask

  // END OF CASE
  task automatic report_case();
    int missing = 0;
    for (int lane = 0; lane < LANE_COUNT; lane++)
      if (case_cycle >= 0 && beat_next[lane] < beat_total[lane]) begin
        missing += beat_total[lane] - beat_next[lane];
        fail($sformatf("lane %0d.%0d delivered %0d of %0d beats, next expected %s", lane / LANES, lane % LANES,
                       beat_next[lane], beat_total[lane], beat_text(expect_beats[lane*MAX_BEATS + beat_next[lane]])));
      end
    for (int port = 0; port < PORTS; port++)
      if (case_cycle >= 0 && det_next[port] < port_dets[port].size())
        fail($sformatf("det%0d gave %0d of %0d reports", port, det_next[port], port_dets[port].size()));
    if (grant_queue.size() > 0) fail($sformatf("%0d grants were never taken", grant_queue.size()));
    if (cfg_accesses > 0 && acks_timed == 0) fail("no cfg_ack was timed from its take");
    if (cfg_accesses > 0 && takes_timed == 0) fail("no take was timed from the close of the access before");
    if (ft_checked > 0 && (ft_max != 2 || ft_min != 2))
      fail($sformatf("feedthrough measured %0d to %0d cycles", ft_min, ft_max));

    $display("case %s: %0d cycles, clk_smp period %.3f ns", case_name, case_length, period_ns);
    $display("  lanes: %0d beats checked, %0d wrong, %0d extra, %0d missing", beats_checked, beat_mismatches,
             beats_extra, missing);
    $display("  detection: %0d reports checked, %0d wrong, %0d extra", dets_checked, det_mismatches, dets_extra);
    $display("  grants: %0d offered, %0d taken, %0d dropped by a reset; ready low in %0d cycles, %0d with a full queue",
             grants_offered, grants_taken, grants_flushed, ready_low_cycles, ready_full_checks);
    $display("  register port: %0d accesses, %0d values checked, ack after %0d to %0d clk_cfg cycles", cfg_accesses,
             register_checks, cfg_accesses > 0 ? cfg_ack_min : 0, cfg_ack_max);
    $display("  register port timing: %0d acknowledges timed from the take, %0d takes from the access before",
             acks_timed, takes_timed);
    if (smp_resets > 0)
      $display("  clk_smp resets: %0d, grant after the last one taken %0d cycles after it was offered", smp_resets,
               probe_grant_wait);
    if (cut_trials > 0)
      $display("  clk_cfg resets in mid-access: %0d, of which %0d had already seen cfg_ack", cut_trials,
               cut_applied);
    if (trials_acked + trials_waiting > 0)
      $display("  clk_smp resets around an access: %0d after cfg_ack was seen, %0d while it was awaited", trials_acked,
               trials_waiting);
    $display("  lane latency: %0d bursts timed, %0d behind a busy lane; offset latency over %0d reports",
             lane_latency_timed, lane_latency_untimed, dets_checked);
    check_latency_spread();
    $display("  feedthrough: %0d cycles checked", ft_checked);
    if (high_waters != "") $display("  HIGH_WATER by port:%s", high_waters);
    if (case_number == 0) begin
      if (lane_latency_max >= 0) $display("FIGURE lane_latency_cycles %0d", lane_latency_max);
      if (lane_latency_spread >= 0) $display("FIGURE lane_latency_spread_cycles %0d", lane_latency_spread);
      if (offset_latency_max >= 0) $display("FIGURE offset_latency_cycles %0d", offset_latency_max);
      if (ft_max >= 0) $display("FIGURE feedthrough_cycles %0d", ft_max);
      if (samples_per_cycle >= 0.0) $display("FIGURE samples_per_cycle %.3f", samples_per_cycle);
      if (buffer_samples >= 0) $display("FIGURE buffer_samples %0d", buffer_samples);
    end
    $display("case %s %s", case_name, errors == case_first_error ? "passed" :
             $sformatf("failed with %0d errors", errors - case_first_error));
  endtask

  task automatic finish_run();
    report_case();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // Everything that one case leaves behind is cleared here, so that the next one starts as after boot.
  task automatic clear_case();
    case_first_error = errors;
    case_start_cycle = sim_cycle;
    messages = 0;
    case_cycle = -1;
    case_armed = 0;
    case_over = 0;
    event_next = 0;
    smp_reset_left = 0;
    cfg_event_left = 0;
    last_activity = 0;
    smp_reset_cycles.delete();
    smp_release_cycles.delete();
    smp_resets = 0;

    grant_queue.delete();
    grants_offered = 0;
    grants_taken = 0;
    grants_since_reset = 0;
    grants_flushed = 0;
    probe_grant_issue = -1;
    probe_grant_wait = -1;
    ready_low_cycles = 0;
    ready_full_checks = 0;
    ready_random = '0;
    ready_fixed = '1;

    ft_errors = 0;
    x_errors = 0;
    quiet_errors = 0;
    ft_min = 1000;
    ft_max = -1;
    ft_checked = 0;

    foreach (beat_next[i]) begin
      beat_next[i] = 0;
      lane_messages[i] = 0;
      lane_pending[i] = 0;
      lane_held[i] = '0;
      offer_cycle[i] = 0;
      last_take[i] = -1000000;
      ready_state[i] = 32'd1;
      ready_probability[i] = 65536;
    end
    foreach (take_cycle[i]) take_cycle[i] = 0;
    beats_checked = 0;
    beat_mismatches = 0;
    beats_extra = 0;
    foreach (first_seen[p]) begin
      first_seen[p] = 0;
      last_seen[p] = 0;
      det_next[p] = 0;
      extra_late[p] = 0;
      port_backpressured[p] = 0;
      port_enabled[p] = 0;
      queued_runin[p].delete();
      queued_taken[p].delete();
      queued_end[p] = -1000000;
      port_dets[p].delete();
      port_delivering[p].delete();
      burst_first_take[p].delete();
      burst_last_take[p].delete();
      idle_latency_min[p] = 1 << 30;
      idle_latency_max[p] = -1;
      idle_bursts[p] = 0;
    end
    lane_latency_max = -1;
    lane_latency_timed = 0;
    lane_latency_untimed = 0;
    lane_latency_spread = -1;
    dets_checked = 0;
    det_mismatches = 0;
    dets_extra = 0;
    offset_latency_max = -1;

    cfg_accesses = 0;
    cfg_ack_min = 1 << 30;
    cfg_ack_max = 0;
    acks_timed = 0;
    takes_timed = 0;
    ack_timing_errors = 0;
    take_timing_errors = 0;
    register_checks = 0;
    scratch_value = '0;
    reconfig_done = 1;
    reconfig_cycle = -1;
    cut_trials = 0;
    cut_applied = 0;
    trials_acked = 0;
    trials_waiting = 0;
    samples_per_cycle = -1.0;
    high_waters = "";
    buffer_samples = -1;
  endtask

  // MAIN SEQUENCE
  // +case takes one case or several separated by commas, run one after another with both resets applied again
  // between them. Only the first case prints figures.
  initial begin : main
    string names;
    bit drained;

    foreach (rx_data[p]) rx_data[p] = '0;
    foreach (ft_history[d]) ft_history[d] = '0;
    if (!$value$plusargs("case=%s", names)) begin
      fail("no +case=NAME given");
      finish_run();
    end
    for (int from = 0, at = 0; at <= names.len(); at++)
      if (at == names.len() || names[at] == ",") begin
        if (at > from) case_list.push_back(names.substr(from, at - 1));
        from = at + 1;
      end

    for (case_number = 0; case_number < case_list.size(); case_number++) begin
      case_name = case_list[case_number];
      clear_case();
      case_dir = {"tests/cases/", case_name};
      load_case();
      if (errors > case_first_error) finish_run();

      // boot reset
      if (case_number > 0) begin
        @(posedge clk_cfg);
        #0.73 cfg_boot_reset = 1'b1;
        smp_boot_reset = 1;
      end
      repeat (4) @(posedge clk_cfg);
      #0.73 cfg_boot_reset = 1'b0;
      if (case_number == 0) set_access_windows();   // after time 0, once +period_ns has been read
      repeat (8) @(posedge clk_smp);
      smp_boot_reset = 0;
      repeat (8) @(posedge clk_smp);

      // set-up
      if (case_name == "top_registers") begin
        check_reset_values();
        check_read_write();
        check_read_only();
        check_unmapped();
      end
      reg_write(REG_SCRATCH, SCRATCH_MARK);
      write_config();
      if (cfg_dead) finish_run();

      // case
      @(posedge clk_smp);
      case_armed = 1;
      wait (case_cycle >= 0);
      serve_smp_resets();
      if (case_name == "top_reset_cfg") cut_scratch_writes();
      wait (case_over);

      // drain
      drained = 0;
      while (!drained && case_cycle < case_length + DRAIN_LIMIT) begin
        @(posedge clk_smp);
        drained = grant_queue.size() == 0 && case_cycle - last_activity > QUIET_CYCLES;
        for (int lane = 0; lane < LANE_COUNT; lane++)
          if (beat_next[lane] < beat_total[lane]) drained = 0;
        for (int port = 0; port < PORTS; port++)
          if (det_next[port] < port_dets[port].size()) drained = 0;
      end

      // end of case
      check_counters();
      measure_samples_per_cycle();
      if (case_name == "top_capacity_o0" || case_name == "top_capacity_o15") measure_buffer_samples();
      if (case_name == "top_registers") begin
        check_last_burst();
        check_status();
        check_clear_once();
        check_counter_clear();
      end
      if (case_name == "top_reset_cfg") cut_counter_clear();
      if (case_name == "top_grants") check_late_chain();
      if (case_name == "top_reset_smp") reset_around_access();
      repeat (QUIET_CYCLES) @(posedge clk_smp);
      if (case_number + 1 < case_list.size()) report_case();
      else finish_run();
    end
  end

endmodule

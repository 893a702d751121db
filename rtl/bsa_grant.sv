// MAC grant interface, timebase and the window queue of every port.
module bsa_grant
  import bsa_pkg::RUNIN;
(
  input  logic             clk_smp,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             mac_tsync,
  input  logic             mac_grant_valid,
  input  logic [2:0]       mac_grant_port,
  input  logic [15:0]      mac_grant_start,
  input  logic [11:0]      mac_grant_len,
  input  logic [11:0]      mac_grant_blocks,
  output logic             mac_grant_ready,
  input  logic [7:0]       port_enable,
  output logic [7:0]       win_arm,
  output logic [7:0]       win_open,
  output logic [7:0][11:0] win_blocks,
  output logic [15:0]      timebase,
  output logic             grant_taken,
  output logic [7:0][1:0]  late_events,
  output logic [7:0][2:0]  queue_count,
  output logic [7:0]       window_active
);

  localparam int ARM_WIDTH = $clog2(RUNIN);

  // A window is held as its arm tick, the ticks value two cycles before its first win_arm cycle. The checks see
  // a grant a cycle after its handshake, so its arm tick is ticks + lead - RUNIN - 3 there.
  localparam logic [16:0] ARM_OFFSET = 17'(RUNIN + 3);

  // A grant joins its queue three cycles after the handshake. With P = 128 a lead of 32 to 34 puts the first
  // decision before that, so such a grant is dropped as late at once.
  localparam logic [15:0] LEAD_FIRST = RUNIN + 5 > 32 ? 16'(RUNIN + 5) : 16'd32;

  // TIMEBASE
  logic [16:0] ticks;           // free-running, one bit wider than a lead

  always_ff @(posedge clk_smp) begin
    if (rst) begin
      ticks <= '0;
      timebase <= '0;
    end else begin
      ticks <= ticks + 17'd1;
      timebase <= mac_tsync ? 16'd0 : timebase + 16'd1;
    end
  end

  // HANDSHAKE
  logic        ready;
  logic        grant_valid;
  logic [2:0]  grant_port;
  logic [15:0] grant_start;
  logic [15:0] grant_timebase;
  logic [11:0] grant_length;
  logic [11:0] grant_blocks;

  always_ff @(posedge clk_smp) begin
    if (rst) begin
      grant_valid <= 1'b0;
    end else begin
      grant_valid <= mac_grant_valid & ready;
    end
  end

  // A grant taken with mac_tsync keeps the timebase of its own cycle.
  always_ff @(posedge clk_smp) begin
    grant_port <= mac_grant_port;
    grant_start <= mac_grant_start;
    grant_timebase <= timebase;
    grant_length <= mac_grant_len;
    grant_blocks <= mac_grant_blocks;
  end

  assign mac_grant_ready = ready;
  assign grant_taken = grant_valid;

  // CHECKS
  logic [15:0] lead;
  logic        usable;
  logic        new_valid;
  logic        new_accept;
  logic [2:0]  new_port;
  logic [16:0] new_arm;
  logic [11:0] new_length;
  logic [11:0] new_blocks;

  assign lead = grant_start - grant_timebase;
  assign usable = port_enable[grant_port] && grant_length != 12'd0 && grant_blocks != 12'd0;

  always_ff @(posedge clk_smp) begin
    if (rst) begin
      new_valid <= 1'b0;
      new_accept <= 1'b0;
    end else begin
      new_valid <= grant_valid;
      new_accept <= grant_valid & usable & (lead >= LEAD_FIRST) & (lead <= 16'd32767);
    end
  end

  always_ff @(posedge clk_smp) begin
    new_port <= grant_port;
    new_arm <= ticks + {1'b0, lead} - ARM_OFFSET;
    new_length <= grant_length;
    new_blocks <= grant_blocks;
  end

  // CHAIN CHECK
  // A grant whose run-in would begin before the port's latest window has closed is queued as late and is
  // dropped when it reaches the head. Ticks are 17 bits wide because a close tick can lie more than 2^15
  // cycles ahead.
  logic [7:0]       push;
  logic [7:0]       reject;
  logic [7:0]       busy;             // armed, open or queued
  logic [7:0]       room;

  // PORT SLICES
  for (genvar p = 0; p < 8; p++) begin : g_slice
    logic [3:0][15:0]     entry_arm;
    logic [3:0][11:0]     entry_length;
    logic [3:0][11:0]     entry_blocks;
    logic [3:0]           entry_late;
    logic [1:0]           head;
    logic [2:0]           count;
    logic [2:0]           reserved;    // queue entries taken, from the handshake on
    logic [2:0]           reserved_next;
    logic [2:0]           freed;
    logic                 taking;
    logic                 head_valid;
    logic                 start;
    logic                 started;     // first win_arm cycle
    logic                 closed;      // first cycle after the window
    logic [2:0]           late_held;   // dropped late grants that keep their entry until the window closes
    logic                 drop;
    logic                 pop;
    logic                 arm;
    logic                 open;
    logic [11:0]          blocks;
    logic [ARM_WIDTH-1:0] arm_left;
    logic [11:0]          open_left;
    logic [16:0]          close;       // earliest arm tick after the latest window
    logic [1:0]           late;        // LATE events, counted a cycle later
    /* verilator lint_off UNUSEDSIGNAL */
    logic [16:0]          close_margin;  // only its sign is used
    /* verilator lint_on UNUSEDSIGNAL */
    logic                 new_late;

    // Each slice compares the new grant with its own latest window, so no port select lies on this path.
    assign close_margin = new_arm - close;
    assign new_late = busy[p] & close_margin[16];

    assign push[p] = new_valid & new_accept & (new_port == 3'(p));
    assign reject[p] = new_valid & ~new_accept & (new_port == 3'(p));

    // Queue
    assign head_valid = count != 3'd0;
    assign drop = head_valid & entry_late[head];
    assign pop = start | drop;

    // Each entry has its own clock gate, opened only when a grant is written into it.
    for (genvar i = 0; i < 4; i++) begin : g_entry
      logic        entry_clock;
      logic [15:0] held_arm;
      logic [11:0] held_length;
      logic [11:0] held_blocks;
      logic        held_late;

      bsa_clock_gate u_gate (
        .clk         (clk_smp),
        .enable      (push[p] & ((head + count[1:0]) == 2'(i))),
        .reset       (1'b0),
        .test_enable (scan_en),
        .gated_clk   (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        held_arm <= new_arm[15:0];
        held_length <= new_length;
        held_blocks <= new_blocks;
        held_late <= new_late;
      end

      assign entry_arm[i] = held_arm;
      assign entry_length[i] = held_length;
      assign entry_blocks[i] = held_blocks;
      assign entry_late[i] = held_late;
    end

    always_ff @(posedge clk_smp) begin
      if (push[p] & ~new_late) begin
        close <= new_arm + {5'd0, new_length} + 17'(RUNIN);
      end
    end

    // Room
    // An entry is free again in the cycle after the run-in begins, or for a late grant in the cycle after the
    // window it collides with has closed. A grant that fails the checks holds an entry until it is rejected.
    assign freed = 3'(started) + 3'(reject[p]) + (closed ? late_held : 3'd0);
    assign reserved_next = reserved + 3'(grant_valid && grant_port == 3'(p)) - freed;
    assign taking = mac_grant_valid & ready & (mac_grant_port == 3'(p));
    assign room[p] = taking ? reserved_next < 3'd3 : reserved_next < 3'd4;

    always_ff @(posedge clk_smp) begin
      if (rst) begin
        start <= 1'b0;
        started <= 1'b0;
        closed <= 1'b0;
        late_held <= 3'd0;
        head <= 2'd0;
        count <= 3'd0;
        reserved <= 3'd0;
        late <= 2'd0;
      end else begin
        // The run-in is found a cycle ahead, so that the compare stays off the window and queue updates.
        start <= head_valid & ~entry_late[head] & (entry_arm[head] == ticks[15:0]);
        // A grant rejected by the checks and a late head can fall in the same cycle.
        late <= {reject[p] & drop, reject[p] ^ drop};
        started <= start;
        closed <= open & (open_left == 12'd1);
        late_held <= (closed ? 3'd0 : late_held) + 3'(drop);
        head <= head + 2'(pop);
        count <= count + 3'(push[p]) - 3'(pop);
        reserved <= reserved_next;
      end
    end

    // Window
    always_ff @(posedge clk_smp) begin
      if (rst) begin
        arm <= 1'b0;
        open <= 1'b0;
        blocks <= 12'd0;
      end else begin
        arm <= start | (arm & (arm_left != '0));
        open <= (arm & (arm_left == '0)) | (open & (open_left != 12'd1));
        if (start) begin
          blocks <= entry_blocks[head];
        end
      end
    end

    always_ff @(posedge clk_smp) begin
      if (start) begin
        arm_left <= ARM_WIDTH'(RUNIN - 1);
        open_left <= entry_length[head];
      end else begin
        if (arm) begin
          arm_left <= arm_left - 1'b1;
        end
        if (open) begin
          open_left <= open_left - 12'd1;
        end
      end
    end

    assign busy[p] = arm | open | head_valid;
    assign win_arm[p] = arm;
    assign win_open[p] = open;
    assign win_blocks[p] = blocks;
    assign late_events[p] = late;
    assign queue_count[p] = count;
    assign window_active[p] = arm | open;
  end

  // READY
  always_ff @(posedge clk_smp) begin
    if (rst) begin
      ready <= 1'b0;
    end else begin
      ready <= &room;
    end
  end

endmodule

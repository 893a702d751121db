// Burst queue, block dealer, read scheduler and lane stages of a port.
module bsa_launch (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             found,
  input  logic [7:0]       found_word,       // a0 mod 256
  input  logic [3:0]       found_offset,     // o
  input  logic [5:0]       found_frac,
  input  logic [11:0]      found_blocks,
  input  logic [7:0]       word_number,      // word in the capture register
  input  logic             enable,
  output logic             write_enable,
  output logic             read_enable,
  output logic [6:0]       read_address,
  output logic [3:0]       align_offset,
  input  logic [383:0]     aligned,
  output logic [3:0][95:0] lane_data,
  output logic [3:0]       lane_valid,
  output logic [3:0]       lane_sob,
  output logic [3:0]       lane_first,
  output logic [3:0]       lane_last,
  output logic [3:0][5:0]  lane_frac,
  input  logic [3:0]       lane_ready,
  output logic             accepted,         // found and queued
  output logic             overflow,         // one burst lost or cut
  output logic [7:0]       level
);

  localparam int LANES   = 4;
  localparam int DEPTH   = 4;   // dealt blocks per lane, enough to span the ring
  localparam int ENTRIES = 3;   // the burst in delivery and two waiting

  // Queue entries are named by one-hot pointers.
  function automatic logic [ENTRIES-1:0] next_entry(input logic [ENTRIES-1:0] entry);
    return {entry[ENTRIES-2:0], entry[ENTRIES-1]};
  endfunction

  // WRITE SIDE
  logic        full;
  logic        written;
  logic [31:0] history;   // history[j]: word w - 1 - j was written
  logic [32:0] recent;    // recent[j]: word w - j was written

  assign written      = enable & ~full;
  assign write_enable = written;
  assign recent       = {history, written};

  always_ff @(posedge clk)
    if (rst)
      history <= '0;
    else
      history <= {history[30:0], written};

  // ARRIVAL OF A BURST
  // A burst is found some 15 words after a0, so its first words are looked up in the history. The
  // bypass needs only the first block, by a table indexed by the lag. The run of written words from a0,
  // which the queue keeps, is counted in the next cycle.
  logic [7:0]  lag;                  // words from a0 to the word in the capture register
  logic [63:0] first_written [2];    // [o != 0][lag]: words a0 to a0 + 7 (+ 8) written
  logic        first_complete;

  assign lag = word_number - found_word;

  for (genvar span = 0; span < 64; span++) begin : g_first
    if (span >= 7 && span <= 32) begin : g_whole
      assign first_written[0][span] = &recent[span -: 8];
    end else begin : g_short
      assign first_written[0][span] = 1'b0;
    end
    if (span >= 8 && span <= 32) begin : g_whole_late
      assign first_written[1][span] = &recent[span -: 9];
    end else begin : g_short_late
      assign first_written[1][span] = 1'b0;
    end
  end

  assign first_complete = lag[7:6] == 2'd0 & first_written[found_offset != 4'd0][lag[5:0]];

  logic [ENTRIES-1:0] fresh;         // entry whose run is counted in this cycle
  logic [5:0]         fresh_lag;     // words from a0 to the word in the capture register
  logic               fresh_known;   // a0 is still in the history
  logic [32:0]        reversed;
  logic [32:0]        from_start;    // from_start[i]: word a0 + i was written, up to the current word
  logic [5:0]         fresh_run;
  logic               fresh_stopped;

  always_ff @(posedge clk) begin
    fresh_lag   <= lag[5:0] + 6'd1;
    fresh_known <= lag < 8'd32;
  end

  always_comb
    for (int index = 0; index <= 32; index++)
      reversed[index] = recent[32-index];

  assign from_start = fresh_known ? reversed >> (6'd32 - fresh_lag) : '0;

  always_comb begin
    fresh_run = 6'd33;
    for (int index = 32; index >= 0; index--)
      if (!from_start[index])
        fresh_run = 6'(index);
  end

  assign fresh_stopped = fresh_run <= fresh_lag;

  // BURST QUEUE
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_dealt;     // every block dealt, or the burst ended
  logic [ENTRIES-1:0] entry_stopped;
  logic [7:0]         entry_start  [ENTRIES];
  logic [3:0]         entry_offset [ENTRIES];
  logic [5:0]         entry_frac   [ENTRIES];
  logic [11:0]        entry_blocks [ENTRIES];
  logic [15:0]        entry_run    [ENTRIES];   // written words from a0 on
  logic [ENTRIES-1:0] queue_head;
  logic [ENTRIES-1:0] queue_tail;

  // LANE BLOCK LISTS
  // Each lane keeps the blocks dealt to it until their last beat is taken. Pointers, from the oldest:
  // taken (last beat not yet taken), land (next word to land), read (next word to read), tail.
  logic [7:0]                  fifo_start [LANES][DEPTH];
  logic [ENTRIES-1:0]          fifo_entry [LANES][DEPTH];
  logic [LANES-1:0][DEPTH-1:0] fifo_first;
  logic [LANES-1:0][DEPTH-1:0] fifo_last;
  logic [2:0]                  fifo_tail  [LANES];
  logic [2:0]                  fifo_taken [LANES];
  logic [2:0]                  fifo_land  [LANES];
  logic [2:0]                  fifo_read  [LANES];
  logic [2:0]                  read_word  [LANES];
  logic [2:0]                  land_word  [LANES];
  logic [1:0]                  read_tag   [LANES];
  logic [1:0]                  land_tag   [LANES];
  logic [LANES-1:0][DEPTH-1:0] fifo_live;
  logic [LANES-1:0]            lane_room;

  always_comb
    for (int lane = 0; lane < LANES; lane++) begin
      lane_room[lane] = 3'(fifo_tail[lane] - fifo_taken[lane]) != 3'd4;
      for (int slot = 0; slot < DEPTH; slot++)
        fifo_live[lane][slot] = {1'b0, 2'(slot - fifo_taken[lane][1:0])} < 3'(fifo_tail[lane] - fifo_taken[lane]);
    end

  // An entry stays until every block dealt from it has been taken, oldest first.
  logic [ENTRIES-1:0] referenced;
  logic               release_head;
  logic               queue_room;

  always_comb begin
    referenced = '0;
    for (int lane = 0; lane < LANES; lane++)
      for (int slot = 0; slot < DEPTH; slot++)
        if (fifo_live[lane][slot])
          referenced = referenced | fifo_entry[lane][slot];
  end

  assign release_head = |(queue_head & entry_valid & entry_dealt & ~referenced);
  assign queue_room   = ~&entry_valid | release_head;
  assign accepted     = found & queue_room;

  // DEALER
  // Deals the blocks of the port's stream in order to lanes 0, 1, 2, 3, each once it is complete. A burst
  // ends at its block count or before its first incomplete block. An idle dealer takes a found burst at
  // once, so the queue adds no cycle to the first block.
  logic [ENTRIES-1:0] dealer_entry;
  logic [11:0]        dealer_block;
  logic [1:0]         dealer_lane;     // lane of the next block of the stream
  logic [7:0]         current_start;
  logic [3:0]         current_offset;
  logic [11:0]        current_blocks;
  logic [15:0]        current_run;
  logic               current_stopped;
  logic               busy;
  logic               counting;        // the run of the burst is counted in this cycle
  logic [15:0]        block_end;       // offset of the block's last raw word from a0
  logic               complete;
  logic               incomplete;
  logic               at_end;
  logic               bypass;
  logic               deal;
  logic               finish;
  logic               cut;
  logic [7:0]         block_start;
  logic [7:0]         deal_start;
  logic [3:0]         deal_offset;
  logic [1:0]         previous_lane;
  logic [1:0]         previous_slot;

  always_comb begin
    current_start   = '0;
    current_offset  = '0;
    current_blocks  = '0;
    current_run     = '0;
    for (int entry = 0; entry < ENTRIES; entry++)
      if (dealer_entry[entry]) begin
        current_start  = entry_start[entry];
        current_offset = entry_offset[entry];
        current_blocks = entry_blocks[entry];
        current_run    = entry_run[entry];
      end
  end

  assign current_stopped = |(dealer_entry & entry_stopped);
  assign busy            = |(dealer_entry & entry_valid & ~entry_dealt);
  assign counting        = |(dealer_entry & fresh);

  assign block_end   = {1'b0, dealer_block, 3'b111} + 16'(current_offset != 4'd0);
  assign complete    = ~counting & current_run > block_end;
  assign incomplete  = ~counting & current_stopped & ~complete;
  assign at_end      = dealer_block == current_blocks;
  assign block_start = current_start + {dealer_block[4:0], 3'b000};

  assign bypass = accepted & ~busy & first_complete & found_blocks != 12'd0 & lane_room[dealer_lane];
  assign deal   = bypass | (busy & ~at_end & complete & lane_room[dealer_lane]);
  assign finish = busy & (at_end | incomplete);
  assign cut    = busy & ~at_end & incomplete;

  assign deal_start  = bypass ? found_word : block_start;
  assign deal_offset = bypass ? found_offset : current_offset;

  assign previous_lane = dealer_lane - 2'd1;
  assign previous_slot = 2'(fifo_tail[previous_lane] - 3'd1);

  // READ SCHEDULER
  // Lane p reads in the cycles where phase = p, one aligned word per slot, timed to land as its word
  // register empties. When the word that lands in the next cycle will find the register still held, the
  // lane reads that word again at once under a new tag, so a stall costs one slot and not two. A lane
  // with no block left to read takes a block that is dealt to it in the same cycle.
  logic [1:0]         phase;
  logic               late;
  logic [2:0]         source_pointer;
  logic [2:0]         source_word;
  logic [1:0]         source_tag;
  logic [ENTRIES-1:0] source_entry;
  logic               slot_idle;
  logic               issue;
  logic [6:0]         slot_address;
  logic [3:0]         slot_offset;
  logic [4:0]         flight_valid;
  logic [1:0]         flight_lane   [5];
  logic [1:0]         flight_tag    [5];
  logic [3:0]         flight_offset [3];
  logic [LANES-1:0]   lane_held_next;

  assign late = flight_valid[3] & flight_lane[3] == phase & flight_tag[3] == land_tag[phase] & lane_held_next[phase];

  assign source_pointer = late ? fifo_land[phase] : fifo_read[phase];
  assign source_word    = late ? land_word[phase] : read_word[phase];
  assign source_tag     = late ? land_tag[phase] + 2'd1 : read_tag[phase];
  assign source_entry   = fifo_entry[phase][source_pointer[1:0]];

  assign slot_idle    = source_pointer == fifo_tail[phase];
  assign issue        = ~slot_idle | (deal & dealer_lane == phase);
  assign slot_address = slot_idle ? deal_start[6:0] : fifo_start[phase][source_pointer[1:0]][6:0] + {4'd0, source_word};

  always_comb begin
    slot_offset = deal_offset;
    if (!slot_idle) begin
      slot_offset = '0;
      for (int entry = 0; entry < ENTRIES; entry++)
        if (source_entry[entry])
          slot_offset = entry_offset[entry];
    end
  end

  // READS IN FLIGHT
  // Stage 0 is the address at the macros, stage 4 the aligned word at the lanes.
  assign read_enable  = flight_valid[0];
  assign align_offset = flight_offset[2];

  always_ff @(posedge clk) begin
    flight_lane[0]   <= phase;
    flight_tag[0]    <= source_tag;
    flight_offset[0] <= slot_offset;
    for (int stage = 1; stage < 5; stage++) begin
      flight_lane[stage] <= flight_lane[stage-1];
      flight_tag[stage]  <= flight_tag[stage-1];
    end
    for (int stage = 1; stage < 3; stage++)
      flight_offset[stage] <= flight_offset[stage-1];
  end

  always_ff @(posedge clk)
    if (rst) begin
      flight_valid <= '0;
      read_address <= '0;
    end else begin
      flight_valid <= {flight_valid[3:0], issue};
      if (issue)
        read_address <= slot_address;
    end

  // LANDING
  // A word for a lane whose register is still held is dropped, and the lane reads again from it. Later
  // reads in flight for that lane carry a newer tag and are dropped as they land.
  logic [LANES-1:0] lane_free;
  logic [LANES-1:0] arrive;
  logic [LANES-1:0] load;
  logic [LANES-1:0] rewind;
  logic [LANES-1:0] block_taken;
  logic [LANES-1:0] word_sob;
  logic [LANES-1:0] word_first;
  logic [LANES-1:0] word_last;
  logic [LANES-1:0] word_end;
  logic [5:0]       word_frac [LANES];

  always_comb
    for (int lane = 0; lane < LANES; lane++) begin
      arrive[lane]     = flight_valid[4] & flight_lane[4] == 2'(lane) & flight_tag[4] == land_tag[lane];
      load[lane]       = arrive[lane] & lane_free[lane];
      rewind[lane]     = arrive[lane] & ~lane_free[lane];
      word_sob[lane]   = land_word[lane] == 3'd0;
      word_end[lane]   = land_word[lane] == 3'd7;
      word_first[lane] = word_sob[lane] & fifo_first[lane][fifo_land[lane][1:0]];
      word_last[lane]  = word_end[lane] & fifo_last[lane][fifo_land[lane][1:0]];
      word_frac[lane]  = '0;
      for (int entry = 0; entry < ENTRIES; entry++)
        if (fifo_entry[lane][fifo_land[lane][1:0]][entry])
          word_frac[lane] = entry_frac[entry];
    end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    bsa_lane u_lane (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .load        (load[lane]),
      .word        (aligned),
      .word_sob    (word_sob[lane]),
      .word_first  (word_first[lane]),
      .word_last   (word_last[lane]),
      .word_end    (word_end[lane]),
      .word_frac   (word_frac[lane]),
      .free        (lane_free[lane]),
      .held_next   (lane_held_next[lane]),
      .block_taken (block_taken[lane]),
      .lane_data   (lane_data[lane]),
      .lane_valid  (lane_valid[lane]),
      .lane_sob    (lane_sob[lane]),
      .lane_first  (lane_first[lane]),
      .lane_last   (lane_last[lane]),
      .lane_frac   (lane_frac[lane]),
      .lane_ready  (lane_ready[lane])
    );
  end

  // CONTROL STATE
  always_ff @(posedge clk)
    if (rst) begin
      phase        <= '0;
      entry_valid  <= '0;
      entry_dealt  <= '0;
      fresh        <= '0;
      queue_head   <= 3'b001;
      queue_tail   <= 3'b001;
      dealer_entry <= 3'b001;
      dealer_block <= '0;
      dealer_lane  <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        fifo_tail[lane]  <= '0;
        fifo_taken[lane] <= '0;
        fifo_land[lane]  <= '0;
        fifo_read[lane]  <= '0;
        read_word[lane]  <= '0;
        land_word[lane]  <= '0;
        read_tag[lane]   <= '0;
        land_tag[lane]   <= '0;
      end
    end else begin
      phase <= phase + 2'd1;

      // waiting bursts
      entry_valid <= entry_valid & ~(release_head ? queue_head : '0) | (accepted ? queue_tail : '0);
      entry_dealt <= entry_dealt & ~(accepted ? queue_tail : '0) | (finish ? dealer_entry : '0);
      fresh       <= accepted ? queue_tail : '0;
      if (release_head)
        queue_head <= next_entry(queue_head);
      if (accepted)
        queue_tail <= next_entry(queue_tail);

      // dealer
      if (deal) begin
        dealer_block           <= dealer_block + 12'd1;
        dealer_lane            <= dealer_lane + 2'd1;
        fifo_tail[dealer_lane] <= fifo_tail[dealer_lane] + 3'd1;
      end
      if (finish) begin
        dealer_entry <= next_entry(dealer_entry);
        dealer_block <= '0;
      end

      // reads
      if (issue) begin
        read_tag[phase]  <= source_tag + 2'd1;
        read_word[phase] <= source_word + 3'd1;
        fifo_read[phase] <= source_pointer + {2'd0, source_word == 3'd7};
      end
      if (late)
        land_tag[phase] <= land_tag[phase] + 2'd1;

      // landing and taking
      for (int lane = 0; lane < LANES; lane++) begin
        if (load[lane]) begin
          land_tag[lane]  <= land_tag[lane] + 2'd1;
          land_word[lane] <= land_word[lane] + 3'd1;
          if (word_end[lane])
            fifo_land[lane] <= fifo_land[lane] + 3'd1;
        end
        if (rewind[lane]) begin
          fifo_read[lane] <= fifo_land[lane];
          read_word[lane] <= land_word[lane];
          read_tag[lane]  <= land_tag[lane];
        end
        if (block_taken[lane])
          fifo_taken[lane] <= fifo_taken[lane] + 3'd1;
      end
    end

  // Runs count the written words from a0 until the first missed one.
  always_ff @(posedge clk)
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (fresh[entry]) begin
        entry_run[entry]     <= 16'(fresh_run);
        entry_stopped[entry] <= fresh_stopped;
      end else if (entry_valid[entry] && !entry_stopped[entry]) begin
        if (written)
          entry_run[entry] <= entry_run[entry] + 16'd1;
        else
          entry_stopped[entry] <= 1'b1;
      end
      if (accepted && queue_tail[entry]) begin
        entry_start[entry]  <= found_word;
        entry_offset[entry] <= found_offset;
        entry_frac[entry]   <= found_frac;
        entry_blocks[entry] <= found_blocks;
      end
    end

  // Block lists: a new block, and the last-block mark once its burst is seen to end.
  always_ff @(posedge clk) begin
    if (deal) begin
      fifo_start[dealer_lane][fifo_tail[dealer_lane][1:0]] <= deal_start;
      fifo_entry[dealer_lane][fifo_tail[dealer_lane][1:0]] <= dealer_entry;
      fifo_first[dealer_lane][fifo_tail[dealer_lane][1:0]] <= dealer_block == 12'd0;
      fifo_last[dealer_lane][fifo_tail[dealer_lane][1:0]]  <= 1'b0;
    end
    if (finish && dealer_block != 12'd0)
      fifo_last[previous_lane][previous_slot] <= 1'b1;
  end

  // AGES
  // Words from each holder's first word to the word at rx, counted in the holder and not from positions mod 256,
  // so that a block held far back is seen as far back however long it waits. An age stops at 511. A saturated age
  // that the dealer then lowers by 8 a block stays above 350, since at most 16 lane slots are free and each lane
  // frees at most one more every 32 cycles, so the ring stays full exactly while F is 128 words back or more.
  function automatic logic [8:0] older(input logic [8:0] age);
    return &age ? age : age + 9'd1;
  endfunction

  logic [8:0] entry_age [ENTRIES];
  logic [8:0] block_age;               // the dealer's block, from its second block on
  logic [8:0] deal_age;                // the dealer's block in this cycle
  logic [8:0] fifo_age  [LANES][DEPTH];

  always_comb begin
    deal_age = block_age;
    if (bypass)
      deal_age = {1'b0, lag} + 9'd1;
    else if (dealer_block == 12'd0)
      for (int entry = 0; entry < ENTRIES; entry++)
        if (dealer_entry[entry])
          deal_age = entry_age[entry];
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++)
      if (accepted && queue_tail[entry])
        entry_age[entry] <= {1'b0, lag} + 9'd2;
      else
        entry_age[entry] <= older(entry_age[entry]);
    if (deal)
      block_age <= deal_age - 9'd7;
    else
      block_age <= older(deal_age);
    for (int lane = 0; lane < LANES; lane++)
      for (int slot = 0; slot < DEPTH; slot++)
        if (deal && dealer_lane == 2'(lane) && fifo_tail[lane][1:0] == 2'(slot))
          fifo_age[lane][slot] <= older(deal_age);
        else
          fifo_age[lane][slot] <= older(fifo_age[lane][slot]);
  end

  // OLDEST NEEDED WORD
  // Holders: every dealt block not yet taken, the block at the dealer, and the first word of each waiting
  // burst. A block or burst that is already known to be incomplete holds nothing.
  logic [19:0] holding;
  logic [19:0] taken;
  logic [8:0]  age [20];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++)
      for (int slot = 0; slot < DEPTH; slot++) begin
        holding[DEPTH*lane+slot] = fifo_live[lane][slot];
        taken[DEPTH*lane+slot]   = block_taken[lane] & fifo_taken[lane][1:0] == 2'(slot);
        age[DEPTH*lane+slot]     = fifo_age[lane][slot];
      end
    holding[16] = busy & ~at_end & ~incomplete;
    taken[16]   = 1'b0;
    age[16]     = deal_age;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      holding[17+entry] = entry_valid[entry] & ~entry_dealt[entry] & ~dealer_entry[entry] &
                          (fresh[entry] | ~entry_stopped[entry] |
                           entry_run[entry] > 16'(entry_offset[entry] != 4'd0 ? 8 : 7));
      taken[17+entry]   = 1'b0;
      age[17+entry]     = entry_age[entry];
    end
  end

  bsa_occupancy u_occupancy (
    .clk     (clk),
    .rst     (rst),
    .holding (holding),
    .taken   (taken),
    .age     (age),
    .full    (full),
    .level   (level)
  );

  // OVERFLOW EVENTS
  // A found burst with no room, and a burst that is cut or dropped, can meet in one cycle. The second
  // waits, so each counts once.
  logic [1:0] overflow_waiting;
  logic [1:0] overflow_total;

  assign overflow_total = overflow_waiting + {1'b0, found & ~queue_room} + {1'b0, cut};
  assign overflow       = overflow_total != 2'd0;

  always_ff @(posedge clk)
    if (rst)
      overflow_waiting <= '0;
    else
      overflow_waiting <= overflow_total - 2'(overflow);

endmodule

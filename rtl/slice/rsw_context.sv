// One virtual stream with its NCO, ring position, epoch count, status and window of fetched words.
module rsw_context (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 shadow_enable,
  input  logic [1:0]           shadow_band,
  input  logic [36:0]          shadow_position,
  input  logic [28:0]          shadow_increment,
  input  logic                 shadow_increment_large,
  input  logic [15:0]          shadow_epoch,
  input  logic                 commit_full,
  input  logic                 commit_rate,
  input  logic [43:0]          band_wptr_value,
  input  logic [3:0]           band_wptr_live,
  input  logic [3:0]           band_wptr_filled,
  output logic                 pick_ready,
  input  logic                 pick_grant,
  output logic [5:0]           pick_branch,
  output logic [1:0]           pick_offset,
  output logic [3:0]           pick_slot,
  output logic                 pick_epoch,
  output logic                 fetch_want,
  input  logic                 fetch_grant,
  output logic [1:0]           fetch_band,
  output logic [10:0]          fetch_word,
  output logic [3:0]           fetch_slot,
  output logic                 fetch_generation,
  output logic [2:0]           fetch_urgency,
  input  logic                 return_hit,
  input  logic [8:0]           return_slot,  // one-hot
  input  logic                 return_generation,
  input  logic [31:0]          return_data,
  output logic [8:0][31:0]     slot_data,
  output logic [3:0]           status
);

  localparam int SLOTS = 9;

  typedef enum logic [1:0] {
    FREE   = 2'd0,
    FLYING = 2'd1,
    VALID  = 2'd2,
    STALE  = 2'd3
  } slot_state_t;

  // NCO AND STATUS STATE
  logic [36:0] position;          // 13 integer and 24 fraction bits, in samples
  logic [28:0] increment;         // at most 20.0 while running
  logic [1:0]  band;
  logic [15:0] epoch_length;      // 0 stands for 65536
  logic [15:0] epoch_count;       // outputs left in the epoch
  logic        running;
  logic        overrun;
  logic        band_reset;
  logic        increment_large;
  logic        position_overrun;  // first tap word was overrun last cycle
  logic [2:0]  urgency;

  // WINDOW STATE
  slot_state_t [SLOTS-1:0] slot_state;
  slot_state_t [SLOTS-1:0] slot_state_next;
  logic [SLOTS-1:0] head;           // one-hot, first tap word
  logic [SLOTS-1:0] tail;           // one-hot, next slot to claim
  logic             generation;
  logic [36:0]      cursor;         // position of the output being fetched
  logic [10:0]      request_word;
  logic [1:0]       request_offset; // request word minus the cursor's first word

  logic        commit;
  logic        stop;
  logic        drop;
  logic [10:0] write_pointer;
  logic        band_live;
  logic        band_filled;
  logic [10:0] position_word;
  logic        first_overrun;
  logic [2:0]  first_urgency;
  logic [36:0] position_next;
  logic        position_carry;
  logic [2:0]  position_advance;  // words passed by the next pick
  logic [1:0]  position_taps;     // words under the taps, 2 or 3
  logic [1:0]  free_count;
  logic [SLOTS-1:0] slot_valid;
  logic [SLOTS-1:0] slot_free;
  logic [SLOTS-1:0] freed;
  logic [SLOTS-1:0] head_next;
  logic        taps_available;
  logic [10:0] cursor_word;
  logic [36:0] cursor_next;
  logic        cursor_carry;
  logic [2:0]  cursor_advance;    // words passed by the next output
  logic [1:0]  cursor_taps;
  logic [10:0] cursor_past_taps;  // first word after the current output's taps
  logic        cursor_skip;       // the next output leaves a gap of unused words
  logic        covered;
  logic        last_word;
  logic        cursor_step;
  logic        request_readable;
  logic        request_far;
  logic        request_moved;
  logic        readable_held;     // request word was readable last cycle
  logic        far_held;          // and at least six words behind the writer
  logic        moved_held;        // request word changed at the last edge
  logic        requestable;
  logic [SLOTS-1:0] slot_written;

  // BAND POINTER
  assign write_pointer = band_wptr_value[11*band +: 11];
  assign band_live = band_wptr_live[band];
  assign band_filled = band_wptr_filled[band];

  // WINDOW DROP
  // Commits, overrun and band loss drop the window alike
  assign commit = commit_full || commit_rate;
  assign stop = running && (!band_live || position_overrun);
  assign drop = commit || stop;

  // RING RANGES
  assign position_word = position[36:26];

  rsw_ring_range u_range (
    .write_pointer   (write_pointer),
    .filled          (band_filled),
    .first_word      (position_word),
    .request_word    (request_word),
    .first_overrun   (first_overrun),
    .urgency         (first_urgency),
    .request_readable(request_readable),
    .request_far     (request_far)
  );

  // The range is registered to keep the subtraction out of the pick loop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_overrun <= 1'b0;
      urgency <= '0;
    end else begin
      position_overrun <= !commit && first_overrun;
      urgency <= first_urgency;
    end
  end

  // NCO STEP
  assign position_next = position + 37'(increment);
  assign position_carry = 1'((27'(position[25:0]) + 27'(increment[25:0])) >> 26);
  assign position_advance = increment[28:26] + 3'(position_carry);
  assign position_taps = (position[25:24] == 2'd0) ? 2'd2 : 2'd3;
  assign free_count = (position_advance < {1'b0, position_taps}) ? position_advance[1:0] : position_taps;

  // PICK
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_valid[s] = slot_state[s] == VALID;
      slot_free[s] = slot_state[s] == FREE;
    end
  end

  assign taps_available = ((slot_valid & head) != '0)
                       && ((slot_valid & {head[SLOTS-2:0], head[SLOTS-1]}) != '0)
                       && (position[25:24] == 2'd0 || (slot_valid & {head[SLOTS-3:0], head[SLOTS-1:SLOTS-2]}) != '0);

  assign pick_ready = running && !commit && band_live && !position_overrun && taps_available;
  assign pick_branch = position[23:18];
  assign pick_offset = position[25:24];
  assign pick_epoch = epoch_count == 16'd1;

  always_comb begin
    pick_slot = '0;
    for (int s = 0; s < SLOTS; s++) begin
      pick_slot |= head[s] ? 4'(s) : 4'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
      increment <= '0;
      band <= '0;
      epoch_length <= '0;
      epoch_count <= 16'd1;
    end else if (commit_full) begin
      position <= shadow_position;
      increment <= shadow_increment;
      band <= shadow_band;
      epoch_length <= shadow_epoch;
      epoch_count <= 16'd1;
    end else if (commit_rate) begin
      increment <= shadow_increment;
    end else if (pick_grant) begin
      position <= position_next;
      epoch_count <= pick_epoch ? epoch_length : epoch_count - 16'd1;
    end
  end

  // STATUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      overrun <= 1'b0;
      band_reset <= 1'b0;
      increment_large <= 1'b0;
    end else if (commit_full) begin
      running <= shadow_enable && !shadow_increment_large && band_live;
      overrun <= 1'b0;
      band_reset <= shadow_enable && !shadow_increment_large && !band_live;
      increment_large <= shadow_increment_large;
    end else if (commit_rate) begin
      if (shadow_increment_large) begin
        running <= 1'b0;
        increment_large <= 1'b1;
      end
    end else if (running && !band_live) begin
      running <= 1'b0;
      band_reset <= 1'b1;
    end else if (running && position_overrun) begin
      running <= 1'b0;
      overrun <= 1'b1;
    end
  end

  assign status = {increment_large, band_reset, overrun, running};

  // FETCH CURSOR
  // The cursor walks the coming outputs and asks, in rising order, for each word under their taps once
  assign cursor_word = cursor[36:26];
  assign cursor_next = cursor + 37'(increment);
  assign cursor_carry = 1'((27'(cursor[25:0]) + 27'(increment[25:0])) >> 26);
  assign cursor_advance = increment[28:26] + 3'(cursor_carry);
  assign cursor_taps = (cursor[25:24] == 2'd0) ? 2'd2 : 2'd3;
  assign cursor_past_taps = cursor_word + 11'(cursor_taps);
  assign cursor_skip = cursor_advance > {1'b0, cursor_taps};
  assign covered = request_offset == cursor_taps;
  assign last_word = request_offset == cursor_taps - 2'd1;

  // The range of the request word is registered to keep the subtraction away from the arbiter.
  // A request word moves by five words at most, so it is readable if the word before was six or more behind the writer.
  assign request_moved = drop || cursor_step || fetch_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readable_held <= 1'b0;
      far_held <= 1'b0;
      moved_held <= 1'b0;
    end else begin
      readable_held <= request_readable;
      far_held <= request_far && !drop;
      moved_held <= request_moved;
    end
  end

  assign requestable = moved_held ? far_held : readable_held;

  assign fetch_want = running && !drop && !covered && requestable && (slot_free & tail) != '0;
  assign fetch_band = band;
  assign fetch_word = request_word;
  assign fetch_generation = generation;
  assign fetch_urgency = urgency;

  always_comb begin
    fetch_slot = '0;
    for (int s = 0; s < SLOTS; s++) begin
      fetch_slot |= tail[s] ? 4'(s) : 4'd0;
    end
  end

  // Outputs whose words were all asked for are passed without a request
  assign cursor_step = running && !drop && (covered || (fetch_grant && last_word));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cursor <= '0;
      request_word <= '0;
      request_offset <= '0;
    end else if (commit_full) begin
      cursor <= shadow_position;
      request_word <= shadow_position[36:26];
      request_offset <= '0;
    end else if (drop) begin
      cursor <= position;
      request_word <= position_word;
      request_offset <= '0;
    end else if (cursor_step) begin
      cursor <= cursor_next;
      request_word <= cursor_skip ? cursor_next[36:26] : cursor_past_taps;
      request_offset <= cursor_skip ? 2'd0 : 2'(cursor_taps - cursor_advance[1:0]);
    end else if (fetch_grant) begin
      request_word <= request_word + 11'd1;
      request_offset <= request_offset + 2'd1;
    end
  end

  // SLOT STATES
  // A slot whose word is in flight at a drop stays claimed until that word returns, since one generation bit cannot tell two drops apart.
  // A word that returns in the cycle of a drop is taken first, so its slot ends free and not stale.
  always_comb begin
    freed = '0;
    for (int k = 0; k < 3; k++) begin
      if (2'(k) < free_count) begin
        freed |= (head << k) | (head >> (SLOTS - k));
      end
    end
    head_next = (head << free_count) | (head >> (SLOTS - 32'(free_count)));
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_state_next[s] = slot_state[s];
      if (return_hit && return_slot[s]) begin
        slot_state_next[s] = (slot_state[s] == FLYING) ? VALID : FREE;
      end
      if (pick_grant && freed[s]) begin
        slot_state_next[s] = FREE;
      end
      if (drop) begin
        slot_state_next[s] = (slot_state_next[s] == FLYING || slot_state_next[s] == STALE) ? STALE : FREE;
      end
      if (fetch_grant && tail[s]) begin
        slot_state_next[s] = FLYING;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_state <= {SLOTS{FREE}};
      head <= SLOTS'(1);
      tail <= SLOTS'(1);
      generation <= 1'b0;
    end else begin
      slot_state <= slot_state_next;

      if (drop) begin
        head <= tail;
      end else if (pick_grant) begin
        head <= head_next;
      end

      if (fetch_grant) begin
        tail <= {tail[SLOTS-2:0], tail[SLOTS-1]};
      end

      if (commit) begin
        generation <= ~generation;
      end
    end
  end

  // SLOT DATA
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic        slot_clk;
    logic [31:0] word_data;

    assign slot_written[s] = return_hit && return_slot[s] && slot_state[s] == FLYING;

    rsw_clock_gate u_gate (
      .clk        (clk),
      .enable     (slot_written[s]),
      .test_enable(scan_en),
      .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      word_data <= return_data;
    end

    assign slot_data[s] = word_data;
  end

  // CHECK ENABLE
  // The checks start once a reset has been seen low for four cycles, because a
  // random start can hold any state, the reset synchronizer's own flops included.
  logic [1:0] reset_cycles = 2'd0;
  logic       checks_armed = 1'b0;

  always @(posedge clk) begin
    reset_cycles <= rst_n ? 2'd0 : reset_cycles + {1'b0, reset_cycles != 2'd3};
    if (!rst_n && reset_cycles == 2'd3) checks_armed <= 1'b1;
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) $onehot(head) && $onehot(tail));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) return_hit |-> (return_slot & (slot_valid | slot_free)) == '0);
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) slot_written != '0 |-> return_generation == generation);
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) fetch_grant |-> fetch_want);

endmodule

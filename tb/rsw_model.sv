`timescale 1ns/1ps

package rsw_model_pkg;

  // SIZES
  localparam int SLICES = 4;
  localparam int CONTEXTS = 6;
  localparam int BANDS = 4;
  localparam int BRANCHES = 64;
  localparam int POINTER_WORDS = 2048;
  localparam int READ_LIMIT = 1008;
  localparam int AHEAD_FIRST = 2043;
  localparam int HELD_LIMIT = 10;
  localparam logic [31:0] INCR_LIMIT = 32'h1400_0000;

  // RING FRAME
  localparam logic [7:0] NODE_ADDRESS = 8'h52;
  localparam logic [7:0] COMMAND_WRITE = 8'h01;
  localparam logic [7:0] COMMAND_READ = 8'h02;
  localparam logic [7:0] STATUS_DONE = 8'h01;
  localparam logic [7:0] STATUS_LOST = 8'h02;
  localparam logic [7:0] STATUS_UNKNOWN = 8'h03;
  localparam int FRAME_BYTES = 19;

  // REGISTER MAP
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_BAND_ROUTE = 16'h0001;
  localparam logic [15:0] REG_BAND_STATUS = 16'h0002;
  localparam logic [31:0] ID_VALUE = 32'h5253_5701;
  localparam logic [31:0] BAND_ROUTE_RESET = 32'hE4E4_E4E4;
  localparam logic [11:0] CTX_CTRL = 12'h000;
  localparam logic [11:0] CTX_POS_FRAC = 12'h001;
  localparam logic [11:0] CTX_POS_INT = 12'h002;
  localparam logic [11:0] CTX_INCR = 12'h003;
  localparam logic [11:0] CTX_EPOCH = 12'h004;
  localparam logic [11:0] CTX_COMMIT = 12'h005;
  localparam logic [11:0] CTX_STATUS = 12'h006;
  localparam logic [11:0] COEF_LO = 12'hA00;
  localparam logic [11:0] COEF_HI = 12'hA01;
  localparam logic [11:0] COEF_WRITE = 12'hA02;
  localparam logic [11:0] COEF_CTRL = 12'hA03;
  localparam logic [11:0] SLICE_INFO = 12'hB00;

  // Bits kept by each shadow register, indexed by offset
  localparam logic [31:0] SHADOW_MASK [5] = '{32'h0000_0007, 32'h00FF_FFFF, 32'h0000_1FFF, 32'hFFFF_FFFF,
                                             32'h0000_FFFF};

  // STATUS BITS
  localparam logic [3:0] STATUS_RUNNING = 4'h1;
  localparam logic [3:0] STATUS_OVERRUN = 4'h2;
  localparam logic [3:0] STATUS_BAND_RESET = 4'h4;
  localparam logic [3:0] STATUS_TOO_LARGE = 4'h8;

  function automatic logic [15:0] slice_address(int slice, logic [11:0] offset);
    return {4'(slice + 1), offset};
  endfunction

  function automatic logic [15:0] context_address(int slice, int index, logic [11:0] offset);
    return {4'(slice + 1), 4'(index), offset[7:0]};
  endfunction

  // PSEUDO-RANDOM SOURCE
  // Own generator so that a seed gives the same run in every simulator.
  class random_source;
    logic [63:0] state;

    function new(longint unsigned seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (seed * 64'd6364136223846793005);
      if (state == 0) state = 64'd1;
      void'(next());
      void'(next());
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32] ^ state[31:0];
    endfunction

    function int range(int low, int high);
      logic [31:0] value;
      value = next();
      return low + int'(value % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // BAND RECORD
  // Samples of one physical band taken since its writer's last reset.
  class band_record;
    int physical;
    int generation;
    byte unsigned samples[$];
    realtime word_time[$];  // completion time of each word

    function new(int physical, int generation);
      this.physical = physical;
      this.generation = generation;
    endfunction

    function int words();
      return samples.size() / 4;
    endfunction
  endclass

  // COEFFICIENT BANK
  class coef_bank;
    bit loaded [BRANCHES];
    logic [63:0] word [BRANCHES];

    function new();
      forget();
    endfunction

    function void forget();
      for (int b = 0; b < BRANCHES; b++) begin
        loaded[b] = 1'b0;
        word[b] = '0;
      end
    endfunction
  endclass

  // FILTER
  typedef enum int {EVAL_OK, EVAL_UNWRITTEN, EVAL_NO_COEF} eval_t;

  function automatic logic [7:0] round_saturate(int acc);
    int value;
    value = (acc + 16) >>> 5;
    if (value > 127) value = 127;
    if (value < -128) value = -128;
    return 8'(value);
  endfunction

  function automatic int nibble(logic [3:0] value);
    return int'($signed(value));
  endfunction

  function automatic int tap(logic [63:0] word, int t);
    return int'($signed(word[8*t +: 8]));
  endfunction

  function automatic eval_t evaluate(band_record band, longint position, coef_bank bank,
                                     output logic [7:0] out_i, output logic [7:0] out_q);
    longint first;
    int branch;
    int acc_i;
    int acc_q;
    logic [63:0] coefs;
    byte unsigned sample;
    int index;

    out_i = '0;
    out_q = '0;
    first = position >>> 24;
    branch = int'(position[23:18]);
    if (band == null || first < 0 || first + 7 >= longint'(band.samples.size())) return EVAL_UNWRITTEN;
    if (!bank.loaded[branch]) return EVAL_NO_COEF;
    coefs = bank.word[branch];
    acc_i = 0;
    acc_q = 0;
    for (int t = 0; t < 8; t++) begin
      index = int'(first) + t;
      sample = band.samples[index];
      acc_i += tap(coefs, t) * nibble(sample[7:4]);
      acc_q += tap(coefs, t) * nibble(sample[3:0]);
    end
    out_i = round_saturate(acc_i);
    out_q = round_saturate(acc_q);
    return EVAL_OK;
  endfunction

  // RING POSITION
  // Maps a 13-bit ring position onto the absolute sample count of a band, as the
  // pointer ranges decide at a commit. Returns 0 readable, 1 ahead, 2 overrun.
  // margin is how far, in words, the distance lies from the edge that would change the outcome.
  function automatic int place_position(band_record band, logic [12:0] position_int,
                                        output longint absolute_word, output int margin);
    int written;
    int word;
    int distance;
    int limit;

    written = band.words();
    word = int'(position_int[12:2]);
    distance = (written - word) & (POINTER_WORDS - 1);
    limit = (written >= READ_LIMIT) ? READ_LIMIT : written;
    absolute_word = 0;
    if (distance == 0 || distance >= AHEAD_FIRST) begin
      absolute_word = longint'(written) + ((POINTER_WORDS - distance) & (POINTER_WORDS - 1));
      margin = (distance == 0) ? 1 : (distance - AHEAD_FIRST + 1);
      return 1;
    end
    if (distance <= limit) begin
      absolute_word = longint'(written - distance);
      margin = READ_LIMIT + 1 - distance;
      return 0;
    end
    margin = (distance - limit < AHEAD_FIRST - distance) ? (distance - limit) : (AHEAD_FIRST - distance);
    return 2;
  endfunction

  // STREAM EVENTS
  typedef enum int {EVENT_FULL, EVENT_RATE, EVENT_SWAP, EVENT_STOP} event_kind_t;

  class stream_event;
    event_kind_t kind;
    int serial;
    bit armed;
    bit has_deadline;
    longint deadline;  // slice output count after which the event must have acted
    bit runs;  // whether the stream of a full commit emits
    band_record band;
    longint position;  // absolute, 24 fraction bits
    logic [31:0] incr;
    int epoch_length;
    bit rate_stops;

    function new(event_kind_t kind, int serial);
      this.kind = kind;
      this.serial = serial;
      armed = 1'b0;
      has_deadline = 1'b0;
      deadline = 0;
      runs = 1'b0;
      band = null;
      position = 0;
      incr = '0;
      epoch_length = 65536;
      rate_stops = 1'b0;
    endfunction
  endclass

  // One consistent reading of a context's history
  class hypothesis;
    bit active;
    band_record band;
    longint position;
    logic [31:0] incr;
    int epoch_length;
    longint count;
    bit bank;
    int applied;  // serial of the next event not yet applied

    function hypothesis copy();
      hypothesis other;
      other = new();
      other.active = active;
      other.band = band;
      other.position = position;
      other.incr = incr;
      other.epoch_length = epoch_length;
      other.count = count;
      other.bank = bank;
      other.applied = applied;
      return other;
    endfunction

    function bit same(hypothesis other);
      return active == other.active && band == other.band && position == other.position
          && incr == other.incr && epoch_length == other.epoch_length && count == other.count
          && bank == other.bank && applied == other.applied;
    endfunction

    function void apply(stream_event item);
      case (item.kind)
        EVENT_FULL: begin
          active = item.runs;
          band = item.band;
          position = item.position;
          incr = item.incr;
          epoch_length = item.epoch_length;
          count = 0;
        end
        EVENT_RATE: begin
          incr = item.incr;
          if (item.rate_stops) active = 1'b0;
        end
        EVENT_SWAP: bank = ~bank;
        EVENT_STOP: active = 1'b0;
        default: ;
      endcase
      applied = item.serial + 1;
    endfunction
  endclass

  // CONTEXT CHECKER
  // Expected outputs of one context. Commits, swaps and stops act at a point that
  // the pool link cannot show, so every placement that fits the outputs is kept.
  class context_checker;
    string name;
    hypothesis hyps[$];
    stream_event events[$];
    int next_serial;
    longint received;
    bit failed;
    string message;

    function new(string name, bit bank);
      hypothesis start;
      this.name = name;
      start = new();
      start.active = 1'b0;
      start.band = null;
      start.position = 0;
      start.incr = '0;
      start.epoch_length = 65536;
      start.count = 0;
      start.bank = bank;
      start.applied = 0;
      hyps.push_back(start);
      next_serial = 0;
      received = 0;
      failed = 1'b0;
      message = "";
    endfunction

    function stream_event add_event(event_kind_t kind);
      stream_event item;
      item = new(kind, next_serial);
      next_serial++;
      events.push_back(item);
      return item;
    endfunction

    // A reset of clk_core drops every picked output and every context
    function void clear(bit bank);
      foreach (hyps[h]) begin
        hyps[h].active = 1'b0;
        hyps[h].bank = bank;
        hyps[h].applied = next_serial;
      end
      while (hyps.size() > 1) void'(hyps.pop_back());
      events.delete();
    endfunction

    function bit may_emit();
      foreach (hyps[h]) if (hyps[h].active) return 1'b1;
      foreach (events[e]) if (events[e].kind == EVENT_FULL && events[e].runs) return 1'b1;
      return 1'b0;
    endfunction

    // Events still open for hypothesis h, in order
    function int first_open(hypothesis h);
      for (int e = 0; e < events.size(); e++) if (events[e].serial >= h.applied) return e;
      return events.size();
    endfunction

    function bit predict(hypothesis h, coef_bank bank0, coef_bank bank1, output logic [16:0] value,
                         output eval_t result);
      logic [7:0] out_i;
      logic [7:0] out_q;
      bit epoch;
      value = '0;
      result = evaluate(h.band, h.position, h.bank ? bank1 : bank0, out_i, out_q);
      if (result != EVAL_OK) return 1'b0;
      epoch = (h.count % longint'(h.epoch_length)) == 0;
      value = {epoch, out_i, out_q};
      return 1'b1;
    endfunction

    // Take one output, slice_count being its index in the slice's output stream
    function bit take(logic [16:0] observed, longint slice_count, coef_bank bank0, coef_bank bank1);
      hypothesis kept[$];
      hypothesis trial;
      logic [16:0] value;
      eval_t result;
      int open;
      int must;
      bit duplicate;
      string detail;

      received++;
      if (failed) return 1'b0;
      detail = "";
      foreach (hyps[h]) begin
        open = first_open(hyps[h]);
        must = open;
        for (int e = open; e < events.size(); e++)
          if (events[e].has_deadline && events[e].deadline < slice_count) must = e + 1;
        for (int last = open; last <= events.size(); last++) begin
          if (last > open && !events[last - 1].armed) break;
          if (last < must) continue;
          trial = hyps[h].copy();
          for (int e = open; e < last; e++) trial.apply(events[e]);
          if (!trial.active) continue;
          if (!predict(trial, bank0, bank1, value, result)) begin
            if (detail == "")
              detail = (result == EVAL_NO_COEF) ? "expected output uses a branch never loaded"
                                                : "expected output uses samples not yet written";
            continue;
          end
          if (detail == "")
            detail = $sformatf("expected epoch %0b i %0d q %0d at count %0d", value[16],
                               $signed(value[15:8]), $signed(value[7:0]), trial.count);
          if (value != observed) continue;
          trial.position += longint'(trial.incr);
          trial.count++;
          duplicate = 1'b0;
          foreach (kept[k]) if (kept[k].same(trial)) duplicate = 1'b1;
          if (!duplicate) kept.push_back(trial);
        end
      end
      if (kept.size() == 0) begin
        failed = 1'b1;
        if (detail == "") detail = "no output expected";
        message = $sformatf("%s output %0d (slice output %0d) seen epoch %0b i %0d q %0d, %s",
                            name, received - 1, slice_count, observed[16], $signed(observed[15:8]),
                            $signed(observed[7:0]), detail);
        return 1'b0;
      end
      hyps = kept;
      retire();
      return 1'b1;
    endfunction

    // Drop events that every hypothesis has applied
    function void retire();
      int lowest;
      lowest = next_serial;
      foreach (hyps[h]) if (hyps[h].applied < lowest) lowest = hyps[h].applied;
      while (events.size() > 0 && events[0].serial < lowest) void'(events.pop_front());
    endfunction

    // Readings whose open events have all passed their deadline without an output
    // are settled here, so that a status read can be compared.
    function void settle(longint slice_count);
      hypothesis kept[$];
      hypothesis trial;
      int open;
      int must;
      foreach (hyps[h]) begin
        open = first_open(hyps[h]);
        must = open;
        for (int e = open; e < events.size(); e++)
          if (events[e].has_deadline && events[e].deadline < slice_count) must = e + 1;
        trial = hyps[h].copy();
        for (int e = open; e < must; e++) trial.apply(events[e]);
        kept.push_back(trial);
      end
      hyps.delete();
      foreach (kept[k]) begin
        bit duplicate;
        duplicate = 1'b0;
        foreach (hyps[h]) if (hyps[h].same(kept[k])) duplicate = 1'b1;
        if (!duplicate) hyps.push_back(kept[k]);
      end
      retire();
    endfunction

    // Apply every armed event at once while the context cannot emit, so that
    // swaps made before a commit need no placement.
    function void quiet_apply();
      if (may_emit()) return;
      foreach (hyps[h]) begin
        for (int e = first_open(hyps[h]); e < events.size(); e++) begin
          if (!events[e].armed) break;
          hyps[h].apply(events[e]);
        end
      end
      retire();
    endfunction

    // Outputs a context must already have given once its band has written
    // words_written words: those whose eight taps lie in complete words.
    function longint owed(int words_written);
      longint least;
      longint steps;
      longint limit;
      hypothesis h;
      least = -1;
      foreach (hyps[k]) begin
        h = hyps[k];
        if (!h.active || first_open(h) < events.size()) return 0;
        limit = longint'(words_written) * 4 - 8;
        if (h.position >>> 24 > limit) steps = 0;
        else if (h.incr == 0) steps = 1;
        else steps = ((limit << 24) + (longint'(1) << 24) - 1 - h.position) / longint'(h.incr) + 1;
        if (least < 0 || steps < least) least = steps;
      end
      return (least < 0) ? 0 : least;
    endfunction

    // Word of the next output, for the overrun rule
    function bit next_word(output longint word, output band_record band);
      word = 0;
      band = null;
      if (hyps.size() != 1 || !hyps[0].active || events.size() > 0) return 1'b0;
      word = hyps[0].position >>> 26;
      band = hyps[0].band;
      return 1'b1;
    endfunction
  endclass

endpackage

module rsm_frame_track
  import rsm_pkg::*;
#(
  parameter int SLOTS = 5,
  parameter int RESYNC_CHECKS = 8
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     advance,

  // beat from the slot stage
  input  logic                     in_valid,
  input  logic [1:0]               in_source,
  input  logic [8:0]               in_connection,
  input  logic [$clog2(SLOTS)-1:0] in_slot,
  input  logic [$clog2(SLOTS)-1:0] next_slot,
  input  logic [255:0]             in_data,
  input  logic [31:0]              in_keep,
  input  logic [4:0]               in_first_lane,
  input  logic [4:0]               in_last_lane,
  input  logic [5:0]               in_bytes,
  input  logic [11:0]              in_hold_left,
  input  logic                     in_first,
  input  logic                     in_last,
  input  logic                     in_error,
  input  logic                     in_replayed,
  input  logic                     in_resync,
  input  logic                     in_fresh,
  input  logic                     in_load,
  input  logic                     in_matched,
  input  logic [1:0]               word_phase,
  input  logic [7:0]               word_fresh,
  input  logic [7:0]               word_protocol,
  input  logic [7:0]               word_complement,
  input  logic [7:0]               word_length_ok,
  input  logic [7:0]               word_delimiter,
  input  logic [7:0][9:0]          word_length,
  input  logic [7:0][12:0]         word_last,
  input  logic [3:0]               word_previous,
  input  logic [23:0]              tail_after,
  input  logic [1:0]               tail_count_after,

  // fields of the next beat when it loads its slot, for the state register
  input  logic                     load_valid,
  input  logic [1:0]               load_phase,
  input  logic [4:0]               load_lane,
  input  logic [8:0]               load_connection,
  input  logic [1:0]               load_lock,
  input  logic                     load_set,
  input  logic [11:0]              load_count,
  input  logic [12:0]              load_start,
  input  logic [12:0]              load_last,
  input  logic [9:0]               load_length,
  input  logic                     load_length_valid,
  input  logic                     load_header_ok,
  input  logic                     load_emitting,
  input  logic                     load_verified,
  input  logic                     load_sof_bad,
  input  logic                     load_replayed,
  input  logic                     load_cut,
  input  logic                     load_open,

  // CRC fields of a loaded beat
  input  logic                     load_crc_bad,

  // outcome of a candidate frame's CRC
  input  logic                     verify_valid,
  input  logic [$clog2(SLOTS)-1:0] verify_slot,
  input  logic [8:0]               verify_connection,
  input  logic                     verify_good,

  // byte phase of a slot after a step of the hunt, or when the slot stage
  // used another one, for the slot stage
  output logic                     phase_valid,
  output logic [$clog2(SLOTS)-1:0] phase_slot,
  output logic [1:0]               phase_value,

  // registered beat with its frame decisions
  output logic                     out_valid,
  output logic [1:0]               out_source,
  output logic [8:0]               out_connection,
  output logic [$clog2(SLOTS)-1:0] out_slot,
  output logic [255:0]             out_data,
  output logic [31:0]              out_keep,
  output logic [4:0]               out_last_lane,
  output logic [5:0]               out_bytes,
  output logic                     out_first,
  output logic                     out_last,
  output logic                     out_error,
  output logic                     out_load,
  output logic                     out_load_crc_bad,

  // CRC lanes of the frame open before the beat
  output logic [31:0]              crc_mask,
  output logic [31:0]              init_mask,
  output logic                     crc_new_word,
  output logic                     crc_clear,
  output logic                     crc_end,
  output logic [5:0]               crc_end_lane,
  output logic                     crc_verify,
  output logic                     crc_candidate,
  output logic                     crc_candidate_behind,
  output logic                     frame_end,

  // egress lanes
  output logic                     emit_valid,
  output logic [4:0]               emit_low,
  output logic [4:0]               emit_high,
  output logic [4:0]               emit_rotate,
  output logic [4:0]               emit_shift,
  output logic                     emit_eof,
  output logic                     emit_provisional,
  output logic                     emit_header_error,
  output logic                     emit_replayed,
  output logic                     head_valid,
  output logic [1:0]               head_lane,
  output logic                     head_provisional,
  output logic                     abort_old,
  output logic                     abort_end,
  output logic                     old_provisional_out,
  output logic                     old_header_error_out,
  output logic                     old_replayed_out,
  output logic                     header_failed,
  output logic                     header_provisional,

  // the slot's state after a beat, read one cycle later for the frame fields
  output logic [1:0]               out_word_phase,
  output logic [23:0]              out_tail,
  output logic [1:0]               out_tail_count,
  output logic [3:0]               out_previous,
  input  logic [$clog2(SLOTS)-1:0] read_slot,
  output logic [1:0]               read_lock,
  output logic [1:0]               read_phase,
  output logic                     read_set,
  output logic [11:0]              read_count,
  output logic [12:0]              read_start,
  output logic [12:0]              read_last,
  output logic [9:0]               read_length,
  output logic                     read_length_valid,
  output logic                     read_header_ok,
  output logic                     read_provisional,
  output logic                     read_sof_bad,
  output logic                     read_replayed,
  output logic                     read_cut
);

  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int SETS = (8 + RESYNC_CHECKS - 1) / RESYNC_CHECKS;

  typedef struct packed {
    logic [1:0]  lock;
    logic [1:0]  phase;
    logic        set;
    logic [11:0] count;
    logic [12:0] start;
    logic [12:0] last;
    logic [9:0]  length;
    logic        length_valid;
    logic        header_ok;
    logic        emitting;
    logic        opened;
    logic        cut;
    logic        provisional;
    logic        verified;
    logic        issued;
    logic [1:0]  stale;
    logic        sof_bad;
    logic        replayed;
    logic [4:0]  lane;
    logic [8:0]  connection;
  } track_t;

  // a < b for 13-bit two's complement positions
  function automatic logic less_than(logic [12:0] a, logic [12:0] b);
    logic [13:0] difference;
    difference = {a[12], a} - {b[12], b};
    return difference[13];
  endfunction

  function automatic logic [12:0] lane(logic [4:0] value);
    return {8'b0, value};
  endfunction

  // word offsets checked while hunting in each set
  function automatic logic [7:0] set_offsets(logic set);
    logic [7:0] offsets;
    offsets = '0;
    for (int i = 0; i < RESYNC_CHECKS; i++) begin
      offsets[(int'(set) * RESYNC_CHECKS + i) % 8] = 1'b1;
    end
    return offsets;
  endfunction

  track_t [SLOTS-1:0] slots;
  track_t             stored;
  track_t             loaded;
  track_t             state;
  track_t             updated;

  assign loaded.lock = load_lock;
  assign loaded.phase = load_phase;
  assign loaded.set = load_set;
  assign loaded.count = load_count;
  assign loaded.start = load_start;
  assign loaded.last = load_last;
  assign loaded.length = load_length;
  assign loaded.length_valid = load_length_valid;
  assign loaded.header_ok = load_header_ok;
  assign loaded.emitting = load_emitting;
  assign loaded.opened = load_open;
  assign loaded.cut = load_cut;
  assign loaded.provisional = 1'b0;
  assign loaded.verified = load_verified;
  assign loaded.issued = 1'b0;
  assign loaded.stale = '0;
  assign loaded.sof_bad = load_sof_bad;
  assign loaded.replayed = load_replayed;
  assign loaded.lane = load_lane;
  assign loaded.connection = load_connection;


  track_t read;

  assign read = slots[read_slot];
  assign read_lock = read.lock;
  assign read_phase = read.phase;
  assign read_set = read.set;
  assign read_count = read.count;
  assign read_start = read.start;
  assign read_last = read.last;
  assign read_length = read.length;
  assign read_length_valid = read.length_valid;
  assign read_header_ok = read.header_ok;
  assign read_provisional = read.provisional;
  assign read_sof_bad = read.sof_bad;
  assign read_replayed = read.replayed;
  assign read_cut = read.cut;

  // frame open on egress before a resync or a takeover, from the slot's own
  // state when the beat loaded its fields into a slot of the same connection
  logic kept_open;
  logic kept_provisional;
  logic kept_sof_bad;
  logic kept_replayed;
  logic old_open;
  logic old_provisional;
  logic old_header_error;
  logic old_replayed;

  assign old_open = in_matched ? kept_open : (stored.lock[1] && stored.opened);
  assign old_provisional = in_matched && kept_provisional;
  assign old_header_error = in_matched ? kept_sof_bad : stored.sof_bad;
  assign old_replayed = in_matched ? kept_replayed : stored.replayed;

  always_comb begin
    state = stored;
    if (in_first && in_resync) begin
      state.lock = LOCK_HUNT;
      state.set = 1'b0;
      state.count = '0;
    end
  end

  // word checks from the slot stage count only at the slot's own phase,
  // which differs for the beats that follow a step of the hunt. The closing
  // beat of a segment in error may have no kept lane, and its lane fields
  // then describe nothing.
  logic [1:0]      rho;
  logic [7:0][4:0] grid_lane;
  logic            agree;
  logic            empty;
  logic            checked;
  logic [7:0]      fresh_word;
  logic [7:0]      is_protocol;
  logic [7:0]      is_complement;
  logic [7:0]      is_length;
  logic [7:0]      is_delimiter;

  assign rho = state.phase + 2'd3;
  assign agree = word_phase == state.phase;
  assign empty = in_bytes == 6'd0;
  assign checked = agree && !empty;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      grid_lane[j] = 5'(4 * j) + {3'b0, rho};
    end
    fresh_word = checked ? word_fresh : 8'd0;
    is_protocol = checked ? word_protocol : 8'd0;
    is_complement = checked ? word_complement : 8'd0;
    is_length = checked ? word_length_ok : 8'd0;
    is_delimiter = checked ? word_delimiter : 8'd0;
  end

  // header words of a frame that starts at a given lane. Every frame starts at
  // the byte phase, so word k of the frame is FCIP word j of the beat exactly
  // when start[12:2] equals j - k - bias, with bias 1 for phases 1 to 3. This
  // keeps an adder out of the slot's loop.
  typedef struct packed {
    logic        done;
    logic        good;
    logic [9:0]  length;
    logic [12:0] last;
    logic        sof_seen;
    logic        sof_good;
  } header_t;

  function automatic header_t header_words(logic [10:0] index, logic bias, logic good_before);
    header_t     result;
    logic [10:0] word;
    result.done = 1'b0;
    result.good = good_before;
    result.length = '0;
    result.last = '0;
    result.sof_seen = 1'b0;
    result.sof_good = 1'b1;
    for (int j = 0; j < 8; j++) begin
      for (int k = 0; k < 8; k++) begin
        word = bias ? 11'(j - k - 1) : 11'(j - k);
        if (fresh_word[j] && index == word) begin
          if (k == 0 || k == 1) result.good &= is_protocol[j];
          if (k == 2) result.good &= is_complement[j];
          if (k == 3) begin
            result.good &= is_length[j];
            result.done = 1'b1;
            result.length = word_length[j];
            result.last = word_last[j];
          end
          if (k == 7) begin
            result.sof_seen = 1'b1;
            result.sof_good = is_delimiter[j];
          end
        end
      end
    end
    return result;
  endfunction

  // frame tracking
  logic        locked_form;
  logic        ends_here;
  logic [12:0] next_start;
  logic        eof_good;
  header_t     old_header;
  header_t     new_header;
  logic [12:0] last_known;
  logic        old_failed;
  logic        new_failed;
  logic        old_emitting;
  logic        unverified;

  assign locked_form = state.lock != LOCK_HUNT;
  assign ends_here = locked_form && state.length_valid && !state.last[12] && state.last[11:5] == '0
                  && in_keep[state.last[4:0]];
  assign next_start = state.last + 13'd1;
  assign old_header = header_words(state.start[12:2], state.phase != 2'd0, state.header_ok);
  assign new_header = header_words(state.last[12:2], 1'b1, 1'b1);
  assign last_known = state.length_valid ? state.last : 13'h0FFF;

  always_comb begin
    eof_good = 1'b1;
    for (int j = 0; j < 8; j++) begin
      if (lane(grid_lane[j]) == state.last) eof_good = is_delimiter[j];
    end
  end

  assign old_failed = state.lock[1] && !state.length_valid && old_header.done && !old_header.good;
  assign new_failed = ends_here && new_header.done && !new_header.good;
  assign old_emitting = state.lock[1] && !state.cut
                     && (state.emitting || (!state.length_valid && old_header.done && old_header.good));

  // a frame that ends before the verdict on its candidate arrives passes the
  // wait on to the next frame, so that the verdict still finds the slot
  assign unverified = (state.lock == LOCK_VERIFY && !state.verified) || state.provisional;

  // hunt
  logic [7:0]  candidate;
  logic        found;
  logic [2:0]  found_word;
  logic [12:0] count_sum;
  logic        step;
  logic [7:0]  offsets;

  assign offsets = set_offsets(state.set);

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      candidate[j] = offsets[j] && fresh_word[j] && is_length[j];
      if (j >= 1) candidate[j] &= is_complement[j-1];
      else candidate[j] &= agree && word_previous[3];
      if (j >= 2) candidate[j] &= is_protocol[j-2];
      else candidate[j] &= agree && word_previous[j+1];
      if (j >= 3) candidate[j] &= is_protocol[j-3];
      else candidate[j] &= agree && word_previous[j];
    end
    found_word = '0;
    for (int j = 7; j >= 0; j--) begin
      if (candidate[j]) found_word = 3'(j);
    end
  end

  assign found = state.lock == LOCK_HUNT && |candidate;
  // the beat's byte count and the bytes left before the hold ends come
  // from the stage before, so that the count needs one adder and the step
  // only a compare
  assign count_sum = {1'b0, state.count} + {7'b0, in_bytes};
  assign step = state.lock == LOCK_HUNT && !found && state.count >= in_hold_left;

  // lanes of the open frame's CRC bytes in this beat
  logic [12:0] crc_to;

  assign crc_to = last_known - 13'd4;

  logic crc_ends;

  assign crc_ends = locked_form && state.length_valid && !empty && !less_than(crc_to, lane(in_first_lane))
                 && !less_than(lane(in_last_lane), crc_to);

  // lanes i with start + offset <= i, and with i + offset <= last, written
  // as compares of the stored position against constants so that no adder
  // comes before them
  function automatic logic [31:0] lanes_from(logic [12:0] start, int offset);
    logic [31:0] result;
    for (int i = 0; i < 32; i++) begin
      result[i] = !less_than(13'(i - offset), start);
    end
    return result;
  endfunction

  function automatic logic [31:0] lanes_to(logic [12:0] last, int offset);
    logic [31:0] result;
    for (int i = 0; i < 32; i++) begin
      result[i] = !less_than(last, 13'(i + offset));
    end
    return result;
  endfunction

  // CRC lanes of the beat: the open frame's CRC bytes, or those of a
  // candidate frame found by the hunt, whose word 3 ends at lane 4j + rho
  // and whose CRC starts 17 lanes later; only the lowest candidate counts
  logic [31:0] frame_crc_lanes;
  logic [31:0] frame_init_lanes;
  logic [7:0]  lowest;
  logic [31:0] found_crc_lanes;
  logic [31:0] found_init_lanes;

  assign frame_crc_lanes = lanes_from(state.start, 32) & (state.length_valid ? lanes_to(state.last, 4) : '1);
  assign frame_init_lanes = lanes_from(state.start, 32) & ~lanes_from(state.start, 36);
  assign lowest = candidate & ~(candidate << 1) & ~(candidate << 2) & ~(candidate << 3)
                & ~(candidate << 4) & ~(candidate << 5) & ~(candidate << 6) & ~(candidate << 7);

  always_comb begin
    found_crc_lanes = '0;
    found_init_lanes = '0;
    for (int j = 0; j < 4; j++) begin
      for (int i = 0; i < 32; i++) begin
        if (lowest[j] && i >= int'(grid_lane[j]) + 17) begin
          found_crc_lanes[i] = 1'b1;
          if (i < int'(grid_lane[j]) + 21) begin
            found_init_lanes[i] = 1'b1;
          end
        end
      end
    end
  end

  // lanes emitted for the frame open before the beat
  logic [12:0] emit_from;
  logic [12:0] emit_to;
  logic        emit_any;
  logic        head_any;

  assign emit_from = state.start + 13'd28;
  assign emit_to = last_known;
  assign emit_any = old_emitting && !empty && !less_than(lane(in_last_lane), emit_from)
                 && !less_than(emit_to, lane(in_first_lane));
  assign head_any = ends_here && state.last[4:2] == 3'd0 && new_header.done && new_header.good
                 && !less_than(lane(in_last_lane), state.last + 13'd29);

  // checks of the last three FCIP words that end at or before the beat's last
  // lane, for the frame fields of a connection that hunts
  logic [1:0]  word_rho;
  logic [10:0] protocol_run;
  logic [7:0]  ended_last;
  logic [3:0]  history;

  assign word_rho = word_phase + 2'd3;
  assign protocol_run = {word_protocol, word_previous[2:0]};

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      ended_last[j] = {1'b0, in_last_lane} >= 6'(4 * j) + {4'b0, word_rho}
                   && (j == 7 || {1'b0, in_last_lane} < 6'(4 * j + 4) + {4'b0, word_rho});
    end

    history = in_last_lane < {3'b0, word_rho} ? word_previous : 4'd0;
    for (int j = 0; j < 8; j++) begin
      if (ended_last[j]) history = {word_complement[j], protocol_run[j+3], protocol_run[j+2], protocol_run[j+1]};
    end
    if (empty) history = 4'd0;
  end

  // next state of the slot
  logic open_after;

  always_comb begin
    updated = state;
    updated.connection = in_connection;
    updated.lane = empty ? state.lane : in_last_lane;

    if (state.lock == LOCK_HUNT) begin
      if (found) begin
        updated.lock = LOCK_VERIFY;
        updated.start = lane(grid_lane[found_word]) - (in_keep[31] ? 13'd47 : 13'd15);
        updated.last = word_last[found_word];
        updated.length = word_length[found_word];
        updated.length_valid = 1'b1;
        updated.header_ok = 1'b1;
        updated.emitting = 1'b0;
        updated.opened = 1'b0;
        updated.cut = 1'b0;
        updated.provisional = 1'b0;
        updated.verified = 1'b0;
        updated.issued = 1'b0;
        updated.stale = state.stale + {1'b0, state.issued};
        updated.sof_bad = 1'b0;
        updated.replayed = 1'b0;
        updated.count = '0;
      end else if (step) begin
        updated.count = '0;
        updated.set = SETS > 1 ? !state.set : 1'b0;
        if (SETS == 1 || state.set) updated.phase = state.phase + 2'd1;
      end else begin
        updated.count = count_sum[11:0];
      end
    end else if (ends_here) begin
      updated.lock = LOCK_LOCKED;
      updated.start = next_start - (in_keep[31] ? 13'd32 : 13'd0);
      updated.length_valid = new_header.done;
      updated.length = new_header.length;
      updated.last = new_header.last;
      updated.header_ok = new_header.good;
      updated.emitting = new_header.done && new_header.good;
      updated.opened = head_any;
      updated.cut = 1'b0;
      updated.provisional = unverified;
      updated.verified = 1'b0;
      updated.sof_bad = 1'b0;
      updated.replayed = head_any && in_replayed;
    end else begin
      updated.start = state.start - (in_keep[31] ? 13'd32 : 13'd0);
      updated.last = state.last - (in_keep[31] ? 13'd32 : 13'd0);
      if (!state.length_valid && old_header.done) begin
        updated.length_valid = 1'b1;
        updated.length = old_header.length;
        updated.last = old_header.last;
      end
      updated.header_ok = old_header.good;
      updated.emitting = old_emitting;
      updated.opened = state.opened || emit_any;
      updated.sof_bad = state.sof_bad || (old_header.sof_seen && !old_header.sof_good);
      updated.replayed = state.replayed || (emit_any && in_replayed);
    end

    if (state.lock == LOCK_VERIFY && crc_ends) begin
      updated.issued = 1'b1;
    end

    // a failed header sends the connection back to hunting
    if (old_failed || new_failed) begin
      updated.lock = LOCK_HUNT;
      updated.set = 1'b0;
      updated.count = '0;
    end

    open_after = updated.lock[1] && updated.opened;

    // a segment in error cuts the frame that is open at its end, which then
    // sends nothing more
    if (in_last && in_error && updated.lock != LOCK_HUNT) begin
      updated.cut = 1'b1;
      updated.emitting = 1'b0;
      updated.opened = 1'b0;
    end
  end

  // slot update, with the CRC stage's verdict on a candidate frame. A slot
  // counts the verdicts still due for candidates that it left after a header
  // failure or a resync, because verdicts arrive in order and carry only the
  // slot and connection. Such a verdict, when good, changes nothing else,
  // and when bad it drops whatever the slot found since, as for its own
  // candidate.
  function automatic logic awaits(track_t value);
    return value.lock == LOCK_VERIFY || value.provisional || value.issued || value.stale != '0;
  endfunction

  function automatic track_t verdict(track_t value, logic good);
    track_t result;
    result = value;
    if (value.stale != '0) begin
      result.stale = value.stale - 2'd1;
      if (!good) begin
        result.lock = LOCK_HUNT;
        result.set = 1'b0;
        result.count = '0;
        result.provisional = 1'b0;
        result.issued = 1'b0;
        result.stale = value.stale - 2'd1 + {1'b0, value.issued};
      end
    end else if (value.lock == LOCK_VERIFY || value.provisional) begin
      result.issued = 1'b0;
      if (good) begin
        result.verified = 1'b1;
        result.provisional = 1'b0;
      end else begin
        result.lock = LOCK_HUNT;
        result.set = 1'b0;
        result.count = '0;
        result.provisional = 1'b0;
      end
    end else begin
      result.issued = 1'b0;
    end
    return result;
  endfunction

  track_t written;
  track_t upcoming;
  track_t kept;
  logic   written_verdict;
  logic   upcoming_verdict;

  // the verdict is matched against the slot's state before the beat, as in
  // the table, which keeps its select off the tracking loop
  assign written_verdict = verify_valid && verify_slot == in_slot && verify_connection == in_connection
                        && awaits(state);
  assign written = written_verdict ? verdict(updated, verify_good) : updated;
  assign upcoming = slots[next_slot];
  assign upcoming_verdict = verify_valid && verify_slot == next_slot && verify_connection == upcoming.connection
                         && awaits(upcoming);

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int i = 0; i < SLOTS; i++) begin
        if (in_valid && in_slot == SLOT_BITS'(i)) begin
          slots[i] <= written;
        end else if (verify_valid && verify_slot == SLOT_BITS'(i)
                     && verify_connection == slots[i].connection && awaits(slots[i])) begin
          slots[i] <= verdict(slots[i], verify_good);
        end
      end
    end
  end

  // the slot of the next beat is read a cycle ahead, so that the tracking
  // loop starts from a register; this cycle's update is passed on when both
  // beats use the same slot, and a beat that loads its fields takes them here
  always_comb begin
    if (in_valid && in_slot == next_slot) begin
      kept = written;
    end else if (upcoming_verdict) begin
      kept = verdict(upcoming, verify_good);
    end else begin
      kept = upcoming;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stored <= load_valid ? loaded : kept;
      kept_open <= kept.lock[1] && kept.opened;
      kept_provisional <= kept.provisional;
      kept_sof_bad <= kept.sof_bad;
      kept_replayed <= kept.replayed;
    end
  end

  // emit_shift is a copy of emit_rotate for the 256-bit rotation, so that
  // emit_rotate drives only the lane arithmetic. The copy loads only when
  // its value changes, which gives it an enable of its own, so that
  // synthesis cannot merge the two.
  always_ff @(posedge clk) begin
    if (advance && in_valid && emit_shift != 5'd4 - state.start[4:0]) begin
      emit_shift <= 5'd4 - state.start[4:0];
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      phase_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= in_valid;
      phase_valid <= in_valid && (step || !agree);
    end
  end

  always_ff @(posedge clk) begin
    if (advance && in_valid) begin
      phase_slot <= in_slot;
      phase_value <= updated.phase;

      out_source <= in_source;
      out_connection <= in_connection;
      out_slot <= in_slot;
      out_data <= in_data;
      out_keep <= in_keep;
      out_last_lane <= empty ? state.lane : in_last_lane;
      out_bytes <= in_bytes;
      out_first <= in_first;
      out_last <= in_last;
      out_error <= in_error;
      out_load <= in_load;
      out_load_crc_bad <= load_crc_bad;

      crc_mask <= in_keep & (locked_form ? frame_crc_lanes : found ? found_crc_lanes : 32'd0);
      init_mask <= in_keep & (locked_form ? frame_init_lanes : found ? found_init_lanes : 32'd0);
      crc_new_word <= in_first_lane == 5'd0 && !empty;
      crc_clear <= !locked_form;
      crc_end <= crc_ends;
      crc_end_lane <= 6'(crc_to[5:0] + 6'd1);
      crc_verify <= state.lock == LOCK_VERIFY;
      crc_candidate <= found;
      crc_candidate_behind <= found && (state.stale != 2'd0 || state.issued);
      frame_end <= ends_here;

      emit_valid <= emit_any;
      emit_low <= less_than(emit_from, lane(in_first_lane)) ? in_first_lane : emit_from[4:0];
      emit_high <= less_than(lane(in_last_lane), emit_to) ? in_last_lane : emit_to[4:0];
      emit_rotate <= 5'd4 - state.start[4:0];
      emit_eof <= ends_here && state.emitting;
      emit_provisional <= state.provisional;
      emit_header_error <= state.sof_bad || !eof_good;
      emit_replayed <= state.replayed || in_replayed;
      head_valid <= head_any;
      head_lane <= state.last[1:0] + 2'd1;
      head_provisional <= unverified;
      abort_old <= in_first && (in_resync || (in_fresh && in_matched)) && old_open;
      abort_end <= in_last && in_error && open_after;
      old_provisional_out <= old_provisional;
      old_header_error_out <= old_header_error;
      old_replayed_out <= old_replayed;
      header_failed <= old_failed || new_failed;
      header_provisional <= new_failed ? unverified : state.provisional;

      out_word_phase <= word_phase;
      out_tail <= tail_after;
      out_tail_count <= tail_count_after;
      out_previous <= history;
    end
  end

endmodule

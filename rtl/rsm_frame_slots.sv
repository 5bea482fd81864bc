module rsm_frame_slots
  import rsm_pkg::*;
#(
  parameter int SLOTS = 5
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     advance,
  input  logic                     beat_valid,
  input  frame_beat_t              beat,

  // connections that the engine has segments of
  input  logic [FLIGHT_ENTRIES-1:0]      flight_busy,
  input  logic [FLIGHT_ENTRIES-1:0][8:0] flight_connection,

  // byte phase stepped by the hunt
  input  logic                     phase_valid,
  input  logic [$clog2(SLOTS)-1:0] phase_slot,
  input  logic [1:0]               phase_value,
  output logic                     busy,

  output logic                     out_valid,
  output logic [1:0]               out_source,
  output logic [8:0]               out_connection,
  output logic [$clog2(SLOTS)-1:0] out_slot,
  output logic [$clog2(SLOTS)-1:0] next_slot,
  output logic [255:0]             out_data,
  output logic [31:0]              out_keep,
  output logic [4:0]               out_first_lane,
  output logic [4:0]               out_last_lane,
  output logic [5:0]               out_bytes,
  output logic [11:0]              out_hold_left,
  output logic                     out_first,
  output logic                     out_last,
  output logic                     out_error,
  output logic                     out_replayed,
  output logic                     out_resync,
  output logic                     out_fresh,
  output logic                     out_load,
  output logic                     out_matched,

  // checks of the eight FCIP words that end in the beat, at the phase used
  output logic [1:0]               word_phase,
  output logic [7:0]               word_fresh,
  output logic [7:0]               word_protocol,
  output logic [7:0]               word_complement,
  output logic [7:0]               word_length_ok,
  output logic [7:0]               word_delimiter,
  output logic [7:0][9:0]          word_length,
  output logic [7:0][12:0]         word_last,
  output logic [3:0]               word_previous,
  output logic [23:0]              tail_after,
  output logic [1:0]               tail_count_after,

  // beat fields in the form the tracker keeps, for its state register, while
  // the beat is in the check stage
  output logic                     load_valid,
  output logic [1:0]               load_phase,
  output logic [4:0]               load_lane,
  output logic [8:0]               load_connection,
  output logic [1:0]               load_lock,
  output logic                     load_set,
  output logic [11:0]              load_count,
  output logic [12:0]              load_start,
  output logic [12:0]              load_last,
  output logic [9:0]               load_length,
  output logic                     load_length_valid,
  output logic                     load_header_ok,
  output logic                     load_emitting,
  output logic                     load_verified,
  output logic                     load_sof_bad,
  output logic                     load_replayed,
  output logic                     load_cut,
  output logic                     load_open,

  // CRC fields of a loaded beat, with the beat
  output logic [31:0]              load_crc,
  output logic                     load_crc_bad
);

  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam logic [11:0] HOLD_BYTES = 12'd2204;

  // slot table, updated as beats are accepted
  logic [SLOTS-1:0]          slot_valid;
  logic [SLOTS-1:0]          slot_bound;
  logic [SLOTS-1:0][8:0]     slot_connection;
  logic [2:0][SLOT_BITS-1:0] source_slot;

  // older[i][j]: slot i was used less recently than slot j
  logic [SLOTS-1:0][SLOTS-1:0] older;

  // slots that no other connection may take: bound, or holding a
  // connection that the engine still has segments of
  logic [SLOTS-1:0]          slot_held;
  logic [SLOTS-1:0]          slot_kept;

  // bytes before the next beat of each slot, kept by the check stage
  logic [SLOTS-1:0][23:0] slot_tail;
  logic [SLOTS-1:0][1:0]  slot_tail_count;
  logic [SLOTS-1:0][3:0]  slot_previous;
  logic [SLOTS-1:0][1:0]  slot_phase;

  // checks of the last three words before the stream word that the next
  // beat continues, for a beat that starts above lane 0
  logic [SLOTS-1:0][3:0]  slot_held_previous;

  // checks of the words of a stream word that earlier beats of the slot
  // passed, while the next beat continues that stream word
  logic [SLOTS-1:0][7:0]  slot_protocol;
  logic [SLOTS-1:0][7:0]  slot_complement;

  // first and last lane of the kept run, encoded from the run's two edges
  logic [31:0] first_edge;
  logic [31:0] last_edge;
  logic [4:0]  first_lane;
  logic [4:0]  last_lane;

  assign first_edge = beat.keep & ~{beat.keep[30:0], 1'b0};
  assign last_edge = beat.keep & ~{1'b0, beat.keep[31:1]};

  always_comb begin
    for (int b = 0; b < 5; b++) begin
      first_lane[b] = 1'b0;
      last_lane[b] = 1'b0;
      for (int i = 0; i < 32; i++) begin
        if ((i >> b) % 2 == 1) begin
          first_lane[b] |= first_edge[i];
          last_lane[b] |= last_edge[i];
        end
      end
    end
  end

  // lookup and victim
  logic [SLOTS-1:0]     match;
  logic [SLOTS-1:0]     candidate;
  logic [SLOTS-1:0]     chosen;
  logic                 matched;
  logic [SLOT_BITS-1:0] match_slot;
  logic [SLOT_BITS-1:0] victim_slot;
  logic [SLOT_BITS-1:0] slot;
  logic                 load;
  logic                 accept;
  logic                 look_valid;

  assign accept = advance && beat_valid;
  assign busy = look_valid;

  // A segment that the engine decided before the previous one of its
  // connection returned carries older frame fields than the slot, so the
  // slot stays with its connection until the engine has no segment of it.
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_held <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        slot_held[i] <= 1'b0;
        for (int k = 0; k < FLIGHT_ENTRIES; k++) begin
          if (slot_valid[i] && flight_busy[k] && flight_connection[k] == slot_connection[i]) slot_held[i] <= 1'b1;
        end
      end
    end
  end

  assign slot_kept = slot_bound | slot_held;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      match[i] = slot_valid[i] && slot_connection[i] == beat.connection;
      candidate[i] = !slot_kept[i];
      for (int j = 0; j < SLOTS; j++) begin
        if (j != i && !slot_kept[j] && !older[i][j]) candidate[i] = 1'b0;
      end
    end
    match_slot = '0;
    victim_slot = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (match[i]) match_slot = SLOT_BITS'(i);
      if (candidate[i]) victim_slot = SLOT_BITS'(i);
    end
  end

  assign matched = |match;
  assign slot = !beat.first ? source_slot[beat.source] : (matched ? match_slot : victim_slot);

  // the same choice in one-hot form, which reads the slot tables without
  // going through the slot number
  logic [SLOTS-1:0] lowest_match;
  logic [SLOTS-1:0] lowest_candidate;

  always_comb begin
    lowest_match = match;
    lowest_candidate = candidate;
    for (int i = 0; i < SLOTS; i++) begin
      for (int j = 0; j < i; j++) begin
        if (match[j]) lowest_match[i] = 1'b0;
        if (candidate[j]) lowest_candidate[i] = 1'b0;
      end
    end
    for (int i = 0; i < SLOTS; i++) begin
      if (!beat.first) begin
        chosen[i] = source_slot[beat.source] == SLOT_BITS'(i);
      end else if (matched) begin
        chosen[i] = lowest_match[i];
      end else begin
        chosen[i] = lowest_candidate[i];
      end
    end
  end
  assign load = beat.first && (!matched || beat.fresh);

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= '0;
      slot_bound <= '0;
      for (int i = 0; i < SLOTS; i++) begin
        for (int j = 0; j < SLOTS; j++) begin
          older[i][j] <= i > j;
        end
      end
    end else if (accept) begin
      if (beat.first) begin
        slot_valid[slot] <= 1'b1;
        slot_connection[slot] <= beat.connection;
        source_slot[beat.source] <= slot;
      end
      slot_bound[slot] <= !beat.last;

      // a slot counts as used when its segment starts and when it ends
      if (beat.first || beat.last) begin
        for (int j = 0; j < SLOTS; j++) begin
          if (SLOT_BITS'(j) != slot) begin
            older[slot][j] <= 1'b0;
            older[j][slot] <= 1'b1;
          end
        end
      end

    end
  end

  // fields of a loaded beat: whether the CRC field holds the bytes before it
  frame_t fields;
  logic   fields_locked;
  logic   fields_in_crc;

  assign fields = beat.frame;
  assign fields_locked = fields.lock != LOCK_HUNT
                      && (fields.offset < 12'd16
                          || (fields.length >= 10'd16 && fields.length <= 10'd544
                              && fields.offset < {fields.length, 2'b00}));
  assign fields_in_crc = fields.offset >= 12'd33 && {1'b0, fields.offset} <= {1'b0, fields.length, 2'b00} - 13'd5;

  // lookup stage register
  logic [SLOT_BITS-1:0] look_slot;
  logic [SLOTS-1:0]     look_chosen;
  logic                 look_load;
  logic                 look_resync;
  logic [1:0]           look_source;
  logic [8:0]           look_connection;
  logic [255:0]         look_data;
  logic [31:0]          look_keep;
  logic [4:0]           look_first_lane;
  logic [4:0]           look_last_lane;
  logic [31:0]          look_first_at;
  logic [31:0]          look_last_at;
  logic [31:0]          look_from;
  logic [31:0]          look_to;
  logic [30:0]          look_from_stored;
  logic [31:1]          look_to_stored;
  logic                 look_first;
  logic                 look_last;
  logic                 look_error;
  logic                 look_replayed;
  logic                 look_fresh;
  logic                 look_matched;
  logic                 look_continued;
  frame_t               look_frame;

  assign next_slot = look_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      look_valid <= 1'b0;
    end else if (advance) begin
      look_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      look_slot <= slot;
      look_chosen <= chosen;
      look_load <= load;
      look_resync <= beat.first && beat.resync;
      look_source <= beat.source;
      look_connection <= beat.connection;
      look_data <= beat.data;
      look_keep <= beat.keep;
      look_first_lane <= first_lane;
      look_last_lane <= last_lane;
      for (int i = 0; i < 32; i++) begin
        look_first_at[i] <= first_lane == 5'(i);
        look_last_at[i] <= last_lane == 5'(i);
      end
      for (int i = 0; i < 31; i++) begin
        look_from_stored[i] <= 5'(i) >= first_lane;
        look_to_stored[i+1] <= 5'(i + 1) <= last_lane;
      end
      look_first <= beat.first;
      look_last <= beat.last;
      look_error <= beat.error;
      look_replayed <= beat.replayed;
      look_fresh <= beat.fresh;
      look_matched <= beat.first && matched;
      look_continued <= continued;
      look_frame <= fields;
    end
  end

  // lane 31 is never before the first lane and lane 0 never after the
  // last, so those two bits are constants rather than flops
  assign look_from = {1'b1, look_from_stored};
  assign look_to = {look_to_stored, 1'b1};

  // beat fields converted to positions relative to the beat's lane 0
  logic        locked_form;
  logic        hunt_form;
  logic        sane;
  logic [12:0] frame_bytes;
  logic [12:0] offset;
  logic        header_done;
  logic        in_crc;
  logic        in_eof;

  assign offset = {1'b0, look_frame.offset};
  assign frame_bytes = {1'b0, look_frame.length, 2'b00};
  assign header_done = look_frame.offset >= 12'd16;
  assign sane = !header_done
             || (look_frame.length >= 10'd16 && look_frame.length <= 10'd544 && offset < frame_bytes);
  assign locked_form = look_frame.lock != LOCK_HUNT && sane;
  assign hunt_form = look_frame.lock == LOCK_HUNT;
  assign in_crc = look_frame.offset >= 12'd33 && offset <= frame_bytes - 13'd5;
  assign in_eof = offset >= frame_bytes - 13'd4;

  // flags of the open frame, none at offset 0 where no frame is open yet
  logic [2:0] frame_flags;

  assign frame_flags = look_frame.offset == 12'd0 ? 3'd0 : look_frame.hunt[2:0];

  // check stage: the three bytes before the beat, the phase and the word
  // checks come from the carry registers
  logic [23:0] tail;
  logic [1:0]  tail_count;
  logic [3:0]  previous;
  logic [1:0]  phase;
  logic [23:0] tail_next;
  logic [1:0]  tail_count_next;
  logic [3:0]  previous_next;
  logic [3:0]  held_previous_next;
  logic [1:0]  phase_next;
  logic [7:0]  protocol_before;
  logic [7:0]  complement_before;
  logic [7:0]  protocol_next;
  logic [7:0]  complement_next;

  assign tail = carry_tail;
  assign tail_count = carry_tail_count;
  assign previous = look_continued ? carry_held_previous : carry_previous;
  assign phase = carry_phase;
  assign protocol_before = carry_protocol;
  assign complement_before = carry_complement;

  // window of 35 bytes: the three bytes before the beat's first lane, then lanes 0 to 31
  logic [34:0][7:0] window;
  logic [34:0]      window_valid;

  // the lane positions come decoded from the lookup register, because each
  // selects a byte of the window
  always_comb begin
    for (int k = 0; k < 35; k++) begin
      window[k] = '0;
      window_valid[k] = 1'b0;
    end
    for (int i = 0; i < 32; i++) begin
      for (int t = 0; t < 3; t++) begin
        if (look_first_at[i]) begin
          window[i+t] = tail[8*t +: 8];
          window_valid[i+t] = t >= 3 - int'(tail_count);
        end
      end
    end
    for (int k = 3; k < 35; k++) begin
      if (look_from[k-3]) begin
        window[k] = look_data[8*(k-3) +: 8];
        window_valid[k] = look_to[k-3];
      end
    end
  end

  // FCIP word j ends at lane 4j + rho
  logic [1:0]       rho;
  logic [7:0][4:0]  grid_lane;
  logic [7:0][31:0] grid;
  logic [7:0]       grid_valid;
  logic [7:0]       fresh;
  logic [7:0]       protocol;
  logic [7:0]       beat_complement;
  logic [7:0]       complement;
  logic [7:0]       length_ok;
  logic [7:0]       delimiter;
  logic [7:0][9:0]  length;
  logic [7:0][12:0] last_byte;

  assign rho = phase + 2'd3;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      grid_lane[j] = 5'(4 * j) + {3'b0, rho};
      grid[j] = {window[int'(grid_lane[j]) + 3], window[int'(grid_lane[j]) + 2],
                 window[int'(grid_lane[j]) + 1], window[int'(grid_lane[j])]};
      grid_valid[j] = window_valid[int'(grid_lane[j])] && window_valid[int'(grid_lane[j]) + 1]
                   && window_valid[int'(grid_lane[j]) + 2] && window_valid[int'(grid_lane[j]) + 3];
      fresh[j] = grid_lane[j] >= look_first_lane && grid_lane[j] <= look_last_lane;

      // protocol 1 and version 1, complement, frame length 16 to 544
      length[j] = {grid[j][1:0], grid[j][15:8]};
      beat_complement[j] = grid_valid[j] && grid[j][23:16] == ~grid[j][7:0] && grid[j][31:24] == ~grid[j][15:8];
      protocol[j] = (grid_valid[j] && grid[j] == 32'hFEFE0101) || protocol_before[j];
      complement[j] = beat_complement[j] || complement_before[j];
      length_ok[j] = beat_complement[j] && length[j] >= 10'd16 && length[j] <= 10'd544;
      delimiter[j] = beat_complement[j] && grid[j][7:0] == grid[j][15:8];

      // last byte of a frame whose word 3 is this word, in the next beat's lanes
      last_byte[j] = {8'b0, grid_lane[j]} - (look_keep[31] ? 13'd48 : 13'd16) + {1'b0, length[j], 2'b00};
    end
  end

  always_comb begin
    tail_next = '0;
    for (int i = 0; i < 32; i++) begin
      for (int t = 0; t < 3; t++) begin
        tail_next[8*t +: 8] |= window[i + 1 + t] & {8{look_last_at[i]}};
      end
    end
    if (look_last_lane - look_first_lane >= 5'd2) begin
      tail_count_next = 2'd3;
    end else if (3'(tail_count) + 3'(look_last_lane - look_first_lane) >= 3'd2) begin
      tail_count_next = 2'd3;
    end else begin
      tail_count_next = tail_count + 2'(look_last_lane - look_first_lane) + 2'd1;
    end
    previous_next = look_keep[31] ? {complement[7], protocol[7], protocol[6], protocol[5]} : 4'd0;
    held_previous_next = previous;
    protocol_next = look_keep[31] ? 8'd0 : protocol;
    complement_next = look_keep[31] ? 8'd0 : complement;
    phase_next = phase;

    // the closing beat of a segment in error may carry no byte
    if (look_keep == '0) begin
      tail_next = tail;
      tail_count_next = tail_count;
      previous_next = carry_previous;
      held_previous_next = carry_held_previous;
      protocol_next = protocol_before;
      complement_next = complement_before;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && look_valid) begin
      slot_tail[look_slot] <= tail_next;
      slot_tail_count[look_slot] <= tail_count_next;
      slot_previous[look_slot] <= previous_next;
      slot_held_previous[look_slot] <= held_previous_next;
      slot_phase[look_slot] <= phase_next;
      slot_protocol[look_slot] <= protocol_next;
      slot_complement[look_slot] <= complement_next;
    end
    if (advance && phase_valid) begin
      slot_phase[phase_slot] <= phase_value;
      slot_previous[phase_slot] <= '0;
      slot_held_previous[phase_slot] <= '0;
      slot_protocol[phase_slot] <= '0;
      slot_complement[phase_slot] <= '0;
    end
  end

  // the carried bytes, the phase and the word checks of a beat's slot are
  // read as the beat enters the lookup register, so that the check stage
  // starts from registers; the updates of that cycle are passed on for the
  // same slot, and a beat that loads its slot takes them from its fields
  logic [23:0] carry_tail;
  logic [1:0]  carry_tail_count;
  logic [3:0]  carry_previous;
  logic [3:0]  carry_held_previous;
  logic [1:0]  carry_phase;
  logic [7:0]  carry_protocol;
  logic [7:0]  carry_complement;
  logic        carry_checked;
  logic        carry_stepped;
  logic        restart;
  logic        continued;

  logic [23:0] read_tail;
  logic [1:0]  read_tail_count;
  logic [3:0]  read_previous;
  logic [3:0]  read_held_previous;
  logic [1:0]  read_phase;
  logic [7:0]  read_protocol;
  logic [7:0]  read_complement;

  assign carry_checked = look_valid && |(look_chosen & chosen);
  always_comb begin
    carry_stepped = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      if (phase_valid && phase_slot == SLOT_BITS'(i) && chosen[i]) carry_stepped = 1'b1;
    end
  end

  always_comb begin
    read_tail = '0;
    read_tail_count = '0;
    read_previous = '0;
    read_held_previous = '0;
    read_phase = '0;
    read_protocol = '0;
    read_complement = '0;
    for (int i = 0; i < SLOTS; i++) begin
      read_tail |= slot_tail[i] & {24{chosen[i]}};
      read_tail_count |= slot_tail_count[i] & {2{chosen[i]}};
      read_previous |= slot_previous[i] & {4{chosen[i]}};
      read_held_previous |= slot_held_previous[i] & {4{chosen[i]}};
      read_phase |= slot_phase[i] & {2{chosen[i]}};
      read_protocol |= slot_protocol[i] & {8{chosen[i]}};
      read_complement |= slot_complement[i] & {8{chosen[i]}};
    end
  end
  assign restart = beat.first && beat.resync;

  // a beat that starts above lane 0 continues the stream word of the slot's
  // previous beat, whose word checks then count as well
  assign continued = first_lane != 5'd0 && !restart;

  // checks of the last three words before a loaded beat, placed at the words
  // of the stream word that it continues or of the stream word before
  logic [3:0] loaded_history;
  logic [1:0] loaded_rho;
  logic [7:0] ended_last;
  logic       ended_none;
  logic [7:0] loaded_protocol;
  logic [7:0] loaded_complement;
  logic [3:0] loaded_held_previous;

  assign loaded_history = fields.lock == LOCK_HUNT ? fields.crc[30:27] : 4'd0;
  assign loaded_rho = fields.phase + 2'd3;

  always_comb begin
    ended_last = '0;
    ended_none = 1'b0;
    for (int r = 0; r < 4; r++) begin
      if (loaded_rho == 2'(r)) begin
        for (int i = 1; i < 32; i++) begin
          if (i <= r) begin
            ended_none |= first_edge[i];
          end else begin
            ended_last[(i - r - 1) / 4] |= first_edge[i];
          end
        end
      end
    end

    loaded_protocol = (ended_last & {8{loaded_history[2]}}) | ({1'b0, ended_last[7:1]} & {8{loaded_history[1]}})
                    | ({2'b0, ended_last[7:2]} & {8{loaded_history[0]}});
    loaded_complement = ended_last & {8{loaded_history[3]}};

    loaded_held_previous = '0;
    if (ended_none) loaded_held_previous = loaded_history;
    if (ended_last[0]) loaded_held_previous = {1'b0, loaded_history[1:0], 1'b0};
    if (ended_last[1]) loaded_held_previous = {1'b0, loaded_history[0], 2'b00};
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      if (load) begin
        carry_tail <= fields.crc[23:0];
        carry_tail_count <= (fields.lock == LOCK_HUNT || (fields_locked && !fields_in_crc)) ? fields.crc[25:24] : 2'd0;
      end else if (carry_checked) begin
        carry_tail <= tail_next;
        carry_tail_count <= tail_count_next;
      end else begin
        carry_tail <= read_tail;
        carry_tail_count <= read_tail_count;
      end

      if (load) begin
        carry_previous <= first_lane == 5'd0 ? loaded_history : 4'd0;
        carry_held_previous <= loaded_held_previous;
        carry_phase <= fields.phase;
        carry_protocol <= loaded_protocol;
        carry_complement <= loaded_complement;
      end else if (carry_stepped) begin
        carry_previous <= '0;
        carry_held_previous <= '0;
        carry_phase <= phase_value;
        carry_protocol <= '0;
        carry_complement <= '0;
      end else if (carry_checked) begin
        carry_previous <= previous_next;
        carry_held_previous <= held_previous_next;
        carry_phase <= phase_next;
        carry_protocol <= protocol_next;
        carry_complement <= complement_next;
      end else begin
        carry_previous <= read_previous;
        carry_held_previous <= read_held_previous;
        carry_phase <= read_phase;
        carry_protocol <= read_protocol;
        carry_complement <= read_complement;
      end

      if (!continued) begin
        carry_protocol <= '0;
        carry_complement <= '0;
      end
      if (restart) begin
        carry_tail_count <= '0;
        carry_previous <= '0;
        carry_held_previous <= '0;
      end
    end
  end

  // beat fields for the tracker's state register
  assign load_valid = look_valid && look_load;
  assign load_phase = phase;
  assign load_lane = look_first_lane - 5'd1;
  assign load_connection = look_connection;
  assign load_lock = locked_form ? (look_frame.lock == LOCK_VERIFY ? LOCK_VERIFY : LOCK_LOCKED) : LOCK_HUNT;
  assign load_set = look_frame.hunt[0];
  assign load_count = hunt_form ? look_frame.offset : 12'd0;
  assign load_start = {8'b0, look_first_lane} - offset;
  assign load_last = {8'b0, look_first_lane} + (frame_bytes - 13'd1 - offset);
  assign load_length = look_frame.length;
  assign load_length_valid = header_done;
  assign load_header_ok = header_done || !look_frame.crc[26];
  assign load_emitting = locked_form && look_frame.lock[1] && header_done && !frame_flags[2];
  assign load_verified = look_frame.lock == LOCK_VERIFY && in_eof;
  assign load_sof_bad = frame_flags[0];
  assign load_replayed = frame_flags[1];
  assign load_cut = locked_form && frame_flags[2];
  assign load_open = locked_form && look_frame.lock[1] && look_frame.offset >= 12'd29 && !frame_flags[2];

  // check stage register
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= look_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && look_valid) begin
      out_source <= look_source;
      out_connection <= look_connection;
      out_slot <= look_slot;
      out_data <= look_data;
      out_keep <= look_keep;
      out_first_lane <= look_first_lane;
      out_last_lane <= look_last_lane;
      out_bytes <= look_keep == '0 ? 6'd0 : 6'(look_last_lane - look_first_lane) + 6'd1;
      out_hold_left <= HOLD_BYTES - (look_keep == '0 ? 12'd0 : 12'(look_last_lane - look_first_lane) + 12'd1);
      out_first <= look_first;
      out_last <= look_last;
      out_error <= look_error;
      out_replayed <= look_replayed;
      out_resync <= look_resync;
      out_fresh <= look_fresh;
      out_load <= look_load;
      out_matched <= look_matched;

      word_phase <= phase;
      word_fresh <= fresh;
      word_protocol <= protocol;
      word_complement <= complement;
      word_length_ok <= length_ok;
      word_delimiter <= delimiter;
      word_length <= length;
      word_last <= last_byte;
      word_previous <= previous;
      tail_after <= tail_next;
      tail_count_after <= tail_count_next;

      load_crc <= (locked_form && in_crc) ? look_frame.crc : 32'd0;
      load_crc_bad <= locked_form && in_eof && look_frame.crc[26];
    end
  end

endmodule

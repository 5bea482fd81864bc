module rsm_frame_path
  import rsm_pkg::*;
#(
  parameter int RESYNC_CHECKS = 8
) (
  input  logic clk,
  input  logic clk_free,
  input  logic test_enable,
  input  logic core_hold_next,
  input  logic core_reset,
  input  logic frame_valid,
  output logic frame_ready,
  input  frame_beat_t frame_beat,
  output logic return_valid,
  output frame_return_t frame_return,
  input  logic [FLIGHT_ENTRIES-1:0] flight_busy,
  input  logic [FLIGHT_ENTRIES-1:0][8:0] flight_connection,
  output logic [255:0] egress_tdata,
  output logic [31:0] egress_tkeep,
  output logic egress_tlast,
  output logic [8:0] egress_tid,
  output logic [3:0] egress_tuser,
  output logic egress_tvalid,
  input  logic egress_tready,
  output logic clock_enable,
  output logic [4:0] events
);

  // three sources bound at a time, three recently returned connections
  localparam int SLOTS = 7;
  localparam int SLOT_BITS = $clog2(SLOTS);

  // own copy of the hold, placed beside its loads
  logic core_hold;

  always_ff @(posedge clk_free) begin
    core_hold <= core_hold_next;
  end

  logic stall;
  logic advance;
  logic egress_busy;

  assign advance = !stall;
  assign frame_ready = !stall && !core_hold;

  // slot lookup
  logic                 slot_busy;
  logic                 slot_valid;
  logic [1:0]           slot_source;
  logic [8:0]           slot_connection;
  logic [SLOT_BITS-1:0] slot_index;
  logic [SLOT_BITS-1:0] slot_next;
  logic [255:0]         slot_data;
  logic [31:0]          slot_keep;
  logic [4:0]           slot_first_lane;
  logic [4:0]           slot_last_lane;
  logic [5:0]           slot_bytes;
  logic [11:0]          slot_hold_left;
  logic                 slot_first;
  logic                 slot_last;
  logic                 slot_error;
  logic                 slot_replayed;
  logic                 slot_resync;
  logic                 slot_fresh;
  logic                 slot_load;
  logic                 slot_matched;
  logic [1:0]           word_phase;
  logic [7:0]           word_fresh;
  logic [7:0]           word_protocol;
  logic [7:0]           word_complement;
  logic [7:0]           word_length_ok;
  logic [7:0]           word_delimiter;
  logic [7:0][9:0]      word_length;
  logic [7:0][12:0]     word_last;
  logic [3:0]           word_previous;
  logic [23:0]          tail_after;
  logic [1:0]           tail_count_after;
  logic                 phase_valid;
  logic [SLOT_BITS-1:0] phase_slot;
  logic [1:0]           phase_value;
  logic                 load_valid;
  logic [1:0]           load_phase;
  logic [4:0]           load_lane;
  logic [8:0]           load_connection;
  logic [1:0]           load_lock;
  logic                 load_set;
  logic [11:0]          load_count;
  logic [12:0]          load_start;
  logic [12:0]          load_last;
  logic [9:0]           load_length;
  logic                 load_length_valid;
  logic                 load_header_ok;
  logic                 load_emitting;
  logic                 load_verified;
  logic                 load_sof_bad;
  logic                 load_replayed;
  logic                 load_cut;
  logic                 load_open;
  logic [31:0]          load_crc;
  logic                 load_crc_bad;

  rsm_frame_slots #(
    .SLOTS(SLOTS)
  ) slots (
    .clk(clk),
    .reset(core_reset),
    .advance(advance),
    .beat_valid(frame_valid && frame_ready),
    .beat(frame_beat),
    .flight_busy(flight_busy),
    .flight_connection(flight_connection),
    .phase_valid(phase_valid),
    .phase_slot(phase_slot),
    .phase_value(phase_value),
    .busy(slot_busy),
    .out_valid(slot_valid),
    .out_source(slot_source),
    .out_connection(slot_connection),
    .out_slot(slot_index),
    .next_slot(slot_next),
    .out_data(slot_data),
    .out_keep(slot_keep),
    .out_first_lane(slot_first_lane),
    .out_last_lane(slot_last_lane),
    .out_bytes(slot_bytes),
    .out_hold_left(slot_hold_left),
    .out_first(slot_first),
    .out_last(slot_last),
    .out_error(slot_error),
    .out_replayed(slot_replayed),
    .out_resync(slot_resync),
    .out_fresh(slot_fresh),
    .out_load(slot_load),
    .out_matched(slot_matched),
    .word_phase(word_phase),
    .word_fresh(word_fresh),
    .word_protocol(word_protocol),
    .word_complement(word_complement),
    .word_length_ok(word_length_ok),
    .word_delimiter(word_delimiter),
    .word_length(word_length),
    .word_last(word_last),
    .word_previous(word_previous),
    .tail_after(tail_after),
    .tail_count_after(tail_count_after),
    .load_valid(load_valid),
    .load_phase(load_phase),
    .load_lane(load_lane),
    .load_connection(load_connection),
    .load_lock(load_lock),
    .load_set(load_set),
    .load_count(load_count),
    .load_start(load_start),
    .load_last(load_last),
    .load_length(load_length),
    .load_length_valid(load_length_valid),
    .load_header_ok(load_header_ok),
    .load_emitting(load_emitting),
    .load_verified(load_verified),
    .load_sof_bad(load_sof_bad),
    .load_replayed(load_replayed),
    .load_cut(load_cut),
    .load_open(load_open),
    .load_crc(load_crc),
    .load_crc_bad(load_crc_bad)
  );

  // header check and frame tracking
  logic                 verify_valid;
  logic [SLOT_BITS-1:0] verify_slot;
  logic [8:0]           verify_connection;
  logic                 verify_good;

  logic                 track_valid;
  logic [1:0]           track_source;
  logic [8:0]           track_connection;
  logic [SLOT_BITS-1:0] track_slot;
  logic [255:0]         track_data;
  logic [31:0]          track_keep;
  logic [4:0]           track_last_lane;
  logic [5:0]           track_bytes;
  logic                 track_first;
  logic                 track_last;
  logic                 track_error;
  logic                 track_load;
  logic                 track_load_crc_bad;
  logic [31:0]          crc_mask;
  logic [31:0]          init_mask;
  logic                 crc_new_word;
  logic                 crc_clear;
  logic                 crc_end;
  logic [5:0]           crc_end_lane;
  logic                 crc_verify;
  logic                 crc_candidate;
  logic                 crc_candidate_behind;
  logic                 frame_end;
  logic                 emit_valid;
  logic [4:0]           emit_low;
  logic [4:0]           emit_high;
  logic [4:0]           emit_rotate;
  logic [4:0]           emit_shift;
  logic                 emit_eof;
  logic                 emit_provisional;
  logic                 emit_header_error;
  logic                 emit_replayed;
  logic                 head_valid;
  logic [1:0]           head_lane;
  logic                 head_provisional;
  logic                 abort_old;
  logic                 abort_end;
  logic                 old_provisional;
  logic                 old_header_error;
  logic                 old_replayed;
  logic                 header_failed;
  logic                 header_provisional;
  logic [1:0]           track_word_phase;
  logic [23:0]          track_tail;
  logic [1:0]           track_tail_count;
  logic [3:0]           track_previous;
  logic [1:0]           read_lock;
  logic [1:0]           read_phase;
  logic                 read_set;
  logic [11:0]          read_count;
  logic [12:0]          read_start;
  logic [12:0]          read_last;
  logic [9:0]           read_length;
  logic                 read_length_valid;
  logic                 read_header_ok;
  logic                 read_provisional;
  logic                 read_sof_bad;
  logic                 read_replayed;
  logic                 read_cut;

  rsm_frame_track #(
    .SLOTS(SLOTS),
    .RESYNC_CHECKS(RESYNC_CHECKS)
  ) track (
    .clk(clk),
    .reset(core_reset),
    .advance(advance),
    .in_valid(slot_valid),
    .in_source(slot_source),
    .in_connection(slot_connection),
    .in_slot(slot_index),
    .next_slot(slot_next),
    .in_data(slot_data),
    .in_keep(slot_keep),
    .in_first_lane(slot_first_lane),
    .in_last_lane(slot_last_lane),
    .in_bytes(slot_bytes),
    .in_hold_left(slot_hold_left),
    .in_first(slot_first),
    .in_last(slot_last),
    .in_error(slot_error),
    .in_replayed(slot_replayed),
    .in_resync(slot_resync),
    .in_fresh(slot_fresh),
    .in_load(slot_load),
    .in_matched(slot_matched),
    .word_phase(word_phase),
    .word_fresh(word_fresh),
    .word_protocol(word_protocol),
    .word_complement(word_complement),
    .word_length_ok(word_length_ok),
    .word_delimiter(word_delimiter),
    .word_length(word_length),
    .word_last(word_last),
    .word_previous(word_previous),
    .tail_after(tail_after),
    .tail_count_after(tail_count_after),
    .load_valid(load_valid),
    .load_phase(load_phase),
    .load_lane(load_lane),
    .load_connection(load_connection),
    .load_lock(load_lock),
    .load_set(load_set),
    .load_count(load_count),
    .load_start(load_start),
    .load_last(load_last),
    .load_length(load_length),
    .load_length_valid(load_length_valid),
    .load_header_ok(load_header_ok),
    .load_emitting(load_emitting),
    .load_verified(load_verified),
    .load_sof_bad(load_sof_bad),
    .load_replayed(load_replayed),
    .load_cut(load_cut),
    .load_open(load_open),
    .load_crc_bad(load_crc_bad),
    .verify_valid(verify_valid),
    .verify_slot(verify_slot),
    .verify_connection(verify_connection),
    .verify_good(verify_good),
    .phase_valid(phase_valid),
    .phase_slot(phase_slot),
    .phase_value(phase_value),
    .out_valid(track_valid),
    .out_source(track_source),
    .out_connection(track_connection),
    .out_slot(track_slot),
    .out_data(track_data),
    .out_keep(track_keep),
    .out_last_lane(track_last_lane),
    .out_bytes(track_bytes),
    .out_first(track_first),
    .out_last(track_last),
    .out_error(track_error),
    .out_load(track_load),
    .out_load_crc_bad(track_load_crc_bad),
    .crc_mask(crc_mask),
    .init_mask(init_mask),
    .crc_new_word(crc_new_word),
    .crc_clear(crc_clear),
    .crc_end(crc_end),
    .crc_end_lane(crc_end_lane),
    .crc_verify(crc_verify),
    .crc_candidate(crc_candidate),
    .crc_candidate_behind(crc_candidate_behind),
    .frame_end(frame_end),
    .emit_valid(emit_valid),
    .emit_low(emit_low),
    .emit_high(emit_high),
    .emit_rotate(emit_rotate),
    .emit_shift(emit_shift),
    .emit_eof(emit_eof),
    .emit_provisional(emit_provisional),
    .emit_header_error(emit_header_error),
    .emit_replayed(emit_replayed),
    .head_valid(head_valid),
    .head_lane(head_lane),
    .head_provisional(head_provisional),
    .abort_old(abort_old),
    .abort_end(abort_end),
    .old_provisional_out(old_provisional),
    .old_header_error_out(old_header_error),
    .old_replayed_out(old_replayed),
    .header_failed(header_failed),
    .header_provisional(header_provisional),
    .out_word_phase(track_word_phase),
    .out_tail(track_tail),
    .out_tail_count(track_tail_count),
    .out_previous(track_previous),
    .read_slot(track_slot),
    .read_lock(read_lock),
    .read_phase(read_phase),
    .read_set(read_set),
    .read_count(read_count),
    .read_start(read_start),
    .read_last(read_last),
    .read_length(read_length),
    .read_length_valid(read_length_valid),
    .read_header_ok(read_header_ok),
    .read_provisional(read_provisional),
    .read_sof_bad(read_sof_bad),
    .read_replayed(read_replayed),
    .read_cut(read_cut)
  );

  // CRC
  logic [31:0] crc_state;
  logic        crc_bad;
  logic        verify_failed;
  logic        verify_failed_next;
  logic        verify_failed_now;
  logic        relock;

  rsm_crc_check #(
    .SLOTS(SLOTS)
  ) crc (
    .clk(clk),
    .reset(core_reset),
    .advance(advance),
    .in_valid(track_valid),
    .in_slot(track_slot),
    .next_slot(slot_index),
    .in_connection(track_connection),
    .in_data(track_data),
    .in_keep(track_keep),
    .crc_mask(crc_mask),
    .init_mask(init_mask),
    .crc_new_word(crc_new_word),
    .crc_clear(crc_clear),
    .crc_end(crc_end),
    .crc_end_lane(crc_end_lane),
    .crc_verify(crc_verify),
    .crc_candidate(crc_candidate),
    .crc_candidate_behind(crc_candidate_behind),
    .frame_end(frame_end),
    .in_load(track_load),
    .next_load(slot_load),
    .load_crc(load_crc),
    .load_crc_bad(track_load_crc_bad),
    .state_after(crc_state),
    .frame_crc_bad(crc_bad),
    .verify_failed(verify_failed),
    .verify_failed_next(verify_failed_next),
    .verify_failed_now(verify_failed_now),
    .relock(relock),
    .verify_valid(verify_valid),
    .verify_slot(verify_slot),
    .verify_connection(verify_connection),
    .verify_good(verify_good)
  );

  // rotation to egress lanes
  logic [255:0] rotate_data;
  logic [31:0]  rotate_upper;
  logic [31:0]  rotate_lower;
  logic         rotate_full;
  logic         rotate_wrap;
  logic [23:0]  rotate_head;
  logic [2:0]   rotate_head_keep;
  logic         rotate_next_full;
  logic         rotate_next_wrap;

  rsm_frame_rotate rotate (
    .clk(clk),
    .advance(advance),
    .in_valid(track_valid),
    .in_data(track_data),
    .emit_low(emit_low),
    .emit_high(emit_high),
    .emit_rotate(emit_rotate),
    .emit_shift(emit_shift),
    .head_lane(head_lane),
    .last_lane(track_last_lane),
    .out_data(rotate_data),
    .out_upper(rotate_upper),
    .out_lower(rotate_lower),
    .out_full(rotate_full),
    .out_wrap(rotate_wrap),
    .out_head(rotate_head),
    .out_head_keep(rotate_head_keep),
    .next_full(rotate_next_full),
    .next_wrap(rotate_next_wrap)
  );

  // frame fields after the segment, from the slot's state after its last
  // beat: offset and the meaning of the CRC field
  logic [4:0]  return_next_lane;
  logic [12:0] return_offset;
  logic [12:0] return_crc_to;
  logic        return_in_crc;
  logic        return_in_eof;
  logic [31:0] return_tail_form;

  assign return_next_lane = track_last_lane + 5'd1;
  assign return_offset = {8'b0, return_next_lane} - read_start;
  assign return_crc_to = read_last - 13'd4;
  assign return_in_eof = return_offset >= 13'd16
                      && (return_crc_to[12] || return_crc_to < {8'b0, return_next_lane});
  assign return_in_crc = !return_in_eof && return_offset >= 13'd33;
  assign return_tail_form = {1'b0,
                             (read_lock == LOCK_HUNT && read_phase == track_word_phase) ? track_previous : 4'd0,
                             read_lock != LOCK_HUNT && !read_header_ok, track_tail_count, track_tail};

  // decisions carried to the assembly stage
  logic                 stage_valid;
  logic [1:0]           stage_source;
  logic [8:0]           stage_connection;
  logic [SLOT_BITS-1:0] stage_slot;
  logic                 stage_last;
  logic                 stage_error;
  logic                 stage_emit_header_error;
  logic                 stage_emit_replayed;
  logic                 stage_abort_header_error;
  logic                 stage_abort_replayed;
  logic                 stage_header_failed;
  logic                 stage_header_provisional;
  logic [1:0]           stage_lock;
  logic [1:0]           stage_phase;
  logic [11:0]          stage_offset;
  logic [9:0]           stage_length;
  logic [5:0]           stage_hunt;
  logic [31:0]          stage_tail_form;
  logic                 stage_in_crc;
  logic                 stage_in_eof;
  logic                 stage_provisional;
  logic [13:0]          stage_received;

  // kept bytes of each source's segment so far
  logic [2:0][13:0] received;
  logic [13:0]      received_next;

  assign received_next = (track_first ? 14'd0 : received[track_source]) + {8'b0, track_bytes};

  always_ff @(posedge clk) begin
    if (advance && track_valid) begin
      received[track_source] <= received_next;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      stage_valid <= 1'b0;
    end else if (advance) begin
      stage_valid <= track_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && track_valid) begin
      stage_source <= track_source;
      stage_connection <= track_connection;
      stage_slot <= track_slot;
      stage_last <= track_last;
      stage_error <= track_error;
      stage_emit_header_error <= emit_header_error;
      stage_emit_replayed <= emit_replayed;
      stage_abort_header_error <= abort_old ? old_header_error : !frame_end && read_sof_bad;
      stage_abort_replayed <= abort_old ? old_replayed : read_replayed;
      stage_header_failed <= header_failed;
      stage_header_provisional <= header_provisional;
      stage_lock <= read_lock;
      stage_phase <= read_phase;
      stage_offset <= read_lock == LOCK_HUNT ? read_count : return_offset[11:0];
      stage_length <= (read_lock != LOCK_HUNT && read_length_valid) ? read_length : 10'd0;
      stage_hunt <= read_lock == LOCK_HUNT ? {5'b0, read_set} : {3'b0, read_cut, read_replayed, read_sof_bad};
      stage_tail_form <= return_tail_form;
      stage_in_crc <= read_lock != LOCK_HUNT && return_in_crc;
      stage_in_eof <= read_lock != LOCK_HUNT && return_in_eof;
      stage_provisional <= read_provisional;
      stage_received <= received_next;
    end
  end

  // word decisions of the assembly stage, with the verdict on a candidate
  // frame applied before the register: nothing is sent of the frame after a
  // candidate whose CRC failed. The first word's select is kept in copies,
  // one per group of its 302 bits.
  localparam int SELECTS = 8;

  logic               abort_provisional;
  logic               next_main;
  logic               next_eof;
  logic               next_early;
  logic               stage_main;
  logic               stage_eof;
  logic               stage_head;
  logic               stage_cut_old;
  logic               stage_cut_end;
  logic [SELECTS-1:0] stage_early;

  assign abort_provisional = abort_old ? old_provisional : read_provisional;
  assign next_main = emit_valid && !(emit_provisional && verify_failed_next);
  assign next_eof = emit_eof && !(emit_provisional && verify_failed_next);
  assign next_early = (abort_old && !(abort_provisional && verify_failed_next))
                   || (next_main && (rotate_next_wrap || next_eof || rotate_next_full));

  always_ff @(posedge clk) begin
    if (advance && track_valid) begin
      stage_main <= next_main;
      stage_eof <= next_eof;
      stage_head <= head_valid && !(head_provisional && verify_failed_next);
      stage_cut_old <= abort_old && !(abort_provisional && verify_failed_next);
      stage_cut_end <= abort_end && !(abort_provisional && verify_failed_next);
    end
  end

  // each copy loads only when its value changes, which gives every copy an
  // enable of its own, so that synthesis cannot merge them
  for (genvar g = 0; g < SELECTS; g++) begin : early_copy
    always_ff @(posedge clk) begin
      if (advance && track_valid && stage_early[g] != next_early) begin
        stage_early[g] <= next_early;
      end
    end
  end

  // assembly of egress words
  logic         next_follows;
  logic         first_valid;
  logic [301:0] first_word;
  logic         second_valid;
  logic [301:0] second_word;
  logic         good_frame;
  logic         crc_frame;
  logic         aborted;

  // whether the connection's next segment follows at once is found as the
  // beats enter the stages, because it reaches the output queue's write
  // enables
  always_ff @(posedge clk) begin
    if (advance) begin
      next_follows <= slot_valid && slot_first && !slot_load && !slot_fresh && slot_index == track_slot;
    end
  end

  rsm_frame_assemble #(
    .SLOTS(SLOTS),
    .SELECTS(SELECTS)
  ) assemble (
    .clk(clk),
    .reset(core_reset),
    .advance(advance),
    .in_valid(stage_valid),
    .in_source(stage_source),
    .in_slot(stage_slot),
    .in_connection(stage_connection),
    .in_last(stage_last),
    .next_follows(next_follows),
    .next_valid(track_valid),
    .next_slot(track_slot),
    .in_data(rotate_data),
    .in_upper(rotate_upper),
    .in_lower(rotate_lower),
    .in_full(rotate_full),
    .in_wrap(rotate_wrap),
    .in_head(rotate_head),
    .in_head_keep(rotate_head_keep),
    .main(stage_main),
    .eof(stage_eof),
    .head(stage_head),
    .cut_old(stage_cut_old),
    .cut_end(stage_cut_end),
    .early_select(stage_early),
    .emit_header_error(stage_emit_header_error),
    .emit_replayed(stage_emit_replayed),
    .abort_header_error(stage_abort_header_error),
    .abort_replayed(stage_abort_replayed),
    .crc_bad(crc_bad),
    .first_valid(first_valid),
    .first_word(first_word),
    .second_valid(second_valid),
    .second_word(second_word),
    .good_frame(good_frame),
    .crc_frame(crc_frame),
    .aborted(aborted)
  );

  rsm_egress egress (
    .clk(clk),
    .clk_free(clk_free),
    .reset(core_reset),
    .hold(core_hold),
    .first_valid(first_valid && advance),
    .first_word(first_word),
    .second_valid(second_valid && advance),
    .second_word(second_word),
    .stall(stall),
    .busy(egress_busy),
    .egress_tdata(egress_tdata),
    .egress_tkeep(egress_tkeep),
    .egress_tlast(egress_tlast),
    .egress_tid(egress_tid),
    .egress_tuser(egress_tuser),
    .egress_tvalid(egress_tvalid),
    .egress_tready(egress_tready)
  );

  // frame fields after each forwarded segment, hunting after a candidate
  // frame that failed its CRC
  logic   restart;
  frame_t fields;

  assign restart = verify_failed_now && (stage_lock == LOCK_VERIFY || stage_provisional);

  always_comb begin
    fields.offset = stage_offset;
    fields.length = stage_length;
    fields.lock = stage_lock;
    fields.phase = stage_phase;
    fields.hunt = stage_hunt;
    fields.crc = stage_tail_form;
    if (stage_in_crc) begin
      fields.crc = crc_state;
    end
    if (stage_in_eof) begin
      fields.crc[26] = crc_bad;
    end

    // a segment in error cut the open frame, whose CRC is no longer needed,
    // and the engine needs the segment's received bytes for its commit point
    if (stage_error && stage_lock == LOCK_LOCKED) begin
      fields.crc = {18'b0, stage_received};
    end
    if (restart) begin
      fields.offset = '0;
      fields.length = '0;
      fields.lock = LOCK_HUNT;
      fields.hunt = '0;
      fields.crc = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      return_valid <= 1'b0;
      events <= '0;
    end else begin
      return_valid <= advance && stage_valid && stage_last;
      events <= '0;
      if (advance && stage_valid) begin
        events[0] <= good_frame;
        events[1] <= crc_frame;
        events[2] <= stage_header_failed && !(stage_header_provisional && verify_failed_now);
        events[3] <= aborted;
        events[4] <= relock;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && stage_valid && stage_last) begin
      frame_return.source <= stage_source;
      frame_return.connection <= stage_connection;
      frame_return.error <= stage_error;
      frame_return.frame <= fields;
    end
  end

  assign clock_enable = frame_valid || slot_busy || slot_valid || track_valid || stage_valid || egress_busy
                     || verify_valid || phase_valid || return_valid || events != '0;

endmodule

module rsm_hole_update
  import rsm_pkg::*;
(
  input  logic            replay,
  input  logic            commit,
  input  logic            in_order,
  input  logic            overlap,
  input  logic            early,
  input  logic            branch_drop,
  input  logic            branch_fresh,
  input  logic            branch_clip,
  input  logic            branch_fail,
  input  logic            branch_forward,
  input  logic            branch_duplicate,
  input  logic            branch_loss,
  input  logic            branch_park,
  input  logic            branch_undo,
  input  logic            branch_undo_missing,
  input  logic            loss_skip,
  input  logic [3:0]      open_passed,
  input  logic            closing,
  input  logic [3:0]      closing_at,
  input  logic            hold_back,
  input  logic [31:0]     expected,
  input  logic [31:0]     sequence_start,
  input  logic [31:0]     sequence_end,
  input  logic [31:0]     forward_from,
  input  hole_t [3:0]     records,
  input  logic [3:0]      occupied,
  input  logic [2:0]      count,
  input  logic            closed,
  input  logic            run_passed_first,
  input  logic [3:0]      run_wraps,
  input  logic [3:0]      hole_wraps,
  input  logic [7:0]      start_top_next,
  input  logic [7:0]      end_top_previous,
  input  logic [4:0]      met,
  input  logic [3:0]      linked,
  input  logic [3:0]      range_linked,
  input  logic [3:0]      field_linked,
  input  logic [3:0]      park_covered,
  input  logic [1:0]      kind,
  input  logic [1:0]      handle_kind,
  input  logic [1:0]      range_prepend,
  input  logic [1:0]      field_kind,
  input  logic [3:0]      in_run,
  input  logic [3:0]      end_beyond_run,
  input  logic [3:0]      held,
  input  logic            reached,
  input  logic [31:0]     skip_expected,
  input  logic            resync_pending,
  input  logic [1:0]      handles_available,
  input  logic [7:0]      first_free,
  input  logic [7:0]      second_free,
  input  logic            tail_match,
  input  logic [1:0]      undo_kind,
  input  logic [7:0]      undo_handle,
  input  logic [7:0]      undo_reserved,
  input  logic [7:0]      undo_first,
  input  logic            undo_beyond,
  input  logic [23:0]     undo_run_end,
  output hole_t           inserted,
  output logic [23:0]     new_hole_end,
  output logic [23:0]     new_run_end,
  output logic [7:0]      new_first,
  output logic [7:0]      new_next,
  output logic [31:0]     expected_out,
  output action_t         action,
  output logic [31:0]     keep_from,
  output logic [31:0]     keep_to,
  output logic [31:0]     record_to,
  output logic            covered,
  output logic [23:0]     covered_run_end,
  output logic [7:0]      park_handle,
  output logic            decision_resync,
  output logic            resync_set,
  output logic            commit_done,
  output logic            descriptor_write,
  output logic [7:0]      descriptor_next,
  output logic [1:0]      free_valid,
  output logic [1:0][7:0] free_handle,
  output logic [1:0]      take_count,
  output logic            job_push,
  output logic            walk_at_commit,
  output logic [7:0]      job_start,
  output logic [7:0]      job_tail,
  output logic            stale_push,
  output logic            cover_save,
  output logic [3:0]      stale_walk,
  output logic [3:0][7:0] stale_first,
  output logic [3:0][7:0] stale_tail,
  output logic            extend_valid,
  output logic [7:0]      extend_handle,
  output logic [7:0]      extend_tail,
  output logic            revert_valid,
  output logic [7:0]      revert_handle,
  output logic [7:0]      revert_tail,
  output logic            revert_freeze,
  output logic            freeze_valid,
  output logic [7:0]      freeze_tail,
  output logic            records_changed,
  output logic [1:0]      park_kind,
  output logic [7:0]      park_reserved,
  output logic [7:0]      park_first,
  output logic [5:0]      events
);

  localparam logic [1:0] KIND_NEW = 2'd0;
  localparam logic [1:0] KIND_APPEND = 2'd1;
  localparam logic [1:0] KIND_PREPEND = 2'd2;
  localparam logic [1:0] KIND_JOIN = 2'd3;

  localparam int EVENT_IN_ORDER = 0;
  localparam int EVENT_DUPLICATE = 1;
  localparam int EVENT_OVERLAP = 2;
  localparam int EVENT_PARKED = 3;
  localparam int EVENT_LOSS = 4;
  localparam int EVENT_PROTOCOL = 5;

  // losses that the kind of park decides
  logic [1:0] needed;
  logic       extends_closed;
  logic       kind_loss;
  logic       handles_short;
  logic       park;
  logic       loss;

  // a live segment held back from a forward parks from the expected sequence.
  // Behind a closed record 0 it lies in the run under replay or extends it,
  // and otherwise it parks in the first hole and closes that at once.
  logic held_back;
  logic held_inside;
  logic held_closing;

  assign held_back = hold_back && !early;
  assign held_inside = held_back && !(|met);
  assign held_closing = held_back && !kind[0];

  assign needed = (kind == KIND_NEW) ? 2'd2 : ((kind == KIND_JOIN) ? 2'd0 : 2'd1);
  assign extends_closed = kind[0] && met[1] && closed;
  assign kind_loss = (kind == KIND_NEW) && count[2];
  assign handles_short = needed > handles_available;
  assign park = branch_park && !held_inside && !kind_loss && !handles_short;
  assign loss = branch_loss || (branch_park && !held_inside && (kind_loss || handles_short));

  // a live forward that closes record 0 queues its walk only when it commits,
  // since it may still end in error
  logic deferred;

  assign deferred = closing_at[0] && !replay && !commit;

  // end of a clipped forward
  logic [31:0] clip_end;

  assign clip_end = {(closed ? hole_wraps[1] : hole_wraps[0]) ? end_top_previous : sequence_end[31:24],
                     closed ? records[1].hole_end : records[0].hole_end};

  // the handle, range and field selects take their own copies of the
  // kind and of the record that the park links to, and each 16 bits of the
  // parked range's end its own copy of the prepend
  logic [3:0] preceding;
  logic [3:0] following;
  logic [3:0] range_following;
  logic [3:0] field_following;
  logic       append;
  logic       prepend;

  assign preceding = met[4:1];
  assign following = linked;
  assign range_following = range_linked;
  assign field_following = field_linked;
  assign append = handle_kind[0];
  assign prepend = handle_kind[1];

  // fields of the records around the hole
  hole_t       previous_run;
  hole_t       next_run;
  logic [23:0] next_hole_end;
  logic [23:0] next_run_end;
  logic        next_wrap;
  logic [23:0] start_run_end;
  logic        start_wrap;
  logic [31:0] park_from;
  logic [31:0] park_to;

  always_comb begin
    previous_run = '0;
    next_run = '0;
    next_hole_end = '0;
    next_run_end = '0;
    next_wrap = 1'b0;
    start_run_end = '0;
    start_wrap = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (in_run[i]) begin
        start_run_end = start_run_end | records[i].run_end;
        start_wrap = start_wrap | run_wraps[i];
      end
      if (preceding[i]) begin
        previous_run = previous_run | records[i];
      end
      if (following[i]) begin
        next_run = next_run | records[i];
      end
      if (range_following[i]) begin
        next_hole_end = next_hole_end | records[i].hole_end;
        next_wrap = next_wrap | hole_wraps[i];
      end
      if (field_following[i]) begin
        next_run_end = next_run_end | records[i].run_end;
      end
    end
  end

  assign park_from = (|in_run) ? {start_wrap ? start_top_next : sequence_start[31:24], start_run_end} : forward_from;
  assign park_to[15:0] = range_prepend[0] ? next_hole_end[15:0] : sequence_end[15:0];
  assign park_to[31:16] = range_prepend[1] ? {next_wrap ? end_top_previous : sequence_end[31:24], next_hole_end[23:16]} : sequence_end[31:16];

  // a segment that covers the run it links to and ends before the next
  // hole's end is parked whole, and that run is extended to its end
  logic range_beyond;
  logic field_beyond;

  assign range_beyond = |(range_following & end_beyond_run);
  assign field_beyond = |(field_following & end_beyond_run);

  // handles of a park
  logic [7:0] written;
  logic [7:0] reserved;
  logic [7:0] chained;
  logic [7:0] new_tail;

  assign written = append ? previous_run.next : first_free;
  assign reserved = (handle_kind == KIND_NEW) ? second_free : ((handle_kind == KIND_JOIN) ? next_run.next : first_free);
  assign chained = prepend ? next_run.first : reserved;
  assign new_tail = (handle_kind == KIND_JOIN) ? next_run.next : first_free;

  // error undo of a park: the record whose run holds the parked range
  hole_t holder;

  always_comb begin
    holder = '0;
    for (int i = 0; i < 4; i++) begin
      if (held[i]) begin
        holder = holder | records[i];
      end
    end
  end

  // new field values, placed by the edit of each record
  always_comb begin
    new_hole_end = (branch_park && (field_kind == KIND_PREPEND)) ? park_from[23:0] : sequence_end[23:0];
    new_run_end = sequence_start[23:0];
    new_next = undo_handle;
    if (branch_park && (field_kind == KIND_APPEND)) begin
      new_run_end = park_to[23:0];
      new_next = reserved;
    end
    if (branch_park && (field_kind == KIND_PREPEND)) begin
      new_run_end = sequence_end[23:0];
    end
    if (branch_park && (field_kind == KIND_JOIN)) begin
      new_run_end = field_beyond ? sequence_end[23:0] : next_run_end;
      new_next = next_run.next;
    end
    if (branch_undo && ((undo_kind == KIND_PREPEND) || ((undo_kind == KIND_JOIN) && reached))) begin
      new_run_end = undo_run_end;
    end
    new_first = (branch_park && (handle_kind == KIND_PREPEND)) ? written : undo_first;
    if (branch_undo) begin
      inserted.hole_end = sequence_end[23:0];
      inserted.run_end = undo_beyond ? undo_run_end : holder.run_end;
      inserted.first = undo_first;
      inserted.next = holder.next;
    end else begin
      inserted.hole_end = park_from[23:0];
      inserted.run_end = park_to[23:0];
      inserted.first = written;
      inserted.next = reserved;
    end
  end

  // outcome
  always_comb begin
    expected_out = expected;
    action = ACTION_DROP;
    keep_from = sequence_start;
    keep_to = sequence_start;
    park_handle = written;
    decision_resync = 1'b0;
    resync_set = 1'b0;
    commit_done = 1'b0;
    descriptor_write = 1'b0;
    descriptor_next = chained;
    free_valid = 2'b00;
    free_handle[0] = records[0].next;
    free_handle[1] = undo_reserved;
    take_count = 2'd0;
    job_push = 1'b0;
    walk_at_commit = 1'b0;
    job_start = '0;
    job_tail = '0;
    for (int i = 0; i < 4; i++) begin
      if (closing_at[i]) begin
        job_start = job_start | records[i].first;
        job_tail = job_tail | records[i].next;
      end
    end
    stale_push = 1'b0;
    cover_save = 1'b0;
    stale_walk = 4'b0000;
    for (int i = 0; i < 4; i++) begin
      stale_first[i] = records[i].first;
      stale_tail[i] = records[i].next;
    end
    extend_valid = 1'b0;
    extend_handle = written;
    extend_tail = new_tail;
    revert_valid = 1'b0;
    revert_handle = undo_reserved;
    revert_tail = undo_handle;
    revert_freeze = reached;
    freeze_valid = 1'b0;
    freeze_tail = records[0].next;
    records_changed = 1'b0;
    park_kind = kind;
    park_reserved = reserved;
    park_first = chained;
    events = '0;

    if (branch_drop) begin
      events[EVENT_DUPLICATE] = 1'b1;
    end else if (branch_fresh) begin
      // takeover: parked runs of the old entry are requested and dropped
      expected_out = sequence_end;
      action = ACTION_FORWARD;
      keep_to = sequence_end;
      events[EVENT_IN_ORDER] = 1'b1;
      stale_walk = occupied;
      if (closed) begin
        stale_walk[0] = 1'b0;
        free_valid[0] = 1'b1;
        freeze_valid = 1'b1;
      end
      stale_push = |stale_walk;
    end else if (branch_clip) begin
      expected_out = clip_end;
      action = ACTION_FORWARD;
      keep_from = forward_from;
      keep_to = clip_end;
      decision_resync = resync_pending || (replay && early);
      records_changed = 1'b1;
      job_push = 1'b1;
      job_start = closed ? records[1].first : records[0].first;
      job_tail = closed ? records[1].next : records[0].next;
      free_valid[0] = closed;
      freeze_valid = closed;
      events[EVENT_IN_ORDER] = in_order;
      events[EVENT_OVERLAP] = overlap;
      events[EVENT_PROTOCOL] = replay && early;
      events[EVENT_LOSS] = 1'b1;
    end else if (branch_fail) begin
      if (!commit) begin
        events[EVENT_LOSS] = 1'b1;
      end
    end else if (branch_forward) begin
      expected_out = sequence_end;
      action = ACTION_FORWARD;
      keep_from = forward_from;
      keep_to = sequence_end;
      commit_done = commit;
      decision_resync = resync_pending || (replay && early);
      records_changed = run_passed_first || (closing && !deferred);
      job_push = closing && !deferred;
      walk_at_commit = deferred;
      stale_walk = open_passed;
      stale_push = |open_passed;
      if (run_passed_first && closed) begin
        free_valid[0] = 1'b1;
        freeze_valid = 1'b1;
      end
      events[EVENT_IN_ORDER] = in_order && !commit;
      events[EVENT_OVERLAP] = overlap && !commit;
      events[EVENT_PROTOCOL] = replay && early;
      events[EVENT_LOSS] = replay && early;
    end else if (branch_duplicate || held_inside) begin
      events[EVENT_DUPLICATE] = 1'b1;
    end else if (loss) begin
      events[EVENT_LOSS] = 1'b1;
      if (held_back && (kind == KIND_NEW)) begin
        // a held back segment that cannot open its record goes on behind the
        // replay, and passes no record because it ends before the first hole
        expected_out = sequence_end;
        action = ACTION_FORWARD;
        keep_from = forward_from;
        keep_to = sequence_end;
        decision_resync = resync_pending;
        events[EVENT_LOSS] = 1'b0;
        events[EVENT_IN_ORDER] = in_order;
        events[EVENT_OVERLAP] = overlap;
      end else if (count == 3'd0) begin
        // nothing parked: restart the stream at this segment
        expected_out = sequence_end;
        action = ACTION_FORWARD;
        keep_to = sequence_end;
        decision_resync = 1'b1;
      end else if (loss_skip) begin
        // skip the oldest hole and replay the run behind it
        expected_out = skip_expected;
        job_push = 1'b1;
        job_start = records[0].first;
        job_tail = records[0].next;
        resync_set = 1'b1;
        records_changed = 1'b1;
      end
    end else if (park) begin
      action = ACTION_PARK;
      keep_from = park_from;
      keep_to = range_beyond ? sequence_end : park_to;
      descriptor_write = 1'b1;
      take_count = needed;
      stale_walk = park_covered;
      cover_save = |park_covered;
      events[EVENT_PARKED] = 1'b1;
      if (extends_closed) begin
        extend_valid = tail_match;
        job_push = !tail_match;
        job_start = written;
        job_tail = new_tail;
      end
      // a held back segment closes the record that it opens or prepends to,
      // so that run is walked from the new handle
      if (held_closing) begin
        job_push = 1'b1;
        job_start = written;
        job_tail = prepend ? next_run.next : reserved;
      end
    end else if (branch_undo) begin
      free_handle[0] = undo_handle;
      free_handle[1] = undo_reserved;
      case (undo_kind)
        KIND_NEW: begin
          free_valid = 2'b11;
          revert_valid = 1'b1;
        end
        KIND_APPEND: begin
          free_valid = {1'b1, reached};
          revert_valid = 1'b1;
        end
        KIND_PREPEND: begin
          free_valid = 2'b01;
          revert_valid = reached;
          revert_handle = holder.next;
        end
        default: begin
          free_valid = {1'b0, reached};
          revert_valid = 1'b1;
          revert_handle = holder.next;
        end
      endcase
    end else if (branch_undo_missing) begin
      free_handle[0] = undo_handle;
      free_handle[1] = undo_reserved;
      revert_valid = undo_kind == KIND_NEW;
      case (undo_kind)
        KIND_NEW: free_valid = 2'b11;
        KIND_APPEND: free_valid = 2'b10;
        KIND_PREPEND: free_valid = 2'b01;
        default: free_valid = 2'b00;
      endcase
    end
    record_to = park ? park_to : keep_to;
    covered = park && field_beyond;
    covered_run_end = next_run_end;
  end

endmodule

module rsm_conn_engine
  import rsm_pkg::*;
(
  input  logic clk,
  input  logic test_enable,
  input  logic core_reset,
  output logic sweep_active,
  input  logic segment_valid,
  output logic segment_ready,
  input  segment_t segment,
  output logic [1:0] header_hold,
  input  logic [1:0] tail_clean,
  output logic [1:0] live_ready,
  output logic decision_valid,
  output decision_t decision,
  input  logic end_valid,
  input  segment_end_t segment_end,
  input  logic return_valid,
  input  frame_return_t frame_return,
  output logic request_valid,
  input  logic request_ready,
  output logic [8:0] request_handle,
  output logic [FLIGHT_ENTRIES-1:0] flight_busy,
  output logic [FLIGHT_ENTRIES-1:0][8:0] flight_connection,
  output logic clock_enable,
  output logic [7:0] events
);

  localparam int ENTRIES = FLIGHT_ENTRIES;
  localparam int ENTRY_BITS = $clog2(ENTRIES);
  localparam int REPLAY_ENDS = 8;
  localparam logic [14:0] SOF_OFFSET = 15'd28;

  localparam logic [1:0] OP_LIVE = 2'd0;
  localparam logic [1:0] OP_REPLAY = 2'd1;
  localparam logic [1:0] OP_UNDO = 2'd2;
  localparam logic [1:0] OP_COMMIT = 2'd3;

  // two-cycle slots and the sweep, with copies of the slot flag for the
  // bank addresses and the free lists
  logic       slot_start;
  logic       slot_bank;
  logic       slot_free;
  logic [7:0] sweep_address;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      slot_start <= 1'b0;
    end else begin
      slot_start <= !slot_start;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (core_reset) begin
      slot_bank <= 1'b0;
      slot_free <= 1'b0;
    end else begin
      slot_bank <= !slot_bank;
      slot_free <= !slot_free;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      sweep_active <= 1'b1;
      sweep_address <= '0;
    end else if (sweep_active) begin
      sweep_address <= sweep_address + 8'd1;
      if (sweep_address == 8'd255) begin
        sweep_active <= 1'b0;
      end
    end
  end

  // copies of sweep_active for the descriptor write data, which it clears,
  // and for the bank controls, to keep those loads off the acceptance
  logic sweep_clear;
  logic sweep_bank;

  (* keep *)
  always_ff @(posedge clk) begin
    if (core_reset) begin
      sweep_clear <= 1'b1;
      sweep_bank <= 1'b1;
    end else if (sweep_active && (sweep_address == 8'd255)) begin
      sweep_clear <= 1'b0;
      sweep_bank <= 1'b0;
    end
  end

  // in-flight entries: the newest words of a connection while it has work
  logic [ENTRIES-1:0]       flight_valid;
  logic [ENTRIES-1:0][4:0]  flight_pending;
  logic [ENTRIES-1:0][3:0]  flight_returns;
  logic [ENTRIES-1:0][3:0]  flight_old_returns;
  logic [ENTRIES-1:0]       flight_dirty;
  logic [ENTRIES-1:0]       flight_state_valid;
  logic [ENTRIES-1:0][23:0] flight_signature;
  logic [ENTRIES-1:0][31:0] flight_expected;
  frame_t [ENTRIES-1:0]     flight_frame;
  logic [ENTRIES-1:0]       flight_resync;
  logic [ENTRIES-1:0]       flight_reload;
  logic [ENTRIES-1:0][2:0]  flight_writer;
  hole_t [ENTRIES-1:0][3:0] flight_records;
  logic [ENTRIES-1:0][3:0]  flight_replays;

  logic [ENTRIES-1:0] flight_free;
  logic [ENTRIES-1:0] p1_match;
  logic [ENTRIES-1:0] writeback_chosen;
  logic [ENTRIES-1:0] writeback_first;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      flight_free[i] = !flight_valid[i] || ((flight_pending[i] == '0) && !flight_dirty[i]);
    end
  end

  // connections with segments in flight, whose slots the frame path keeps
  always_ff @(posedge clk) begin
    if (core_reset) begin
      flight_busy <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        flight_busy[i] <= flight_valid[i] && (flight_pending[i] != '0);
      end
    end
  end

  // pipeline registers
  logic        p1_valid;
  logic [1:0]  p1_op;
  logic [1:0]  p1_source;
  logic        p1_port;
  logic [7:0]  p1_index;
  logic [23:0] p1_signature;
  logic [31:0] p1_start;
  logic [17:0] p1_start_high_next;
  logic [13:0] p1_length;
  logic [8:0]  p1_handle;
  logic        p1_stale;

  logic        p2_valid;
  logic [1:0]  p2_op;
  logic [1:0]  p2_source;
  logic        p2_port;
  logic [7:0]  p2_index;
  logic [23:0] p2_signature;
  logic [31:0] p2_start;
  logic [31:0] p2_end;
  logic [8:0]  p2_handle;
  logic        p2_stale;
  logic        p2_hit;
  logic [ENTRY_BITS-1:0]  p2_hit_entry;
  logic [ENTRIES-1:0]     p2_hit_select;
  logic        p2_same;
  logic [2:0]  p2_word_same;
  logic [2:0]  p2_word_bank;
  logic [2:0][ENTRIES-1:0] p2_word_entry;
  logic [7:0]              p2_records_bank;
  logic [7:0][ENTRIES-1:0] p2_records_entry;

  logic        q2_valid;
  logic [1:0]  q2_op;
  logic [1:0]  q2_source;
  logic        q2_port;
  logic [7:0]  q2_index;
  logic [31:0] q2_start;
  logic [31:0] q2_end;
  logic [8:0]  q2_handle;
  logic [ENTRY_BITS-1:0]  q2_entry;
  logic        q2_hit;
  logic        q2_same;
  logic        q2_reopen;
  logic [31:0]      q2_from_stage;
  logic        q2_fresh;
  logic        q2_drop;
  logic [31:0] q2_expected;
  logic        q2_entry_valid;
  logic [23:0] q2_entry_signature;
  logic [23:0] q2_segment_signature;
  frame_t      q2_bank_frame;
  logic [1:0]  q2_bank_flags;
  logic [255:0] q2_records;

  logic        q3_valid;
  logic [1:0]  q3_op;
  logic [1:0]  q3_source;
  logic        q3_port;
  logic [7:0]  q3_index;
  logic [31:0] q3_start;
  logic [31:0] q3_end;
  logic [8:0]  q3_handle;
  logic [ENTRY_BITS-1:0]  q3_entry;
  logic        q3_fresh;
  logic        q3_drop;
  logic        q3_stale_defer;
  logic [1:0]  q3_stale_wait;
  logic        q3_entry_valid;
  logic [23:0] q3_signature;
  logic [31:0] q3_expected;
  logic [1:0]  q3_take_end;
  logic [31:0] q3_forward_from;
  logic        q3_in_order;
  logic        q3_overlap;
  logic        q3_early;
  frame_t      q3_frame;
  logic        q3_flight_hit;
  logic        q3_resync;
  logic        q3_reload;
  logic        q3_takeover;
  hole_t [3:0] q3_records;
  logic        q3_closed;
  logic [3:0]  q3_occupied;
  logic [2:0]  q3_count;
  logic        q3_run_passed_first;
  logic [3:0]  q3_run_wraps;
  logic [3:0]  q3_hole_wraps;
  logic [7:0]  q3_start_top_next;
  logic [7:0]  q3_end_top_previous;
  logic [4:0]  q3_met;
  logic [1:0]  q3_kind;
  logic [3:0]  q3_in_run;
  logic [3:0]  q3_end_beyond_run;
  logic [3:0]  q3_held;
  logic        q3_reached;
  logic [31:0] q3_skip_expected;
  logic        q3_branch_drop;
  logic        q3_branch_fresh;
  logic        q3_branch_clip;
  logic        q3_branch_fail;
  logic        q3_branch_forward;
  logic        q3_branch_duplicate;
  logic        q3_branch_loss;
  logic        q3_branch_park;
  logic        q3_branch_undo;
  logic        q3_branch_undo_missing;
  logic        q3_loss_skip;
  logic [3:0]  q3_open_passed;
  logic        q3_closing;
  logic [3:0]  q3_closing_at;
  logic        q3_reopen;
  logic        q3_clean;
  logic [3:0]  q3_park_covered;
  logic        q3_hold_back;

  // plan of the hole stage's record edit, worked out in the classify stage
  typedef struct packed {
    logic       fresh;
    logic       forward;
    logic       clip;
    logic       park;
    logic       undo;
    logic [1:0] undo_kind;
    logic       beyond;
    logic       undo_beyond;
    logic [4:0] met;
    logic [4:0] append_at;
    logic [4:0] prepend_at;
    logic       full;
    logic [3:0] held;
    logic       reached;
    logic [4:1] retire;
    logic [4:1] span;
    logic       closed;
    logic       closed_after;
    logic       port;
  } edit_plan_t;

  edit_plan_t       p3_edit_plan;
  edit_plan_t [7:0] q3_edit_plan;
  hole_t [3:0]      h_records;
  hole_t            h_inserted;
  logic [23:0]      h_new_hole_end;
  logic [23:0]      h_new_run_end;
  logic [7:0]       h_new_first;
  logic [7:0]       h_new_next;

  logic [31:0] alternate_expected;
  hole_t [3:0] stage_records;
  logic        stage_records_write;
  logic [ENTRY_BITS-1:0]  stage_records_entry;

  // live segment of each port between its acceptance and its end
  logic [1:0]       open_valid;
  logic [1:0]       open_classified;
  logic [1:0]       open_decided;
  logic [1:0]       open_ended;
  logic [1:0]       open_error;
  action_t [1:0]    open_action;
  logic [1:0][1:0]  open_kind;
  logic [1:0][7:0]  open_handle;
  logic [1:0][7:0]  open_reserved;
  logic [1:0][7:0]  open_first;
  logic [1:0][31:0] open_from;
  logic [1:0][31:0] open_to;
  logic [1:0][13:0] open_span;
  logic [1:0][17:0] open_from_high_next;
  logic [1:0]       open_changed;
  logic [1:0]       open_walk;
  logic [1:0]       open_beyond;
  logic [1:0][23:0] open_run_end;
  logic [1:0][ENTRY_BITS-1:0]  open_entry;
  logic [1:0][7:0]  open_index;
  logic [1:0]       open_toggle;
  logic [1:0][3:0]  clean_returns;

  // an older live segment of each port, known to end without error, whose
  // end has not yet arrived
  logic [1:0]       prior_valid;
  logic [1:0]       prior_load;
  logic [1:0]       prior_forward;
  logic [1:0][ENTRY_BITS-1:0]  prior_entry;

  // error repairs waiting for a slot
  logic [1:0]       repair_pending;
  logic [1:0]       repair_commit;
  logic [1:0][1:0]  repair_step;
  logic [1:0]       repair_began;
  logic [1:0]       repair_beyond;
  logic [1:0]       repair_resume;
  logic [1:0]       repair_clean;
  logic [1:0]       repair_ready;
  logic [1:0][11:0] repair_offset;
  logic [1:0][31:0] repair_expected;
  logic [1:0][31:0] repair_end;
  frame_t [1:0]     repair_frame;
  frame_t [1:0]     repair_fallback;

  // deferred stale walk of each port
  logic [1:0]            deferred_valid;
  logic [1:0]            deferred_open;
  logic [1:0]            deferred_cover;
  logic [1:0][7:0]       deferred_index;
  logic [1:0][1:0]       deferred_count;
  logic [1:0][3:0]       deferred_walk;
  logic [1:0][3:0][7:0]  deferred_first;
  logic [1:0][3:0][7:0]  deferred_tail;
  logic [1:0][2:0][23:0] deferred_hole_end;
  logic [1:0][2:0][23:0] deferred_run_end;
  hole_t [1:0][2:0]      deferred_saved;

  // replay ends, in decision order
  logic [REPLAY_ENDS-1:0][ENTRY_BITS-1:0] replay_end_entry;
  logic [REPLAY_ENDS-1:0][8:0] replay_end_handle;
  logic [REPLAY_ENDS-1:0]      replay_end_forward;
  logic [3:0]                  replay_end_count;
  logic                        replay_end;

  // walker and handle pool connections
  logic            walker_job_push;
  logic            walker_job_port;
  logic [7:0]      walker_job_index;
  logic [7:0]      walker_job_start;
  logic [7:0]      walker_job_tail;
  logic            walker_stale_push;
  logic            walker_stale_port;
  logic [7:0]      walker_stale_index;
  logic [3:0]      walker_stale_walk;
  logic [3:0][7:0] walker_stale_first;
  logic [3:0][7:0] walker_stale_tail;
  logic            walker_extend;
  logic            walker_extend_port;
  logic [7:0]      walker_extend_handle;
  logic [7:0]      walker_extend_tail;
  logic            walker_revert;
  logic            walker_revert_port;
  logic [7:0]      walker_revert_handle;
  logic [7:0]      walker_revert_tail;
  logic            walker_revert_freeze;
  logic            walker_freeze;
  logic            walker_freeze_port;
  logic [7:0]      walker_freeze_tail;
  logic            mark_valid;
  logic [8:0]      mark_connection;
  logic            lookup_match;
  logic [1:0]      blocked_valid;
  logic [1:0][7:0] blocked_handle;
  logic [1:0]      walker_read;
  logic [7:0]      walker_address;
  logic [1:0][7:0] descriptor_next;
  logic            request_issued;
  logic            return_accept;
  logic            return_known;
  logic [8:0]      return_handle;
  logic            return_stale;
  logic            walker_free;
  logic            walker_free_port;
  logic [7:0]      walker_free_handle;
  logic [1:0]      stale_space;
  logic            stale_release;
  logic            stale_release_port;
  logic [2:0]      job_room;
  logic [1:0]      port_work;
  logic            walker_busy;

  logic [2:0]      free_valid;
  logic [2:0]      free_port;
  logic [2:0][7:0] free_handle;
  logic            take_valid;
  logic [1:0]      take_count;
  logic [1:0][7:0] first_free;
  logic [1:0][7:0] second_free;
  logic [4:0][1:0][1:0] handles_available;
  logic [1:0]      handles_low;
  logic            handles_room;
  logic            handles_busy;

  // banks
  logic [1:0]        state_request;
  logic [1:0]        state_write;
  logic [1:0][7:0]   state_address;
  state_t            state_write_data;
  logic [1:0][127:0] state_read;
  logic [1:0]        hole_request;
  logic [1:0]        hole_write;
  logic [1:0][7:0]   hole_address;
  logic [255:0]      hole_write_data;
  logic [1:0][255:0] hole_read;
  logic [1:0]        descriptor_request;
  logic [1:0]        descriptor_write;
  logic [1:0][7:0]   descriptor_address;
  descriptor_t       descriptor_write_data;
  logic [1:0][63:0]  descriptor_read;

  for (genvar p = 0; p < 2; p++) begin : bank

    rsm_sram_256x128 state_bank (
      .clk(clk),
      .reset(core_reset),
      .test_enable(test_enable),
      .request(state_request[p]),
      .write(state_write[p]),
      .address(state_address[p]),
      .write_data(state_write_data),
      .read_data(state_read[p])
    );

    rsm_sram_256x256 hole_bank (
      .clk(clk),
      .reset(core_reset),
      .test_enable(test_enable),
      .request(hole_request[p]),
      .write(hole_write[p]),
      .address(hole_address[p]),
      .write_data(hole_write_data),
      .read_data(hole_read[p])
    );

    rsm_sram_256x64 descriptor_bank (
      .clk(clk),
      .reset(core_reset),
      .test_enable(test_enable),
      .request(descriptor_request[p]),
      .write(descriptor_write[p]),
      .address(descriptor_address[p]),
      .write_data(descriptor_write_data),
      .read_data(descriptor_read[p])
    );

    descriptor_t walked;

    assign walked = descriptor_t'(descriptor_read[p]);
    assign descriptor_next[p] = walked.next;

  end

  // acceptance
  logic       segment_live;
  logic       segment_port;
  logic [8:0] segment_connection;
  logic       accept_hit;
  logic       accept_behind;
  logic       flight_spare;
  logic       flight_room;
  logic       replay_room;
  logic [1:0] replay_in_flight;
  logic [1:0] live_room;
  logic [1:0] hole_defer;
  logic [1:0] live_settled;
  logic [1:0] stale_wait;
  logic       walk_hold;
  logic       walk_over;
  logic       accept;
  logic       inject;
  logic       inject_port;

  assign segment_live = segment.source != SOURCE_REPLAY;
  assign segment_port = segment.port;
  assign segment_connection = {segment.port, segment.index};

  // a connection whose entry is busy keeps it until its op is selected
  always_comb begin
    accept_hit = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (flight_valid[i] && !flight_free[i] && (flight_connection[i] == segment_connection)) begin
        accept_hit = 1'b1;
      end
    end
  end

  // spare entries for the next acceptance, counted in the second cycle of a
  // slot: the entries written back in this cycle and chosen for the next
  // write-back count as free, and the op entering the select stage takes one
  // unless it hits a busy entry
  logic [ENTRIES-1:0]  spare_entry;
  logic [ENTRY_BITS:0] spare_count;
  logic                spare_reserved;
  logic                entry_short;

  always_comb begin
    spare_count = '0;
    spare_reserved = p1_valid;
    for (int i = 0; i < ENTRIES; i++) begin
      spare_entry[i] = !flight_valid[i] || ((flight_pending[i] == '0) && (!flight_dirty[i] || writeback_chosen[i] || writeback_first[i]));
      spare_count = spare_count + (ENTRY_BITS + 1)'(spare_entry[i]);
      if (p1_match[i] && !spare_entry[i]) begin
        spare_reserved = 1'b0;
      end
    end
  end

  assign entry_short = spare_count <= (ENTRY_BITS + 1)'(spare_reserved);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      flight_spare <= 1'b0;
    end else begin
      flight_spare <= !entry_short;
    end
  end

  assign accept_behind = p2_valid && ({p2_port, p2_index} == segment_connection);
  assign flight_room = accept_hit || accept_behind || flight_spare;
  assign replay_in_flight = 2'(p2_valid && (p2_op == OP_REPLAY)) + 2'(q3_valid && (q3_op == OP_REPLAY));
  assign replay_room = (replay_end_count + {2'd0, replay_in_flight}) < 4'(REPLAY_ENDS);
  // a port's next live header may pass once the segment before it has
  // reached the classify stage and its last beat has reached the merge
  // without error, since that segment then needs no repair. The header is
  // taken in the segment's hole stage at the earliest, so its own select
  // sees the decided words. Otherwise, and behind a forward whose closing
  // waits for its commit op (known from the hole stage's registers), it
  // waits until that segment's repair or commit op has passed the hole
  // stage.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      hole_defer[p] = q3_valid && (q3_op == OP_LIVE) && (q3_port == 1'(p)) && q3_branch_forward && q3_closing_at[0];
      live_settled[p] = open_classified[p] && !open_ended[p] && !(open_decided[p] && open_walk[p]) && !hole_defer[p] && !prior_valid[p];
      live_room[p] = (!open_valid[p] || (live_settled[p] && tail_clean[p])) && !stale_wait[p];
    end
  end

  assign live_ready = live_room;

  // the commit of a deferred closing waits until the walk queue holds every
  // walk claimed ahead of it, and segments pass meanwhile so that the
  // replays can drain it
  assign repair_ready[0] = repair_pending[0] && (!open_walk[0] || !walk_over);
  assign repair_ready[1] = repair_pending[1] && (!open_walk[1] || !walk_over);
  assign inject = slot_start && !sweep_active && (|repair_ready);
  assign inject_port = !repair_ready[0];
  assign segment_ready = slot_start && !sweep_active && !(|repair_ready) && flight_room && handles_room
                         && (segment_live ? live_ready[segment_port] : replay_room)
                         && !(segment_live && walk_hold);
  assign accept = segment_valid && segment_ready;
  assign return_accept = accept && !segment_live;

  // a replayed segment takes the oldest outstanding request
  logic accept_stale;

  assign accept_stale = !return_known || return_stale || (return_handle != segment.handle);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      p1_valid <= 1'b0;
    end else begin
      p1_valid <= accept || inject;
    end
  end

  // the incremented upper bits of a repair's start are worked out before
  // the select by port
  logic [1:0][17:0] repair_expected_high_next;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      repair_expected_high_next[p] = repair_expected[p][31:14] + 18'd1;
    end
  end

  // the fields load at every slot start rather than on the late accept,
  // since p1_valid marks the op
  always_ff @(posedge clk) begin
    if (slot_start) begin
      if (inject) begin
        p1_op <= repair_commit[inject_port] ? OP_COMMIT : OP_UNDO;
        p1_source <= {1'b0, inject_port};
        p1_port <= inject_port;
        p1_index <= open_index[inject_port];
        p1_signature <= '0;
        p1_stale <= 1'b0;
      end else begin
        p1_op <= segment_live ? OP_LIVE : OP_REPLAY;
        p1_source <= segment.source;
        p1_port <= segment.port;
        p1_index <= segment.index;
        p1_signature <= segment.signature;
        p1_stale <= !segment_live && accept_stale;
      end
      if (inject && repair_commit[inject_port]) begin
        p1_start <= repair_expected[inject_port];
        p1_start_high_next <= repair_expected_high_next[inject_port];
        p1_length <= '0;
      end else if (inject) begin
        p1_start <= open_from[inject_port];
        p1_start_high_next <= open_from_high_next[inject_port];
        p1_length <= open_span[inject_port];
      end else begin
        p1_start <= segment.sequence_number;
        p1_start_high_next <= segment.sequence_number[31:14] + 18'd1;
        p1_length <= segment.length;
      end
      p1_handle <= segment.handle;
    end
  end

  // bank reads are issued in the accept cycle
  logic       read_valid;
  logic       read_port;
  logic [7:0] read_index;

  assign read_valid = accept || inject;
  assign read_port = inject ? inject_port : segment.port;
  assign read_index = inject ? open_index[inject_port] : segment.index;

  // second cycle: the end of the segment, and replays of a replaced entry;
  // the length is 14 bits, so the upper bits only take the carry, chosen
  // between two values of which the incremented one is registered with the
  // op
  logic        p1_marked;
  logic [14:0] p1_end_low;
  logic [31:0] p1_end;

  rsm_carry_select_add #(
    .WIDTH(14)
  ) end_low (
    .a(p1_start[13:0]),
    .b(p1_length),
    .sum(p1_end_low)
  );

  assign p1_end = {p1_end_low[14] ? p1_start_high_next : p1_start[31:14], p1_end_low[13:0]};

  assign p1_marked = mark_valid && (p1_op == OP_REPLAY) && (mark_connection == {p1_port, p1_index});

  // the in-flight entry of the connection is looked up a cycle ahead of the
  // select stage, which is exact because entries are allocated only in the
  // select stage, and the op there is two cycles ahead
  logic                  p1_hit;
  logic [ENTRY_BITS-1:0] p1_hit_entry;

  always_comb begin
    p1_hit = 1'b0;
    p1_hit_entry = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      p1_match[i] = flight_valid[i] && (flight_connection[i] == {p1_port, p1_index});
      if (p1_match[i]) begin
        p1_hit = 1'b1;
        p1_hit_entry = ENTRY_BITS'(i);
      end
    end
  end

  // the op in the classify stage reaches the hole stage when this op reaches
  // the select stage, so their match is registered here
  logic p1_same;

  assign p1_same = q2_valid && ({q2_port, q2_index} == {p1_port, p1_index});

  // the selects below are copies of p2_same, and keep holds every copy apart
  (* keep *)
  always_ff @(posedge clk) begin
    if (p1_valid) begin
      p2_same <= p1_same;
    end
  end

  for (genvar g = 0; g < 8; g++) begin : records_select

    (* keep *)
    always_ff @(posedge clk) begin
      if (p1_valid) begin
        p2_records_bank[g] <= !p1_hit;
        for (int i = 0; i < ENTRIES; i++) begin
          p2_records_entry[g][i] <= p1_match[i];
        end
      end
    end

  end

  for (genvar c = 0; c < 3; c++) begin : word_select

    (* keep *)
    always_ff @(posedge clk) begin
      if (p1_valid) begin
        p2_word_same[c] <= p1_same;
        p2_word_bank[c] <= !p1_same && !p1_hit;
        for (int i = 0; i < ENTRIES; i++) begin
          p2_word_entry[c][i] <= !p1_same && p1_match[i];
        end
      end
    end

  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      p2_valid <= 1'b0;
    end else begin
      p2_valid <= p1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (p1_valid) begin
      p2_op <= p1_op;
      p2_source <= p1_source;
      p2_port <= p1_port;
      p2_index <= p1_index;
      p2_signature <= p1_signature;
      p2_start <= p1_start;
      p2_end <= p1_end;
      p2_handle <= p1_handle;
      p2_stale <= p1_stale || p1_marked;
      p2_hit <= p1_hit;
      p2_hit_entry <= p1_hit_entry;
      p2_hit_select <= p1_match;
    end
  end

  // select: the newest word from the op ahead, an in-flight entry or the bank
  logic [8:0]  p2_connection;
  logic [ENTRY_BITS-1:0]  p2_free_entry;
  logic [ENTRIES-1:0]     p2_free_select;
  logic [ENTRY_BITS-1:0]  p2_entry;
  logic [ENTRIES-1:0]     p2_entry_select;
  state_t      p2_bank_state;
  hole_t [3:0] p2_bank_records;
  logic        p2_entry_valid;
  logic [23:0] p2_entry_signature;
  logic [31:0] p2_entry_expected;
  logic        p2_match;
  logic        p2_signature_match;
  logic [ENTRIES-1:0] p2_flight_match;
  logic        p2_fresh;
  logic        p2_takeover;
  logic        p2_drop;

  assign p2_connection = {p2_port, p2_index};

  // a bank's read data is zero unless it was read, so the port's word is the
  // OR of both, which keeps the port register off the 384-bit select
  assign p2_bank_state = state_t'(state_read[0] | state_read[1]);
  assign p2_bank_records = hole_read[0] | hole_read[1];

  always_comb begin
    p2_free_entry = '0;
    p2_free_select = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (flight_free[i]) begin
        p2_free_entry = ENTRY_BITS'(i);
        p2_free_select = '0;
        p2_free_select[i] = 1'b1;
      end
    end
  end

  assign p2_entry = p2_hit ? p2_hit_entry : p2_free_entry;
  assign p2_entry_select = p2_hit ? p2_hit_select : p2_free_select;

  // the state word's fields are selected by their own one-hot copies
  always_comb begin
    p2_entry_valid = (p2_word_same[0] && q3_entry_valid) || (p2_word_bank[0] && p2_bank_state.valid);
    p2_entry_signature = ({24{p2_word_same[0]}} & q3_signature) | ({24{p2_word_bank[0]}} & p2_bank_state.signature);
    p2_entry_expected[15:0] = ({16{p2_word_same[1]}} & (q3_take_end[0] ? q3_end[15:0] : q3_expected[15:0]))
                              | ({16{p2_word_bank[1]}} & p2_bank_state.expected[15:0]);
    p2_entry_expected[31:16] = ({16{p2_word_same[2]}} & (q3_take_end[1] ? q3_end[31:16] : q3_expected[31:16]))
                               | ({16{p2_word_bank[2]}} & p2_bank_state.expected[31:16]);
    for (int i = 0; i < ENTRIES; i++) begin
      p2_entry_valid = p2_entry_valid || (p2_word_entry[0][i] && flight_state_valid[i]);
      p2_entry_signature = p2_entry_signature | ({24{p2_word_entry[0][i]}} & flight_signature[i]);
      p2_entry_expected[15:0] = p2_entry_expected[15:0] | ({16{p2_word_entry[1][i]}} & flight_expected[i][15:0]);
      p2_entry_expected[31:16] = p2_entry_expected[31:16] | ({16{p2_word_entry[2][i]}} & flight_expected[i][31:16]);
    end
  end

  // the hole word of the in-flight entry or the bank, by one-hot selects
  // with one copy for each 32 bits; an entry written by the op in the hole
  // stage is replaced in the classify stage
  logic [255:0]              records_bank;
  logic [ENTRIES-1:0][255:0] records_entry;
  logic [255:0]              p2_records;

  assign records_bank = p2_bank_records;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      records_entry[i] = flight_records[i];
    end
    for (int g = 0; g < 8; g++) begin
      p2_records[g*32 +: 32] = {32{p2_records_bank[g]}} & records_bank[g*32 +: 32];
      for (int i = 0; i < ENTRIES; i++) begin
        p2_records[g*32 +: 32] = p2_records[g*32 +: 32] | ({32{p2_records_entry[g][i]}} & records_entry[i][g*32 +: 32]);
      end
    end
  end

  // a live segment with another signature takes the entry over
  // the signature is compared with each candidate word, and the results
  // are selected, so that the compare starts on the bank's read data
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      p2_flight_match[i] = flight_signature[i] == p2_signature;
    end
  end

  // fields of the hit entry, by its registered one-hot select
  logic p2_hit_match;

  always_comb begin
    p2_hit_match = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      p2_hit_match = p2_hit_match || (p2_hit_select[i] && p2_flight_match[i]);
    end
  end

  always_comb begin
    if (p2_same) begin
      p2_signature_match = q3_signature == p2_signature;
    end else if (p2_hit) begin
      p2_signature_match = p2_hit_match;
    end else begin
      p2_signature_match = p2_bank_state.signature == p2_signature;
    end
  end

  assign p2_match = p2_entry_valid && ((p2_op == OP_REPLAY) || p2_signature_match);
  assign p2_fresh = (p2_op == OP_LIVE) && !p2_match;
  assign p2_takeover = p2_fresh && p2_entry_valid;
  assign p2_drop = (p2_op == OP_REPLAY) && (p2_stale || !p2_match);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      q2_valid <= 1'b0;
    end else begin
      q2_valid <= p2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (p2_valid) begin
      q2_op <= p2_op;
      q2_source <= p2_source;
      q2_port <= p2_port;
      q2_index <= p2_index;
      q2_start <= p2_start;
      q2_end <= p2_end;
      q2_handle <= p2_handle;
      q2_entry <= p2_entry;
      q2_hit <= p2_hit;
      q2_fresh <= p2_fresh;
      q2_drop <= p2_drop;
      q2_expected <= p2_entry_expected;
      q2_entry_valid <= p2_entry_valid;
      q2_entry_signature <= p2_entry_signature;
      q2_segment_signature <= p2_signature;
      q2_bank_frame <= p2_bank_state.frame;
      q2_bank_flags <= p2_bank_state.spare[1:0];
      q2_records <= p2_records;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (p2_valid) begin
      q2_same <= p2_same;
    end
  end

  // the commit of a forward whose closing was deferred sees record 0 open
  // again, and applies whatever the replays did since
  always_ff @(posedge clk) begin
    if (p2_valid) begin
      q2_reopen <= (p2_op == OP_COMMIT) && open_walk[p2_port];
    end
  end

  // the choice of the hole stage's word in the classify stage, one copy for
  // each byte
  for (genvar g = 0; g < 32; g++) begin : hole_select

    (* keep *)
    always_ff @(posedge clk) begin
      if (p2_valid) begin
        q2_from_stage[g] <= p2_word_same[g % 3];
      end
    end

  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      mark_valid <= 1'b0;
    end else begin
      mark_valid <= p2_valid && p2_takeover;
    end
  end

  always_ff @(posedge clk) begin
    mark_connection <= p2_connection;
  end

  // classify: the only compare against the selected expected sequence
  logic [ENTRIES-1:0] flight_read;
  logic [ENTRIES-1:0] flight_read_frame;
  logic        q2_flight_hit;
  frame_t      p3_frame;
  logic        p3_resync;
  logic        p3_reload;
  logic [2:0]  p3_writer;
  hole_t [3:0] p3_records;
  logic [31:0] p3_expected;
  logic        sel_duplicate;
  logic        sel_in_order;
  logic        sel_overlap;
  logic        sel_early;
  logic        sel_distant;
  logic        alt_duplicate;
  logic        alt_in_order;
  logic        alt_overlap;
  logic        alt_early;
  logic        alt_distant;
  logic        p3_duplicate;
  logic        p3_in_order;
  logic        p3_overlap;
  logic        p3_early;
  logic        p3_distant;
  logic        p3_forward;
  logic        p3_applicable;
  logic [3:0]  p3_run_passed;
  logic [3:0]  p3_end_beyond_run;
  logic [3:0]  p3_hole_passed;
  logic [3:0]  p3_run_wraps;
  logic [3:0]  p3_hole_wraps;
  logic [7:0]  p3_start_top_next;
  logic [7:0]  p3_end_top_previous;
  logic [4:0]  p3_met;
  logic [4:0]  p3_append_at;
  logic [4:0]  p3_prepend_at;
  logic [3:0]  p3_reach_last;
  logic [3:0]  p3_covered;
  logic        p3_joins;
  logic [3:0]  p3_in_run;
  logic        p3_inside_run;
  logic [3:0]  p3_held;
  logic        p3_reached;
  logic [31:0] p3_skip_expected;
  logic        writeback_wanted;

  assign q2_flight_hit = q2_hit || q2_same;

  // the entry read in the classify cycle is chosen a cycle ahead, as a
  // one-hot select with its own copy for the frame fields
  (* keep *)
  always_ff @(posedge clk) begin
    if (slot_start) begin
      flight_read <= p2_entry_select;
      flight_read_frame <= p2_entry_select;
    end
  end

  // an entry that is due is chosen in the second cycle of a slot and written
  // back in the second cycle of the next, by its own registered select and
  // connection
  logic               writeback;
  logic [ENTRIES-1:0] writeback_due;
  logic [8:0]         writeback_connection;
  logic [8:0]         writeback_candidate;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      writeback <= 1'b0;
      writeback_due <= '0;
      writeback_chosen <= '0;
    end else begin
      writeback <= slot_start && (|writeback_due);
      writeback_chosen <= slot_start ? writeback_due : '0;
      if (!slot_start) begin
        writeback_due <= sweep_active ? '0 : writeback_first;
      end
    end
  end

  always_comb begin
    writeback_candidate = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      writeback_candidate = writeback_candidate | ({9{writeback_first[i]}} & flight_connection[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!slot_start) begin
      writeback_connection <= writeback_candidate;
    end
  end

  frame_t     entry_frame;
  logic       entry_resync;
  logic       entry_reload;
  logic [2:0] entry_writer;
  logic       entry_replays;

  always_comb begin
    entry_frame = '0;
    entry_resync = 1'b0;
    entry_reload = 1'b0;
    entry_writer = '0;
    entry_replays = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      entry_frame = entry_frame | ({$bits(frame_t){flight_read_frame[i]}} & flight_frame[i]);
      entry_resync = entry_resync || (flight_read[i] && flight_resync[i]);
      entry_reload = entry_reload || (flight_read[i] && flight_reload[i]);
      entry_writer = entry_writer | ({3{flight_read[i]}} & flight_writer[i]);
      entry_replays = entry_replays || (flight_read[i] && (flight_replays[i] != '0));
    end
  end

  always_comb begin
    if (q2_flight_hit) begin
      p3_frame = entry_frame;
      p3_resync = entry_resync;
      p3_reload = entry_reload;
      p3_writer = entry_writer;
    end else begin
      p3_frame = q2_bank_frame;
      p3_resync = q2_bank_flags[0];
      p3_reload = q2_bank_flags[1];
      p3_writer = '0;
    end
  end

  rsm_engine_classify classify_selected (
    .sequence_start(q2_start),
    .sequence_end(q2_end),
    .expected(q2_expected),
    .duplicate(sel_duplicate),
    .in_order(sel_in_order),
    .overlap(sel_overlap),
    .early(sel_early),
    .distant(sel_distant)
  );

  rsm_engine_classify classify_alternate (
    .sequence_start(q2_start),
    .sequence_end(q2_end),
    .expected(alternate_expected),
    .duplicate(alt_duplicate),
    .in_order(alt_in_order),
    .overlap(alt_overlap),
    .early(alt_early),
    .distant(alt_distant)
  );

  // record 0 is closed when its hole end is not ahead of the expected
  // sequence, compared with both candidates as in the classification
  logic        sel_hole_behind;
  logic        sel_hole_equal;
  logic        alt_hole_behind;
  logic        alt_hole_equal;
  logic        p3_closed;
  logic [3:0]  p3_occupied;
  logic [2:0]  p3_count;

  rsm_sequence_behind #(
    .WIDTH(24)
  ) hole_selected (
    .a(q2_expected[23:0]),
    .b(p3_records[0].hole_end),
    .behind(sel_hole_behind),
    .equal(sel_hole_equal)
  );

  rsm_sequence_behind #(
    .WIDTH(24)
  ) hole_alternate (
    .a(alternate_expected[23:0]),
    .b(p3_records[0].hole_end),
    .behind(alt_hole_behind),
    .equal(alt_hole_equal)
  );

  assign p3_closed = p3_occupied[0] && !q2_reopen && !(q2_same ? alt_hole_behind : sel_hole_behind);

  // a record holds a run of at least one byte, and an unused record is zero
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      p3_occupied[i] = p3_records[i].hole_end != p3_records[i].run_end;
    end
    p3_count = 3'd4;
    for (int i = 3; i >= 0; i--) begin
      if (!p3_occupied[i]) begin
        p3_count = 3'(i);
      end
    end
  end

  // the hole word of the hole stage's result is taken here, the others were
  // chosen in the select stage
  logic [255:0] records_stage;
  logic [255:0] records_selected;

  assign records_stage = stage_records;
  assign p3_records = records_selected;

  always_comb begin
    for (int g = 0; g < 32; g++) begin
      records_selected[g*8 +: 8] = q2_from_stage[g] ? records_stage[g*8 +: 8] : q2_records[g*8 +: 8];
    end
  end

  // the op ahead may have moved the expected sequence in its hole stage
  assign p3_expected = q2_same ? alternate_expected : q2_expected;
  assign p3_duplicate = q2_same ? alt_duplicate : sel_duplicate;
  assign p3_in_order = q2_same ? alt_in_order : sel_in_order;
  assign p3_overlap = q2_same ? alt_overlap : sel_overlap;
  assign p3_early = q2_same ? alt_early : sel_early;
  assign p3_distant = q2_same ? alt_distant : sel_distant;
  assign p3_forward = p3_in_order || p3_overlap || ((q2_op == OP_REPLAY) && p3_early) || (q2_op == OP_COMMIT);
  assign p3_applicable = ((p3_writer == {1'b1, q2_port, open_toggle[q2_port]}) && !open_changed[q2_port]) || q2_reopen;

  // a live segment is parked while a replayed segment of its connection
  // that was forwarded ahead of it has not ended, because the merge would
  // hold its beats behind the replay's. On a connection with records it is
  // held back only while its port has handles to spare, so that a prepend
  // or append never finds the port short.
  logic p3_hold_back;

  assign p3_hold_back = (q2_op == OP_LIVE) && q2_flight_hit && entry_replays
                        && (!p3_occupied[0] || !handles_low[q2_port]);

  rsm_hole_compare compare (
    .sequence_start(q2_start),
    .sequence_end(q2_end),
    .expected(p3_expected),
    .records(p3_records),
    .occupied(p3_occupied),
    .count(p3_count),
    .closed(p3_closed),
    .run_passed(p3_run_passed),
    .end_beyond_run(p3_end_beyond_run),
    .hole_passed(p3_hole_passed),
    .run_wraps(p3_run_wraps),
    .hole_wraps(p3_hole_wraps),
    .start_top_next(p3_start_top_next),
    .end_top_previous(p3_end_top_previous),
    .met(p3_met),
    .append_at(p3_append_at),
    .prepend_at(p3_prepend_at),
    .reach_last(p3_reach_last),
    .covered(p3_covered),
    .joins(p3_joins),
    .in_run(p3_in_run),
    .inside_run(p3_inside_run),
    .held(p3_held),
    .reached(p3_reached),
    .skip_expected(p3_skip_expected)
  );

  // the kind of park is decided here for the hole stage's outcome, and the
  // record edits decode it again from their own copies of the plan
  logic [1:0] p3_kind;

  rsm_hole_kind park_kind (
    .met(p3_met),
    .append_at(p3_append_at),
    .prepend_at(p3_prepend_at),
    .kind(p3_kind)
  );

  // the hole stage's choice among its outcomes is made here, apart from the
  // count of free handles that a park needs; the walker's room is taken as
  // it will be in the hole stage, which always follows a step of the walker
  logic       p3_branch_drop;
  logic       p3_branch_fresh;
  logic       p3_branch_clip;
  logic       p3_branch_fail;
  logic       p3_branch_forward;
  logic       p3_branch_duplicate;
  logic       p3_branch_loss;
  logic       p3_branch_park;
  logic       p3_branch_undo;
  logic       p3_branch_undo_missing;
  logic       p3_loss_skip;
  logic [3:0] p3_open_passed;
  logic       p3_closing;
  logic [3:0] p3_closing_at;
  logic [4:1] p3_retire;
  logic       p3_closed_after;
  logic [3:0] p3_linked;
  logic [3:0] p3_park_covered;
  logic [4:1] p3_span;
  logic       job_space_ahead;
  logic       stale_space_ahead;

  rsm_hole_plan plan (
    .live(q2_op == OP_LIVE),
    .replay(q2_op == OP_REPLAY),
    .undo(q2_op == OP_UNDO),
    .commit(q2_op == OP_COMMIT),
    .drop_only(q2_drop),
    .fresh(q2_fresh),
    .duplicate(p3_duplicate),
    .in_order(p3_in_order),
    .overlap(p3_overlap),
    .early(p3_early),
    .distant(p3_distant),
    .commit_applicable(p3_applicable),
    .hold_back(p3_hold_back),
    .occupied(p3_occupied),
    .closed(p3_closed),
    .run_passed(p3_run_passed),
    .hole_passed(p3_hole_passed),
    .met(p3_met[3:0]),
    .joining(p3_joins),
    .reach_last(p3_reach_last),
    .covered(p3_covered),
    .inside_run(p3_inside_run),
    .held(p3_held),
    .job_space(job_space_ahead),
    .stale_space(stale_space_ahead || (q2_op != OP_REPLAY)),
    .branch_drop(p3_branch_drop),
    .branch_fresh(p3_branch_fresh),
    .branch_clip(p3_branch_clip),
    .branch_fail(p3_branch_fail),
    .branch_forward(p3_branch_forward),
    .branch_duplicate(p3_branch_duplicate),
    .branch_loss(p3_branch_loss),
    .branch_park(p3_branch_park),
    .branch_undo(p3_branch_undo),
    .branch_undo_missing(p3_branch_undo_missing),
    .loss_skip(p3_loss_skip),
    .open_passed(p3_open_passed),
    .closing(p3_closing),
    .closing_at(p3_closing_at),
    .retire(p3_retire),
    .closed_after(p3_closed_after),
    .linked(p3_linked),
    .park_covered(p3_park_covered),
    .span(p3_span)
  );

  // a live op that will leave a stale walk in its port's register holds the
  // port in its hole stage, registered here off the port's ready
  logic p3_stale_need;

  assign p3_stale_need = (p3_branch_forward && (|p3_open_passed))
                         || (p3_branch_fresh && (|{p3_occupied[3:1], p3_occupied[0] && !p3_closed}));

  always_comb begin
    p3_edit_plan.fresh = p3_branch_fresh;
    p3_edit_plan.forward = p3_branch_forward;
    p3_edit_plan.clip = p3_branch_clip;
    p3_edit_plan.park = p3_branch_park;
    p3_edit_plan.undo = p3_branch_undo;
    p3_edit_plan.undo_kind = open_kind[q2_port];
    p3_edit_plan.beyond = |(p3_linked & p3_end_beyond_run);
    p3_edit_plan.undo_beyond = open_beyond[q2_port];
    p3_edit_plan.met = p3_met;
    p3_edit_plan.append_at = p3_append_at;
    p3_edit_plan.prepend_at = p3_prepend_at;
    p3_edit_plan.full = p3_count[2];
    p3_edit_plan.held = p3_held;
    p3_edit_plan.reached = p3_reached;
    p3_edit_plan.retire = p3_retire;
    p3_edit_plan.span = p3_span;
    p3_edit_plan.closed = p3_closed;
    p3_edit_plan.closed_after = p3_closed_after && !((q2_op == OP_LIVE) && p3_closing_at[0]);
    p3_edit_plan.port = q2_port;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      q3_valid <= 1'b0;
    end else begin
      q3_valid <= q2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (q2_valid) begin
      q3_op <= q2_op;
      q3_source <= q2_source;
      q3_index <= q2_index;
      q3_start <= q2_start;
      q3_end <= q2_end;
      q3_handle <= q2_handle;
      q3_entry <= q2_entry;
      q3_fresh <= q2_fresh;
      q3_drop <= q2_drop;
      q3_stale_defer <= !stale_space_ahead;
      for (int p = 0; p < 2; p++) begin
        q3_stale_wait[p] <= (q2_op == OP_LIVE) && (q2_port == 1'(p))
                            && ((p3_branch_park && (|p3_park_covered))
                                || (!stale_space_ahead && p3_stale_need));
      end
      q3_entry_valid <= q2_entry_valid || q2_fresh;
      q3_signature <= q2_fresh ? q2_segment_signature : q2_entry_signature;
      q3_expected <= p3_expected;
      q3_forward_from <= (p3_overlap && !q2_fresh) ? p3_expected : q2_start;
      q3_in_order <= p3_in_order || q2_fresh;
      q3_overlap <= p3_overlap && !q2_fresh;
      q3_early <= p3_early && !q2_fresh;
      q3_frame <= (q2_fresh && !q2_entry_valid) ? '0 : p3_frame;

      // a takeover keeps the replaced connection's fields for its open
      // frame, but the new connection hunts from phase 0
      if (q2_fresh) begin
        q3_frame.phase <= 2'd0;
      end

      q3_flight_hit <= q2_flight_hit;
      q3_resync <= p3_resync && !q2_fresh;
      q3_reload <= p3_reload && !q2_fresh;
      q3_takeover <= q2_fresh && q2_entry_valid;
      q3_records <= p3_records;
      q3_occupied <= p3_occupied;
      q3_run_wraps <= p3_run_wraps;
      q3_hole_wraps <= p3_hole_wraps;
      q3_start_top_next <= p3_start_top_next;
      q3_end_top_previous <= p3_end_top_previous;
      q3_in_run <= p3_in_run;
      q3_end_beyond_run <= p3_end_beyond_run;
      q3_skip_expected <= p3_skip_expected;
      q3_branch_drop <= p3_branch_drop;
      q3_branch_fail <= p3_branch_fail;
      q3_branch_duplicate <= p3_branch_duplicate;
      q3_branch_loss <= p3_branch_loss;
      q3_branch_undo_missing <= p3_branch_undo_missing;
      q3_loss_skip <= p3_loss_skip;
      q3_open_passed <= p3_open_passed;
      q3_closing <= p3_closing;
      q3_closing_at <= p3_closing_at;
      q3_reopen <= q2_reopen;
      q3_clean <= (q2_op == OP_COMMIT) && repair_clean[q2_port];
      q3_park_covered <= p3_park_covered;
      q3_hold_back <= p3_hold_back;
    end
  end

  // the expected sequence after the classification is the segment's end or
  // the selected one, chosen in the select stage of the next op by a copy of
  // the choice for each 16 bits, to keep the late classification off a wide
  // select
  for (genvar g = 0; g < 2; g++) begin : take_end_select

    (* keep *)
    always_ff @(posedge clk) begin
      if (q2_valid) begin
        q3_take_end[g] <= p3_forward || q2_fresh;
      end
    end

  end

  // the hole stage's own copy of the fields that the record edits copy
  (* keep *)
  always_ff @(posedge clk) begin
    if (q2_valid) begin
      q3_port <= q2_port;
      q3_closed <= p3_closed;
      q3_count <= p3_count;
      q3_run_passed_first <= p3_run_passed[0];
      q3_met <= p3_met;
      q3_kind <= p3_kind;
      q3_held <= p3_held;
      q3_reached <= p3_reached;
      q3_branch_fresh <= p3_branch_fresh;
      q3_branch_clip <= p3_branch_clip;
      q3_branch_forward <= p3_branch_forward;
      q3_branch_park <= p3_branch_park;
      q3_branch_undo <= p3_branch_undo;
    end
  end

  // copies of the port for the hole stage's selects by port: the handle
  // count, the free handles, the undo fields and the walker lookup, and
  // each 16 bits of a repair's frame fields
  logic       q3_handles_port;
  logic       q3_free_port;
  logic       q3_undo_port;
  logic       q3_undo_field_port;
  logic [3:0] q3_frame_port;

  (* keep *)
  always_ff @(posedge clk) begin
    if (q2_valid) begin
      q3_handles_port <= q2_port;
      q3_free_port <= q2_port;
      q3_undo_port <= q2_port;
      q3_undo_field_port <= q2_port;
    end
  end

  for (genvar g = 0; g < 4; g++) begin : frame_select

    (* keep *)
    always_ff @(posedge clk) begin
      if (q2_valid) begin
        q3_frame_port[g] <= q2_port;
      end
    end

  end

  // copies of the kind and the linked record for the hole stage's handle,
  // range and field selects
  logic [1:0] q3_handle_kind;
  logic [1:0] q3_field_kind;
  logic [1:0] q3_range_prepend;
  logic [3:0] q3_linked;
  logic [3:0] q3_range_linked;
  logic [3:0] q3_field_linked;

  (* keep *)
  always_ff @(posedge clk) begin
    if (q2_valid) begin
      q3_handle_kind <= p3_kind;
      q3_field_kind <= p3_kind;
      q3_linked <= p3_linked;
      q3_range_linked <= p3_linked;
      q3_field_linked <= p3_linked;
    end
  end

  for (genvar g = 0; g < 2; g++) begin : range_select

    (* keep *)
    always_ff @(posedge clk) begin
      if (q2_valid) begin
        q3_range_prepend[g] <= p3_kind[1];
      end
    end

  end

  // the record edit takes its selects from its own copy of the plan, one for
  // each half of each record, so that no select drives more than 32 bits
  for (genvar n = 0; n < 4; n++) begin : record_edit

    hole_t [1:0] edited;

    for (genvar h = 0; h < 2; h++) begin : half

      (* keep *)
      always_ff @(posedge clk) begin
        if (q2_valid) begin
          q3_edit_plan[2*n+h] <= p3_edit_plan;
        end
      end

      rsm_hole_edit #(
        .RECORD(n)
      ) edit (
        .fresh(q3_edit_plan[2*n+h].fresh),
        .forward(q3_edit_plan[2*n+h].forward),
        .clip(q3_edit_plan[2*n+h].clip),
        .park(q3_edit_plan[2*n+h].park),
        .undo(q3_edit_plan[2*n+h].undo),
        .undo_kind(q3_edit_plan[2*n+h].undo_kind),
        .beyond(q3_edit_plan[2*n+h].beyond),
        .undo_beyond(q3_edit_plan[2*n+h].undo_beyond),
        .met(q3_edit_plan[2*n+h].met),
        .append_at(q3_edit_plan[2*n+h].append_at),
        .prepend_at(q3_edit_plan[2*n+h].prepend_at),
        .full(q3_edit_plan[2*n+h].full),
        .held(q3_edit_plan[2*n+h].held),
        .reached(q3_edit_plan[2*n+h].reached),
        .retire(q3_edit_plan[2*n+h].retire),
        .span(q3_edit_plan[2*n+h].span),
        .closed(q3_edit_plan[2*n+h].closed),
        .closed_after(q3_edit_plan[2*n+h].closed_after),
        .available(handles_available[n+1][q3_edit_plan[2*n+h].port]),
        .records(q3_records),
        .inserted(h_inserted),
        .new_hole_end(h_new_hole_end),
        .new_run_end(h_new_run_end),
        .new_first(h_new_first),
        .new_next(h_new_next),
        .restore(deferred_valid[q3_undo_port] && deferred_cover[q3_undo_port]),
        .restore_count(deferred_count[q3_undo_port]),
        .saved(deferred_saved[q3_undo_port]),
        .record_out(edited[h])
      );

    end

    assign h_records[n] = {edited[1][63:32], edited[0][31:0]};

  end

  // hole stage
  logic [31:0]     h_expected;
  action_t         h_action;
  logic [31:0]     h_keep_from;
  logic [31:0]     h_keep_to;
  logic [31:0]     h_record_to;
  logic            h_covered;
  logic [23:0]     h_covered_run_end;
  logic [7:0]      h_park_handle;
  logic            h_decision_resync;
  logic            h_resync_set;
  logic            h_commit_done;
  logic            h_descriptor_write;
  logic [7:0]      h_descriptor_next;
  logic [1:0]      h_free_valid;
  logic [1:0][7:0] h_free_handle;
  logic [1:0]      h_take_count;
  logic            h_job_push;
  logic            h_walk_at_commit;
  logic [7:0]      h_job_start;
  logic [7:0]      h_job_tail;
  logic            h_stale_push;
  logic            h_cover_save;
  logic [3:0]      h_stale_walk;
  logic [3:0][7:0] h_stale_first;
  logic [3:0][7:0] h_stale_tail;
  logic            h_extend;
  logic [7:0]      h_extend_handle;
  logic [7:0]      h_extend_tail;
  logic            h_revert;
  logic [7:0]      h_revert_handle;
  logic [7:0]      h_revert_tail;
  logic            h_revert_freeze;
  logic            h_freeze;
  logic [7:0]      h_freeze_tail;
  logic            h_records_changed;
  logic [1:0]      h_park_kind;
  logic [7:0]      h_park_reserved;
  logic [7:0]      h_park_first;
  logic [5:0]      h_events;
  logic            h_live;
  logic            h_replay;
  logic            h_undo;
  logic            h_commit;

  // the hole stage works on the op's kind alone, and its results are taken
  // only when the stage holds an op, which keeps the valid bit off its paths
  assign h_live = q3_valid && (q3_op == OP_LIVE);
  assign h_replay = q3_valid && (q3_op == OP_REPLAY);
  assign h_undo = q3_valid && (q3_op == OP_UNDO);
  assign h_commit = q3_valid && (q3_op == OP_COMMIT);

  rsm_hole_update hole_update (
    .replay(q3_op == OP_REPLAY),
    .commit(q3_op == OP_COMMIT),
    .in_order(q3_in_order),
    .overlap(q3_overlap),
    .early(q3_early),
    .branch_drop(q3_branch_drop),
    .branch_fresh(q3_branch_fresh),
    .branch_clip(q3_branch_clip),
    .branch_fail(q3_branch_fail),
    .branch_forward(q3_branch_forward),
    .branch_duplicate(q3_branch_duplicate),
    .branch_loss(q3_branch_loss),
    .branch_park(q3_branch_park),
    .branch_undo(q3_branch_undo),
    .branch_undo_missing(q3_branch_undo_missing),
    .loss_skip(q3_loss_skip),
    .open_passed(q3_open_passed),
    .closing(q3_closing),
    .closing_at(q3_closing_at),
    .hold_back(q3_hold_back),
    .expected(q3_expected),
    .sequence_start(q3_start),
    .sequence_end(q3_end),
    .forward_from(q3_forward_from),
    .records(q3_records),
    .occupied(q3_occupied),
    .count(q3_count),
    .closed(q3_closed),
    .run_passed_first(q3_run_passed_first),
    .run_wraps(q3_run_wraps),
    .hole_wraps(q3_hole_wraps),
    .start_top_next(q3_start_top_next),
    .end_top_previous(q3_end_top_previous),
    .met(q3_met),
    .kind(q3_kind),
    .handle_kind(q3_handle_kind),
    .range_prepend(q3_range_prepend),
    .field_kind(q3_field_kind),
    .linked(q3_linked),
    .range_linked(q3_range_linked),
    .field_linked(q3_field_linked),
    .park_covered(q3_park_covered),
    .in_run(q3_in_run),
    .end_beyond_run(q3_end_beyond_run),
    .held(q3_held),
    .reached(q3_reached),
    .skip_expected(q3_skip_expected),
    .resync_pending(q3_resync),
    .handles_available(handles_available[0][q3_handles_port]),
    .first_free(first_free[q3_free_port]),
    .second_free(second_free[q3_free_port]),
    .tail_match(lookup_match),
    .undo_kind(open_kind[q3_undo_port]),
    .undo_handle(open_handle[q3_undo_port]),
    .undo_reserved(open_reserved[q3_undo_field_port]),
    .undo_first(open_first[q3_undo_field_port]),
    .undo_beyond(open_beyond[q3_undo_field_port]),
    .undo_run_end(open_run_end[q3_undo_field_port]),
    .inserted(h_inserted),
    .new_hole_end(h_new_hole_end),
    .new_run_end(h_new_run_end),
    .new_first(h_new_first),
    .new_next(h_new_next),
    .expected_out(h_expected),
    .action(h_action),
    .keep_from(h_keep_from),
    .keep_to(h_keep_to),
    .record_to(h_record_to),
    .covered(h_covered),
    .covered_run_end(h_covered_run_end),
    .park_handle(h_park_handle),
    .decision_resync(h_decision_resync),
    .resync_set(h_resync_set),
    .commit_done(h_commit_done),
    .descriptor_write(h_descriptor_write),
    .descriptor_next(h_descriptor_next),
    .free_valid(h_free_valid),
    .free_handle(h_free_handle),
    .take_count(h_take_count),
    .job_push(h_job_push),
    .walk_at_commit(h_walk_at_commit),
    .job_start(h_job_start),
    .job_tail(h_job_tail),
    .stale_push(h_stale_push),
    .cover_save(h_cover_save),
    .stale_walk(h_stale_walk),
    .stale_first(h_stale_first),
    .stale_tail(h_stale_tail),
    .extend_valid(h_extend),
    .extend_handle(h_extend_handle),
    .extend_tail(h_extend_tail),
    .revert_valid(h_revert),
    .revert_handle(h_revert_handle),
    .revert_tail(h_revert_tail),
    .revert_freeze(h_revert_freeze),
    .freeze_valid(h_freeze),
    .freeze_tail(h_freeze_tail),
    .records_changed(h_records_changed),
    .park_kind(h_park_kind),
    .park_reserved(h_park_reserved),
    .park_first(h_park_first),
    .events(h_events)
  );

  logic h_segment;
  logic h_forwarded;
  logic h_changed;
  logic h_repair;
  logic h_retry;

  assign h_segment = h_live || h_replay;
  assign h_forwarded = h_segment && (h_action == ACTION_FORWARD);
  assign h_repair = h_undo || h_commit;
  assign h_retry = h_commit && q3_reopen && q3_branch_fail;
  assign h_changed = q3_fresh || (h_action != ACTION_DROP) || h_resync_set || h_repair;

  always_ff @(posedge clk) begin
    if (q3_valid) begin
      alternate_expected <= h_expected;
    end
  end

  // the new hole word is registered beside the hole stage and written into
  // the in-flight entry a cycle later, off the stage's path; the classify
  // stage takes it from this register when the op ahead shares its
  // connection, and no other reader of the entry can see the old word,
  // because the entry has a segment pending until that write
  always_ff @(posedge clk) begin
    if (core_reset) begin
      stage_records_write <= 1'b0;
    end else begin
      stage_records_write <= q3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (q3_valid) begin
      stage_records <= h_records;
      stage_records_entry <= q3_entry;
    end
  end

  // decision
  always_ff @(posedge clk) begin
    if (core_reset) begin
      decision_valid <= 1'b0;
    end else begin
      decision_valid <= h_segment;
    end
  end

  always_ff @(posedge clk) begin
    if (h_segment) begin
      decision.source <= q3_source;
      decision.action <= h_action;
      decision.connection <= {q3_port, q3_index};
      decision.sequence_number <= q3_start;
      decision.keep_from <= h_keep_from;
      decision.keep_to <= h_keep_to;
      decision.handle <= {q3_port, h_park_handle};
      decision.fresh <= q3_fresh || q3_reload;
      decision.resync <= h_decision_resync || q3_takeover;
      decision.frame <= q3_frame;
    end
  end

  // descriptor writes take the cycle after the hole stage, walker reads the
  // cycle after that
  logic        park_write;
  logic        park_port;
  logic [7:0]  park_handle;
  logic [31:0] park_from;
  logic [13:0] park_end;
  logic [7:0]  park_next;
  logic [7:0]  park_index;
  descriptor_t park_word;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      park_write <= 1'b0;
    end else begin
      park_write <= h_segment && h_descriptor_write && (h_action == ACTION_PARK);
    end
  end

  always_ff @(posedge clk) begin
    if (q3_valid) begin
      park_port <= q3_port;
      park_handle <= h_park_handle;
      park_from <= h_keep_from;
      park_end <= h_keep_to[13:0];
      park_next <= h_descriptor_next;
      park_index <= q3_index;
    end
  end

  // walker work is applied in the cycle after the hole stage
  always_ff @(posedge clk) begin
    if (core_reset) begin
      walker_job_push <= 1'b0;
      walker_stale_push <= 1'b0;
      walker_extend <= 1'b0;
      walker_revert <= 1'b0;
      walker_freeze <= 1'b0;
    end else begin
      walker_job_push <= q3_valid && h_job_push;
      walker_stale_push <= (q3_valid && h_stale_push && !q3_stale_defer) || stale_release;
      walker_extend <= q3_valid && h_extend;
      walker_revert <= q3_valid && h_revert;
      walker_freeze <= q3_valid && h_freeze;
    end
  end

  always_ff @(posedge clk) begin
    if (q3_valid) begin
      walker_job_port <= q3_port;
      walker_job_index <= q3_index;
      walker_job_start <= h_job_start;
      walker_job_tail <= h_job_tail;
      walker_extend_port <= q3_port;
      walker_extend_handle <= h_extend_handle;
      walker_extend_tail <= h_extend_tail;
      walker_revert_port <= q3_port;
      walker_revert_handle <= h_revert_handle;
      walker_revert_tail <= h_revert_tail;
      walker_revert_freeze <= h_revert_freeze;
      walker_freeze_port <= q3_port;
      walker_freeze_tail <= h_freeze_tail;
    end
  end

  always_ff @(posedge clk) begin
    if (stale_release) begin
      walker_stale_port <= stale_release_port;
      walker_stale_index <= deferred_index[stale_release_port];
      walker_stale_walk <= deferred_walk[stale_release_port];
      walker_stale_first <= deferred_first[stale_release_port];
      walker_stale_tail <= deferred_tail[stale_release_port];
    end else if (q3_valid) begin
      walker_stale_port <= q3_port;
      walker_stale_index <= q3_index;
      walker_stale_walk <= h_stale_walk;
      walker_stale_first <= h_stale_first;
      walker_stale_tail <= h_stale_tail;
    end
  end

  // handles freed by the hole stage
  logic            stage_free_port;
  logic [1:0]      stage_free_valid;
  logic [1:0][7:0] stage_free_handle;
  logic            late_free_port;
  logic [1:0]      late_free_valid;
  logic [1:0][7:0] late_free_handle;
  logic            return_free;
  logic [8:0]      return_free_handle;
  logic            walked_free;
  logic            walked_free_port;
  logic [7:0]      walked_free_handle;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      stage_free_valid <= 2'b00;
    end else begin
      stage_free_valid <= q3_valid ? h_free_valid : 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (q3_valid) begin
      stage_free_port <= q3_port;
      stage_free_handle <= h_free_handle;
    end
  end

  // every free comes from a register: the hole stage's two cycles later in
  // the slot's first cycle, the walker's in its second, and a replayed
  // handle's at the end of its segment, because the buffer manager may still
  // send that segment's beats after its header
  always_ff @(posedge clk) begin
    if (core_reset) begin
      late_free_valid <= 2'b00;
      return_free <= 1'b0;
      walked_free <= 1'b0;
    end else begin
      late_free_valid <= stage_free_valid;
      return_free <= replay_end && (replay_end_count != '0);
      walked_free <= walker_free;
    end
  end

  always_ff @(posedge clk) begin
    late_free_port <= stage_free_port;
    late_free_handle <= stage_free_handle;
    return_free_handle <= replay_end_handle[0];
    walked_free_port <= walker_free_port;
    walked_free_handle <= walker_free_handle;
  end

  always_comb begin
    free_valid[2] = return_free;
    free_port[2] = return_free_handle[8];
    free_handle[2] = return_free_handle[7:0];
    if (slot_free) begin
      free_valid[1:0] = late_free_valid;
      free_port[1:0] = {late_free_port, late_free_port};
      free_handle[1:0] = late_free_handle;
    end else begin
      free_valid[1:0] = {walked_free, 1'b0};
      free_port[1:0] = {walked_free_port, 1'b0};
      free_handle[1:0] = {walked_free_handle, 8'd0};
    end
  end

  logic take_port;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      take_valid <= 1'b0;
    end else begin
      take_valid <= h_segment && (h_action == ACTION_PARK);
    end
  end

  always_ff @(posedge clk) begin
    take_port <= q3_port;
    take_count <= h_take_count;
  end

  // the hole stage and each record's edit get their own copy of the count of
  // prefetched handles
  rsm_hole_handles #(
    .COPIES(5)
  ) handles (
    .clk(clk),
    .reset(core_reset),
    .free_valid(free_valid),
    .free_port(free_port),
    .free_handle(free_handle),
    .take_valid(take_valid),
    .take_port(take_port),
    .take_count(take_count),
    .first_handle(first_free),
    .second_handle(second_free),
    .available(handles_available),
    .low(handles_low),
    .room(handles_room),
    .busy(handles_busy)
  );

  // replay walker
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      blocked_valid[p] = open_valid[p] && open_decided[p] && (open_action[p] == ACTION_PARK);
      blocked_handle[p] = open_handle[p];
    end
  end

  rsm_hole_walker walker (
    .clk(clk),
    .reset(core_reset),
    .step(slot_start),
    .job_push(walker_job_push),
    .job_port(walker_job_port),
    .job_index(walker_job_index),
    .job_start(walker_job_start),
    .job_tail(walker_job_tail),
    .stale_push(walker_stale_push),
    .stale_port(walker_stale_port),
    .stale_index(walker_stale_index),
    .stale_walk(walker_stale_walk),
    .stale_first(walker_stale_first),
    .stale_tail(walker_stale_tail),
    .extend_valid(walker_extend),
    .extend_port(walker_extend_port),
    .extend_handle(walker_extend_handle),
    .extend_tail(walker_extend_tail),
    .revert_valid(walker_revert),
    .revert_port(walker_revert_port),
    .revert_handle(walker_revert_handle),
    .revert_tail(walker_revert_tail),
    .revert_freeze(walker_revert_freeze),
    .freeze_valid(walker_freeze),
    .freeze_port(walker_freeze_port),
    .freeze_tail(walker_freeze_tail),
    .mark_valid(mark_valid),
    .mark_connection(mark_connection),
    .lookup_port(q3_undo_port),
    .lookup_tail(q3_records[0].next),
    .lookup_match(lookup_match),
    .blocked_valid(blocked_valid),
    .blocked_handle(blocked_handle),
    .read_valid(walker_read),
    .read_address(walker_address),
    .read_next(descriptor_next[0] | descriptor_next[1]),
    .request_valid(request_valid),
    .request_ready(request_ready),
    .request_handle(request_handle),
    .request_issued(request_issued),
    .return_accept(return_accept),
    .return_known(return_known),
    .return_handle(return_handle),
    .return_stale(return_stale),
    .free_valid(walker_free),
    .free_port(walker_free_port),
    .free_handle(walker_free_handle),
    .stale_space(stale_space),
    .job_space_ahead(job_space_ahead),
    .stale_space_ahead(stale_space_ahead),
    .job_room(job_room),
    .port_work(port_work),
    .busy(walker_busy)
  );

  // port holds
  // every live or commit op may queue one walk in its hole stage, so a live
  // header is taken only while the walk queue has an entry beyond those of
  // the ops ahead; ops enter only in the first cycle of a slot, so the count
  // registered in the second cycle holds at the next acceptance
  function automatic logic [2:0] walk_claim(logic valid, logic [1:0] op);
    return 3'(valid && ((op == OP_LIVE) || (op == OP_COMMIT)));
  endfunction

  logic [2:0] walk_claims;
  logic [1:0] walk_owed;
  logic [1:0] port_ops;

  // a forward that closes record 0 keeps its claim from its decision until
  // its commit op is injected, because that op queues the walk
  always_ff @(posedge clk) begin
    if (core_reset) begin
      walk_owed <= 2'b00;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if ((h_live && h_walk_at_commit && (q3_port == 1'(p))) || (h_retry && (q3_port == 1'(p)))) begin
          walk_owed[p] <= 1'b1;
        end else if (inject && (inject_port == 1'(p))) begin
          walk_owed[p] <= 1'b0;
        end
      end
    end
  end

  assign walk_claims = walk_claim(p1_valid, p1_op) + walk_claim(p2_valid, p2_op)
                       + walk_claim(q2_valid, q2_op) + walk_claim(q3_valid, q3_op)
                       + 3'(walk_owed[0]) + 3'(walk_owed[1]);

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      port_ops[p] = open_valid[p] || walk_owed[p] || (p1_valid && (p1_port == 1'(p))) || (p2_valid && (p2_port == 1'(p)))
                    || (q2_valid && (q2_port == 1'(p))) || (q3_valid && (q3_port == 1'(p)))
                    || (walker_job_push && (walker_job_port == 1'(p)))
                    || (walker_stale_push && (walker_stale_port == 1'(p))) || deferred_valid[p];
    end
  end

  // a live header refused for want of an in-flight entry lets a replayed
  // header pass for a slot while the table stays short, since the replayed
  // segment may find its connection's entry in use
  logic entry_refused;
  logic entry_hold;
  logic entry_hold_next;

  assign entry_hold_next = slot_start ? entry_hold : (entry_short && return_known && entry_refused);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      entry_refused <= 1'b0;
      entry_hold <= 1'b0;
    end else begin
      if (slot_start) begin
        entry_refused <= segment_valid && segment_live && !flight_room;
      end
      entry_hold <= entry_hold_next;
    end
  end

  // the merge holds port headers one entry early, because the header in its
  // segment register may follow an op that was accepted in the same cycle.
  // A port short of handles is held only while work of its own will bring
  // them back; otherwise its next park takes the loss that frees them.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      walk_hold <= 1'b0;
      walk_over <= 1'b0;
      header_hold <= 2'b00;
    end else begin
      walk_hold <= walk_claims >= job_room;
      walk_over <= walk_claims > job_room;
      for (int p = 0; p < 2; p++) begin
        header_hold[p] <= (walk_claims + 3'd1 >= job_room) || (handles_low[p] && (port_work[p] || port_ops[p]))
                          || entry_hold_next;
      end
    end
  end

  // replay ends
  logic       replay_push;
  logic [ENTRY_BITS-1:0] replay_done_entry;
  logic       replay_done;

  assign replay_end = end_valid && (segment_end.source == SOURCE_REPLAY);
  assign replay_push = h_replay;
  assign replay_done = replay_end && !replay_end_forward[0];
  assign replay_done_entry = replay_end_entry[0];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      replay_end_count <= '0;
    end else begin
      replay_end_count <= replay_end_count + {3'd0, replay_push} - {3'd0, replay_end};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < REPLAY_ENDS; i++) begin
      if (replay_push && ((replay_end_count - {3'd0, replay_end}) == 4'(i))) begin
        replay_end_entry[i] <= q3_entry;
        replay_end_handle[i] <= q3_handle;
        replay_end_forward[i] <= h_action == ACTION_FORWARD;
      end else if (replay_end) begin
        if (i < REPLAY_ENDS - 1) begin
          replay_end_entry[i] <= replay_end_entry[i+1];
          replay_end_handle[i] <= replay_end_handle[i+1];
          replay_end_forward[i] <= replay_end_forward[i+1];
        end
      end
    end
  end

  // live ends and error repairs
  logic [1:0] port_end;
  logic [1:0] open_end;
  logic [1:0] end_forward;
  logic [1:0][ENTRY_BITS-1:0] end_entry;
  logic [1:0] port_return;
  logic [1:0] port_repair_return;
  logic [1:0] port_end_done;
  logic [1:0] port_walk_end;
  logic [1:0] repair_done;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      port_end[p] = end_valid && (segment_end.source == 2'(p));
      open_end[p] = port_end[p] && !prior_valid[p];
      end_forward[p] = prior_valid[p] ? prior_forward[p] : (open_action[p] == ACTION_FORWARD);
      end_entry[p] = prior_valid[p] ? prior_entry[p] : open_entry[p];
      port_return[p] = return_valid && (frame_return.source == 2'(p));
      port_repair_return[p] = port_return[p] && (clean_returns[p] == '0) && open_valid[p] && open_ended[p] && open_error[p]
                              && (open_action[p] == ACTION_FORWARD);
      port_end_done[p] = port_end[p] && (!segment_end.error || (open_action[p] == ACTION_DROP)) && !end_forward[p];
      port_walk_end[p] = open_end[p] && !segment_end.error && open_walk[p];
      repair_done[p] = h_repair && (q3_port == 1'(p)) && !h_retry;
    end
  end

  // commit point of a forwarded segment in error, the start of the frame
  // that the error cut or the end of that frame when it began earlier,
  // worked out over three cycles after the frame return since a repair waits
  // for a slot anyway
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      repair_frame[p] = '0;
      repair_frame[p].lock = LOCK_LOCKED;
      repair_frame[p].phase = repair_fallback[p].phase;
      repair_frame[p].hunt = repair_fallback[p].hunt;
      if (!repair_began[p] && !repair_beyond[p]) begin
        repair_frame[p] = repair_fallback[p];
      end
    end
  end

  logic [1:0][11:0] frame_bytes;
  logic [1:0]       locked;
  logic [1:0][12:0] repair_low;
  logic [1:0][14:0] repair_end_low;
  logic [1:0][19:0] repair_high_next;
  logic [1:0][19:0] repair_high_previous;
  logic [1:0][12:0] repair_low_q;
  logic [1:0][19:0] repair_high_q;

  // the offset is 12 bits, so the upper 20 bits of the commit point only
  // take a carry or a borrow
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      frame_bytes[p] = {repair_fallback[p].length, 2'b00};
      locked[p] = repair_fallback[p].lock == LOCK_LOCKED;
      if (repair_began[p]) begin
        repair_low[p] = {1'b0, repair_end[p][11:0]} - {1'b0, repair_offset[p]};
      end else begin
        repair_low[p] = {1'b0, repair_end[p][11:0]} + {1'b0, repair_offset[p]};
      end
      repair_high_next[p] = repair_end[p][31:12] + 20'd1;
      repair_high_previous[p] = repair_end[p][31:12] - 20'd1;
    end
  end

  for (genvar p = 0; p < 2; p++) begin : port

    logic accepted;

    rsm_carry_select_add #(
      .WIDTH(14)
    ) kept_end (
      .a(open_from[p][13:0]),
      .b(repair_fallback[p].crc[13:0]),
      .sum(repair_end_low[p])
    );

    logic classified;
    logic decided;
    logic walk_end;

    assign accepted = accept && segment_live && (segment.port == 1'(p));
    assign classified = p2_valid && (p2_op == OP_LIVE) && (p2_port == 1'(p));
    assign decided = h_live && (q3_port == 1'(p));
    assign walk_end = port_walk_end[p];

    always_ff @(posedge clk) begin
      if (core_reset) begin
        open_valid[p] <= 1'b0;
        open_classified[p] <= 1'b0;
        open_decided[p] <= 1'b0;
        open_ended[p] <= 1'b0;
        open_error[p] <= 1'b0;
        open_toggle[p] <= 1'b0;
        repair_pending[p] <= 1'b0;
        repair_step[p] <= 2'd0;
        clean_returns[p] <= '0;
        prior_valid[p] <= 1'b0;
        prior_load[p] <= 1'b0;
      end else begin
        // the segment ahead may be decided in the cycle in which the next
        // one is accepted
        if (classified) begin
          open_classified[p] <= 1'b1;
        end
        if (decided) begin
          open_decided[p] <= 1'b1;
        end
        if (accepted) begin
          open_valid[p] <= 1'b1;
          open_classified[p] <= 1'b0;
          open_decided[p] <= 1'b0;
          open_ended[p] <= 1'b0;
          open_error[p] <= 1'b0;
          open_toggle[p] <= !open_toggle[p];
        end
        prior_load[p] <= accepted;

        // the segment ahead moves aside unless its end comes in this cycle
        if (accepted && open_valid[p] && !open_end[p]) begin
          prior_valid[p] <= 1'b1;
        end else if (port_end[p]) begin
          prior_valid[p] <= 1'b0;
        end

        if (open_end[p] && !accepted) begin
          open_ended[p] <= 1'b1;
          open_error[p] <= segment_end.error;
          if ((!segment_end.error && !open_walk[p]) || (open_action[p] == ACTION_DROP)) begin
            open_valid[p] <= 1'b0;
          end
          if ((segment_end.error && (open_action[p] == ACTION_PARK)) || walk_end) begin
            repair_pending[p] <= 1'b1;
          end
        end
        if (repair_step[p] == 2'd3) begin
          repair_pending[p] <= 1'b1;
        end
        if (inject && (inject_port == 1'(p))) begin
          repair_pending[p] <= 1'b0;
        end
        if (h_retry && (q3_port == 1'(p))) begin
          repair_pending[p] <= 1'b1;
        end
        if (repair_done[p]) begin
          open_valid[p] <= 1'b0;
        end
        if (port_repair_return[p]) begin
          repair_step[p] <= 2'd1;
        end else if (repair_step[p] != 2'd0) begin
          repair_step[p] <= repair_step[p] + 2'd1;
        end
        clean_returns[p] <= clean_returns[p]
                            + {3'd0, port_end[p] && !segment_end.error && end_forward[p]}
                            - {3'd0, port_return[p] && (clean_returns[p] != '0)};
      end
    end

    // loaded again in the next cycle for a segment that was decided as the
    // next one was accepted; its end comes later than that
    always_ff @(posedge clk) begin
      if (accepted || prior_load[p]) begin
        prior_forward[p] <= open_action[p] == ACTION_FORWARD;
        prior_entry[p] <= open_entry[p];
      end
      if (decided) begin
        open_action[p] <= h_action;
        open_kind[p] <= h_park_kind;
        open_handle[p] <= h_park_handle;
        open_reserved[p] <= h_park_reserved;
        open_first[p] <= h_park_first;
        open_from[p] <= h_keep_from;
        open_to[p] <= h_record_to;
        open_changed[p] <= h_records_changed;
        open_walk[p] <= h_walk_at_commit;
        open_beyond[p] <= h_covered;
        open_run_end[p] <= h_covered_run_end;
        open_entry[p] <= q3_entry;
        open_index[p] <= q3_index;
      end
      open_span[p] <= 14'(open_to[p] - open_from[p]);
      open_from_high_next[p] <= open_from[p][31:14] + 18'd1;
      if (open_end[p] && segment_end.error && (open_action[p] == ACTION_PARK)) begin
        repair_commit[p] <= 1'b0;
      end
      if (open_end[p]) begin
        repair_clean[p] <= !segment_end.error;
      end

      // a clean end of a forward with a deferred closing commits at keep_to
      if (walk_end) begin
        repair_commit[p] <= 1'b1;
        repair_expected[p] <= open_to[p];
      end
      if (port_repair_return[p]) begin
        repair_commit[p] <= 1'b1;
        repair_fallback[p] <= frame_return.frame;
      end
      // a locked return in error carries the bytes that reached the frame
      // path, which end short of keep_to when the segment was truncated
      if (repair_step[p] == 2'd1) begin
        repair_began[p] <= locked[p] && ({2'b00, repair_fallback[p].offset} <= repair_fallback[p].crc[13:0]);
        repair_beyond[p] <= locked[p] && ({3'b000, repair_fallback[p].offset} > ({1'b0, repair_fallback[p].crc[13:0]} + SOF_OFFSET))
                            && (frame_bytes[p] > repair_fallback[p].offset);
        repair_resume[p] <= locked[p] && ({2'b00, repair_fallback[p].offset} > repair_fallback[p].crc[13:0])
                            && ({3'b000, repair_fallback[p].offset} <= ({1'b0, repair_fallback[p].crc[13:0]} + SOF_OFFSET));
        repair_offset[p] <= ({2'b00, repair_fallback[p].offset} <= repair_fallback[p].crc[13:0]) ? repair_fallback[p].offset
                                                                                                 : frame_bytes[p] - repair_fallback[p].offset;
        repair_end[p] <= {repair_end_low[p][14] ? open_from_high_next[p] : open_from[p][31:14], repair_end_low[p][13:0]};
      end
      if (repair_step[p] == 2'd2) begin
        repair_low_q[p] <= repair_low[p];
        repair_high_q[p] <= repair_began[p] ? repair_high_previous[p] : repair_high_next[p];
      end
      if (repair_step[p] == 2'd3) begin
        if (repair_resume[p]) begin
          repair_expected[p] <= open_from[p];
        end else if (repair_began[p] || repair_beyond[p]) begin
          repair_expected[p] <= {repair_low_q[p][12] ? repair_high_q[p] : repair_end[p][31:12], repair_low_q[p][11:0]};
        end else begin
          repair_expected[p] <= open_to[p];
        end
      end
    end

  end

  // deferred stale walks
  // a live or commit op whose stale walk finds the stale-run buffer full
  // leaves it in its port's register, and a park that covers runs leaves
  // them there until its segment has ended, because a repair puts them
  // back. The port takes no live segment while its register is in use, so
  // the register is always free for the port's next op.
  logic            q3_push_need;
  logic            q3_cover;
  logic [1:0]      deferred_ready;
  int              cover_from;
  hole_t [2:0]     covered_records;
  logic [1:0]      covered_count;

  assign q3_push_need = (q3_branch_forward && (|q3_open_passed))
                        || (q3_branch_fresh && (|{q3_occupied[3:1], q3_occupied[0] && !q3_closed}));
  assign q3_cover = q3_branch_park && (|q3_park_covered);

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      stale_wait[p] = deferred_valid[p] || (q3_valid && q3_stale_wait[p]);
    end
  end

  // the covered runs are kept in stream order from the first
  always_comb begin
    cover_from = 3;
    covered_count = '0;
    for (int i = 3; i >= 0; i--) begin
      if (q3_park_covered[i]) begin
        cover_from = i;
      end
    end
    for (int i = 0; i < 3; i++) begin
      covered_count = covered_count + 2'(q3_park_covered[i]);
    end
    for (int k = 0; k < 3; k++) begin
      covered_records[k] = (cover_from + k < 4) ? q3_records[(cover_from + k) % 4] : '0;
    end
  end

  // released in the first cycle of a slot, when the op in the hole stage
  // pushes no stale walk of its own
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      deferred_ready[p] = deferred_valid[p] && !deferred_open[p];
    end
  end

  assign stale_release = slot_start && !sweep_active && (|deferred_ready) && (stale_space != 2'd0)
                         && !(q3_valid && q3_push_need && !q3_stale_defer);
  assign stale_release_port = !deferred_ready[0];

  for (genvar p = 0; p < 2; p++) begin : deferred

    logic filled;
    logic loading;
    logic undone;

    // the fields load whenever the register is empty, and only the valid
    // bit waits for the late outcome of the hole stage
    assign filled = q3_valid && (q3_port == 1'(p)) && (h_cover_save || (h_stale_push && q3_stale_defer));
    assign loading = q3_valid && (q3_port == 1'(p)) && !deferred_valid[p];
    assign undone = h_undo && (q3_port == 1'(p)) && deferred_cover[p];

    always_ff @(posedge clk) begin
      if (core_reset) begin
        deferred_valid[p] <= 1'b0;
        deferred_open[p] <= 1'b0;
      end else begin
        if (stale_release && (stale_release_port == 1'(p))) begin
          deferred_valid[p] <= 1'b0;
        end
        if (open_end[p] && !segment_end.error) begin
          deferred_open[p] <= 1'b0;
        end

        // an undo that finds no record leaves the runs to the walker
        if (undone && q3_branch_undo) begin
          deferred_valid[p] <= 1'b0;
        end else if (undone) begin
          deferred_open[p] <= 1'b0;
        end
        if (filled) begin
          deferred_valid[p] <= 1'b1;
          deferred_open[p] <= h_cover_save;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (loading) begin
        deferred_cover[p] <= q3_cover;
        deferred_index[p] <= q3_index;
        deferred_count[p] <= covered_count;
        if (q3_cover) begin
          deferred_walk[p] <= 4'((4'd1 << covered_count) - 4'd1);
          for (int k = 0; k < 4; k++) begin
            deferred_first[p][k] <= (k < 3) ? covered_records[k % 3].first : '0;
            deferred_tail[p][k] <= (k < 3) ? covered_records[k % 3].next : '0;
          end
        end else begin
          deferred_walk[p] <= h_stale_walk;
          deferred_first[p] <= h_stale_first;
          deferred_tail[p] <= h_stale_tail;
        end
        for (int k = 0; k < 3; k++) begin
          deferred_hole_end[p][k] <= covered_records[k].hole_end;
          deferred_run_end[p][k] <= covered_records[k].run_end;
        end
      end
    end

    always_comb begin
      for (int k = 0; k < 3; k++) begin
        deferred_saved[p][k].hole_end = deferred_hole_end[p][k];
        deferred_saved[p][k].run_end = deferred_run_end[p][k];
        deferred_saved[p][k].first = deferred_first[p][k];
        deferred_saved[p][k].next = deferred_tail[p][k];
      end
    end

  end

  // a repair's frame fields for the in-flight entry
  frame_t commit_frame;
  frame_t commit_fallback;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      commit_frame[g*16 +: 16] = repair_resume[q3_frame_port[g]] ? q3_frame[g*16 +: 16] : repair_frame[q3_frame_port[g]][g*16 +: 16];
      commit_fallback[g*16 +: 16] = repair_fallback[q3_frame_port[g]][g*16 +: 16];
    end
  end

  // in-flight entry bookkeeping, with a frame return matched by each entry
  // on its own, since a connection has at most one valid entry
  logic [ENTRIES-1:0] return_match;
  logic               return_normal;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      return_match[i] = return_valid && flight_valid[i] && (flight_connection[i] == frame_return.connection);
    end
  end

  assign return_normal = !(|port_repair_return);

  always_comb begin
    writeback_wanted = 1'b0;
    writeback_first = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (flight_valid[i] && flight_dirty[i] && (flight_pending[i] == '0) && !writeback_chosen[i]) begin
        writeback_wanted = 1'b1;
        writeback_first = '0;
        writeback_first[i] = 1'b1;
      end
    end
  end


  for (genvar i = 0; i < ENTRIES; i++) begin : flight

    logic allocate;
    logic selected;
    logic written;
    logic returned;
    logic counted;
    logic increment;
    logic       repaired;
    logic       ended;
    logic       kept;
    logic [4:0] pending_base;
    logic [4:0] pending_more;
    logic [4:0] pending_less;
    logic [4:0] pending_least;
    logic [3:0] returns_kept;
    logic [3:0] returns_added;

    assign allocate = p2_valid && !p2_hit && p2_free_select[i];
    assign selected = p2_valid && p2_entry_select[i] && ((p2_op == OP_LIVE) || (p2_op == OP_REPLAY));
    assign written = q3_valid && (q3_entry == ENTRY_BITS'(i));
    assign returned = return_match[i] && return_normal;
    assign counted = return_match[i];
    assign increment = selected;
    assign returns_kept = flight_returns[i] - {3'd0, counted};
    assign returns_added = flight_returns[i] + 4'd1 - {3'd0, counted};

    // at most one segment end and one frame return arrive in a cycle, and
    // both come late, so they select among three counts worked out from the
    // other terms
    always_comb begin
      repaired = 1'b0;
      for (int p = 0; p < 2; p++) begin
        if (repair_done[p] && (open_entry[p] == ENTRY_BITS'(i))) begin
          repaired = 1'b1;
        end
      end
      ended = replay_done && (replay_done_entry == ENTRY_BITS'(i));
      kept = 1'b0;
      for (int p = 0; p < 2; p++) begin
        if (port_end_done[p] && (end_entry[p] == ENTRY_BITS'(i))) begin
          ended = 1'b1;
        end
        if (port_walk_end[p] && (open_entry[p] == ENTRY_BITS'(i))) begin
          kept = 1'b1;
        end
      end
    end

    assign pending_base = flight_pending[i] + {4'd0, increment} - {4'd0, repaired};
    assign pending_more = pending_base + 5'd1;
    assign pending_less = pending_base - 5'd1;
    assign pending_least = pending_base - 5'd2;

    always_ff @(posedge clk) begin
      if (core_reset) begin
        flight_valid[i] <= 1'b0;
        flight_pending[i] <= '0;
        flight_returns[i] <= '0;
        flight_old_returns[i] <= '0;
        flight_dirty[i] <= 1'b0;
      end else begin
        if (allocate) begin
          flight_valid[i] <= 1'b1;
          flight_dirty[i] <= 1'b0;
        end
        // the commit of a deferred closing holds the entry from the
        // segment's end, which can come before its frame return
        if (returned && ended) begin
          flight_pending[i] <= pending_least;
        end else if (kept) begin
          flight_pending[i] <= returned ? pending_base : pending_more;
        end else if (returned || ended) begin
          flight_pending[i] <= pending_less;
        end else begin
          flight_pending[i] <= pending_base;
        end
        flight_returns[i] <= (written && h_forwarded) ? returns_added : returns_kept;
        if (written && q3_fresh) begin
          flight_old_returns[i] <= flight_returns[i] - {3'd0, counted};
        end else if (counted && (flight_old_returns[i] != '0)) begin
          flight_old_returns[i] <= flight_old_returns[i] - 4'd1;
        end
        if (writeback_chosen[i]) begin
          flight_dirty[i] <= 1'b0;
        end
        if ((written && h_changed) || (returned && (flight_old_returns[i] == '0) && !frame_return.error)) begin
          flight_dirty[i] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (allocate) begin
        flight_connection[i] <= p2_connection;
      end
      if (written) begin
        flight_state_valid[i] <= q3_entry_valid;
        flight_signature[i] <= q3_signature;
        flight_expected[i] <= h_expected;
        if (q3_fresh) begin
          flight_resync[i] <= 1'b0;
        end else if (h_resync_set) begin
          flight_resync[i] <= 1'b1;
        end else if (h_forwarded) begin
          flight_resync[i] <= 1'b0;
        end else begin
          flight_resync[i] <= q3_resync;
        end
        if (h_commit && h_commit_done && !q3_clean) begin
          flight_reload[i] <= 1'b1;
        end else if (h_forwarded) begin
          flight_reload[i] <= 1'b0;
        end else begin
          flight_reload[i] <= q3_reload;
        end
        if (h_live) begin
          flight_writer[i] <= {1'b1, q3_port, open_toggle[q3_port]};
        end else if (h_replay) begin
          flight_writer[i] <= 3'd0;
        end
      end
      if (written && (q3_fresh || (h_commit && !q3_clean && !h_retry))) begin
        if (q3_fresh) begin
          flight_frame[i] <= '0;
        end else if (h_commit_done) begin
          flight_frame[i] <= commit_frame;
        end else begin
          flight_frame[i] <= commit_fallback;
        end
      end else if (returned && (flight_old_returns[i] == '0) && !frame_return.error) begin
        flight_frame[i] <= frame_return.frame;
      end else if (written && !q3_flight_hit) begin
        flight_frame[i] <= q3_frame;
      end
    end

    always_ff @(posedge clk) begin
      if (stage_records_write && (stage_records_entry == ENTRY_BITS'(i))) begin
        flight_records[i] <= stage_records;
      end
    end

    // forwarded replays of the connection before their end
    logic replay_forwarded;
    logic replay_ended;

    assign replay_forwarded = written && h_replay && h_forwarded;
    assign replay_ended = replay_end && replay_end_forward[0] && (replay_end_entry[0] == ENTRY_BITS'(i));

    always_ff @(posedge clk) begin
      if (core_reset) begin
        flight_replays[i] <= '0;
      end else begin
        flight_replays[i] <= flight_replays[i] + {3'd0, replay_forwarded} - {3'd0, replay_ended};
      end
    end

  end

  // bank ports
  state_t       writeback_state;
  logic [255:0] writeback_records;

  // the written-back words are selected by one-hot copies of the chosen
  // entry, one for each 32 bits, since the banks' input registers are far
  // away; the copies are zero during the sweep, which then writes zero words
  logic [11:0][ENTRIES-1:0] writeback_select;
  logic [ENTRIES-1:0]       writeback_next;

  assign writeback_next = sweep_active ? '0 : writeback_first;

  for (genvar g = 0; g < 12; g++) begin : writeback_group

    (* keep *)
    always_ff @(posedge clk) begin
      if (core_reset) begin
        writeback_select[g] <= '0;
      end else if (!slot_start) begin
        writeback_select[g] <= writeback_next;
      end
    end

  end

  state_t [ENTRIES-1:0]      entry_state;
  logic [ENTRIES-1:0][127:0] entry_state_bits;
  logic [ENTRIES-1:0][255:0] entry_records_bits;
  logic [127:0]              writeback_state_bits;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      entry_state[i].valid = flight_state_valid[i];
      entry_state[i].signature = flight_signature[i];
      entry_state[i].expected = flight_expected[i];
      entry_state[i].frame = flight_frame[i];
      entry_state[i].open = 1'b0;
      entry_state[i].spare = {4'd0, flight_reload[i], flight_resync[i]};
      entry_state_bits[i] = entry_state[i];
      entry_records_bits[i] = flight_records[i];
    end
    writeback_records = '0;
    writeback_state_bits = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      for (int g = 0; g < 8; g++) begin
        writeback_records[g*32 +: 32] = writeback_records[g*32 +: 32] | ({32{writeback_select[g][i]}} & entry_records_bits[i][g*32 +: 32]);
      end
      for (int g = 0; g < 4; g++) begin
        writeback_state_bits[g*32 +: 32] = writeback_state_bits[g*32 +: 32] | ({32{writeback_select[8+g][i]}} & entry_state_bits[i][g*32 +: 32]);
      end
    end
    writeback_state = state_t'(writeback_state_bits);
  end

  assign state_write_data = writeback_state;
  assign hole_write_data = writeback_records;
  // the length is taken in the write cycle, off the hole stage's path
  always_comb begin
    park_word.sequence_number = park_from;
    park_word.length = park_end - park_from[13:0];
    park_word.next = park_next;
    park_word.connection = park_index;
    park_word.valid = 1'b1;
    park_word.spare = 1'b0;
  end

  assign descriptor_write_data = sweep_clear ? '0 : park_word;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic reading;
      logic storing;
      logic parking;
      reading = read_valid && (read_port == 1'(p));
      storing = writeback && (writeback_connection[8] == 1'(p));
      parking = park_write && (park_port == 1'(p));
      state_request[p] = sweep_bank || reading || storing;
      state_write[p] = sweep_bank || storing;
      hole_request[p] = state_request[p];
      hole_write[p] = state_write[p];
      // reads take the first cycle of a slot and write-backs the second, so
      // the address follows the slot rather than the late accept
      if (sweep_bank) begin
        state_address[p] = sweep_address;
      end else if (slot_bank) begin
        state_address[p] = read_index;
      end else begin
        state_address[p] = writeback_connection[7:0];
      end
      hole_address[p] = state_address[p];
      descriptor_request[p] = sweep_bank || parking || walker_read[p];
      descriptor_write[p] = sweep_bank || parking;
      if (sweep_bank) begin
        descriptor_address[p] = sweep_address;
      end else if (parking) begin
        descriptor_address[p] = park_handle;
      end else begin
        descriptor_address[p] = walker_address;
      end
    end
  end

  // events
  logic [7:0] event_bits;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      event_bits <= '0;
    end else begin
      event_bits[5:0] <= h_segment ? h_events : 6'd0;
      event_bits[6] <= h_segment && q3_fresh;
      event_bits[7] <= request_issued;
    end
  end

  assign events = event_bits;

  // clock enable
  logic bank_access;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      bank_access <= 1'b0;
    end else begin
      bank_access <= (|state_request) || (|descriptor_request);
    end
  end

  // the repair steps count with no input active, since a port that is not
  // ready keeps its next header out of the segment register
  assign clock_enable = segment_valid || end_valid || return_valid || sweep_active
                        || p1_valid || p2_valid || q2_valid || q3_valid || decision_valid
                        || bank_access || walker_busy || handles_busy || (|repair_pending) || (|repair_step)
                        || walker_job_push || walker_stale_push || walker_extend || walker_revert || walker_freeze
                        || mark_valid || park_write || (|stage_free_valid) || (|late_free_valid) || return_free
                        || walked_free || take_valid || (|event_bits)
                        || writeback_wanted || writeback || (|writeback_due) || walk_hold || (|header_hold) || (|deferred_valid);

endmodule

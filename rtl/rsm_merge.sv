module rsm_merge
  import rsm_pkg::*;
(
  input  logic clk,
  input  logic clk_free,
  input  logic test_enable,
  input  logic core_hold_next,
  input  logic core_reset,
  input  logic a_header_valid,
  output logic a_header_ready,
  input  segment_t a_header,
  input  logic a_payload_valid,
  output logic a_payload_ready,
  input  beat_t a_payload,
  input  logic b_header_valid,
  output logic b_header_ready,
  input  segment_t b_header,
  input  logic b_payload_valid,
  output logic b_payload_ready,
  input  beat_t b_payload,
  input  logic r_header_valid,
  output logic r_header_ready,
  input  segment_t r_header,
  input  logic r_payload_valid,
  output logic r_payload_ready,
  input  beat_t r_payload,
  output logic segment_valid,
  input  logic segment_ready,
  output segment_t segment,
  input  logic [1:0] header_hold,
  input  logic [1:0] live_ready,
  output logic [1:0] tail_clean,
  input  logic decision_valid,
  input  decision_t decision,
  output logic end_valid,
  output segment_end_t segment_end,
  output logic frame_valid,
  input  logic frame_ready,
  output frame_beat_t frame_beat,
  output logic park_valid,
  input  logic park_ready,
  output park_beat_t park_beat,
  output logic clock_enable
);

  // the replay source runs at one beat per cycle, so its queues cover the
  // decision latency: cycles from a header taken into the segment register
  // to its decision, one for the register and five in the engine
  localparam int DECISION_LATENCY = 6;
  localparam int PORT_DECISIONS = 3;
  localparam int PORT_BEATS = 4;
  localparam int REPLAY_DECISIONS = (DECISION_LATENCY + 4) / 2;
  // a replayed header may also wait one cycle for the start of an engine
  // slot, which the beat queue covers with one more entry
  localparam int REPLAY_BEATS = DECISION_LATENCY + 3;
  localparam int WAITS = REPLAY_DECISIONS;
  localparam int A = 0;
  localparam int B = 1;
  localparam int R = 2;

  // own copy of the hold, placed beside its loads
  logic core_hold;

  always_ff @(posedge clk_free) begin
    core_hold <= core_hold_next;
  end

  // sources
  logic [2:0][WAITS-1:0] forward_match;
  logic [2:0][WAITS-1:0] head_slots;
  logic [2:0]        retire;
  logic [2:0]        end_error;
  logic [2:0]        end_free;
  logic [2:0]        source_busy;
  logic [2:0]        frame_request;
  logic [2:0]        frame_grant;
  frame_beat_t [2:0] frame_candidate;
  logic [2:0]        park_request;
  logic [2:0]        park_grant;
  park_beat_t [2:0]  park_candidate;

  rsm_merge_source #(
    .SOURCE(SOURCE_A),
    .BEATS(PORT_BEATS),
    .DECISIONS(PORT_DECISIONS),
    .WAITS(WAITS),
    .PARKS(1'b1)
  ) source_a (
    .clk(clk),
    .core_hold(core_hold),
    .core_reset(core_reset),
    .payload_valid(a_payload_valid),
    .payload_ready(a_payload_ready),
    .payload(a_payload),
    .decision_valid(decision_valid),
    .decision(decision),
    .forward_match(forward_match[A]),
    .match_in(forward_match),
    .head_slots(head_slots[A]),
    .head_in(head_slots),
    .retire_in(retire),
    .frame_request(frame_request[A]),
    .frame_grant(frame_grant[A]),
    .frame_beat(frame_candidate[A]),
    .park_request(park_request[A]),
    .park_grant(park_grant[A]),
    .park_beat(park_candidate[A]),
    .end_free(end_free[A]),
    .retire(retire[A]),
    .end_error(end_error[A]),
    .busy(source_busy[A])
  );

  rsm_merge_source #(
    .SOURCE(SOURCE_B),
    .BEATS(PORT_BEATS),
    .DECISIONS(PORT_DECISIONS),
    .WAITS(WAITS),
    .PARKS(1'b1)
  ) source_b (
    .clk(clk),
    .core_hold(core_hold),
    .core_reset(core_reset),
    .payload_valid(b_payload_valid),
    .payload_ready(b_payload_ready),
    .payload(b_payload),
    .decision_valid(decision_valid),
    .decision(decision),
    .forward_match(forward_match[B]),
    .match_in(forward_match),
    .head_slots(head_slots[B]),
    .head_in(head_slots),
    .retire_in(retire),
    .frame_request(frame_request[B]),
    .frame_grant(frame_grant[B]),
    .frame_beat(frame_candidate[B]),
    .park_request(park_request[B]),
    .park_grant(park_grant[B]),
    .park_beat(park_candidate[B]),
    .end_free(end_free[B]),
    .retire(retire[B]),
    .end_error(end_error[B]),
    .busy(source_busy[B])
  );

  // the engine never parks a replayed segment
  rsm_merge_source #(
    .SOURCE(SOURCE_REPLAY),
    .BEATS(REPLAY_BEATS),
    .DECISIONS(REPLAY_DECISIONS),
    .WAITS(WAITS),
    .PARKS(1'b0)
  ) source_r (
    .clk(clk),
    .core_hold(core_hold),
    .core_reset(core_reset),
    .payload_valid(r_payload_valid),
    .payload_ready(r_payload_ready),
    .payload(r_payload),
    .decision_valid(decision_valid),
    .decision(decision),
    .forward_match(forward_match[R]),
    .match_in(forward_match),
    .head_slots(head_slots[R]),
    .head_in(head_slots),
    .retire_in(retire),
    .frame_request(frame_request[R]),
    .frame_grant(frame_grant[R]),
    .frame_beat(frame_candidate[R]),
    .park_request(park_request[R]),
    .park_grant(park_grant[R]),
    .park_beat(park_candidate[R]),
    .end_free(end_free[R]),
    .retire(retire[R]),
    .end_error(end_error[R]),
    .busy(source_busy[R])
  );

  // segment arbitration: ports first, round robin between them; a header
  // is offered only while its source has room for one more decision, and
  // a port header only while the engine would take its port and does not
  // hold it
  localparam int OUTSTANDING = $clog2(REPLAY_DECISIONS + 1);
  localparam int SEGMENT_BITS = $bits(segment_t);

  logic [2:0]                  header_valid;
  logic [2:0]                  offer;
  logic [2:0]                  open;
  logic [2:0][OUTSTANDING-1:0] outstanding;
  logic [2:0]                  choice;
  logic                        segment_turn;
  logic                        slice_ready;
  logic [2:0]                  take;
  logic [1:0]                  consume;
  segment_t                    chosen;

  // port header registers
  // a port header leaves its source as soon as the register of its port is
  // free, so that the ingress goes on to its next packet while the engine
  // decides on this one. The register keeps the header until the engine
  // takes a copy, so a copy can still be given up for a replayed header.
  // An empty register passes the source's header on, so that a header
  // waits no cycle here on its way to the segment register.
  typedef struct packed {
    logic [7:0]  index;
    logic [23:0] signature;
    logic [31:0] sequence_number;
    logic [13:0] length;
  } port_header_t;

  logic [1:0]         port_held;
  logic [1:0]         port_load;
  port_header_t [1:0] port_header;
  segment_t [1:0]     port_segment;
  segment_t [1:0]     port_view;

  assign a_header_ready = !port_held[A] && !core_hold;
  assign b_header_ready = !port_held[B] && !core_hold;
  assign port_load[A] = a_header_valid && a_header_ready;
  assign port_load[B] = b_header_valid && b_header_ready;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (core_reset) begin
        port_held[p] <= 1'b0;
      end else if (port_load[p]) begin
        port_held[p] <= 1'b1;
      end else if (consume[p]) begin
        port_held[p] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_load[A]) begin
      port_header[A] <= '{a_header.index, a_header.signature, a_header.sequence_number, a_header.length};
    end
    if (port_load[B]) begin
      port_header[B] <= '{b_header.index, b_header.signature, b_header.sequence_number, b_header.length};
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      port_segment[p].source = 2'(p);
      port_segment[p].port = 1'(p);
      port_segment[p].index = port_header[p].index;
      port_segment[p].signature = port_header[p].signature;
      port_segment[p].sequence_number = port_header[p].sequence_number;
      port_segment[p].length = port_header[p].length;
      port_segment[p].handle = '0;
    end
  end

  assign port_view[A] = port_held[A] ? port_segment[A] : a_header;
  assign port_view[B] = port_held[B] ? port_segment[B] : b_header;
  assign header_valid = {r_header_valid, port_held[B] || b_header_valid, port_held[A] || a_header_valid};
  assign open = {1'b1, live_ready & ~consume & ~header_hold};

  for (genvar s = 0; s < 3; s++) begin : offers
    localparam int LIMIT = s == R ? REPLAY_DECISIONS : PORT_DECISIONS;

    assign offer[s] = header_valid[s] && open[s] && outstanding[s] != OUTSTANDING'(LIMIT);
  end

  always_comb begin
    choice = '0;
    if (offer[A] && offer[B]) begin
      choice[A] = !segment_turn;
      choice[B] = segment_turn;
    end else if (offer[A]) begin
      choice[A] = 1'b1;
    end else if (offer[B]) begin
      choice[B] = 1'b1;
    end else begin
      choice[R] = offer[R];
    end
  end

  always_comb begin
    chosen = r_header;
    if (choice[A]) begin
      chosen = port_view[A];
    end else if (choice[B]) begin
      chosen = port_view[B];
    end
  end

  // segment register
  // the register loads only while it is empty, so that its enables come from
  // a flop and the engine's segment_ready reaches the valid flag alone. The
  // empty cycle after each transfer costs no rate, because the engine takes
  // a segment every other cycle at most.
  // A port header is only copied into the register and stays in its port
  // register until the engine takes it, so that a copy whose port is no
  // longer ready can be given up for a replayed header. The port register
  // is freed in the next cycle from a register.
  logic segment_held;
  logic segment_live;
  logic segment_taken;
  logic segment_dropped;

  assign slice_ready = !segment_held && !core_hold;
  assign take = slice_ready ? choice : '0;
  assign r_header_ready = take[R];

  assign segment_live = segment.source != SOURCE_REPLAY;
  assign segment_taken = segment_valid && segment_ready;
  assign segment_dropped = segment_live && !open[segment.port];

  always_ff @(posedge clk) begin
    if (core_reset || core_hold) begin
      segment_held <= 1'b0;
    end else if (!segment_held) begin
      segment_held <= |choice;
    end else if (segment_ready || segment_dropped) begin
      segment_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      consume <= 2'b00;
    end else begin
      consume[A] <= segment_taken && segment.source == SOURCE_A;
      consume[B] <= segment_taken && segment.source == SOURCE_B;
    end
  end

  always_ff @(posedge clk) begin
    if (!segment_held) begin
      segment <= chosen;
    end
  end

  assign segment_valid = segment_held && !core_hold;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      segment_turn <= 1'b0;
    end else if (take[A]) begin
      segment_turn <= 1'b1;
    end else if (take[B]) begin
      segment_turn <= 1'b0;
    end
  end

  // a retire arrives late, so it only selects the count less one
  logic [2:0][OUTSTANDING-1:0] outstanding_taken;

  logic [2:0] header_taken;

  assign header_taken = {r_header_ready, consume & ~{2{core_hold}}};

  for (genvar s = 0; s < 3; s++) begin : taken
    assign outstanding_taken[s] = outstanding[s] + OUTSTANDING'(header_taken[s]);
  end

  // last beats of each port that have reached the merge, against the
  // headers that the engine took, and those of them that carry an error
  // until their end leaves
  logic [1:0]       tail_arrived;
  logic [1:0]       tail_error;
  logic [1:0][3:0]  tail_debt;
  logic [1:0][2:0]  tail_errors;
  logic [1:0]       error_end;

  assign tail_arrived[A] = a_payload_valid && a_payload_ready && a_payload.last;
  assign tail_arrived[B] = b_payload_valid && b_payload_ready && b_payload.last;
  assign tail_error[A] = a_payload.error;
  assign tail_error[B] = b_payload.error;

  for (genvar p = 0; p < 2; p++) begin : tails
    logic [3:0] debt_next;
    logic [2:0] errors_next;

    assign error_end[p] = end_valid && segment_end.error && segment_end.source == 2'(p);
    assign debt_next = tail_debt[p] + 4'(consume[p]) - 4'(tail_arrived[p]);
    assign errors_next = tail_errors[p] + 3'(tail_arrived[p] && tail_error[p]) - 3'(error_end[p]);

    always_ff @(posedge clk) begin
      if (core_reset) begin
        tail_debt[p] <= '0;
        tail_errors[p] <= '0;
      end else begin
        tail_debt[p] <= debt_next;
        tail_errors[p] <= errors_next;
      end
    end

    // the flag is registered from the counts' next values, so that the
    // engine's acceptance starts from a flop of its own
    always_ff @(posedge clk) begin
      if (core_reset) begin
        tail_clean[p] <= 1'b1;
      end else begin
        tail_clean[p] <= (debt_next[3] || debt_next == '0) && errors_next == '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 3; s++) begin
      if (core_reset) begin
        outstanding[s] <= '0;
      end else begin
        outstanding[s] <= retire[s] ? outstanding_taken[s] - 1'b1 : outstanding_taken[s];
      end
    end
  end

  // frame path: ports first, round robin between them, replay takes the
  // cycles that the ports leave
  logic        frame_valid_q;
  logic        frame_load;
  logic        frame_turn;
  logic [2:0]  frame_choice;

  assign frame_load = !frame_valid_q || frame_ready;

  always_comb begin
    frame_choice = '0;
    if (frame_request[A] && frame_request[B]) begin
      frame_choice[A] = !frame_turn;
      frame_choice[B] = frame_turn;
    end else if (frame_request[A]) begin
      frame_choice[A] = 1'b1;
    end else if (frame_request[B]) begin
      frame_choice[B] = 1'b1;
    end else begin
      frame_choice[R] = frame_request[R];
    end
  end

  assign frame_grant = frame_load && !core_hold ? frame_choice : '0;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      frame_valid_q <= 1'b0;
      frame_turn <= 1'b0;
    end else begin
      if (frame_load && !core_hold) begin
        frame_valid_q <= |frame_choice;
      end
      if (frame_grant[A]) begin
        frame_turn <= 1'b1;
      end else if (frame_grant[B]) begin
        frame_turn <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame_grant[A]) begin
      frame_beat <= frame_candidate[A];
    end else if (frame_grant[B]) begin
      frame_beat <= frame_candidate[B];
    end else if (frame_grant[R]) begin
      frame_beat <= frame_candidate[R];
    end
  end

  assign frame_valid = frame_valid_q && !core_hold;

  // park path: round robin between the ports
  logic        park_valid_q;
  logic        park_load;
  logic        park_turn;
  logic [2:0]  park_choice;

  assign park_load = !park_valid_q || park_ready;

  always_comb begin
    park_choice = '0;
    if (park_request[A] && park_request[B]) begin
      park_choice[A] = !park_turn;
      park_choice[B] = park_turn;
    end else begin
      park_choice[A] = park_request[A];
      park_choice[B] = park_request[B];
    end
  end

  assign park_grant = park_load && !core_hold ? park_choice : '0;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      park_valid_q <= 1'b0;
      park_turn <= 1'b0;
    end else begin
      if (park_load && !core_hold) begin
        park_valid_q <= |park_choice;
      end
      if (park_grant[A]) begin
        park_turn <= 1'b1;
      end else if (park_grant[B]) begin
        park_turn <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (park_grant[A]) begin
      park_beat <= park_candidate[A];
    end else if (park_grant[B]) begin
      park_beat <= park_candidate[B];
    end
  end

  assign park_valid = park_valid_q && !core_hold;

  // segment ends: one pending end per source, sent in source order
  logic [2:0] end_pending;
  logic [2:0] end_pending_error;
  logic [2:0] end_next;
  logic [2:0] end_take;

  // core_hold gates only the valid and the take, so that the end's fields
  // come from flops
  always_comb begin
    end_next = '0;
    if (end_pending[A]) begin
      end_next[A] = 1'b1;
    end else if (end_pending[B]) begin
      end_next[B] = 1'b1;
    end else begin
      end_next[R] = end_pending[R];
    end
  end

  assign end_take = core_hold ? 3'b000 : end_next;
  assign end_free = ~end_pending | end_take;
  assign end_valid = |end_pending && !core_hold;
  assign segment_end.source = end_next[B] ? SOURCE_B : end_next[R] ? SOURCE_REPLAY : SOURCE_A;
  assign segment_end.error = |(end_next & end_pending_error);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      end_pending <= '0;
    end else begin
      end_pending <= (end_pending & ~end_take) | retire;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 3; s++) begin
      if (retire[s]) begin
        end_pending_error[s] <= end_error[s];
      end
    end
  end

  // clock enable
  assign clock_enable = |header_valid
    || segment_held
    || a_payload_valid
    || b_payload_valid
    || r_payload_valid
    || decision_valid
    || |source_busy
    || |end_pending
    || frame_valid_q
    || park_valid_q;

endmodule

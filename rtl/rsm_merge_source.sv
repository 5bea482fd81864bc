module rsm_merge_source
  import rsm_pkg::*;
#(
  parameter logic [1:0] SOURCE = SOURCE_A,
  parameter int BEATS = 4,
  parameter int DECISIONS = 3,
  parameter int WAITS = 4,
  parameter bit PARKS = 1'b1
) (
  input  logic                  clk,
  input  logic                  core_hold,
  input  logic                  core_reset,

  // payload of the source
  input  logic                  payload_valid,
  output logic                  payload_ready,
  input  beat_t                 payload,

  // decisions of every source
  input  logic                  decision_valid,
  input  decision_t             decision,
  output logic [WAITS-1:0]      forward_match,
  input  logic [2:0][WAITS-1:0] match_in,
  input  logic [2:0]            retire_in,

  // routed beats
  output logic                  frame_request,
  input  logic                  frame_grant,
  output frame_beat_t           frame_beat,
  output logic                  park_request,
  input  logic                  park_grant,
  output park_beat_t            park_beat,

  // end of a decided segment
  input  logic                  end_free,
  output logic                  retire,
  output logic                  end_error,
  output logic                  busy
);

  typedef struct packed {
    action_t     action;
    logic [8:0]  connection;
    logic [9:0]  from_index;
    logic [9:0]  last_index;
    logic [4:0]  from_lane;
    logic [4:0]  last_lane;
    logic        fresh;
    logic        resync;
    logic [63:0] info;
  } entry_t;

  typedef struct packed {
    logic [8:0]  handle;
    logic [31:0] keep_from;
    logic [13:0] length;
    logic [8:0]  spare;
  } park_info_t;

  // lanes kept in the beat at a given index of the segment
  typedef struct packed {
    logic        in_range;
    logic        at_last;
    logic [31:0] lanes;
  } position_t;

  function automatic position_t lanes_at(logic at_from, logic at_last, logic reached,
                                         logic [4:0] from_lane, logic [4:0] last_lane);
    position_t   result;
    logic [31:0] from_lanes;
    logic [31:0] last_lanes;
    result.in_range = reached || at_from;
    result.at_last = at_last;
    for (int i = 0; i < 32; i++) begin
      from_lanes[i] = !at_from || 5'(i) >= from_lane;
      last_lanes[i] = !at_last || 5'(i) <= last_lane;
    end
    result.lanes = {32{result.in_range}} & from_lanes & last_lanes;
    return result;
  endfunction

  function automatic position_t locate(entry_t entry, logic [9:0] index, logic reached);
    return lanes_at(index == entry.from_index, index == entry.last_index, reached,
                    entry.from_lane, entry.last_lane);
  endfunction

  // decision queue, head at entry 0; each entry holds the entries of the
  // other sources that it must wait for, and those bits shift down as the
  // other queues retire
  entry_t [DECISIONS-1:0]               entries;
  logic [DECISIONS-1:0]                 valid;
  logic [DECISIONS-1:0][2:0][WAITS-1:0] waits;

  // new entry
  entry_t               incoming;
  park_info_t           park_info;
  logic [14:0]          last_byte;
  logic                 write;
  logic [2:0][WAITS-1:0] incoming_waits;

  assign write = decision_valid && decision.source == SOURCE;
  assign last_byte = decision.keep_to[14:0] - 15'd1;

  assign park_info.handle = decision.handle;
  assign park_info.keep_from = decision.keep_from;
  assign park_info.length = decision.keep_to[13:0] - decision.keep_from[13:0];
  assign park_info.spare = '0;

  assign incoming.action = decision.action;
  assign incoming.connection = decision.connection;
  assign incoming.from_index = decision.keep_from[14:5] - decision.sequence_number[14:5];
  assign incoming.last_index = last_byte[14:5] - decision.sequence_number[14:5];
  assign incoming.from_lane = decision.keep_from[4:0];
  assign incoming.last_lane = last_byte[4:0];
  assign incoming.fresh = decision.fresh;
  assign incoming.resync = decision.resync;
  assign incoming.info = (PARKS && decision.action == ACTION_PARK) ? park_info : decision.frame;

  for (genvar w = 0; w < 3; w++) begin : waiting
    if (w == int'(SOURCE)) begin : own
      assign incoming_waits[w] = '0;
    end else begin : other
      assign incoming_waits[w] = decision.action != ACTION_FORWARD ? '0
        : retire_in[w] ? match_in[w] >> 1 : match_in[w];
    end
  end

  for (genvar e = 0; e < WAITS; e++) begin : match
    if (e < DECISIONS) begin : entry
      assign forward_match[e] = valid[e]
        && entries[e].action == ACTION_FORWARD
        && entries[e].connection == decision.connection;
    end else begin : none
      assign forward_match[e] = 1'b0;
    end
  end

  // queue after this cycle's retire, then the write at the first free entry
  entry_t [DECISIONS-1:0]               shifted;
  logic [DECISIONS-1:0]                 shifted_valid;
  logic [DECISIONS-1:0][2:0][WAITS-1:0] shifted_waits;
  logic [DECISIONS-1:0]                 write_here;

  for (genvar e = 0; e < DECISIONS; e++) begin : shift
    logic [2:0][WAITS-1:0] moved_waits;

    if (e < DECISIONS - 1) begin : below
      assign shifted[e] = retire ? entries[e+1] : entries[e];
      assign shifted_valid[e] = retire ? valid[e+1] : valid[e];
      assign moved_waits = retire ? waits[e+1] : waits[e];
    end else begin : last
      assign shifted[e] = entries[e];
      assign shifted_valid[e] = valid[e] && !retire;
      assign moved_waits = waits[e];
    end

    for (genvar w = 0; w < 3; w++) begin : other
      assign shifted_waits[e][w] = retire_in[w] ? moved_waits[w] >> 1 : moved_waits[w];
    end

    if (e == 0) begin : first
      assign write_here[e] = write && !shifted_valid[e];
    end else begin : next
      assign write_here[e] = write && !shifted_valid[e] && shifted_valid[e-1];
    end

    always_ff @(posedge clk) begin
      if (write_here[e]) begin
        entries[e] <= incoming;
        waits[e] <= incoming_waits;
      end else begin
        entries[e] <= shifted[e];
        waits[e] <= shifted_waits[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      valid <= '0;
    end else begin
      valid <= shifted_valid | write_here;
    end
  end

  // data queue
  logic  head_valid;
  beat_t head;
  logic  pop;
  logic  skip;
  logic  next_valid;
  logic  next_last;
  logic  next_error;
  logic  queue_busy;

  rsm_data_queue #(
    .DEPTH(BEATS)
  ) queue (
    .clk(clk),
    .reset(core_reset),
    .hold(core_hold),
    .in_valid(payload_valid),
    .in_ready(payload_ready),
    .in_beat(payload),
    .head_valid(head_valid),
    .head(head),
    .pop(pop),
    .next_valid(next_valid),
    .next_last(next_last),
    .next_error(next_error),
    .skip(skip),
    .busy(queue_busy)
  );

  // position of the head beat in its segment; the lanes it keeps are
  // worked out a cycle ahead, for the index that the beat will have
  logic [9:0] index;
  logic       started;
  logic       pinned;
  logic       tail_done;
  logic       tail_error;
  position_t  position;
  position_t  first_position;
  position_t  next_position;

  // a decision that arrives at an empty queue finds its first beat by
  // comparing the stream words directly, off the subtractions of its entry
  logic incoming_at_from;
  logic incoming_at_last;

  assign incoming_at_from = decision.keep_from[14:5] == decision.sequence_number[14:5];
  assign incoming_at_last = decision.keep_to[4:0] != 5'd0 ? decision.keep_to[14:5] == decision.sequence_number[14:5]
                                                          : decision.keep_to[14:5] == decision.sequence_number[14:5] + 10'd1;
  assign first_position = retire && valid[1] ? locate(entries[1], 10'd0, 1'b0)
                        : lanes_at(incoming_at_from, incoming_at_last, 1'b0, incoming.from_lane, incoming.last_lane);
  assign next_position = locate(entries[0], index + 10'd1, position.in_range);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      position <= '0;
    end else if (retire || (write_here[0] && !valid[0])) begin
      position <= first_position;
    end else if (pop) begin
      position <= next_position;
    end
  end

  // head beat against the head decision
  entry_t     decided;
  park_info_t decided_park;
  logic       active;
  logic       keeps;
  logic       to_park;
  logic       closing;
  logic [31:0] kept;
  logic        emit;
  logic        pin;
  logic        send;
  logic        discard;
  logic        ends;
  logic        request;
  logic        grant;

  assign decided = entries[0];
  assign decided_park = decided.info;
  // core_hold stops routing at the last gate of each step, because it
  // arrives late through its fan-out tree
  assign active = valid[0] && head_valid && !(|waits[0]);
  assign to_park = PARKS && decided.action == ACTION_PARK;
  assign keeps = decided.action == ACTION_FORWARD || to_park;
  assign closing = position.at_last || head.last;
  assign kept = head.keep & position.lanes;

  // a closing beat that is not the source's last waits at the head, while
  // the beats behind it are passed over, to learn the segment's error
  assign emit = keeps && ((position.in_range && |kept) || closing);
  assign pin = active && !pinned && emit && closing && !head.last && !core_hold;
  assign send = active && (pinned ? tail_done : emit && !(closing && !head.last));
  assign discard = active && !pinned && !emit;
  assign skip = active && pinned && !tail_done && next_valid && !core_hold;
  assign ends = pinned || head.last;

  assign request = send && (!ends || end_free);
  assign frame_request = request && !to_park;
  assign park_request = request && to_park;
  assign grant = to_park ? park_grant : frame_grant;
  assign pop = (request && grant) || (discard && (!head.last || end_free) && !core_hold);
  assign retire = pop && ends;
  assign end_error = pinned ? tail_error : head.error;

  always_ff @(posedge clk) begin
    if (core_reset || retire) begin
      index <= '0;
      started <= 1'b0;
      pinned <= 1'b0;
      tail_done <= 1'b0;
      tail_error <= 1'b0;
    end else begin
      if (pop) begin
        index <= index + 10'd1;
        started <= started || send;
      end
      if (pin) begin
        pinned <= 1'b1;
      end
      if (skip && next_last) begin
        tail_done <= 1'b1;
        tail_error <= next_error;
      end
    end
  end

  // routed beat
  assign frame_beat.source = SOURCE;
  assign frame_beat.connection = decided.connection;
  assign frame_beat.data = head.data;
  assign frame_beat.keep = kept;
  assign frame_beat.first = !started;
  assign frame_beat.last = closing;
  assign frame_beat.error = closing && end_error;
  assign frame_beat.replayed = SOURCE == SOURCE_REPLAY;
  assign frame_beat.fresh = decided.fresh;
  assign frame_beat.resync = decided.resync;
  assign frame_beat.frame = decided.info;

  assign park_beat.data = head.data;
  assign park_beat.keep = kept;
  assign park_beat.last = closing;
  assign park_beat.error = closing && end_error;
  assign park_beat.handle = decided_park.handle;
  assign park_beat.connection = decided.connection;
  assign park_beat.sequence_number = decided_park.keep_from;
  assign park_beat.length = decided_park.length;

  assign busy = queue_busy || valid[0];

endmodule

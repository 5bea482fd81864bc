module rsm_frame_assemble #(
  parameter int SLOTS = 5,
  parameter int SELECTS = 8
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     advance,

  // beat after rotation
  input  logic                     in_valid,
  input  logic [1:0]               in_source,
  input  logic [$clog2(SLOTS)-1:0] in_slot,
  input  logic [8:0]               in_connection,
  input  logic                     in_last,
  input  logic                     next_follows,
  input  logic [255:0]             in_data,
  input  logic [31:0]              in_upper,
  input  logic [31:0]              in_lower,
  input  logic                     in_full,
  input  logic                     in_wrap,
  input  logic [23:0]              in_head,
  input  logic [2:0]               in_head_keep,

  // beat in the stage before, for the owner of its partial word
  input  logic                     next_valid,
  input  logic [$clog2(SLOTS)-1:0] next_slot,

  // frame decisions of the beat, with the verdict on a candidate applied
  input  logic                     main,
  input  logic                     eof,
  input  logic                     head,
  input  logic                     cut_old,
  input  logic                     cut_end,
  input  logic [SELECTS-1:0]       early_select,
  input  logic                     emit_header_error,
  input  logic                     emit_replayed,
  input  logic                     abort_header_error,
  input  logic                     abort_replayed,
  input  logic                     crc_bad,

  // up to two egress words
  output logic                     first_valid,
  output logic [301:0]             first_word,
  output logic                     second_valid,
  output logic [301:0]             second_word,
  output logic                     good_frame,
  output logic                     crc_frame,
  output logic                     aborted
);

  localparam int SLOT_BITS = $clog2(SLOTS);

  // word: data, keep, last, tid, tuser
  function automatic logic [301:0] pack(logic [255:0] data, logic [31:0] keep, logic last,
                                        logic [8:0] tid, logic [3:0] user);
    return {data, keep, last, tid, user};
  endfunction

  // partial egress word of each source
  logic [2:0][255:0]       held_data;
  logic [2:0][31:0]        held_keep;
  logic [2:0]              held_valid;
  logic [2:0][SLOT_BITS-1:0] held_slot;

  logic [2:0]   owner;
  logic [255:0] partial_data;
  logic [31:0]  partial_keep;

  always_comb begin
    partial_data = '0;
    partial_keep = '0;
    for (int s = 0; s < 3; s++) begin
      if (owner[s]) begin
        partial_data = held_data[s];
        partial_keep = held_keep[s];
      end
    end
  end

  logic [255:0] merged_data;
  logic [31:0]  merged_keep;
  logic [3:0]   frame_user;
  logic [3:0]   cut_user;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      merged_data[8*i +: 8] = in_upper[i] ? in_data[8*i +: 8] : partial_data[8*i +: 8];
    end
  end

  assign merged_keep = (cut_old ? 32'd0 : partial_keep) | in_upper;
  assign frame_user = {emit_replayed, 1'b0, emit_header_error, crc_bad};
  assign cut_user = {abort_replayed, 1'b1, abort_header_error, 1'b1};

  // words in order: the cut frame, the completed word, the word with EOF
  // after a wrap, then the cut or flushed remainder
  logic          word_valid [4];
  logic [301:0]  word [4];
  logic [255:0]  remain_data;
  logic [31:0]   remain_keep;
  logic          remain_any;
  logic          remain_cut;
  logic          partial_any;

  assign partial_any = |owner && !cut_old;

  always_comb begin
    word_valid[0] = cut_old;
    word[0] = pack(partial_data, partial_keep, 1'b1, in_connection, cut_user);

    word_valid[1] = 1'b0;
    word[1] = pack(merged_data, merged_keep, eof && !in_wrap, in_connection,
                   (eof && !in_wrap) ? frame_user : 4'd0);
    word_valid[2] = 1'b0;
    word[2] = pack(in_data, in_lower, 1'b1, in_connection, frame_user);

    remain_data = partial_data;
    remain_keep = cut_old ? 32'd0 : partial_keep;
    remain_any = partial_any;
    if (main) begin
      if (in_wrap) begin
        word_valid[1] = 1'b1;
        word_valid[2] = eof;
        remain_data = in_data;
        remain_keep = eof ? 32'd0 : in_lower;
        remain_any = !eof;
      end else if (eof || in_full) begin
        word_valid[1] = 1'b1;
        remain_keep = '0;
        remain_any = 1'b0;
      end else begin
        remain_data = merged_data;
        remain_keep = merged_keep;
        remain_any = 1'b1;
      end
    end
    if (head) begin
      remain_data = {232'b0, in_head};
      remain_keep = {29'b0, in_head_keep};
      remain_any = 1'b1;
    end

    // a segment in error ends its open frame, and any other segment sends its
    // partial word unless the connection's next segment follows at once
    remain_cut = in_last && cut_end;
    word_valid[3] = remain_cut || (in_last && !next_follows && remain_any);
    word[3] = pack(remain_data, remain_keep, remain_cut, in_connection, remain_cut ? cut_user : 4'd0);
  end

  // the cut of an old frame and a completed word never come together, nor
  // the word with EOF after a wrap and a remainder. A single word always
  // leaves as the first, so that the output queue places words by its write
  // pointer alone.
  logic          early_any;
  logic          late_any;
  logic [301:0]  early_word;
  logic [301:0]  late_word;

  assign early_any = word_valid[0] || word_valid[1];
  assign late_any = word_valid[2] || word_valid[3];
  assign early_word = word_valid[0] ? word[0] : word[1];
  assign late_word = word_valid[2] ? word[2] : word[3];

  // the first word's select comes in copies, one per group of bits, each a
  // register equal to early_any
  localparam int GROUP_WIDTH = (302 + SELECTS - 1) / SELECTS;

  for (genvar g = 0; g < SELECTS; g++) begin : first_group
    localparam int LOW = g * GROUP_WIDTH;
    localparam int HIGH = (LOW + GROUP_WIDTH > 302 ? 302 : LOW + GROUP_WIDTH) - 1;

    assign first_word[HIGH:LOW] = early_select[g] ? early_word[HIGH:LOW] : late_word[HIGH:LOW];
  end

  assign first_valid = in_valid && (early_any || late_any);
  assign second_valid = in_valid && early_any && late_any;
  assign second_word = late_word;

  assign good_frame = in_valid && eof && !crc_bad && !emit_header_error;
  assign crc_frame = in_valid && eof && crc_bad;
  assign aborted = in_valid && (cut_old || cut_end);

  // held words move with their connection to the source of its next segment
  logic [2:0] held_valid_next;
  logic       keep_partial;

  assign keep_partial = !word_valid[3] && remain_any;

  always_comb begin
    held_valid_next = held_valid;
    if (in_valid) begin
      for (int s = 0; s < 3; s++) begin
        if (owner[s]) held_valid_next[s] = 1'b0;
      end
      held_valid_next[in_source] = keep_partial;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= '0;
    end else if (advance) begin
      held_valid <= held_valid_next;
    end
  end

  // the owner of the next beat's partial word is found a stage early, with
  // this cycle's update passed on, because it selects 288 lanes
  always_ff @(posedge clk) begin
    if (advance && next_valid) begin
      for (int s = 0; s < 3; s++) begin
        if (in_valid && in_source == 2'(s)) begin
          owner[s] <= keep_partial && in_slot == next_slot;
        end else begin
          owner[s] <= held_valid_next[s] && held_slot[s] == next_slot;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && in_valid) begin
      held_data[in_source] <= remain_data;
      held_keep[in_source] <= remain_keep;
      held_slot[in_source] <= in_slot;
    end
  end

endmodule

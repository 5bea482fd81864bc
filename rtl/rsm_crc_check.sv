module rsm_crc_check #(
  parameter int SLOTS = 5
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     advance,

  // beat with its CRC lanes
  input  logic                     in_valid,
  input  logic [$clog2(SLOTS)-1:0] in_slot,
  input  logic [$clog2(SLOTS)-1:0] next_slot,
  input  logic [8:0]               in_connection,
  input  logic [255:0]             in_data,
  input  logic [31:0]              in_keep,
  input  logic [31:0]              crc_mask,
  input  logic [31:0]              init_mask,
  input  logic                     crc_new_word,
  input  logic                     crc_clear,
  input  logic                     crc_end,
  input  logic [5:0]               crc_end_lane,
  input  logic                     crc_verify,
  input  logic                     crc_candidate,
  input  logic                     crc_candidate_behind,
  input  logic                     frame_end,
  input  logic                     in_load,
  input  logic                     next_load,
  input  logic [31:0]              load_crc,
  input  logic                     load_crc_bad,

  // results in the cycle after
  output logic [31:0]              state_after,
  output logic                     frame_crc_bad,
  output logic                     verify_failed,
  output logic                     verify_failed_next,
  output logic                     verify_failed_now,
  output logic                     relock,

  // verdict on a candidate frame, for the tracker
  output logic                     verify_valid,
  output logic [$clog2(SLOTS)-1:0] verify_slot,
  output logic [8:0]               verify_connection,
  output logic                     verify_good
);

  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

  // one zero byte through the reflected CRC-32 register
  function automatic logic [31:0] zero_byte(logic [31:0] state);
    logic [31:0] value;
    value = state;
    for (int b = 0; b < 8; b++) begin
      value = (value >> 1) ^ (POLYNOMIAL & {32{value[0]}});
    end
    return value;
  endfunction

  // row i of the map from a 32-byte word to the register started at zero, in
  // which bit b of lane p acts as bit b of the last lane followed by 31 - p
  // zero bytes
  function automatic logic [31:0][255:0] word_rows();
    logic [31:0][255:0] rows;
    logic [31:0]        column;
    for (int b = 0; b < 8; b++) begin
      column = zero_byte(32'd1 << b);
      for (int p = 31; p >= 0; p--) begin
        for (int i = 0; i < 32; i++) begin
          rows[i][8*p + b] = column[i];
        end
        column = zero_byte(column);
      end
    end
    return rows;
  endfunction

  localparam logic [31:0][255:0] ROW = word_rows();

  // one balanced XOR per register bit
  function automatic logic [31:0] crc_word(logic [255:0] data);
    logic [31:0] value;
    for (int i = 0; i < 32; i++) begin
      value[i] = ^(data & ROW[i]);
    end
    return value;
  endfunction

  // the register over header, payload and CRC field is ~0x2144DF1C, advanced
  // further by the zero lanes after the frame's last CRC byte
  function automatic logic [32:1][31:0] residues();
    logic [32:1][31:0] values;
    values[32] = 32'hDEBB20E3;
    for (int e = 31; e >= 1; e--) begin
      values[e] = zero_byte(values[e+1]);
    end
    return values;
  endfunction

  localparam logic [32:1][31:0] RESIDUE = residues();

  // first stage: lanes of the CRC, with the first four bytes complemented in
  // place of the all-ones initial value
  logic [255:0] masked;
  logic [31:0]  contribution;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      masked[8*i +: 8] = (in_data[8*i +: 8] & {8{crc_mask[i]}}) ^ {8{init_mask[i]}};
    end
  end

  assign contribution = crc_word(masked);

  // running register of each slot, which enters a new word as its first four
  // lanes
  logic [SLOTS-1:0][31:0] running;
  logic [31:0]            running_ahead;
  logic [31:0]            state_advanced;
  logic [31:0]            state_next;
  logic [31:0]            expected;

  // the update is linear, so a cleared register leaves the contribution
  // alone; the selects come last, off the XOR trees
  assign state_advanced = crc_word({224'd0, running_ahead});

  always_comb begin
    if (crc_clear) begin
      state_next = contribution;
    end else if (crc_new_word) begin
      state_next = state_advanced ^ contribution;
    end else begin
      state_next = running_ahead ^ contribution;
    end
  end

  always_comb begin
    expected = RESIDUE[32];
    for (int e = 1; e < 32; e++) begin
      if (crc_end_lane == 6'(e)) expected = RESIDUE[e];
    end
  end

  always_ff @(posedge clk) begin
    if (advance && in_valid) begin
      running[in_slot] <= frame_end ? 32'd0 : state_next;
    end
  end

  // the register of the next beat's slot is read a cycle ahead, with this
  // cycle's update passed on for the same slot, and a beat that loads its
  // slot takes the CRC of its fields here, so that no select stays on the
  // path through the CRC
  always_ff @(posedge clk) begin
    if (advance) begin
      if (next_load) begin
        running_ahead <= load_crc;
      end else if (in_valid && in_slot == next_slot) begin
        running_ahead <= frame_end ? 32'd0 : state_next;
      end else begin
        running_ahead <= running[next_slot];
      end
    end
  end

  logic                 stage_valid;
  logic [SLOT_BITS-1:0] stage_slot;
  logic [8:0]           stage_connection;
  logic [31:0]          stage_expected;
  logic                 stage_end;
  logic                 stage_verify;
  logic                 stage_candidate;
  logic                 stage_candidate_behind;
  logic                 stage_frame_end;
  logic                 stage_load;
  logic                 stage_load_crc_bad;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
    end else if (advance) begin
      stage_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && in_valid) begin
      stage_slot <= in_slot;
      stage_connection <= in_connection;
      state_after <= state_next;
      stage_expected <= expected;
      stage_end <= crc_end;
      stage_verify <= crc_verify;
      stage_candidate <= crc_candidate;
      stage_candidate_behind <= crc_candidate_behind;
      stage_frame_end <= frame_end;
      stage_load <= in_load;
      stage_load_crc_bad <= load_crc_bad;
    end
  end

  // second stage: residue check at the end of a frame's CRC bytes
  logic [SLOTS-1:0] failed;
  logic [SLOTS-1:0] candidate_failed;
  logic             candidate_next;
  logic             failed_before;
  logic             good;

  assign good = state_after == stage_expected;
  assign failed_before = stage_load ? stage_load_crc_bad : failed[stage_slot];
  assign frame_crc_bad = stage_end ? !good : failed_before;
  assign verify_failed_now = (stage_end && stage_verify) ? !good : verify_failed;
  assign relock = stage_valid && stage_end && stage_verify && good;

  always_ff @(posedge clk) begin
    if (advance && stage_valid) begin
      failed[stage_slot] <= !stage_frame_end && frame_crc_bad;
    end
  end

  always_comb begin
    candidate_next = candidate_failed[stage_slot];
    if (stage_load || (stage_candidate && !stage_candidate_behind)) begin
      candidate_next = 1'b0;
    end
    if (stage_end && stage_verify) begin
      candidate_next = candidate_next || !good;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      candidate_failed <= '0;
    end else if (advance && stage_valid) begin
      candidate_failed[stage_slot] <= candidate_next;
    end
  end

  // the verdict on the slot's candidate is settled as the beat enters this
  // stage, with this cycle's verdict passed on for the same slot, because
  // it gates the egress words and their write enables; the value before
  // the register lets the frame path register its word decisions as well
  assign verify_failed_next = !in_load && !crc_candidate
    && ((stage_valid && stage_slot == in_slot) ? candidate_next : candidate_failed[in_slot]);

  always_ff @(posedge clk) begin
    if (advance && in_valid) begin
      verify_failed <= verify_failed_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      verify_valid <= 1'b0;
    end else if (advance) begin
      verify_valid <= stage_valid && stage_end && stage_verify;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && stage_valid && stage_end && stage_verify) begin
      verify_slot <= stage_slot;
      verify_connection <= stage_connection;
      verify_good <= good;
    end
  end

endmodule

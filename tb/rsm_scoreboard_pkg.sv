`timescale 1ns/1ps

package rsm_scoreboard_pkg;

  import rsm_packet_pkg::*;

  int error_count = 0;
  int note_count = 0;
  longint core_cycle = 0;

  // core cycles of the ingress FIFO reads, filled only when the probe is built in
  bit fifo_probe = 1'b0;
  longint fifo_reads[2][$];

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40) begin
      $display("ERROR cycle %0d: %s", core_cycle, message);
    end
  endfunction

  function automatic void note(string message);
    note_count++;
    if (note_count <= 200) begin
      $display("NOTE cycle %0d: %s", core_cycle, message);
    end
  endfunction

  class expected_frame;
    connection_stream connection;
    int index;
    bit optional;
  endclass

  // what one tid must show on egress
  class tid_scoreboard;
    int tid;
    expected_frame expected[$];
    int abort_allowance;
    int aborts_due;
    bit aborts_exact;
    bit junk_allowed;
    int good_frames;
    int crc_frames;
    int header_frames;
    int abort_frames;
    int replayed_frames;
    int first_taken;

    function new(int tid);
      this.tid = tid;
      abort_allowance = 0;
      aborts_due = 0;
      aborts_exact = 1'b1;
      junk_allowed = 1'b0;
      good_frames = 0;
      crc_frames = 0;
      header_frames = 0;
      abort_frames = 0;
      replayed_frames = 0;
      first_taken = -1;
    endfunction

    function bit equals_frame(expected_frame frame, const ref byte_queue_t data);
      frame_record_t record;
      int from;
      record = frame.connection.frames[frame.index];
      if (data.size() != record.length - FCIP_HEADER_BYTES) return 1'b0;
      from = record.start + FCIP_HEADER_BYTES;
      for (int i = 0; i < data.size(); i++) begin
        if (data[i] != frame.connection.bytes[from + i]) return 1'b0;
      end
      return 1'b1;
    endfunction

    function bit is_prefix(expected_frame frame, const ref byte_queue_t data);
      frame_record_t record;
      int from;
      record = frame.connection.frames[frame.index];
      if (data.size() > record.length - FCIP_HEADER_BYTES) return 1'b0;
      from = record.start + FCIP_HEADER_BYTES;
      for (int i = 0; i < data.size(); i++) begin
        if (data[i] != frame.connection.bytes[from + i]) return 1'b0;
      end
      return 1'b1;
    endfunction

    function logic [2:0] flags_of(expected_frame frame);
      case (frame.connection.frames[frame.index].corruption)
        CORRUPT_CRC: return 3'b001;
        CORRUPT_SOF, CORRUPT_EOF: return 3'b010;
        default: return 3'b000;
      endcase
    endfunction

    function void check_replayed(expected_frame frame, logic replayed_flag);
      frame_record_t record;
      int want;
      record = frame.connection.frames[frame.index];
      want = frame.connection.replayed(record.start + FCIP_HEADER_BYTES, record.length - FCIP_HEADER_BYTES);
      if (want != 2 && want != int'(replayed_flag)) begin
        fail($sformatf("tid %0d frame %0d of %s: replayed flag %0d, expected %0d",
                       tid, frame.index, frame.connection.name, replayed_flag, want));
      end
    endfunction

    // frames already delivered, to name a repeated frame
    expected_frame delivered[$];

    function bit is_suffix(expected_frame frame, const ref byte_queue_t data);
      frame_record_t record;
      int from;
      record = frame.connection.frames[frame.index];
      if (data.size() >= record.length - FCIP_HEADER_BYTES || data.size() == 0) return 1'b0;
      from = record.start + record.length - data.size();
      for (int i = 0; i < data.size(); i++) begin
        if (data[i] != frame.connection.bytes[from + i]) return 1'b0;
      end
      return 1'b1;
    endfunction

    function void take(int found, logic [3:0] user);
      if (user[0] && !user[2]) crc_frames++;
      if (user[1]) header_frames++;
      if (user[2:0] == 3'b000) good_frames++;
      check_replayed(expected[found], user[3]);
      if (first_taken < 0) first_taken = expected[found].index;
      for (int i = 0; i <= found; i++) begin
        delivered.push_back(expected.pop_front());
        if (delivered.size() > 32) void'(delivered.pop_front());
      end
    endfunction

    function void observe(const ref byte_queue_t data, input logic [3:0] user);
      int found;
      if (user[3]) replayed_frames++;

      // a good frame or an expected corrupt one must be the next frame due
      found = -1;
      for (int i = 0; i < expected.size(); i++) begin
        if (flags_of(expected[i]) == user[2:0] && equals_frame(expected[i], data)) begin
          found = i;
          break;
        end
        if (!expected[i].optional) break;
      end
      if (found >= 0) begin
        take(found, user);
        return;
      end

      // anything else is a cut or corrupt frame
      if (user[2]) begin
        abort_frames++;
        if (abort_allowance > 0) begin
          abort_allowance--;
          if (junk_allowed) return;
          foreach (expected[i]) begin
            if (is_prefix(expected[i], data)) return;
          end
          fail($sformatf("tid %0d: aborted frame of %0d bytes is no part of a frame that is due", tid, data.size()));
          describe(data);
          return;
        end
        if (junk_allowed) return;
        fail($sformatf("tid %0d: aborted frame of %0d bytes where no frame may be cut", tid, data.size()));
        return;
      end
      if (user[0]) crc_frames++;
      if (user[1]) header_frames++;
      if (junk_allowed && user[1:0] != 2'b00) return;

      // name what went wrong
      for (int i = 0; i < expected.size(); i++) begin
        if (equals_frame(expected[i], data)) begin
          if (flags_of(expected[i]) != user[2:0]) begin
            fail($sformatf("tid %0d: frame %0d of %s left with tuser %b", tid, expected[i].index,
                           expected[i].connection.name, user));
          end else begin
            fail($sformatf("tid %0d: frame %0d of %s left while frame %0d was due; the frames between were lost",
                           tid, expected[i].index, expected[i].connection.name, expected[0].index));
          end
          take(i, user);
          return;
        end
      end
      foreach (delivered[i]) begin
        if (equals_frame(delivered[i], data)) begin
          fail($sformatf("tid %0d: frame %0d of %s left a second time", tid, delivered[i].index,
                         delivered[i].connection.name));
          return;
        end
        if (is_suffix(delivered[i], data)) begin
          fail($sformatf("tid %0d: the last %0d bytes of frame %0d of %s left as a frame of their own", tid,
                         data.size(), delivered[i].index, delivered[i].connection.name));
          return;
        end
      end
      foreach (expected[i]) begin
        if (is_suffix(expected[i], data)) begin
          fail($sformatf("tid %0d: the last %0d bytes of frame %0d of %s left as a frame of their own", tid,
                         data.size(), expected[i].index, expected[i].connection.name));
          return;
        end
      end
      if (expected.size() == 0) begin
        fail($sformatf("tid %0d: frame of %0d bytes, tuser %b, when none is due", tid, data.size(), user));
      end else begin
        fail($sformatf("tid %0d: frame of %0d bytes, tuser %b, is not frame %0d of %s (%0d bytes, %0d left)",
                       tid, data.size(), user, expected[0].index, expected[0].connection.name,
                       expected[0].connection.frames[expected[0].index].length - FCIP_HEADER_BYTES,
                       expected.size()));
      end
    endfunction

    // where an unexpected frame first differs from the frames due
    function void describe(const ref byte_queue_t data);
      for (int i = 0; i < expected.size() && i < 4; i++) begin
        frame_record_t record;
        int from;
        int at;
        record = expected[i].connection.frames[expected[i].index];
        from = record.start + FCIP_HEADER_BYTES;
        at = -1;
        for (int k = 0; k < data.size() && k < record.length - FCIP_HEADER_BYTES; k++) begin
          if (data[k] != expected[i].connection.bytes[from + k]) begin
            at = k;
            break;
          end
        end
        $display("  frame %0d of %s (%0d bytes, stream %0d, optional %0d): first difference at byte %0d",
                 expected[i].index, expected[i].connection.name, record.length - FCIP_HEADER_BYTES, record.start,
                 expected[i].optional, at);
        if (at >= 0 && at + 8 <= data.size() && i == 0) begin
          string seen;
          string want;
          seen = "";
          want = "";
          for (int k = at; k < at + 8; k++) begin
            seen = {seen, $sformatf(" %h", data[k])};
            want = {want, $sformatf(" %h", expected[i].connection.bytes[from + k])};
          end
          $display("    seen%s, frame%s", seen, want);
        end
      end
    endfunction

    function int required_left();
      int count;
      count = 0;
      foreach (expected[i]) if (!expected[i].optional) count++;
      return count;
    endfunction
  endclass

  // one parked segment held by the buffer manager
  class parked_segment;
    logic [64:0] user;
    logic [255:0] data[$];
    logic [31:0] keep[$];
    logic last[$];
    bit complete;
    bit requested;
    int beats_expected;
    int beats_seen;
  endclass

endpackage

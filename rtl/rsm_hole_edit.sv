module rsm_hole_edit
  import rsm_pkg::*;
#(
  parameter int RECORD = 0
) (
  input  logic        fresh,
  input  logic        forward,
  input  logic        clip,
  input  logic        park,
  input  logic        undo,
  input  logic [1:0]  undo_kind,
  input  logic        beyond,
  input  logic        undo_beyond,
  input  logic [4:0]  met,
  input  logic [4:0]  append_at,
  input  logic [4:0]  prepend_at,
  input  logic        full,
  input  logic [3:0]  held,
  input  logic        reached,
  input  logic [4:1]  retire,
  input  logic [4:1]  span,
  input  logic        closed,
  input  logic        closed_after,
  input  logic [1:0]  available,
  input  hole_t [3:0] records,
  input  hole_t       inserted,
  input  logic [23:0] new_hole_end,
  input  logic [23:0] new_run_end,
  input  logic [7:0]  new_first,
  input  logic [7:0]  new_next,
  input  logic        restore,
  input  logic [1:0]  restore_count,
  input  hole_t [2:0] saved,
  output hole_t       record_out
);

  localparam logic [1:0] KIND_NEW = 2'd0;
  localparam logic [1:0] KIND_APPEND = 2'd1;
  localparam logic [1:0] KIND_PREPEND = 2'd2;
  localparam logic [1:0] KIND_JOIN = 2'd3;

  // a park that would need a fifth record, a walk without room or more
  // handles than its port has leaves the records
  logic [1:0] kind;
  logic [1:0] needed;
  logic       parked;

  rsm_hole_kind park_kind (
    .met(met),
    .append_at(append_at),
    .prepend_at(prepend_at),
    .kind(kind)
  );

  assign needed = (kind == KIND_NEW) ? 2'd2 : ((kind == KIND_JOIN) ? 2'd0 : 2'd1);
  assign parked = park && !((kind == KIND_NEW) && full) && (needed <= available);

  // the undo of a park that covered runs puts them back from the port's
  // deferred stale walk, in front of the linked run, which moves up by
  // their count. The restored word is composed off the chain below, with
  // selects that come from registers only.
  logic       restoring;
  logic       split;
  int         holder_at;
  int         base;
  hole_t      restored;
  logic [3:0] moved;

  assign restoring = undo && restore;
  assign split = (undo_kind == KIND_JOIN) && !reached;

  always_comb begin
    holder_at = 0;
    for (int i = 1; i < 4; i++) begin
      if (held[i]) begin
        holder_at = i;
      end
    end
    base = holder_at + (split ? 1 : 0);
    if (RECORD < base) begin
      restored = records[RECORD];
    end else if (RECORD < base + int'(restore_count)) begin
      restored = saved[(RECORD - base) % 3];
    end else if (split && (RECORD == base + int'(restore_count))) begin
      restored = inserted;
    end else if (RECORD - int'(restore_count) - (split ? 1 : 0) >= 0) begin
      restored = records[(RECORD - int'(restore_count) - (split ? 1 : 0)) % 4];
    end else begin
      restored = '0;
    end
    moved = 4'((held << restore_count) & 4'hf);
  end

  // one insertion, or one removal of one or more adjacent records,
  // then new fields in one record
  logic       clear;
  logic [3:0] insert_at;
  logic [3:0] remove_at;
  logic [3:0] edit_at;
  logic       edit_hole_end;
  logic       edit_run_end;
  logic       edit_first;
  logic       edit_next;

  always_comb begin
    clear = fresh;
    insert_at = 4'b0000;
    remove_at = 4'b0000;
    edit_at = held;
    edit_hole_end = 1'b0;
    edit_run_end = 1'b0;
    edit_first = 1'b0;
    edit_next = 1'b0;
    if (clip) begin
      remove_at = {3'b000, closed};
    end else if (forward) begin
      remove_at = {3'b000, |retire};
      edit_at = 4'b0001;
      edit_hole_end = closed_after;
    end else if (parked) begin
      case (kind)
        KIND_NEW: begin
          insert_at = met[3:0];
        end
        KIND_APPEND: begin
          edit_at = met[4:1];
          edit_run_end = 1'b1;
          edit_next = 1'b1;
        end
        KIND_PREPEND: begin
          remove_at = (|span) ? met[3:0] : 4'b0000;
          edit_at = met[3:0];
          edit_hole_end = 1'b1;
          edit_run_end = beyond;
          edit_first = 1'b1;
        end
        default: begin
          remove_at = met[3:0];
          edit_at = met[4:1];
          edit_run_end = 1'b1;
          edit_next = 1'b1;
        end
      endcase
    end else if (undo) begin
      case (undo_kind)
        KIND_NEW: begin
          remove_at = held;
        end
        KIND_APPEND: begin
          remove_at = {3'b000, reached};
          edit_run_end = !reached;
          edit_next = !reached;
        end
        KIND_PREPEND: begin
          edit_at = restoring ? moved : held;
          edit_hole_end = 1'b1;
          edit_run_end = undo_beyond;
          edit_first = 1'b1;
        end
        default: begin
          if (reached) begin
            edit_at = restoring ? moved : held;
            edit_hole_end = 1'b1;
            edit_run_end = undo_beyond;
            edit_first = 1'b1;
          end else begin
            edit_run_end = 1'b1;
            edit_next = 1'b1;
            insert_at = restoring ? 4'b0000 : {held[2:0], 1'b0};
          end
        end
      endcase
    end
  end

  // a forward or a park may remove several records, by a count that the
  // classify stage decoded, so the shifted record is selected off the path
  // of the late park outcome
  logic [4:1] drop;
  logic       wide;
  hole_t      shifted;

  assign drop = forward ? retire : span;
  assign wide = forward || park;

  always_comb begin
    shifted = '0;
    for (int k = 1; k <= 4; k++) begin
      if (drop[k] && (RECORD + k < 4)) begin
        shifted = shifted | records[(RECORD + k) % 4];
      end
    end
  end

  logic shift_up;
  logic shift_down;

  always_comb begin
    shift_up = 1'b0;
    shift_down = 1'b0;
    for (int m = 0; m < 4; m++) begin
      if (m < RECORD) begin
        shift_up = shift_up | insert_at[m];
      end
      if (m <= RECORD) begin
        shift_down = shift_down | remove_at[m];
      end
    end
  end

  always_comb begin
    if (clear) begin
      record_out = '0;
    end else if (insert_at[RECORD]) begin
      record_out = inserted;
    end else if (shift_up) begin
      record_out = records[(RECORD + 3) % 4];
    end else if (shift_down && wide) begin
      record_out = shifted;
    end else if (shift_down) begin
      record_out = (RECORD < 3) ? records[(RECORD + 1) % 4] : '0;
    end else if (restoring) begin
      record_out = restored;
    end else begin
      record_out = records[RECORD];
    end
    if (edit_at[RECORD] && edit_hole_end) begin
      record_out.hole_end = new_hole_end;
    end
    if (edit_at[RECORD] && edit_run_end) begin
      record_out.run_end = new_run_end;
    end
    if (edit_at[RECORD] && edit_first) begin
      record_out.first = new_first;
    end
    if (edit_at[RECORD] && edit_next) begin
      record_out.next = new_next;
    end
  end

endmodule

module rsm_hole_plan (
  input  logic       live,
  input  logic       replay,
  input  logic       undo,
  input  logic       commit,
  input  logic       drop_only,
  input  logic       fresh,
  input  logic       duplicate,
  input  logic       in_order,
  input  logic       overlap,
  input  logic       early,
  input  logic       distant,
  input  logic       commit_applicable,
  input  logic       hold_back,
  input  logic [3:0] occupied,
  input  logic       closed,
  input  logic [3:0] run_passed,
  input  logic [3:0] hole_passed,
  input  logic [3:0] met,
  input  logic       joining,
  input  logic [3:0] reach_last,
  input  logic [3:0] covered,
  input  logic       inside_run,
  input  logic [3:0] held,
  input  logic       job_space,
  input  logic       stale_space,
  output logic       branch_drop,
  output logic       branch_fresh,
  output logic       branch_clip,
  output logic       branch_fail,
  output logic       branch_forward,
  output logic       branch_duplicate,
  output logic       branch_loss,
  output logic       branch_park,
  output logic       branch_undo,
  output logic       branch_undo_missing,
  output logic       loss_skip,
  output logic [3:0] open_passed,
  output logic       closing,
  output logic [3:0] closing_at,
  output logic [4:1] retire,
  output logic       closed_after,
  output logic [3:0] linked,
  output logic [3:0] park_covered,
  output logic [4:1] span
);

  // forwarding: the records whose runs the new expected sequence passes
  // retire together, and the hole of the first record left may close
  always_comb begin
    open_passed = run_passed;
    open_passed[0] = run_passed[0] && !closed;
    retire[1] = run_passed[0] && !run_passed[1];
    retire[2] = run_passed[1] && !run_passed[2];
    retire[3] = run_passed[2] && !run_passed[3];
    retire[4] = run_passed[3];
    closing_at[0] = !run_passed[0] && hole_passed[0] && !closed;
    for (int i = 1; i < 4; i++) begin
      closing_at[i] = retire[i] && hole_passed[i];
    end
  end

  assign closing = |closing_at;
  assign closed_after = (|closing_at[3:1]) || (!run_passed[0] && occupied[0] && (hole_passed[0] || closed));

  // only a replayed protocol error can pass open runs without room for
  // their stale walk, since a live or commit op defers the walk to its
  // port's register instead. It keeps only the bytes up to the end of the first
  // open hole, which needs a closure job and no stale walk.
  logic walk_fail;
  logic forward_fail;
  logic clip;

  assign walk_fail = (|open_passed) && !stale_space;

  // only the commit of a repair can meet a full walk queue, because a live
  // header waits at acceptance until the queue has an entry for it
  assign forward_fail = walk_fail || (closing && !job_space);
  assign clip = walk_fail && (closed ? occupied[1] : occupied[0]) && job_space;

  // a loss skips the oldest hole when it is open
  assign loss_skip = !closed;

  // a park that covers whole runs links to the run of the last hole that it
  // reaches, and the covered runs wait in its port's register of deferred
  // stale walks until its segment has ended
  assign linked = (|covered) ? reach_last : met;

  // a closed record 0 keeps its walk, so its run never goes stale under a
  // park. Only a segment held back behind a replay marks it covered.
  assign park_covered = {covered[3:1], covered[0] && !closed};

  // records that the park's edit removes: the covered ones, and for a join
  // the record of the hole that it fills
  always_comb begin
    span = 4'b0000;
    case ({joining, covered[2:0]})
      4'b0001, 4'b0010, 4'b0100: span[1] = 1'b1;
      4'b0011, 4'b0110: span[2] = 1'b1;
      4'b0111: span[3] = 1'b1;
      4'b1000: span[1] = 1'b1;
      4'b1001, 4'b1010, 4'b1100: span[2] = 1'b1;
      4'b1011, 4'b1110: span[3] = 1'b1;
      4'b1111: span[4] = 1'b1;
      default: span = 4'b0000;
    endcase
  end

  // outcome, in priority order
  logic forwarding;

  assign forwarding = !drop_only && !fresh && ((((live && !hold_back) || replay) && (in_order || overlap)) || (replay && early)
                                              || (commit && commit_applicable));

  always_comb begin
    branch_drop = 1'b0;
    branch_fresh = 1'b0;
    branch_clip = 1'b0;
    branch_fail = 1'b0;
    branch_forward = 1'b0;
    branch_duplicate = 1'b0;
    branch_loss = 1'b0;
    branch_park = 1'b0;
    branch_undo = 1'b0;
    branch_undo_missing = 1'b0;
    if (drop_only) begin
      branch_drop = 1'b1;
    end else if (fresh) begin
      branch_fresh = 1'b1;
    end else if (forwarding) begin
      if (forward_fail && clip && !commit) begin
        branch_clip = 1'b1;
      end else if (forward_fail) begin
        branch_fail = 1'b1;
      end else begin
        branch_forward = 1'b1;
      end
    end else if ((live || replay) && duplicate) begin
      branch_duplicate = 1'b1;
    end else if (live && early && !distant && inside_run) begin
      branch_duplicate = 1'b1;
    end else if (live && early && distant) begin
      branch_loss = 1'b1;
    end else if (live) begin
      // what is left of a live segment is an early one or one held back, so
      // the classification stays off this branch. The hole stage makes it a
      // loss when its kind of park needs a fifth record or free handles that
      // the port lacks. It forwards a held back segment that needs a fifth
      // record instead, and drops one inside the run under replay.
      branch_park = 1'b1;
    end else if (undo && (|held)) begin
      branch_undo = 1'b1;
    end else if (undo) begin
      branch_undo_missing = 1'b1;
    end
  end

endmodule

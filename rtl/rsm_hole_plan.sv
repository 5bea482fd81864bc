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
  input  logic [2:0] hole_passed,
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
  output logic       closing_second,
  output logic       closing_third,
  output logic       run_passed_second,
  output logic       closed_after
);

  // forwarding: runs and holes that the new expected sequence passes, where
  // a closed record 0 and one open run behind it retire together
  logic [2:0] closing_at;

  always_comb begin
    open_passed = run_passed;
    open_passed[0] = run_passed[0] && !closed;
  end

  assign run_passed_second = closed && run_passed[1];
  assign closing_at[0] = !run_passed[0] && hole_passed[0] && !closed;
  assign closing_at[1] = run_passed[0] && !run_passed[1] && hole_passed[1];
  assign closing_at[2] = run_passed_second && !run_passed[2] && hole_passed[2];
  assign closing = |closing_at;
  assign closing_second = closing_at[1] || closing_at[2];
  assign closing_third = closing_at[2];
  assign closed_after = run_passed_second ? (!run_passed[2] && hole_passed[2])
                      : run_passed[0] ? (!run_passed[1] && hole_passed[1]) : (occupied[0] && (hole_passed[0] || closed));

  // a forward that passes more than one open run, or an open run without
  // room for its stale walk, keeps only the bytes up to the end of the first
  // open hole, which needs a closure job and no stale walk
  logic walk_fail;
  logic forward_fail;
  logic clip;

  assign walk_fail = (|open_passed) && ((closed ? run_passed[2] : run_passed[1]) || !stale_space);

  // only the commit of a repair can meet a full walk queue, because a live
  // header waits at acceptance until the queue has an entry for it
  assign forward_fail = walk_fail || (closing && !job_space);
  assign clip = walk_fail && (closed ? occupied[1] : occupied[0]) && job_space;

  // a loss skips the oldest hole when it is open
  assign loss_skip = !closed;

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
      // the port lacks, and forwards a held back segment instead.
      branch_park = 1'b1;
    end else if (undo && (|held)) begin
      branch_undo = 1'b1;
    end else if (undo) begin
      branch_undo_missing = 1'b1;
    end
  end

endmodule

module rsm_hole_compare
  import rsm_pkg::*;
(
  input  logic [31:0] sequence_start,
  input  logic [31:0] sequence_end,
  input  logic [31:0] expected,
  input  hole_t [3:0] records,
  input  logic [3:0]  occupied,
  input  logic [2:0]  count,
  input  logic        closed,
  output logic [3:0]  run_passed,
  output logic [3:0]  end_beyond_run,
  output logic [3:0]  hole_passed,
  output logic [3:0]  run_wraps,
  output logic [3:0]  hole_wraps,
  output logic [7:0]  start_top_next,
  output logic [7:0]  end_top_previous,
  output logic [4:0]  met,
  output logic [4:0]  append_at,
  output logic [4:0]  prepend_at,
  output logic [3:0]  reach_last,
  output logic [3:0]  covered,
  output logic        joins,
  output logic [3:0]  in_run,
  output logic        inside_run,
  output logic [3:0]  held,
  output logic        reached,
  output logic [31:0] skip_expected
);

  // boundaries lie within 2^23 bytes of the segment, so the sign of a
  // 24-bit difference orders them
  logic [3:0] start_before_hole;
  logic [3:0] start_at_hole;
  logic [3:0] start_before_run;
  logic [3:0] start_at_run;
  logic [3:0] end_before_hole;
  logic [3:0] end_at_hole;
  logic [3:0] end_before_run;
  logic [3:0] end_at_run;

  for (genvar i = 0; i < 4; i++) begin : record

    rsm_sequence_behind #(
      .WIDTH(24)
    ) start_hole (
      .a(sequence_start[23:0]),
      .b(records[i].hole_end),
      .behind(start_before_hole[i]),
      .equal(start_at_hole[i])
    );

    rsm_sequence_behind #(
      .WIDTH(24)
    ) start_run (
      .a(sequence_start[23:0]),
      .b(records[i].run_end),
      .behind(start_before_run[i]),
      .equal(start_at_run[i])
    );

    rsm_sequence_behind #(
      .WIDTH(24)
    ) end_hole (
      .a(sequence_end[23:0]),
      .b(records[i].hole_end),
      .behind(end_before_hole[i]),
      .equal(end_at_hole[i])
    );

    rsm_sequence_behind #(
      .WIDTH(24)
    ) end_run (
      .a(sequence_end[23:0]),
      .b(records[i].run_end),
      .behind(end_before_run[i]),
      .equal(end_at_run[i])
    );

  end

  // boundaries keep 24 bits, and the upper byte comes from the segment's
  // own sequence, one more or one less when the boundary wrapped
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      run_wraps[i] = records[i].run_end < sequence_start[23:0];
      hole_wraps[i] = records[i].hole_end > sequence_end[23:0];
    end
  end

  assign start_top_next = sequence_start[31:24] + 8'd1;
  assign end_top_previous = sequence_end[31:24] - 8'd1;

  // forwarding: runs and holes that the new expected sequence passes
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      run_passed[i] = occupied[i] && !end_before_run[i];
    end
    for (int i = 0; i < 4; i++) begin
      end_beyond_run[i] = run_passed[i] && !end_at_run[i] && ((i == 3) || !occupied[(i + 1) % 4] || end_before_hole[(i + 1) % 4]);
    end
    for (int i = 0; i < 4; i++) begin
      hole_passed[i] = occupied[i] && !end_before_hole[i];
    end
  end

  // early segment: the first hole that the segment meets, one-hot, since
  // runs are disjoint and ordered
  logic [3:0] before_hole;
  logic [3:0] in_hole;
  logic [3:0] ends_in_run;
  logic       beyond;

  always_comb begin
    before_hole = start_before_hole;
    before_hole[0] = start_before_hole[0] && !closed;
    for (int i = 0; i < 4; i++) begin
      in_hole[i] = occupied[i] && before_hole[i] && ((i == 0) || !start_before_run[(i + 3) % 4]);
      in_run[i] = occupied[i] && !before_hole[i] && start_before_run[i];
      ends_in_run[i] = end_before_run[i] || end_at_run[i];
    end
  end

  assign inside_run = |(in_run & ends_in_run);
  assign beyond = !(|(occupied & start_before_run));

  always_comb begin
    for (int j = 0; j < 5; j++) begin
      met[j] = (beyond && (count == 3'(j)))
               || ((j < 4) && in_hole[j % 4])
               || ((j > 0) && in_run[(j + 3) % 4] && !ends_in_run[(j + 3) % 4]);
      append_at[j] = (j > 0) && (in_run[(j + 3) % 4] || start_at_run[(j + 3) % 4]);
      prepend_at[j] = (j < 4) && occupied[j % 4] && !end_before_hole[j % 4];
    end
  end

  // a park that reaches further holes: the last record whose hole it
  // reaches, the whole runs that it covers, and whether it starts at a run's
  // end. These take the start comparisons without the closed mask, which
  // keeps the expected sequence's comparison off their path. An early
  // segment never starts before a closed record 0's hole end. A segment held
  // back behind a replay can, and its join onto the closed run then shows as
  // that run covered without a join, which removes the same records. The
  // plan takes the closed run out of the stale walk.
  logic [3:0] from_run;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      reach_last[i] = prepend_at[i] && !prepend_at[i + 1];
      covered[i] = start_before_hole[i] && prepend_at[i + 1];
      from_run[i] = occupied[i] && ((!start_before_hole[i] && start_before_run[i]) || start_at_run[i]);
    end
  end

  assign joins = |(from_run & prepend_at[4:1]);

  // error undo of a park: the record whose run holds the parked range
  logic reach_behind;
  logic reach_equal;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      held[i] = occupied[i] && !start_before_hole[i] && (end_before_run[i] || end_at_run[i]);
    end
  end

  rsm_sequence_behind #(
    .WIDTH(24)
  ) reach (
    .a(expected[23:0]),
    .b(sequence_start[23:0]),
    .behind(reach_behind),
    .equal(reach_equal)
  );

  assign reached = held[0] && closed && !reach_behind;

  // a loss skips to the end of the oldest hole
  assign skip_expected = {expected[31:24] + 8'(records[0].hole_end < expected[23:0]), records[0].hole_end};

endmodule

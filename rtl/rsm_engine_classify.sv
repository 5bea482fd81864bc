module rsm_engine_classify (
  input  logic [31:0] sequence_start,
  input  logic [31:0] sequence_end,
  input  logic [31:0] expected,
  output logic        duplicate,
  output logic        in_order,
  output logic        overlap,
  output logic        early,
  output logic        distant
);

  // serial comparison: the sign of the 32-bit difference, from a compare
  // tree; the full difference is needed only for the distance
  logic [31:0] end_distance;
  logic        starts_behind;
  logic        starts_equal;
  logic        end_sign;
  logic        end_equal;
  logic        ends_behind;

  rsm_sequence_behind #(
    .WIDTH(32)
  ) start_compare (
    .a(sequence_start),
    .b(expected),
    .behind(starts_behind),
    .equal(starts_equal)
  );

  rsm_sequence_behind #(
    .WIDTH(32)
  ) end_compare (
    .a(sequence_end),
    .b(expected),
    .behind(end_sign),
    .equal(end_equal)
  );

  assign end_distance = sequence_end - expected;
  assign ends_behind = end_sign || end_equal;

  assign duplicate = ends_behind;
  assign in_order = starts_equal;
  assign overlap = starts_behind && !ends_behind;
  assign early = !starts_behind && !in_order;
  assign distant = early && (end_distance[31:23] != 9'd0);

endmodule

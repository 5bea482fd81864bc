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

  // serial comparison: the sign of the 32-bit difference
  logic [31:0] start_distance;
  logic [31:0] end_distance;
  logic        starts_behind;
  logic        ends_behind;

  assign start_distance = sequence_start - expected;
  assign end_distance = sequence_end - expected;
  assign starts_behind = start_distance[31];
  assign ends_behind = end_distance[31] || (sequence_end == expected);

  assign duplicate = ends_behind;
  assign in_order = sequence_start == expected;
  assign overlap = starts_behind && !ends_behind;
  assign early = !starts_behind && !in_order;
  assign distant = early && (end_distance[31:23] != 9'd0);

endmodule

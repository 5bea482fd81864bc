module rsm_hole_compare
  import rsm_pkg::*;
(
  input  logic [23:0] sequence_start,
  input  logic [23:0] sequence_end,
  input  hole_t [3:0] records,
  output logic [3:0]  start_before_hole,
  output logic [3:0]  start_before_run,
  output logic [3:0]  start_at_run,
  output logic [3:0]  end_before_hole,
  output logic [3:0]  end_before_run,
  output logic [3:0]  end_at_run
);

  // boundaries lie within 2^23 bytes of the segment, so the sign of a
  // 24-bit difference orders them
  logic [3:0] start_at_hole;
  logic [3:0] end_at_hole;

  for (genvar i = 0; i < 4; i++) begin : record

    rsm_sequence_behind #(
      .WIDTH(24)
    ) start_hole (
      .a(sequence_start),
      .b(records[i].hole_end),
      .behind(start_before_hole[i]),
      .equal(start_at_hole[i])
    );

    rsm_sequence_behind #(
      .WIDTH(24)
    ) start_run (
      .a(sequence_start),
      .b(records[i].run_end),
      .behind(start_before_run[i]),
      .equal(start_at_run[i])
    );

    rsm_sequence_behind #(
      .WIDTH(24)
    ) end_hole (
      .a(sequence_end),
      .b(records[i].hole_end),
      .behind(end_before_hole[i]),
      .equal(end_at_hole[i])
    );

    rsm_sequence_behind #(
      .WIDTH(24)
    ) end_run (
      .a(sequence_end),
      .b(records[i].run_end),
      .behind(end_before_run[i]),
      .equal(end_at_run[i])
    );

  end

endmodule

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
  logic [3:0][23:0] start_hole;
  logic [3:0][23:0] start_run;
  logic [3:0][23:0] end_hole;
  logic [3:0][23:0] end_run;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      start_hole[i] = sequence_start - records[i].hole_end;
      start_run[i] = sequence_start - records[i].run_end;
      end_hole[i] = sequence_end - records[i].hole_end;
      end_run[i] = sequence_end - records[i].run_end;
      start_before_hole[i] = start_hole[i][23];
      start_before_run[i] = start_run[i][23];
      start_at_run[i] = sequence_start == records[i].run_end;
      end_before_hole[i] = end_hole[i][23];
      end_before_run[i] = end_run[i][23];
      end_at_run[i] = sequence_end == records[i].run_end;
    end
  end

endmodule

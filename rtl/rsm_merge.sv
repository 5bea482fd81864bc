module rsm_merge
  import rsm_pkg::*;
(
  input  logic clk,
  input  logic test_enable,
  input  logic core_hold,
  input  logic core_reset,
  input  logic a_header_valid,
  output logic a_header_ready,
  input  segment_t a_header,
  input  logic a_payload_valid,
  output logic a_payload_ready,
  input  beat_t a_payload,
  input  logic b_header_valid,
  output logic b_header_ready,
  input  segment_t b_header,
  input  logic b_payload_valid,
  output logic b_payload_ready,
  input  beat_t b_payload,
  input  logic r_header_valid,
  output logic r_header_ready,
  input  segment_t r_header,
  input  logic r_payload_valid,
  output logic r_payload_ready,
  input  beat_t r_payload,
  output logic segment_valid,
  input  logic segment_ready,
  output segment_t segment,
  input  logic decision_valid,
  input  decision_t decision,
  output logic end_valid,
  output segment_end_t segment_end,
  output logic frame_valid,
  input  logic frame_ready,
  output frame_beat_t frame_beat,
  output logic park_valid,
  input  logic park_ready,
  output park_beat_t park_beat,
  output logic clock_enable
);

  assign a_header_ready = '0;
  assign a_payload_ready = '0;
  assign b_header_ready = '0;
  assign b_payload_ready = '0;
  assign r_header_ready = '0;
  assign r_payload_ready = '0;
  assign segment_valid = '0;
  assign segment = '0;
  assign end_valid = '0;
  assign segment_end = '0;
  assign frame_valid = '0;
  assign frame_beat = '0;
  assign park_valid = '0;
  assign park_beat = '0;
  assign clock_enable = '0;

endmodule

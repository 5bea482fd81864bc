module rsm_conn_engine
  import rsm_pkg::*;
(
  input  logic clk,
  input  logic test_enable,
  input  logic core_reset,
  output logic sweep_active,
  input  logic segment_valid,
  output logic segment_ready,
  input  segment_t segment,
  output logic decision_valid,
  output decision_t decision,
  input  logic end_valid,
  input  segment_end_t segment_end,
  input  logic return_valid,
  input  frame_return_t frame_return,
  output logic request_valid,
  input  logic request_ready,
  output logic [8:0] request_handle,
  output logic clock_enable,
  output logic [7:0] events
);

  assign sweep_active = '0;
  assign segment_ready = '0;
  assign decision_valid = '0;
  assign decision = '0;
  assign request_valid = '0;
  assign request_handle = '0;
  assign clock_enable = '0;
  assign events = '0;

endmodule

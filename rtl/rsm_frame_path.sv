module rsm_frame_path
  import rsm_pkg::*;
#(
  parameter int RESYNC_CHECKS = 8
) (
  input  logic clk,
  input  logic clk_free,
  input  logic test_enable,
  input  logic core_hold,
  input  logic core_reset,
  input  logic frame_valid,
  output logic frame_ready,
  input  frame_beat_t frame_beat,
  output logic return_valid,
  output frame_return_t frame_return,
  output logic [255:0] egress_tdata,
  output logic [31:0] egress_tkeep,
  output logic egress_tlast,
  output logic [8:0] egress_tid,
  output logic [3:0] egress_tuser,
  output logic egress_tvalid,
  input  logic egress_tready,
  output logic clock_enable,
  output logic [4:0] events
);

  assign frame_ready = '0;
  assign return_valid = '0;
  assign frame_return = '0;
  assign egress_tdata = '0;
  assign egress_tkeep = '0;
  assign egress_tlast = '0;
  assign egress_tid = '0;
  assign egress_tuser = '0;
  assign egress_tvalid = '0;
  assign clock_enable = '0;
  assign events = '0;

endmodule

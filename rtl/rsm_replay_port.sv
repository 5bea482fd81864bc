module rsm_replay_port
  import rsm_pkg::*;
(
  input  logic clk,
  input  logic test_enable,
  input  logic core_hold,
  input  logic core_reset,
  input  logic request_valid,
  output logic request_ready,
  input  logic [8:0] request_handle,
  output logic [8:0] replay_req_handle,
  output logic replay_req_valid,
  input  logic replay_req_ready,
  input  logic [255:0] replay_tdata,
  input  logic [31:0] replay_tkeep,
  input  logic replay_tlast,
  input  logic [63:0] replay_tuser,
  input  logic replay_tvalid,
  output logic replay_tready,
  output logic header_valid,
  input  logic header_ready,
  output segment_t header,
  output logic payload_valid,
  input  logic payload_ready,
  output beat_t payload
);

  assign request_ready = '0;
  assign replay_req_handle = '0;
  assign replay_req_valid = '0;
  assign replay_tready = '0;
  assign header_valid = '0;
  assign header = '0;
  assign payload_valid = '0;
  assign payload = '0;

endmodule

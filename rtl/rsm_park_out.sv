module rsm_park_out
  import rsm_pkg::*;
(
  input  logic clk,
  input  logic clk_free,
  input  logic test_enable,
  input  logic core_hold,
  input  logic core_reset,
  input  logic park_valid,
  output logic park_ready,
  input  park_beat_t park_beat,
  output logic [255:0] park_tdata,
  output logic [31:0] park_tkeep,
  output logic park_tlast,
  output logic [64:0] park_tuser,
  output logic park_tvalid,
  input  logic park_tready,
  output logic clock_enable
);

  assign park_ready = '0;
  assign park_tdata = '0;
  assign park_tkeep = '0;
  assign park_tlast = '0;
  assign park_tuser = '0;
  assign park_tvalid = '0;
  assign clock_enable = '0;

endmodule

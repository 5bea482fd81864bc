module rsm_ingress
  import rsm_pkg::*;
#(
  parameter logic PORT = 1'b0
) (
  input  logic rx_clk,
  input  logic rx_rst_n,
  input  logic core_rst_n,
  input  logic core_clk_free,
  input  logic core_clk,
  input  logic test_enable,
  input  logic core_hold,
  input  logic core_reset,
  input  logic [15:0] fcip_port,
  input  logic [127:0] rx_tdata,
  input  logic [15:0] rx_tkeep,
  input  logic rx_tlast,
  input  logic rx_tuser,
  input  logic rx_tvalid,
  output logic rx_tready,
  output logic header_valid,
  input  logic header_ready,
  output segment_t header,
  output logic payload_valid,
  input  logic payload_ready,
  output beat_t payload,
  output logic clock_enable,
  output logic [2:0] events
);

  assign rx_tready = '0;
  assign header_valid = '0;
  assign header = '0;
  assign payload_valid = '0;
  assign payload = '0;
  assign clock_enable = '0;
  assign events = '0;

endmodule

module rsm_registers
(
  input  logic clk,
  input  logic clk_free,
  input  logic core_reset,
  input  logic request,
  input  logic write,
  input  logic [7:0] address,
  input  logic [15:0] write_data,
  output logic acknowledge,
  output logic [15:0] read_data,
  input  logic [18:0] events,
  output logic [15:0] fcip_port,
  output logic clock_enable
);

  assign acknowledge = '0;
  assign read_data = '0;
  assign fcip_port = '0;
  assign clock_enable = '0;

endmodule

module rsm_ring_node
(
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic [15:0] ring_in_data,
  input  logic ring_in_valid,
  output logic [15:0] ring_out_data,
  output logic ring_out_valid,
  output logic request,
  output logic write,
  output logic [7:0] address,
  output logic [15:0] write_data,
  input  logic acknowledge,
  input  logic [15:0] read_data
);

  assign ring_out_data = '0;
  assign ring_out_valid = '0;
  assign request = '0;
  assign write = '0;
  assign address = '0;
  assign write_data = '0;

endmodule

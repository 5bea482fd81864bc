module rsm_sram_256x128 (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         request,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic         macro_clk;
  logic         macro_enable;
  logic         macro_write;
  logic [7:0]   macro_address;
  logic [127:0] macro_write_data;
  logic [127:0] macro_read_data;

  rsm_sram_port #(
    .WIDTH(128)
  ) port (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .request(request),
    .write(write),
    .address(address),
    .write_data(write_data),
    .read_data(read_data),
    .macro_clk(macro_clk),
    .macro_enable(macro_enable),
    .macro_write(macro_write),
    .macro_address(macro_address),
    .macro_write_data(macro_write_data),
    .macro_read_data(macro_read_data)
  );

  fakeram_256x128 macro (
    .clk(macro_clk),
    .ce_in(macro_enable),
    .we_in(macro_write),
    .addr_in(macro_address),
    .wd_in(macro_write_data),
    .rd_out(macro_read_data)
  );

endmodule

module rsm_sram_256x64 (
  input  logic           clk,
  input  logic           reset,
  input  logic           test_enable,
  input  logic           request,
  input  logic           write,
  input  logic [7:0]     address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // input registers beside the macro
  logic           request_q;
  logic           write_q;
  logic [7:0]     address_q;
  logic [63:0] write_data_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_q <= 1'b0;
    end else begin
      request_q <= request;
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      write_q <= write;
      address_q <= address;
      write_data_q <= write_data;
    end
  end

  // the macro is clocked only in the cycle after its inputs load
  logic macro_clk;

  rsm_clock_gate macro_gate (
    .clk(clk),
    .enable(request_q),
    .test_enable(test_enable),
    .gated_clk(macro_clk)
  );

  fakeram_256x64 macro (
    .clk(macro_clk),
    .ce_in(request_q),
    .we_in(write_q),
    .addr_in(address_q),
    .wd_in(write_data_q),
    .rd_out(read_data)
  );

endmodule

module rsm_sram_port #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             test_enable,
  input  logic             request,
  input  logic             write,
  input  logic [7:0]       address,
  input  logic [WIDTH-1:0] write_data,
  output logic [WIDTH-1:0] read_data,
  output logic             macro_clk,
  output logic             macro_enable,
  output logic             macro_write,
  output logic [7:0]       macro_address,
  output logic [WIDTH-1:0] macro_write_data,
  input  logic [WIDTH-1:0] macro_read_data
);

  // input registers beside the macro
  logic request_q;
  logic read_out;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_q <= 1'b0;
      read_out <= 1'b0;
    end else begin
      request_q <= request;
      read_out <= request_q && !macro_write;
    end
  end

  // the address and the write flag load in every cycle, since the macro
  // takes them only at the edge after a request; this keeps the request,
  // which comes late from the engine's accept and walker, off their enables;
  // write is only asserted with request
  always_ff @(posedge clk) begin
    macro_write <= write;
    macro_address <= address;
  end

  always_ff @(posedge clk) begin
    if (write) begin
      macro_write_data <= write_data;
    end
  end

  assign macro_enable = request_q;

  // the macro is clocked only in the cycle after its inputs load
  rsm_clock_gate macro_gate (
    .clk(clk),
    .enable(request_q),
    .test_enable(test_enable),
    .gated_clk(macro_clk)
  );

  // read data is zero outside the cycle in which a read's word is out, so
  // that the banks of the two ports can be ORed rather than selected by port
  assign read_data = macro_read_data & {WIDTH{read_out}};

endmodule

module rsm_counter
(
  input  logic        clk,
  input  logic        reset,
  input  logic        increment,
  output logic [31:0] value
);

  always_ff @(posedge clk) begin
    if (reset) begin
      value <= '0;
    end else if (increment) begin
      value <= value + 32'd1;
    end
  end

endmodule

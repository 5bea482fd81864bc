module rsm_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  // the raw reset is sampled like any other asynchronous input, because
  // the scan flops of the kit have no asynchronous reset
  logic [STAGES-1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], ~reset_n};
  end

  assign reset = stage[STAGES-1];

endmodule

module rsm_reset_control #(
  parameter int HOLD_CYCLES = 8
) (
  input  logic clk,
  input  logic reset_n,
  output logic hold,
  output logic reset
);

  // readies drop at once, and the logic behind them enters reset
  // HOLD_CYCLES later, so that the rx side sees the hold first
  logic                   reset_sync;
  logic [HOLD_CYCLES-1:0] delay;

  rsm_reset_sync sync (
    .clk(clk),
    .reset_n(reset_n),
    .reset(reset_sync)
  );

  always_ff @(posedge clk) begin
    delay <= {delay[HOLD_CYCLES-2:0], reset_sync};
  end

  assign hold = reset_sync | (|delay);
  assign reset = delay[HOLD_CYCLES-1];

endmodule

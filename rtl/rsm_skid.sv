module rsm_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             clk_free,
  input  logic             reset,
  input  logic             hold,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             busy
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             accept;
  logic             advance;

  // out_ready reaches only the output register's enable and the two valid
  // flags; the ready toward the source is the registered skid flag
  assign in_ready = !skid_valid && !hold;
  assign accept = in_valid && in_ready;
  assign advance = !out_valid || out_ready;
  assign busy = out_valid || skid_valid;

  // valid flags sample out_ready every cycle
  always_ff @(posedge clk_free) begin
    if (reset || hold) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= skid_valid || accept;
      skid_valid <= 1'b0;
    end else if (accept) begin
      skid_valid <= 1'b1;
    end
  end

  // the output register loads whenever it may change, and its valid flag
  // tells whether the word counts, so out_ready meets only an OR gate
  always_ff @(posedge clk) begin
    if (advance) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!advance && accept) begin
      skid_data <= in_data;
    end
  end

endmodule

module rsm_skid #(
  parameter int WIDTH = 8,
  parameter int GROUPS = 1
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

  localparam int GROUP_WIDTH = (WIDTH + GROUPS - 1) / GROUPS;

  logic              skid_valid;
  logic [WIDTH-1:0]  skid_data;
  logic              accept;
  logic [GROUPS-1:0] group_valid;
  logic [GROUPS-1:0] advance;

  // the ready toward the source is the registered skid flag
  assign in_ready = !skid_valid && !hold;
  assign accept = in_valid && in_ready;
  assign out_valid = group_valid[0];
  assign busy = out_valid || skid_valid;

  always_ff @(posedge clk_free) begin
    if (reset || hold) begin
      skid_valid <= 1'b0;
    end else if (advance[0]) begin
      skid_valid <= 1'b0;
    end else if (accept) begin
      skid_valid <= 1'b1;
    end
  end

  // the skid register follows the input while it is empty, so its enable
  // comes from a flop and out_ready never reaches it
  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= in_data;
    end
  end

  // output register in groups
  // each group keeps its own copy of the valid flag, so that out_ready
  // meets one gate per group and each enable tree stays inside its group.
  // The copies always agree, and keep stops synthesis from merging them.
  for (genvar g = 0; g < GROUPS; g++) begin : group
    localparam int LOW = g * GROUP_WIDTH;
    localparam int HIGH = (LOW + GROUP_WIDTH > WIDTH ? WIDTH : LOW + GROUP_WIDTH) - 1;

    assign advance[g] = !group_valid[g] || out_ready;

    (* keep *)
    always_ff @(posedge clk_free) begin
      if (reset || hold) begin
        group_valid[g] <= 1'b0;
      end else if (advance[g]) begin
        group_valid[g] <= skid_valid || accept;
      end
    end

    always_ff @(posedge clk) begin
      if (advance[g]) begin
        out_data[HIGH:LOW] <= skid_valid ? skid_data[HIGH:LOW] : in_data[HIGH:LOW];
      end
    end
  end

endmodule

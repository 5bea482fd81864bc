module rsm_egress (
  input  logic         clk,
  input  logic         clk_free,
  input  logic         reset,
  input  logic         hold,

  // up to two words a cycle, the first before the second
  input  logic         first_valid,
  input  logic [301:0] first_word,
  input  logic         second_valid,
  input  logic [301:0] second_word,
  output logic         stall,
  output logic         busy,

  output logic [255:0] egress_tdata,
  output logic [31:0]  egress_tkeep,
  output logic         egress_tlast,
  output logic [8:0]   egress_tid,
  output logic [3:0]   egress_tuser,
  output logic         egress_tvalid,
  input  logic         egress_tready
);

  localparam int DEPTH = 4;

  // entry 0 is the output register
  logic [DEPTH-1:0][301:0] entry;
  logic [2:0]              count;
  logic [2:0]              count_next;
  logic                    transfer;
  logic [2:0]              append;

  // egress_tready moves only the queue and its count, and the pipeline sees
  // the registered stall. A second word without a first takes the first free
  // entry.
  logic [2:0] second_at;

  assign transfer = egress_tvalid && egress_tready;
  assign append = count - {2'b0, transfer};
  assign count_next = append + {2'b0, first_valid} + {2'b0, second_valid};
  assign second_at = append + {2'b0, first_valid};

  always_ff @(posedge clk_free) begin
    if (reset || hold) begin
      count <= '0;
      egress_tvalid <= 1'b0;
      stall <= 1'b0;
    end else begin
      count <= count_next;
      egress_tvalid <= append != 3'd0 || first_valid || second_valid;
      stall <= append >= 3'(DEPTH - 1)
            || (append == 3'(DEPTH - 2) && (first_valid || second_valid))
            || (append == 3'(DEPTH - 3) && first_valid && second_valid);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (first_valid && append == 3'(i)) begin
        entry[i] <= first_word;
      end else if (second_valid && second_at == 3'(i)) begin
        entry[i] <= second_word;
      end else if (transfer && i < DEPTH - 1) begin
        entry[i] <= entry[i+1];
      end
    end
  end

  assign busy = count != 3'd0;
  assign egress_tdata = entry[0][301:46];
  assign egress_tkeep = entry[0][45:14];
  assign egress_tlast = entry[0][13];
  assign egress_tid = entry[0][12:4];
  assign egress_tuser = entry[0][3:0];

endmodule

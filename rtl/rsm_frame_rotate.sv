module rsm_frame_rotate (
  input  logic         clk,
  input  logic         advance,
  input  logic         in_valid,
  input  logic [255:0] in_data,
  input  logic [4:0]   emit_low,
  input  logic [4:0]   emit_high,
  input  logic [4:0]   emit_rotate,
  input  logic [4:0]   emit_shift,
  input  logic [1:0]   head_lane,
  input  logic [4:0]   last_lane,

  output logic [255:0] out_data,
  output logic [31:0]  out_upper,
  output logic [31:0]  out_lower,
  output logic         out_full,
  output logic         out_wrap,
  output logic [23:0]  out_head,
  output logic [2:0]   out_head_keep,
  output logic         next_full,
  output logic         next_wrap
);

  // stream lane i moves to egress lane i + rotate, in five steps
  logic [5:0][255:0] step;

  assign step[0] = in_data;

  for (genvar s = 0; s < 5; s++) begin : rotation
    assign step[s+1] = emit_shift[s] ? {step[s][255-8*(1<<s):0], step[s][255 -: 8*(1<<s)]} : step[s];
  end

  // start of the next frame: stream lanes 28 + head_lane to the beat's last
  // lane go to lanes 0 and up
  logic [23:0] head;
  logic [2:0]  head_keep;

  always_comb begin
    case (head_lane)
      2'd1: head = in_data[255:232];
      2'd2: head = {8'b0, in_data[255:240]};
      default: head = {16'b0, in_data[255:248]};
    endcase
    for (int i = 0; i < 3; i++) begin
      head_keep[i] = 6'(head_lane) + 6'd28 + 6'(i) <= {1'b0, last_lane};
    end
  end

  logic [4:0] low;
  logic [4:0] high;

  assign low = emit_low + emit_rotate;
  assign high = emit_high + emit_rotate;

  // egress lanes of the beat: from low up to lane 31, and from lane 0 up to
  // high in the next word when the bytes wrap
  logic        wrap;
  logic [31:0] upper;
  logic [31:0] lower;

  assign wrap = low > high;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      upper[i] = 5'(i) >= low && (wrap || 5'(i) <= high);
      lower[i] = wrap && 5'(i) <= high;
    end
  end

  assign next_full = high == 5'd31;
  assign next_wrap = wrap;

  always_ff @(posedge clk) begin
    if (advance && in_valid) begin
      out_data <= step[5];
      out_upper <= upper;
      out_lower <= lower;
      out_full <= next_full;
      out_wrap <= next_wrap;
      out_head <= head;
      out_head_keep <= head_keep;
    end
  end

endmodule

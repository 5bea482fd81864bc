module rsm_sequence_behind #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic             behind,
  output logic             equal
);

  // behind is the sign of a - b, taken without the subtraction: the top bits
  // of a and b and the borrow out of the lower bits, which a tree of
  // less-than and equal pairs gives in log2(WIDTH) steps
  localparam int LOW = WIDTH - 1;
  localparam int LEVELS = $clog2(LOW);
  localparam int SPAN = 1 << LEVELS;

  logic [LEVELS:0][SPAN-1:0] less;
  logic [LEVELS:0][SPAN-1:0] same;

  for (genvar i = 0; i < SPAN; i++) begin : leaf
    if (i < LOW) begin : bit_pair
      assign less[0][i] = !a[i] && b[i];
      assign same[0][i] = a[i] == b[i];
    end else begin : pad
      assign less[0][i] = 1'b0;
      assign same[0][i] = 1'b1;
    end
  end

  for (genvar l = 1; l <= LEVELS; l++) begin : level
    for (genvar i = 0; i < SPAN; i++) begin : node
      if (i < (SPAN >> l)) begin : pair
        assign less[l][i] = less[l-1][2*i+1] || (same[l-1][2*i+1] && less[l-1][2*i]);
        assign same[l][i] = same[l-1][2*i+1] && same[l-1][2*i];
      end else begin : unused
        assign less[l][i] = 1'b0;
        assign same[l][i] = 1'b1;
      end
    end
  end

  assign behind = a[WIDTH-1] ^ b[WIDTH-1] ^ less[LEVELS][0];
  assign equal = same[LEVELS][0] && (a[WIDTH-1] == b[WIDTH-1]);

endmodule

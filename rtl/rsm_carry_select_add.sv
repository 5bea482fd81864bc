module rsm_carry_select_add #(
  parameter int WIDTH = 14
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH:0]   sum
);

  // the upper half is added for both carries out of the lower half, which
  // halves the carry chain that synthesis would otherwise leave as a ripple
  localparam int LOW = WIDTH / 2;
  localparam int HIGH = WIDTH - LOW;

  logic [LOW:0]  lower;
  logic [HIGH:0] upper;
  logic [HIGH:0] upper_carry;

  assign lower = {1'b0, a[LOW-1:0]} + {1'b0, b[LOW-1:0]};
  assign upper = {1'b0, a[WIDTH-1:LOW]} + {1'b0, b[WIDTH-1:LOW]};
  assign upper_carry = {1'b0, a[WIDTH-1:LOW]} + {1'b0, b[WIDTH-1:LOW]} + (HIGH + 1)'(1);
  assign sum = {lower[LOW] ? upper_carry : upper, lower[LOW-1:0]};

endmodule

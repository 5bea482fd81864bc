module rsm_hole_kind (
  input  logic [4:0] met,
  input  logic [4:0] append_at,
  input  logic [4:0] prepend_at,
  input  logic       full,
  input  logic       closed,
  input  logic       job_space,
  output logic [1:0] kind,
  output logic [1:0] needed,
  output logic       extends_closed,
  output logic       loss
);

  localparam logic [1:0] KIND_NEW = 2'd0;
  localparam logic [1:0] KIND_JOIN = 2'd3;

  // the kind of park at the hole that an early segment meets
  logic append;
  logic prepend;

  assign append = |(met & append_at);
  assign prepend = |(met & prepend_at);
  assign kind = {prepend, append};

  always_comb begin
    case (kind)
      KIND_NEW: needed = 2'd2;
      KIND_JOIN: needed = 2'd0;
      default: needed = 2'd1;
    endcase
  end

  // a new record needs a free one, and an append to the run under replay
  // needs room for its walk
  assign extends_closed = append && met[1] && closed;
  assign loss = ((kind == KIND_NEW) && full) || (extends_closed && !job_space);

endmodule

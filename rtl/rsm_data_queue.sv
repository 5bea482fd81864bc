module rsm_data_queue
  import rsm_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic  clk,
  input  logic  reset,
  input  logic  hold,
  input  logic  in_valid,
  output logic  in_ready,
  input  beat_t in_beat,
  output logic  head_valid,
  output beat_t head,
  input  logic  pop,
  output logic  next_valid,
  output logic  next_last,
  output logic  next_error,
  input  logic  skip,
  output logic  busy
);

  // the head is a register of its own, the other DEPTH-1 beats wait in a
  // ring of slots behind it
  localparam int SLOTS = DEPTH - 1;
  localparam int POINTER = $clog2(SLOTS);
  localparam int COUNT = $clog2(DEPTH + 1);

  beat_t [SLOTS-1:0]  slots;
  logic [POINTER-1:0] read_pointer;
  logic [POINTER-1:0] write_pointer;
  logic [COUNT-1:0]   count;
  logic [COUNT-1:0]   stored;
  logic               slots_empty;
  logic               accept;
  logic               load_head;
  logic               head_from_slots;
  logic               head_from_input;
  logic               slot_read;
  logic               slot_write;
  beat_t              slot_head;

  assign in_ready = !hold && count != COUNT'(DEPTH);
  assign accept = in_valid && in_ready;
  assign slots_empty = stored == '0;
  assign slot_head = slots[read_pointer];
  assign busy = count != '0;

  // beat behind the head, for trailing beats that are passed over
  assign next_valid = !slots_empty || accept;
  assign next_last = slots_empty ? in_beat.last : slot_head.last;
  assign next_error = slots_empty ? in_beat.error : slot_head.error;

  assign load_head = !head_valid || pop;
  assign head_from_slots = load_head && !slots_empty;
  assign head_from_input = load_head && slots_empty && accept;
  assign slot_read = head_from_slots || (skip && !slots_empty);
  assign slot_write = accept && !head_from_input && !(skip && slots_empty);

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      count <= '0;
      stored <= '0;
      read_pointer <= '0;
      write_pointer <= '0;
    end else begin
      if (load_head) begin
        head_valid <= !slots_empty || accept;
      end
      count <= count + COUNT'(accept) - COUNT'(pop) - COUNT'(skip);
      stored <= stored + COUNT'(slot_write) - COUNT'(slot_read);
      if (slot_read) begin
        read_pointer <= read_pointer == POINTER'(SLOTS - 1) ? '0 : read_pointer + 1'b1;
      end
      if (slot_write) begin
        write_pointer <= write_pointer == POINTER'(SLOTS - 1) ? '0 : write_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_from_slots) begin
      head <= slot_head;
    end else if (head_from_input) begin
      head <= in_beat;
    end
  end

  for (genvar k = 0; k < SLOTS; k++) begin : slot
    always_ff @(posedge clk) begin
      if (slot_write && write_pointer == POINTER'(k)) begin
        slots[k] <= in_beat;
      end
    end
  end

endmodule

module rsm_egress (
  input  logic         clk,
  input  logic         clk_free,
  input  logic         reset,
  input  logic         hold,

  // up to two words a cycle, the first before the second, and a second only
  // with a first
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

  localparam int SLOTS = 3;

  // every word is written into the ring at the write pointer, also when it
  // goes straight on to the output register, so that the ring's write
  // enables never depend on egress_tready; the read pointer then steps over
  // such a copy
  logic [SLOTS-1:0][301:0] ring;
  logic [1:0]              write_pointer;
  logic [1:0]              read_pointer;
  logic [1:0]              waiting;
  logic [1:0]              arriving;
  logic [1:0]              second_pointer;
  logic [SLOTS-1:0]        first_here;
  logic [SLOTS-1:0]        second_here;
  logic                    output_free;
  logic                    output_load;
  logic                    available;
  logic [1:0]              waiting_next;
  logic [301:0]            output_word;

  function automatic logic [1:0] step(logic [1:0] pointer);
    return pointer == 2'(SLOTS - 1) ? 2'd0 : pointer + 2'd1;
  endfunction

  assign arriving = {1'b0, first_valid} + {1'b0, second_valid};
  assign second_pointer = step(write_pointer);

  // the word of each ring entry is chosen by the write pointer alone, and the
  // valids reach only the write enables
  for (genvar k = 0; k < SLOTS; k++) begin : slot
    assign first_here[k] = write_pointer == 2'(k);
    assign second_here[k] = second_pointer == 2'(k);

    always_ff @(posedge clk) begin
      if ((first_valid && first_here[k]) || (second_valid && second_here[k])) begin
        ring[k] <= first_here[k] ? first_word : second_word;
      end
    end
  end

  // egress_tready reaches only the output register's enable, the pointers
  // and the flags, and the pipeline sees the registered stall
  assign available = waiting != 2'd0 || first_valid;
  assign output_free = !egress_tvalid || egress_tready;
  assign output_load = output_free && available;
  assign waiting_next = waiting + arriving - {1'b0, output_load};

  assign output_word = waiting != 2'd0 ? ring[read_pointer] : first_word;

  always_ff @(posedge clk_free) begin
    if (reset || hold) begin
      write_pointer <= '0;
      read_pointer <= '0;
      waiting <= '0;
      egress_tvalid <= 1'b0;
      stall <= 1'b0;
    end else begin
      if (second_valid) begin
        write_pointer <= step(second_pointer);
      end else if (first_valid) begin
        write_pointer <= second_pointer;
      end
      if (output_load) begin
        read_pointer <= step(read_pointer);
      end
      waiting <= waiting_next;
      egress_tvalid <= output_load || (egress_tvalid && !egress_tready);
      stall <= waiting_next >= 2'd2;
    end
  end

  // the output register loads whenever it is free, and egress_tvalid tells
  // whether the word counts
  always_ff @(posedge clk) begin
    if (output_free) begin
      egress_tdata <= output_word[301:46];
      egress_tkeep <= output_word[45:14];
      egress_tlast <= output_word[13];
      egress_tid <= output_word[12:4];
      egress_tuser <= output_word[3:0];
    end
  end

  assign busy = egress_tvalid || waiting != 2'd0;

endmodule

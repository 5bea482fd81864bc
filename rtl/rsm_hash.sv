module rsm_hash (
  input  logic [95:0] key,
  output logic [31:0] hash
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

  // zlib's CRC-32 over the key bytes in order, each byte least significant
  // bit first. Row i holds the key bits that feed hash bit i in [95:0] and
  // its constant, from the initial value and the final inversion, in [96].
  function automatic logic [31:0][96:0] crc_matrix();
    logic [31:0][96:0] state;
    logic [96:0] feedback;
    for (int i = 0; i < 32; i++) begin
      state[i] = {1'b1, 96'b0};
    end
    for (int j = 0; j < 96; j++) begin
      feedback = state[0];
      feedback[j] = ~feedback[j];
      for (int i = 0; i < 31; i++) begin
        state[i] = state[i+1];
      end
      state[31] = '0;
      for (int i = 0; i < 32; i++) begin
        if (POLYNOMIAL[i]) begin
          state[i] = state[i] ^ feedback;
        end
      end
    end
    for (int i = 0; i < 32; i++) begin
      state[i][96] = ~state[i][96];
    end
    return state;
  endfunction

  localparam logic [31:0][96:0] MATRIX = crc_matrix();

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      hash[i] = ^(MATRIX[i][95:0] & key) ^ MATRIX[i][96];
    end
  end

endmodule

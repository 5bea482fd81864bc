module rsm_replay_port
  import rsm_pkg::*;
(
  input  logic clk,
  input  logic test_enable,
  input  logic core_hold,
  input  logic core_reset,
  input  logic request_valid,
  output logic request_ready,
  input  logic [8:0] request_handle,
  output logic [8:0] replay_req_handle,
  output logic replay_req_valid,
  input  logic replay_req_ready,
  input  logic [255:0] replay_tdata,
  input  logic [31:0] replay_tkeep,
  input  logic replay_tlast,
  input  logic [63:0] replay_tuser,
  input  logic replay_tvalid,
  output logic replay_tready,
  output logic header_valid,
  input  logic header_ready,
  output segment_t header,
  output logic payload_valid,
  input  logic payload_ready,
  output beat_t payload
);

  // replay requests
  logic request_busy;

  rsm_skid #(
    .WIDTH(9)
  ) request_skid (
    .clk(clk),
    .clk_free(clk),
    .reset(core_reset),
    .hold(core_hold),
    .in_valid(request_valid),
    .in_ready(request_ready),
    .in_data(request_handle),
    .out_valid(replay_req_valid),
    .out_ready(replay_req_ready),
    .out_data(replay_req_handle),
    .busy(request_busy)
  );

  // input register
  logic  input_valid;
  beat_t input_beat;
  logic  transfer;

  assign transfer = replay_tvalid && replay_tready;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= transfer;
    end
  end

  // the input register loads in every cycle with replay_tready high, so that
  // replay_tvalid reaches only the valid flag
  always_ff @(posedge clk) begin
    if (replay_tready) begin
      input_beat.data <= replay_tdata;
      input_beat.keep <= replay_tkeep;
      input_beat.last <= replay_tlast;
      input_beat.error <= 1'b0;
    end
  end

  // two-entry skid behind the input register
  beat_t [1:0] skid;
  logic [1:0]  skid_count;
  logic [1:0]  skid_count_next;
  logic        skid_read;
  logic        skid_write;
  logic        skid_empty;
  logic        push;
  logic        skid_pop;
  logic        pop;

  assign skid_empty = skid_count == 2'd0;
  assign payload = skid_empty ? input_beat : skid[skid_read];
  assign payload_valid = (input_valid || !skid_empty) && !core_hold;
  assign pop = payload_valid && payload_ready;

  // the input beat goes straight out when the skid is empty
  assign push = input_valid && !(skid_empty && pop);
  assign skid_pop = pop && !skid_empty;
  assign skid_count_next = skid_count + {1'b0, push} - {1'b0, skid_pop};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      skid_count <= 2'd0;
      skid_read <= 1'b0;
      skid_write <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      if (skid_pop) begin
        skid_read <= !skid_read;
      end
      if (push) begin
        skid_write <= !skid_write;
      end
    end
  end

  for (genvar k = 0; k < 2; k++) begin : slot
    always_ff @(posedge clk) begin
      if (push && skid_write == 1'(k)) begin
        skid[k] <= input_beat;
      end
    end
  end

  // header register, loaded from replay_tuser by the first beat's transfer
  logic        expect_first;
  logic        header_busy;
  logic        header_free_next;
  logic [63:0] header_user;
  logic        first_transfer;

  assign first_transfer = transfer && expect_first;
  assign header_free_next = !first_transfer && !(header_busy && !(header_valid && header_ready));

  always_ff @(posedge clk) begin
    if (core_reset) begin
      expect_first <= 1'b1;
      header_busy <= 1'b0;
    end else begin
      if (transfer) begin
        expect_first <= replay_tlast;
      end
      header_busy <= !header_free_next;
    end
  end

  // likewise the header register loads while a first beat may arrive, which
  // replay_tready allows only with the register free, and holds from the
  // first beat's transfer on
  always_ff @(posedge clk) begin
    if (replay_tready && expect_first) begin
      header_user <= replay_tuser;
    end
  end

  // tready is a flop, so a beat may still arrive in the cycle after it
  // falls; it stays high only while the skid has room for both, and a
  // first beat also needs a free header register
  logic [1:0] skid_claim;
  logic       next_first;

  assign skid_claim = skid_count_next + {1'b0, transfer};
  assign next_first = transfer ? replay_tlast : expect_first;

  always_ff @(posedge clk) begin
    if (core_reset || core_hold) begin
      replay_tready <= 1'b0;
    end else begin
      replay_tready <= (skid_claim <= 2'd1) && (!next_first || header_free_next);
    end
  end

  assign header_valid = header_busy && !core_hold;

  // tuser: handle, connection, sequence, length
  assign header.source = SOURCE_REPLAY;
  assign header.port = header_user[54];
  assign header.index = header_user[53:46];
  assign header.signature = '0;
  assign header.sequence_number = header_user[45:14];
  assign header.length = header_user[13:0];
  assign header.handle = header_user[63:55];

endmodule

module rsm_ingress_rx (
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  input  logic         core_rst_n,
  input  logic         test_enable,
  input  logic         read_active,
  input  logic [127:0] rx_tdata,
  input  logic [15:0]  rx_tkeep,
  input  logic         rx_tlast,
  input  logic         rx_tuser,
  input  logic         rx_tvalid,
  output logic         rx_tready,
  output logic         write_clk,
  output logic         write_reset,
  output logic         write_enable,
  output logic [263:0] write_data,
  input  logic         write_full,
  input  logic         write_empty
);

  // reset synchronizers
  logic rx_reset;
  logic core_reset;
  logic read_active_sync;

  rsm_reset_sync rx_reset_sync (
    .clk(rx_clk),
    .reset_n(rx_rst_n),
    .reset(rx_reset)
  );

  rsm_reset_sync core_reset_sync (
    .clk(rx_clk),
    .reset_n(core_rst_n),
    .reset(core_reset)
  );

  rsm_sync read_active_synchronizer (
    .clk(rx_clk),
    .in(read_active),
    .out(read_active_sync)
  );

  // ready falls at the edge that sees the stop and the logic behind it
  // resets one edge later, so the beat taken in the last ready cycle never
  // lands in a flop that is in reset
  logic stop;
  logic logic_reset;

  assign stop = rx_reset | core_reset | ~read_active_sync;

  always_ff @(posedge rx_clk) begin
    logic_reset <= stop;
  end

  assign write_reset = logic_reset;

  // gated clock of the wide registers
  // the data registers, the skid buffer, the widener and the FIFO entries
  // load only while a beat is offered or held, and the flags and pointers
  // that open the gate stay on rx_clk
  logic in_valid;
  logic tready;
  logic skid_filled;
  logic capture_enable;

  assign capture_enable = (rx_tvalid & tready) | in_valid | skid_filled;

  rsm_clock_gate capture_gate (
    .clk(rx_clk),
    .enable(capture_enable),
    .test_enable(test_enable),
    .gated_clk(write_clk)
  );

  // input registers
  logic [127:0] in_data;
  logic [15:0]  in_keep;
  logic         in_last;
  logic         in_user;

  always_ff @(posedge write_clk) begin
    in_data <= rx_tdata;
    in_keep <= rx_tkeep;
    in_last <= rx_tlast;
    in_user <= rx_tuser;
  end

  always_ff @(posedge rx_clk) begin
    if (logic_reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= rx_tvalid & tready;
    end
  end

  assign rx_tready = tready;

  // packet tracking across a core reset
  // a core reset stops the stream without resetting the MAC, so the rest of
  // an interrupted packet is discarded up to its tlast once ready returns.
  logic in_packet;
  logic discard;

  always_ff @(posedge rx_clk) begin
    if (rx_reset) begin
      in_packet <= 1'b0;
    end else if (in_valid) begin
      in_packet <= ~in_last;
    end
  end

  always_ff @(posedge rx_clk) begin
    if (rx_reset) begin
      discard <= 1'b0;
    end else if (logic_reset) begin
      discard <= in_valid ? ~in_last : in_packet;
    end else if (in_valid && in_last) begin
      discard <= 1'b0;
    end
  end

  // byte count of a beat, whose keep is contiguous from lane 0
  logic       in_hold;
  logic [4:0] in_count;

  assign in_hold = in_valid & ~discard;

  always_comb begin
    in_count = '0;
    for (int i = 0; i < 16; i++) begin
      if (in_keep[i]) begin
        in_count = 5'(i + 1);
      end
    end
  end

  // two-entry skid buffer, fields {user, last, count, data}
  logic [134:0]      in_beat;
  logic [1:0][134:0] skid;
  logic [1:0]        skid_count;
  logic [1:0]        skid_count_next;
  logic [134:0]      head;
  logic              head_valid;
  logic              head_last;
  logic              head_user;
  logic [4:0]        head_count;
  logic [127:0]      head_data;
  logic              pop;
  logic              skid_pop;
  logic              in_push;
  logic [1:0]        push_slot;

  assign in_beat = {in_user, in_last, in_count, in_data};
  // skid_filled is a flop beside the count, because it selects the
  // head for every bit of the FIFO's write data
  assign head = skid_filled ? skid[0] : in_beat;
  assign head_valid = skid_filled | in_hold;
  assign head_user = head[134];
  assign head_last = head[133];
  assign head_count = head[132:128];
  assign head_data = head[127:0];

  assign skid_pop = pop & skid_filled;
  assign in_push = in_hold & ~(pop & ~skid_filled);
  assign push_slot = skid_count - {1'b0, skid_pop};
  assign skid_count_next = push_slot + {1'b0, in_push};

  always_ff @(posedge write_clk) begin
    if (skid_pop) begin
      skid[0] <= skid[1];
    end
    if (in_push && push_slot == 2'd0) begin
      skid[0] <= in_beat;
    end
    if (in_push && push_slot == 2'd1) begin
      skid[1] <= in_beat;
    end
  end

  always_ff @(posedge rx_clk) begin
    if (logic_reset) begin
      skid_count <= '0;
      skid_filled <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      skid_filled <= skid_count_next != 2'd0;
    end
  end

  // 128-to-256 widening
  // a packet that ends in a lower half is written with that beat in both
  // halves, and the byte count marks the upper half empty.
  logic [127:0] low_data;
  logic         low_valid;
  logic         needs_write;
  logic [5:0]   word_count;

  assign needs_write = low_valid | head_last;
  assign pop = head_valid & (~needs_write | ~write_full);
  assign write_enable = head_valid & needs_write & ~write_full & ~logic_reset;
  assign word_count = low_valid ? 6'd16 + {1'b0, head_count} : {1'b0, head_count};
  assign write_data = {head_user, head_last, word_count, head_data, low_valid ? low_data : head_data};

  always_ff @(posedge rx_clk) begin
    if (logic_reset) begin
      low_valid <= 1'b0;
    end else if (pop) begin
      low_valid <= ~low_valid & ~head_last;
    end
  end

  always_ff @(posedge write_clk) begin
    if (pop && !low_valid && !head_last) begin
      low_data <= head_data;
    end
  end

  // ready
  // the skid takes the beat in the input register and the one accepted in
  // the cycle in which ready falls, so ready stays high only while at most
  // one beat is left waiting after this cycle.
  logic       open;
  logic [1:0] occupancy;
  logic       room;

  always_ff @(posedge rx_clk) begin
    if (logic_reset) begin
      open <= 1'b0;
    end else if (write_empty) begin
      open <= 1'b1;
    end
  end

  assign occupancy = skid_count + {1'b0, in_hold};
  assign room = ({1'b0, occupancy} + {2'b0, tready}) <= ({2'b0, pop} + 3'd1);

  always_ff @(posedge rx_clk) begin
    tready <= ~stop & ~logic_reset & open & room;
  end

endmodule

module rsm_parser
  import rsm_pkg::*;
#(
  parameter logic PORT = 1'b0
) (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         core_hold,
  input  logic         cut,
  input  logic [15:0]  fcip_port,
  input  logic [263:0] read_data,
  input  logic         read_empty,
  output logic         read_enable,
  output logic         header_valid,
  output logic         header_valid_next,
  input  logic         header_ready,
  output segment_t     header,
  output logic         word_valid,
  output logic [255:0] word_data,
  output logic [5:0]   word_count,
  output logic         word_last,
  output logic         word_bad,
  output logic [9:0]   word_index,
  output logic         word_before_end,
  output logic         word_at_end,
  output logic         word_tcp,
  output logic         word_accept,
  input  logic         word_ready,
  output logic         word_consume,
  output logic [7:0]   payload_offset,
  output logic [16:0]  ip_last,
  output logic [9:0]   ip_next_word,
  output logic         start_carry,
  output logic [4:0]   rotation,
  output logic [15:0][4:0] lane_rotation,
  output logic         busy,
  output logic         segment_event,
  output logic         drop_event,
  output logic         short_event,
  output logic         cut_event
);

  // FIFO word fields
  logic [255:0] read_bytes;
  logic [5:0]   read_count;
  logic         read_last;
  logic         read_error;
  logic [7:0]   current [32];
  logic [7:0]   stored [32];
  logic [7:0]   window [64];

  assign read_bytes = read_data[255:0];
  assign read_count = read_data[261:256];
  assign read_last = read_data[262];
  assign read_error = read_data[263];

  // window of the word register (bytes 0 to 31) and the word being read
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      current[i] = read_bytes[8*i +: 8];
      stored[i] = word_data[8*i +: 8];
      window[i] = word_data[8*i +: 8];
      window[32+i] = read_bytes[8*i +: 8];
    end
  end

  // read control
  logic       header_busy;
  logic       header_transfer;
  logic [9:0] read_index;
  logic       word_decide;
  logic       word_error;

  // a TCP word waits while the header register is full at the start of
  // the cycle, so that header_ready reaches only the header flag and never
  // the wide word and payload enables
  assign header_transfer = header_valid & header_ready & ~core_hold;
  assign header_busy = header_valid & ~header_transfer;
  assign word_consume = word_valid & word_ready & ~core_hold & ~cut & ~(word_tcp & header_valid);
  assign read_enable = ~read_empty & ~core_hold & ~cut & (~word_valid | word_consume);

  // TCP header position, from word 0 as it is read
  // the TCP fields are taken when the word holding the data offset byte
  // (word 1 or 2) is read, from that word and the one before it. The TCP
  // offset is 2 modulo 4 with or without a tag, so field byte k sits at
  // window byte 4 * select + 22 + k.
  logic       vlan_now;
  logic [6:0] offset_plain;
  logic [6:0] offset_vlan;
  logic [6:0] tcp_offset_now;
  logic       second_word_now;
  logic [2:0] select_now;

  assign vlan_now = current[12] == 8'h81 && current[13] == 8'h00;
  assign offset_plain = 7'd14 + {1'b0, current[14][3:0], 2'b00};
  assign offset_vlan = 7'd18 + {1'b0, current[18][3:0], 2'b00};
  assign tcp_offset_now = vlan_now ? offset_vlan : offset_plain;
  assign second_word_now = tcp_offset_now >= 7'd52;
  assign select_now = second_word_now ? 3'((tcp_offset_now - 7'd52) >> 2) : 3'((tcp_offset_now - 7'd20) >> 2);

  // only the upper bits of the offset and of the payload offset are
  // stored, since both are 2 modulo 4 and synthesis would drop flops that
  // load a constant
  logic       vlan;
  logic [6:2] tcp_offset_upper;
  logic [6:0] tcp_offset;
  logic       second_word;
  logic [2:0] select;
  logic [9:0] tcp_index;

  always_ff @(posedge clk) begin
    if (read_enable && read_index == 10'd0) begin
      vlan <= vlan_now;
      tcp_offset_upper <= tcp_offset_now[6:2];
      second_word <= second_word_now;
      select <= select_now;
    end
  end

  assign tcp_offset = {tcp_offset_upper, 2'b10};
  assign tcp_index = second_word ? 10'd2 : 10'd1;

  // IP addresses, from word 1 as it is read
  logic [7:0][7:0] address;

  always_ff @(posedge clk) begin
    if (read_enable && read_index == 10'd1) begin
      for (int k = 0; k < 8; k++) begin
        address[k] <= vlan ? window[30+k] : window[26+k];
      end
    end
  end

  // TCP fields, from the TCP word as it is read
  logic [7:0] candidate [13][8];
  logic [7:0] field [13];
  logic [7:0] payload_offset_now;
  logic [7:2] payload_offset_upper;

  always_comb begin
    for (int k = 0; k < 13; k++) begin
      for (int s = 0; s < 8; s++) begin
        candidate[k][s] = window[4*s+22+k];
      end
      field[k] = candidate[k][select];
    end
  end

  assign payload_offset_now = {1'b0, tcp_offset} + {2'b00, field[12][7:4], 2'b00};

  // the first payload beat is formed with word (P + R) / 32, and the carry
  // into bit 5 of P + R is the borrow of the rotation's subtraction
  logic [5:0] rotation_now;
  logic       port_match_now;

  assign rotation_now = {1'b0, field[7][4:0]} - {1'b0, payload_offset_now[4:0]};
  assign port_match_now = {field[0], field[1]} == fcip_port || {field[2], field[3]} == fcip_port;

  logic [15:0] source_port;
  logic [15:0] destination_port;
  logic [31:0] sequence_number;
  logic [3:0]  data_offset;
  logic        port_match;

  always_ff @(posedge clk) begin
    if (read_enable && read_index == tcp_index) begin
      source_port <= {field[0], field[1]};
      destination_port <= {field[2], field[3]};
      sequence_number <= {field[4], field[5], field[6], field[7]};
      data_offset <= field[12][7:4];
      payload_offset_upper <= payload_offset_now[7:2];
      rotation <= rotation_now[4:0];
      start_carry <= rotation_now[5];
      port_match <= port_match_now;
    end
  end

  assign payload_offset = {payload_offset_upper, 2'b10};

  // the rotation selects the aligner's shifts over 64 window bytes, so each
  // group of four bytes gets its own copy, kept apart in synthesis
  for (genvar g = 0; g < 16; g++) begin : rotation_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (read_enable && read_index == tcp_index) begin
        lane_rotation[g] <= rotation_now[4:0];
      end
    end
  end

  // word register
  // the word's place against the IP end is found as it is read, from the
  // IP end that word 0 gives when it leaves the word register in the same
  // cycle, so that the payload mask starts from flops. A word is read only
  // while the word register is empty or consumed, so a valid word 0 there
  // is leaving.
  logic [16:0] ip_last_now;
  logic [16:0] ip_last_seen;

  assign ip_last_seen = word_valid && word_index == 10'd0 ? ip_last_now : ip_last;

  always_ff @(posedge clk) begin
    if (read_enable) begin
      word_data <= read_bytes;
      word_count <= read_count;
      word_last <= read_last;
      word_error <= read_error;
      word_index <= read_index;
      word_before_end <= {2'b00, read_index} < ip_last_seen[16:5];
      word_at_end <= {2'b00, read_index} == ip_last_seen[16:5];
      word_tcp <= read_index != 10'd0 && read_index == tcp_index;
      word_decide <= read_index == 10'd0 ? read_last : (read_index == tcp_index || (read_last && read_index < tcp_index));
    end
  end

  // the next index is worked out beside read_enable, which only selects it
  logic [9:0] read_index_next;

  assign read_index_next = read_last ? 10'd0 : (read_index != 10'h3FF) ? read_index + 10'd1 : read_index;

  always_ff @(posedge clk) begin
    if (core_reset || cut) begin
      word_valid <= 1'b0;
      read_index <= '0;
    end else begin
      if (read_enable) begin
        word_valid <= 1'b1;
      end else if (word_consume) begin
        word_valid <= 1'b0;
      end
      if (read_enable) begin
        read_index <= read_index_next;
      end
    end
  end

  // Ethernet and IPv4 checks, on word 0 in the word register
  logic [15:0] ether_type;
  logic [7:0]  version_ihl;
  logic [15:0] total_length;
  logic [15:0] fragment;
  logic [7:0]  protocol;
  logic        ip_ok_now;
  logic        runt_now;
  logic        ip_ok;
  logic        runt;
  logic [16:0] tcp_length;
  logic [16:0] tcp_length_now;
  logic [15:0] length_fits_now;
  logic [15:0] length_fits;
  logic        ip_checked;
  logic        runt_checked;

  assign ether_type = vlan ? {stored[16], stored[17]} : {stored[12], stored[13]};
  assign version_ihl = vlan ? stored[18] : stored[14];
  assign total_length = vlan ? {stored[20], stored[21]} : {stored[16], stored[17]};
  assign fragment = vlan ? {stored[24], stored[25]} : {stored[20], stored[21]};
  assign protocol = vlan ? stored[27] : stored[23];
  assign ip_ok_now = ether_type == 16'h0800 && version_ihl[7:4] == 4'd4 && version_ihl[3:0] >= 4'd5 && fragment[13:0] == 14'd0 && protocol == 8'd6;
  assign runt_now = word_last && word_count < (vlan ? 6'd28 : 6'd24);
  assign tcp_length_now = {1'b0, total_length} - {11'b0, version_ihl[3:0], 2'b00};
  assign ip_last_now = {1'b0, total_length} + (vlan ? 17'd17 : 17'd13);

  // the payload length check is made here for every data offset, so that
  // the TCP word only selects its result. L is 1 to 16383 when the total
  // length exceeds the header bytes H by at most 16383, and H is below 128,
  // so each test is a 7-bit comparison.
  always_comb begin
    for (int d = 0; d < 16; d++) begin
      logic [6:0] header_bytes;
      header_bytes = 7'(4 * (int'(version_ihl[3:0]) + d));
      length_fits_now[d] = (total_length[15:7] != 9'd0 || total_length[6:0] > header_bytes)
                        && (total_length[15:14] == 2'b00
                            || (total_length[15:14] == 2'b01 && total_length[13:7] == 7'd0 && total_length[6:0] < header_bytes));
    end
  end

  always_ff @(posedge clk) begin
    if (word_consume && word_index == 10'd0) begin
      ip_ok <= ip_ok_now;
      runt <= runt_now;
      ip_last <= ip_last_now;
      ip_next_word <= 10'(({1'b0, total_length} + (vlan ? 17'd49 : 17'd45)) >> 5);
      tcp_length <= tcp_length_now;
      length_fits <= length_fits_now;
    end
  end

  assign ip_checked = (word_index == 10'd0) ? ip_ok_now : ip_ok;
  assign runt_checked = (word_index == 10'd0) ? runt_now : runt;

  // packet end before the IP total length, or a MAC error
  logic [15:0] word_end;

  assign word_end = {word_index, 5'b0} + {10'b0, word_count};
  assign word_bad = word_last & (word_error | ({1'b0, word_end} <= ip_last));

  // segment checks, in the cycle after the TCP word is read
  logic [6:0]  tcp_end;
  logic [16:0] payload_length;
  logic        length_ok;
  logic        tcp_ok;
  logic        complete;
  logic        drop;
  logic        decision;

  assign tcp_end = tcp_offset + 7'd12;
  assign payload_length = tcp_length - {11'b0, data_offset, 2'b00};
  assign length_ok = length_fits[data_offset];
  assign tcp_ok = data_offset >= 4'd5 && port_match && length_ok;
  assign complete = !(word_last && word_count <= {1'b0, tcp_end[4:0]});
  assign word_accept = word_tcp & ip_checked & complete & tcp_ok;
  assign drop = ~runt_checked & (~ip_checked | (word_tcp & complete & ~tcp_ok));
  assign decision = word_consume & word_decide;

  assign segment_event = decision & word_accept;
  assign drop_event = decision & drop;
  assign short_event = decision & ~word_accept & ~drop;

  // packet read but not yet decided
  logic parse_open;

  always_ff @(posedge clk) begin
    if (core_reset || cut) begin
      parse_open <= 1'b0;
    end else if (read_enable && read_index == 10'd0) begin
      parse_open <= 1'b1;
    end else if (decision) begin
      parse_open <= 1'b0;
    end
  end

  assign cut_event = cut & parse_open;

  // connection hash over {source IP, destination IP, source port, destination port}
  logic [95:0] key;
  logic [31:0] hash;

  assign key = {destination_port[7:0], destination_port[15:8], source_port[7:0], source_port[15:8], address};

  rsm_hash connection_hash (
    .key(key),
    .hash(hash)
  );

  // header register
  // its data loads with every TCP word that passes, which is safe because a
  // TCP word passes only while the register is free.
  logic        header_load;
  logic [31:0] header_hash;
  logic [31:0] header_sequence;
  logic [13:0] header_length;

  assign header_load = word_consume & word_tcp & word_accept;
  assign header_valid_next = header_busy | header_load;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      header_valid <= 1'b0;
    end else begin
      header_valid <= header_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (word_consume && word_tcp) begin
      header_hash <= hash;
      header_sequence <= sequence_number;
      header_length <= payload_length[13:0];
    end
  end

  always_comb begin
    header.source = {1'b0, PORT};
    header.port = PORT;
    header.index = header_hash[7:0];
    header.signature = header_hash[31:8];
    header.sequence_number = header_sequence;
    header.length = header_length;
    header.handle = '0;
  end

  assign busy = word_valid | parse_open | (read_index != 10'd0) | header_valid;

endmodule

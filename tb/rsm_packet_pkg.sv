`timescale 1ns/1ps

package rsm_packet_pkg;

  typedef logic [7:0] byte_queue_t[$];

  localparam int FCIP_HEADER_BYTES = 28;
  localparam int FC_HEADER_BYTES = 24;
  localparam int FRAME_OVERHEAD_BYTES = 64;
  localparam int MAX_FC_PAYLOAD = 2112;
  localparam logic [15:0] FCIP_PORT = 16'd3225;

  // common start and end of frame codes
  localparam logic [7:0] SOF_I3 = 8'h2e;
  localparam logic [7:0] SOF_N3 = 8'h36;
  localparam logic [7:0] EOF_N = 8'h41;
  localparam logic [7:0] EOF_T = 8'h42;

  // frame corruptions
  localparam int CORRUPT_NONE = 0;
  localparam int CORRUPT_CRC = 1;
  localparam int CORRUPT_SOF = 2;
  localparam int CORRUPT_EOF = 3;
  localparam int CORRUPT_FCIP = 4;

  // crc-32 as zlib computes it
  logic [31:0] crc_table[256];
  bit crc_table_ready = 1'b0;

  function automatic void crc_table_build();
    logic [31:0] value;
    for (int i = 0; i < 256; i++) begin
      value = 32'(i);
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        value = value[0] ? ((value >> 1) ^ 32'hedb88320) : (value >> 1);
      end
      crc_table[i] = value;
    end
    crc_table_ready = 1'b1;
  endfunction

  function automatic logic [31:0] crc_update(logic [31:0] state, logic [7:0] data);
    return (state >> 8) ^ crc_table[(state[7:0] ^ data)];
  endfunction

  function automatic logic [31:0] crc32(const ref byte_queue_t data, input int from, input int count);
    logic [31:0] state;
    if (!crc_table_ready) crc_table_build();
    state = 32'hffffffff;
    for (int i = from; i < from + count; i++) begin
      state = crc_update(state, data[i]);
    end
    return ~state;
  endfunction

  function automatic logic [31:0] tuple_hash(logic [31:0] source_ip, logic [31:0] destination_ip,
                                             logic [15:0] source_port, logic [15:0] destination_port);
    byte_queue_t tuple;
    for (int i = 3; i >= 0; i--) tuple.push_back(source_ip[8*i+:8]);
    for (int i = 3; i >= 0; i--) tuple.push_back(destination_ip[8*i+:8]);
    for (int i = 1; i >= 0; i--) tuple.push_back(source_port[8*i+:8]);
    for (int i = 1; i >= 0; i--) tuple.push_back(destination_port[8*i+:8]);
    return crc32(tuple, 0, 12);
  endfunction

  function automatic void push_word(ref byte_queue_t data, input logic [31:0] word);
    for (int i = 3; i >= 0; i--) data.push_back(word[8*i+:8]);
  endfunction

  function automatic void push_half(ref byte_queue_t data, input logic [15:0] half);
    data.push_back(half[15:8]);
    data.push_back(half[7:0]);
  endfunction

  // one FCIP-encapsulated frame within a connection's byte stream
  typedef struct {
    int start;
    int length;
    int corruption;
  } frame_record_t;

  // byte stream of one TCP connection direction, as the sender writes it
  class connection_stream;
    int port;
    logic [31:0] source_ip;
    logic [31:0] destination_ip;
    logic [15:0] source_port;
    logic [15:0] destination_port;
    logic [31:0] initial_sequence;
    logic [31:0] hash;
    logic [8:0] tid;
    byte_queue_t bytes;
    frame_record_t frames[$];
    string name;

    function new(string name, int port, logic [31:0] source_ip, logic [31:0] destination_ip,
                 logic [15:0] source_port, logic [15:0] destination_port, logic [31:0] initial_sequence);
      this.name = name;
      this.port = port;
      this.source_ip = source_ip;
      this.destination_ip = destination_ip;
      this.source_port = source_port;
      this.destination_port = destination_port;
      this.initial_sequence = initial_sequence;
      hash = tuple_hash(source_ip, destination_ip, source_port, destination_port);
      tid = {port[0], hash[7:0]};
    endfunction

    function int size();
      return bytes.size();
    endfunction

    function logic [31:0] sequence_at(int offset);
      return initial_sequence + 32'(offset);
    endfunction

    // appends one encapsulated FC frame with payload_bytes of FC payload (a multiple of 4)
    function void add_frame(int payload_bytes, int corruption = CORRUPT_NONE,
                            logic [7:0] sof = SOF_N3, logic [7:0] eof = EOF_T);
      frame_record_t record;
      int words;
      int crc_from;
      logic [31:0] crc;
      logic [15:0] flags_length;
      logic [7:0] sof_code;
      logic [7:0] eof_code;

      words = 16 + payload_bytes / 4;
      record.start = bytes.size();
      record.length = words * 4;
      record.corruption = corruption;

      // encapsulation header
      push_word(bytes, 32'h0101fefe);
      push_word(bytes, 32'h0101fefe);
      push_word(bytes, (corruption == CORRUPT_FCIP) ? 32'h0000fffe : 32'h0000ffff);
      flags_length = {6'd0, 10'(words)};
      push_half(bytes, flags_length);
      push_half(bytes, ~flags_length);
      push_word(bytes, $urandom());
      push_word(bytes, $urandom());
      push_word(bytes, 32'h0);

      // start of frame word
      sof_code = sof;
      push_word(bytes, {sof_code, sof_code, ~sof_code, (corruption == CORRUPT_SOF) ? sof_code : ~sof_code});

      // FC header and payload
      crc_from = bytes.size();
      bytes.push_back(8'h06);
      push_half(bytes, 16'h0102);
      bytes.push_back(8'(words));
      for (int i = 4; i < FC_HEADER_BYTES + payload_bytes; i++) begin
        bytes.push_back(8'($urandom()));
      end
      crc = crc32(bytes, crc_from, FC_HEADER_BYTES + payload_bytes);
      if (corruption == CORRUPT_CRC) crc = crc ^ 32'h00010000;
      for (int i = 0; i < 4; i++) bytes.push_back(crc[8*i+:8]);

      // end of frame word
      eof_code = eof;
      push_word(bytes, {eof_code, eof_code, ~eof_code, (corruption == CORRUPT_EOF) ? eof_code : ~eof_code});

      frames.push_back(record);
    endfunction

    // bytes that are not a frame, for loss and resync cases
    function void add_filler(int count, logic [7:0] value = 8'h00, bit random_bytes = 1'b1);
      for (int i = 0; i < count; i++) begin
        bytes.push_back(random_bytes ? 8'($urandom()) : value);
      end
    endfunction

    // a false header: encapsulation words that pass the complement check, then no valid frame
    function void add_false_header(int words_claimed, int filler_bytes);
      logic [15:0] flags_length;
      push_word(bytes, 32'h0101fefe);
      push_word(bytes, 32'h0101fefe);
      push_word(bytes, 32'h0000ffff);
      flags_length = {6'd0, 10'(words_claimed)};
      push_half(bytes, flags_length);
      push_half(bytes, ~flags_length);
      add_filler(filler_bytes);
    endfunction

    // delivery history, for the replayed flag
    bit parked[];
    byte unsigned live_copies[];

    function void grow_history();
      if (parked.size() < bytes.size()) begin
        parked = new[bytes.size()](parked);
        live_copies = new[bytes.size()](live_copies);
      end
    endfunction

    function void sent_live(int offset, int length);
      grow_history();
      for (int i = offset; i < offset + length; i++) begin
        if (live_copies[i] != 8'hff) live_copies[i]++;
      end
    endfunction

    function void was_parked(int offset, int length);
      grow_history();
      for (int i = offset; i < offset + length; i++) parked[i] = 1'b1;
    endfunction

    // 0 or 1 when the replayed flag is known, 2 when either value is right
    function int replayed(int from, int count);
      int result;
      grow_history();
      result = 0;
      for (int i = from; i < from + count; i++) begin
        if (parked[i] && live_copies[i] <= 1) return 1;
        if (parked[i]) result = 2;
      end
      return result;
    endfunction

    // index of the first frame that starts at or after offset
    function int frame_at_or_after(int offset);
      for (int i = 0; i < frames.size(); i++) begin
        if (frames[i].start >= offset) return i;
      end
      return frames.size();
    endfunction
  endclass

  // packet options
  typedef struct {
    bit vlan;
    logic [15:0] vlan_tci;
    int ip_option_words;
    int tcp_option_words;
    bit reverse;
    logic [15:0] ethertype;
    logic [7:0] protocol;
    bit fragment;
    int truncate_bytes;
    int pad_bytes;
  } packet_options_t;

  function automatic packet_options_t default_options();
    packet_options_t options;
    options.vlan = 1'b0;
    options.vlan_tci = 16'h0064;
    options.ip_option_words = 0;
    options.tcp_option_words = 0;
    options.reverse = 1'b0;
    options.ethertype = 16'h0800;
    options.protocol = 8'd6;
    options.fragment = 1'b0;
    options.truncate_bytes = 0;
    options.pad_bytes = 0;
    return options;
  endfunction

  function automatic int header_bytes(packet_options_t options);
    return 14 + (options.vlan ? 4 : 0) + 20 + 4 * options.ip_option_words + 20 + 4 * options.tcp_option_words;
  endfunction

  function automatic logic [15:0] ones_sum(const ref byte_queue_t data, input int from, input int count,
                                           input logic [31:0] start);
    logic [31:0] sum;
    sum = start;
    for (int i = 0; i < count; i += 2) begin
      sum += {data[from + i], (i + 1 < count) ? data[from + i + 1] : 8'h00};
    end
    while (sum[31:16] != 0) sum = sum[15:0] + sum[31:16];
    return sum[15:0];
  endfunction

  // Ethernet frame (without FCS) for stream bytes [offset, offset + length) of a connection
  function automatic byte_queue_t build_packet(connection_stream connection, int offset, int length,
                                               packet_options_t options, logic [15:0] fcip_port = FCIP_PORT);
    byte_queue_t packet;
    int ip_start;
    int tcp_start;
    int ip_header_length;
    int tcp_header_length;
    int total_length;
    logic [15:0] checksum;
    logic [31:0] pseudo;
    logic [15:0] source_port;
    logic [15:0] destination_port;

    source_port = connection.source_port;
    destination_port = connection.destination_port;
    ip_header_length = 20 + 4 * options.ip_option_words;
    tcp_header_length = 20 + 4 * options.tcp_option_words;
    total_length = ip_header_length + tcp_header_length + length;

    // Ethernet header
    push_half(packet, 16'h0200);
    push_word(packet, {8'h00, 7'h00, connection.port[0], 8'h0a, 8'h01});
    push_half(packet, 16'h0200);
    push_word(packet, {8'h00, 7'h00, connection.port[0], 8'h0b, 8'h02});
    if (options.vlan) begin
      push_half(packet, 16'h8100);
      push_half(packet, options.vlan_tci);
    end
    push_half(packet, options.ethertype);

    // IPv4 header
    ip_start = packet.size();
    packet.push_back({4'h4, 4'(ip_header_length / 4)});
    packet.push_back(8'h00);
    push_half(packet, 16'(total_length));
    push_half(packet, 16'($urandom()));
    push_half(packet, options.fragment ? 16'h2000 : 16'h4000);
    packet.push_back(8'd64);
    packet.push_back(options.protocol);
    push_half(packet, 16'h0000);
    push_word(packet, connection.source_ip);
    push_word(packet, connection.destination_ip);
    for (int i = 0; i < options.ip_option_words; i++) begin
      push_word(packet, (i == options.ip_option_words - 1) ? 32'h01010100 : 32'h01010101);
    end
    checksum = ~ones_sum(packet, ip_start, ip_header_length, 32'h0);
    packet[ip_start + 10] = checksum[15:8];
    packet[ip_start + 11] = checksum[7:0];

    // TCP header
    tcp_start = packet.size();
    push_half(packet, source_port);
    push_half(packet, destination_port);
    push_word(packet, connection.sequence_at(offset));
    push_word(packet, 32'h00000001);
    packet.push_back({4'(tcp_header_length / 4), 4'h0});
    packet.push_back(8'h18);
    push_half(packet, 16'hffff);
    push_half(packet, 16'h0000);
    push_half(packet, 16'h0000);
    for (int i = 0; i < options.tcp_option_words; i++) begin
      if (i == 0 && options.tcp_option_words >= 3) begin
        push_word(packet, 32'h0101080a);
      end else begin
        push_word(packet, (i < 3 && options.tcp_option_words >= 3) ? $urandom() : 32'h01010101);
      end
    end

    // payload
    for (int i = 0; i < length; i++) begin
      packet.push_back(connection.bytes[offset + i]);
    end

    // TCP checksum over the pseudo header
    pseudo = 32'(connection.source_ip[31:16]) + 32'(connection.source_ip[15:0])
           + 32'(connection.destination_ip[31:16]) + 32'(connection.destination_ip[15:0])
           + 32'(options.protocol) + 32'(tcp_header_length + length);
    checksum = ~ones_sum(packet, tcp_start, tcp_header_length + length, pseudo);
    packet[tcp_start + 16] = checksum[15:8];
    packet[tcp_start + 17] = checksum[7:0];

    // a truncated packet ends truncate_bytes before its IP total length
    if (options.truncate_bytes > 0) begin
      for (int i = 0; i < options.truncate_bytes && packet.size() > 1; i++) begin
        void'(packet.pop_back());
      end
      return packet;
    end

    // minimum frame padding, then any extra padding past the IP total length
    while (packet.size() < 60) packet.push_back(8'h00);
    for (int i = 0; i < options.pad_bytes; i++) packet.push_back(8'h5a);
    return packet;
  endfunction

endpackage

`timescale 1ns/1ps

module cartagena_rsm_tb;

  import rsm_packet_pkg::*;
  import rsm_scoreboard_pkg::*;

  // clocks
  real core_period = 1.024;
  real rx_a_period = 1.28;
  real rx_b_period = 1.2801;
  real ring_period = 10.0;

  logic core_clk = 1'b0;
  logic rx_a_clk = 1'b0;
  logic rx_b_clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.024;
    #0.2;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #0.37;
    forever #(rx_a_period / 2.0) rx_a_clk = ~rx_a_clk;
  end

  initial begin
    #0.91;
    forever #(rx_b_period / 2.0) rx_b_clk = ~rx_b_clk;
  end

  initial begin
    #1.3;
    forever #(ring_period / 2.0) ring_clk = ~ring_clk;
  end

  // resets
  logic core_rst_n = 1'b0;
  logic rx_a_rst_n = 1'b0;
  logic rx_b_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // MAC ports
  logic [127:0] rx_a_tdata = '0;
  logic [15:0]  rx_a_tkeep = '0;
  logic         rx_a_tlast = 1'b0;
  logic         rx_a_tuser = 1'b0;
  logic         rx_a_tvalid = 1'b0;
  logic         rx_a_tready;
  logic [127:0] rx_b_tdata = '0;
  logic [15:0]  rx_b_tkeep = '0;
  logic         rx_b_tlast = 1'b0;
  logic         rx_b_tuser = 1'b0;
  logic         rx_b_tvalid = 1'b0;
  logic         rx_b_tready;

  // egress
  logic [255:0] egress_tdata;
  logic [31:0]  egress_tkeep;
  logic         egress_tlast;
  logic [8:0]   egress_tid;
  logic [3:0]   egress_tuser;
  logic         egress_tvalid;
  logic         egress_tready = 1'b0;

  // park and replay
  logic [255:0] park_tdata;
  logic [31:0]  park_tkeep;
  logic         park_tlast;
  logic [64:0]  park_tuser;
  logic         park_tvalid;
  logic         park_tready = 1'b0;
  logic [8:0]   replay_req_handle;
  logic         replay_req_valid;
  logic         replay_req_ready = 1'b0;
  logic [255:0] replay_tdata = '0;
  logic [31:0]  replay_tkeep = '0;
  logic         replay_tlast = 1'b0;
  logic [63:0]  replay_tuser = '0;
  logic         replay_tvalid = 1'b0;
  logic         replay_tready;

  // ring and scan
  logic [15:0]  ring_in_data = '0;
  logic         ring_in_valid = 1'b0;
  logic [15:0]  ring_out_data;
  logic         ring_out_valid;
  logic         scan_en = 1'b0;
  logic [23:0]  scan_in = '0;
  logic [23:0]  scan_out;

  cartagena_rsm dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .rx_a_clk(rx_a_clk),
    .rx_a_rst_n(rx_a_rst_n),
    .rx_b_clk(rx_b_clk),
    .rx_b_rst_n(rx_b_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .rx_a_tdata(rx_a_tdata),
    .rx_a_tkeep(rx_a_tkeep),
    .rx_a_tlast(rx_a_tlast),
    .rx_a_tuser(rx_a_tuser),
    .rx_a_tvalid(rx_a_tvalid),
    .rx_a_tready(rx_a_tready),
    .rx_b_tdata(rx_b_tdata),
    .rx_b_tkeep(rx_b_tkeep),
    .rx_b_tlast(rx_b_tlast),
    .rx_b_tuser(rx_b_tuser),
    .rx_b_tvalid(rx_b_tvalid),
    .rx_b_tready(rx_b_tready),
    .egress_tdata(egress_tdata),
    .egress_tkeep(egress_tkeep),
    .egress_tlast(egress_tlast),
    .egress_tid(egress_tid),
    .egress_tuser(egress_tuser),
    .egress_tvalid(egress_tvalid),
    .egress_tready(egress_tready),
    .park_tdata(park_tdata),
    .park_tkeep(park_tkeep),
    .park_tlast(park_tlast),
    .park_tuser(park_tuser),
    .park_tvalid(park_tvalid),
    .park_tready(park_tready),
    .replay_req_handle(replay_req_handle),
    .replay_req_valid(replay_req_valid),
    .replay_req_ready(replay_req_ready),
    .replay_tdata(replay_tdata),
    .replay_tkeep(replay_tkeep),
    .replay_tlast(replay_tlast),
    .replay_tuser(replay_tuser),
    .replay_tvalid(replay_tvalid),
    .replay_tready(replay_tready),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "workload";
  int unsigned seed = 1;
  bit checking = 1'b0;
  int egress_ready_percent = 100;
  int park_ready_percent = 100;
  int request_ready_percent = 100;
  int replay_gap_percent = 0;
  int replay_latency = 6;
  bit line_rate_check = 1'b0;
  int line_rate_worst[2] = '{0, 0};
  longint line_rate_stalls[2] = '{0, 0};
  longint line_rate_total[2] = '{0, 0};
  longint line_rate_low[2] = '{0, 0};
  int line_rate_phases = 0;
  bit latency_tracking = 1'b0;
  bit ingress_exact = 1'b1;
  bit verbose = 1'b0;
  longint replay_stall_cycles = 0;
  longint measure_egress_beats = 0;
  longint replay_idle_cycles = 0;
  longint egress_block_until = 0;
  longint park_block_until = 0;
  longint request_block_until = 0;
  longint replay_block_until = 0;
  int replay_pause = 0;
  bit ring_response_timing = 1'b0;
  int ring_response_cycles = 0;
  longint last_activity = 0;

  // windows in which a port must not accept or offer a transfer
  bit rx_closed[2] = '{1'b0, 1'b0};
  bit core_closed = 1'b0;
  bit ring_closed = 1'b0;
  int core_close_edge = 4;

  // a core reset drops every output valid, whatever the ready
  longint core_reset_cycle = -100;

  function automatic bit in_core_reset();
    return core_closed || core_cycle - core_reset_cycle < 16;
  endfunction

  // connections by tid
  connection_stream owner[512];
  tid_scoreboard boards[512];

  initial begin
    for (int i = 0; i < 512; i++) begin
      owner[i] = null;
      boards[i] = new(i);
    end
  end

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  //
  // MAC drivers
  //

  typedef struct {
    logic [127:0] data;
    logic [15:0]  keep;
    logic         last;
    logic         user;
    int           idle_before;
    int           stream_from;
    int           stream_to;
    int           tag;
  } mac_beat_t;

  mac_beat_t mac_queue[2][$];
  real mac_credit[2] = '{0.0, 0.0};
  int mac_idle[2] = '{0, 0};
  bit mac_muted[2] = '{1'b0, 1'b0};
  bit mac_flush[2] = '{1'b0, 1'b0};
  bit mac_trim[2] = '{1'b0, 1'b0};
  bit mac_in_packet[2] = '{1'b0, 1'b0};
  int mac_stall[2] = '{0, 0};
  connection_stream latency_connection = null;
  real word_time[];

  // stream bytes of each 256-bit word in the ingress FIFOs, in write order, and the core cycle of the FIFO read
  // that took each byte of the latency connection
  int fifo_from[2][$];
  int fifo_to[2][$];
  longint read_cycle[];

  // expected ingress events per port: segment, dropped, error
  longint sent_segments[2] = '{0, 0};
  longint sent_dropped[2] = '{0, 0};
  longint sent_errors[2] = '{0, 0};

  // packets by tag, with the time their last beat was taken
  connection_stream packet_connection[$];
  int packet_offset[$];
  int packet_length[$];
  real packet_done[$];

  function automatic void mac_accept(int port, mac_beat_t beat);
    mac_in_packet[port] = !beat.last;
    if (beat.last && beat.tag >= 0) packet_done[beat.tag] = $realtime;
    if (rx_closed[port]) fail($sformatf("port %0d accepted a beat while its logic is in reset", port));
    if (latency_tracking) begin
      for (int i = beat.stream_from; i < beat.stream_to; i++) word_time[i] = $realtime;
    end
  endfunction

  task automatic mac_step(int port, logic ready, logic valid,
                          output logic next_valid, output mac_beat_t next_beat, output bit change);
    change = 1'b0;
    next_valid = valid;
    next_beat = '{default: '0};
    if (rx_closed[port] && ready === 1'b1) fail($sformatf("rx_%s_tready high while its logic is in reset (%0.3f ns)", port ? "b" : "a", $realtime));
    if (valid && ready && mac_queue[port].size() > 0) begin
      mac_accept(port, mac_queue[port].pop_front());
    end
    if (mac_flush[port]) begin
      mac_queue[port].delete();
      mac_idle[port] = 0;
      mac_flush[port] = 1'b0;
    end
    // a beat still offered stays offered, so the MAC finishes its packet as well
    if (mac_trim[port]) begin
      int keep;
      keep = 0;
      if (mac_in_packet[port] || (valid && !ready)) begin
        while (keep < mac_queue[port].size() && !mac_queue[port][keep].last) keep++;
        keep++;
      end
      while (mac_queue[port].size() > keep) void'(mac_queue[port].pop_back());
      mac_trim[port] = 1'b0;
    end
    if (mac_muted[port]) begin
      mac_stall[port] = 0;
      change = 1'b1;
      next_valid = 1'b0;
      return;
    end
    if (line_rate_check && ready !== 1'b1) line_rate_low[port]++;
    if (valid && !ready) begin
      mac_stall[port]++;
      if (line_rate_check) begin
        line_rate_stalls[port]++;
        if (mac_stall[port] > line_rate_worst[port]) line_rate_worst[port] = mac_stall[port];
      end
      return;
    end
    mac_stall[port] = 0;
    change = 1'b1;
    if (mac_idle[port] > 0) begin
      mac_idle[port]--;
      next_valid = 1'b0;
      return;
    end
    if (mac_queue[port].size() == 0) begin
      next_valid = 1'b0;
      return;
    end
    if (mac_queue[port][0].idle_before > 0) begin
      mac_idle[port] = mac_queue[port][0].idle_before - 1;
      mac_queue[port][0].idle_before = 0;
      next_valid = 1'b0;
      return;
    end
    next_valid = 1'b1;
    next_beat = mac_queue[port][0];
  endtask

  always @(posedge rx_a_clk) begin
    logic next_valid;
    mac_beat_t next_beat;
    bit change;
    mac_step(0, rx_a_tready, rx_a_tvalid, next_valid, next_beat, change);
    if (change) begin
      rx_a_tvalid <= next_valid;
      if (next_valid) begin
        rx_a_tdata <= next_beat.data;
        rx_a_tkeep <= next_beat.keep;
        rx_a_tlast <= next_beat.last;
        rx_a_tuser <= next_beat.user;
      end
    end
  end

  always @(posedge rx_b_clk) begin
    logic next_valid;
    mac_beat_t next_beat;
    bit change;
    mac_step(1, rx_b_tready, rx_b_tvalid, next_valid, next_beat, change);
    if (change) begin
      rx_b_tvalid <= next_valid;
      if (next_valid) begin
        rx_b_tdata <= next_beat.data;
        rx_b_tkeep <= next_beat.keep;
        rx_b_tlast <= next_beat.last;
        rx_b_tuser <= next_beat.user;
      end
    end
  end

  // queues an Ethernet frame; gap < 0 paces it at line rate
  function automatic void mac_send(int port, const ref byte_queue_t packet, input bit mac_error, input int gap,
                                   input int payload_from = -1, input int payload_offset = 0, input int payload_length = 0,
                                   input int tag = -1);
    mac_beat_t beat;
    int beats;
    int idle;
    real wire_beats;
    beats = (packet.size() + 15) / 16;
    if (gap < 0) begin
      wire_beats = real'(packet.size() + 24) / 16.0;
      mac_credit[port] += wire_beats - real'(beats);
      idle = int'($floor(mac_credit[port]));
      mac_credit[port] -= real'(idle);
    end else begin
      idle = gap;
    end
    if (latency_tracking) begin
      for (int w = 0; w < (packet.size() + 31) / 32; w++) begin
        int from;
        int to;
        from = (payload_from < 0) ? 0 : 32 * w - payload_from;
        to = (payload_from < 0) ? 0 : 32 * w + 32 - payload_from;
        if (from < 0) from = 0;
        if (to > payload_length) to = payload_length;
        fifo_from[port].push_back(payload_offset + from);
        fifo_to[port].push_back(payload_offset + to);
      end
    end
    for (int b = 0; b < beats; b++) begin
      beat.data = '0;
      beat.keep = '0;
      for (int i = 0; i < 16; i++) begin
        if (16 * b + i < packet.size()) begin
          beat.data[8*i+:8] = packet[16*b+i];
          beat.keep[i] = 1'b1;
        end
      end
      beat.last = (b == beats - 1);
      beat.user = beat.last && mac_error;
      beat.idle_before = (b == 0) ? idle : 0;
      beat.stream_from = 0;
      beat.stream_to = 0;
      beat.tag = tag;
      if (payload_from >= 0) begin
        // payload bytes whose 256-bit word this beat completes
        for (int i = 0; i < payload_length; i++) begin
          int word_beat;
          word_beat = 2 * ((payload_from + i) / 32) + 1;
          if (word_beat > beats - 1) word_beat = beats - 1;
          if (word_beat == b) begin
            if (beat.stream_to == 0) beat.stream_from = payload_offset + i;
            beat.stream_to = payload_offset + i + 1;
          end
        end
      end
      mac_queue[port].push_back(beat);
    end
  endfunction

  // sends stream bytes [offset, offset + length) of a connection as one TCP segment
  function automatic void send_segment(connection_stream connection, int offset, int length,
                                       input packet_options_t options = default_options(),
                                       input bit mac_error = 1'b0, input int gap = -1);
    byte_queue_t packet;
    bit bad;
    int tag;
    packet = build_packet(connection, offset, length, options);
    bad = mac_error || options.truncate_bytes > 0;
    connection.sent_live(offset, length);
    sent_segments[connection.port]++;
    if (bad) sent_errors[connection.port]++;
    tag = packet_connection.size();
    packet_connection.push_back(connection);
    packet_offset.push_back(offset);
    packet_length.push_back(length);
    packet_done.push_back(-1.0);
    if (latency_tracking && connection == latency_connection) begin
      mac_send(connection.port, packet, mac_error, gap, header_bytes(options), offset, length, tag);
    end else begin
      mac_send(connection.port, packet, mac_error, gap, -1, 0, 0, tag);
    end
  endfunction

  // first stream offset of a connection that may have been lost since the time given
  function automatic int rewind_point(connection_stream connection, real since);
    int point;
    point = connection.size();
    foreach (packet_connection[i]) begin
      if (packet_connection[i] == connection && (packet_done[i] < 0.0 || packet_done[i] > since)) begin
        if (packet_offset[i] < point) point = packet_offset[i];
      end
    end
    return point;
  endfunction

  // sends a packet cut to length bytes, which the ingress takes as a packet in error without a segment
  function automatic void send_broken(connection_stream connection, int length, input int gap = -1);
    byte_queue_t packet;
    packet = build_packet(connection, 0, 100, default_options());
    while (packet.size() > length) void'(packet.pop_back());
    sent_errors[connection.port]++;
    mac_send(connection.port, packet, 1'b0, gap);
  endfunction

  // sends a packet that the ingress must drop
  function automatic void send_other(connection_stream connection, int offset, int length,
                                     packet_options_t options, input int gap = -1);
    byte_queue_t packet;
    packet = build_packet(connection, offset, length, options);
    sent_dropped[connection.port]++;
    mac_send(connection.port, packet, 1'b0, gap);
  endfunction

  // FIFO reads that the probe bound into each ingress has seen, matched to the words written in order
  function automatic void fifo_reads_take();
    for (int port = 0; port < 2; port++) begin
      while (fifo_reads[port].size() > 0) begin
        longint cycle;
        cycle = fifo_reads[port].pop_front();
        if (!latency_tracking) continue;
        if (fifo_from[port].size() == 0) begin
          fail($sformatf("FIFO read on port %0d with no word written", port));
          continue;
        end
        for (int i = fifo_from[port][0]; i < fifo_to[port][0]; i++) read_cycle[i] = cycle;
        void'(fifo_from[port].pop_front());
        void'(fifo_to[port].pop_front());
      end
    end
  endfunction

  //
  // egress sink
  //

  byte_queue_t assembly[512];
  logic [255:0] egress_last_data = '0;
  logic [31:0] egress_last_keep = '0;
  logic egress_last_tlast = 1'b0;
  logic [8:0] egress_last_tid = '0;
  logic [3:0] egress_last_user = '0;
  logic egress_held = 1'b0;
  longint egress_frames = 0;
  longint frames_good = 0;
  longint frames_crc = 0;
  longint frames_header = 0;
  longint frames_abort = 0;
  int latency_worst = 0;
  int latency_worst_offset = 0;
  int fifo_latency_worst = 0;
  int fifo_latency_worst_offset = 0;
  int crossing_least = 1000;
  int crossing_most = 0;

  // stream offset of the first bytes of an egress frame, for the verbose log
  function automatic int locate(connection_stream connection, byte_queue_t data);
    int size;
    if (connection == null || data.size() == 0) return -1;
    size = (data.size() < 12) ? data.size() : 12;
    for (int offset = 0; offset + size <= connection.size(); offset++) begin
      bit same;
      same = 1'b1;
      for (int i = 0; i < size && same; i++) same = (connection.bytes[offset + i] == data[i]);
      if (same) return offset;
    end
    return -2;
  endfunction

  function automatic void egress_beat();
    int tid;
    int start;
    int count;
    int lane;
    logic [31:0] keep;
    tid = int'(egress_tid);
    keep = egress_tkeep;
    start = assembly[tid].size() % 32;

    // frame byte k sits at lane k mod 32
    count = $countones(keep);
    if (count == 0) begin
      if (!(egress_tlast && egress_tuser[2])) fail($sformatf("tid %0d: egress beat with no byte", tid));
    end else begin
      for (lane = 0; lane < 32; lane++) begin
        if (keep[lane] != (lane >= start && lane < start + count)) begin
          fail($sformatf("tid %0d: egress keep %h after %0d frame bytes", tid, keep, assembly[tid].size()));
          break;
        end
      end
    end
    if (!egress_tlast && egress_tuser != 4'b0000) fail($sformatf("tid %0d: tuser %b before tlast", tid, egress_tuser));

    // latency of each byte from the MAC beat that completed its word
    if (latency_tracking && latency_connection != null && tid == int'(latency_connection.tid)
        && boards[tid].expected.size() > 0) begin
      frame_record_t record;
      record = latency_connection.frames[boards[tid].expected[0].index];
      fifo_reads_take();
      for (int i = 0; i < count; i++) begin
        int offset;
        int cycles;
        offset = record.start + FCIP_HEADER_BYTES + assembly[tid].size() + i;
        if (offset < word_time.size() && word_time[offset] > 0.0) begin
          cycles = int'($ceil(($realtime - word_time[offset]) / core_period - 0.001)) - 2;
          if (cycles > latency_worst) begin
            latency_worst = cycles;
            latency_worst_offset = offset;
          end
          if (fifo_probe && read_cycle[offset] <= 0) begin
            fail($sformatf("stream byte %0d left on egress without a FIFO read", offset));
          end else if (fifo_probe) begin
            if (core_cycle - read_cycle[offset] > cycles) begin
              fail($sformatf("stream byte %0d: %0d cycles from its FIFO read, more than the %0d from its MAC beat less 2",
                             offset, core_cycle - read_cycle[offset], cycles));
            end
            if (cycles + 2 - (core_cycle - read_cycle[offset]) < crossing_least) begin
              crossing_least = cycles + 2 - int'(core_cycle - read_cycle[offset]);
            end
            if (cycles + 2 - (core_cycle - read_cycle[offset]) > crossing_most) begin
              crossing_most = cycles + 2 - int'(core_cycle - read_cycle[offset]);
            end
            if (core_cycle - read_cycle[offset] > fifo_latency_worst) begin
              fifo_latency_worst = int'(core_cycle - read_cycle[offset]);
              fifo_latency_worst_offset = offset;
            end
          end
        end
      end
    end

    for (int i = 0; i < count; i++) assembly[tid].push_back(egress_tdata[8*(start+i)+:8]);
    if (egress_tlast) begin
      if (verbose) $display("egress cycle %0d tid %0d frame of %0d bytes tuser %b, due %0d, stream offset %0d", core_cycle,
                            tid, assembly[tid].size(), egress_tuser,
                            boards[tid].expected.size() > 0 ? boards[tid].expected[0].index : -1,
                            locate(owner[tid], assembly[tid]));
      egress_frames++;
      if (egress_tuser[2:0] == 3'b000) frames_good++;
      if (egress_tuser[0] && !egress_tuser[2]) frames_crc++;
      if (egress_tuser[1]) frames_header++;
      if (egress_tuser[2]) frames_abort++;
      boards[tid].observe(assembly[tid], egress_tuser);
      assembly[tid].delete();
    end
  endfunction

  always @(posedge core_clk) begin
    if (checking) begin
      if (egress_held && !in_core_reset() && (egress_tvalid !== 1'b1 || egress_tdata !== egress_last_data || egress_tkeep !== egress_last_keep
                          || egress_tlast !== egress_last_tlast || egress_tid !== egress_last_tid
                          || egress_tuser !== egress_last_user)) begin
        fail("egress beat changed while egress_tready was low");
      end
      if (core_closed && egress_tvalid) fail("egress_tvalid high during core reset");
      if (egress_tvalid && egress_tready) begin
        last_activity = core_cycle;
        if (replay_measure) measure_egress_beats++;
        egress_beat();
      end
    end
    egress_held = checking && egress_tvalid && !egress_tready;
    egress_last_data = egress_tdata;
    egress_last_keep = egress_tkeep;
    egress_last_tlast = egress_tlast;
    egress_last_tid = egress_tid;
    egress_last_user = egress_tuser;
    egress_tready <= ($urandom_range(99, 0) < egress_ready_percent) && core_cycle >= egress_block_until;
  end

  //
  // buffer manager
  //

  parked_segment store[512];
  int request_queue[$];
  longint request_cycle[$];
  int replay_handle = -1;
  int replay_beat = 0;
  longint parked_segments = 0;
  longint parked_errors = 0;
  longint replay_requests = 0;
  longint replayed_segments = 0;
  longint replay_first_beat = -1;
  longint replay_last_beat = -1;
  longint replay_first_segment = -1;
  longint replay_last_segment = -1;
  longint replay_beat_count = 0;
  longint replay_segment_count = 0;
  bit replay_measure = 1'b0;
  logic [255:0] park_last_data = '0;
  logic [31:0] park_last_keep = '0;
  logic park_last_tlast = 1'b0;
  logic [64:0] park_last_user = '0;
  logic park_held = 1'b0;
  logic [8:0] request_last_handle = '0;
  logic request_held = 1'b0;

  function automatic void buffer_clear();
    for (int i = 0; i < 512; i++) store[i] = null;
    request_queue.delete();
    request_cycle.delete();
    replay_handle = -1;
    replay_beat = 0;
  endfunction

  function automatic void park_finish(int handle);
    parked_segment segment;
    connection_stream connection;
    logic [31:0] sequence_number;
    logic [31:0] word;
    int length;
    int offset;
    int beats;
    segment = store[handle];
    sequence_number = segment.user[45:14];
    length = int'(segment.user[13:0]);
    connection = owner[int'(segment.user[54:46])];
    if (park_tuser[64]) begin
      parked_errors++;
      if (segment.requested) fail($sformatf("handle %0d requested for a park that ended in error", handle));
      store[handle] = null;
      return;
    end
    segment.complete = 1'b1;
    parked_segments++;
    beats = (int'(sequence_number[4:0]) + length + 31) / 32;
    if (length == 0) fail($sformatf("handle %0d parked with length 0", handle));
    if (segment.data.size() != beats) begin
      fail($sformatf("handle %0d: %0d park beats for sequence %h length %0d", handle, segment.data.size(),
                     sequence_number, length));
      return;
    end
    if (connection == null) begin
      fail($sformatf("handle %0d parked for connection %0d, which has no traffic", handle, segment.user[54:46]));
      return;
    end
    offset = int'(sequence_number - connection.initial_sequence);
    if (offset < 0 || offset + length > connection.size()) begin
      fail($sformatf("handle %0d: parked sequence %h is outside %s", handle, sequence_number, connection.name));
      return;
    end
    word = {sequence_number[31:5], 5'd0};
    for (int b = 0; b < beats; b++) begin
      for (int lane = 0; lane < 32; lane++) begin
        int position;
        bit covered;
        position = int'(word + 32'(32 * b + lane) - sequence_number);
        covered = position >= 0 && position < length;
        if (segment.keep[b][lane] != covered) begin
          fail($sformatf("handle %0d beat %0d: keep %h for sequence %h length %0d", handle, b, segment.keep[b],
                         sequence_number, length));
          return;
        end
        if (covered && segment.data[b][8*lane+:8] != connection.bytes[offset + position]) begin
          fail($sformatf("handle %0d beat %0d lane %0d: parked byte differs from %s", handle, b, lane, connection.name));
          return;
        end
      end
    end
    connection.was_parked(offset, length);
  endfunction

  function automatic void park_beat();
    int handle;
    parked_segment segment;
    handle = int'(park_tuser[63:55]);
    segment = store[handle];
    if (segment != null && segment.complete) begin
      fail($sformatf("handle %0d parked again while it is held", handle));
      segment = null;
    end
    if (segment == null) begin
      segment = new;
      segment.complete = 1'b0;
      segment.requested = 1'b0;
      store[handle] = segment;
    end
    if (segment.data.size() == 0) begin
      segment.user = park_tuser;
    end else if (segment.user[63:0] != park_tuser[63:0]) begin
      fail($sformatf("handle %0d: park_tuser changed inside the segment", handle));
    end
    segment.data.push_back(park_tdata);
    segment.keep.push_back(park_tkeep);
    segment.last.push_back(park_tlast);
    if (park_tlast) park_finish(handle);
  endfunction

  function automatic void request_accept(int handle);
    replay_requests++;
    if (request_queue.size() >= 8) fail("more than eight replay requests outstanding");
    if (store[handle] == null) begin
      // the request can overtake its park, which the buffer manager then waits for
      store[handle] = new;
      store[handle].complete = 1'b0;
      store[handle].requested = 1'b0;
    end
    if (store[handle].requested) fail($sformatf("handle %0d requested twice", handle));
    store[handle].requested = 1'b1;
    request_queue.push_back(handle);
    request_cycle.push_back(core_cycle);
  endfunction

  always @(posedge core_clk) begin
    if (checking) begin
      // park stream
      if (park_held && !in_core_reset() && (park_tvalid !== 1'b1 || park_tdata !== park_last_data || park_tkeep !== park_last_keep
                        || park_tlast !== park_last_tlast || park_tuser !== park_last_user)) begin
        fail("park beat changed while park_tready was low");
      end
      if (core_closed && park_tvalid) fail("park_tvalid high during core reset");
      // the buffer manager shares core_rst_n, so it takes nothing while that is low
      if (park_tvalid && park_tready && core_rst_n) begin
        last_activity = core_cycle;
        park_beat();
      end

      // replay requests
      if (request_held && !in_core_reset() && (replay_req_valid !== 1'b1 || replay_req_handle !== request_last_handle)) begin
        fail("replay request changed while replay_req_ready was low");
      end
      if (core_closed && replay_req_valid) fail("replay_req_valid high during core reset");
      if (core_closed && replay_tready === 1'b1) fail("replay_tready high during core reset");
      if (replay_req_valid && replay_req_ready && core_rst_n) begin
        last_activity = core_cycle;
        request_accept(int'(replay_req_handle));
      end

      // replay stream
      if (replay_measure && replay_first_beat >= 0) begin
        if (replay_tvalid && !replay_tready) begin
          replay_stall_cycles++;
          if (verbose && (replay_stall_cycles < 30 || replay_stall_cycles % 20 == 0)) $display("replay stall at cycle %0d, %0d segments after the first",
                                                           core_cycle, replay_segment_count);
        end
        if (!replay_tvalid && (replay_handle >= 0 || request_queue.size() > 0)) replay_idle_cycles++;
      end
      if (replay_tvalid && replay_tready) begin
        last_activity = core_cycle;
        if (core_closed) fail("replay_tready high during core reset");
        if (replay_measure) begin
          if (replay_first_beat < 0) replay_first_beat = core_cycle;
          replay_last_beat = core_cycle;
          replay_beat_count++;
        end
        replay_beat++;
        if (replay_tlast) begin
          if (replay_measure) begin
            if (replay_first_segment < 0) replay_first_segment = core_cycle;
            replay_last_segment = core_cycle;
            replay_segment_count++;
          end
          replayed_segments++;
          replay_block_until = core_cycle + replay_pause;
          store[replay_handle] = null;
          replay_handle = -1;
          replay_beat = 0;
        end
      end
    end
    park_held = checking && park_tvalid && !park_tready;
    park_last_data = park_tdata;
    park_last_keep = park_tkeep;
    park_last_tlast = park_tlast;
    park_last_user = park_tuser;
    request_held = checking && replay_req_valid && !replay_req_ready;
    request_last_handle = replay_req_handle;
    park_tready <= ($urandom_range(99, 0) < park_ready_percent) && core_cycle >= park_block_until;
    replay_req_ready <= ($urandom_range(99, 0) < request_ready_percent) && core_cycle >= request_block_until;

    // next replay beat
    if (!replay_tvalid || replay_tready) begin
      if (replay_handle < 0 && request_queue.size() > 0 && core_cycle >= request_cycle[0] + replay_latency - 1
          && core_cycle >= replay_block_until
          && store[request_queue[0]] != null && store[request_queue[0]].complete) begin
        replay_handle = request_queue.pop_front();
        void'(request_cycle.pop_front());
        replay_beat = 0;
      end
      if (replay_handle >= 0 && ($urandom_range(99, 0) >= replay_gap_percent || replay_beat > 0)) begin
        replay_tvalid <= 1'b1;
        replay_tdata <= store[replay_handle].data[replay_beat];
        replay_tkeep <= store[replay_handle].keep[replay_beat];
        replay_tlast <= (replay_beat == store[replay_handle].data.size() - 1);
        replay_tuser <= store[replay_handle].user[63:0];
      end else begin
        replay_tvalid <= 1'b0;
      end
    end
  end

  //
  // ring master
  //

  typedef struct {
    logic [15:0] data;
    logic valid;
  } ring_word_t;

  ring_word_t ring_queue[$];
  logic [15:0] ring_words[$];
  logic [15:0] ring_frame_header[$];
  logic [15:0] ring_frame_data[$];
  int ring_frame_length[$];
  longint ring_cycle = 0;
  longint ring_data_cycle = 0;

  always @(posedge ring_clk) begin
    ring_word_t word;

    ring_cycle++;

    // frames leaving the node
    if (ring_out_valid === 1'b1 && ring_words.size() == 0 && ring_response_timing) begin
      ring_response_cycles = int'(ring_cycle - ring_data_cycle);
    end
    if (ring_closed && ring_out_valid !== 1'b0) fail("ring frame from a node in reset");
    if (checking && !ring_out_valid && ring_out_data !== 16'h0000) begin
      fail($sformatf("ring_out_data %h while ring_out_valid is low", ring_out_data));
    end
    if (ring_out_valid === 1'b1) begin
      ring_words.push_back(ring_out_data);
    end else if (ring_words.size() > 0) begin
      ring_frame_header.push_back(ring_words[0]);
      ring_frame_data.push_back(ring_words.size() > 1 ? ring_words[1] : 16'h0000);
      ring_frame_length.push_back(ring_words.size());
      ring_words.delete();
    end

    // frames entering the node
    if (ring_queue.size() > 0) begin
      word = ring_queue.pop_front();
      if (word.valid && ring_in_valid) ring_data_cycle = ring_cycle + 1;
      ring_in_valid <= word.valid;
      ring_in_data <= word.data;
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= 16'h0000;
    end
  end

  function automatic void ring_send(logic [15:0] header, logic [15:0] data);
    ring_queue.push_back('{data: header, valid: 1'b1});
    ring_queue.push_back('{data: data, valid: 1'b1});
    ring_queue.push_back('{data: 16'h0000, valid: 1'b0});
  endfunction

  // one request to this node, waiting for its response
  task automatic ring_access(bit read, logic [7:0] address, logic [15:0] data, output logic [15:0] result);
    logic [15:0] header;
    int waited;
    ring_send({4'd0, 1'b0, read, 2'b00, address}, data);
    waited = 0;
    while (ring_frame_header.size() == 0 && waited < 40) begin
      @(posedge ring_clk);
      waited++;
    end
    result = 16'h0000;
    if (ring_frame_header.size() == 0) begin
      fail($sformatf("no ring response to the %s of address %h", read ? "read" : "write", address));
      return;
    end
    header = ring_frame_header.pop_front();
    result = ring_frame_data.pop_front();
    if (ring_frame_length.pop_front() != 2) fail("ring response is not two words long");
    if (header !== {4'd0, 1'b1, read, 2'b00, address}) begin
      fail($sformatf("ring response header %h to request %h", header, {4'd0, 1'b0, read, 2'b00, address}));
    end
  endtask

  // the response to a write carries the register's value after the write
  task automatic ring_write(logic [7:0] address, logic [15:0] data);
    logic [15:0] result;
    ring_access(1'b0, address, data, result);
    if (address == 8'h01 && result !== data) fail($sformatf("write of %h to FCIP_PORT answered with %h", data, result));
    if (address == 8'h00 && result !== 16'h5253) fail($sformatf("write to IDENTIFICATION answered with %h", result));
  endtask

  task automatic ring_read(logic [7:0] address, output logic [15:0] result);
    ring_access(1'b1, address, 16'h0000, result);
  endtask

  task automatic read_counter(int n, output logic [31:0] value);
    logic [15:0] low;
    logic [15:0] high;
    ring_read(8'(8'h40 + 2 * n), low);
    ring_read(8'(8'h41 + 2 * n), high);
    value = {high, low};
  endtask

  task automatic ring_quiet_check(string where);
    if (ring_frame_header.size() > 0) begin
      fail($sformatf("%0d spurious ring frames %s, the first %h %h", ring_frame_header.size(), where,
                     ring_frame_header[0], ring_frame_data[0]));
      ring_frame_header.delete();
      ring_frame_data.delete();
      ring_frame_length.delete();
    end
  endtask

  function automatic void ring_clear();
    ring_frame_header.delete();
    ring_frame_data.delete();
    ring_frame_length.delete();
  endfunction

  // sends words as one run of valid cycles
  function automatic void ring_run(logic [15:0] words[$]);
    foreach (words[i]) ring_queue.push_back('{data: words[i], valid: 1'b1});
    ring_queue.push_back('{data: 16'h0000, valid: 1'b0});
  endfunction

  // register map, frame forms and the one-request rule of the ring node
  task automatic ring_protocol();
    logic [15:0] value;
    logic [15:0] result;
    logic [7:0] unmapped[5] = '{8'h02, 8'h30, 8'h3f, 8'h66, 8'hff};

    // read-only, unmapped and counter addresses
    ring_write(8'h00, 16'h1234);
    ring_read(8'h00, value);
    if (value !== 16'h5253) fail($sformatf("IDENTIFICATION reads %h after a write", value));
    ring_access(1'b0, 8'h30, 16'habcd, value);
    if (value !== 16'h0000) fail($sformatf("write to unmapped address 0x30 answered with %h", value));
    foreach (unmapped[i]) begin
      ring_read(unmapped[i], value);
      if (value !== 16'h0000) fail($sformatf("unmapped address %h reads %h", unmapped[i], value));
    end
    ring_read(8'h40, value);
    ring_access(1'b0, 8'h40, 16'hffff, result);
    if (result !== value) fail($sformatf("write to COUNTER_LOW[0] answered with %h, the counter reads %h", result, value));
    ring_read(8'h41, value);
    if (value !== 16'h0000) fail($sformatf("counter hold register reads %h", value));

    // a taken frame of one word is ignored, and words past the second are ignored
    ring_run('{16'h0401});
    repeat (20) @(posedge ring_clk);
    if (ring_frame_header.size() != 0) fail("a one-word request was answered");
    ring_clear();
    ring_run('{16'h0001, 16'h0c99, 16'h7777});
    repeat (20) @(posedge ring_clk);
    if (ring_frame_header.size() != 1 || ring_frame_header[0] !== 16'h0801 || ring_frame_data[0] !== 16'h0c99
        || ring_frame_length[0] != 2) begin
      fail("a three-word write request was not answered as a write of its second word");
    end
    ring_clear();
    ring_read(8'h01, value);
    if (value !== 16'h0c99) fail($sformatf("FCIP_PORT reads %h after a three-word write", value));

    // a run of three words for another node is forwarded whole
    ring_run('{16'h1401, 16'h1111, 16'h2222});
    repeat (20) @(posedge ring_clk);
    if (ring_frame_header.size() != 1 || ring_frame_length[0] != 3 || ring_frame_header[0] !== 16'h0401
        || ring_frame_data[0] !== 16'h1111) begin
      fail("a three-word frame for another node was not forwarded whole");
    end
    ring_clear();

    // a second request while the first is in progress is discarded without a response
    ring_send(16'h0400, 16'h0000);
    ring_send(16'h0401, 16'h0000);
    repeat (30) @(posedge ring_clk);
    if (ring_frame_header.size() != 1 || ring_frame_header[0] !== 16'h0c00 || ring_frame_data[0] !== 16'h5253) begin
      fail($sformatf("two requests back to back gave %0d responses", ring_frame_header.size()));
    end
    ring_clear();

    // a response waits for a gap of four cycles in the forwarded traffic
    ring_send(16'h0400, 16'h0000);
    for (int i = 0; i < 8; i++) ring_send(16'h1400 | 16'(i), 16'(i));
    repeat (60) @(posedge ring_clk);
    if (ring_frame_header.size() != 9) fail($sformatf("%0d frames out of a request and eight forwarded", ring_frame_header.size()));
    foreach (ring_frame_header[i]) begin
      if (ring_frame_length[i] != 2) fail("a ring frame was merged with a response");
      if (ring_frame_header[i] == 16'h0c00 && ring_frame_data[i] !== 16'h5253) fail("response data wrong");
    end
    ring_clear();

    // responses held back by a forwarded run that starts 0 to 7 cycles after the request, so that the node
    // keeps its read data for an odd and an even number of cycles, for read data with bit 4 set and clear
    for (int delay = 0; delay < 8; delay++) begin
      for (int k = 0; k < 2; k++) begin
        logic [7:0] address;
        logic [15:0] expected;
        address = k ? 8'h00 : 8'h02;
        expected = k ? 16'h5253 : 16'h0000;
        ring_send({4'd0, 1'b0, 1'b1, 2'b00, address}, 16'h0000);
        repeat (delay) ring_queue.push_back('{data: 16'h0000, valid: 1'b0});
        ring_run('{16'h1401, 16'h1111, 16'h2222, 16'h3333, 16'h4444, 16'h5555});
        repeat (40) @(posedge ring_clk);
        value = 16'h0000;
        foreach (ring_frame_header[i]) begin
          if (ring_frame_header[i] === {4'd0, 1'b1, 1'b1, 2'b00, address}) begin
            value = ring_frame_data[i];
            if (ring_frame_length[i] != 2) fail("a ring frame was merged with a response");
          end
        end
        if (ring_frame_header.size() != 2) fail($sformatf("%0d frames out of a request and a run of six words", ring_frame_header.size()));
        if (value !== expected) fail($sformatf("read of %h held back %0d cycles answered %h", address, delay, value));
        ring_clear();
      end
    end
  endtask

  //
  // run control
  //

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic bit macs_idle();
    return mac_queue[0].size() == 0 && mac_queue[1].size() == 0 && !rx_a_tvalid && !rx_b_tvalid;
  endfunction

  function automatic bit buffer_idle();
    return request_queue.size() == 0 && replay_handle < 0 && !replay_tvalid;
  endfunction

  // waits until the MACs are done and no port has moved for quiet cycles
  task automatic drain(int quiet = 200, int limit = 200000);
    longint start;
    start = core_cycle;
    while (!(macs_idle() && buffer_idle() && core_cycle - last_activity > quiet)) begin
      @(posedge core_clk);
      if (!macs_idle()) last_activity = core_cycle;
      if (core_cycle - start > limit) begin
        fail("traffic did not drain");
        return;
      end
    end
  endtask

  task automatic check_delivered();
    for (int i = 0; i < 512; i++) begin
      if (boards[i].required_left() > 0) begin
        fail($sformatf("tid %0d: %0d frames never left, next is frame %0d of %s", i, boards[i].required_left(),
                       boards[i].expected[0].index, boards[i].expected[0].connection.name));
      end
      if (assembly[i].size() > 0) fail($sformatf("tid %0d: frame left open with %0d bytes", i, assembly[i].size()));
      if (boards[i].aborts_exact && boards[i].abort_frames != boards[i].aborts_due) begin
        fail($sformatf("tid %0d: %0d frames ended with abort, %0d expected", i, boards[i].abort_frames, boards[i].aborts_due));
      end
    end
    for (int i = 0; i < 512; i++) begin
      if (store[i] != null && store[i].complete && !store[i].requested) begin
        fail($sformatf("handle %0d parked and never requested", i));
      end
      if (store[i] != null && !store[i].complete && store[i].requested) begin
        fail($sformatf("handle %0d requested and never parked", i));
      end
    end
  endtask

  // expects frames first to last of a connection, in order; a new entry hunts and takes its first
  // frame as the candidate that it does not send, so the default starts at frame 1
  function automatic void expect_frames(connection_stream connection, int first = 1, int last = -1);
    expected_frame frame;
    if (last < 0) last = connection.frames.size() - 1;
    if (verbose) begin
      foreach (connection.frames[i]) $display("%s tid %0d frame %0d at %0d, %0d bytes", connection.name, connection.tid, i,
                                              connection.frames[i].start, connection.frames[i].length);
    end
    for (int i = first; i <= last; i++) begin
      frame = new;
      frame.connection = connection;
      frame.index = i;
      frame.optional = 1'b0;
      boards[connection.tid].expected.push_back(frame);
    end
  endfunction

  // a forwarded segment of a locked connection ends in error after byte received - 1. When the engine
  // repairs it, the frame open there is sent again whole if it began in the segment and is skipped
  // otherwise. When it is not repaired (it closed or retired a record), that frame is lost and the
  // connection hunts with the frame fields returned for the error, so the next frame that starts is lost
  // too as the candidate.
  function automatic int error_frame(connection_stream connection, int from, int received, bit repaired = 1'b1);
    int k;
    int resume;
    resume = received;
    if (received <= from) return from;
    boards[connection.tid].abort_allowance++;
    foreach (connection.frames[i]) begin
      frame_record_t record;
      record = connection.frames[i];
      if (record.start < received && record.start + record.length > received) begin
        if (!repaired || record.start < from) frames_optional(connection, record.start, record.start + 1);
        if (received > record.start + FCIP_HEADER_BYTES) boards[connection.tid].aborts_due++;
        resume = (record.start < from) ? record.start + record.length : record.start;
      end
    end
    if (!repaired) begin
      k = connection.frame_at_or_after(received);
      if (k < connection.frames.size()) frames_optional(connection, connection.frames[k].start, connection.frames[k].start + 1);
    end
    return resume;
  endfunction

  // bytes from the point from on are lost or cut, and delivery resumes with a hunt at or before upto:
  // every frame up to the first one that starts at or after upto may be lost. With exact set, the cut
  // is known to lie at from, and the frame open there is aborted when it had sent a byte.
  function automatic void cut_window(connection_stream connection, int from, int upto, bit exact = 1'b0);
    int k;
    int to;
    k = connection.frame_at_or_after(upto);
    to = (k < connection.frames.size()) ? connection.frames[k].start + connection.frames[k].length : connection.size();
    frames_optional(connection, from, to);
    boards[connection.tid].abort_allowance++;
    if (!exact) begin
      boards[connection.tid].aborts_exact = 1'b0;
      return;
    end
    foreach (connection.frames[i]) begin
      if (connection.frames[i].start + FCIP_HEADER_BYTES < from && connection.frames[i].start + connection.frames[i].length > from) begin
        boards[connection.tid].aborts_due++;
      end
    end
  endfunction

  // frames touching stream bytes [from, to) may be lost
  function automatic void frames_optional(connection_stream connection, int from, int to);
    tid_scoreboard board;
    board = boards[connection.tid];
    foreach (board.expected[i]) begin
      frame_record_t record;
      if (board.expected[i].connection != connection) continue;
      record = connection.frames[board.expected[i].index];
      if (record.start < to && record.start + record.length > from) board.expected[i].optional = 1'b1;
    end
  endfunction

  int connection_count = 0;
  longint relocks_due = 0;
  longint entries_due = 0;

  // a run with no loss, error or takeover
  function automatic void expect_clean();
    expect_count[10] = 0;
    expect_count[11] = 0;
    expect_count[12] = entries_due;
    expect_count[16] = 0;
    expect_count[18] = relocks_due;
  endfunction

  // a new connection on a free index of its port
  function automatic connection_stream new_connection(int port, string name = "", bit reverse = 1'b0,
                                                      logic [15:0] fcip = FCIP_PORT);
    connection_stream connection;
    logic [31:0] source_ip;
    logic [31:0] destination_ip;
    logic [15:0] client_port;
    forever begin
      source_ip = {8'd10, 8'(port), 16'($urandom())};
      destination_ip = {8'd10, 8'd200, 16'($urandom())};
      client_port = 16'(1024 + $urandom_range(60000, 0));
      if (reverse) begin
        connection = new(name, port, destination_ip, source_ip, fcip, client_port, $urandom());
      end else begin
        connection = new(name, port, source_ip, destination_ip, client_port, fcip, $urandom());
      end
      if (owner[connection.tid] == null) break;
    end
    connection.initial_sequence[1:0] = 2'b00;
    relocks_due++;
    entries_due++;
    if (name == "") connection.name = $sformatf("connection %0d", connection_count);
    connection_count++;
    owner[connection.tid] = connection;
    return connection;
  endfunction

  // builds a stream of frames with payloads between min and max bytes
  function automatic void add_frames(connection_stream connection, int count, int minimum, int maximum);
    for (int i = 0; i < count; i++) begin
      connection.add_frame(4 * $urandom_range(maximum / 4, minimum / 4));
    end
  endfunction

  // sends bytes [from, to) in segments of at most size bytes
  function automatic void send_range(connection_stream connection, int from, int to, int size,
                                     input packet_options_t options = default_options(), input int gap = -1);
    for (int offset = from; offset < to; offset += size) begin
      send_segment(connection, offset, (to - offset < size) ? to - offset : size, options, 1'b0, gap);
    end
  endfunction

  //
  // resets
  //

  task automatic reset_all();
    core_closed = 1'b1;
    core_rst_n = 1'b0;
    rx_a_rst_n = 1'b0;
    rx_b_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    buffer_clear();
    wait_cycles(20);
    core_rst_n = 1'b1;
    rx_a_rst_n = 1'b1;
    rx_b_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_cycles(8 + 256 + 40);
    // ring words seen before the reset acted come from the registers'
    // power-up state (a gate-level run starts from random values) and
    // form no frame of the node
    ring_words.delete();
    ring_frame_header.delete();
    ring_frame_data.delete();
    ring_frame_length.delete();
    core_closed = 1'b0;
    checking = 1'b1;
  endtask

  //
  // counters
  //

  // expected engine and frame path counts; -1 leaves a counter unchecked
  longint expect_count[19];
  logic [31:0] counter_value[19];
  string counter_name[19] = '{"A segments", "A dropped", "A errors", "B segments", "B dropped", "B errors",
                              "in order", "duplicate", "overlapping", "parked", "loss", "protocol error",
                              "new entry", "replay request", "good frame", "CRC error", "header failed",
                              "abort", "relock"};

  function automatic void counts_clear();
    for (int n = 0; n < 19; n++) expect_count[n] = -1;
    for (int port = 0; port < 2; port++) begin
      sent_segments[port] = 0;
      sent_dropped[port] = 0;
      sent_errors[port] = 0;
    end
    parked_segments = 0;
    parked_errors = 0;
    replay_requests = 0;
    replayed_segments = 0;
    frames_good = 0;
    frames_crc = 0;
    frames_header = 0;
    frames_abort = 0;
    relocks_due = 0;
    entries_due = 0;
  endfunction

  task automatic read_counters();
    for (int n = 0; n < 19; n++) read_counter(n, counter_value[n]);
  endtask

  function automatic void compare_count(int n, longint value);
    if (longint'(counter_value[n]) != value) begin
      fail($sformatf("counter %0d (%s) reads %0d, expected %0d", n, counter_name[n], counter_value[n], value));
    end
  endfunction

  task automatic check_counters();
    string line;
    longint decided;
    read_counters();
    line = "counters:";
    for (int n = 0; n < 19; n++) line = {line, $sformatf(" %0d", counter_value[n])};
    $display("%s", line);
    if (ingress_exact) begin
      compare_count(0, sent_segments[0]);
      compare_count(1, sent_dropped[0]);
      compare_count(2, sent_errors[0]);
      compare_count(3, sent_segments[1]);
      compare_count(4, sent_dropped[1]);
      compare_count(5, sent_errors[1]);
    end
    compare_count(9, parked_segments + parked_errors);
    compare_count(13, replay_requests);
    compare_count(14, frames_good);
    compare_count(15, frames_crc);
    compare_count(17, frames_abort);
    for (int n = 6; n < 19; n++) begin
      if (expect_count[n] >= 0) compare_count(n, expect_count[n]);
    end

    // every segment from a port or the replay port pulses one class, and a clipped forward adds a loss
    decided = longint'(counter_value[0]) + longint'(counter_value[3]) + replayed_segments;
    if (longint'(counter_value[6]) + longint'(counter_value[7]) + longint'(counter_value[8]) + longint'(counter_value[9]) > decided
        || longint'(counter_value[6]) + longint'(counter_value[7]) + longint'(counter_value[8]) + longint'(counter_value[9])
           + longint'(counter_value[10]) < decided) begin
      fail($sformatf("class counters %0d %0d %0d %0d and %0d losses for %0d segments from the ports and %0d replayed",
                     counter_value[6], counter_value[7], counter_value[8], counter_value[9], counter_value[10],
                     longint'(counter_value[0]) + longint'(counter_value[3]), replayed_segments));
    end
  endtask

  //
  // reset windows
  //

  // counts rising edges of a clock after an event
  task automatic edges_rx(int port, int count);
    repeat (count) begin
      if (port == 0) @(posedge rx_a_clk);
      else @(posedge rx_b_clk);
    end
  endtask

  // asserts rx_x_rst_n for a few rx cycles in mid-traffic and checks the ready window
  task automatic rx_reset(int port, output real ready_delay_ns);
    real release_time;
    ready_delay_ns = 0.0;
    #(0.137);
    if (port == 0) rx_a_rst_n = 1'b0;
    else rx_b_rst_n = 1'b0;
    if (verbose) $display("rx reset of port %0d at %0.3f ns", port, $realtime);
    mac_flush[port] = 1'b1;
    mac_muted[port] = 1'b1;

    // ready must be low after edge 3; the windows change just after an edge, so that the monitors of that
    // edge still see the old window
    edges_rx(port, 3);
    #(0.05);
    rx_closed[port] = 1'b1;
    if ((port == 0 ? rx_a_tready : rx_b_tready) !== 1'b0) fail($sformatf("rx_%s_tready high after rx edge 3 of its reset", port ? "b" : "a"));
    mac_muted[port] = 1'b0;
    edges_rx(port, 3);
    #(0.21);
    if (port == 0) rx_a_rst_n = 1'b1;
    else rx_b_rst_n = 1'b1;
    release_time = $realtime;
    edges_rx(port, 3);
    #(0.05);
    rx_closed[port] = 1'b0;
    while ((port == 0 ? rx_a_tready : rx_b_tready) !== 1'b1) begin
      edges_rx(port, 1);
      if ($realtime - release_time > 200.0) begin
        fail($sformatf("rx_%s_tready did not rise after its reset", port ? "b" : "a"));
        break;
      end
    end
    ready_delay_ns = $realtime - release_time;
  endtask

  // asserts core_rst_n for low_cycles core cycles and checks that every port closes and stays closed through
  // the sweep
  int close_edges[6];

  task automatic core_reset_pulse(int low_cycles, output int ready_cycles);
    longint start;
    for (int i = 0; i < 6; i++) close_edges[i] = -1;
    #(0.173);
    core_rst_n = 1'b0;
    core_reset_cycle = core_cycle;
    buffer_clear();
    replay_tvalid <= 1'b0;

    // outputs close within the stated counts, also when the reset ends before they have all closed; the last
    // edge after which each one was high is printed
    fork
      begin
        wait_cycles(low_cycles);
        #(0.31);
        core_rst_n = 1'b1;
        start = core_cycle;
      end
      begin
        close_edges[0] = 0;
        for (int edge_count = 1; edge_count <= 3; edge_count++) begin
          @(posedge rx_a_clk);
          #(0.05);
          if (rx_a_tready === 1'b1) close_edges[0] = edge_count + 1;
        end
        rx_closed[0] = 1'b1;
      end
      begin
        close_edges[1] = 0;
        for (int edge_count = 1; edge_count <= 3; edge_count++) begin
          @(posedge rx_b_clk);
          #(0.05);
          if (rx_b_tready === 1'b1) close_edges[1] = edge_count + 1;
        end
        rx_closed[1] = 1'b1;
      end
      begin
        int edge_count;
        for (edge_count = 0; edge_count < 12; edge_count++) begin
          if (edge_count == core_close_edge) core_closed = 1'b1;
          if (replay_tready !== 1'b1 && close_edges[2] < 0) close_edges[2] = edge_count;
          if (egress_tvalid !== 1'b1 && close_edges[3] < 0) close_edges[3] = edge_count;
          if (park_tvalid !== 1'b1 && close_edges[4] < 0) close_edges[4] = edge_count;
          if (replay_req_valid !== 1'b1 && close_edges[5] < 0) close_edges[5] = edge_count;
          @(posedge core_clk);
          #(0.05);
        end
        core_closed = 1'b1;
      end
    join
    $display("core reset: low after edge rx_a_tready %0d, rx_b_tready %0d, replay_tready %0d, egress_tvalid %0d, park_tvalid %0d, replay_req_valid %0d",
             close_edges[0], close_edges[1], close_edges[2], close_edges[3], close_edges[4], close_edges[5]);
    if (close_edges[0] > 3 || close_edges[1] > 3) fail("an rx ready was still high after rx edge 3 of a core reset");
    if (close_edges[2] > core_close_edge) fail($sformatf("replay_tready fell after core edge %0d of a core reset", close_edges[2]));
    if (close_edges[3] > core_close_edge) fail($sformatf("egress_tvalid fell after core edge %0d of a core reset", close_edges[3]));
    if (close_edges[4] > core_close_edge) fail($sformatf("park_tvalid fell after core edge %0d of a core reset", close_edges[4]));
    if (close_edges[5] > core_close_edge) fail($sformatf("replay_req_valid fell after core edge %0d of a core reset", close_edges[5]));

    // nothing opens before the sweep ends; each window closes when its ready rises
    ready_cycles = -1;
    fork
      begin
        while (replay_tready !== 1'b1 && core_cycle - start < 2000) begin
          @(posedge core_clk);
          #(0.05);
        end
        ready_cycles = int'(core_cycle - start);
        core_closed = 1'b0;
      end
      begin
        while (rx_a_tready !== 1'b1 && core_cycle - start < 2000) begin
          @(posedge rx_a_clk);
          #(0.05);
        end
        rx_closed[0] = 1'b0;
      end
      begin
        while (rx_b_tready !== 1'b1 && core_cycle - start < 2000) begin
          @(posedge rx_b_clk);
          #(0.05);
        end
        rx_closed[1] = 1'b0;
      end
    join
    if (ready_cycles < 8 + 256) fail($sformatf("replay_tready rose %0d core cycles after a core reset", ready_cycles));
    if (!(replay_tready === 1'b1 && rx_a_tready === 1'b1 && rx_b_tready === 1'b1)) fail("readies did not all rise after a core reset");
  endtask

  // ring reset: the node drops out of the ring and comes back from edge 5
  task automatic ring_reset_pulse(int low_cycles);
    #(0.41);
    ring_rst_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    #(0.05);
    if (ring_out_valid !== 1'b0 || ring_out_data !== 16'h0000) fail("ring output not idle after ring edge 3 of its reset");
    ring_closed = 1'b1;
    repeat (low_cycles) @(posedge ring_clk);
    #(0.61);
    ring_rst_n = 1'b1;
    ring_closed = 1'b0;
  endtask

  //
  // tests
  //

  // segment i of a connection cut in pieces of size bytes
  function automatic void send_piece(connection_stream connection, int index, int size,
                                     input packet_options_t options = default_options(), input bit mac_error = 1'b0,
                                     input int gap = -1);
    int from;
    int to;
    from = index * size;
    to = piece_end(connection, index, size);
    if (from < to) send_segment(connection, from, to - from, options, mac_error, gap);
  endfunction

  function automatic int piece_end(connection_stream connection, int index, int size);
    return ((index + 1) * size < connection.size()) ? (index + 1) * size : connection.size();
  endfunction

  function automatic int pieces(connection_stream connection, int size);
    return (connection.size() + size - 1) / size;
  endfunction

  task automatic wait_macs();
    while (!macs_idle()) @(posedge core_clk);
  endtask

  // line-rate check: a MAC at line rate has no slack, so every rx cycle in which it offers a beat and
  // rx_tready is low fails the phase. The port given as measured may be held, and its count is only printed.
  function automatic void line_rate_start();
    line_rate_check = 1'b1;
    for (int port = 0; port < 2; port++) begin
      line_rate_stalls[port] = 0;
      line_rate_worst[port] = 0;
      line_rate_low[port] = 0;
    end
  endfunction

  function automatic void line_rate_end(string phase, int measured = -1);
    line_rate_check = 1'b0;
    line_rate_phases++;
    $display("%s: rx_a_tready low in %0d cycles with a beat offered (%0d in a row at most), rx_b_tready in %0d (%0d)",
             phase, line_rate_stalls[0], line_rate_worst[0], line_rate_stalls[1], line_rate_worst[1]);
    $display("%s: rx_a_tready low in %0d cycles in all, rx_b_tready in %0d", phase, line_rate_low[0], line_rate_low[1]);
    for (int port = 0; port < 2; port++) begin
      if (port == measured) begin
        $display("%s: port %s measured, rx_%s_tready low in %0d rx cycles", phase, port ? "B" : "A", port ? "b" : "a",
                 line_rate_low[port]);
        continue;
      end
      line_rate_total[port] += line_rate_stalls[port];
      if (line_rate_stalls[port] > 0) begin
        fail($sformatf("%s: rx_%s_tready low in %0d rx cycles in which the MAC offered a beat at line rate",
                       phase, port ? "b" : "a", line_rate_stalls[port]));
      end else if (line_rate_low[port] > 0) begin
        fail($sformatf("%s: rx_%s_tready low in %0d rx cycles at line rate", phase, port ? "b" : "a", line_rate_low[port]));
      end
    end
  endfunction

  // both ports at line rate with full-size frames
  task automatic line_rate_phase(int segments_per_port, int connections_per_port);
    connection_stream streams[$];
    int next_offset[$];
    int sent;
    line_rate_start();
    for (int port = 0; port < 2; port++) begin
      for (int i = 0; i < connections_per_port; i++) begin
        connection_stream connection;
        connection = new_connection(port, $sformatf("line %0d.%0d", port, i), port == 1);
        add_frames(connection, (segments_per_port / connections_per_port + 1) * 1460 / 1100 + 2, 64, MAX_FC_PAYLOAD);
        expect_frames(connection);
        streams.push_back(connection);
        next_offset.push_back(0);
      end
    end
    sent = 0;
    for (int round = 0; sent < 2 * segments_per_port; round++) begin
      foreach (streams[i]) begin
        if (next_offset[i] < streams[i].size()) begin
          int length;
          length = streams[i].size() - next_offset[i];
          if (length > 1460) length = 1460;
          send_segment(streams[i], next_offset[i], length);
          next_offset[i] += length;
          sent++;
        end
      end
    end
    foreach (streams[i]) begin
      if (next_offset[i] < streams[i].size()) send_range(streams[i], next_offset[i], streams[i].size(), 1460);
    end
    wait_macs();
    line_rate_end("line rate");
    drain();
  endtask

  // 60-byte Ethernet frames back to back on both ports, which the ingress takes without dropping ready
  task automatic short_packet_phase(int packets);
    connection_stream tiny[2];
    int next[2];
    line_rate_start();
    for (int port = 0; port < 2; port++) begin
      tiny[port] = new_connection(port, $sformatf("tiny %0d", port));
      add_frames(tiny[port], packets * 6 / 64 + 2, 0, 8);
      expect_frames(tiny[port]);
      next[port] = 0;
    end
    // the hunt needs a header within one beat and the beat before it, so each connection starts with a
    // segment that holds its first frames whole
    for (int port = 0; port < 2; port++) begin
      next[port] = tiny[port].frames[2].start;
      send_segment(tiny[port], 0, next[port]);
    end
    while (next[0] < tiny[0].size() || next[1] < tiny[1].size()) begin
      for (int port = 0; port < 2; port++) begin
        if (next[port] < tiny[port].size()) begin
          int length;
          length = tiny[port].size() - next[port];
          if (length > 6) length = 6;
          send_segment(tiny[port], next[port], length);
          next[port] += length;
        end
      end
    end
    wait_macs();
    line_rate_end("short frames");
    drain();
  endtask

  // a parked run of count segments, replayed with the MAC ports idle; a short segment closes the hole
  // in front of the run, so that no long live segment shares the frame path with the first replays
  task automatic replay_drill(int port, int count, int size, output real per_segment, output real per_beat);
    connection_stream connection;
    int run;
    connection = new_connection(port, $sformatf("drill %0d", size));
    connection.initial_sequence = {connection.initial_sequence[31:5], 5'd0};
    run = size + 64;
    while (connection.size() < run + (count + 1) * size) add_frames(connection, 1, 32, (size > 512) ? MAX_FC_PAYLOAD : 256);
    expect_frames(connection);
    send_segment(connection, 0, size);
    for (int i = 0; i < count; i++) send_segment(connection, run + i * size, size, default_options(), 1'b0, 0);
    wait_macs();
    drain();
    replay_first_beat = -1;
    replay_first_segment = -1;
    replay_beat_count = 0;
    replay_segment_count = 0;
    replay_stall_cycles = 0;
    replay_idle_cycles = 0;
    replay_measure = 1'b1;
    send_segment(connection, size, 64);
    drain();
    replay_measure = 1'b0;
    send_range(connection, run + count * size, connection.size(), size);
    drain();
    per_segment = 0.0;
    per_beat = 0.0;
    if (replay_segment_count != count) begin
      fail($sformatf("replay drill: %0d segments replayed, %0d parked", replay_segment_count, count));
    end
    if (replay_segment_count > 1) per_segment = real'(replay_last_segment - replay_first_segment) / real'(replay_segment_count - 1);
    if (replay_beat_count > 1) per_beat = real'(replay_last_beat - replay_first_beat) / real'(replay_beat_count - 1);
    $display("replay drill: %0d segments of %0d bytes, %0d beats, %0.3f cycles per segment, %0.3f per beat",
             replay_segment_count, size, replay_beat_count, per_segment, per_beat);
    $display("replay drill: %0d cycles with replay_tready low, %0d with a request pending and no beat offered",
             replay_stall_cycles, replay_idle_cycles);
  endtask

  task automatic test_workload();
    real per_segment;
    real per_beat;
    real unused;
    line_rate_phase(40, 3);
    short_packet_phase(150);
    saturated_segment_phase(300, 2, 40);
    saturated_segment_phase(300, 2, 40, 1);
    saturated_segment_phase(300, 2, 40, 0, 2);
    for (int offset = 0; offset <= 4; offset++) tiny_segment_phase(200, 2, offset);
    tiny_segment_phase(300, 2);
    tiny_segment_phase(200, 1);
    for (int latency = 2; latency <= 6; latency += 2) closing_hole_phase(9, latency);
    for (int latency = 2; latency <= 6; latency++) begin
      closing_hole_phase(12, latency, 4);
      closing_hole_phase(12, latency, 8);
    end
    for (int latency = 2; latency <= 6; latency++) begin
      closing_hole_phase(14, latency, 4, 11);
      closing_hole_phase(14, latency, 8, 11);
    end
    short_handles_phases();
    tiny_segment_phase(200, 3);
    tiny_segment_phase(200, 4);
    tiny_segment_phase(0, 3, -1, 3000);
    tiny_segment_phase(0, 4, -1, 3000);
    replay_drill(0, 200, 64, per_segment, unused);
    replay_drill(0, 200, 1460, unused, per_beat);
    $display("FIGURE segment_cycles %0.3f", per_segment);
    $display("FIGURE beat_cycles %0.3f", per_beat);
    expect_clean();
  endtask

  // one port, one connection, in order, no contention
  task automatic test_latency();
    connection_stream connection;
    packet_options_t options;
    int offset;
    int sizes[] = '{1460, 64, 700, 1, 90, 1460, 333, 1200, 31, 1460};
    latency_tracking = 1'b1;
    connection = new_connection(0, "latency");
    latency_connection = connection;
    add_frames(connection, 30, 0, 1024);
    word_time = new[connection.size()];
    read_cycle = new[connection.size()];
    expect_frames(connection);
    offset = 0;
    for (int pass = 0; pass < 4 && offset < connection.size(); pass++) begin
      options = default_options();
      if (pass % 2 == 1) begin
        options.vlan = 1'b1;
        options.ip_option_words = 10;
        options.tcp_option_words = 10;
      end
      foreach (sizes[i]) begin
        int length;
        length = sizes[i];
        if (pass % 2 == 1 && length > 1460 - 80) length = 1460 - 80;
        if (offset + length > connection.size()) length = connection.size() - offset;
        if (length <= 0) break;
        send_segment(connection, offset, length, options, 1'b0, (pass < 2) ? -1 : 40);
        offset += length;
      end
    end
    if (offset < connection.size()) send_range(connection, offset, connection.size(), 1460);
    drain();
    latency_tracking = 1'b0;
    $display("latency: the largest is at stream offset %0d", latency_worst_offset);
    foreach (packet_offset[i]) begin
      if (packet_offset[i] <= latency_worst_offset && latency_worst_offset < packet_offset[i] + packet_length[i]) begin
        $display("latency: in the segment at offset %0d of %0d bytes", packet_offset[i], packet_length[i]);
      end
    end
    $display("FIGURE latency_cycles %0d", latency_worst);
    if (fifo_probe) begin
      fifo_reads_take();
      $display("latency from the FIFO read: the largest is %0d cycles, at stream offset %0d", fifo_latency_worst,
               fifo_latency_worst_offset);
      $display("latency: each FIFO read came %0d to %0d core cycles after the MAC beat that completed its word",
               crossing_least, crossing_most);
      $display("FIGURE fifo_latency_cycles %0d", fifo_latency_worst);
      if (fifo_from[0].size() != 0 || fifo_from[1].size() != 0) begin
        fail($sformatf("%0d and %0d words written to the FIFOs were never read", fifo_from[0].size(), fifo_from[1].size()));
      end
    end else begin
      $display("latency from the FIFO read: not measured, as this build has no FIFO read probe");
    end
    expect_clean();
  endtask

  // parks pieces 2, 4 and on behind holes of one piece, closes the first hole while the replay is held back, then
  // sends one live segment from the run under replay over the given number of pieces and the rest from piece 5
  task automatic forward_past_runs(int port, string name, int runs, int spanned);
    connection_stream stream;
    int size;
    stream = new_connection(port, name);
    add_frames(stream, 12, 100, 600);
    expect_frames(stream);
    size = 200;
    send_piece(stream, 0, size);
    for (int i = 1; i <= runs; i++) send_piece(stream, 2 * i, size, default_options(), 1'b0, 0);
    wait_macs();
    wait_cycles(100);
    replay_latency = 400;
    send_piece(stream, 1, size);
    wait_macs();
    wait_cycles(60);
    send_segment(stream, 2 * size, spanned * size);
    drain();
    replay_latency = 6;
    for (int i = 5; i < pieces(stream, size); i++) send_piece(stream, i, size);
    drain();
  endtask

  // [0, 1000) in order and runs parked at 1500 and 2500
  function automatic void two_runs(connection_stream connection);
    send_segment(connection, 0, 1000);
    send_segment(connection, 1500, 500);
    send_segment(connection, 2500, 500);
  endfunction

  // runs parked at 1500 and 2500, and at 3500 for an early segment; then one segment [from, to) over the run at
  // 1500, the whole hole at 2000 and into or past the run at 2500. Its bytes in that hole are never sent again. An
  // early one is followed by the rest of the first hole, the hole at 3000 and the stream from 4000, an in-order one
  // by the stream from its end.
  task automatic two_hole_segment(int port, int from, int to);
    connection_stream connection;
    connection_stream cases[$];
    logic [31:0] losses_before;
    connection = new_connection(port, $sformatf("two holes %0d to %0d", from, to));
    // word 3 of the first header in the first half of its stream word, where four checks per beat find it
    connection.initial_sequence[4:0] = 5'd24;
    while (connection.size() < 9000) add_frames(connection, 1, 40, 1200);
    expect_frames(connection);
    cases.push_back(connection);
    read_counter(10, losses_before);
    two_runs(connection);
    if (from > 1000) send_segment(connection, 3500, 500);
    send_segment(connection, from, to - from);
    if (from > 1000) begin
      send_segment(connection, 1000, from - 1000);
      send_segment(connection, 3000, 500);
      send_range(connection, 4000, connection.size(), 500);
    end else begin
      send_range(connection, to, connection.size(), 500);
    end
    drain();
    no_loss_check(connection.name, losses_before, cases);
  endtask

  // early segments, parked runs and replays
  task automatic test_reorder();
    connection_stream r1;
    connection_stream r2;
    connection_stream r3;
    connection_stream r4;
    connection_stream others[$];
    int size;

    // one early run
    size = 513;
    r1 = new_connection(0, "r1");
    add_frames(r1, 8, 100, 1000);
    expect_frames(r1);
    send_piece(r1, 0, size);
    send_piece(r1, 2, size);
    send_piece(r1, 3, size);
    wait_macs();
    wait_cycles(100);
    send_piece(r1, 1, size);
    for (int i = 4; i < pieces(r1, size); i++) send_piece(r1, i, size);
    drain();

    // four holes, closed out of order; the second hole stays behind a replayed run
    r2 = new_connection(1, "r2");
    add_frames(r2, 12, 100, 1000);
    expect_frames(r2);
    size = 401;
    send_piece(r2, 0, size);
    send_piece(r2, 2, size);
    send_piece(r2, 4, size);
    send_piece(r2, 6, size);
    send_piece(r2, 8, size);
    wait_macs();
    wait_cycles(100);
    send_piece(r2, 5, size);
    wait_macs();
    wait_cycles(100);
    send_piece(r2, 1, size);
    wait_macs();
    wait_cycles(200);
    send_piece(r2, 3, size);
    wait_macs();
    wait_cycles(200);
    send_piece(r2, 7, size);
    for (int i = 9; i < pieces(r2, size); i++) send_piece(r2, i, size);
    drain();

    // new traffic of the connection while its run is replayed
    r3 = new_connection(0, "r3");
    add_frames(r3, 20, 100, 1500);
    expect_frames(r3);
    size = 601;
    send_piece(r3, 0, size);
    for (int i = 2; i < 12; i++) send_piece(r3, i, size, default_options(), 1'b0, 0);
    wait_macs();
    wait_cycles(100);
    send_piece(r3, 1, size);
    send_piece(r3, 12, size, default_options(), 1'b0, 0);
    send_piece(r3, 13, size, default_options(), 1'b0, 0);
    send_piece(r3, 15, size, default_options(), 1'b0, 0);
    send_piece(r3, 14, size, default_options(), 1'b0, 0);
    for (int i = 16; i < pieces(r3, size); i++) send_piece(r3, i, size);
    drain();

    // a long replay while both ports run at line rate
    r4 = new_connection(0, "r4");
    add_frames(r4, 60, 1000, MAX_FC_PAYLOAD);
    expect_frames(r4);
    size = 1460;
    send_piece(r4, 0, size);
    for (int i = 2; i < 32; i++) send_piece(r4, i, size);
    wait_macs();
    wait_cycles(100);
    for (int port = 0; port < 2; port++) begin
      for (int i = 0; i < 2; i++) begin
        connection_stream connection;
        connection = new_connection(port, $sformatf("busy %0d.%0d", port, i));
        add_frames(connection, 12, 500, MAX_FC_PAYLOAD);
        expect_frames(connection);
        others.push_back(connection);
      end
    end
    line_rate_start();
    send_piece(r4, 1, size);
    for (int i = 0; i < 20; i++) begin
      foreach (others[k]) send_piece(others[k], i, size);
      send_piece(r4, 32 + i, size);
    end
    wait_macs();
    line_rate_end("line rate during a replay");
    for (int i = 52; i < pieces(r4, size); i++) send_piece(r4, i, size);
    foreach (others[k]) for (int i = 20; i < pieces(others[k], size); i++) send_piece(others[k], i, size);
    drain();
    // the second run of a connection takes a prepend and appends, one of them in error, before both holes close
    begin
      connection_stream r5;
      r5 = new_connection(1, "r5");
      add_frames(r5, 16, 100, 900);
      expect_frames(r5);
      size = 301;
      send_piece(r5, 0, size);
      send_piece(r5, 2, size);
      send_piece(r5, 5, size);
      send_piece(r5, 4, size);
      send_piece(r5, 6, size);
      send_piece(r5, 7, size, default_options(), 1'b1);
      send_piece(r5, 7, size);
      wait_macs();
      wait_cycles(100);
      send_piece(r5, 1, size);
      wait_macs();
      wait_cycles(100);
      send_piece(r5, 3, size);
      for (int i = 8; i < pieces(r5, size); i++) send_piece(r5, i, size);
      drain();
    end

    // a live segment from the run under replay to the end of the second run, sent while the first replay is still
    // out: it is forwarded whole and retires both runs, whose returns are dropped, and nothing behind it is sent
    // again
    forward_past_runs(0, "r6", 2, 3);

    // port B segments in order between the back-to-back replays of a run with a second hole behind it
    begin
      connection_stream r7;
      connection_stream r8;
      r7 = new_connection(0, "r7");
      r8 = new_connection(1, "r8");
      // the upper byte of r7's second hole end is nonzero, and r8 stays in the lower half of the 24-bit sequence
      // space, so that a stray copy of that byte in r8's empty hole word makes a second record that r8 has passed
      r7.initial_sequence[23:20] = 4'h5;
      r8.initial_sequence[23:20] = 4'h1;
      add_frames(r7, 10, 100, 600);
      add_frames(r8, 40, 40, 200);
      expect_frames(r7);
      expect_frames(r8);
      size = 64;
      send_piece(r7, 0, size);
      for (int i = 2; i < 22; i++) begin
        if (i != 18) send_piece(r7, i, size, default_options(), 1'b0, 0);
      end
      wait_macs();
      wait_cycles(100);
      send_piece(r7, 1, size);
      send_range(r8, 0, r8.size(), size, default_options(), 0);
      drain();
      for (int i = 18; i < pieces(r7, size); i++) begin
        if (i < 19 || i > 21) send_piece(r7, i, size);
      end
      drain();
    end

    // as r6, but the live segment also passes a third run: it is forwarded whole and retires all three runs
    forward_past_runs(1, "r9", 3, 5);

    // a segment from the end of the run under replay over the next run and past it is parked as a join, and ends
    // in error after the replay has reached it. The repair must give the next run back its own run_end, because
    // the retransmission leaves that run out. Replay latencies of 10 to 100 cycles place the replay's return
    // between the join's header and its end.
    begin
      connection_stream r10;
      r10 = new_connection(0, "r10");
      add_frames(r10, 12, 100, 600);
      expect_frames(r10);
      size = 200;
      send_piece(r10, 0, size);
      send_piece(r10, 2, size, default_options(), 1'b0, 0);
      send_piece(r10, 4, size, default_options(), 1'b0, 0);
      wait_macs();
      wait_cycles(100);
      replay_latency = 50;
      send_piece(r10, 1, size, default_options(), 1'b0, 0);
      send_segment(r10, 3 * size, 7 * size, default_options(), 1'b1, 0);
      drain();
      replay_latency = 6;
      send_piece(r10, 3, size);
      for (int i = 5; i < pieces(r10, size); i++) send_piece(r10, i, size);
      drain();
    end

    // a segment over two holes, early and in order, at the ends of its range and between
    two_hole_segment(0, 1001, 2501);
    two_hole_segment(1, 1499, 2999);
    two_hole_segment(0, 1250, 2750);
    two_hole_segment(1, 1000, 3001);
    two_hole_segment(0, 1000, 3999);
    two_hole_segment(1, 1000, 3500);

    // the directed cases of the protocol model check
    covered_run_cases();
    test_cases();
  endtask

  // duplicates, overlaps and two connections on one index
  task automatic test_duplicates();
    connection_stream d1;
    connection_stream d2;
    connection_stream x;
    connection_stream y;
    int size;

    // in-order duplicates and overlaps
    size = 500;
    d1 = new_connection(0, "d1");
    add_frames(d1, 16, 40, 900);
    expect_frames(d1);
    send_piece(d1, 0, size);
    send_piece(d1, 0, size);
    send_piece(d1, 1, size);
    send_piece(d1, 1, size, default_options(), 1'b0, 0);
    send_segment(d1, 1 * size + 100, 2 * size);
    send_piece(d1, 2, size);
    send_segment(d1, 3 * size - 1, 2);
    send_segment(d1, 3 * size, 1);
    send_segment(d1, 3 * size, 3);
    send_segment(d1, 0, 4 * size);
    for (int i = 4; i < pieces(d1, size); i++) begin
      send_piece(d1, i, size);
      if (i % 3 == 0) send_piece(d1, i - 1, size);
    end
    drain();

    // duplicates and overlaps of parked segments
    d2 = new_connection(1, "d2");
    add_frames(d2, 16, 40, 900);
    expect_frames(d2);
    send_piece(d2, 0, size);
    send_piece(d2, 2, size);
    send_piece(d2, 2, size);
    send_segment(d2, 2 * size + 200, size);
    send_segment(d2, 4 * size, size);
    send_segment(d2, 4 * size - 50, 100);
    wait_macs();
    wait_cycles(200);
    send_segment(d2, size - 20, size + 40);
    send_piece(d2, 1, size);
    wait_macs();
    wait_cycles(200);
    for (int i = 3; i < pieces(d2, size); i++) send_piece(d2, i, size);
    drain();

    // packets that the ingress drops whole
    begin
      connection_stream other;
      packet_options_t options;
      other = new("other", 1, 32'h0a010203, 32'h0a020304, 16'd1234, 16'd5678, 32'h100);
      other.add_filler(400);
      send_other(other, 0, 200, default_options());
      other = new("other", 1, 32'h0a010203, 32'h0a020304, 16'd1234, FCIP_PORT, 32'h100);
      other.add_filler(400);
      send_other(other, 0, 0, default_options());
      options = default_options();
      options.ethertype = 16'h86dd;
      send_other(other, 0, 200, options);
      options = default_options();
      options.fragment = 1'b1;
      send_other(other, 0, 200, options);
      options = default_options();
      options.protocol = 8'd17;
      send_other(other, 0, 200, options);
      options = default_options();
      options.vlan = 1'b1;
      options.protocol = 8'd1;
      send_other(other, 0, 200, options);
      drain();
    end

    // two connections on one index; each takeover makes a new entry that hunts again, and the parked run
    // of the connection taken over is requested once and dropped when it returns
    x = new_connection(0, "x");
    forever begin
      y = new("y", 0, x.source_ip, x.destination_ip, 16'(1024 + $urandom_range(60000, 0)), x.destination_port,
              {$urandom()} & 32'hfffffffc);
      if (y.tid == x.tid && y.hash != x.hash) break;
    end
    relocks_due += 2;
    entries_due += 2;
    add_frames(x, 8, 40, 900);
    add_frames(y, 6, 40, 900);
    expect_frames(x, 1, 2);
    send_range(x, 0, x.frames[3].start, 700);
    send_segment(x, x.frames[4].start + 40, 300);
    drain();
    owner[y.tid] = y;
    expect_frames(y);
    send_range(y, 0, y.size(), 700);
    drain();
    owner[x.tid] = x;
    expect_frames(x, 4, 7);
    send_range(x, x.frames[3].start, x.size(), 700);
    drain();

    // two takeovers in a row, each of a connection with three parked runs, while the buffer manager is
    // slow: every stale handle is requested once and its return dropped
    begin
      connection_stream u;
      connection_stream v;
      u = new_connection(1, "u");
      forever begin
        v = new("v", 1, u.source_ip, u.destination_ip, 16'(1024 + $urandom_range(60000, 0)), u.destination_port,
                {$urandom()} & 32'hfffffffc);
        if (v.tid == u.tid && v.hash != u.hash) break;
      end
      relocks_due += 2;
      entries_due += 2;
      add_frames(u, 12, 40, 400);
      add_frames(v, 12, 40, 400);
      expect_frames(u, 1, 2);
      expect_frames(v, 1, 2);
      replay_latency = 200;
      send_range(u, 0, u.frames[3].start, 1000);
      for (int i = 0; i < 3; i++) send_segment(u, u.frames[4 + 2 * i].start, 64, default_options(), 1'b0, 0);
      wait_macs();
      wait_cycles(100);
      owner[v.tid] = v;
      send_range(v, 0, v.frames[3].start, 1000);
      for (int i = 0; i < 3; i++) send_segment(v, v.frames[4 + 2 * i].start, 64, default_options(), 1'b0, 0);
      wait_macs();
      wait_cycles(60);
      owner[u.tid] = u;
      expect_frames(u, 11);
      send_range(u, u.frames[10].start, u.size(), 1000);
      drain(600);
      replay_latency = 6;
    end

    // takeovers of two connections with parked runs while the walker waits with eight requests outstanding, so
    // that the runs of both wait in the stale-run buffer. A third connection then closes its first hole, and a
    // retransmission over that run and the next open one finds the buffer full: its port holds the stale walk
    // until the buffer has room, and the segment is delivered whole without a loss.
    begin
      connection_stream blocker;
      connection_stream taken[2];
      connection_stream taker[2];
      connection_stream clipped;
      int hole;
      blocker = new_connection(0, "blocker");
      add_frames(blocker, 10, 40, 300);
      expect_frames(blocker);
      hole = blocker.frames[2].start;
      send_segment(blocker, 0, hole);
      for (int i = 0; i < 10; i++) send_segment(blocker, hole + 200 + 20 * i, 20, default_options(), 1'b0, 0);
      for (int k = 0; k < 2; k++) begin
        taken[k] = new_connection(k, $sformatf("taken %0d", k));
        add_frames(taken[k], 10, 40, 300);
        expect_frames(taken[k], 1, 2);
        send_range(taken[k], 0, taken[k].frames[3].start, 1000);
        for (int i = 0; i < 2; i++) send_segment(taken[k], taken[k].frames[5 + 2 * i].start, 64, default_options(), 1'b0, 0);
      end
      clipped = new_connection(1, "clipped");
      add_frames(clipped, 10, 40, 300);
      while (clipped.size() < 2000) add_frames(clipped, 1, 40, 300);
      expect_frames(clipped);
      send_segment(clipped, 0, 200);
      for (int i = 2; i <= 6; i += 2) send_segment(clipped, 200 * i, 200, default_options(), 1'b0, 0);
      drain();
      request_ready_percent = 0;
      send_segment(blocker, hole, 200);
      wait_macs();
      wait_cycles(100);
      for (int k = 0; k < 2; k++) begin
        taker[k] = signature_neighbour(taken[k], 13 + k, $sformatf("taker %0d", k));
        owner[taker[k].tid] = taker[k];
        relocks_due++;
        entries_due++;
        add_frames(taker[k], 4, 40, 200);
        expect_frames(taker[k]);
        send_segment(taker[k], 0, taker[k].size());
        wait_macs();
        wait_cycles(60);
      end
      send_segment(clipped, 200, 200);
      wait_macs();
      wait_cycles(60);
      send_segment(clipped, 400, 700);
      wait_macs();
      wait_cycles(60);
      request_ready_percent = 100;
      drain();
      send_range(blocker, hole + 400, blocker.size(), 700);
      send_range(clipped, 1000, clipped.size(), 700);
      drain();
    end

    // a takeover for every signature bit on each port, by a tuple on the same index whose signature differs
    // in that bit alone; each entry is locked before its neighbour arrives
    begin
      connection_stream entry[48];
      connection_stream neighbour[48];
      for (int n = 0; n < 48; n++) begin
        entry[n] = new_connection(n / 24, $sformatf("entry %0d", n));
        add_frames(entry[n], 3, 40, 200);
        expect_frames(entry[n]);
        send_segment(entry[n], 0, entry[n].size());
      end
      drain();
      for (int n = 0; n < 48; n++) begin
        neighbour[n] = signature_neighbour(entry[n], 8 + n % 24, $sformatf("neighbour %0d", n));
        relocks_due++;
        entries_due++;
        owner[neighbour[n].tid] = neighbour[n];
        add_frames(neighbour[n], 3, 40, 200);
        expect_frames(neighbour[n]);
        send_segment(neighbour[n], 0, neighbour[n].size());
      end
      drain();
    end
    expect_clean();
  endtask

  // a tuple whose hash differs from the connection's in hash bit n alone. The hash is affine in the tuple,
  // so the change to the first ten bytes is solved over GF(2); a few bits are set whatever the solution,
  // so that the pair also differs in low bits of the destination address
  function automatic connection_stream signature_neighbour(connection_stream connection, int n, string name);
    logic [7:0] tuple[12];
    logic [7:0] probe[12];
    logic [31:0] zero;
    logic [31:0] column[80];
    logic [31:0] basis[32];
    logic [79:0] basis_mask[32];
    bit basis_used[32];
    logic [79:0] forced;
    logic [79:0] change;
    logic [31:0] target;
    connection_stream neighbour;
    for (int i = 0; i < 4; i++) tuple[i] = connection.source_ip[8*(3-i)+:8];
    for (int i = 0; i < 4; i++) tuple[4+i] = connection.destination_ip[8*(3-i)+:8];
    for (int i = 0; i < 2; i++) tuple[8+i] = connection.source_port[8*(1-i)+:8];
    for (int i = 0; i < 2; i++) tuple[10+i] = connection.destination_port[8*(1-i)+:8];

    // the linear part, one column for each bit of the addresses and the source port
    zero = tuple_hash(32'h0, 32'h0, 16'h0, 16'h0);
    for (int j = 0; j < 80; j++) begin
      foreach (probe[i]) probe[i] = 8'h00;
      probe[j / 8][j % 8] = 1'b1;
      column[j] = zero ^ tuple_hash({probe[0], probe[1], probe[2], probe[3]}, {probe[4], probe[5], probe[6], probe[7]},
                                    {probe[8], probe[9]}, 16'h0);
    end
    forced = '0;
    forced[8 * 4 + 1] = 1'b1;
    forced[8 * 4 + 6] = 1'b1;
    forced[8 * 7 + 1] = 1'b1;
    forced[8 * 7 + 6] = 1'b1;
    target = 32'h1 << n;
    for (int j = 0; j < 80; j++) if (forced[j]) target ^= column[j];

    // elimination
    foreach (basis_used[b]) basis_used[b] = 1'b0;
    for (int j = 0; j < 80; j++) begin
      logic [31:0] vector;
      logic [79:0] mask;
      if (forced[j]) continue;
      vector = column[j];
      mask = 80'h1 << j;
      for (int b = 31; b >= 0; b--) begin
        if (!vector[b]) continue;
        if (!basis_used[b]) begin
          basis[b] = vector;
          basis_mask[b] = mask;
          basis_used[b] = 1'b1;
          break;
        end
        vector ^= basis[b];
        mask ^= basis_mask[b];
      end
    end
    change = forced;
    for (int b = 31; b >= 0; b--) begin
      if (target[b] && basis_used[b]) begin
        target ^= basis[b];
        change ^= basis_mask[b];
      end
    end
    for (int j = 0; j < 80; j++) if (change[j]) tuple[j / 8][j % 8] ^= 1'b1;
    neighbour = new(name, connection.port, {tuple[0], tuple[1], tuple[2], tuple[3]}, {tuple[4], tuple[5], tuple[6], tuple[7]},
                    {tuple[8], tuple[9]}, connection.destination_port, $urandom() & 32'hfffffffc);
    if (target != 0 || neighbour.tid != connection.tid || (neighbour.hash ^ connection.hash) != 32'h1 << n) begin
      fail($sformatf("no tuple found whose hash differs from %h in bit %0d alone", connection.hash, n));
    end
    return neighbour;
  endfunction

  // MAC errors and truncation, each followed by its retransmission
  task automatic test_errors();
    int resume;
    connection_stream e5;
    connection_stream e4;
    connection_stream e1;
    connection_stream e2;
    connection_stream e3;
    packet_options_t truncated;
    int size;
    truncated = default_options();
    truncated.truncate_bytes = 100;

    // in-order segments
    size = 1000;
    e1 = new_connection(0, "e1");
    add_frames(e1, 20, 40, 1500);
    expect_frames(e1);
    send_piece(e1, 0, size);
    void'(error_frame(e1, 1 * size, 2 * size));
    send_piece(e1, 1, size, default_options(), 1'b1);
    send_piece(e1, 1, size);
    void'(error_frame(e1, 2 * size, piece_end(e1, 2, size) - truncated.truncate_bytes));
    send_piece(e1, 2, size, truncated);
    send_piece(e1, 2, size);
    send_piece(e1, 3, size);
    resume = error_frame(e1, 4 * size, 5 * size);
    send_piece(e1, 4, size, default_options(), 1'b1);
    void'(error_frame(e1, resume, piece_end(e1, 4, size) - truncated.truncate_bytes));
    send_piece(e1, 4, size, truncated);
    send_piece(e1, 4, size);
    for (int i = 5; i < pieces(e1, size); i++) send_piece(e1, i, size);
    drain();

    // early segments
    e2 = new_connection(1, "e2");
    add_frames(e2, 20, 40, 1500);
    expect_frames(e2);
    send_piece(e2, 0, size);
    send_piece(e2, 2, size, default_options(), 1'b1);
    send_piece(e2, 3, size, truncated);
    wait_macs();
    wait_cycles(200);
    send_piece(e2, 2, size);
    send_piece(e2, 3, size);
    send_piece(e2, 5, size, default_options(), 1'b1);
    send_piece(e2, 5, size);
    wait_macs();
    wait_cycles(200);
    send_piece(e2, 1, size);
    wait_macs();
    wait_cycles(200);
    for (int i = 4; i < pieces(e2, size); i++) begin
      if (i != 5) send_piece(e2, i, size);
    end
    drain();

    // a long segment appended to a run under replay ends in error: the walk waits at its handle, and the
    // handle is never requested. The connection then makes a new hole, which its next walk must replay.
    e4 = new_connection(1, "e4");
    add_frames(e4, 12, 40, 600);
    while (e4.size() < 4 * 256 + 1460 + 2100) add_frames(e4, 1, 40, 600);
    expect_frames(e4);
    send_piece(e4, 0, 256);
    send_piece(e4, 2, 256, default_options(), 1'b0, 0);
    send_piece(e4, 3, 256, default_options(), 1'b0, 0);
    wait_macs();
    drain();
    send_piece(e4, 1, 256);
    send_segment(e4, 4 * 256, 1460, default_options(), 1'b1, 0);
    send_segment(e4, 4 * 256, 1460, default_options(), 1'b0, 0);
    resume = 4 * 256 + 1460;
    send_segment(e4, resume + 700, 700, default_options(), 1'b0, 0);
    wait_macs();
    wait_cycles(100);
    send_segment(e4, resume, 700);
    send_range(e4, resume + 1400, e4.size(), 700);
    drain();

    // packets that end inside their headers
    send_broken(e2, 20);
    send_broken(e2, 40);
    send_broken(e1, 45);
    drain();

    // three runs, then an early segment in error that makes a new second record; its undo moves the two records
    // above it back down, and the holes are then filled one segment at a time
    begin
      connection_stream e6;
      e6 = new_connection(1, "e6");
      add_frames(e6, 14, 40, 300);
      expect_frames(e6);
      size = 100;
      send_piece(e6, 0, size);
      for (int i = 2; i <= 10; i += 4) send_piece(e6, i, size, default_options(), 1'b0, 0);
      wait_macs();
      wait_cycles(100);
      send_piece(e6, 4, size, default_options(), 1'b1, 0);
      wait_macs();
      wait_cycles(100);
      for (int i = 1; i < 12; i++) begin
        if (i % 4 != 2) begin
          send_piece(e6, i, size);
          drain();
        end
      end
      send_range(e6, 12 * size, e6.size(), 700);
      drain();
    end

    // the same with the new record third of four, and sequence numbers that cross a multiple of 2^16 between the
    // undone segment and the run above it, so that the record moved down keeps the upper bits of its run end
    begin
      connection_stream e8;
      e8 = new_connection(1, "e8");
      e8.initial_sequence = {e8.initial_sequence[31:16], 16'h0000} - 32'd1100;
      add_frames(e8, 14, 40, 300);
      expect_frames(e8);
      size = 100;
      send_piece(e8, 0, size);
      send_piece(e8, 2, size, default_options(), 1'b0, 0);
      send_piece(e8, 6, size, default_options(), 1'b0, 0);
      send_piece(e8, 12, size, default_options(), 1'b0, 0);
      wait_macs();
      wait_cycles(100);
      send_piece(e8, 9, size, default_options(), 1'b1, 0);
      wait_macs();
      wait_cycles(100);
      for (int i = 1; i < 13; i++) begin
        if (i != 2 && i != 6 && i != 12) begin
          send_piece(e8, i, size);
          drain();
        end
      end
      send_range(e8, 13 * size, e8.size(), 700);
      drain();
    end

    // as e4, but an early segment follows the undone append before the retransmission, so that the record
    // whose walk the undo ended must be gone: the retransmission then passes one run, not two
    begin
      connection_stream e7;
      e7 = new_connection(0, "e7");
      add_frames(e7, 12, 40, 600);
      while (e7.size() < 4 * 256 + 2900) add_frames(e7, 1, 40, 600);
      expect_frames(e7);
      send_piece(e7, 0, 256);
      send_piece(e7, 2, 256, default_options(), 1'b0, 0);
      send_piece(e7, 3, 256, default_options(), 1'b0, 0);
      wait_macs();
      drain();
      send_piece(e7, 1, 256);
      send_segment(e7, 4 * 256, 1460, default_options(), 1'b1, 0);
      wait_macs();
      wait_cycles(100);
      send_segment(e7, 4 * 256 + 100, 500, default_options(), 1'b0, 0);
      wait_macs();
      wait_cycles(100);
      send_segment(e7, 4 * 256, 1460);
      send_range(e7, 4 * 256 + 1460, e7.size(), 700);
      drain();
    end
    drain();

    // an error after some frames of the segment have left, on both ports at once
    size = 1460;
    e3 = new_connection(0, "e3");
    e5 = new_connection(1, "e5");
    add_frames(e3, 60, 16, 120);
    add_frames(e5, 60, 16, 120);
    expect_frames(e3);
    expect_frames(e5);
    send_piece(e3, 0, size);
    send_piece(e5, 0, size - 3);
    for (int i = 1; i < pieces(e3, size); i++) begin
      if (i % 2 == 1) begin
        void'(error_frame(e3, i * size, (i + 1) * size));
        send_piece(e3, i, size, default_options(), 1'b1);
      end
      send_piece(e3, i, size);
    end
    for (int i = 1; i < pieces(e5, size - 3); i++) begin
      if (i % 3 == 1) begin
        void'(error_frame(e5, i * (size - 3), piece_end(e5, i, size - 3) - truncated.truncate_bytes));
        send_piece(e5, i, size - 3, truncated);
      end
      send_piece(e5, i, size - 3);
    end
    drain();

    // e4 and e7 were undone after the replay had reached them, which retires the run before them and frees the
    // handle that they parked. Every handle of each port is then free, so a new record and 254 appends take
    // all 256 without a loss.
    for (int port = 0; port < 2; port++) begin
      connection_stream e9;
      longint parked_before;
      int hole;
      e9 = new_connection(port, $sformatf("e9 %0d", port));
      add_frames(e9, 6, 40, 300);
      hole = e9.size();
      while (e9.size() < hole + 32 * 256 + 400) add_frames(e9, 1, 40, 600);
      expect_frames(e9);
      send_range(e9, 0, hole, 700);
      drain();
      parked_before = parked_segments;
      for (int i = 1; i < 256; i++) send_segment(e9, hole + 32 * i, 32, default_options(), 1'b0, 0);
      wait_macs();
      drain();
      if (parked_segments - parked_before != 255) begin
        fail($sformatf("%s: %0d of 255 early segments parked, with every handle of the port free", e9.name,
                       parked_segments - parked_before));
      end
      send_segment(e9, hole, 32);
      drain();
      send_range(e9, hole + 32 * 256, e9.size(), 700);
      drain();
    end

    error_before_length_cases();
    closing_error_cases();
    covering_error_park(0, 1001, 2500);
    covering_error_park(1, 1250, 2750);
    covering_error_park(0, 1499, 3000);
    covering_error_park(1, 1100, 3100);
    covering_error_park(0, 1400, 2501);
    expect_clean();
  endtask

  // runs parked at 1500 and 2500, then an early segment [from, to) over the first run that ends with a MAC error.
  // The sender then sends only what the receiver lacks, the holes at 1000 and 2000, and the stream from 3000.
  task automatic covering_error_park(int port, int from, int to);
    connection_stream connection;
    connection_stream single[$];
    logic [31:0] losses_before;
    connection = new_connection(port, $sformatf("covering error %0d to %0d", from, to));
    connection.initial_sequence[4:0] = 5'd24;
    while (connection.size() < 6000) add_frames(connection, 1, 40, 600);
    expect_frames(connection);
    single.push_back(connection);
    read_counter(10, losses_before);
    two_runs(connection);
    send_segment(connection, from, to - from, default_options(), 1'b1);
    send_segment(connection, 1000, 500);
    send_segment(connection, 2000, 500);
    send_range(connection, 3000, connection.size(), 500);
    drain();
    no_loss_check(connection.name, losses_before, single);
  endtask

  // back-pressure on egress and park
  task automatic test_backpressure();
    connection_stream b1;
    connection_stream b2;
    connection_stream b3;
    int size;
    real per_segment;
    real per_beat;

    egress_ready_percent = 40;
    park_ready_percent = 50;
    request_ready_percent = 60;
    replay_gap_percent = 20;
    size = 701;
    b1 = new_connection(0, "b1");
    b2 = new_connection(1, "b2");
    add_frames(b1, 30, 16, 1200);
    add_frames(b2, 30, 16, 1200);
    expect_frames(b1);
    expect_frames(b2);
    send_piece(b1, 0, size);
    send_piece(b2, 0, size);
    for (int i = 2; i < 12; i++) begin
      send_piece(b1, i, size);
      send_piece(b2, i + 1, size);
    end
    send_piece(b1, 1, size);
    send_piece(b2, 2, size);
    send_piece(b2, 1, size);
    for (int i = 12; i < pieces(b1, size) || i < pieces(b2, size); i++) begin
      send_piece(b1, i, size);
      send_piece(b2, i + 1, size);
    end
    drain();
    egress_ready_percent = 100;
    park_ready_percent = 100;
    request_ready_percent = 100;
    replay_gap_percent = 0;

    // two-beat replayed segments whose frame lanes differ from their stream lanes
    b3 = new_connection(0, "b3");
    b3.initial_sequence = {b3.initial_sequence[31:5], 5'd8};
    add_frames(b3, 1, 44, 44);
    add_frames(b3, 60, 0, 60);
    expect_frames(b3);
    send_piece(b3, 0, 32);
    for (int i = 2; i < pieces(b3, 32) - 1; i++) send_piece(b3, i, 32, default_options(), 1'b0, 0);
    wait_macs();
    drain();
    replay_first_beat = -1;
    replay_first_segment = -1;
    replay_beat_count = 0;
    replay_segment_count = 0;
    replay_stall_cycles = 0;
    measure_egress_beats = 0;
    replay_measure = 1'b1;
    send_piece(b3, 1, 32);
    drain();
    replay_measure = 1'b0;
    send_piece(b3, pieces(b3, 32) - 1, 32);
    drain();
    if (replay_segment_count > 1) begin
      per_segment = real'(replay_last_segment - replay_first_segment) / real'(replay_segment_count - 1);
      $display("two-beat replay: %0d segments, %0.3f cycles per segment, %0d cycles with replay_tready low, %0d egress beats",
               replay_segment_count, per_segment, replay_stall_cycles, measure_egress_beats);
      if (per_segment > 2.05) fail($sformatf("two-beat replayed segments at %0.3f cycles each", per_segment));
    end

    stopped_replay_case();
    park_stall_case(20000);
    older_fields_case(4);
    older_fields_case(8);
    for (int count = 8; count <= 10; count++) stale_runs_phase(count);
    early_replay_case(0);
    expect_clean();
    expect_count[10] = 1;
    expect_count[11] = 1;
  endtask

  // connections half on each port park [1200, 1500) behind a hole; while the buffer manager takes no request
  // for 3,000 cycles, each sends [1000, e) over its hole and run, more runs than the stale-run buffer holds,
  // and then the rest of its stream
  task automatic stale_runs_phase(int count);
    connection_stream group[$];
    int ends[$];
    logic [31:0] losses_before;
    for (int k = 0; k < count; k++) begin
      group.push_back(new_connection(k % 2, $sformatf("stale runs %0d.%0d", count, k)));
      while (group[k].size() < 5000) add_frames(group[k], 1, 40, 600);
      expect_frames(group[k]);
      ends.push_back($urandom_range(2100, 1600));
      send_segment(group[k], 0, 1000);
      send_segment(group[k], 1200, 300);
    end
    drain();

    read_counter(10, losses_before);
    request_block_until = core_cycle + 3000;
    foreach (group[k]) send_segment(group[k], 1000, ends[k] - 1000);
    while (core_cycle < request_block_until) @(posedge core_clk);
    foreach (group[k]) send_range(group[k], ends[k], group[k].size(), 500);
    drain();
    no_loss_check($sformatf("%0d runs passed with requests held", count), losses_before, group);
  endtask

  // the buffer manager answers a handle with stream bytes [offset, offset + length) of the connection instead of
  // the segment parked there
  function automatic void replace_parked(int handle, connection_stream connection, int offset, int length);
    parked_segment segment;
    logic [31:0] sequence_number;
    segment = store[handle];
    sequence_number = connection.sequence_at(offset);
    segment.user[45:14] = sequence_number;
    segment.user[13:0] = 14'(length);
    segment.data.delete();
    segment.keep.delete();
    segment.last.delete();
    for (int b = 0; b < (int'(sequence_number[4:0]) + length + 31) / 32; b++) begin
      logic [255:0] data;
      logic [31:0] keep;
      data = '0;
      keep = '0;
      for (int lane = 0; lane < 32; lane++) begin
        int position;
        position = 32 * b + lane - int'(sequence_number[4:0]);
        if (position >= 0 && position < length) begin
          data[8*lane+:8] = connection.bytes[offset + position];
          keep[lane] = 1'b1;
        end
      end
      segment.data.push_back(data);
      segment.keep.push_back(keep);
      segment.last.push_back(1'b0);
    end
    connection.was_parked(offset, length);
  endfunction

  // a connection closes its first hole while the buffer manager holds every replay, a blocker's walk then waits
  // with eight requests outstanding, and two forwards past open runs fill the stale-run buffer. The buffer manager
  // answers the closed run's first request with later bytes, up to the end of the next run. That early replay is
  // kept up to the next run, whose record closes, and counts one loss and one protocol error.
  task automatic early_replay_case(int port);
    connection_stream early;
    connection_stream blocker;
    connection_stream group[$];
    logic [31:0] losses_before;
    logic [31:0] errors_before;
    logic [31:0] errors_after;
    int handle;
    early = new_connection(port, $sformatf("early replay %0d", port));
    while (early.size() < 4000) add_frames(early, 1, 40, 300);
    expect_frames(early);
    group.push_back(early);
    send_segment(early, 0, 1000);
    for (int i = 0; i < 3; i++) send_segment(early, 1200 + 100 * i, 100, default_options(), 1'b0, 0);
    send_segment(early, 1700, 200, default_options(), 1'b0, 0);
    blocker = new_connection(1 - port, $sformatf("early replay blocker %0d", port));
    while (blocker.size() < 2000) add_frames(blocker, 1, 40, 300);
    expect_frames(blocker);
    group.push_back(blocker);
    send_segment(blocker, 0, 1000);
    for (int i = 0; i < 10; i++) send_segment(blocker, 1200 + 20 * i, 20, default_options(), 1'b0, 0);
    for (int k = 0; k < 2; k++) begin
      connection_stream passing;
      passing = new_connection(k, $sformatf("early replay passing %0d.%0d", port, k));
      while (passing.size() < 3000) add_frames(passing, 1, 40, 300);
      expect_frames(passing);
      group.push_back(passing);
      send_segment(passing, 0, 1000);
      send_segment(passing, 1200, 300, default_options(), 1'b0, 0);
    end
    drain();
    read_counter(10, losses_before);
    read_counter(11, errors_before);

    // replays held, walker stopped, stale-run buffer full
    replay_latency = 100000;
    send_segment(early, 1000, 200);
    wait_macs();
    wait_cycles(100);
    send_segment(blocker, 1000, 200);
    wait_macs();
    wait_cycles(100);
    for (int k = 2; k < 4; k++) send_segment(group[k], 1000, 700);
    wait_macs();
    wait_cycles(100);

    // the early answer
    handle = -1;
    for (int i = 0; i < 512; i++) begin
      if (store[i] != null && store[i].complete && store[i].user[54:46] == early.tid
          && store[i].user[45:14] == early.sequence_at(1200)) handle = i;
    end
    if (handle < 0 || !store[handle].requested) begin
      fail($sformatf("%s: the first handle of the closed run was not requested", early.name));
    end else begin
      replace_parked(handle, early, 1300, 600);
    end
    cut_window(early, 1200, 1300, 1'b1);
    relocks_due++;
    replay_latency = 6;
    drain();
    send_range(early, 1900, early.size(), 500);
    send_range(blocker, 1400, blocker.size(), 500);
    for (int k = 2; k < 4; k++) send_range(group[k], 1700, group[k].size(), 500);
    drain();
    read_counter(11, errors_after);
    if (errors_after - errors_before != 1) begin
      fail($sformatf("%s: protocol error counter rose by %0d, expected 1", early.name, errors_after - errors_before));
    end
    no_loss_check(early.name, losses_before, group, 1);
  endtask

  // loss counter, parked handles and frames of one case, after it has drained
  task automatic no_loss_check(string name, logic [31:0] losses_before, connection_stream connections[$],
                               int losses = 0);
    logic [31:0] losses_after;
    int unrequested;
    int missing;
    read_counter(10, losses_after);
    unrequested = 0;
    missing = 0;
    foreach (connections[k]) begin
      for (int i = 0; i < 512; i++) begin
        if (store[i] != null && store[i].complete && !store[i].requested && store[i].user[54:46] == connections[k].tid) begin
          unrequested++;
        end
      end
      missing += boards[connections[k].tid].required_left();
    end
    $display("%s: loss counter up by %0d, %0d parked handles not requested, %0d frames not delivered", name,
             losses_after - losses_before, unrequested, missing);
    if (losses_after - losses_before != losses) begin
      fail($sformatf("%s: loss counter rose by %0d, expected %0d", name, losses_after - losses_before, losses));
    end
    if (unrequested > 0) fail($sformatf("%s: %0d parked handles never requested", name, unrequested));
    if (missing > 0) fail($sformatf("%s: %0d frames never delivered", name, missing));
  endtask

  // connections of tiny frames, each locked on a segment that holds its first frames whole
  function automatic void tiny_streams(string prefix, int segments_per_port, int connections_per_port,
                                       ref connection_stream streams[$], ref int next[$]);
    for (int port = 0; port < 2; port++) begin
      for (int i = 0; i < connections_per_port; i++) begin
        connection_stream connection;
        connection = new_connection(port, $sformatf("%s %0d.%0d.%0d", prefix, connections_per_port, port, i));
        add_frames(connection, segments_per_port / connections_per_port * 6 / 64 + 4, 0, 8);
        expect_frames(connection);
        streams.push_back(connection);
        next.push_back(connection.frames[2].start);
        send_segment(connection, 0, connection.frames[2].start);
      end
    end
  endfunction

  // a 60-byte frame spans 84 bytes on the line with FCS, preamble and gap
  function automatic real tiny_pace(int port);
    return 84.0 / 16.0 * (port ? rx_b_period : rx_a_period) / core_period;
  endfunction

  // 60-byte Ethernet frames at line rate on both ports, each an FCIP segment of 1 to 6 payload bytes, taking
  // the connections of each port in turn; port B's first frame follows an idle of offset rx cycles. With
  // stream_bytes set, each connection sends that many bytes in such segments instead of a fixed count.
  task automatic tiny_segment_phase(int segments_per_port, int connections_per_port, int offset = -1,
                                    int stream_bytes = 0);
    connection_stream streams[$];
    int next[$];
    int last[$];
    int first_tag[2];
    int last_tag[2];
    int taken[2];
    bit left;
    string phase;
    logic [31:0] losses_before;
    phase = (connections_per_port == 1) ? "tiny segments, one connection per port"
                                        : $sformatf("tiny segments, %0d connections per port", connections_per_port);
    if (offset >= 0) phase = $sformatf("%s, port B %0d rx cycles late", phase, offset);
    if (stream_bytes > 0) phase = $sformatf("%s, %0d bytes each", phase, stream_bytes);
    tiny_streams((offset >= 0) ? $sformatf("tiny late %0d", offset) : (stream_bytes > 0) ? "tiny long" : "tiny",
                 (stream_bytes > 0) ? stream_bytes / 3 * connections_per_port : segments_per_port,
                 connections_per_port, streams, next);
    drain();
    foreach (next[i]) last.push_back(next[i] + stream_bytes);
    if (stream_bytes > 0) read_counter(10, losses_before);

    line_rate_start();
    taken = '{0, 0};
    left = 1'b1;
    for (int turn = 0; (stream_bytes > 0) ? left : turn < segments_per_port; turn++) begin
      for (int port = 0; port < 2; port++) begin
        int i;
        int length;
        i = port * connections_per_port + turn % connections_per_port;
        if (stream_bytes > 0 && next[i] >= last[i]) continue;
        length = $urandom_range(6, 1);
        if (stream_bytes > 0 && length > last[i] - next[i]) length = last[i] - next[i];
        if (taken[port] == 0) first_tag[port] = packet_connection.size();
        last_tag[port] = packet_connection.size();
        send_segment(streams[i], next[i], length, default_options(), 1'b0, (turn == 0 && port == 1) ? offset : -1);
        next[i] += length;
        taken[port]++;
      end
      left = 1'b0;
      foreach (next[i]) if (next[i] < last[i]) left = 1'b1;
    end
    wait_macs();
    line_rate_end(phase);

    for (int port = 0; port < 2; port++) begin
      real pace;
      real spacing;
      pace = tiny_pace(port);
      spacing = (packet_done[last_tag[port]] - packet_done[first_tag[port]]) / core_period / real'(taken[port] - 1);
      $display("%s: port %s took %0d segments at %0.2f core cycles each, line rate %0.2f", phase, port ? "B" : "A",
               taken[port], spacing, pace);
      if (spacing > pace + 0.01) begin
        fail($sformatf("%s: port %s took a segment every %0.2f core cycles, line rate needs %0.2f", phase,
                       port ? "B" : "A", spacing, pace));
      end
    end
    foreach (streams[i]) send_range(streams[i], next[i], streams[i].size(), 500);
    drain();
    if (stream_bytes > 0) no_loss_check(phase, losses_before, streams);
  endtask

  // the MACs send 60-byte frames back to back with no idle beat, faster than line rate, so that the ingress FIFOs
  // hold a backlog; with paced set to a port, that port runs at line rate instead. Over the window every
  // backlogged port must take the frames that the line brings at 6.56 core cycles each and four more, about what
  // a full FIFO holds, or a backlog built at line rate would never be worked off
  task automatic saturated_segment_phase(int segments_per_port, int connections_per_port, int skip, int paced = -1,
                                         int offset = 0);
    connection_stream streams[$];
    int next[$];
    int tags[2][$];
    real start;
    real finish;
    logic [31:0] losses_before;
    string phase;
    phase = $sformatf("tiny segments back to back, %0d connections per port", connections_per_port);
    if (paced >= 0) phase = $sformatf("%s, port %s at line rate", phase, paced ? "B" : "A");
    if (offset > 0) phase = $sformatf("%s, port B %0d rx cycles late", phase, offset);
    tiny_streams($sformatf("saturated %0d %0d", paced, offset), segments_per_port, connections_per_port, streams, next);
    drain();
    read_counter(10, losses_before);

    for (int turn = 0; turn < segments_per_port; turn++) begin
      for (int port = 0; port < 2; port++) begin
        int i;
        int length;
        int gap;
        i = port * connections_per_port + turn % connections_per_port;
        length = $urandom_range(6, 1);
        gap = (port == paced) ? -1 : 0;
        if (turn == 0 && port == 1) gap = offset;
        tags[port].push_back(packet_connection.size());
        send_segment(streams[i], next[i], length, default_options(), 1'b0, gap);
        next[i] += length;
      end
    end
    wait_macs();

    // window in which both MACs offer frames
    start = 0.0;
    finish = $realtime;
    for (int port = 0; port < 2; port++) begin
      if (packet_done[tags[port][skip]] > start) start = packet_done[tags[port][skip]];
      if (packet_done[tags[port][segments_per_port - 1]] < finish) finish = packet_done[tags[port][segments_per_port - 1]];
    end

    for (int port = 0; port < 2; port++) begin
      real period;
      real first;
      real last;
      real mean;
      real span;
      real limit;
      int count;
      int histogram[int];
      string line_text;
      period = port ? rx_b_period : rx_a_period;
      count = 0;
      first = -1.0;
      last = -1.0;
      foreach (tags[port][k]) begin
        real done;
        done = packet_done[tags[port][k]];
        if (done < start || done > finish) continue;
        if (last >= 0.0) begin
          int interval;
          interval = int'((done - last) / period);
          if (histogram.exists(interval)) histogram[interval]++;
          else histogram[interval] = 1;
        end else begin
          first = done;
        end
        last = done;
        count++;
      end
      mean = (count > 1) ? (last - first) / core_period / real'(count - 1) : 0.0;
      span = (last - first) / core_period;
      limit = span / (span / tiny_pace(port) + 4.0);
      $display("%s: port %s took %0d segments in %0.1f ns, one per %0.3f core cycles, line rate %0.3f", phase,
               port ? "B" : "A", count, finish - start, mean, tiny_pace(port));
      line_text = "";
      foreach (histogram[interval]) line_text = {line_text, $sformatf(" %0d:%0d", interval, histogram[interval])};
      $display("%s: port %s intervals in rx cycles (count)%s", phase, port ? "B" : "A", line_text);
      if (port == paced) continue;
      if (count < (segments_per_port - skip) / 2) begin
        fail($sformatf("%s: port %s took only %0d segments with a backlog", phase, port ? "B" : "A", count));
      end else if (mean > limit) begin
        fail($sformatf("%s: port %s took a segment every %0.3f core cycles with a backlog, working it off needs %0.3f",
                       phase, port ? "B" : "A", mean, limit));
      end
    end
    foreach (streams[i]) send_range(streams[i], next[i], streams[i].size(), 500);
    drain();
    no_loss_check(phase, losses_before, streams);
  endtask

  // port A parks segment 6 and closes its hole with segment 5 while both ports run at line rate with
  // full-size segments, the closing hole of design review case S3. A pause of port A's MAC before segment 9
  // lets the replay of the closed run be decided before that segment's header. With second set, port A also
  // parks that segment ahead of segment 5, so the connection keeps an open record while the first run is
  // replayed, and the segment before it closes that hole later. With wait_replay set, port A's MAC idles after
  // segment 5 until the buffer manager starts to return the closed run.
  task automatic closing_hole_phase(int segments_per_port, int latency, int pause = -1, int second = -1,
                                    bit wait_replay = 1'b0);
    connection_stream early;
    connection_stream steady;
    string phase;
    string suffix;
    int order[$];
    connection_stream pair[$];
    logic [31:0] losses_before;
    bit checked;
    checked = second >= 0 || wait_replay;
    suffix = (second < 0) ? "" : $sformatf(" second %0d", second);
    if (wait_replay) suffix = {suffix, " waiting"};
    phase = $sformatf("hole closed at full load, buffer manager latency %0d", latency);
    if (second >= 0) phase = $sformatf("%s, segment %0d parked behind a second hole", phase, second + 1);
    if (pause >= 0) phase = $sformatf("%s, port A paused %0d rx cycles", phase, pause);
    if (wait_replay) phase = {phase, ", port A idle until the replay"};
    early = new_connection(0, (pause < 0) ? $sformatf("closing %0d%s", latency, suffix)
                                          : $sformatf("closing %0d paused %0d%s", latency, pause, suffix));
    steady = new_connection(1, (pause < 0) ? $sformatf("steady %0d%s", latency, suffix)
                                           : $sformatf("steady %0d paused %0d%s", latency, pause, suffix), 1'b1);
    while (early.size() < (segments_per_port + 2) * 1460) add_frames(early, 1, 64, MAX_FC_PAYLOAD);
    while (steady.size() < (segments_per_port + 2) * 1460) add_frames(steady, 1, 64, MAX_FC_PAYLOAD);
    expect_frames(early);
    expect_frames(steady);
    pair.push_back(early);
    pair.push_back(steady);
    replay_latency = latency;
    if (checked) read_counter(10, losses_before);

    // pieces 0 to 3 in order, then piece 5 and the second early piece, then piece 4 and the rest in order
    order = '{0, 1, 2, 3, 5};
    if (second >= 0) order.push_back(second);
    order.push_back(4);
    for (int i = 6; i < pieces(early, 1460); i++) begin
      if (i != second) order.push_back(i);
    end
    line_rate_start();
    if (wait_replay) begin
      for (int i = 0; i < segments_per_port; i++) send_piece(steady, i, 1460);
      for (int i = 0; i < segments_per_port; i++) begin
        if (order[i] == 6) wait (replay_handle >= 0);
        send_piece(early, order[i], 1460);
      end
    end else begin
      for (int i = 0; i < segments_per_port; i++) begin
        send_piece(early, order[i], 1460, default_options(), 1'b0, (order[i] == 8) ? pause : -1);
        send_piece(steady, i, 1460);
      end
    end
    wait_macs();
    line_rate_end(phase, wait_replay ? 0 : -1);

    for (int i = segments_per_port; i < order.size(); i++) send_piece(early, order[i], 1460);
    for (int i = segments_per_port; i < pieces(steady, 1460); i++) send_piece(steady, i, 1460);
    drain();
    replay_latency = 6;
    if (checked) no_loss_check(phase, losses_before, pair);
  endtask

  // another connection of port A holds 254 of the port's handles in one run behind an open hole, so the closing
  // hole's new record takes the last two. The replay of its run retires the record and frees the reserved
  // handle, and the next segment of port A then finds one free handle while the replayed segment keeps its own.
  // Port A may then wait behind the replay, so its ready is measured there and not checked.
  task automatic short_handles_phases();
    connection_stream filler;
    connection_stream single[$];
    logic [31:0] losses_before;
    filler = new_connection(0, "handle filler");
    while (filler.size() < 128 + 64 * 256) add_frames(filler, 1, 64, 256);
    expect_frames(filler);
    single.push_back(filler);
    read_counter(10, losses_before);

    // a new record and 252 appends
    send_segment(filler, 0, 64);
    for (int i = 0; i < 253; i++) send_segment(filler, 128 + 64 * i, 64, default_options(), 1'b0, 0);
    wait_macs();
    drain();

    for (int latency = 2; latency <= 6; latency++) closing_hole_phase(12, latency, -1, -1, 1'b1);
    send_segment(filler, 64, 64);
    send_range(filler, 128 + 64 * 253, filler.size(), 1460);
    drain();
    no_loss_check("handle filler", losses_before, single);
  endtask

  // eight connections, four on each port, park six segments each behind a hole of 200 bytes; the holes are
  // then closed back to back at port speed, so that the walks wait for room in the walk queue
  task automatic walk_queue_flood(string name, int latency, int request_hold);
    connection_stream flood[$];
    int hole[8];
    logic [31:0] losses_before;
    for (int k = 0; k < 8; k++) begin
      flood.push_back(new_connection(k % 2, $sformatf("%s %0d", name, k)));
      add_frames(flood[k], 3, 40, 300);
      hole[k] = flood[k].frames[2].start;
      while (flood[k].size() < hole[k] + 1600) add_frames(flood[k], 1, 40, 300);
      expect_frames(flood[k]);
      send_segment(flood[k], 0, hole[k]);
      for (int i = 0; i < 6; i++) send_segment(flood[k], hole[k] + 200 + 100 * i, 100);
    end
    drain();

    read_counter(10, losses_before);
    replay_latency = latency;
    request_block_until = core_cycle + request_hold;
    for (int k = 0; k < 8; k++) send_segment(flood[k], hole[k], 200);
    for (int k = 0; k < 8; k++) send_range(flood[k], hole[k] + 800, flood[k].size(), 300);
    while (core_cycle < request_block_until) @(posedge core_clk);
    drain();
    replay_latency = 6;
    no_loss_check(name, losses_before, flood);
  endtask

  // a reordered connection at line rate, then egress held low while its closed run is replayed and the
  // segments behind it park
  task automatic stopped_replay_case();
    connection_stream connection;
    connection_stream single[$];
    int starts[$];
    int lengths[$];
    int offset;
    int swap;
    int tag;
    logic [31:0] losses_before;
    connection = new_connection(0, "stopped replay");
    while (connection.size() < 70000) add_frames(connection, 1, 64, MAX_FC_PAYLOAD);
    expect_frames(connection);
    single.push_back(connection);

    // segments of 40 to 200 bytes, one of them exactly [2000, 2100)
    offset = 0;
    while (offset < connection.size()) begin
      int length;
      length = $urandom_range(200, 40);
      if (offset < 2000 && offset + length > 2000) length = 2000 - offset;
      if (offset == 2000) begin
        length = 100;
        swap = starts.size();
      end
      if (offset + length > connection.size()) length = connection.size() - offset;
      starts.push_back(offset);
      lengths.push_back(length);
      offset += length;
    end

    read_counter(10, losses_before);
    foreach (starts[i]) begin
      if (i == swap) begin
        send_segment(connection, starts[i + 1], lengths[i + 1]);
        tag = packet_connection.size();
        send_segment(connection, starts[i], lengths[i]);
      end else if (i != swap + 1) begin
        send_segment(connection, starts[i], lengths[i]);
      end
    end
    while (packet_done[tag] < 0.0) @(posedge core_clk);
    wait_cycles(3000);
    egress_block_until = core_cycle + 8000;
    while (core_cycle < egress_block_until) @(posedge core_clk);
    drain();
    no_loss_check("egress stopped behind a replay", losses_before, single);
  endtask

  // a locked connection parks a segment, closes its hole and parks the next segment while the run is being
  // requested, and the two are replayed 5 cycles apart. Egress stops the given number of cycles after the first
  // replay beat, so the first segment waits in the frame path without its frame return while the second is
  // decided, and then runs at 30% while port B's backlog and eight connections of port A pass ahead of the
  // second one, which then finds the connection's slot taken
  task automatic older_fields_case(int stop_after);
    connection_stream held;
    connection_stream backlog;
    connection_stream others[8];
    int hole;
    longint first_replay;
    held = new_connection(1, $sformatf("older fields %0d", stop_after));
    held.initial_sequence[4:0] = 5'd0;
    add_frames(held, 3, 40, 300);
    add_frames(held, 4, 1000, 1000);
    expect_frames(held);
    backlog = new_connection(1, $sformatf("older fields backlog %0d", stop_after));
    add_frames(backlog, 3, 40, 300);
    while (backlog.size() < backlog.frames[2].start + 3000) add_frames(backlog, 1, 200, 1000);
    expect_frames(backlog);
    foreach (others[k]) begin
      others[k] = new_connection(0, $sformatf("older fields %0d other %0d", stop_after, k));
      add_frames(others[k], 3, 40, 300);
      add_frames(others[k], 4, 200, 400);
      expect_frames(others[k]);
      send_segment(others[k], 0, others[k].frames[2].start);
    end
    send_segment(backlog, 0, backlog.frames[2].start);

    // six more connections, so that no slot holds one of the others
    for (int k = 0; k < 6; k++) begin
      connection_stream filler;
      filler = new_connection(k % 2, $sformatf("older fields %0d filler %0d", stop_after, k));
      add_frames(filler, 6, 40, 300);
      expect_frames(filler);
      send_segment(filler, 0, filler.size());
    end

    // [hole + 3, hole + 23) parked, [hole, hole + 3) closes it and [hole + 23, hole + 163) joins the run
    hole = held.frames[3].start + 100;
    hole = hole - hole % 32 + 1;
    send_segment(held, 0, hole);
    drain();
    send_segment(held, hole + 3, 20);
    drain();
    request_block_until = core_cycle + 100000;
    send_segment(held, hole, 3);
    send_segment(held, hole + 23, 140, default_options(), 1'b0, 0);
    wait_macs();
    wait_cycles(200);

    replay_pause = 5;
    request_block_until = core_cycle + 20;
    send_segment(backlog, backlog.frames[2].start, 1460);
    fork
      begin
        wait_cycles(30);
        foreach (others[k]) send_segment(others[k], others[k].frames[2].start, 20);
      end
      begin
        while (!(replay_tvalid && replay_tready)) @(posedge core_clk);
        first_replay = core_cycle;
        while (core_cycle < first_replay + stop_after) @(posedge core_clk);
        egress_block_until = core_cycle + 60;
        while (core_cycle < egress_block_until) @(posedge core_clk);
        egress_ready_percent = 30;
        wait_cycles(300);
        egress_ready_percent = 100;
      end
    join
    drain();
    replay_pause = 0;

    send_range(held, hole + 163, held.size(), 500);
    send_range(backlog, backlog.frames[2].start + 1460, backlog.size(), 1000);
    foreach (others[k]) send_range(others[k], others[k].frames[2].start + 20, others[k].size(), 500);
    drain();
  endtask

  // a random order of six segments in which at most two runs lie beyond the first missing segment
  function automatic void window_order(output int order[6]);
    forever begin
      bit received[6];
      bit fits;
      for (int i = 0; i < 6; i++) order[i] = i;
      for (int i = 5; i > 0; i--) begin
        int j;
        int swap;
        j = $urandom_range(i, 0);
        swap = order[i];
        order[i] = order[j];
        order[j] = swap;
      end
      for (int i = 0; i < 6; i++) received[i] = 1'b0;
      fits = 1'b1;
      for (int k = 0; k < 6; k++) begin
        int runs;
        received[order[k]] = 1'b1;
        runs = 0;
        for (int i = 1; i < 6; i++) if (received[i] && !received[i - 1]) runs++;
        if (runs > 2) fits = 1'b0;
      end
      if (fits) return;
    end
  endfunction

  // one connection in segments of 1 to 110 bytes back to back, reordered within six segments, while the park
  // stream stalls for up to 200 cycles at a time
  task automatic park_stall_case(int bytes);
    connection_stream connection;
    connection_stream single[$];
    int starts[$];
    int lengths[$];
    int offset;
    bit sent;
    logic [31:0] losses_before;
    connection = new_connection(1, "park stalls");
    while (connection.size() < bytes) add_frames(connection, 1, 16, 1200);
    expect_frames(connection);
    single.push_back(connection);
    send_segment(connection, 0, connection.frames[2].start);
    drain();

    offset = connection.frames[2].start;
    while (offset < connection.size()) begin
      int length;
      length = $urandom_range(110, 1);
      if (offset + length > connection.size()) length = connection.size() - offset;
      starts.push_back(offset);
      lengths.push_back(length);
      offset += length;
    end

    read_counter(10, losses_before);
    replay_latency = 2;
    sent = 1'b0;
    fork
      begin
        for (int w = 0; w < starts.size(); w += 6) begin
          int order[6];
          if (w + 6 <= starts.size()) window_order(order);
          else for (int i = 0; i < 6; i++) order[i] = i;
          for (int i = 0; i < 6; i++) begin
            if (w + order[i] < starts.size()) send_segment(connection, starts[w + order[i]], lengths[w + order[i]],
                                                           default_options(), 1'b0, 0);
          end
        end
        wait_macs();
        sent = 1'b1;
      end

      // park_tready high about 60% of the time
      while (!sent) begin
        int stall;
        wait_cycles($urandom_range(300, 1));
        stall = $urandom_range(200, 1);
        park_block_until = core_cycle + stall;
        wait_cycles(stall);
      end
    join
    drain();
    replay_latency = 6;
    no_loss_check("park stalls behind a replay", losses_before, single);
  endtask

  // seven locked connections in turn over six frame path slots, so that every segment finds its slot taken and
  // loads its frame fields; each segment ends inside an encapsulation header, the CRC word or the EOF word
  task automatic rotation_phase(int rounds);
    connection_stream turn[7];
    int sent[7];
    for (int c = 0; c < 7; c++) begin
      turn[c] = new_connection(c % 2, $sformatf("turn %0d", c));
      add_frames(turn[c], rounds + 4, 40, 200);
      expect_frames(turn[c]);
      sent[c] = turn[c].frames[2].start;
      send_segment(turn[c], 0, sent[c]);
    end
    drain();
    for (int t = 0; t < rounds; t++) begin
      for (int c = 0; c < 7; c++) begin
        frame_record_t record;
        int to;
        record = turn[c].frames[2 + t];
        if (t % 3 == 2) to = record.start + record.length - 2 - (t + c) % 6;
        else to = record.start + 4 * ((t + c) % 8) + 2 + t % 2;
        send_segment(turn[c], sent[c], to - sent[c]);
        sent[c] = to;
      end
    end
    for (int c = 0; c < 7; c++) send_range(turn[c], sent[c], turn[c].size(), 500);
    drain();
  endtask

  // holes closed while the replay port takes no request, so that the first run of ten segments fills the
  // outstanding requests and the walk queue fills behind it; then a retransmission over a closed record's run,
  // a forward that would close a second record and so needs a walk, and a forward of a connection without
  // records. The ports are held while the queue lacks room, and nothing is lost
  task automatic walk_queue_phase();
    connection_stream held[7];
    connection_stream plain;
    int hole;
    int run;
    logic [31:0] losses_before;
    logic [31:0] losses_after;
    run = 200;
    for (int k = 0; k < 7; k++) begin
      held[k] = new_connection(k % 2, $sformatf("walk %0d", k));
      add_frames(held[k], 14, 40, 300);
      expect_frames(held[k]);
      hole = held[k].frames[2].start;
      send_segment(held[k], 0, hole);
      if (k == 0) begin
        for (int i = 0; i < 10; i++) send_segment(held[k], hole + run + i * run / 10, run / 10);
      end else begin
        send_segment(held[k], hole + run, run);
      end
      if (k == 3) send_segment(held[k], hole + 3 * run, run);
    end
    plain = new_connection(0, "walk plain");
    add_frames(plain, 8, 40, 300);
    expect_frames(plain);
    send_segment(plain, 0, plain.frames[2].start);
    drain();

    // requests resume at a fixed cycle and not when the MACs are idle, because a held port keeps its MAC busy
    read_counter(10, losses_before);
    request_block_until = core_cycle + 800;
    for (int k = 0; k < 7; k++) begin
      send_segment(held[k], held[k].frames[2].start, run);
      wait_cycles(60);
    end
    hole = held[3].frames[2].start;
    send_segment(held[3], hole + run, 2 * run);
    send_segment(held[0], held[0].frames[2].start + run, 3 * run);
    send_segment(plain, plain.frames[2].start, 600);
    while (core_cycle < request_block_until) @(posedge core_clk);
    drain();
    read_counter(10, losses_after);
    if (losses_after != losses_before) begin
      fail($sformatf("walk queue phase: %0d losses with the walk queue full, none expected", losses_after - losses_before));
    end

    // the rest of each stream
    for (int k = 0; k < 7; k++) begin
      hole = held[k].frames[2].start;
      send_range(held[k], hole + ((k == 0 || k == 3) ? 4 : 2) * run, held[k].size(), 400);
    end
    send_range(plain, plain.frames[2].start + 600, plain.size(), 400);
    drain();
  endtask

  // single accesses on an idle block
  task automatic test_isolated();
    logic [15:0] value;
    for (int port = 0; port < 2; port++) begin
      connection_stream connection;
      connection = new_connection(port, $sformatf("isolated %0d", port));
      add_frames(connection, 3, 100, 300);
      expect_frames(connection);
      send_segment(connection, 0, 101);
      drain(400);
      send_segment(connection, 302, connection.size() - 302);
      drain(400);
      send_segment(connection, 101, 201);
      drain(400);
    end

    // two connections of each port with a hole each, filled in the order in which the holes were made, so
    // that the first one's words come back from the banks and not from the last write
    for (int port = 0; port < 2; port++) begin
      connection_stream pair[2];
      for (int k = 0; k < 2; k++) begin
        pair[k] = new_connection(port, $sformatf("pair %0d %0d", port, k));
        add_frames(pair[k], 3, 100, 300);
        expect_frames(pair[k]);
        send_segment(pair[k], 0, 101);
        drain(400);
      end
      for (int k = 0; k < 2; k++) begin
        send_segment(pair[k], 302, pair[k].size() - 302);
        drain(400);
      end
      for (int k = 0; k < 2; k++) begin
        send_segment(pair[k], 101, 201);
        drain(400);
      end
    end

    // one index on both ports, used in turn, so that each port's entry must come back from its own bank
    begin
      connection_stream side[2];
      side[0] = new_connection(0, "index on A");
      forever begin
        side[1] = new("index on B", 1, {8'd10, 8'd1, 16'($urandom())}, {8'd10, 8'd200, 16'($urandom())},
                      16'(1024 + $urandom_range(60000, 0)), FCIP_PORT, $urandom() & 32'hfffffffc);
        if (side[1].tid[7:0] == side[0].tid[7:0] && owner[side[1].tid] == null) break;
      end
      owner[side[1].tid] = side[1];
      relocks_due++;
      entries_due++;
      for (int k = 0; k < 2; k++) begin
        add_frames(side[k], 6, 100, 300);
        expect_frames(side[k]);
      end
      for (int piece = 0; piece < 3; piece++) begin
        for (int k = 0; k < 2; k++) begin
          send_segment(side[k], piece * (side[k].size() / 3),
                       piece == 2 ? side[k].size() - 2 * (side[k].size() / 3) : side[k].size() / 3);
          drain(400);
        end
      end
    end
    ring_read(8'h01, value);
    if (value !== 16'h0c99) fail($sformatf("FCIP_PORT reads %h", value));
    rotation_phase(12);
    walk_queue_phase();
    walk_queue_flood("walk queue, latency 4", 4, 0);
    walk_queue_flood("walk queue, latency 200", 200, 0);
    walk_queue_flood("walk queue, requests held", 6, 3000);
    expect_clean();
  endtask

  // keeps both ports busy with two connections until their streams are sent
  connection_stream busy[2];
  int busy_next[2];
  bit busy_stop = 1'b0;

  task automatic busy_sender();
    while (!busy_stop && (busy_next[0] < busy[0].size() || busy_next[1] < busy[1].size())) begin
      for (int port = 0; port < 2; port++) begin
        if (mac_queue[port].size() < 100 && busy_next[port] < busy[port].size()) begin
          int length;
          length = busy[port].size() - busy_next[port];
          if (length > 1460) length = 1460;
          send_segment(busy[port], busy_next[port], length);
          busy_next[port] += length;
        end
      end
      @(posedge core_clk);
    end
  endtask

  function automatic void busy_start(int frames, logic [15:0] fcip = FCIP_PORT);
    for (int port = 0; port < 2; port++) begin
      busy[port] = new_connection(port, $sformatf("busy %0d", port), 1'b0, fcip);
      add_frames(busy[port], frames, 200, MAX_FC_PAYLOAD);
      expect_frames(busy[port]);
      busy_next[port] = 0;
    end
    busy_stop = 1'b0;
  endfunction

  // every frame still due may be lost, and cut frames are allowed
  function automatic void abandon_all();
    for (int i = 0; i < 512; i++) begin
      foreach (boards[i].expected[k]) boards[i].expected[k].optional = 1'b1;
      boards[i].junk_allowed = 1'b1;
      assembly[i].delete();
    end
  endfunction

  // core resets one cycle later in the same mixed traffic each round, so that decisions, frame returns, parks,
  // replays and the segments behind a loss are in flight; the same tuples then start again, interleaved over
  // more connections than there are slots
  task automatic reset_sweep(int rounds);
    connection_stream group[8];
    connection_stream sender[8];
    connection_stream again;
    int ready_cycles;
    for (int round = 0; round < rounds; round++) begin
      for (int i = 0; i < 8; i++) begin
        group[i] = new_connection(i % 2, $sformatf("sweep %0d %0d", round, i));
        sender[i] = group[i];
        add_frames(group[i], 5, 40, 300);
        expect_frames(group[i]);
      end
      for (int piece = 0; piece < 14; piece++) begin
        for (int i = 0; i < 8; i++) begin
          if (i % 3 == 1 && piece == 1) continue;
          if ((i == 0 || i == 3) && piece == 3) sender[i] = jump_copy(group[i], group[i], 480);
          send_piece(sender[i], piece, 160, default_options(), 1'b0, 0);
          if (i % 3 == 1 && piece == 2) send_piece(group[i], 1, 160, default_options(), 1'b0, 0);
        end
      end
      wait_cycles(150 + round);
      mac_trim[0] = 1'b1;
      mac_trim[1] = 1'b1;
      core_reset_pulse(4 + round % 5, ready_cycles);
      abandon_all();
      counts_clear();
      drain();
      for (int i = 0; i < 512; i++) begin
        boards[i].junk_allowed = 1'b0;
        boards[i].aborts_due = boards[i].abort_frames;
      end

      for (int i = 0; i < 8; i++) begin
        again = new($sformatf("sweep %0d %0d again", round, i), group[i].port, group[i].source_ip, group[i].destination_ip,
                    group[i].source_port, group[i].destination_port, $urandom());
        again.initial_sequence[1:0] = 2'b00;
        add_frames(again, 4, 40, 300);
        expect_frames(again);
        owner[again.tid] = again;
        relocks_due++;
        entries_due++;
        group[i] = again;
      end
      for (int piece = 0; piece < 20; piece++) begin
        for (int i = 0; i < 8; i++) send_piece(group[i], piece, 120, default_options(), 1'b0, 0);
      end
      drain();
      expect_count[10] = 0;
      expect_count[12] = entries_due;
      expect_count[18] = relocks_due;
      check_counters();
      check_delivered();
      for (int n = 0; n < 19; n++) expect_count[n] = -1;
    end
  endtask

  // each reset alone in mid-traffic
  task automatic test_resets();
    connection_stream behind[2];
    real delay;
    real fall;
    int ready_cycles;
    logic [15:0] value;
    connection_stream parked;
    ingress_exact = 1'b0;

    // rx resets
    for (int port = 0; port < 2; port++) begin
      busy_start(40);
      fork
        busy_sender();
        begin
          while (busy_next[port] < busy[port].size() / 3) @(posedge core_clk);
          wait_cycles($urandom_range(60, 1));
          fall = $realtime;
          fork
            rx_reset(port, delay);
            begin
              int upto;
              upto = busy_next[port];
              while (!rx_closed[port]) @(posedge core_clk);
              busy_next[port] = rewind_point(busy[port], fall - 150.0);
              cut_window(busy[port], busy_next[port], upto);
            end
          join
          $display("rx_%s reset: ready rose %0.2f ns after the release", port ? "b" : "a", delay);
        end
      join
      drain();
    end

    check_delivered();

    // core reset with a parked run waiting and both ports busy
    ring_write(8'h01, 16'h1f00);
    busy_start(40, 16'h1f00);
    parked = new_connection(0, "parked", 1'b0, 16'h1f00);
    add_frames(parked, 10, 100, 900);
    expect_frames(parked);
    send_piece(parked, 0, 600);
    for (int i = 2; i < 8; i++) send_piece(parked, i, 600);
    fork
      busy_sender();
      begin
        while (busy_next[1] < busy[1].size() / 3) @(posedge core_clk);
        wait_cycles($urandom_range(60, 1));
        busy_stop = 1'b1;
        mac_trim[0] = 1'b1;
        mac_trim[1] = 1'b1;
        fork
          core_reset_pulse(17, ready_cycles);
          begin
            // the rest of a cut packet is discarded, and the packet right behind it is taken; it is queued
            // only once its port has closed, because a beat taken before the reset would make it the cut one
            for (int port = 0; port < 2; port++) begin
              wait (rx_closed[port]);
              behind[port] = new_connection(port, $sformatf("behind %0d", port));
              add_frames(behind[port], 3, 40, 300);
              send_segment(behind[port], 0, behind[port].size(), default_options(), 1'b0, 0);
            end
          end
        join
      end
    join
    abandon_all();
    counts_clear();
    for (int port = 0; port < 2; port++) begin
      expect_frames(behind[port]);
      sent_segments[port] = 1;
    end
    relocks_due = 2;
    entries_due = 2;
    $display("core reset: readies rose %0d core cycles after the release", ready_cycles);
    drain();
    ring_read(8'h41, value);
    if (value !== 16'h0000) fail($sformatf("counter hold register reads %h after a core reset", value));
    ring_read(8'h01, value);
    if (value !== 16'h0c99) fail($sformatf("FCIP_PORT reads %h after a core reset", value));
    for (int i = 0; i < 512; i++) boards[i].junk_allowed = 1'b0;

    // traffic after the core reset, a park and replay included
    busy_start(10);
    parked = new_connection(1, "parked after");
    add_frames(parked, 10, 100, 900);
    expect_frames(parked);
    send_piece(parked, 0, 600);
    for (int i = 2; i < pieces(parked, 600); i++) send_piece(parked, i, 600);
    busy_sender();
    send_piece(parked, 1, 600);
    drain();
    check_counters();

    // a core reset near the end of a dropped packet, from four beats before its last beat is taken to three rx
    // edges after it, at two points of each rx cycle; the rest of the packet is discarded when ready returns,
    // and the packet queued right behind it is taken whole
    for (int port = 0; port < 2; port++) begin
      for (int step = 0; step < 16; step++) begin
        connection_stream other;
        connection_stream boundary;
        int offset;
        int left;
        offset = step / 2 - 4;
        other = new("other", port, 32'h0a010203, 32'h0a020304, 16'd1234, 16'd5678, 32'h100);
        other.add_filler(400);
        send_other(other, 0, 200, default_options(), 0);
        left = mac_queue[port].size();
        while (left > (offset < 0 ? -offset : 0)) begin
          if (port == 0) @(posedge rx_a_clk);
          else @(posedge rx_b_clk);
          if (port == 0 && rx_a_tvalid === 1'b1 && rx_a_tready === 1'b1) left--;
          if (port == 1 && rx_b_tvalid === 1'b1 && rx_b_tready === 1'b1) left--;
        end
        if (offset > 0) edges_rx(port, offset);
        #(0.6 * (step % 2));
        boundary = new_connection(port, $sformatf("boundary %0d %0d", port, step));
        add_frames(boundary, 3, 40, 200);
        expect_frames(boundary);

        // the boundary packet follows the rest of the cut packet at once
        fork
          core_reset_pulse(15, ready_cycles);
          begin
            wait (rx_closed[port]);
            send_segment(boundary, 0, boundary.size(), default_options(), 1'b0, 0);
          end
        join
        counts_clear();
        drain();
      end
    end

    // a core reset of three cycles, which ends before core_reset begins, with a packet offered on each port in
    // the first cycle after it
    core_reset_pulse(3, ready_cycles);
    counts_clear();
    for (int port = 0; port < 2; port++) begin
      behind[port] = new_connection(port, $sformatf("after short reset %0d", port));
      add_frames(behind[port], 3, 40, 300);
      expect_frames(behind[port]);
      send_segment(behind[port], 0, behind[port].size(), default_options(), 1'b0, 0);
    end
    drain();
    check_counters();

    // the next reset forgives every frame still due, so what is due now must have left
    check_delivered();

    // a core reset while egress is held: the frame path and the queue of port B are full, a takeover on port A
    // waits for the frame return of the segment that it replaced, and the payload registers of port A are full;
    // then seven connections in turn, which load their frame fields at every segment
    begin
      connection_stream filler;
      connection_stream replaced;
      connection_stream taker;
      connection_stream flood;
      replaced = new_connection(0, "replaced");
      add_frames(replaced, 6, 40, 200);
      expect_frames(replaced, 1, 2);
      send_segment(replaced, 0, replaced.frames[3].start);
      drain();
      egress_block_until = core_cycle + 1000000;
      filler = new_connection(1, "filler");
      add_frames(filler, 20, 200, 1000);
      send_range(filler, 0, filler.size(), 1460);
      wait_cycles(300);
      send_segment(replaced, replaced.frames[3].start, 100);
      taker = signature_neighbour(replaced, 9, "taker");
      owner[taker.tid] = taker;
      taker.add_filler(64);
      send_segment(taker, 0, 64);
      flood = new_connection(0, "flood");
      add_frames(flood, 10, 200, 1000);
      send_range(flood, 0, flood.size(), 1460);
      wait_cycles(400);
      mac_trim[0] = 1'b1;
      mac_trim[1] = 1'b1;
      core_reset_pulse(15, ready_cycles);
      egress_block_until = 0;
      abandon_all();
      counts_clear();
      drain();
      for (int i = 0; i < 512; i++) begin
        boards[i].junk_allowed = 1'b0;
        boards[i].aborts_due = boards[i].abort_frames;
      end
      rotation_phase(8);
      expect_count[10] = 0;
      expect_count[12] = entries_due;
      expect_count[16] = 0;
      expect_count[18] = relocks_due;
      check_counters();
      for (int n = 0; n < 19; n++) expect_count[n] = -1;
    end

    reset_sweep(16);

    read_at_reset_sweep();
    counts_clear();

    // ring reset in the middle of ring accesses, with packets flowing
    ring_write(8'h01, 16'h0c99);
    busy_start(10);
    read_counters();
    fork
      busy_sender();
      begin
        ring_send({4'd0, 1'b0, 1'b1, 2'b00, 8'h00}, 16'h0000);
        ring_send({4'd1, 1'b0, 1'b1, 2'b00, 8'h01}, 16'h0000);
        repeat (4) @(posedge ring_clk);
        ring_reset_pulse(4);
        ring_frame_header.delete();
        ring_frame_data.delete();
        ring_frame_length.delete();
        repeat (2) @(posedge ring_clk);
        #(0.3);
        ring_read(8'h00, value);
        if (value !== 16'h5253) fail($sformatf("IDENTIFICATION reads %h after a ring reset", value));
      end
    join
    drain();
    ring_read(8'h01, value);
    if (value !== 16'h0c99) fail($sformatf("FCIP_PORT reads %h after a ring reset", value));
    ring_quiet_check("after the ring reset");
  endtask

  // quiet until the root clock gates close, then single accesses in their first cycle
  task automatic test_quiet();
    connection_stream first;
    connection_stream second;
    logic [15:0] value;
    int ready_cycles;
    longint sent_cycle;
    int latency;

    // a packet after a quiet period
    wait_cycles(1000);
    first = new_connection(0, "first");
    add_frames(first, 2, 64, 300);
    expect_frames(first);
    send_segment(first, 0, first.size(), default_options(), 1'b0, 0);
    drain();

    // a ring read after a quiet period, answered in the stated time
    wait_cycles(1000);
    ring_response_timing = 1'b1;
    ring_read(8'h00, value);
    ring_response_timing = 1'b0;
    if (value !== 16'h5253) fail($sformatf("IDENTIFICATION reads %h", value));
    $display("ring response %0d ring cycles after the request data word", ring_response_cycles);
    if (ring_response_cycles != 6) fail($sformatf("ring response came %0d ring cycles after the data word, not 6", ring_response_cycles));

    // a forwarded frame passes with its count decremented
    ring_send({4'd2, 1'b0, 1'b1, 2'b11, 8'h40}, 16'hbeef);
    repeat (20) @(posedge ring_clk);
    if (ring_frame_header.size() != 1 || ring_frame_header[0] !== {4'd1, 1'b0, 1'b1, 2'b11, 8'h40}
        || ring_frame_data[0] !== 16'hbeef) begin
      fail("a frame for another node was not forwarded unchanged with its count decremented");
    end
    ring_frame_header.delete();
    ring_frame_data.delete();
    ring_frame_length.delete();
    ring_protocol();

    // ring reset after an odd number of requests
    ring_write(8'h01, 16'h0c99);
    ring_read(8'h01, value);
    ring_read(8'h00, value);
    wait_cycles(200);
    ring_reset_pulse(3);
    repeat (40) @(posedge ring_clk);
    ring_quiet_check("after a ring reset");
    ring_read(8'h01, value);
    if (value !== 16'h0c99) fail($sformatf("FCIP_PORT reads %h after a ring reset", value));

    // core reset with the ring idle, after an odd number of requests ending with a write
    ring_write(8'h01, 16'h3333);
    wait_cycles(1000);
    core_reset_pulse(15, ready_cycles);
    counts_clear();
    repeat (40) @(posedge ring_clk);
    ring_quiet_check("after a core reset");
    ring_read(8'h01, value);
    if (value !== 16'h0c99) fail($sformatf("FCIP_PORT reads %h after a core reset, not its reset value", value));

    // a packet offered in the first cycle after the core reset ends; each port ended a packet before the
    // reset, so nothing is left to discard
    for (int port = 0; port < 2; port++) begin
      first = new_connection(port, $sformatf("before reset %0d", port));
      add_frames(first, 2, 64, 300);
      expect_frames(first);
      send_segment(first, 0, first.size(), default_options(), 1'b0, 0);
    end
    drain();
    second = new_connection(1, "second");
    add_frames(second, 2, 64, 300);
    expect_frames(second);
    first = new_connection(0, "second on port A");
    add_frames(first, 2, 64, 300);
    expect_frames(first);
    wait_cycles(1000);
    core_reset_pulse(15, ready_cycles);
    counts_clear();
    send_segment(second, 0, second.size(), default_options(), 1'b0, 0);
    send_segment(first, 0, first.size(), default_options(), 1'b0, 0);
    drain();

    // a replay that returns after the gates have closed
    replay_latency = 600;
    first = new_connection(0, "late replay");
    add_frames(first, 4, 64, 300);
    expect_frames(first);
    send_piece(first, 0, 200);
    for (int i = 2; i < pieces(first, 200); i++) send_piece(first, i, 200);
    wait_macs();
    wait_cycles(1000);
    send_piece(first, 1, 200);
    drain(800);
    replay_latency = 6;
  endtask

  // four records of early runs, then an early segment that needs a fifth: the oldest hole is skipped
  task automatic fifth_record_loss(connection_stream connection, int hole, int size, int resume);
    for (int i = 1; i <= 4; i++) send_segment(connection, hole + (2 * i - 1) * size, size, default_options(), 1'b0, 0);
    send_segment(connection, hole + 9 * size, size, default_options(), 1'b0, 0);
    wait_macs();
    wait_cycles(300);
    for (int i = 1; i <= 4; i++) send_segment(connection, hole + 2 * i * size, size);
    send_segment(connection, hole + 9 * size, size);
    send_range(connection, hole + 10 * size, resume, 400);
    wait_macs();
    drain();
  endtask

  // a connection locked at byte phase 1 to 3 repairs a segment in error back to the start of frame F, which began in
  // it; fifth_record_loss then skips F's first 300 bytes, so the replay of the first run is the first forward after
  // both the repair and the loss. The hunt from that replay must stay at the connection's phase, and take the header
  // after F as its candidate. With distant set, the sequence numbers jump by 2^24 300 bytes into F instead, and the
  // distant segment is that forward.
  task automatic repair_then_loss(int port, int phase, bit distant = 1'b0);
    connection_stream connection;
    connection_stream shifted;
    int lock_end;
    int start;
    int payload;

    // fewer checks per beat reach the phase after two sets at each phase before it
    connection = new_connection(port, $sformatf("repair then %s %0d", distant ? "jump" : "loss", phase));
    connection.add_filler(phase);
    while (connection.size() < (2 * phase + 2) * 2235 + 1500) add_frames(connection, 1, 100, 600);
    lock_end = connection.frames[connection.frame_at_or_after((2 * phase + 2) * 2235 + 160)].start + 1;

    // F ends in the third beat of the replay or later, and the header after it ends in that run with its word 3 in
    // the first four words of a stream word, which the first set checks with four checks per beat
    start = connection.size();
    payload = 4 * $urandom_range(120, 75);
    while (int'((connection.initial_sequence + 32'(start + 64 + payload + 15)) % 32) >= 16) payload += 4;
    connection.add_frame(payload);
    while (connection.size() < start + 9000) add_frames(connection, 1, 100, 600);
    expect_frames(connection);
    frames_optional(connection, 0, lock_end);

    send_range(connection, 0, start - 200, 400);
    void'(error_frame(connection, start - 200, start + 100));
    send_segment(connection, start - 200, 300, default_options(), 1'b1);
    frames_optional(connection, start, start + 64 + payload + 1);
    relocks_due++;
    if (distant) begin
      shifted = new({connection.name, " shifted"}, port, connection.source_ip, connection.destination_ip,
                    connection.source_port, connection.destination_port, connection.initial_sequence + 32'h01000000);
      shifted.bytes = connection.bytes;
      shifted.frames = connection.frames;
      owner[connection.tid] = shifted;
      send_range(shifted, start + 300, connection.size(), 400);
      drain();
    end else begin
      fifth_record_loss(connection, start, 300, connection.size());
    end
    case_delivered(connection);
  endtask

  // losses, a false header, CRC and header errors, and hunting at every byte phase
  task automatic test_resync();
    connection_stream s1;
    connection_stream s2;
    connection_stream s3;
    connection_stream s5;
    connection_stream s6;
    connection_stream shifted;
    int shift[4] = '{1, 2, 3, 2};
    int steps[4] = '{1, 2, 3, 2};
    int join_ends[3] = '{1800, 2000, 2100};
    int hole[4];
    int size;
    int false_at;
    int jump;
    longint losses;

    // a loss at each byte phase: filler in the lost hole moves the phase of the frames behind it
    size = 256;
    s1 = new_connection(0, "s1");
    add_frames(s1, 4, 100, 800);
    for (int k = 0; k < 4; k++) begin
      add_frames(s1, 3, 100, 800);
      hole[k] = s1.size() - size / 2;
      s1.add_filler(shift[k]);
      add_frames(s1, 24, 100, 1200);
    end
    expect_frames(s1);
    send_range(s1, 0, hole[0], 400);
    boards[s1.tid].aborts_exact = 1'b0;
    for (int k = 0; k < 4; k++) begin
      frames_optional(s1, hole[k], hole[k] + size + steps[k] * 2204 + 2 * 2200 + 256);
      boards[s1.tid].abort_allowance++;
      relocks_due++;
      fifth_record_loss(s1, hole[k], size, (k < 3) ? hole[k + 1] : s1.size());
    end

    // a false header right behind a lost hole
    s2 = new_connection(1, "s2");
    add_frames(s2, 6, 100, 800);
    false_at = s2.size();
    s2.add_false_header(120, 4 * 120 - 16);
    add_frames(s2, 12, 100, 800);
    expect_frames(s2);
    send_range(s2, 0, false_at - 8 - size, 400);

    // the false candidate fails its CRC; nothing of the frame behind it is sent, and the hunt takes the
    // frame after that one as its candidate, unless it already found the header of the first
    cut_window(s2, false_at - 8 - size, s2.frames[s2.frame_at_or_after(false_at + 4 * 120)].start + 1, 1'b1);
    relocks_due++;
    fifth_record_loss(s2, false_at - 8 - size, size, s2.size());

    // a loss on a connection whose frame path slot has gone to other connections: the frame open at the
    // hole is still cut with abort
    begin
      connection_stream s7;
      connection_stream others[$];
      s7 = new_connection(0, "s7");
      add_frames(s7, 20, 300, 1200);
      expect_frames(s7);
      hole[0] = s7.frames[3].start + 200;
      send_range(s7, 0, hole[0], 500);
      drain();
      for (int i = 0; i < 6; i++) begin
        connection_stream other;
        other = new_connection(i % 2, $sformatf("slot %0d", i));
        add_frames(other, 3, 40, 200);
        expect_frames(other);
        send_range(other, 0, other.size(), 700);
      end
      drain();
      cut_window(s7, hole[0], hole[0] + size, 1'b1);
      relocks_due++;
      fifth_record_loss(s7, hole[0], size, s7.size());
    end

    // CRC, delimiter and encapsulation header errors while locked
    s3 = new_connection(0, "s3");
    add_frames(s3, 3, 100, 800);
    s3.add_frame(400, CORRUPT_CRC);
    add_frames(s3, 1, 100, 800);
    s3.add_frame(200, CORRUPT_SOF);
    add_frames(s3, 1, 100, 800);
    s3.add_frame(300, CORRUPT_EOF);
    add_frames(s3, 2, 100, 800);
    s3.add_frame(500, CORRUPT_FCIP);
    add_frames(s3, 6, 100, 800);
    expect_frames(s3);
    frames_optional(s3, s3.frames[10].start, s3.frames[12].start);
    relocks_due++;
    send_range(s3, 0, s3.size(), 700);
    drain();

    // a loss when the free list runs out during a long run of short segments
    s5 = new_connection(1, "s5");
    add_frames(s5, 4, 100, 800);
    hole[0] = s5.size() + 40;
    while (s5.size() < hole[0] + 64 + 300 * 32 + 2000) add_frames(s5, 1, 200, 600);
    expect_frames(s5);
    send_range(s5, 0, hole[0], 400);
    cut_window(s5, hole[0], hole[0] + 64, 1'b1);
    relocks_due++;
    for (int i = 0; i < 300; i++) send_segment(s5, hole[0] + 64 + 32 * i, 32, default_options(), 1'b0, 0);
    wait_macs();
    drain();
    send_range(s5, hole[0] + 64, s5.size(), 512);
    drain();

    // a jump of 2^24 in the sequence numbers
    s6 = new_connection(0, "s6");
    add_frames(s6, 12, 100, 800);
    jump = s6.frames[5].start + 10;
    shifted = new("s6 shifted", 0, s6.source_ip, s6.destination_ip, s6.source_port, s6.destination_port,
                  s6.initial_sequence + 32'h01000000);
    shifted.bytes = s6.bytes;
    shifted.frames = s6.frames;
    expect_frames(s6);
    cut_window(s6, jump, jump, 1'b1);
    relocks_due++;
    send_range(s6, 0, jump, 400);
    drain();
    owner[s6.tid] = shifted;
    send_range(shifted, jump, s6.size(), 400);
    drain();

    takeover_open_frames();

    // a repair and a loss on one forward, at byte phases 1 to 3
    for (int phase = 1; phase < 4; phase++) repair_then_loss(phase % 2, phase);
    repair_then_loss(0, 2, 1'b1);

    // an in-order segment behind a replay, with and without room for its record, and a distant segment in error
    held_back_case(0, 1'b0);
    held_back_case(1, 1'b1);
    distant_error_case(0);
    distant_error_case(1);

    // a held-back segment over a closed record 0 and the next hole, ending inside, at and past the end of the run
    // behind that hole
    foreach (join_ends[i]) begin
      for (int port = 0; port < 2; port++) begin
        for (int delay = 20; delay <= 28; delay += 4) behind_join_case(port, join_ends[i], delay);
      end
    end

    expect_count[11] = 0;
    expect_count[12] = entries_due;
    expect_count[16] = 1;
    expect_count[18] = relocks_due;
    read_counter(10, losses);
    if (losses < 6) fail($sformatf("%0d losses counted, at least 6 taken", losses));
  endtask

  // runs behind holes of 100 bytes, the first one a segment of 1,460 bytes. Once its replay has begun, egress stops,
  // so the replayed segment retires its record and then waits for its end. An in-order segment that ends before
  // the next hole follows: with three records left it is parked as a new record, and with fifth set an early
  // segment first makes a fourth, so the in-order one is forwarded and waits behind the replay.
  task automatic held_back_case(int port, bit fifth);
    connection_stream connection;
    connection_stream single[$];
    int runs[5];
    int base;
    longint parked_before;
    logic [31:0] losses_before;
    connection = new_connection(port, fifth ? "held back, fifth record" : "held back, new record");
    while (connection.size() < 7000) add_frames(connection, 1, 40, 600);
    expect_frames(connection);
    single.push_back(connection);
    base = 1000;
    send_segment(connection, 0, base);
    drain();
    read_counter(10, losses_before);
    parked_before = parked_segments;

    runs = '{base + 100, base + 1660, base + 1860, base + 2060, base + 2260};
    send_segment(connection, runs[0], 1460, default_options(), 1'b0, 0);
    for (int i = 1; i < 4; i++) send_segment(connection, runs[i], 100, default_options(), 1'b0, 0);
    wait_macs();
    wait_cycles(100);

    send_segment(connection, base, 100);
    while (!(replay_tvalid && replay_tready)) @(posedge core_clk);
    wait_cycles(10);
    egress_block_until = core_cycle + 1000;
    if (fifth) send_segment(connection, runs[4], 100, default_options(), 1'b0, 0);
    send_segment(connection, base + 1560, 50, default_options(), 1'b0, 0);
    while (core_cycle < egress_block_until) @(posedge core_clk);
    drain();
    if (parked_segments - parked_before != 5) begin
      fail($sformatf("%s: %0d segments parked, 5 expected", connection.name, parked_segments - parked_before));
    end

    send_segment(connection, base + 1610, 50);
    for (int i = 1; i < 4; i++) send_segment(connection, runs[i] + 100, 100);
    send_range(connection, fifth ? runs[4] + 100 : runs[4], connection.size(), 500);
    drain();
    no_loss_check(connection.name, losses_before, single);
  endtask

  // ten runs of 30 bytes at 1200 and a run of 300 at 1700 park; [1000, 1200) closes record 0, and delay cycles
  // after the MACs go idle a live segment [1250, to) follows while that run is replayed. It is held back and
  // joins the run under replay to the run at 1700, so exactly one more segment parks, and the rest then comes in
  // order.
  task automatic behind_join_case(int port, int to, int delay);
    connection_stream connection;
    connection_stream single[$];
    longint parked_before;
    logic [31:0] losses_before;
    connection = new_connection(port, $sformatf("behind join %0d to %0d after %0d", port, to, delay));
    while (connection.size() < 3200) add_frames(connection, 1, 40, 300);
    expect_frames(connection);
    single.push_back(connection);
    read_counter(10, losses_before);
    parked_before = parked_segments;

    send_segment(connection, 0, 1000);
    for (int i = 0; i < 10; i++) send_segment(connection, 1200 + 30 * i, 30, default_options(), 1'b0, 0);
    send_segment(connection, 1700, 300, default_options(), 1'b0, 0);
    drain();

    send_segment(connection, 1000, 200);
    wait_macs();
    wait_cycles(delay);
    send_segment(connection, 1250, to - 1250);
    drain();
    if (parked_segments - parked_before != 12) begin
      fail($sformatf("%s: %0d segments parked, 12 expected", connection.name, parked_segments - parked_before));
    end

    send_range(connection, to, connection.size(), 500);
    drain();
    no_loss_check(connection.name, losses_before, single);
  endtask

  // a locked connection without records jumps by 2^24 in a segment of short frames that ends with a MAC error.
  // The loss forwards the segment whole and the hunt locks inside it, so the repair must send the frame open at
  // the error again from its start.
  task automatic distant_error_case(int port);
    connection_stream connection;
    connection_stream shifted;
    int jump;
    connection = new_connection(port, $sformatf("distant error %0d", port));
    add_frames(connection, 60, 40, 120);
    jump = connection.frames[6].start + 10;
    expect_frames(connection);
    send_range(connection, 0, jump, 400);
    drain();
    shifted = jump_copy(connection, connection, jump);
    void'(error_frame(connection, jump, jump + 1400));
    send_segment(shifted, jump, 1400, default_options(), 1'b1);
    send_segment(shifted, jump, 1400);
    send_range(shifted, jump + 1400, connection.size(), 400);
    drain();
    case_delivered(connection);
  endtask

  // a copy of a connection whose sequence numbers jump by 2^24 at stream offset at, which the engine takes as
  // a loss; the frame open there is cut and the hunt takes the next header as its candidate
  function automatic connection_stream jump_copy(connection_stream connection, connection_stream current, int at);
    connection_stream shifted;
    shifted = new({connection.name, " shifted"}, connection.port, connection.source_ip, connection.destination_ip,
                  connection.source_port, connection.destination_port, current.initial_sequence + 32'h01000000);
    shifted.bytes = connection.bytes;
    shifted.frames = connection.frames;
    cut_window(connection, at, at, 1'b1);
    relocks_due++;
    owner[connection.tid] = shifted;
    return shifted;
  endfunction

  // split of a header at lane: where the header runs into the next stream word, the second segment starts
  // above lane 0 of that word with word 3 still in it; elsewhere the split falls inside word 0 to 2
  function automatic int header_split(int lane, int step);
    int least;
    least = 33 - lane;
    if (least <= 15) return least + step % (16 - least);
    return 1 + 5 * (step % 3) + step % 2;
  endfunction

  // the first header of a new entry split at a word boundary and inside words, at every lane, also where the
  // second segment starts above lane 0 of the next stream word
  task automatic split_entries();
    connection_stream connection;
    int split;
    for (int lane = 0; lane < 32; lane += 4) begin
      for (int j = 0; j < 7; j++) begin
        split = (j < 3) ? 4 * (j + 1) : (j < 6) ? 4 * (j - 3) + 1 + (lane / 4 + j) % 3 : 13 + (lane / 4) % 3;
        connection = new_connection((lane / 4 + j) % 2, $sformatf("split %0d %0d", lane, split));
        connection.initial_sequence[4:0] = 5'(lane);
        add_frames(connection, 3, 40, 200);
        expect_frames(connection);
        send_segment(connection, 0, split, default_options(), 1'b0, 0);
        send_segment(connection, split, connection.size() - split, default_options(), 1'b0, 0);
      end
    end
    drain();
  endtask

  // encapsulation words whose word 2 fails the complement check
  function automatic void push_failed_header(connection_stream connection);
    logic [15:0] flags_length;
    push_word(connection.bytes, 32'h0101fefe);
    push_word(connection.bytes, 32'h0101fefe);
    push_word(connection.bytes, 32'h0000fffe);
    flags_length = 16'd40;
    push_half(connection.bytes, flags_length);
    push_half(connection.bytes, ~flags_length);
  endfunction

  // a candidate with a good CRC, a header right behind it that fails its complement check, zero filler and a
  // false candidate with a bad CRC. The candidate's end and all that follows come in one replayed segment, so
  // that its beats pass in consecutive cycles, and the filler puts word 3 of the false header 2, 3 or 4 beats
  // after the beat with the candidate's last CRC byte, at every word lane. The verdict reaches the tracker 3
  // beats after that byte, while the connection hunts after the header failure. The frame behind the false
  // candidate never leaves: it is neither expected nor optional, so the scoreboard fails it when it does. Each
  // case counts two relocks and one header failure.
  task automatic late_verdict_cases(output int failures);
    failures = 0;
    for (int i = 0; i < 12; i++) begin
      connection_stream connection;
      int crc_lane;
      int filler;
      int distance;
      int word_lane;
      connection = new_connection(i % 2, $sformatf("late verdict %0d", i));
      connection.initial_sequence[4:0] = 5'(4 * ((5 * i) % 8));
      connection.add_frame(4 * (20 + i));
      crc_lane = int'((connection.initial_sequence + 32'(connection.size() - 5)) % 32);

      push_failed_header(connection);

      distance = 2 + i % 3;
      word_lane = 3 + 4 * ((3 * i) % 8);
      filler = 32 * distance + word_lane - crc_lane - 36;
      connection.add_filler(filler, 8'h00, 1'b0);
      connection.add_frame(4 * (10 + i), CORRUPT_CRC);
      connection.add_frame(400);
      add_frames(connection, 6, 40, 300);
      relocks_due++;
      failures++;
      expect_frames(connection, 3);
      frames_optional(connection, connection.frames[3].start, connection.frames[3].start + 1);

      replayed_candidate(connection, 3, 2, 1);
    end
  endtask

  // a candidate with a bad CRC followed by a frame of 64 bytes, which ends in the beat before the verdict
  // arrives, and a frame that starts in that beat and so waits for the verdict too. The candidate's last CRC byte
  // is at lane 3, 11, 19 or 27, and its end and both frames come in one replayed segment. Neither frame leaves,
  // and the connection relocks once, on a later header.
  task automatic short_frame_cases();
    for (int i = 0; i < 4; i++) begin
      connection_stream connection;
      int length;
      connection = new_connection(i % 2, $sformatf("short frame %0d", i));
      length = 64 + 4 * (12 + 5 * i);
      connection.initial_sequence[4:0] = 5'(8 * i + 3 - (length - 5));
      connection.add_frame(length - 64, CORRUPT_CRC);
      connection.add_frame(0);
      connection.add_frame(200);
      add_frames(connection, 6, 40, 300);
      expect_frames(connection, 4);
      frames_optional(connection, connection.frames[3].start, connection.frames[3].start + 1);
      replayed_candidate(connection, 3, 1, 0);
    end
  endtask

  // a candidate with a bad CRC, its last CRC byte at lane 3, 7 or 11 of a beat, the header behind it failing in
  // that beat, and a 64-byte frame that the hunt finds in the next beat, whose last CRC byte passes before the
  // first verdict arrives. Everything up to frame 4 comes in one replayed segment. The bad verdict drops the
  // second candidate after its own verdict was issued, together with the frame of 200 bytes behind it. A good
  // verdict on the dropped candidate counts a relock, as for any candidate that the slot has left, and the
  // relock on frame 3 follows. The failed header is not counted, because the candidate before it failed.
  task automatic dropped_candidate(int i, bit second_good);
    connection_stream connection;
    int crc_lane;
    int payload;
    crc_lane = 3 + 4 * (i % 3);
    payload = 4 * (12 + 3 * i);
    connection = new_connection(i % 2, $sformatf("dropped candidate %0d%s", i, second_good ? ", good second" : ""));
    connection.initial_sequence[4:0] = 5'(crc_lane - 59 - payload);
    connection.add_frame(payload, CORRUPT_CRC);
    push_failed_header(connection);
    connection.add_frame(0, second_good ? CORRUPT_NONE : CORRUPT_CRC);
    connection.add_frame(200);
    add_frames(connection, 7, 40, 300);
    expect_frames(connection, 4);
    if (second_good) relocks_due++;
    replayed_candidate(connection, 4, second_good ? 2 : 1, 0);
  endtask

  // as above, but the first candidate is good and the 64-byte one, with a bad CRC, is left at a failed header
  // too, so that both verdicts are due for candidates that the slot has left. The hunt finds a frame of 400
  // bytes after zero filler in the next beat, and the second verdict drops it, so the connection relocks on
  // frame 3. Only the header behind the good candidate counts as a header failure.
  task automatic two_left_candidates(int i);
    connection_stream connection;
    int crc_lane;
    int payload;
    crc_lane = 3 + 4 * (i % 3);
    payload = 4 * (13 + 3 * i);
    connection = new_connection(1 - i % 2, $sformatf("two left candidates %0d", i));
    connection.initial_sequence[4:0] = 5'(crc_lane - 59 - payload);
    connection.add_frame(payload);
    push_failed_header(connection);
    connection.add_frame(0, CORRUPT_CRC);
    push_failed_header(connection);
    connection.add_filler(15 - crc_lane, 8'h00, 1'b0);
    connection.add_frame(400);
    add_frames(connection, 7, 40, 300);
    expect_frames(connection, 4);
    relocks_due++;
    replayed_candidate(connection, 4, 2, 1);
  endtask

  task automatic left_verdict_cases(output int failures);
    failures = 0;
    for (int i = 0; i < 3; i++) begin
      dropped_candidate(i, 1'b0);
      dropped_candidate(i, 1'b1);
      two_left_candidates(i);
      failures++;
    end
  endtask

  // sends a new connection's stream with bytes 80 up to the start of frame first in an early segment, which
  // is replayed once bytes 40 to 79 close the hole, and checks the relocks and header failures counted
  task automatic replayed_candidate(connection_stream connection, int first, int relocks, int failures);
    logic [31:0] relocks_before;
    logic [31:0] relocks_after;
    logic [31:0] failures_before;
    logic [31:0] failures_after;
    read_counter(16, failures_before);
    read_counter(18, relocks_before);
    send_segment(connection, 0, 40, default_options(), 1'b0, 0);
    send_segment(connection, 80, connection.frames[first].start - 80, default_options(), 1'b0, 0);
    wait_macs();
    wait_cycles(100);
    send_segment(connection, 40, 40, default_options(), 1'b0, 0);
    wait_macs();
    drain();
    send_range(connection, connection.frames[first].start, connection.size(), 700);
    drain();
    read_counter(16, failures_after);
    read_counter(18, relocks_after);
    if (relocks_after - relocks_before != relocks || failures_after - failures_before != failures) begin
      fail($sformatf("%s: %0d relocks and %0d header failures counted, %0d and %0d expected", connection.name,
                     relocks_after - relocks_before, failures_after - failures_before, relocks, failures));
    end
  endtask

  // headers split between segments at every lane and byte phase, candidates that fail, and verdicts that reach
  // the tracker after the hunt has found the next candidate
  task automatic test_hunt();
    connection_stream connection;
    connection_stream sender;
    int candidate;
    int header;
    int split;
    int lane;
    int at;
    int sent_to;
    int failures;
    int left_failures;

    split_entries();

    // the same with egress mostly stalled, so that a beat that continues a stream word waits in the word checks
    egress_ready_percent = 30;
    split_entries();

    // a new entry's header split past lane 0 of the stream word of its word 3, with word 0 in the word before, and
    // a segment of a locked connection between the two halves, so that the second half waits in the word checks
    // while that segment's frames fill egress
    sender = new_connection(0, "egress load");
    add_frames(sender, 7, 1000, MAX_FC_PAYLOAD);
    expect_frames(sender);
    sent_to = sender.frames[1].start;
    send_range(sender, 0, sent_to, 1460, default_options(), 0);
    for (split = 9; split < 16; split++) begin
      connection = new_connection(0, $sformatf("stalled split %0d", split));
      connection.initial_sequence[4:0] = 5'd24;
      add_frames(connection, 3, 40, 200);
      expect_frames(connection);
      send_segment(connection, 0, split, default_options(), 1'b0, 0);
      send_segment(sender, sent_to, 600, default_options(), 1'b0, 0);
      send_segment(connection, split, connection.size() - split, default_options(), 1'b0, 0);
      sent_to += 600;
    end
    send_range(sender, sent_to, sender.size(), 1460, default_options(), 0);
    drain();
    egress_ready_percent = 100;

    // locked connections in segments of odd sizes, so that header and delimiter words straddle segments
    for (int port = 0; port < 2; port++) begin
      connection = new_connection(port, $sformatf("odd segments %0d", port));
      add_frames(connection, 16, 40, 400);
      expect_frames(connection);
      send_range(connection, 0, connection.size(), port ? 97 : 203);
    end
    drain();

    // at each byte phase, losses 9 to 21 bytes before a header, which is then split between the resync segment
    // and the next one
    for (int phase = 0; phase < 4; phase++) begin
      connection = new_connection(phase % 2, $sformatf("phase %0d", phase));
      connection.add_filler(phase);
      while (connection.size() < phase * 2204 + 1500) add_frames(connection, 1, 200, 600);
      candidate = connection.frame_at_or_after(phase * 2204 + 160);

      // the lanes below are set from frame candidate + 3 on, which must not have been drawn yet
      if (candidate < connection.frames.size() - 3) candidate = connection.frames.size() - 3;

      // the frame before each resync header sets that header at lane phase + 4 i
      while (connection.frames.size() < candidate + 29) begin
        int index;
        int payload;
        index = connection.frames.size() - candidate - 3;
        payload = 4 * $urandom_range(75, 10);
        if (index >= 0 && index % 3 == 0 && index / 3 < 8) begin
          payload += int'((32'(phase + 4 * (index / 3)) - connection.initial_sequence - 32'(connection.size() + 64 + payload)) % 32);
        end
        connection.add_frame(payload);
      end
      expect_frames(connection);
      frames_optional(connection, 0, connection.frames[candidate].start + 1);
      sent_to = connection.frames[candidate + 2].start;
      send_range(connection, 0, sent_to, 400);
      drain();
      sender = connection;
      for (int i = 0; i < 8; i++) begin
        header = connection.frames[candidate + 4 + 3 * i].start;
        lane = int'((connection.initial_sequence + 32'(header)) % 32);
        if (lane != phase + 4 * i) fail($sformatf("%s: header %0d at lane %0d", connection.name, i, lane));
        split = header_split(lane, i + phase);
        if (verbose) $display("%s: resync header %0d at stream offset %0d, lane %0d, split after %0d bytes", connection.name,
                              candidate + 4 + 3 * i, header, lane, split);
        at = header - 9 - 4 * (i % 4);
        send_range(sender, sent_to, at, 400);
        drain();
        sender = jump_copy(connection, sender, at);
        send_segment(sender, at, header + split - at, default_options(), 1'b0, 0);
        send_segment(sender, header + split, 40 - split, default_options(), 1'b0, 0);
        sent_to = header + 40;
      end
      send_range(sender, sent_to, connection.size(), 400);
      drain();
    end

    // a false header and a candidate with a bad CRC, each followed at once by a frame that never leaves, at line
    // rate; then these and a false header whose end falls in filler, with the candidate's end and what follows in
    // a replayed segment; then that false header at line rate. A locked connection on the other port sends its
    // beats in between, and each case must count one relock and no header failure.
    for (int i = 0; i < 13; i++) begin
      connection_stream beside;
      int kind;
      int first;
      int ending;
      logic [31:0] relocks_before;
      logic [31:0] relocks_after;
      logic [31:0] failures_before;
      logic [31:0] failures_after;
      kind = (i < 4) ? i : (i < 9) ? i - 4 : 4;
      beside = new_connection(1 - i % 2, $sformatf("beside candidate %0d", i));
      add_frames(beside, 16, 40, 300);
      expect_frames(beside);
      send_range(beside, 0, beside.frames[1].start, 1024);
      drain();
      read_counter(16, failures_before);
      read_counter(18, relocks_before);
      connection = new_connection(i % 2, $sformatf("failed candidate %0d", i));
      if (kind < 2) begin
        connection.add_false_header(24 + i, 4 * (24 + i) - 16);
      end else if (kind < 4) begin
        connection.add_frame(4 * (12 + i), CORRUPT_CRC);
      end else begin
        // the false frame's last CRC byte at lane 3, 11, 19 or 27
        if (i >= 9) connection.initial_sequence[4:0] = 5'(8 * (i - 9) + 3 + 5 - 4 * (24 + i));
        connection.add_false_header(24 + i, 4 * (24 + i) - 16 + 40);
      end
      add_frames(connection, 8, 40, 300);
      first = (kind == 2 || kind == 3) ? 2 : 1;
      ending = (kind == 4) ? 4 * (24 + i) : connection.frames[first - 1].start;
      expect_frames(connection, first);
      // the verdict can reach the tracker before word 3 of the first header behind the failed candidate, which is
      // then the candidate: with lane 3 at line rate that word comes in the next beat, and the replay source
      // gets only the cycles that the other port leaves, so its beats need not pass in consecutive cycles
      if (i < 10) frames_optional(connection, connection.frames[first].start, connection.frames[first].start + 1);
      if (i < 4 || i >= 9) begin
        send_range(beside, beside.frames[1].start, beside.size(), 256);
        send_range(connection, 0, connection.size(), 1024);
      end else begin
        send_segment(connection, 0, ending - 60, default_options(), 1'b0, 0);
        send_segment(connection, ending - 20 - 4 * kind, 240, default_options(), 1'b0, 0);
        wait_macs();
        wait_cycles(100);
        send_range(beside, beside.frames[1].start, beside.size(), 256);
        send_segment(connection, ending - 60, 40 - 4 * kind, default_options(), 1'b0, 0);
        wait_macs();
        drain();
        send_range(connection, ending + 220 - 4 * kind, connection.size(), 1024);
      end
      drain();
      read_counter(16, failures_after);
      read_counter(18, relocks_after);
      if (relocks_after - relocks_before != 1 || failures_after != failures_before) begin
        fail($sformatf("%s: %0d relocks and %0d header failures counted, 1 and 0 expected", connection.name,
                       relocks_after - relocks_before, failures_after - failures_before));
      end
    end
    short_frame_cases();
    late_verdict_cases(failures);
    left_verdict_cases(left_failures);
    tiny_segment_hunt(8, 6, 10);
    tiny_segment_hunt(7, 17, 10);
    expect_count[16] = failures + left_failures;
    expect_count[18] = relocks_due;
  endtask

  // frames of a case that never left
  function automatic void case_delivered(connection_stream connection);
    tid_scoreboard board;
    board = boards[connection.tid];
    foreach (board.expected[i]) begin
      if (board.expected[i].connection == connection && !board.expected[i].optional) begin
        fail($sformatf("%s: %0d frames never left, the first is frame %0d at stream offset %0d", connection.name,
                       board.required_left(), board.expected[i].index, connection.frames[board.expected[i].index].start));
        return;
      end
    end
  endfunction

  // a retransmission that closes the second hole, covers the parked run behind it and carries new bytes past
  // that run, which are never sent again
  task automatic covered_run_cases();
    int ends[2] = '{3500, 3001};
    for (int i = 0; i < 2; i++) begin
      connection_stream connection;
      logic [31:0] losses_before;
      logic [31:0] losses_after;
      connection = new_connection(i, $sformatf("covered run %0d", i));
      while (connection.size() < ends[i] + 5000) add_frames(connection, 1, 40, 1200);
      expect_frames(connection);
      read_counter(10, losses_before);
      two_runs(connection);
      send_segment(connection, 2000, ends[i] - 2000);
      send_segment(connection, 1000, 500);
      send_range(connection, ends[i], connection.size(), 500);
      drain();
      read_counter(10, losses_after);
      case_delivered(connection);
      if (losses_after != losses_before) begin
        fail($sformatf("%s: %0d losses counted", connection.name, losses_after - losses_before));
      end
    end
  endtask

  // a connection with a frame open on egress loses its slot to six others, and a tuple of the same index but
  // another signature takes the entry over. The open frame has 98, 128, 171 or 224 bytes out, so that its last
  // egress word ends inside the word or at lane 31.
  task automatic takeover_open_frames();
    int sent_bytes[4] = '{98, 128, 171, 224};
    for (int i = 0; i < 4; i++) begin
      connection_stream replaced;
      connection_stream taker;
      int open;
      int aborts_before;
      replaced = new_connection(i % 2, $sformatf("replaced %0d", i));
      add_frames(replaced, 6, 300, 600);
      open = 3;
      expect_frames(replaced, 1, open);
      frames_optional(replaced, replaced.frames[open].start, replaced.frames[open].start + 1);
      boards[replaced.tid].abort_allowance++;
      boards[replaced.tid].aborts_due++;
      aborts_before = boards[replaced.tid].abort_frames;
      send_range(replaced, 0, replaced.frames[open].start + FCIP_HEADER_BYTES + sent_bytes[i], 500);
      drain();

      for (int k = 0; k < 6; k++) begin
        connection_stream other;
        other = new_connection(k % 2, $sformatf("slot %0d %0d", i, k));
        add_frames(other, 3, 40, 200);
        expect_frames(other);
        send_range(other, 0, other.size(), 700);
      end
      drain();

      taker = signature_neighbour(replaced, 8 + 3 * i, $sformatf("taker %0d", i));
      owner[taker.tid] = taker;
      add_frames(taker, 6, 40, 300);
      expect_frames(taker);
      entries_due++;
      relocks_due++;
      send_range(taker, 0, taker.size(), 700);
      drain();
      if (boards[replaced.tid].abort_frames != aborts_before + 1) begin
        fail($sformatf("%s: %0d aborted frames on tid %0d, where the frame open with %0d bytes must end with abort",
                       taker.name, boards[replaced.tid].abort_frames - aborts_before, replaced.tid, sent_bytes[i]));
      end
      case_delivered(taker);
    end
  endtask

  // new connections that send round robin in segments of 1 to largest bytes, so that most stream words are split
  // between segments and every segment loads its slot from the frame fields. Any frame may be lost before the
  // lock, and every frame after it must leave.
  task automatic tiny_segment_hunt(int count, int largest, int frames);
    connection_stream group[$];
    int next[$];
    bit left;
    for (int i = 0; i < count; i++) begin
      connection_stream connection;
      connection = new_connection(i % 2, $sformatf("tiny %0d up to %0d", i, largest));
      add_frames(connection, frames, 0, 8);
      expect_frames(connection, 0);
      frames_optional(connection, 0, connection.size());
      group.push_back(connection);
      next.push_back(0);
    end

    left = 1'b1;
    while (left) begin
      left = 1'b0;
      foreach (group[i]) begin
        if (next[i] < group[i].size()) begin
          int length;
          length = $urandom_range(largest, 1);
          if (length > group[i].size() - next[i]) length = group[i].size() - next[i];
          send_segment(group[i], next[i], length);
          next[i] += length;
          left = 1'b1;
        end
      end
    end
    drain();

    foreach (group[i]) begin
      tid_scoreboard board;
      board = boards[group[i].tid];
      if (board.first_taken < 0) begin
        fail($sformatf("%s: never locked, none of its %0d frames left", group[i].name, frames));
      end else if (board.good_frames != frames - board.first_taken) begin
        fail($sformatf("%s: first frame out is frame %0d, then %0d of the %0d frames after it", group[i].name,
                       board.first_taken, board.good_frames - 1, frames - 1 - board.first_taken));
      end else if (board.first_taken > frames / 2) begin
        fail($sformatf("%s: locked only before frame %0d of %0d", group[i].name, board.first_taken, frames));
      end
    end
  endtask

  // frame F of a locked connection is cut 2 bytes after its start; a segment in error then ends 4 to 13 bytes
  // into F, before F's length is known and before any byte of F has left, and its retransmission follows at
  // once or after a pause. Both ports carry a case at a time.
  task automatic error_before_length_cases();
    for (int round = 0; round < 5; round++) begin
      connection_stream pair[2];
      int frame[2];
      for (int port = 0; port < 2; port++) begin
        pair[port] = new_connection(port, $sformatf("error before length %0d", 2 * round + port));
        add_frames(pair[port], 6, 40, 400);
        frame[port] = pair[port].frames[3].start;
        expect_frames(pair[port]);
        send_range(pair[port], 0, frame[port] + 2, 400);
        send_segment(pair[port], frame[port] + 2, 2 + 2 * round + port, default_options(), 1'b1);
      end
      if (round % 2 == 1) begin
        wait_macs();
        wait_cycles(100);
      end

      for (int port = 0; port < 2; port++) begin
        send_segment(pair[port], frame[port] + 2, 2 + 2 * round + port);
        send_range(pair[port], frame[port] + 4 + 2 * round + port, pair[port].size(), 400);
      end
      drain();
      foreach (pair[port]) case_delivered(pair[port]);
    end
  endtask

  // 3 to 12 segments parked behind a hole of 3,000 to 8,000 bytes; the segment that closes the hole ends in
  // error 200 bytes into a frame that began in it, and its retransmission must send that frame whole
  task automatic closing_error_cases();
    int holes[4] = '{3000, 4600, 6300, 8000};
    int parked[4] = '{3, 6, 9, 12};
    for (int i = 0; i < 4; i++) begin
      connection_stream connection;
      int start;
      int hole_end;
      int closing;
      int run_end;
      connection = new_connection(i % 2, $sformatf("closing error %0d", i));
      add_frames(connection, 3, 40, 600);
      start = connection.frames[2].start + 100;

      // the hole ends 200 bytes into the first frame at or after start + holes[i], which can be a whole frame
      // further on, so the stream is sized from the end of the parked run
      while (connection.frame_at_or_after(start + holes[i]) == connection.frames.size()) begin
        add_frames(connection, 1, 300, 1200);
      end
      hole_end = connection.frames[connection.frame_at_or_after(start + holes[i])].start + 200;
      closing = hole_end - 700;
      run_end = hole_end + 500 * parked[i];
      while (connection.size() < run_end + 1000) add_frames(connection, 1, 300, 1200);
      expect_frames(connection);
      send_range(connection, 0, start, 700);
      for (int k = 0; k < parked[i]; k++) send_segment(connection, hole_end + 500 * k, 500, default_options(), 1'b0, 0);
      wait_macs();
      wait_cycles(100);

      send_range(connection, start, closing, 1460);
      void'(error_frame(connection, closing, hole_end));
      send_segment(connection, closing, hole_end - closing, default_options(), 1'b1);
      send_segment(connection, closing, hole_end - closing);
      send_range(connection, run_end, connection.size(), 700);
      drain();
      case_delivered(connection);
    end
  endtask

  // a read of FCIP_PORT whose acknowledge meets the start of a core reset. core_rst_n falls 26.0 to 29.0 ns after
  // the ring edge that samples the request's data word, in steps of an eighth of a core cycle, so that core_reset
  // starts about 21 to 25 ns after acknowledge and the node captures the response before and after read_data can
  // change. The clocks drift past each other between steps, which moves the reset across the phases of that
  // capture edge. Every core reset leaves FCIP_PORT at its reset value, which is the value read.
  task automatic read_at_reset_sweep();
    int answered[2] = '{0, 0};
    for (int step = 0; step < 24; step++) begin
      int ready_cycles;
      int waited;
      @(posedge ring_clk);
      #(1.0);
      ring_send(16'h0401, 16'h0000);
      repeat (3) @(posedge ring_clk);
      #(26.0 + 0.128 * step);
      core_reset_pulse(3, ready_cycles);

      waited = 0;
      while (ring_frame_header.size() == 0 && waited < 100) begin
        @(posedge ring_clk);
        waited++;
      end
      repeat (4) @(posedge ring_clk);
      if (ring_frame_header.size() != 1) begin
        fail($sformatf("read at reset, step %0d: %0d ring responses to one read of FCIP_PORT", step,
                       ring_frame_header.size()));
      end else if (ring_frame_header[0] !== 16'h0c01 || ring_frame_length[0] != 2) begin
        fail($sformatf("read at reset, step %0d: response header %h, %0d words", step, ring_frame_header[0],
                       ring_frame_length[0]));
      end else if (ring_frame_data[0] !== 16'h0c99 && ring_frame_data[0] !== 16'h0000) begin
        fail($sformatf("read at reset, step %0d: FCIP_PORT read as %h, neither 0c99 nor 0", step, ring_frame_data[0]));
      end else begin
        answered[ring_frame_data[0] === 16'h0c99]++;
      end
      ring_clear();
    end
    $display("read at reset: %0d reads answered with the value, %0d with 0", answered[1], answered[0]);
  endtask

  // three runs and an early segment in error between the first two, as in the errors run, but with the holes
  // filled back to back at line rate, so that segments reach the engine while the runs before them are replayed
  task automatic test_fill_during_replay();
    connection_stream connection;
    int size;
    connection = new_connection(1, "fill during replay");
    add_frames(connection, 14, 40, 300);
    expect_frames(connection);
    size = 100;
    send_piece(connection, 0, size);
    for (int i = 2; i <= 10; i += 4) send_piece(connection, i, size, default_options(), 1'b0, 0);
    wait_macs();
    wait_cycles(100);
    send_piece(connection, 4, size, default_options(), 1'b1, 0);
    wait_macs();
    wait_cycles(100);
    // pieces 2, 6 and 10 are parked already; every other piece goes once, piece 4 again after its error
    for (int i = 1; i < pieces(connection, size); i++) begin
      if (i % 4 != 2 || i > 10) send_piece(connection, i, size);
    end
    drain();
    expect_clean();
  endtask

  // directed cases from the protocol model check, one connection per case
  string case_names[12] = '{"model_append_during_replay", "model_duplicate_before_frame_return",
                            "model_early_segments_back_to_back", "model_error_on_hole_closing",
                            "model_error_then_next_segment", "model_forward_before_frame_return",
                            "model_handle_reuse_during_replay", "model_loss_after_forward",
                            "model_loss_during_replay", "model_replay_before_park",
                            "model_replay_beside_failed_retransmission", "model_walker_read_order"};
  logic [31:0] case_words[7 * 64];
  task automatic run_case(string name, output int losses);
    connection_stream connections[int];
    int base[int];
    int sent_to[int];
    int events;
    losses = 0;
    for (int i = 0; i < 7 * 64; i++) case_words[i] = 32'hffffffff;
    $readmemh({"tests/cases/", name, ".txt"}, case_words);
    events = 0;
    while (events < 64 && case_words[7 * events + 1] != 32'hffffffff) events++;
    if (events == 0) begin
      fail($sformatf("case %s has no events", name));
      return;
    end

    // a connection for each one named, locked by a prefix of two frames
    for (int e = 0; e < events; e++) begin
      int id;
      int port;
      id = int'(case_words[7 * e + 3]);
      port = int'(case_words[7 * e + 2]);
      if (case_words[7 * e + 1] == 1 && !connections.exists(id)) begin
        connection_stream connection;
        connection = new_connection(port, $sformatf("%s %0d", name, id));
        add_frames(connection, 2, 16, 60);
        while (connection.size() < 4096) add_frames(connection, 1, 0, 120);
        base[id] = connection.frames[2].start;
        sent_to[id] = base[id];
        connections[id] = connection;
        expect_frames(connection);
        send_segment(connection, 0, base[id]);
      end
    end
    drain();

    // a loss skips bytes 64 to 127, and the hunt then takes the next whole frame as its candidate
    if (name == "model_loss_after_forward") begin
      frames_optional(connections[0], base[0] + 64, base[0] + 128 + 400);
      boards[connections[0].tid].abort_allowance++;
      boards[connections[0].tid].aborts_exact = 1'b0;
    end

    // the events
    for (int e = 0; e < events; e++) begin
      int delay;
      int kind;
      int id;
      int offset;
      int length;
      delay = int'(case_words[7 * e]);
      kind = int'(case_words[7 * e + 1]);
      id = int'(case_words[7 * e + 3]);
      offset = int'(case_words[7 * e + 4]);
      length = int'(case_words[7 * e + 5]);
      if (delay > 0) begin
        wait_macs();
        wait_cycles(delay);
      end
      case (kind)
        1: begin
          if (case_words[7 * e + 6][0]) void'(error_frame(connections[id], base[id] + offset, base[id] + offset + length,
                                                          name == "model_error_then_next_segment"));
          send_segment(connections[id], base[id] + offset, length, default_options(), case_words[7 * e + 6][0], 0);
          if (!case_words[7 * e + 6][0] && base[id] + offset + length > sent_to[id]) sent_to[id] = base[id] + offset + length;
        end
        2: egress_block_until = core_cycle + length;
        3: park_block_until = core_cycle + length;
        4: replay_latency = length;
        default: fail($sformatf("case %s: event kind %0d", name, kind));
      endcase
    end
    wait_macs();
    drain();

    // the rest of each stream, every byte once more in order
    foreach (connections[id]) begin
      send_range(connections[id], base[id], connections[id].size(), 256, default_options(), 0);
    end
    drain();
    replay_latency = 6;
  endtask

  task automatic test_cases();
    int losses;
    for (int i = 0; i < 12; i++) begin
      $display("case %s", case_names[i]);
      run_case(case_names[i], losses);
    end
    expect_clean();
    expect_count[10] = 2;
    expect_count[18] = relocks_due + 1;
  endtask

  //
  // main
  //

  initial begin
    real watchdog_us;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    crc_table_build();
    $display("test %s seed %0d core period %0.4f ns", test_name, seed, core_period);
    reset_all();
    counts_clear();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "reorder": test_reorder();
      "duplicates": test_duplicates();
      "errors": test_errors();
      "backpressure": test_backpressure();
      "isolated": test_isolated();
      "resets": test_resets();
      "quiet": test_quiet();
      "cases": test_cases();
      "resync": test_resync();
      "hunt": test_hunt();
      "fill_during_replay": test_fill_during_replay();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    drain();
    check_delivered();
    check_counters();
    ring_quiet_check("at the end of the run");
    $display("%0d egress frames (%0d good, %0d CRC error, %0d header error, %0d aborted), %0d parked, %0d replayed",
             egress_frames, frames_good, frames_crc, frames_header, frames_abort, parked_segments, replayed_segments);
    $display("FIGURE cycles %0d", core_cycle);
    if (line_rate_phases > 0) begin
      $display("FIGURE rx_a_stall_cycles %0d", line_rate_total[0]);
      $display("FIGURE rx_b_stall_cycles %0d", line_rate_total[1]);
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    real limit_us;
    if (!$value$plusargs("watchdog_us=%f", limit_us)) limit_us = 400.0;
    #(limit_us * 1000.0);
    fail("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule

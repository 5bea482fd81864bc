module cartagena_rsm
  import rsm_pkg::*;
#(
  parameter int RESYNC_CHECKS = 8
) (
  // clocks and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         rx_a_clk,
  input  logic         rx_a_rst_n,
  input  logic         rx_b_clk,
  input  logic         rx_b_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // MAC port A
  input  logic [127:0] rx_a_tdata,
  input  logic [15:0]  rx_a_tkeep,
  input  logic         rx_a_tlast,
  input  logic         rx_a_tuser,
  input  logic         rx_a_tvalid,
  output logic         rx_a_tready,

  // MAC port B
  input  logic [127:0] rx_b_tdata,
  input  logic [15:0]  rx_b_tkeep,
  input  logic         rx_b_tlast,
  input  logic         rx_b_tuser,
  input  logic         rx_b_tvalid,
  output logic         rx_b_tready,

  // egress
  output logic [255:0] egress_tdata,
  output logic [31:0]  egress_tkeep,
  output logic         egress_tlast,
  output logic [8:0]   egress_tid,
  output logic [3:0]   egress_tuser,
  output logic         egress_tvalid,
  input  logic         egress_tready,

  // park
  output logic [255:0] park_tdata,
  output logic [31:0]  park_tkeep,
  output logic         park_tlast,
  output logic [64:0]  park_tuser,
  output logic         park_tvalid,
  input  logic         park_tready,

  // replay
  output logic [8:0]   replay_req_handle,
  output logic         replay_req_valid,
  input  logic         replay_req_ready,
  input  logic [255:0] replay_tdata,
  input  logic [31:0]  replay_tkeep,
  input  logic         replay_tlast,
  input  logic [63:0]  replay_tuser,
  input  logic         replay_tvalid,
  output logic         replay_tready,

  // register ring
  input  logic [15:0]  ring_in_data,
  input  logic         ring_in_valid,
  output logic [15:0]  ring_out_data,
  output logic         ring_out_valid,

  // scan
  input  logic         scan_en,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  // scan chains are stitched after placement
  assign scan_out = '0;

  // core reset and sweep
  logic core_hold_reset;
  logic core_reset;
  logic sweep_active;
  logic core_hold_next;
  logic core_hold;

  rsm_reset_control core_reset_control (
    .clk(core_clk),
    .reset_n(core_rst_n),
    .hold(core_hold_reset),
    .reset(core_reset)
  );

  // each unit registers its own copy of core_hold from core_hold_next, so
  // that no ready waits for a net across the block. This copy opens the
  // root clock gates.
  assign core_hold_next = core_hold_reset | sweep_active;

  always_ff @(posedge core_clk) begin
    core_hold <= core_hold_next;
  end

  // root clock gates
  logic ingress_a_enable;
  logic ingress_b_enable;
  logic merge_enable;
  logic engine_enable;
  logic frame_enable;
  logic park_enable;
  logic replay_enable;
  logic registers_enable;
  logic ingress_a_clk;
  logic ingress_b_clk;
  logic merge_clk;
  logic engine_clk;
  logic frame_clk;
  logic park_clk;
  logic replay_clk;
  logic registers_clk;

  rsm_clock_gate ingress_a_gate (
    .clk(core_clk),
    .enable(ingress_a_enable | core_hold),
    .test_enable(scan_en),
    .gated_clk(ingress_a_clk)
  );

  rsm_clock_gate ingress_b_gate (
    .clk(core_clk),
    .enable(ingress_b_enable | core_hold),
    .test_enable(scan_en),
    .gated_clk(ingress_b_clk)
  );

  rsm_clock_gate merge_gate (
    .clk(core_clk),
    .enable(merge_enable | core_hold),
    .test_enable(scan_en),
    .gated_clk(merge_clk)
  );

  rsm_clock_gate engine_gate (
    .clk(core_clk),
    .enable(engine_enable | core_hold),
    .test_enable(scan_en),
    .gated_clk(engine_clk)
  );

  rsm_clock_gate frame_gate (
    .clk(core_clk),
    .enable(frame_enable | core_hold),
    .test_enable(scan_en),
    .gated_clk(frame_clk)
  );

  rsm_clock_gate park_gate (
    .clk(core_clk),
    .enable(park_enable | core_hold),
    .test_enable(scan_en),
    .gated_clk(park_clk)
  );

  rsm_clock_gate replay_gate (
    .clk(core_clk),
    .enable(replay_enable | core_hold),
    .test_enable(scan_en),
    .gated_clk(replay_clk)
  );

  rsm_clock_gate registers_gate (
    .clk(core_clk),
    .enable(registers_enable | core_hold),
    .test_enable(scan_en),
    .gated_clk(registers_clk)
  );

  // configuration
  logic [15:0] fcip_port;

  // ingress
  logic       a_header_valid;
  logic       a_header_ready;
  segment_t   a_header;
  logic       a_payload_valid;
  logic       a_payload_ready;
  beat_t      a_payload;
  logic [2:0] a_events;
  logic       b_header_valid;
  logic       b_header_ready;
  segment_t   b_header;
  logic       b_payload_valid;
  logic       b_payload_ready;
  beat_t      b_payload;
  logic [2:0] b_events;

  rsm_ingress #(
    .PORT(1'b0)
  ) ingress_a (
    .rx_clk(rx_a_clk),
    .rx_rst_n(rx_a_rst_n),
    .core_rst_n(core_rst_n),
    .core_clk_free(core_clk),
    .core_clk(ingress_a_clk),
    .test_enable(scan_en),
    .core_hold_next(core_hold_next),
    .core_reset(core_reset),
    .fcip_port(fcip_port),
    .rx_tdata(rx_a_tdata),
    .rx_tkeep(rx_a_tkeep),
    .rx_tlast(rx_a_tlast),
    .rx_tuser(rx_a_tuser),
    .rx_tvalid(rx_a_tvalid),
    .rx_tready(rx_a_tready),
    .header_valid(a_header_valid),
    .header_ready(a_header_ready),
    .header(a_header),
    .payload_valid(a_payload_valid),
    .payload_ready(a_payload_ready),
    .payload(a_payload),
    .clock_enable(ingress_a_enable),
    .events(a_events)
  );

  rsm_ingress #(
    .PORT(1'b1)
  ) ingress_b (
    .rx_clk(rx_b_clk),
    .rx_rst_n(rx_b_rst_n),
    .core_rst_n(core_rst_n),
    .core_clk_free(core_clk),
    .core_clk(ingress_b_clk),
    .test_enable(scan_en),
    .core_hold_next(core_hold_next),
    .core_reset(core_reset),
    .fcip_port(fcip_port),
    .rx_tdata(rx_b_tdata),
    .rx_tkeep(rx_b_tkeep),
    .rx_tlast(rx_b_tlast),
    .rx_tuser(rx_b_tuser),
    .rx_tvalid(rx_b_tvalid),
    .rx_tready(rx_b_tready),
    .header_valid(b_header_valid),
    .header_ready(b_header_ready),
    .header(b_header),
    .payload_valid(b_payload_valid),
    .payload_ready(b_payload_ready),
    .payload(b_payload),
    .clock_enable(ingress_b_enable),
    .events(b_events)
  );

  // replay port
  logic       request_valid;
  logic       request_ready;
  logic [8:0] request_handle;
  logic       r_header_valid;
  logic       r_header_ready;
  segment_t   r_header;
  logic       r_payload_valid;
  logic       r_payload_ready;
  beat_t      r_payload;

  rsm_replay_port replay_port (
    .clk(replay_clk),
    .clk_free(core_clk),
    .test_enable(scan_en),
    .core_hold_next(core_hold_next),
    .core_reset(core_reset),
    .request_valid(request_valid),
    .request_ready(request_ready),
    .request_handle(request_handle),
    .replay_req_handle(replay_req_handle),
    .replay_req_valid(replay_req_valid),
    .replay_req_ready(replay_req_ready),
    .replay_tdata(replay_tdata),
    .replay_tkeep(replay_tkeep),
    .replay_tlast(replay_tlast),
    .replay_tuser(replay_tuser),
    .replay_tvalid(replay_tvalid),
    .replay_tready(replay_tready),
    .header_valid(r_header_valid),
    .header_ready(r_header_ready),
    .header(r_header),
    .payload_valid(r_payload_valid),
    .payload_ready(r_payload_ready),
    .payload(r_payload),
    .clock_enable(replay_enable)
  );

  // merge and data queues
  logic          segment_valid;
  logic          segment_ready;
  logic [1:0]    live_ready;
  logic [1:0]    tail_clean;
  segment_t      segment;
  logic [1:0]    header_hold;
  logic          decision_valid;
  decision_t     decision;
  logic          end_valid;
  segment_end_t  segment_end;
  logic          frame_valid;
  logic          frame_ready;
  frame_beat_t   frame_beat;
  logic          park_valid;
  logic          park_ready;
  park_beat_t    park_beat;

  rsm_merge merge (
    .clk(merge_clk),
    .clk_free(core_clk),
    .test_enable(scan_en),
    .core_hold_next(core_hold_next),
    .core_reset(core_reset),
    .a_header_valid(a_header_valid),
    .a_header_ready(a_header_ready),
    .a_header(a_header),
    .a_payload_valid(a_payload_valid),
    .a_payload_ready(a_payload_ready),
    .a_payload(a_payload),
    .b_header_valid(b_header_valid),
    .b_header_ready(b_header_ready),
    .b_header(b_header),
    .b_payload_valid(b_payload_valid),
    .b_payload_ready(b_payload_ready),
    .b_payload(b_payload),
    .r_header_valid(r_header_valid),
    .r_header_ready(r_header_ready),
    .r_header(r_header),
    .r_payload_valid(r_payload_valid),
    .r_payload_ready(r_payload_ready),
    .r_payload(r_payload),
    .segment_valid(segment_valid),
    .segment_ready(segment_ready),
    .segment(segment),
    .header_hold(header_hold),
    .live_ready(live_ready),
    .tail_clean(tail_clean),
    .decision_valid(decision_valid),
    .decision(decision),
    .end_valid(end_valid),
    .segment_end(segment_end),
    .frame_valid(frame_valid),
    .frame_ready(frame_ready),
    .frame_beat(frame_beat),
    .park_valid(park_valid),
    .park_ready(park_ready),
    .park_beat(park_beat),
    .clock_enable(merge_enable)
  );

  // connection engine and hole tracker
  logic          return_valid;
  frame_return_t frame_return;
  logic [FLIGHT_ENTRIES-1:0] flight_busy;
  logic [FLIGHT_ENTRIES-1:0][8:0] flight_connection;
  logic [7:0]    engine_events;

  rsm_conn_engine engine (
    .clk(engine_clk),
    .test_enable(scan_en),
    .core_reset(core_reset),
    .sweep_active(sweep_active),
    .segment_valid(segment_valid),
    .segment_ready(segment_ready),
    .segment(segment),
    .header_hold(header_hold),
    .live_ready(live_ready),
    .tail_clean(tail_clean),
    .decision_valid(decision_valid),
    .decision(decision),
    .end_valid(end_valid),
    .segment_end(segment_end),
    .return_valid(return_valid),
    .frame_return(frame_return),
    .request_valid(request_valid),
    .request_ready(request_ready),
    .request_handle(request_handle),
    .flight_busy(flight_busy),
    .flight_connection(flight_connection),
    .clock_enable(engine_enable),
    .events(engine_events)
  );

  // frame resynchronizer, rotator, CRC and egress
  logic [4:0] frame_events;

  rsm_frame_path #(
    .RESYNC_CHECKS(RESYNC_CHECKS)
  ) frame_path (
    .clk(frame_clk),
    .clk_free(core_clk),
    .test_enable(scan_en),
    .core_hold_next(core_hold_next),
    .core_reset(core_reset),
    .frame_valid(frame_valid),
    .frame_ready(frame_ready),
    .frame_beat(frame_beat),
    .return_valid(return_valid),
    .frame_return(frame_return),
    .flight_busy(flight_busy),
    .flight_connection(flight_connection),
    .egress_tdata(egress_tdata),
    .egress_tkeep(egress_tkeep),
    .egress_tlast(egress_tlast),
    .egress_tid(egress_tid),
    .egress_tuser(egress_tuser),
    .egress_tvalid(egress_tvalid),
    .egress_tready(egress_tready),
    .clock_enable(frame_enable),
    .events(frame_events)
  );

  // park output
  rsm_park_out park_out (
    .clk(park_clk),
    .clk_free(core_clk),
    .test_enable(scan_en),
    .core_hold_next(core_hold_next),
    .core_reset(core_reset),
    .park_valid(park_valid),
    .park_ready(park_ready),
    .park_beat(park_beat),
    .park_tdata(park_tdata),
    .park_tkeep(park_tkeep),
    .park_tlast(park_tlast),
    .park_tuser(park_tuser),
    .park_tvalid(park_tvalid),
    .park_tready(park_tready),
    .clock_enable(park_enable)
  );

  // register ring and counters
  logic        ring_request;
  logic        ring_write;
  logic [7:0]  ring_address;
  logic [15:0] ring_write_data;
  logic        ring_acknowledge;
  logic [15:0] ring_read_data;

  rsm_ring_node ring_node (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .request(ring_request),
    .write(ring_write),
    .address(ring_address),
    .write_data(ring_write_data),
    .acknowledge(ring_acknowledge),
    .read_data(ring_read_data)
  );

  rsm_registers registers (
    .clk(registers_clk),
    .clk_free(core_clk),
    .core_reset(core_reset),
    .request(ring_request),
    .write(ring_write),
    .address(ring_address),
    .write_data(ring_write_data),
    .acknowledge(ring_acknowledge),
    .read_data(ring_read_data),
    .events({frame_events, engine_events, b_events, a_events}),
    .fcip_port(fcip_port),
    .clock_enable(registers_enable)
  );

endmodule

module rsm_registers
(
  input  logic clk,
  input  logic clk_free,
  input  logic core_reset,
  input  logic request,
  input  logic write,
  input  logic [7:0] address,
  input  logic [15:0] write_data,
  output logic acknowledge,
  output logic [15:0] read_data,
  input  logic [18:0] events,
  output logic [15:0] fcip_port,
  output logic clock_enable
);

  localparam int COUNTERS = 19;
  localparam logic [15:0] IDENTIFICATION = 16'h5253;
  localparam logic [15:0] FCIP_PORT_RESET = 16'd3225;
  localparam logic [7:0] ADDRESS_IDENTIFICATION = 8'h00;
  localparam logic [7:0] ADDRESS_FCIP_PORT = 8'h01;
  localparam logic [1:0] COUNTER_PAGE = 2'b01;

  // request synchronizer on the free-running clock
  logic request_sync;

  rsm_sync request_synchronizer (
    .clk(clk_free),
    .in(request),
    .out(request_sync)
  );

  // handshake
  // a request that is high in the last cycle of a core reset may have been
  // carried out before the reset, so it is acknowledged with zero and no access
  logic       stale;
  logic [1:0] access;
  logic       start;

  assign start = request_sync & ~stale & ~(|access) & ~acknowledge;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      stale <= request_sync & ~acknowledge;
      access <= '0;

      // an acknowledge already raised stays up until the request falls,
      // because the ring node may be loading read_data
      if (~request_sync) begin
        acknowledge <= 1'b0;
      end
    end else begin
      stale <= 1'b0;
      access <= {access[0], start};
      if (access[1] | (stale & request_sync)) begin
        acknowledge <= 1'b1;
      end else if (~request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // request capture
  logic        held_write;
  logic  [7:0] held_address;
  logic [15:0] held_data;

  always_ff @(posedge clk) begin
    if (start) begin
      held_write <= write;
      held_address <= address;
      held_data <= write_data;
    end
  end

  // configuration
  always_ff @(posedge clk) begin
    if (core_reset) begin
      fcip_port <= FCIP_PORT_RESET;
    end else if (access[0] & held_write & (held_address == ADDRESS_FCIP_PORT)) begin
      fcip_port <= held_data;
    end
  end

  // counters
  // the event pulses come from every corner of the block, so they are
  // registered here first and each counter's increment stays local
  logic [COUNTERS-1:0] event_pulses;
  logic [31:0]         counter_value [COUNTERS];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      event_pulses <= '0;
    end else begin
      event_pulses <= events;
    end
  end

  // each counter resets from a copy of core_reset registered beside it, one
  // cycle late, because core_reset reaches every corner of the block. No
  // event can fall in that cycle, since the units leave reset together and
  // the sweep holds them for 256 more cycles. Each copy loads only while it
  // or core_reset is set, which gives it an enable of its own, so that
  // synthesis keeps the copies apart.
  logic [COUNTERS-1:0] counter_reset;

  for (genvar n = 0; n < COUNTERS; n++) begin : counter_bank
    (* keep *)
    always_ff @(posedge clk) begin
      if (core_reset) begin
        counter_reset[n] <= 1'b1;
      end else if (counter_reset[n]) begin
        counter_reset[n] <= 1'b0;
      end
    end

    rsm_counter counter (
      .clk(clk),
      .reset(counter_reset[n]),
      .increment(event_pulses[n]),
      .value(counter_value[n])
    );
  end

  // read select
  logic        counter_hit;
  logic [15:0] counter_low;
  logic [15:0] counter_high;
  logic [15:0] read_value;
  logic [15:0] high_hold;

  assign counter_hit = (held_address[7:6] == COUNTER_PAGE) & (held_address[5:1] < 5'(COUNTERS));

  always_comb begin
    counter_low = '0;
    counter_high = '0;
    for (int n = 0; n < COUNTERS; n++) begin
      if (held_address[5:1] == 5'(n)) begin
        counter_low = counter_value[n][15:0];
        counter_high = counter_value[n][31:16];
      end
    end
  end

  always_comb begin
    read_value = '0;
    if (held_address == ADDRESS_IDENTIFICATION) begin
      read_value = IDENTIFICATION;
    end
    if (held_address == ADDRESS_FCIP_PORT) begin
      read_value = fcip_port;
    end
    if (counter_hit) begin
      read_value = held_address[0] ? high_hold : counter_low;
    end
  end

  // a read of a low half keeps the high half of the same count for the read
  // of the high half that follows
  always_ff @(posedge clk) begin
    if (core_reset) begin
      high_hold <= '0;
    end else if (access[1] & ~held_write & counter_hit & ~held_address[0]) begin
      high_hold <= counter_high;
    end
  end

  // read_data changes only at the edge at which acknowledge rises
  always_ff @(posedge clk) begin
    if (~core_reset & access[1]) begin
      read_data <= read_value;
    end else if (~core_reset & stale & request_sync) begin
      read_data <= '0;
    end
  end

  // root clock gate enable
  assign clock_enable = (|events) | (|event_pulses) | request_sync | stale | (|access) | acknowledge | core_reset | counter_reset[0];

endmodule

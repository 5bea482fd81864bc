module rsm_ring_node
(
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic [15:0] ring_in_data,
  input  logic ring_in_valid,
  output logic [15:0] ring_out_data,
  output logic ring_out_valid,
  output logic request,
  output logic write,
  output logic [7:0] address,
  output logic [15:0] write_data,
  input  logic acknowledge,
  input  logic [15:0] read_data
);

  typedef struct packed {
    logic [3:0] count;
    logic       response;
    logic       read;
    logic [1:0] reserved;
    logic [7:0] address;
  } header_t;

  typedef enum logic [1:0] {
    RUN_PASS = 2'd0,
    RUN_TAKE = 2'd1,
    RUN_DROP = 2'd2
  } run_t;

  typedef enum logic [1:0] {
    NODE_IDLE = 2'd0,
    NODE_REQUEST = 2'd1,
    NODE_RESPOND = 2'd2,
    NODE_SECOND = 2'd3
  } node_t;

  // reset, stretched by two cycles so that an acknowledge raised for a
  // request that the reset cut off has ended before the node samples it again
  logic       reset_sync;
  logic [1:0] reset_stretch;
  logic       reset;

  rsm_reset_sync reset_synchronizer (
    .clk(ring_clk),
    .reset_n(ring_rst_n),
    .reset(reset_sync)
  );

  always_ff @(posedge ring_clk) begin
    reset_stretch <= {reset_stretch[0], reset_sync};
  end

  assign reset = reset_sync | (|reset_stretch);

  // acknowledge synchronizer
  logic acknowledge_sync;

  rsm_sync acknowledge_synchronizer (
    .clk(ring_clk),
    .in(acknowledge),
    .out(acknowledge_sync)
  );

  // input register and word position
  logic    in_valid;
  logic    [15:0] in_data;
  header_t in_header;
  logic    previous_valid;
  logic    previous_first;
  logic    first;
  logic    second;
  logic    take;

  always_ff @(posedge ring_clk) begin
    in_valid <= ring_in_valid;
    in_data <= ring_in_data;
    previous_valid <= in_valid;
    previous_first <= first;
  end

  assign in_header = in_data;
  assign first = in_valid & ~previous_valid;
  assign second = in_valid & previous_first;
  assign take = (in_header.count == 4'd0) & ~in_header.response;

  // run mode, set by the first word of each run
  run_t header_mode;
  run_t run_mode;
  run_t word_mode;
  logic pass;

  always_comb begin
    header_mode = RUN_PASS;
    if (take) begin
      header_mode = RUN_TAKE;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (reset) begin
      run_mode <= RUN_DROP;
    end else if (first) begin
      run_mode <= header_mode;
    end
  end

  always_comb begin
    word_mode = run_mode;
    if (first) begin
      word_mode = header_mode;
    end
  end

  assign pass = in_valid & (word_mode == RUN_PASS) & ~reset;

  // pass-through pipeline
  header_t     forward_header;
  logic  [1:0] stage_valid;
  logic [15:0] stage_data [2];
  header_t     stage_header;

  always_comb begin
    forward_header = in_header;
    forward_header.count = in_header.count - 4'd1;
  end

  always_ff @(posedge ring_clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[0], pass};
    end
  end

  always_ff @(posedge ring_clk) begin
    stage_data[0] <= first ? forward_header : in_data;
    stage_data[1] <= stage_data[0];
  end

  assign stage_header = stage_data[0];

  // request to the core
  node_t state;
  logic  issue;
  logic  answer;
  logic  window;
  logic  [15:0] response_data;

  // the header of a taken frame sits in the first pipeline stage while its
  // data word is in the input register
  assign issue = second & (run_mode == RUN_TAKE) & (state == NODE_IDLE) & ~acknowledge_sync & ~reset;
  assign answer = (state == NODE_REQUEST) & acknowledge_sync;

  // a response needs an idle slot before and after it, so it starts only
  // when the output and the next three slots of the pass-through are free
  assign window = (state == NODE_RESPOND) & ~ring_out_valid & ~(|stage_valid) & ~pass;

  always_ff @(posedge ring_clk) begin
    if (reset) begin
      state <= NODE_IDLE;
      request <= 1'b0;
    end else begin
      case (state)
        NODE_IDLE: begin
          if (issue) begin
            state <= NODE_REQUEST;
            request <= 1'b1;
          end
        end
        NODE_REQUEST: begin
          if (acknowledge_sync) begin
            state <= NODE_RESPOND;
            request <= 1'b0;
          end
        end
        NODE_RESPOND: begin
          if (window) begin
            state <= NODE_SECOND;
          end
        end
        default: begin
          state <= NODE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge ring_clk) begin
    if (issue) begin
      write <= ~stage_header.read;
      address <= stage_header.address;
      write_data <= in_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (answer) begin
      response_data <= read_data;
    end
  end

  // output register
  header_t     response_header;
  logic        out_valid;
  logic [15:0] out_data;

  always_comb begin
    response_header = '0;
    response_header.response = 1'b1;
    response_header.read = ~write;
    response_header.address = address;
  end

  always_comb begin
    out_valid = stage_valid[1];
    out_data = stage_valid[1] ? stage_data[1] : '0;
    if (window) begin
      out_valid = 1'b1;
      out_data = response_header;
    end
    if (state == NODE_SECOND) begin
      out_valid = 1'b1;
      out_data = response_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (reset) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= out_valid;
      ring_out_data <= out_data;
    end
  end

endmodule

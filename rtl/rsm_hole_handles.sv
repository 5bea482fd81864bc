module rsm_hole_handles #(
  parameter int COPIES = 1
) (
  input  logic            clk,
  input  logic            reset,
  input  logic [2:0]      free_valid,
  input  logic [2:0]      free_port,
  input  logic [2:0][7:0] free_handle,
  input  logic            take_valid,
  input  logic            take_port,
  input  logic [1:0]      take_count,
  output logic [1:0][7:0] first_handle,
  output logic [1:0][7:0] second_handle,
  output logic [COPIES-1:0][1:0][1:0] available,
  output logic [1:0]      low,
  output logic            room,
  output logic            busy
);

  localparam int QUEUE = 8;
  localparam int RESERVE = 16;

  logic [1:0] port_busy;
  logic [1:0] port_room;

  for (genvar p = 0; p < 2; p++) begin : port

    logic [255:0]    bitmap;
    logic [1:0]      prefetch_valid;
    logic [1:0][7:0] prefetch;

    // freed handles wait here and enter the bitmap one a cycle
    logic [QUEUE-1:0][7:0] queue;
    logic [3:0]            queue_count;
    logic [2:0]            arriving;
    logic                  draining;
    logic [3:0]            kept;
    logic [2:0][3:0]       place;

    always_comb begin
      for (int f = 0; f < 3; f++) begin
        arriving[f] = free_valid[f] && (free_port[f] == 1'(p));
      end
      place[0] = kept;
      place[1] = kept + {3'd0, arriving[0]};
      place[2] = place[1] + {3'd0, arriving[1]};
    end

    assign draining = queue_count != 4'd0;
    assign kept = queue_count - {3'd0, draining};

    always_ff @(posedge clk) begin
      if (reset) begin
        queue_count <= '0;
      end else begin
        queue_count <= place[2] + {3'd0, arriving[2]};
      end
    end

    always_ff @(posedge clk) begin
      for (int i = 0; i < QUEUE; i++) begin
        if (arriving[0] && (4'(i) == place[0])) begin
          queue[i] <= free_handle[0];
        end else if (arriving[1] && (4'(i) == place[1])) begin
          queue[i] <= free_handle[1];
        end else if (arriving[2] && (4'(i) == place[2])) begin
          queue[i] <= free_handle[2];
        end else if (draining && (i < QUEUE - 1)) begin
          queue[i] <= queue[i+1];
        end
      end
    end

    assign port_room[p] = queue_count < 4'd3;

    // lowest free handle, found in two steps: the lowest group of 16 with a
    // free handle is registered, and the next cycle takes the lowest free
    // handle of that group from the bitmap as it is then; a group that has
    // just run out gives one empty cycle
    logic [15:0] group_any;
    logic [3:0]  group;
    logic        search_valid;
    logic [3:0]  search_group;
    logic [15:0] search_select;
    logic [15:0] group_bits;
    logic [15:0] member_first;
    logic [3:0]  member;
    logic        found;

    always_comb begin
      for (int g = 0; g < 16; g++) begin
        group_any[g] = |bitmap[16*g +: 16];
      end
    end

    always_comb begin
      group = '0;
      for (int g = 15; g >= 0; g--) begin
        if (group_any[g]) begin
          group = 4'(g);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        search_valid <= 1'b0;
      end else begin
        search_valid <= |group_any;
      end
    end

    always_ff @(posedge clk) begin
      search_group <= group;
      search_select <= 16'b1 << group;
    end

    always_comb begin
      group_bits = '0;
      for (int g = 0; g < 16; g++) begin
        group_bits = group_bits | (bitmap[16*g +: 16] & {16{search_select[g]}});
      end
    end

    always_comb begin
      member = '0;
      for (int b = 15; b >= 0; b--) begin
        if (group_bits[b]) begin
          member = 4'(b);
        end
      end
      member_first = 16'b1 << member;
    end

    assign found = search_valid && |group_bits;

    // prefetch queue of two handles
    logic       taking;
    logic [1:0] taken;
    logic [1:0] kept_valid;
    logic [7:0] kept_handle;
    logic       refill;

    assign taking = take_valid && (take_port == 1'(p));
    assign taken = taking ? take_count : 2'd0;

    always_comb begin
      kept_valid = prefetch_valid;
      kept_handle = prefetch[0];
      case (taken)
        2'd1: begin
          kept_valid = {1'b0, prefetch_valid[1]};
          kept_handle = prefetch[1];
        end
        2'd2: begin
          kept_valid = 2'b00;
        end
        default: begin
        end
      endcase
    end

    assign refill = found && !kept_valid[1];
    assign port_busy[p] = draining || ((search_valid || |group_any) && !(&prefetch_valid));

    logic [1:0] prefetch_next;

    always_comb begin
      if (kept_valid[1]) begin
        prefetch_next = 2'b11;
      end else if (kept_valid[0]) begin
        prefetch_next = {refill, 1'b1};
      end else begin
        prefetch_next = {1'b0, refill};
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        prefetch_valid <= 2'b00;
      end else begin
        prefetch_valid <= prefetch_next;
      end
    end

    // the count of handles in the queue goes out from copies of its flags,
    // one for each group of users, which sit far apart
    for (genvar c = 0; c < COPIES; c++) begin : count_copy

      logic [1:0] held;

      (* keep *)
      always_ff @(posedge clk) begin
        if (reset) begin
          held <= 2'b00;
        end else begin
          held <= prefetch_next;
        end
      end

      assign available[c][p] = held[1] ? 2'd2 : (held[0] ? 2'd1 : 2'd0);

    end

    always_ff @(posedge clk) begin
      if (kept_valid == 2'b01) begin
        prefetch[0] <= kept_handle;
        prefetch[1] <= {search_group, member};
      end else if (kept_valid == 2'b00) begin
        prefetch[0] <= {search_group, member};
      end
    end

    // bitmap of free handles: one handle returns and one leaves a cycle
    always_ff @(posedge clk) begin
      for (int g = 0; g < 16; g++) begin
        for (int b = 0; b < 16; b++) begin
          if (reset) begin
            bitmap[16*g+b] <= 1'b1;
          end else if (draining && (queue[0] == 8'(16*g+b))) begin
            bitmap[16*g+b] <= 1'b1;
          end else if (refill && search_select[g] && member_first[b]) begin
            bitmap[16*g+b] <= 1'b0;
          end
        end
      end
    end

    assign first_handle[p] = prefetch[0];
    assign second_handle[p] = prefetch[1];

    // free handles, with those still in the queue or the prefetch
    logic [8:0] free_count;
    logic [1:0] freed;

    assign freed = 2'(arriving[0]) + 2'(arriving[1]) + 2'(arriving[2]);

    always_ff @(posedge clk) begin
      if (reset) begin
        free_count <= 9'd256;
        low[p] <= 1'b0;
      end else begin
        free_count <= free_count + {7'd0, freed} - {7'd0, taken};
        low[p] <= free_count < 9'(RESERVE);
      end
    end

  end

  assign room = &port_room;
  assign busy = |port_busy;

endmodule

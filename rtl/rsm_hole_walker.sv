module rsm_hole_walker (
  input  logic            clk,
  input  logic            reset,
  input  logic            step,
  input  logic            job_push,
  input  logic            job_port,
  input  logic [7:0]      job_index,
  input  logic [7:0]      job_start,
  input  logic [7:0]      job_tail,
  input  logic            stale_push,
  input  logic            stale_port,
  input  logic [7:0]      stale_index,
  input  logic [3:0]      stale_walk,
  input  logic [3:0][7:0] stale_first,
  input  logic [3:0][7:0] stale_tail,
  input  logic            extend_valid,
  input  logic            extend_port,
  input  logic [7:0]      extend_handle,
  input  logic [7:0]      extend_tail,
  input  logic            revert_valid,
  input  logic            revert_port,
  input  logic [7:0]      revert_handle,
  input  logic [7:0]      revert_tail,
  input  logic            revert_freeze,
  input  logic            freeze_valid,
  input  logic            freeze_port,
  input  logic [7:0]      freeze_tail,
  input  logic            mark_valid,
  input  logic [8:0]      mark_connection,
  input  logic            lookup_port,
  input  logic [7:0]      lookup_tail,
  output logic            lookup_match,
  input  logic [1:0]      blocked_valid,
  input  logic [1:0][7:0] blocked_handle,
  output logic [1:0]      read_valid,
  output logic [7:0]      read_address,
  input  logic [7:0]      read_next,
  output logic            request_valid,
  input  logic            request_ready,
  output logic [8:0]      request_handle,
  output logic            request_issued,
  input  logic            return_accept,
  output logic            return_known,
  output logic [8:0]      return_handle,
  output logic            return_stale,
  output logic            free_valid,
  output logic            free_port,
  output logic [7:0]      free_handle,
  output logic [1:0]      stale_space,
  output logic            job_space_ahead,
  output logic            stale_space_ahead,
  output logic [2:0]      job_room,
  output logic [1:0]      port_work,
  output logic            busy
);

  localparam int JOBS = 4;
  localparam int OUTSTANDING = 8;

  // queued jobs
  logic [JOBS-1:0]      job_valid;
  logic [JOBS-1:0]      job_entry_port;
  logic [JOBS-1:0][7:0] job_entry_index;
  logic [JOBS-1:0][7:0] job_entry_start;
  logic [JOBS-1:0][7:0] job_entry_tail;
  logic [JOBS-1:0]      job_entry_stale;
  logic [JOBS-1:0]      job_entry_frozen;

  // runs of replaced or passed entries, walked as stale
  logic [1:0]           stale_valid;
  logic [1:0]           stale_entry_port;
  logic [1:0][7:0]      stale_entry_index;
  logic [1:0][3:0]      stale_entry_walk;
  logic [1:0][3:0][7:0] stale_entry_first;
  logic [1:0][3:0][7:0] stale_entry_tail;

  // the walk under way
  logic       active;
  logic       active_port;
  logic [7:0] active_index;
  logic [7:0] current;
  logic [7:0] tail;
  logic       active_stale;
  logic       frozen;
  logic       free_tail;
  logic       reading;

  // requests
  logic [8:0]             request_connection;
  logic                   request_stale;
  logic [OUTSTANDING-1:0] pending_valid;
  logic [OUTSTANDING-1:0][8:0] pending_handle;
  logic [OUTSTANDING-1:0][8:0] pending_connection;
  logic [OUTSTANDING-1:0] pending_stale;
  logic [2:0]             pending_head;
  logic [2:0]             pending_tail;
  logic [3:0]             pending_count;

  // next step of the walk
  logic [7:0] position;
  logic       at_tail;
  logic       held;
  logic       room;
  logic       done;
  logic       issue;
  logic       request_taken;

  assign position = reading ? read_next : current;
  assign at_tail = position == tail;
  assign held = blocked_valid[active_port] && (blocked_handle[active_port] == position);
  assign request_taken = request_valid && request_ready;
  assign room = (!request_valid || request_ready) && ((pending_count + {3'd0, request_valid}) < 4'(OUTSTANDING));
  // a walk ends on its own registers only: a read that returns the stop
  // handle waits a slot, which keeps the descriptor's read data off the
  // choice of the next walk, and an append in that slot extends the walk
  assign done = step && active && !reading && (current == tail);
  assign issue = step && active && !at_tail && !held && room;

  // choice of the next walk
  logic       take;
  logic       take_stale;
  logic [1:0] run;

  assign take = step && (!active || done) && (stale_valid[0] || job_valid[0]);
  assign take_stale = stale_valid[0];

  always_comb begin
    run = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (stale_entry_walk[0][i]) begin
        run = 2'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      reading <= 1'b0;
    end else if (take) begin
      active <= 1'b1;
      reading <= 1'b0;
    end else if (done) begin
      active <= 1'b0;
      reading <= 1'b0;
    end else if (step && active) begin
      reading <= issue;
    end
  end

  // the walk's own fields; tail updates land in the cycles between steps
  logic active_mark;

  assign active_mark = mark_valid && (mark_connection == {active_port, active_index});

  always_ff @(posedge clk) begin
    if (take) begin
      if (take_stale) begin
        active_port <= stale_entry_port[0];
        active_index <= stale_entry_index[0];
        current <= stale_entry_first[0][run];
        tail <= stale_entry_tail[0][run];
        active_stale <= 1'b1;
        frozen <= 1'b1;
        free_tail <= 1'b1;
      end else begin
        active_port <= job_entry_port[0];
        active_index <= job_entry_index[0];
        current <= job_entry_start[0];
        tail <= job_entry_tail[0];
        active_stale <= job_entry_stale[0];
        frozen <= job_entry_frozen[0];
        free_tail <= 1'b0;
      end
    end else begin
      if (step && active) begin
        current <= position;
      end
      if (active && !frozen && extend_valid && (extend_port == active_port) && (extend_handle == tail)) begin
        tail <= extend_tail;
      end
      if (active && !frozen && revert_valid && (revert_port == active_port) && (revert_handle == tail)) begin
        tail <= revert_tail;
        frozen <= revert_freeze;
      end
      if (active && freeze_valid && (freeze_port == active_port) && (freeze_tail == tail)) begin
        frozen <= 1'b1;
      end
      if (active_mark) begin
        active_stale <= 1'b1;
      end
    end
  end

  // job queue, filled between steps and emptied at steps
  logic job_pop;
  logic [2:0] job_count;

  assign job_pop = take && !take_stale;

  always_comb begin
    job_count = '0;
    for (int i = 0; i < JOBS; i++) begin
      job_count = job_count + {2'd0, job_valid[i]};
    end
  end

  // free entries once a push in its register has landed
  assign job_room = 3'(JOBS) - job_count - {2'd0, job_push};

  // room as it will be in the next cycle, for use in the cycle before a
  // step, in which a push may land but no job or stale run leaves
  assign job_space_ahead = !(job_push ? job_valid[JOBS-2] : job_valid[JOBS-1]);

  always_ff @(posedge clk) begin
    if (reset) begin
      job_valid <= '0;
    end else if (job_pop) begin
      job_valid <= {1'b0, job_valid[JOBS-1:1]};
    end else if (job_push) begin
      job_valid <= {job_valid[JOBS-2:0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (job_pop) begin
      for (int i = 0; i < JOBS - 1; i++) begin
        job_entry_port[i] <= job_entry_port[i+1];
        job_entry_index[i] <= job_entry_index[i+1];
        job_entry_start[i] <= job_entry_start[i+1];
        job_entry_tail[i] <= job_entry_tail[i+1];
        job_entry_stale[i] <= job_entry_stale[i+1];
        job_entry_frozen[i] <= job_entry_frozen[i+1];
      end
    end else begin
      for (int i = 0; i < JOBS; i++) begin
        if (job_push && (job_count == 3'(i))) begin
          job_entry_port[i] <= job_port;
          job_entry_index[i] <= job_index;
          job_entry_start[i] <= job_start;
          job_entry_tail[i] <= job_tail;
          job_entry_stale[i] <= 1'b0;
          job_entry_frozen[i] <= 1'b0;
        end else if (job_valid[i]) begin
          if (!job_entry_frozen[i] && extend_valid && (extend_port == job_entry_port[i]) && (extend_handle == job_entry_tail[i])) begin
            job_entry_tail[i] <= extend_tail;
          end
          if (!job_entry_frozen[i] && revert_valid && (revert_port == job_entry_port[i]) && (revert_handle == job_entry_tail[i])) begin
            job_entry_tail[i] <= revert_tail;
            job_entry_frozen[i] <= revert_freeze;
          end
          if (freeze_valid && (freeze_port == job_entry_port[i]) && (freeze_tail == job_entry_tail[i])) begin
            job_entry_frozen[i] <= 1'b1;
          end
          if (mark_valid && (mark_connection == {job_entry_port[i], job_entry_index[i]})) begin
            job_entry_stale[i] <= 1'b1;
          end
        end
      end
    end
  end

  // tail lookup for an append to a run under replay
  always_comb begin
    lookup_match = active && !frozen && !done && (active_port == lookup_port) && (tail == lookup_tail);
    for (int i = 0; i < JOBS; i++) begin
      if (job_valid[i] && !job_entry_frozen[i] && (job_entry_port[i] == lookup_port) && (job_entry_tail[i] == lookup_tail)) begin
        lookup_match = 1'b1;
      end
    end
  end

  // stale runs
  logic stale_pop;
  logic stale_run_left;

  assign stale_run_left = |(stale_entry_walk[0] & ~(4'b0001 << run));
  assign stale_pop = take && take_stale && !stale_run_left;
  assign stale_space = 2'(!stale_valid[0]) + 2'(!stale_valid[1]);
  assign stale_space_ahead = stale_push ? !stale_valid[0] : !(&stale_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      stale_valid <= 2'b00;
    end else if (stale_pop) begin
      stale_valid <= {1'b0, stale_valid[1]};
    end else if (stale_push) begin
      stale_valid <= {stale_valid[0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (stale_pop) begin
      stale_entry_port[0] <= stale_entry_port[1];
      stale_entry_index[0] <= stale_entry_index[1];
      stale_entry_walk[0] <= stale_entry_walk[1];
      stale_entry_first[0] <= stale_entry_first[1];
      stale_entry_tail[0] <= stale_entry_tail[1];
    end else if (take && take_stale) begin
      stale_entry_walk[0][run] <= 1'b0;
    end else if (stale_push) begin
      if (stale_valid[0]) begin
        stale_entry_port[1] <= stale_port;
        stale_entry_index[1] <= stale_index;
        stale_entry_walk[1] <= stale_walk;
        stale_entry_first[1] <= stale_first;
        stale_entry_tail[1] <= stale_tail;
      end else begin
        stale_entry_port[0] <= stale_port;
        stale_entry_index[0] <= stale_index;
        stale_entry_walk[0] <= stale_walk;
        stale_entry_first[0] <= stale_first;
        stale_entry_tail[0] <= stale_tail;
      end
    end
  end

  // descriptor read of the handle being requested
  assign read_valid = issue ? (2'b01 << active_port) : 2'b00;
  assign read_address = position;

  // request register
  logic request_mark;
  logic request_stale_now;

  assign request_mark = mark_valid && (mark_connection == request_connection);
  assign request_stale_now = request_stale || request_mark;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
    end else if (issue) begin
      request_valid <= 1'b1;
    end else if (request_taken) begin
      request_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      request_handle <= {active_port, position};
      request_connection <= {active_port, active_index};
      request_stale <= active_stale || active_mark;
    end else if (request_mark) begin
      request_stale <= 1'b1;
    end
  end

  assign request_issued = request_taken;

  // outstanding requests, returned in request order
  logic [OUTSTANDING-1:0] pending_mark;
  logic                   return_pop;

  // a return leaves the queue in the cycle after its acceptance, in which no
  // step or acceptance falls, to keep the late accept off the queue's
  // registers
  always_ff @(posedge clk) begin
    if (reset) begin
      return_pop <= 1'b0;
    end else begin
      return_pop <= return_accept && pending_valid[pending_head];
    end
  end

  always_comb begin
    for (int i = 0; i < OUTSTANDING; i++) begin
      pending_mark[i] = mark_valid && (mark_connection == pending_connection[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid <= '0;
      pending_head <= '0;
      pending_tail <= '0;
      pending_count <= '0;
    end else begin
      if (request_taken) begin
        pending_valid[pending_tail] <= 1'b1;
        pending_tail <= pending_tail + 3'd1;
      end
      if (return_pop) begin
        pending_valid[pending_head] <= 1'b0;
        pending_head <= pending_head + 3'd1;
      end
      pending_count <= pending_count + {3'd0, request_taken} - {3'd0, return_pop};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < OUTSTANDING; i++) begin
      if (request_taken && (pending_tail == 3'(i))) begin
        pending_handle[i] <= request_handle;
        pending_connection[i] <= request_connection;
        pending_stale[i] <= request_stale_now;
      end else if (pending_mark[i]) begin
        pending_stale[i] <= 1'b1;
      end
    end
  end

  assign return_known = pending_valid[pending_head];
  assign return_handle = pending_handle[pending_head];
  assign return_stale = pending_stale[pending_head];

  // the reserved handle of a finished stale run goes back to the free list
  assign free_valid = done && free_tail;
  assign free_port = active_port;
  assign free_handle = tail;

  // work of each port whose replays will free handles
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      port_work[p] = (active && (active_port == 1'(p))) || (request_valid && (request_handle[8] == 1'(p)));
      for (int i = 0; i < JOBS; i++) begin
        port_work[p] = port_work[p] || (job_valid[i] && (job_entry_port[i] == 1'(p)));
      end
      for (int i = 0; i < 2; i++) begin
        port_work[p] = port_work[p] || (stale_valid[i] && (stale_entry_port[i] == 1'(p)));
      end
      for (int i = 0; i < OUTSTANDING; i++) begin
        port_work[p] = port_work[p] || (pending_valid[i] && (pending_handle[i][8] == 1'(p)));
      end
    end
  end

  assign busy = active || (|job_valid) || (|stale_valid) || request_valid;

endmodule

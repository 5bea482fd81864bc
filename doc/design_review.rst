=============
Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. Each fault that could be
shown is listed with its failing case, its severity, the fix in the
specification, and the bench run (``+test=NAME``) or flow check that covers
it. Cases R1 to R12 and S1 to S6 are faults of the plan. Cases A1 to A11 are
faults found by the same reading of the architecture changes made while the
RTL was written and timed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Both ports at line rate with 1,514-byte frames: a merge that takes a
       whole segment at a time holds the core for about 118 cycles a frame,
       the other port's 8-entry FIFO fills in about 20, and the MACs
       overflow.
     - serious
     - The merge passes beats, each tagged with its source, and the
       sources interleave per beat on the frame path. The frame path keeps
       the state of each connection in a slot. A forwarded segment waits
       until the earlier forwarded segments of its connection in other
       sources have left the merge.
     - ``workload`` (tready never low at line rate)
   * - R2
     - Replay served first: a replayed run of 200 full-size segments holds
       port B's FIFO full for about 9.4 us.
     - serious
     - The ports go before replay on the frame path.
     - ``reorder`` (replay with both ports at line rate)
   * - R3
     - A MAC error on the last beat after the state was already written: the
       retransmission is dropped as a duplicate and only the corrupt copy is
       delivered.
     - serious
     - A port's next live segment is classified only once the segment
       before it has its last beat in the merge without error. A segment
       in error is repaired: the repair undoes its park, or sets the
       commit point of its forward from the frame fields that come back
       (Connection engine and hole tracker, Segments in error).
     - ``errors``
   * - R4
     - Back-to-back segments of one connection read frame fields that the CRC
       stage has not written yet, and the header check fails.
     - serious
     - An in-flight table of seven entries holds the newest state and hole
       words of each connection from its select stage to its frame return,
       with forwarding from the hole stage. The frame path keeps the slot
       of every connection that has a segment in flight in the engine.
     - ``workload`` (replay drill), ``backpressure``, pipeline model
   * - R5
     - Hole records with start and length only lose the run end, so a later
       segment cannot be appended and a false hole opens during a replay.
     - serious
     - Records hold hole end, run end, first and reserved-next handle; a
       closed record stays until the expected sequence passes its run end.
     - ``reorder``, message model
   * - R6
     - Latency counted from a segment's first word exceeds 20 cycles for a
       minimal segment.
     - serious
     - Latency is counted per byte from the FIFO read of its word; the data
       queue is bypassed when the decision is known.
     - ``latency`` (FIGURE latency_cycles)
   * - R7
     - With the links quiet a closed root gate also stops the FIFO pointer
       synchronizer, so tready never rises again.
     - serious
     - Synchronizers, port input registers and enable logic stay on the
       ungated branch; root enables include wake-up, ``core_hold`` and the
       sweep.
     - ``quiet``, four-state reset simulation
   * - R8
     - A ring reset after an odd number of requests turns a toggle handshake
       into a false request.
     - serious
     - Four-phase level handshake, idle on both sides after reset.
     - ``quiet`` (ring reset after an odd number of requests)
   * - R9
     - Core reset in mid-traffic lets beats into a FIFO whose read side is
       already in reset.
     - moderate
     - Readies drop first, and the logic enters reset 8 core cycles later.
     - ``resets``
   * - R10
     - Two gates in series on LVT give about 398 ps of insertion delay against
       350.
     - serious
     - SLVT clock cells, leaf gates without buffers below them, clock wire
       RC on M5, a written insertion budget.
     - the project's skew and insertion check on each routed run
   * - R11
     - An SRAM on the leaf gate of its input registers sees no edge after
       those registers load.
     - serious
     - Each SRAM has its own gate, enabled by the registered request.
     - ``isolated``, gate-level runs of the same bench
   * - R12
     - The cell ceiling of the limits is twice the estimate, and skew and
       insertion have no figure in the sign-off command.
     - moderate
     - No change to the limits. Skew and insertion are measured by the
       project's own check.
     - the project's skew and insertion check; cell count in the table of
       targets and results
   * - S1
     - A segment in error after some of its frames already left: rolling back
       all of it sends those frames again, and the tail of a frame that began
       earlier later leaves as a frame of its own.
     - serious
     - The repair sets a commit point from the frame that the error cut
       (Connection engine and hole tracker, Commit point of a forward).
     - ``errors``
   * - S2
     - Two early segments of one connection read two cycles apart: the second
       reads the hole word before the first has written it and erases its
       record.
     - serious
     - The newest hole word is forwarded like the state word.
     - ``reorder``, pipeline model
   * - S3
     - A live segment waiting for a replayed segment of its connection stops
       its MAC for over 50 cycles.
     - serious
     - A live segment that would be forwarded while a forwarded replay of
       its connection has not ended is parked from the expected sequence,
       onto a run whose hole is closed at once or onto the run under
       replay, so the order of a live and a replayed header does not
       matter. The walk of a closing forward is queued by its commit op
       after its clean end, so the port's next live segment finds record 0
       closed and is appended to its run. A port short of handles forwards
       such a segment, which then waits (Connection engine and hole
       tracker, Segments behind a replay).
     - ``reorder`` (replay with both ports at line rate), ``workload``
       (closing hole at full load, also with port A paused so that the
       replay is decided before its next header, with a second hole left
       open behind the closed one, and with port A one handle short)
   * - S4
     - At full load, parked beats use the merge twice and replay drains more
       slowly than live traffic is parked, until the handles run out.
     - serious
     - The park path is separate from the frame path, so a port's park beat
       and a replay frame beat pass in the same cycle.
     - ``reorder``
   * - S5
     - Two-beat replayed segments whose frame lanes differ from their stream
       lanes need three egress beats each.
     - serious
     - The frame path keeps a segment's last partial word and completes it
       from the next segment of the connection.
     - ``backpressure`` (two-beat segments with shifted lanes)
   * - S6
     - Hunting at a single byte phase, or at a fixed set of word offsets, may
       never find a header.
     - serious
     - The hunt steps through every byte phase and offset set, holding each
       for one maximum frame plus a header.
     - ``resync``
   * - A1
     - Rotating payload after the merge, as first planned, needs one aligner
       context per source and delays trimming until after classification.
     - minor
     - The payload is rotated to stream lanes in the ingress, before
       classification; trimming and parking then only mask keep bits, and
       replayed segments need no rotation.
     - ``latency``, ``duplicates``
   * - A2
     - Ingress crossing adds latency that the budget did not name.
     - minor
     - The latency figure adds the smallest crossing latency, as the
       specification states it.
     - ``latency``
   * - A3
     - A port's next segment classified while the previous one may still end
       in error is decided against state that the error later removes.
     - serious
     - The engine takes a port's next live header only once the previous
       one has reached its hole stage with its last beat in the merge and
       clean; replayed segments are not held. A port with waiting headers is
       served every four or six cycles, against one 60-byte frame in 6.56 at
       line rate.
     - pipeline model (Protocol model check, rule 7), ``errors``,
       ``workload``
   * - A4
     - A replayed handle freed when its header is accepted can be given to a
       new park while the buffer manager is still sending the old segment.
     - serious
     - The handle is freed at the replayed segment's end.
     - message model, ``reorder``
   * - A5
     - The merge's segment register, added to cut the combinational handshake
       from the ingress through the merge to the engine, adds one cycle to
       the header path.
     - minor
     - Accepted: the latency from the FIFO read is at most 17 cycles, and
       the bench's bound, counted from the MAC beat, can reach the
       specification's 20 (Cartagena-RSM block specification, Latency), so
       nothing more may be added to that path.
     - ``latency`` (FIGURE latency_cycles)
   * - A6
     - The rx capture registers and FIFO entries, behind a clock gate for
       the idle limit, would miss the first beat after a quiet period
       if the gate opened a cycle late.
     - serious
     - The gate's enable is the rx valid and ready of the same cycle, or a
       beat still in the input or skid register (flags on the free clock),
       so the edge that takes the first beat passes the gate.
     - ``quiet`` (a packet offered once every root gate has closed),
       ``workload``
   * - A7
     - With a copy of ``core_hold`` in each unit, a copy that changed a
       cycle later than the others would let one unit accept a transfer
       that another already refuses, and move the stated reset counts.
     - serious
     - Every copy loads the same signal on the ungated clock at the same
       edge; the top's own flop feeds only the root gate enables.
     - ``resets`` (counts and a transfer in the first cycle after each
       reset), ``quiet``
   * - A8
     - The walker, to take the macro's read data off its next-walk choice,
       ends a walk one slot after the read that returns the stop handle,
       which costs two cycles a walk.
     - minor
     - Accepted, because the handle rate is unchanged. The replay drill
       gives 2 cycles a segment and 1 a beat.
     - ``workload`` (FIGURE segment_cycles and beat_cycles), pipeline model
   * - A9
     - Eight connections with a parked run each, and the buffer manager
       holding ``replay_req_ready`` low: the third retransmission that
       passes its connection's run finds the two-entry stale-run buffer full,
       is cut at the first hole's end, and the connection never recovers.
       A takeover and a park over runs meet the same full buffer.
     - serious
     - Each port has a register for one deferred stale walk, which is
       released when the buffer has room, and the port takes no live
       segment while its register is in use. A count of claims as for the
       walk queue would hold a port at line rate after each segment.
     - ``backpressure``, ``duplicates``
   * - A10
     - A park over two runs whose last beat carries a MAC error has already
       sent the runs it covered to the stale-run buffer, so its repair
       cannot bring them back and the connection stalls at the first run.
     - serious
     - The covered runs wait with their records in the port's deferred
       stale walk until the segment's end, and the repair of a park in
       error puts them back in front of the linked run.
     - message model, ``errors``
   * - A11
     - Both ports at line rate with 60-byte frames, three or more
       connections a port taking turns: every segment needs an in-flight
       entry of its own, and four entries that turn over in about 20 cycles
       carry one segment in 5 cycles against the 3.28 that both ports
       bring, so ``rx_tready`` falls.
     - serious
     - Seven entries and seven frame-path slots. An entry is chosen for its
       write-back in the second cycle of a slot and written in the next,
       whatever op is in flight, and is taken again in the cycle after the
       write. The acceptance counts spare entries a cycle ahead and keeps
       one for the op in the select stage only when that op needs it.
     - ``workload`` (three and four connections a port, also over 3,000
       bytes a connection), pipeline model (rules 16 and 17)

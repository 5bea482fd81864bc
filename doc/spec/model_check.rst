Protocol model check
====================

The park and replay protocol of the hole tracker, and the pipeline that reads
each connection's state and writes it back several cycles later, are checked
with two explicit-state models in the Murphi language. Each model is written at
the smallest size at which requests collide and is explored completely by
rumur. ``make model`` builds and runs both outside CI. The rules that the models
settled are part of this specification and are listed under `Rules settled by
the models`_.

Models
------

.. list-table::
   :header-rows: 1

   * - Model
     - File
     - Scope
     - Size
   * - Message model
     - ``formal/park_replay.m``
     - One connection: park, replay request, replay return, hole closing and
       loss, with the replay walker, the park stream and the buffer manager.
     - Stream of 6 units, segments of 1 to 3 units, 5 handles and again 4,
       2 hole records, 2 outstanding requests, park stream 2 deep.
   * - Pipeline model
     - ``formal/engine_pipeline.m``
     - Connection engine, hole tracker and in-flight table of one port, cycle
       by cycle, with port A and the replay source.
     - Two connections with streams of 4 and 2 units, segments of 1 unit, 3
       handles, 1 hole record per connection, 2 segments in flight, 2
       in-flight entries and again 1, 1 outstanding request.

Stream positions are counted in units of one short segment. The sizes replace
the design's 256 handles, four records and eight outstanding requests by the
smallest numbers at which a record list, a free list and the request queue can
each run out while another request is in flight. A fifth hole is therefore a
third hole in the message model and a second one in the pipeline model.

Message model
~~~~~~~~~~~~~

Live segments arrive at any position, any number of times, with or without a
MAC error on the last beat. The engine handles each live segment in one step:
classification, placement in the hole records, descriptor write, park message
and commit. A segment that covers the run after its gap and ends before the
next gap ends is parked whole, and that run grows to the segment's end, as in
the placement rule of the engine. Segments of three units are the shortest
that cover a hole, a run and a byte beyond it. A segment that reaches the
end of the next gap as well links to the run behind that gap, and the runs
it covers leave the records, with a walk queued for each whose returns are
dropped. A segment with a MAC error commits nothing, also when it would
cover runs, and sends its park with the error bit. The replay walker
serves a queue of walks, reads a descriptor, then issues the request. The
buffer manager takes parks from a stream in order, keeps them by handle and
returns requested segments in request order, one at a time. The acceptance of
a replayed header and the end of that replayed segment are separate steps,
and a live segment can arrive between them.
Handles form a symmetric set, so every allocation order is covered. When the
stream is complete and every resource is free, the connection starts a new
stream, which closes the state graph.

A park that covers a run needs a fifth handle, because each of the two
records holds a parked and a reserved one. A loss that finds no record needs
every handle but one in flight, which a stream of 6 units allows with 4
handles only. ``make model`` therefore runs the message model twice, with 5
and with 4 handles, and each of these cover points is required at its own
size.

The message model leaves out the pipeline timing, hash collisions and the
takeover of an entry, sequence wrap and the recovery of 24-bit boundaries, the
limit of 2^23 bytes, port B, resets and the sweep.

Pipeline model
~~~~~~~~~~~~~~

Two rules advance the clock, one per edge. A segment is read in the even
cycle of a slot, which stands for the engine's select stage: the newest
segment of the connection still in flight is searched for, and otherwise
the word of the connection's in-flight entry or the bank word is taken. Two
cycles later the segment is classified against the expected sequence of the
selected word, and in the following odd cycle its hole update places an
early segment, closes or retires the record, takes handles from the free
list (lowest free first) and issues the decision. Each segment holds the
whole word after it. In every odd cycle one complete segment is committed:
its state and hole words, its descriptor, its queued walk and its freed
handle are written together. The commit stands for the write-back, so the
model writes back in every slot that has a complete segment. The merge is
held when every segment record is in use. The walker reads a descriptor in
one even cycle and requests the handle in the next.

The in-flight table has an entry for each connection with a segment that has
not committed. A segment whose connection has no entry takes a free one. An
entry is free again in the even cycle after the commit of its connection's
last segment, and keeps its connection for the select in that cycle, the one
op whose bank read came before that commit. Every other op read the bank
after the commit. The acceptance of a segment is checked in the even cycle
two cycles before its read, against the table then: the segment's
connection has a busy entry, or is the connection of the segment read in
that cycle, or a spare entry is left beyond the one that segment may take.
The entry of a connection whose only segment is the next to commit counts
as spare, and that commit is then fixed for the next odd cycle, as the
engine registers its choice of write-back. With two entries and two
connections the acceptance never runs short, so ``make model`` runs the
model again with one entry.

The environment acts between any two clock edges. Segment ends arrive in
each source's order, after the decision, clean or with an error for the port
and always clean for the replay source. The clean last beat of a live segment
may reach the merge before its end, in the port's order. The model takes that
step only after the segment's decision, because neither the read of the next
segment nor the end can use it earlier, and it learns an error only at the
end, because a segment with an error holds the port as if its last beat had
not arrived. Frame returns of one connection arrive in
decision order after the segment's end, at any later time, which covers every
egress stall. The buffer manager returns a requested segment at any time,
in request order.

The pipeline model leaves out port B, which has its own banks, the data
queues and decision storage of the merge, and the insides of the frame path.
Frame fields are represented by the stream position up to which they describe
the stream. A park reaches the buffer manager with its commit, because the
message model covers the park stream. Segments are one unit long, so
overlapping segments are covered by the message model only.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - Handle ownership
     - A handle is free, taken (pipeline model: allocated by an in-flight
       segment that has not committed), reserved, parked, requested or
       returning, and each change asserts the state it leaves. Every record
       holds exactly one reserved handle. Every parked handle lies in exactly
       one open run or one queued walk, so it is requested exactly once and
       freed exactly once, also in a run that a later park covered. Requested handles match the request queue and the
       outstanding count.
   * - Data
     - A forwarded segment starts at the next byte delivered on its
       connection, so every byte is delivered once and in order. The delivered
       position jumps only to the target of a committed loss, and a loss never
       skips a byte held by a parked, requested or returning handle, apart
       from the handles of covered runs, whose returns are dropped. Committed
       frame fields describe the stream up to the expected sequence.
   * - Order
     - Requests leave in stream order (message model) and the buffer manager
       returns them in request order. A replayed segment is never early, and
       a replayed segment never queues a walk. A live segment is not
       forwarded while a forwarded replayed segment of its connection has
       not ended, unless its park cannot be made (a record beyond the list,
       or too few free handles).
   * - Deadlock
     - From every reachable state a state with every resource free and every
       stream restarted can be reached (rumur liveness). This also fails on a
       leaked handle or record.
   * - Coverage
     - Every named cover point (each placement, each kind of loss, the merge
       held with a full table, an append during a replay, a replay request
       ahead of its park, and others) must be reached, or the run fails.

Results
-------

Both models pass. The figures are from one ``make model`` at d78891f, with
two threads, rumur 2025.02.02 and gcc -O2 -mcx16, beside other builds and
simulations.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Run time
     - Result
   * - Message model, 5 handles
     - 175,738
     - 2,848,018
     - 173 s
     - pass, all 28 cover points reached
   * - Message model, 4 handles
     - 97,009
     - 1,555,294
     - 77 s
     - pass, all 28 cover points reached
   * - Pipeline model, 2 in-flight entries
     - 4,304,834
     - 12,529,572
     - 170 s
     - pass, all 19 cover points reached
   * - Pipeline model, 1 in-flight entry
     - 1,917,767
     - 5,722,797
     - 83 s
     - pass, all 19 cover points reached

Rules settled by the models
---------------------------

Each rule is a constant in its model. Flipping it gives the counterexample
named in the table, and each counterexample is a test case. The pipeline
model keeps at most two segments in flight, because with three it runs far
past five minutes even with a first stream of three units. A first stream
shorter than four units leaves the loss case of rule 11 unreached.

.. list-table::
   :header-rows: 1

   * - Rule
     - Constant
     - Counterexample without it
     - Test case
   * - 1
     - ``BUFFER_WAITS_FOR_PARK``
     - replay request before its park has arrived
     - ``model_replay_before_park.txt``
   * - 2
     - ``FREE_AT_END``
     - park to a handle that is still being replayed
     - ``model_handle_reuse_during_replay.txt``
   * - 3
     - ``READ_BEFORE_REQUEST``
     - walker reads the descriptor of a handle that has returned
     - ``model_walker_read_order.txt``
   * - 4
     - ``WALK_APPENDS``
     - appended handle never requested
     - ``model_append_during_replay.txt``
   * - 5
     - ``LOSS_WAITS_FOR_REPLAY``
     - a loss skips bytes that are parked
     - ``model_loss_during_replay.txt``
   * - 6
     - ``HOLE_WORD_FORWARDED``
     - a record and its reserved handle are lost
     - ``model_early_segments_back_to_back.txt``
   * - 7
     - ``PORT_WAITS_FOR_TAIL``
     - delivered bytes follow a segment that ended in error
     - ``model_error_then_next_segment.txt``
   * - 8
     - ``REPLAY_WAITS_FOR_LIVE``
     - replayed bytes dropped behind a live segment that ended in error
     - ``model_replay_beside_failed_retransmission.txt``
   * - 9
     - ``LOOKUP_SKIPS_FAILED``
     - delivered bytes follow a segment that ended in error
     - ``model_error_then_next_segment.txt``
   * - 10
     - ``COMMIT_IN_ORDER``
     - committed frame fields lag the expected sequence
     - ``model_duplicate_before_frame_return.txt``
   * - 11
     - ``FRAME_RETURN_TO_YOUNGER``, ``STOP_AT_LOSS``
     - committed frame fields lag the expected sequence
     - ``model_duplicate_before_frame_return.txt``,
       ``model_loss_after_forward.txt``
   * - 12
     - ``WALK_AT_COMMIT``
     - replayed segment is early
     - ``model_error_on_hole_closing.txt``
   * - 13
     - ``DECISION_FRAME_CURRENT``
     - decision carries frame fields that are not yet current
     - ``model_forward_before_frame_return.txt``
   * - 14
     - ``PORT_WAITS_FOR_HANDLES``
     - a segment that extends the run under replay is dropped
     - no directed case
   * - 15
     - ``LIVE_PARKS_BEHIND_REPLAY``
     - live segment waits for a replayed segment of its connection
     - the workload run (closing hole with port A paused)
   * - 16
     - ``ENTRY_RESERVED``
     - no free in-flight entry in the select stage (with one entry only)
     - no directed case
   * - 17
     - ``RELEASE_AFTER_WRITE``
     - a bank word read before the write-back is used without the in-flight
       entry
     - no directed case

The rules are:

1. A replay request can reach the buffer manager before the last beat of the
   park it names. The request follows the descriptor commit, which happens when
   the park's last beat passes the merge, while that beat may still wait in the
   park output for park_tready. The buffer manager must accept the request and
   return the segment after the park's last beat, keeping request order. A
   park that ends with the error bit is dropped by the buffer manager, and a
   later park may name the same handle.

2. The handle of a replayed segment is freed when that segment's segment_end
   reaches the engine, not when its header is accepted. The free list gives
   its lowest free handle, so a handle freed at the header is taken by the
   next park while the buffer manager is still sending the replayed beats.

3. The walker reads a handle's descriptor no later than the cycle in which it
   issues that handle's request. A descriptor read after the request can find
   the handle already returned, freed and parked again, and the walker would
   then follow the new segment's next field.

4. A walk is a pair of handles, a first and a stop. The walker requests the
   handles from the first one along the descriptors' next fields and stops at
   the stop handle, which it does not request. Walks are served in the order
   they are queued, so the requests of one connection stay in stream order.
   When a hole closes, the walk from its run's first handle to the run's
   reserved handle is queued. A segment appended to a run whose hole has
   closed queues the walk from the handle it wrote to the new reserved handle,
   and a segment that joins such a run to the next one queues the walk from
   the handle it wrote to the next run's reserved handle. A closed record is
   kept until the expected sequence reaches its run end, and its reserved
   handle is freed then.

5. A loss (an early segment needing a fifth record, or more handles than are
   free) is taken in one of three ways:

   - If the oldest record's hole is open, the expected sequence moves to its
     hole end, the record's run is queued for replay, the connection hunts and
     the segment is dropped.
   - If the oldest record's hole is closed, its run is being replayed. The
     segment is dropped and counted as a loss, and nothing else changes. A
     later loss, after the record retires, skips the next hole. A segment
     that extends that run is never dropped for want of a handle (rule 14).
   - If the connection has no record, the hole before the segment is the
     oldest one. The expected sequence moves to the segment's start and the
     segment is forwarded with resync.

6. The hole update takes the hole word from the same place that the
   classification took the state word: the newest in-flight entry of the
   connection, or the bank word captured in the read cycle. Without it a
   segment read while an early segment of its connection is in flight sees no
   record, and either takes a loss over parked bytes or commits a word that
   drops the record and leaks its handles.

7. The engine reads a port's next segment only when every earlier segment of
   the port that has not ended is decided and its last beat has reached the
   merge without an error. A segment that ends in error holds the port until
   its segment_end. A segment is otherwise classified against the state of a
   segment that may still end in error, and its decision cannot be taken
   back. Two segments of one port are then read at least four cycles apart,
   so two early segments of one connection are never read two cycles apart.
   The two-cycle recurrence on one connection is reached by replayed
   segments, which never end in error. The engine accepts a header two
   cycles before its select stage, where the model reads it, so it checks
   the rule at acceptance against the segment in its hole stage, whose
   clean tail it already knows. The rule costs no throughput (Connection
   engine and hole tracker, Live segments of a port). Discarding the younger
   segments when the older one ends in error would
   also be safe, but would lose their bytes, which the sender need not send
   again.

8. In the pipeline model the merge offers a replayed header only when its
   port has no segment of the same connection between header and
   segment_end. A replayed segment that forwards from such a live segment is
   otherwise dropped as a duplicate, and its bytes are lost if the live
   segment then ends in error. The merge of the design has no such hold. How
   the engine handles the live segment in error instead is given under
   Segments in error in Connection engine and hole tracker.

9. The read-cycle lookup selects the newest entry of the connection that has
   not ended in error. An errored entry stays in the table until a write slot
   discards it.

10. Entries of one connection commit in decision order. An entry commits when
    its segment_end has arrived, its frame return too if it was forwarded,
    and every older entry of its connection has committed or been discarded.

11. A frame return writes the connection's new frame fields into its own entry
    and into every younger entry of the same connection that has been
    classified, up to the first younger entry that took a loss, whose frame
    fields restart at the loss target. Younger entries not yet classified take
    the frame fields from the entry they selected. Without the update a
    younger duplicate or park commits frame fields from before the forwarded
    segment. Without the stop the late return overwrites the hunting state
    after a loss.

12. The walk of a closed hole, or of an append to a closed run, is queued when
    the segment commits, not at its hole update. A closing segment that ends
    in error commits nothing, and a replay requested earlier would return
    early. The engine queues the walk of a live segment that closes record 0
    from a commit op after the segment's clean ``segment_end``, and a closing
    segment in error closes the record only when its commit point reaches the
    hole's end. An append to a closed run queues its walk in the hole stage,
    and the walker does not request the appended handle while the live
    segment that parked it may still end in error.

13. The frame fields of a decision are those of the connection's newest frame
    return when the decision is made. When a forwarded segment of the same
    connection, decided earlier, has not returned yet, they are older than the
    state at the segment's first byte. The frame path must then continue from
    the state that the earlier segment left in its own stages, and may use the
    decision's frame fields only when no earlier forwarded segment of the
    connection is still between the merge and its frame return.

14. A live segment is not taken while its port has no free handle and work
    that returns handles without the port is pending: a queued or scheduled
    walk, a request, a replayed segment, or a segment before its hole update.
    A connection whose oldest hole is closed always has such work, so a
    segment that extends the run under replay always finds a handle. Its
    bytes only wait for the replay, and the sender does not send them again.
    A port short of handles without such work is not held, so that a loss
    can skip a hole and give back handles.

15. A live segment that would be forwarded while a replayed segment of its
    connection has been forwarded and has not ended is placed as an early
    segment that starts at the expected sequence instead. In the first gap
    it opens a record, or prepends to the next run, and that record's hole
    is closed from the start, so its walk is queued at once. Behind a closed
    record it is a duplicate inside the run under replay or extends that
    run. A segment whose park cannot be made, for want of a record or of
    free handles, is forwarded and waits. Without the rule the live
    segment is forwarded and its beats wait in the merge for the replayed
    segment's beats, which stops its port at full load. With the rule the
    outcome is the same whether the live header or the replayed header
    comes first, since a live segment that comes first is appended to the
    closed run.

16. An op is accepted only when its connection has a busy in-flight entry,
    when it is the connection of the op in the select stage, or when a
    spare entry is left beyond the one that the op in the select stage may
    take. That op takes an entry unless its connection keeps a busy one.
    Without the reservation two ops accepted one slot apart both count on
    the last spare entry, and the second finds none in its select stage.

17. An in-flight entry is free for another connection only after its
    write-back has been issued, so it is taken in the first cycle after the
    write at the earliest. The op in the select stage in that cycle read the
    bank before the write, and it finds the entry when it belongs to the
    same connection. An entry freed before its write-back can be taken by
    another connection while an op of its own connection that read the bank
    before the write is still on its way to the select stage, and that op
    then uses the older bank word.

The models also confirm the following:

- A segment that ends in error commits nothing. Handles that it took return
  to the free list when its entry is discarded, and a reserved handle that it
  wrote as an append stays reserved by its record.
- A replayed segment is never early when the rules hold, so the protocol-error
  path is a guard only.
- A replayed segment never closes a hole and never queues a walk, so the walk
  queue can be protected by holding port headers alone, without stopping the
  replays that drain it.
- Holding the merge when the in-flight table is full does not deadlock.
- Holding the port while it is short of handles behind a replay does not
  deadlock, because the replays that free the handles do not wait for the
  port.

Decisions made to write the models
----------------------------------

- The walk queue has one entry per handle, so it never overflows in the
  models. Every queued walk holds at least one parked handle, so the queue
  can in the worst case reach the number of parked handles. The engine
  keeps four entries and holds live headers while they could run short
  (Connection engine and hole tracker, Port holds). Replayed headers are
  never held for the walk queue, because they queue no walk and drain it.
- The pipeline model counts the spare in-flight entries in the cycle of the
  acceptance and the engine in the cycle before. No entry becomes busy in
  between, so the model's count is never the smaller one, and the check
  covers the engine's count.
- The pipeline model writes a connection's words at every commit, while the
  engine writes an entry back only when no segment of its connection is
  left. An op of a connection with a segment in flight finds the entry in
  both, so the bank word in between is never read.
- A free in-flight entry keeps its connection in the pipeline model only for
  the select after the last commit, and the entries are kept in connection
  order. An engine entry stays valid as a clean copy until another
  connection takes it, and that copy holds the bank word.
- The message model parks a segment behind a replay whenever its park can
  be made. The engine does so on a connection with records only while the
  port has at least 16 free handles, and forwards it otherwise, which the
  model allows only when the park cannot be made.
- The pipeline model holds the port of rule 14 while no handle is free. The
  engine holds it while fewer than 16 handles are free (Connection engine
  and hole tracker, Port holds).
- A committed entry is kept while a younger segment that selected it has not
  passed its hole update (at most three cycles), because the model clears a
  freed entry. An implementation that keeps the entry's word until the slot is
  written again needs no such hold.
- The free list gives its lowest free handle and the in-flight table its
  lowest free entry in the pipeline model. The message model takes any free
  handle.
- Segment ends and frame returns are free to arrive at any time after their
  cause, so no stall length is assumed.
- Rule 15 is checked in the message model only. In the pipeline model a
  record's reserved handle is freed when the replayed segment that retires
  the record commits, so with three handles no two are free while that
  segment waits for its end, and the rule could not take effect. With four
  handles the pipeline model does not finish within five minutes.

Test cases
----------

Each counterexample is a directed test in ``tests/cases/``, named
``model_*.txt``. A file starts with comment lines that name its model and rule
and give the expected outcome. Each event is seven hexadecimal numbers
separated by white space, so a testbench can read a file with ``$readmemh``
into a flat array.

.. list-table::
   :header-rows: 1

   * - Field
     - Meaning
   * - 1
     - core cycles after the previous event (0: as soon as the port allows)
   * - 2
     - kind: 1 segment on a MAC port, 2 egress_tready low for the length in
       cycles, 3 park_tready low for the length in cycles, 4 replay latency of
       the buffer manager set to the length in cycles
   * - 3
     - port (0 is A)
   * - 4
     - connection, a tuple on that port with its own hash index
   * - 5
     - byte offset of the segment from the connection's first sequence number
   * - 6
     - length in bytes (kinds 1 to 4)
   * - 7
     - flags; bit 0 is a MAC error on the segment's last beat

Running
-------

``make model`` (or ``make -C formal model``) generates each verifier into
``build/model/``, compiles it and runs it with a limit of 900 seconds. It fails
when a property fails, a cover point is not reached or a model does not finish.
``MODEL_THREADS`` and ``MODEL_TIMEOUT`` change the thread count and the limit.
``make -C formal model-rule MODEL=engine_pipeline RULE=HOLE_WORD_FORWARDED``
flips one rule and prints the counterexample trace.

Connection engine and hole tracker
==================================

The connection engine (``rsm_conn_engine``) decides for every segment header
from the merge what to keep of the segment and where it goes: forward, park or
drop. It keeps the state of each connection, tracks up to four holes of each
connection, allocates park handles, requests parked segments back when their
hole closes, and clears all six SRAMs after a core reset. It runs on the
engine's root-gated ``core_clk``.

.. list-table:: Modules
   :header-rows: 1

   * - Module
     - Contents
   * - ``rsm_conn_engine``
     - the six banks, the sweep, acceptance, select and classify stages,
       in-flight table, live-segment and repair registers, deferred stale
       walks, decisions, events, clock enable
   * - ``rsm_engine_classify``
     - serial comparison of a segment with an expected sequence,
       combinational
   * - ``rsm_hole_compare``
     - comparison of a segment's start and end with the boundaries of the four
       hole records, and the positions decoded from it, combinational
   * - ``rsm_hole_plan``
     - the outcome of the hole stage, chosen in the classify stage apart from
       the losses that a park's kind decides, combinational
   * - ``rsm_hole_kind``
     - the kind of park at the hole that a segment meets, combinational
   * - ``rsm_hole_update``
     - the hole stage: placement, closing, loss and the work for the walker
       and the free lists, combinational
   * - ``rsm_hole_edit``
     - the edit of one hole record, combinational
   * - ``rsm_hole_walker``
     - walk queue, stale runs, replay walker, request register, outstanding
       requests
   * - ``rsm_hole_handles``
     - free-handle bitmap, two-handle prefetch and free queue of each port
   * - ``rsm_carry_select_add``
     - the low 14 bits of a segment's end and of a repair's end, split in two
       halves, combinational
   * - ``rsm_sram_port``
     - input registers, clock gate and read-data gate of each SRAM wrapper

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - ``core_clk`` behind the engine's root clock gate
   * - ``test_enable``
     - in
     - 1
     - ``scan_en``, to the clock gates of the SRAM wrappers
   * - ``core_reset``
     - in
     - 1
     - synchronous reset
   * - ``sweep_active``
     - out
     - 1
     - 1 from ``core_reset`` until every word of the six banks is zero
   * - ``segment_valid``, ``segment_ready``, ``segment``
     - in, out, in
     - 1, 1, ``segment_t``
     - segment headers from the merge
   * - ``header_hold``
     - out
     - 2
     - hold of each port, from a register, under which the merge takes no
       header from that port (`Port holds`_)
   * - ``live_ready``
     - out
     - 2
     - the next live header of each port would be taken, as far as the
       port's own segments go
   * - ``tail_clean``
     - in
     - 2
     - each port's taken segments have their last beats in the merge,
       none of them with an error
   * - ``decision_valid``, ``decision``
     - out
     - 1, ``decision_t``
     - one decision per segment, a one-cycle pulse
   * - ``end_valid``, ``segment_end``
     - in
     - 1, ``segment_end_t``
     - end of a decided segment, in each source's order
   * - ``return_valid``, ``frame_return``
     - in
     - 1, ``frame_return_t``
     - frame fields after a forwarded segment
   * - ``request_valid``, ``request_ready``, ``request_handle``
     - out, in, out
     - 1, 1, 9
     - replay requests {port, handle}, from a register
   * - ``flight_busy``, ``flight_connection``
     - out
     - 7, 7 × 9
     - for each in-flight entry, whether it has a segment left (from a
       register) and its connection
   * - ``clock_enable``
     - out
     - 1
     - enable of the engine's root clock gate
   * - ``events``
     - out
     - 8
     - one-cycle pulses, from a register

Memories
--------

Each port has a state bank (``rsm_sram_256x128``) and a hole bank
(``rsm_sram_256x256``), both addressed by the hash index, and a descriptor
bank (``rsm_sram_256x64``) addressed by the park handle. A request in cycle
*t* gives read data in cycle *t* + 2, which is used in that cycle only. The
three wrappers share ``rsm_sram_port``, which holds the input registers, the
macro's clock gate and a gate on the read data. A wrapper's read data is zero
in every cycle other than *t* + 2 of a read, and only one bank of a pair is
read in a cycle, so the engine takes the OR of the two ports' words instead of
selecting them by port. The address, write and write data registers load in
every cycle, because the macro is clocked only in the cycle after a request.

.. list-table:: State word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 127
     - ``valid``
     - the entry belongs to a connection
   * - 126:103
     - ``signature``
     - hash bits 31 to 8 of the connection
   * - 102:71
     - ``expected``
     - expected sequence number *E*, the next byte to deliver
   * - 70:7
     - ``frame``
     - frame fields, as the frame path last returned them
   * - 6
     - ``open``
     - written as 0
   * - 5:2
     - ``spare``
     - written as 0
   * - 1
     - ``spare[1]``, reload
     - the next forwarded decision carries ``fresh`` = 1
   * - 0
     - ``spare[0]``, resync
     - the next forwarded decision carries ``resync`` = 1

The hole word holds four records of 64 bits, record 0 in bits 63:0. Record *i*
describes hole *i* and the parked run behind it.

.. list-table:: Hole record
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:40
     - ``hole_end``
     - low 24 bits of the first sequence number of the run
   * - 39:16
     - ``run_end``
     - low 24 bits of the sequence number after the run
   * - 15:8
     - ``first``
     - handle of the run's first parked segment
   * - 7:0
     - ``next``
     - reserved handle, written by the next segment appended to the run

A record is in use when its ``hole_end`` differs from its ``run_end``. An
unused record is all zero, and the records in use come first. Hole 0 starts
at *E* and hole *i* at ``run_end`` of record *i* − 1. Record 0 is closed when
its ``hole_end`` is not ahead of *E*. Its run is then being replayed, and its
``hole_end`` follows *E*. Only record 0 can be closed. Every boundary lies
within 2\ :sup:`23` bytes of *E*, so a 24-bit boundary is ordered against a
sequence number by the sign of their 24-bit difference, and its full value is
the one nearest the segment or *E*.

.. list-table:: Descriptor
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:32
     - ``sequence_number``
     - first parked byte
   * - 31:18
     - ``length``
     - parked bytes
   * - 17:10
     - ``next``
     - next handle of the run, or the run's reserved handle
   * - 9:2
     - ``connection``
     - hash index
   * - 1
     - ``valid``
     - 1
   * - 0
     - ``spare``
     - 0

Pipeline
--------

The engine works in two-cycle slots. A header is accepted only in the first
cycle of a slot, so one op enters every two cycles. An op is a segment from
the merge, or a repair or commit op that the engine injects after the end of a
live segment (`Segments in error`_, `Closing and retiring records`_). Every op
passes the same five stages and reads and writes the same words, so the
forwarding below also serves the repairs.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - *A*
     - accept
     - read of the port's state and hole words at the hash index, and for a
       replayed header the oldest outstanding request
   * - *A* + 1
     - end
     - segment end sequence number *s* + length, and the connection's
       in-flight entry looked up
   * - *A* + 2
     - select
     - bank words arrive, the newest state word of the connection is chosen,
       the entry is matched or taken, an in-flight entry is allocated when the
       connection has none
   * - *A* + 3
     - classify
     - *s* and the end *e* compared with *E*, the newest hole word read and
       its boundaries compared with *s* and *e*, and from these the hole that
       the segment meets, the kind of park there, the run that a park links
       to, the runs and holes that *e* passes, the record that holds the
       segment, and the outcome of the hole stage
   * - *A* + 4
     - hole
     - the losses that the kind of park and the free handles decide, record
       edits, handles and walker work, with the new state word written into
       the in-flight entry
   * - *A* + 5
     - decision
     - ``decision_valid`` = 1, the descriptor of a park is written and the new
       hole word is written into the in-flight entry

.. list-table:: Bank accesses
   :header-rows: 1

   * - Bank
     - First cycle of a slot
     - Second cycle of a slot
   * - state, hole
     - read of the accepted op
     - write-back of an in-flight entry
   * - descriptor
     - walker read
     - park write

The sweep uses every cycle of all six banks while it runs.

Acceptance
----------

``segment_ready`` is 1 in the first cycle of a slot when all of the following
hold. It may depend on ``segment``.

* The sweep has ended and no repair is ready. A ready repair takes the slot
  instead. The commit op of a forward that closed a hole (`Closing and
  retiring records`_) is ready only while the walk queue has an entry for
  every walk claimed ahead of it (`Port holds`_).
* The segment's connection has an in-flight entry in use, or is the
  connection of the op in the select stage, or a spare entry is left for it
  (`Forwarding`_).
* Each port's free queue holds fewer than three handles.
* A live segment: ``live_ready`` of its port is 1 (`Live segments of a
  port`_), which needs the port's deferred stale walk to be empty as well
  (`Deferred stale walks`_).
* A live segment: the walk queue has a free entry for it beyond one for each
  live op and repair between acceptance and the hole stage (`Port holds`_).
* A replayed segment: fewer than eight replayed segments are decided or in the
  pipeline without their ``segment_end``. A replayed segment of two beats
  reaches its end about nine cycles after its acceptance, so at one segment
  every two cycles five are under way, and eight leave room for a longer
  segment.

Live segments of a port
~~~~~~~~~~~~~~~~~~~~~~~

``live_ready`` of a port is 1 when the port has no live segment between its
acceptance and its end, or when its newest live segment has reached the
classify stage, has not ended and is clean, and no older live segment of the
port is still waiting for its end. The merge tells whether the port is clean
on ``tail_clean`` (:doc:`merge`, Clean ports). A segment's
``segment_end.error`` is the error bit of its last beat, so a clean segment
ends without error and needs no repair, and the next segment of its port can
be classified against the state that it left.

A segment whose last beat has not arrived or carries an error holds its port
until its ``segment_end`` has reached the engine and, if it ended in error,
until its repair has passed the hole stage. No live segment of a port is
therefore classified against the state of a segment that may still be
repaired, and only the newest live segment of a port can need a repair. Its
decision and range stay in the port's live-segment registers for that repair.
When the next header of the port is taken, the in-flight entry and the action
of the clean segment move to a register of their own, which its
``segment_end`` clears. A port thus has at most two live segments between
acceptance and end.

A forward that closes record 0 holds its port in the same way, whether its
last beat is clean or not, until its commit op has passed the hole stage
(`Closing and retiring records`_). The next live segment of the port is then
classified against the record as the commit op left it.

The next live segment of a port is accepted in the hole stage of the segment
before it at the earliest, so that segment is decided before the next one
reaches its select stage, and two live segments of a port are accepted at
least four cycles apart. ``live_ready`` rises in the classify stage, so that
the merge can copy the header in time for that slot. A forward that closes
record 0 is known from registers of the hole stage, and ``live_ready`` is 0 in
that cycle. A third live segment waits for the end of the first, so it is
accepted at least ten cycles after the first, and a port that has a backlog of
headers takes them four and six cycles apart, five on average. When both ports
are due in the same slot, one of them waits one slot more. A backlog is thus
taken faster than a port brings 60-byte frames at line rate (:doc:`ingress`,
rx side). The two-cycle
recurrence on one connection is reached by replayed segments, and by a live
segment between the replays of its own connection.

Port holds
~~~~~~~~~~

A live segment or a repair can queue one walk in its hole stage. Every live
segment is therefore accepted with a walk entry of its own, and a closing,
an append to a run under replay or a loss that skips a hole always finds
room. The engine counts the live ops and repairs in the stages from end to
hole and compares the count with the free entries of the walk queue, after a
push in the walker's input register. A live segment that closes record 0
queues its walk from its commit op (`Closing and retiring records`_), so its
claim stays in the count from its hole stage until that commit op is
injected, where the op itself takes it over. The result is registered in the
second cycle of a slot. No op enters in that cycle, so the count holds at the
next acceptance, and ``segment_ready`` is 0 for a live segment when the count
reaches the free entries. A repair is injected regardless of the count and may
take the last entry, so the count can exceed the free entries.

``header_hold`` tells the merge to take no header from a port. The merge
then gives the segment channel to the replay source, which frees walk
entries, outstanding requests and handles without ever queuing a walk. A
port's bit is set in the following cases:

* The count above, plus one, reaches the free entries of the walk queue. The
  extra entry covers a header that enters the merge's segment register in
  the cycle in which the op ahead of it is accepted, so that a header in the
  segment register is never refused for want of a walk entry.
* Fewer than 16 of the port's handles are free and the walker or the
  pipeline has work of that port: a queued walk or stale run, the walk under
  way, a request, an outstanding request, a live segment of that port before
  its end, a closing walk not yet queued by its commit op, or an op of that
  port in the stages from end to hole or in the walker's input registers.
  That work returns handles without the port. A connection with a closed
  record 0 always has such work, so a live segment that extends the run
  under replay never finds its port short of handles.
* Both ports, for one slot, when a live header was refused for want of an
  in-flight entry in the slot before, no spare entry is left for a new
  connection (`Forwarding`_) and a replay request is outstanding. The
  refused header would otherwise wait in the merge's segment register and
  keep the replayed header out, although the replayed segment may find the
  entry of its connection in use and need no spare one.

A port short of handles without such work is not held. Its next park that
needs a handle takes the loss of `Loss`_, which queues the oldest run of its
connection and so gives the port work that returns handles. The hold is
registered, so it follows these conditions one cycle late. The 16 handles
cover the handles of the port's parks in the stages from end to hole and the
cycles that freed handles spend in the free queue and the prefetch.

Deferred stale walks
~~~~~~~~~~~~~~~~~~~~

One op pushes at most one entry into the stale-run buffer, whatever the
number of runs, because an entry holds up to four. A takeover of an entry
with open records, a forward that passes open runs and a park that covers
runs each need one, and a repair of a park needs none. A count of claims
like that of the walk queue does not fit the buffer's two entries. Whether
an op needs an entry is known only in its classify stage, so every live op
ahead would count, and with the extra entry for the merge's segment register
a port at line rate would be held after each segment.

Each port has a register instead that holds one stale-run entry, its
deferred stale walk. A live or commit op whose stale walk finds the buffer
full in its classify stage leaves the walk there in its hole stage, and
goes on as if the buffer had taken it. A live park that covers runs always
leaves them there, together with their records (`Repair of a park`_). The
register is released into the buffer in the first cycle of a slot in which
the buffer has a free entry and the op in the hole stage pushes no stale
walk of its own, port A first. A covering park's register is released only
after its segment has ended without error.

``live_ready`` of a port is 0 while its register is in use, and in the hole
stage of a live op of the port that will fill it. The next live segment of
a port is accepted in the hole stage of the one before at the earliest, so
the register is always empty when a live op of its port reaches the hole
stage. A commit op is injected only for the port's newest live segment,
and it needs a stale walk only when that segment retired no record, which a
segment that filled the register has done, so a commit op finds the
register empty as well. Replayed segments do not use the register. A
register in use also counts as work of its port in the port hold for
handles above, since its stale walk will free handles.

Forwarding
----------

In the select stage the state word comes from the op in the hole stage when it
has the same connection, else from the connection's in-flight entry, else from
the bank. That op may still move *E* in its hole stage (loss, clipped or
failed forward, repair). The classify stage therefore compares the segment
with both the selected *E* and the *E* that the hole stage has just produced,
and takes the second result when the two ops share a connection. Its only
work on *E* is to compare and select. The flags are read from the in-flight
entry in the classify stage, after the op ahead has written it, or from the
registered bank word when the connection had no entry. The hole word is
taken from the in-flight entry, else from the bank, in the select stage, and
the classify stage replaces it with the register that holds the hole stage's
result when the op ahead has the same connection. That register writes the
in-flight entry one cycle after the hole stage, in time for the select stage
of every op but the next. No other reader of the entry can see the older
word in that cycle, because the entry still has the op's segment pending, so
it is neither written back nor reused.

The classify stage also chooses the outcome of the hole stage (forward,
clipped or failed forward, park, loss of a distant segment, duplicate,
repair), with the room in the walk queue and the stale-run buffer taken as it
will be in the hole stage. That is exact, because the classify stage always
falls in the second cycle of a slot, in which the walker takes nothing from
its queues, so only a push by the op ahead, or a deferred stale walk released
in its place, changes them before the hole stage. The room in the stale-run
buffer decides whether a live or commit op pushes its stale walk or defers it,
and whether a replayed segment is clipped. The kind of park (append, prepend,
join or new record) is also decided in the classify stage, and so are the run
that a park links to, the runs that it covers, and the number of records that
a forward or a park removes, which each record edit takes as a one-hot shift.
A park that would need a fifth record or more free handles than its port has
becomes a loss in the hole stage, which leaves the records unchanged. Each
half of a hole record is edited from its own copy of the chosen outcome.

The in-flight entry of the connection is looked up in the end stage, a cycle
before the select stage uses it. The result is the same, because entries are
allocated only in the select stage, which falls in the first cycle of a slot.

Two early live segments of one connection are never read two cycles apart,
because of the rule of `Live segments of a port`_. The hole word is forwarded
all the same, because a live segment parked between the replays of its
connection, and a repair, are followed two cycles later by another op of that
connection, which must see the changed records. Without it that op would write
back a word without the record and leak its handles.

The in-flight table has seven entries (``FLIGHT_ENTRIES`` in ``rsm_pkg``). An
in-flight entry holds the newest state and hole word of a connection while
any of its segments is between its select stage and its completion. A
segment completes at its ``segment_end``, a forwarded one at its frame
return, and a segment in error when its repair passes the hole stage. A
forward that closed record 0 also holds the entry from its ``segment_end``
until its commit op passes the hole stage. When an in-flight entry has no
segment left and has changed, it is chosen for its write-back in the second
cycle of a slot, and its words are written back to the banks as whole words
in the second cycle of the next slot. The write-back has a one-hot select
and a connection of its own, registered apart from the entry that the
classify stage reads, so it never waits for a slot without an op, and one
entry is written back in every slot that has one due. The entry stays valid
as a clean copy and can be taken by another connection from the next
cycle. The only op that selects an entry in that cycle was accepted in the
cycle before the write and read the bank before it. When that op belongs to
the entry's connection it finds the entry and uses its words, and every
later op reads the bank after the write, so no read issued before the write
uses the bank without the entry.

The spare entries for an acceptance are counted in the second cycle of the
slot before, and the result is registered. An entry counts as spare when it
is not valid, or when it has no segment left and is clean, is written back
in that cycle or is chosen for the next write-back. Entries are taken and
selected only in the select stage, so an entry that counts as spare is free
when the accepted op reaches its own select stage, unless the op in the
select stage at the acceptance takes it. That op takes one unless its
connection has an entry that does not count as spare. A spare entry is
therefore left for a new connection when two entries count as spare, or one
when the op in the select stage keeps an entry of its own. An entry that
becomes spare after the count is counted for the next slot.

One entry serves every segment of its connection, so the table is sized by
connections with work rather than by segments. When the connections of a
port take turns, every live segment needs an entry of its own. For a
segment of one beat accepted in cycle *A*, the entry is taken at *A* + 2 and
the frame return arrives at *A* + 12 or *A* + 13. The entry is chosen for
its write-back at *A* + 13 or *A* + 15 and counts as spare then, so the next
op that needs it is accepted at *A* + 14 or *A* + 16. Both ports at line
rate with 60-byte frames bring one live segment every 3.28 cycles, that is
4.6 in 15 cycles. A connection under replay holds its entry while its
replays pass, so the live segments then share the other entries. Seven
entries keep up with any number of connections a port, also beside a replay
at full rate. Six would leave five beside a replay, 9 % above the mean
need, which does not cover the turns on which every entry is released at
*A* + 16, and a port at line rate then falls behind. When no spare entry is
left for a header, the header waits (`Port holds`_).

A frame return writes its frame fields into the in-flight entry of its
connection. After a takeover the returns of the replaced connection's
segments are counted off and ignored. Each decision carries the frame fields
that the in-flight entry held when the segment was classified. When an
earlier forward of the connection had not yet returned by then, they are
older than the frame path's state of the connection, and the frame path
keeps that state in a slot while the entry has a segment left
(``flight_busy``, :doc:`frame`, Slots).

Entry match
-----------

A live segment matches the entry when the entry is valid and its signature
equals the segment's. A replayed segment matches a valid entry by index alone.
A live segment that does not match takes the entry: *E* becomes *s*, the hole
word becomes zero, the frame fields become zero, and the segment is forwarded
whole with ``fresh`` = 1 (events *new connection entry* and *in order*). When
the entry was valid, the decision also carries ``resync`` = 1 and the frame
fields of the replaced connection with ``phase`` set to 0, from which the
frame path ends that connection's open frame (:doc:`frame`, Aborts). A
replayed segment that does not match is dropped.

When a valid entry is taken over, its parked runs are still requested exactly
once and their returns are dropped:

* every open record's run goes to the stale-run buffer, whose runs the walker
  requests as stale, freeing each reserved handle at the end of its run,
* a closed record 0 keeps its walk, which is marked stale, and its reserved
  handle is freed at once,
* queued walks, the walk under way, outstanding requests and replayed ops in
  the pipeline of that connection are marked stale in the cycle after the
  takeover's select stage.

A takeover that finds the stale-run buffer full defers the stale walk of the
old entry's runs (`Deferred stale walks`_).

Classification
--------------

Sequence numbers compare modulo 2\ :sup:`32`. For a segment [*s*, *e*):

.. list-table::
   :header-rows: 1

   * - Class
     - Condition
     - Live segment
     - Replayed segment
   * - duplicate
     - *e* ≤ *E*
     - drop
     - drop
   * - in order
     - *s* = *E*
     - forward [*s*, *e*), *E* := *e*
     - forward [*s*, *e*), *E* := *e*
   * - overlapping
     - *s* < *E* < *e*
     - forward [*E*, *e*), *E* := *e*
     - forward [*E*, *e*), *E* := *e*
   * - early
     - *s* > *E*
     - placed in the hole records (below)
     - protocol error: forward [*s*, *e*) with ``resync`` = 1, *E* := *e*
       (events *protocol error* and *loss*)

A replayed segment whose outstanding request was marked stale, or whose
handle differs from the oldest outstanding request, is dropped as a
duplicate. A live segment in order or overlapping is parked, or dropped
as a duplicate of a run under replay, instead of forwarded in the case of
`Segments behind a replay`_.

Placement of an early segment
-----------------------------

An early live segment is placed in the first hole that it meets:

* When *e* − *E* ≥ 2\ :sup:`23`, the segment is distant, which is a loss.
* When it starts inside a run and ends inside the same run, it is a
  duplicate.
* When it starts inside a run and goes on, the first hole it meets is the
  hole after that run, and the parked range starts at the run's end.
* When it starts inside a hole, the parked range starts at *s*.
* The parked range ends at *e*, or at the hole's end when the segment reaches
  it. The park then links to the run after the hole.
* When the segment also reaches the ends of later holes, it links to the run
  after the last hole whose end it reaches, and the parked range ends at that
  hole's end. The records of the runs that it covers in between are removed,
  and the runs wait in the port's deferred stale walk until the segment has
  ended. They then go to the stale-run buffer as one entry, whose returns
  are dropped.
* When the segment also covers the run that it links to and ends before the
  end of the next hole, or no record follows that run, the parked range ends
  at *e* and that run's ``run_end`` becomes *e*. The run's own segments are
  then replayed after the new one and dropped as duplicates.

.. list-table::
   :header-rows: 1

   * - Kind
     - Parked range
     - Handles taken
     - Descriptor written at
     - Record change
   * - append
     - starts at the end of the run before the hole
     - 1
     - that run's ``next``
     - ``run_end``, ``next`` of the run before
   * - prepend
     - ends at the start of the run that it links to, or covers that run
     - 1
     - the new handle
     - ``hole_end``, ``first`` of the linked run, and its ``run_end`` when
       the range covers it
   * - join
     - starts at the end of the run before the hole and reaches the linked
       run
     - 0
     - ``next`` of the run before
     - the record of the run before and that of the linked run become one
   * - new record
     - neither
     - 2
     - the first new handle
     - a record is inserted in the hole's place, with the second handle as
       its ``next``

The descriptor's ``next`` is the new reserved handle (append, new record) or
the ``first`` of the linked run (prepend, join). The decision is
``ACTION_PARK`` with the parked range and the handle of the descriptor. The
range after the last run counts as a hole without end: a segment there appends
when it starts at the last run's end and makes a new record otherwise.

An append to a closed record 0, or a join onto it, extends the walk that is
requesting that run, when the walk has not yet reached the run's reserved
handle. Otherwise it queues a walk from the handle it wrote to the new
reserved handle. The walker does not request a handle while the live segment
that parked it may still be repaired (`Replay walker`_).

Closing and retiring records
----------------------------

When a forwarded segment moves *E* to or past a record's ``hole_end``, the
record closes: its run is queued for replay as a walk from ``first`` to
``next``, and the record stays, with ``hole_end`` following *E*, so that
segments arriving meanwhile are appended to its run instead of opening a false
hole.

A live segment closes record 0 only when it commits, because it may still end
in error. Its hole stage moves *E* but leaves the record's ``hole_end`` and
queues no walk. When its ``segment_end`` arrives without error, the engine
injects a commit op with the commit point ``keep_to``, as for a repair, but
which leaves the frame fields alone. The commit op sees record 0 open, closes
it, queues its walk and sets its ``hole_end`` to *E*. When the segment ends in
error, the commit op of its repair (`Commit point of a forward`_) does the
same from the commit point, so the record closes only when that point reaches
its ``hole_end`` and is open again otherwise. The port takes no live segment
until the commit op has passed its hole stage, and the connection's in-flight
entry is held until then. A commit op that finds the walk queue full in the
classify stage changes nothing and is injected again in a later slot. A live
segment that passes a run and closes the next hole queues that walk in its
hole stage, since its repair cannot take back the retired record. When *E*
reaches or passes the ``run_end`` of record 0, the record retires: its
reserved handle is freed and its walk stops at that handle.

A forward that passes whole open runs in one step (a segment covering holes
and the runs behind them) retires their records and sends the runs to the
stale-run buffer as one entry, whose returns are dropped as duplicates. A
closed record 0 that the same forward passes retires with them, as above, so
one forward can remove every record. Such a forward is common when the walk
of record 0 has been queued but not yet answered and a retransmission covers
that run and the next. The first record left closes when the forward reaches
its ``hole_end``. A live or commit op that finds the stale-run buffer full
defers that entry (`Deferred stale walks`_) and is delivered whole. Only a
replayed segment that came back early, a protocol error, can pass an open
run while the buffer is full. It keeps only the bytes up to the
``hole_end`` of the first open record, that record closes, and the rest of
the segment is not delivered (event *loss*). A live segment always finds an
entry in the walk queue (`Port holds`_).

Segments behind a replay
~~~~~~~~~~~~~~~~~~~~~~~~

A live segment that would be forwarded is parked instead while a replayed
segment of its connection has been forwarded and has not yet reached its
``segment_end``, on a connection with records only while its port has at
least 16 free handles. The merge would hold the live segment's first beat
until that replayed segment's last beat has left (:doc:`merge`, Order of a
connection), and the replay source gets only the frame-path cycles that the
ports leave, so a port at line rate would fill its FIFO behind a replay of
full-size segments.

The segment is placed like an early segment that starts at *E*, and the
parked range starts at *E*:

.. list-table::
   :header-rows: 1

   * - Records of the connection
     - Park
   * - none, or record 0 open with its ``hole_end`` after *e*
     - a new record 0 with ``hole_end`` = *E*
   * - record 0 open with its ``hole_end`` at or before *e*
     - a prepend to the run of record 0, or to the run of the last hole
       that the segment reaches, and that record's ``hole_end`` becomes *E*
   * - record 0 closed
     - a duplicate when the segment ends inside the run under replay, and
       otherwise an append to that run or a join onto it

In the first two cases the record is closed from the start, and the walk
from the new handle to the record's reserved handle is queued in the hole
stage. In the third the walk of the closed run is extended as for any append
to it. A segment that reaches the end of the next hole joins the run of the
last hole whose end it reaches onto the closed run, and the runs in between
are covered as for an early segment (`Placement of an early segment`_). The
run under replay is never covered, because its walk goes on. The walker does
not request the new handle before the segment has ended, and later live
segments of the connection are appended to the run. A live segment that
follows a closed run is therefore parked whether its header reaches the
engine before the replayed header of the run's last segment, when it is
appended to the run, or after it. A repair undoes the park as for any new
record, prepend, append or join, and a walk queued for it then stops at the
parked handle, so nothing of it is requested.

Each in-flight entry counts its connection's forwarded replayed segments
from their hole stage to their ``segment_end``, and the classify stage reads
the count of the entry that it selected, together with the port's register
of fewer than 16 free handles (`Port holds`_). With 16 free handles a park
always finds the handles that it needs. A segment that would open a new
record and finds a fifth record needed, or the two handles missing, is
forwarded after all and waits for the replay. It ends before the
``hole_end`` of record 0, so the forward passes no record. A segment of a
connection with records on a port with fewer than 16 free handles is
forwarded and waits as well.

A port short of handles cannot be kept at line rate behind a replay by
other means. A replayed segment of 1,460 bytes takes 46 frame-path cycles,
while the port's FIFO and data queue cover about 32 core cycles at line
rate. Serving the replay source ahead of the other port shortens the wait,
but with both ports at line rate the other port's FIFO then fills instead,
and holding the port's headers until the replay ends stops the port for
longer than the wait does.

Loss
----

An early live segment is a loss when it is distant, when it needs a fifth
record, or when its port has fewer free handles than it needs. The segment
is then not parked (event *loss*), and:

.. list-table::
   :header-rows: 1

   * - Connection
     - Action
   * - record 0 open
     - *E* moves to record 0's ``hole_end``, its run is queued for replay, and
       the next forwarded decision carries ``resync`` = 1
   * - record 0 closed
     - nothing changes, since its run is under replay. Only a fifth record
       leads here, because a port with a run under replay is held while it
       is short of handles.
   * - no record
     - *E* moves to *s* and the segment is forwarded whole with ``resync`` = 1
       and *E* := *e*

A replayed segment that is early is the protocol-error case in the
classification table. A loss stands even when the segment that caused it ends
in error.

Replay walker
-------------

The walker serves the stale-run buffer first and the walk queue second, one
walk at a time. A walk is a current handle and a stop handle. In the first
cycle of a slot the walker compares the current handle with the stop handle.
When they differ, it reads the current handle's descriptor, loads the request
register with {port, handle}, and two cycles later takes the descriptor's
``next`` as the current handle. When they are equal, the walk ends and the
stop handle is not requested. A walk from the stale-run buffer frees its stop
handle at its end. When the descriptor's ``next`` is the stop handle, the walk
ends in the following slot, because the bank's read data only decides whether
a request is issued in the slot in which it arrives. An append in that slot
still extends the walk.

.. list-table:: Walker limits
   :header-rows: 1

   * - Item
     - Size
     - When full
   * - walk queue
     - 4 walks
     - live headers are held (`Port holds`_)
   * - stale-run buffer
     - 2 entries of up to 4 runs
     - a live or commit op defers its entry and its port is held
       (`Deferred stale walks`_); a replayed protocol error is clipped
   * - outstanding requests
     - 8, counting the request register
     - the walker waits

The walker waits, without requesting, at a handle that the newest live
segment of its port parked before that segment has ended, and while eight
requests are outstanding. A handle parked by an older, clean segment can be
requested before its park has left the merge, which the buffer manager
allows.
It issues at most one request every two cycles, which is enough to replay
back-to-back segments at one segment every two cycles. A walk's stop handle
follows appends to its run, and is fixed when its record retires, so that a
handle freed and reserved again elsewhere is never followed. Requests leave
in walk order, so the requests of one connection leave in stream order.

A replayed handle is freed when its segment's ``segment_end`` reaches the
engine, because the buffer manager may still be sending the segment's beats
after its header.

Segments in error
-----------------

A live segment whose ``segment_end`` has ``error`` = 1 is handled by what was
decided for it, as follows. Replayed segments carry no error, and an error bit
on a replayed segment's end is ignored.

.. list-table::
   :header-rows: 1

   * - Segment
     - Outcome
   * - dropped
     - nothing to undo
   * - parked
     - a repair undoes its record change (`Repair of a park`_), and the
       handle it parked is never requested
   * - forwarded
     - a repair sets the commit point, below, after the segment's frame
       return
   * - loss or takeover
     - stands

Repair of a park
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Kind
     - Repair
   * - new record
     - the record is removed and both handles are freed, and a walk that
       stops at the reserved handle stops at the parked handle
   * - append
     - the run gets its old ``run_end`` back and the written handle as its
       ``next`` again, the new reserved handle is freed, and a walk that was
       extended to that handle stops at the written handle
   * - prepend
     - the run gets its old ``hole_end`` and ``first`` back, and its old
       ``run_end`` when the park covered it, and the handle is freed
   * - join
     - the record is split into the two runs again, the second with its old
       ``run_end``, and an extended walk stops at the written handle

The record is found by the parked range that it holds. Replayed segments
classified between the park and its repair only retire records in front of
it, and the walker cannot pass the errored handle, so the record is still
there. When the repair of an append or a join finds that *E* has reached the
parked range, the run before it is complete and retires, and the written
handle is freed with it.

A park that covered runs left their records in its port's deferred stale
walk, and none of their handles has been requested. Its repair puts the
records back in stream order in front of the linked run, which moves up by
their number (for a join that the replays had not reached, between the run
before and the linked run), and empties the register. The linked run then
gets its old fields as above. The hole word has room for them, because the
records retired meanwhile all lay in front of the park. A park in error
thus leaves the records as they were before it, apart from those
retirements.

The engine does not need the merge to hold replayed headers of a connection
while a live segment of that connection is in flight. A parked segment in
error is repaired as above. A forwarded one whose effect replayed segments
have already built on keeps that effect, as described next.

Commit point of a forward
~~~~~~~~~~~~~~~~~~~~~~~~~

For a forwarded segment the commit point depends on the frame fields that come
back with ``error`` = 1 (:doc:`frame`, Frame fields returned). With lock state
locked they give the offset *o* and length *L* of the frame open after the
last byte that reached the frame path, and bits 13:0 of their CRC field give
the number *n* of the segment's kept bytes that reached it. Those bytes end at
*r* = ``keep_from`` + *n*, which is ``keep_to`` unless the segment was
truncated or cut by an rx reset.

* If *o* ≤ *n*, the open frame began in this segment, and *E* := *r* − *o*, so
  that the retransmission sends that frame from its first byte and no earlier
  frame again.
* If *n* < *o* ≤ *n* + 28, the open frame began in an earlier segment, but its
  SOF word (frame byte 28) does not lie before ``keep_from``, so nothing of the
  frame had left egress before this segment. *E* := ``keep_from``, and the
  frame fields stay those that the connection had before the segment, so that
  the retransmission continues the frame.
* Otherwise the frame's head has already left, and *E* := the end of that
  frame (*r* − *o* + 4\ *L*), so that its tail is never sent. The fields give
  *L* here, because the header ends before the SOF word.

In the first and last case the frame fields become offset 0, lock state
locked, byte phase and hunt position kept. In all three the next forwarded
decision carries ``fresh`` = 1 so that the frame path takes the fields. When
the returned lock state is not locked (the connection was hunting or checking
a candidate, or a header check failed in the segment), *E* stays at
``keep_to`` with the returned fields. The bytes after *r* of a truncated
segment are then lost, and the connection hunts when the stream no longer
matches its fields. A repair applies only when the segment is still the newest
op of its connection and retired no record, or when it closed record 0
(`Closing and retiring records`_). Otherwise the segment's effect on *E*
stands, the frame cut by the error is lost, and the frame path discards the
rest of it. A repair of a segment that closed no hole, and that would close a
record without room in the walk queue, leaves *E* unchanged.

Handles
-------

Each port has a bitmap of 256 free handles, all free after reset. The two
lowest free handles wait in a prefetch queue, which is refilled by one handle
a cycle. The search takes two steps: the lowest group of 16 handles with a
free one is registered, and in the next cycle the lowest free handle of that
group, as the bitmap then holds it, is taken. A group that has just run out
leaves one cycle without a refill. A park takes its handles from the prefetch
queue in its hole stage, and they leave the queue in the next cycle. The two
refills follow in the three cycles after that, so the queue is full again in
the hole stage of the next live segment of the port, four cycles later at the
earliest. Freed handles enter a queue of eight per port and return to the
bitmap one a cycle. Handles are freed by replayed segment ends, retired
records, takeovers, repairs and the walker's stale walks. A count of each
port's free handles, including those in the free queue and the prefetch queue,
sets the port hold of `Port holds`_.

Sweep and reset
---------------

``core_reset`` resets the control state: pipeline valid bits, in-flight
entries, live segment and repair registers, deferred stale walks, walker,
free lists (all free) and events. Data registers are not reset. When
``core_reset`` falls, the sweep
writes zero to address 0 to 255 of all six banks, one address a cycle, and
``sweep_active`` falls in the cycle after address 255 is written.
``sweep_active`` is 1 during ``core_reset`` and for 256 cycles after it.
``segment_ready`` is 0 while ``sweep_active`` is 1, and no walk, request or
write-back takes place.

Decision
--------

.. list-table::
   :header-rows: 1

   * - Field
     - Value
   * - ``source``, ``connection``, ``sequence_number``
     - those of the segment, with ``connection`` = {port, index}
   * - ``action``
     - forward, park or drop
   * - ``keep_from``, ``keep_to``
     - the kept range, with ``keep_from`` = ``keep_to`` =
       ``sequence_number`` for a drop
   * - ``handle``
     - {port, handle} of the park
   * - ``fresh``
     - the segment created the entry, or the first forward after a repair
   * - ``resync``
     - the first forward after a loss, a forward that restarts a connection
       without records, a replayed protocol error, or a takeover
   * - ``frame``
     - the in-flight entry's frame fields, those of the replaced connection
       with ``phase`` 0 for a takeover, or zero for an entry that was not
       valid

Events
------

.. list-table::
   :header-rows: 1

   * - Bit
     - Pulse for
   * - 0
     - a segment forwarded in order, also the segment that creates an entry
   * - 1
     - a duplicate, also a segment inside a parked run and a stale replay
   * - 2
     - an overlapping segment forwarded
   * - 3
     - an early segment parked, also a live segment behind a replay
   * - 4
     - a loss: distant segment, fifth record, no free handle, clipped or
       failed forward, replayed protocol error
   * - 5
     - a replayed segment that came back early
   * - 6
     - a new connection entry
   * - 7
     - a replay request accepted by the replay port

Each decided segment pulses one of bits 0 to 4 in the cycle of its decision,
except that a clipped forward pulses bit 4 with bit 0 or 2.

Clock enable
------------

``clock_enable`` is 1 while ``segment_valid``, ``end_valid`` or
``return_valid`` is 1, while the sweep runs, while any stage, the decision or
an event holds a pulse, in the cycle after any bank access (the macro takes
its edge then), while the walker has work or a request, while a free list
refills or drains, while a repair works out its commit point or waits, and
while an in-flight entry needs its write-back or has one due, while a port
hold is set, and while a port's stale walk is deferred. With the links quiet
and nothing in flight it is 0, and the in-flight entries and free lists keep
their state.

Latency and throughput
----------------------

A decision leaves 5 cycles after its header was accepted. The engine takes
one op every two cycles, also for back-to-back segments of one connection. A
parked run is requested at one handle every two cycles, and its two-beat
segments return at the same rate while the buffer manager answers within the
latency given under Buffer manager in :doc:`integration`.

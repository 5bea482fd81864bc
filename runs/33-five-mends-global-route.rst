Five mends at the ports, laid out to global routing
===================================================

Five faults at the ports remained on the RTL of 3089f2c, each with a legal
input: bytes of a segment over two holes were dropped, a live segment
waited in the merge behind a replay of its connection while port A's FIFO
filled, a port's headers were served no faster than the line delivers
them, a repair followed by a loss was taken for a takeover, and a segment
decided before the previous segment's frame return could start from older
frame fields. Each is mended at 83f5371 with a bench test that fails on
3089f2c, and the change set went through synthesis, placement, the tree
and global routing from an empty build folder.

Mends
-----

Segment over two holes (032bb62, daeff99). A park kept its bytes past the
run behind its hole only while it ended before the next hole's end, and a
forward retired at most one passed open run. The classify stage now finds
the last record whose hole end the segment reaches and the whole runs in
between. A park links to the run behind that hole and sends the covered
runs to the stale-run buffer as one entry; a forward removes every record
whose run it passes. The record edit takes the shift count as a one-hot
from the plan registers. Cost: 57 flops. The reorder run's six two-hole
cases fail on 3089f2c (14 to 15 handles never requested, 11 to 13 frames
missing, one loss in the in-order cases) and pass.

Live segment behind a replay (92211ca, 5dc6bd8). A forwarded live segment
waited for the last beat of a replayed segment of its connection that was
decided before it. Each in-flight entry now counts its forwarded replays
until their ends (``flight_replays``), and a live segment of a connection
without records whose entry has replays under way is parked as a closed
new record, with its walk queued at once. Cost: 17 flops. The workload
run's paused closing-hole phases (latencies 2 to 6, port A paused 4 or 8
rx cycles) fail on 3089f2c in six of ten phases with rx_a_tready low for
40 to 43 rx cycles, and pass with none.

Port header service (f4e8d6a, fd59eb5). The engine took a port's next live
header only once the newest was decided, and the merge left a port header
in the ingress until the engine had taken its copy, so both loops gave six
cycles a header, eight when the other port's header held the segment
register. The merge now keeps a header register for each port, and
``live_ready`` rises once the newest live segment has reached the classify
stage. Cost: 164 flops. Measured in the workload run's backlogged phases
(60-byte frames back to back on one port, the other at line rate):

.. list-table::
   :header-rows: 1

   * - Case
     - 3089f2c
     - 83f5371
   * - port A backlogged, port B at line rate
     - 6.565 cycles a segment (fail, 6.461 needed)
     - 5.086
   * - port B backlogged, port A at line rate
     - 6.559 (fail, 6.462 needed)
     - 5.076
   * - both backlogged
     - 5.998 and 6.003
     - 5.000 (the MAC's rate)

The reported failure itself, rx_tready low at exact line rate with two
connections a port in turn, did not occur on the bench at 3089f2c in
several hundred phase choices; five of those phases stay in the run as a
regression. With three or four connections a port in turn, scratch runs
showed rx_tready low in about 505 to 513 rx cycles a port on both RTLs
(about 9.7 cycles a segment), a separate fault that is not traced here.

Repair then loss (7b1a500). The frame path took fresh with resync for a
takeover, and a forward after a repair carries fresh for its reload. A
takeover now carries the replaced connection's fields with phase 0, and a
loaded slot takes its phase from the fields in every case. The resync
run's cases at byte phases 1 to 3 lost 7, 14 and 18 frames on 3089f2c and
lose none.

Older frame fields (61b8ac6). The engine reports which in-flight entries
still have segments to return (``flight_busy``), and the frame path holds
the slot of each such connection, so a segment decided before its
predecessor's frame return finds its slot. The backpressure run's two
cases failed with 71 errors (bytes 20 early inside an open packet) and
pass.

Integration: the port hold behind a deferred closing read two closing
flags that the two-hole mend replaced by one a record; it now reads the
record-0 closing (2eaf872), as the hole update's deferral does. The
twelve sign-off runs pass with all five together. ``make model`` passes,
the message model at 5 handles taking 290 s beside other work, so its
limit is now 900 s (26b14de).

Layout
------

Synthesis of 4daef6e (the RTL of 83f5371): 162,980 cells, 21,622.3 um²
(run 32: 160,426 and 21,351.2). ``make check`` and ``make ci-check`` pass
on the placed database (utilization 53.3%, aspect 1.196, 24 chains), and
``signoff --early`` passes (sdc 23 of 23).

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 32 (85f82d7)
     - Run 33 (4daef6e)
   * - placed
     - -2.6 ps, TNS -0.004 ns
     - -44.8 ps, TNS -2.85 ns
   * - after the tree stage
     - -19.6 ps, TNS -0.43 ns
     - -44.0 ps, TNS -4.29 ns
   * - global route
     - +0.8 ps, hold +11.8 ps
     - +3.1 ps, hold +11.9 ps
   * - overflow, wire
     - 0, 1,518,062 um
     - 0, 1,545,872 um

The worst placed paths were ingress A's rx skid select (a chain of eight
repair buffers on a 270-bit select), the frame path's egress ring from the
assembler's owner, the merge's replay position from the engine's
decision and the engine's repair_end from open_from; the tree stage's and
global routing's repairs closed them. The detailed route was not made in
this run.

Worst setup slack of each class at global route (``flow/worst_paths.tcl``
on the global route's estimate, the second run of the same stages at
83f5371, which gave the same +3.1 ps): merge 3.1, ingress_a 8.3,
frame_path 8.3, engine 8.5, park_out 10.8, ingress_b 10.8, clock_gates
11.8, replay_port 16.8, ports 43.7 ps. The picture is
``run33_global_route.png`` (``flow/picture.py``).

Clock tree trial
----------------

On the RTL of 3089f2c the tree stage's latest core_clk sink is
engine/p2_records_entry[28] at 397.6 ps, ten stages from the port: port
buffer, root buffer, a BUFx12f driving four root gates, the engine's root
gate, two tree buffers, a repeater, a BUFx8 leaf buffer over eight leaf
gates and the leaf gate. A scratch copy of the tree stage grouped 16 leaf
gates within 50 um, or 12 within 40 um, under each tree buffer in place of
8 within 30 um:

.. list-table::
   :header-rows: 1

   * - Leaf gates a group
     - latest before the trim
     - latest after the trim
   * - 8 within 30 um (flow)
     - 401.7 ps
     - 393.2 ps
   * - 16 within 50 um
     - 403.2 ps
     - 394.7 ps
   * - 12 within 40 um
     - 410.9 ps
     - 413.2 ps

The flow keeps 8. On the RTL of 83f5371 the flow's tree stage reads 381.8
ps.

Not checked
-----------

No detailed route, extraction or sign-off timing of this RTL. The bench is
judged at RESYNC_CHECKS 8; at 4 the new cases meet their own checks and the
runs fail as before on new connections' first frames. The build folder of
this run was found emptied at 09:00 UTC, after its global route had been
written, and was rebuilt from synthesis; what emptied it was not found.

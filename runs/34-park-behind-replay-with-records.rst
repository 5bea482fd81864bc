Park behind a replay on connections with records, laid out to global routing
=============================================================================

Two more cases of a live segment waiting in the merge behind a replay of
its connection, and a port that falls behind line rate with three or more
connections taking turns, came from new bench tests of the workload run.
One case is mended at 16e5e23; the other two are traced and stay open. The
RTL of 3da74d3 went through synthesis, placement, the tree and global
routing from an empty build folder. Run 33's detailed route, resumed on
the same host, was stopped because its RTL had changed.

Tests
-----

Three groups of workload phases were added from the specification
(63d1802, ce5881d, 868664a), each failing on aff87a4:

.. list-table::
   :header-rows: 1

   * - Phases
     - aff87a4
     - 3da74d3
   * - 60-byte frames at line rate, three and four connections a port in turn
     - a segment in 9.72 to 9.74 core cycles a port (line 6.56), rx_tready
       low in 503 to 505 rx cycles a port
     - the same
   * - closing hole at full load with a second hole still open (ten phases,
       latencies 2 to 6, port A paused 4 or 8 rx cycles)
     - 6 of 10 fail, rx_a_tready low in 40 to 44 rx cycles
     - 0 of 10 fail
   * - closing hole at full load with port A one handle short (another
       connection holds 254 handles), latencies 2 to 6
     - 5 of 5 fail, 34 to 36 rx cycles
     - 5 of 5 fail, 34 to 38 rx cycles

Two faults of the bench's errors run came out beside them: the closing
error streams could end before their parked run, and a truncated last
piece was expected to end where the stream had already cut it. Main failed
the errors run at seeds 11, 14 and 15 for them; b20129a and 794e429 fix
the streams, and seeds 1 to 20 pass.

Mend
----

A live segment in order was held back from a forward behind a replay only
when its connection had no record (92211ca). With a second hole open, the
closing segment's run retired, and the next live segment was forwarded and
waited for the replayed segment's 46 beats in the frame-path cycles that
port B left. At 16e5e23 the classify stage holds back every live segment
whose connection has forwarded replays under way, on a connection with
records only while its port has 16 free handles or more. The hole stage
places it from *E* as a new record 0 or a prepend onto the next run, closed
at once with its walk queued, and behind a closed record 0 as a duplicate
inside the run under replay or an append or join onto it. No flop is
added. The message model, extended to the new case, passes (``make model``
at 10c1b62: 231,456 states at 5 handles, 97,009 at 4, all 28 cover points).

With one free handle the segment cannot be parked and is still forwarded.
Two attempts were measured and dropped: holding the port's headers while a
forwarded replay of the port is under way (42 to 44 rx cycles low, worse),
and serving the replay source ahead of the other port while a port's head
waits on order (port A 14 to 17 cycles, and rx_b_tready then fell for 10 to
11). A 1,460-byte replay needs 46 frame-path cycles, more than a port's
FIFO and data queue cover at line rate.

Three or more connections a port
--------------------------------

A cycle print of the engine during the three-connection phase on main
showed 576 refused slots, each with ``live_ready`` of the port high and no
free in-flight entry. With six or eight connections in turn every live
segment needs an entry, and an entry is free again about 20 cycles after
its acceptance (frame return at 12 or 13, write-back only in a slot whose
select stage is empty, two cycles before reuse), so four entries take one
op in 5 cycles against the 3.28 that both ports bring.

A candidate on a branch, not merged, writes back in every slot through a
registered select and has six entries and six frame-path slots. On the
bench it takes the three-, four- and eight-connection phases at 6.56 cycles
with no low cycle. Its synthesis (scratch, 4 threads for placement):

.. list-table::
   :header-rows: 1

   * - RTL
     - Cells
     - Area (um²)
     - Placed WNS (ps)
     - Utilization (``make check``)
   * - 3da74d3 (run 34, 8 threads)
     - 162,229
     - 21,589.4
     - -4.7 (TNS -4.7 ps)
     - 53.3%, pass
   * - six-entry candidate
     - 165,584
     - 22,139.4
     - -54.4 (TNS -1.32 ns)
     - 54.3%, fails (50 to 54%)

An independent review of the candidate's documents found that requiring
two free entries at every acceptance caps a port at about 6.67 cycles a
segment when every segment needs a new entry, which a phase of 200
segments a port is too short to show; that a connection under replay keeps
an entry, which leaves five for the live segments (about 7 cycles a
segment a port); that a refused port header holds the segment register
against replayed headers; and that the floorplan must be sized again for
the added area. The candidate therefore stays off main.

Layout
------

Run 33's build folder was still on the host. Its route stage, started
again at 10:35 UTC on 12 threads, found no snapshot of the start before
and began a second one (``start_01``). Iteration 0 took 80 minutes
(14 h 11 min of CPU, peak 47.3 GB resident) and left 95,686 markers:

::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4
    EOL                  0      0   4096      0    967      0    551
    Metal Spacing      259      0  10199      0  11700      0   1678
    Short                0      1   8171    289   4711     90   1077
    eolKeepOut           0      0  25311      0   4006      0   2673

Its snapshot was written at 12:06, and iteration 1 had reached 40% with
73,267 markers at 12:55, when the stage was stopped because the RTL of
16e5e23 replaced that of 83f5371.

The RTL of 3da74d3 then went from an empty build folder (``build-r34``,
8 threads) to global routing with the flow of e177765:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - TNS
     - Notes
   * - synthesis
     -
     -
     - 162,229 cells, 21,589.4 um² (run 33: 162,980, 21,622.3)
   * - placement repair
     - +8.9
     - 0
     -
   * - placed
     - -4.7
     - -4.7 ps
     - ``make check`` passes, 26 items, utilization 53.3%
   * - tree
     - -8.4
     - -8.4 ps
     - hold after the shift-mode repair +14.8 ps
   * - global route, before its repair
     - -71.7
     - -4.17 ns
     - 1,033 endpoints, 0 overflow, 1,552,264 um
   * - global route, after setup and hold repair
     - +2.9
     - 0
     - hold +12.0 ps, 167,767 cells, 36,028 um² with macros (56%)

Worst setup slack per class at global route (``make picture`` on
``5_1_global_route.odb``): engine 2.9, merge 4.3, clock gates 5.3, frame
path 8.8, ingress B 10.0, ingress A 10.6, replay port 12.4, park out 17.8,
ports 77.1 ps. The picture is ``runs/run34_global_route.png``.

.. image:: run34_global_route.png

An earlier form of the mend, which counted a forwarded replay as work of
its port for the port hold, was placed in a scratch folder: -81.8 ps
placed and -55.9 ps after the tree, worst in ingress B's aligner, which
the mend does not touch. It was dropped for the form above on the bench
figures, not on timing.

What was not run
----------------

No detailed route, ECO stage, final database, views or project scripts on
this RTL, and no timing or layout check of the sign-off command. The test
command at 3da74d3 ended SIGNOFF FAIL: lock and design pass, the bench has
17 of 18 items with the workload run failing its two listed groups, and
coverage and mutants do not measure while a run fails. With their rows in
``tb/pending`` (aed8818) the same command ends SIGNOFF PARTIAL, with bench,
coverage and mutants open. A scratch copy of the bench without the two
failing groups gave coverage of 98.3% of lines and 97.7% of branches and
caught 27 of 30 mutants and 16 of 20 in control; its new survivor 17 (the
held back segment's forward in the loss branch) has no test yet. The
six-entry candidate's engine pipeline model was not rerun, and its bench
runs are the branch's own.

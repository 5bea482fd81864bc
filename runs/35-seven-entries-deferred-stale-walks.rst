Seven in-flight entries and deferred stale walks, laid out to global routing
=============================================================================

Four faults at the ports were mended, each with a bench test that fails on
the RTL before it, and the RTL of d78891f went through synthesis,
placement, the tree and global routing from an empty build folder
(``build-r35``, 8 threads, flow of f89f640). Every sign-off bench run
passes. The added function raises the placed utilization to 55.92%, and
the placement repair no longer closes setup.

Tests and mends
---------------

.. list-table::
   :header-rows: 1

   * - Case (run)
     - RTL of dd6d68a
     - RTL of d78891f
   * - 60-byte frames at line rate, three and four connections a port in
       turn, 3,000 bytes a connection (workload)
     - a segment in 9.94 to 9.98 core cycles a port, rx_tready low in
       6,903 to 9,305 rx cycles a port
     - 6.56 cycles a segment, never low
   * - eight to ten connections pass their parked run while the buffer
       manager takes no request for 3,000 cycles (backpressure)
     - loss counter up by 2 or 3, 14 to 21 handles never requested, 22 to
       34 frames lost
     - every frame, no loss
   * - an early segment over two runs that ends with a MAC error, then
       only the holes sent again (errors)
     - 9 or 10 handles never requested, 10 to 16 frames lost a case
     - every frame
   * - a held-back live segment that joins the run under replay to the
       next run (resync)
     - the connection hangs (watchdog)
     - every frame

The in-flight table has seven entries and the frame path seven slots
(c3455d5). An entry is chosen for its write-back in the second cycle of a
slot and written in the next, whatever op is in flight, and it can be
taken again in the cycle after the write; the acceptance counts spare
entries a cycle ahead and keeps one for the op in the select stage only
when that op needs a new one. Six entries kept the line rate without a
replay, but beside a replay of 200 64-byte segments a port rx_b_tready
fell for 16 to 22 rx cycles (scratch copy of the bench); seven and eight
gave none. The pipeline model checks the count and the reuse after the
write (rules 16 and 17).

Each port has a register for one deferred stale walk (2512c61): a live or
commit op whose stale walk finds the two-entry buffer full leaves it there
and is delivered whole, and the port takes no live segment while the
register is in use. A covering park leaves the covered runs there with
their records until its segment has ended, and the repair of a park in
error puts them back (b71ce96). A held-back park no longer marks the
closed record 0 covered (6224b09). The state word's runs bit, read only by
the refused takeover that the deferral replaced, was removed (7cf2200).

Two bench expectations were corrected by the specification: the hunt
run's failed candidate 8 may relock on the first real header when the
false verdict comes first (b757ef1; probes showed the replayed beats
interleaved with the other port's), and the closing hole with port A one
handle short measures rx_a_tready (34 to 36 rx cycles) instead of failing
on it, since the integration notes let the engine hold a port short of
handles behind a replay (86b4d74).

Layout
------

The RTL of d78891f adds 1,497 um² at synthesis, most of it in the engine
(seven in-flight entries of about 410 flops each, the deferred stale
walks and their saved records) and the seventh frame-path slot:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 34 (3da74d3)
     - Run 35 (d78891f)
   * - synthesis
     - 162,229 cells, 21,589.4 um²
     - 173,407 cells, 23,086.6 um²
   * - after the placement repair
     - +8.9 ps, 34,077 um² (53.33%)
     - -79.0 ps (232 endpoints), 35,732 um² (55.92%)
   * - placed
     - -4.7 ps (TNS -4.7 ps)
     - -89.9 ps (TNS -20.4 ns)
   * - after the tree stage
     - -8.4 ps
     - -55.6 ps (TNS -12.4 ns)
   * - global routing, before its repair
     - -71.7 ps (1,033 endpoints)
     - -117.1 ps (2,550 endpoints)
   * - global routing, after setup and hold repair
     - +2.9 ps, hold +12.0 ps, 0 overflow
     - -14.2 ps (TNS -0.14 ns), hold +7.8 ps, 0 overflow
   * - wire, area at global routing
     - 1,552,264 um, 36,028 um² (56%)
     - 1,689,173 um, 37,703 um² (59%)

Utilization is judged on the placed database by
``scripts/check_utilization.py`` at 52 +- 1%: run 34 read 53.33% and run 35
reads 55.92%, with the core fixed inside the frozen die. The placement
repair's own buffers are the largest growth after the scan swap: on run
34's database repair_design inserted 9,441 buffers in 2,075 nets (1,748
um²), most of them strings of load-slew buffers on select nets with 30 to
40 loads.

Area recovery (``repair_timing -recover_power 100``) after the setup repair
was tried twice. On run 34's database it gave back 265 um² (34,077 to
33,812 um², 52.91%) for 4.4 ps of slack (+8.9 to +4.5 ps). In the first
start of run 35, on the RTL of 0277204 (d78891f without the held-back park mend),
the setup repair ended at -57.1 ps, and the recovery then downsized cells
on every other path down to that slack: TNS went from -2.4 to -126.4 ns,
with the middle buffers of repair_design's strings swapped to BUFx2 on
failing paths of the engine's walker and ingress A's FIFO selects. It holds
only the worst slack, so it was taken out again (f89f640) and that start
was stopped after placement. Without it, two scratch repairs of the same
database ended at -57.1 ps with 50 passes an endpoint and -61.3 ps with
200.

At global routing the worst path enters from a park-stream input port
through two wire buffers into ``park_out/park_tdata[49]`` (-14.2 ps), then
the frame path's CRC load (-3.6 ps) and the replay port (-1.3 ps); every
other class meets (picture ``run35_global_route.png``, each class's worst
path at global routing).

Run 36 took the RTL of 7cf2200 (seven unread flops fewer, 173,886 cells,
23,125.3 um² at synthesis) through the same stages: -148.7 ps after the
placement repair and -156.7 ps placed (TNS -38.1 ns, worst from the frame
return's connection match into the in-flight entries' frame fields), -61.7
ps after the tree, -134.4 ps at global routing before its repair and -2.1
ps after it (TNS -2.1 ps), hold +5.0 ps, no overflow, 37,821 um² (59%).
The placement repair leaves paths with unbuffered nodes of 17 to 33 loads
at 270 ps of slew, and three placements of nearly the same netlist ended
at -57.1, -79.0 and -148.7 ps, so it is not stable on this RTL.

What was not run: a detailed route, the ECO and final stages, the whole
sign-off command, the project's scripts on a routed database, and the
bench at RESYNC_CHECKS 4 (listed in ``tb/pending``).

Placement after the unit boundaries were registered
===================================================

The first placement (run 02) missed by nearly 3 ns because handshakes ran
combinationally through several units. The RTL was changed so that every
ready toward an upstream unit depends only on flops of its own unit: a
segment register in the merge in front of the engine, the parser waiting on
a registered header flag, the tready inputs loaded into flops before the
skid buffers, the egress built as an output register with a three-word ring,
the repair commit point spread over three cycles, the free-handle search in
two steps, sequence comparisons by a compare tree instead of a subtractor,
and the frame path's slot tables read a cycle ahead. Synthesized and timed
without placement, the worst core_clk path at the slow corner went from
-730 ps to between -20 and +30 ps, depending on ABC's run (its mapping
scatters by about 50 ps). The bench figures moved from 2.005 to 2.000 cycles
per segment and from 19 to 20 cycles of latency (the segment register's
cycle); the beat figure stayed at 1.01.

``make place`` at commit d3f2f39, eight threads, in a clean build folder:
synthesis 152,137 cells (ABC's buffers included), 28,892 flops, 93 leaf
clock gates, 20,147 um² of standard cells; after repair_design::

    Design area 32382 um^2 51% utilization.
    worst slack max -1240.9
    tns max -3854857.8
    scan: chains of up to 1343 flops, over the limit of 700
    scan: core_clk 18 chains, 23396 flops
    scan: rx_a_clk 3 chains, 2686 flops
    scan: rx_b_clk 2 chains, 2686 flops
    scan: ring_clk 1 chains, 124 flops

.. list-table:: Worst placed paths by class, slow corner, ideal clocks, estimated wires, before timing repair
   :header-rows: 1

   * - Class
     - Slack (ps)
     - Path
   * - ending in engine
     - -1240.9
     - engine/hole_update.closed to engine/flight_records[238]
   * - ending in merge
     - -898.4
     - core_hold to merge/frame_candidate[176]
   * - ending in frame_path
     - -844.1
     - frame_path/assemble.in_slot[0] to frame_path/egress.ring[13]
   * - ending in ingress_a
     - -836.5
     - core_hold to ingress_a/payload[195]
   * - SRAM read data to register
     - -237.5
     - descriptor read data to engine/walker.stale_entry_tail[14]
   * - park_tready input
     - -178.3
     - park_tready to park_out/output_skid.skid_data[57]
   * - registers
     - -113.7
     - ingress_a/events[1] to a counter's bit 31
   * - replay_req_ready input
     - -111.8
     - replay_req_ready to replay_port/request_skid.skid_data[5]
   * - rx_b_clk internal
     - -89.7
     - ingress_b/rx.skid_count[0] to ingress_b/fifo.storage[1969]
   * - rx_a_clk internal
     - +156.6
     - ingress_a/rx.skid_count[0] to ingress_a/rx.skid[225]
   * - register to SRAM input
     - +706.1
     - hole bank write data register to the macro
   * - MAC inputs, egress, park and replay outputs, ring
     - +110 to +4447
     -

Diagnosis: placement adds about 1.2 ns to the unplaced figure, in four
places. The hole stage of the engine is one cycle of priority logic over four
records, which its two-cycle recurrence does not let be split; with its
wires it takes 2.2 ns. ``core_hold`` is one flop at the top that reaches every
ready and valid of every unit across the die. The frame path's assembly of a
partial egress word from the slot data is one cycle too deep once placed. The
tready inputs of park and replay still reach their skid buffers' data enables
in the cycle they arrive, and the rx FIFO's write enable drives 2,112 flops
from one counter.

Next: a copy of ``core_hold`` in each unit, kept apart in synthesis; the hole
stage redesigned so that the decode of hole and run positions moves into the
classify cycle and the stage only selects; the partial-word assembly split;
the tready inputs registered ahead of their skids, as the plan says; the FIFO
write enable decoded per entry from a registered pointer. Timing repair has
not been run on this database. The core comes to 51% utilization after
repair_design, against 52%.

``make check`` and ``signoff run --early`` on the same placed database::

    PASS  utilization: 50.7% of 276.48 x 231.12 um (cells, taps and macros over the core)
    PASS  aspect: width to height 1.196
    FAIL  scan_length: 124 to 1343 flops a chain
    PASS  scan_domains: 0 chains mix clock domains; core_clk 18, ring_clk 1, rx_a_clk 3, rx_b_clk 2
    FAIL: 1 failed

    PASS  exceptions   3 of 3 items passed, 247 s
    PASS  constrained  19 of 19 items passed, 247 s
    PASS  sdc          23 of 23 items passed, 248 s
    SIGNOFF PARTIAL cartagena_rsm (not signed off)

Every other macro, pin, layer and scan rule of the floorplan check passed.
The check's utilization window (50 to 54% at the placed stage) is the flow's
own allowance for the growth still to come from the tree and hold repair.

First placement of the complete RTL
===================================

``make place`` on the snapshot of the first synthesis: 141,800 placed cells
(taps and port buffers included), utilization 54.2% of a 267.84 x 222.48 um
core, slow corner, ideal clocks, estimated wires, repair_design only.
``signoff run --early`` on the placed database::

    PASS  exceptions   3 of 3 items passed, 367 s
    PASS  constrained  19 of 19 items passed, 368 s
    PASS  sdc          23 of 23 items passed, 371 s
    SIGNOFF PARTIAL cartagena_rsm (not signed off)

Timing repair found 12,419 failing endpoints and did not finish one pass in
8 minutes::

    [INFO RSZ-0094] Found 12419 endpoints with setup violations.
       0* | ... | -2946.902 | -1651547.2 | -13744552.0 |  12419 | ingress_b/payload\[82\]$_DFFE_PP_/D

.. list-table:: Worst placed paths by class
   :header-rows: 1

   * - Class
     - Slack (ps)
     - Path
   * - core_clk register to register
     - -2948.0
     - engine/sweep_active to ingress_b/payload[82], through merge and engine
   * - ending in engine
     - -2046.8
     - engine/sweep_active to a hole bank's address register
   * - ending in frame_path
     - -1900.5
     - CRC stage to the egress entry
   * - egress_tready input
     - -967.7
     - egress_tready to the egress entry
   * - park_tready input
     - -487.7
     - park_tready to the park skid
   * - SRAM read data to register
     - -424.6
     - descriptor read data to a wrapper input register
   * - MAC port inputs
     - +503.6
     - rx_b_tdata[80] to its capture register

Diagnosis: RTL structure, not placement. ``core_hold`` was the OR of the
reset control and the engine's sweep flag and went straight to every ready
and valid; the header handshake ran combinationally from the ingress through
the merge to the engine (whose ready depended on the offered segment's port)
and back, where it stalled the parser and aligner and so drove the enables of
256-bit registers; and the tready inputs went straight into wide enables.

Fix: ``core_hold`` became a flop at the top; every ready toward an upstream
unit now depends only on flops of its own unit; the tready inputs are
registered before their skid buffers; deep logic in the frame tracking, merge
positions and engine classify was split across stages. Unplaced, at the slow
corner, the worst core_clk path went from -2,948 ps to 0 (see the record of
the boundary work). Timing repair moved to the clock-tree stage, so that the
placed stage, which CI runs, holds repair_design only.

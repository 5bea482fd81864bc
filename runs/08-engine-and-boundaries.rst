Placement after the engine, boundary and frame-path changes
===========================================================

Run 07 left four causes: the engine's hole stage, ``core_hold`` as one flop
reaching every unit, the frame path's partial-word assembly, and the tready
inputs into their skids' data enables. The RTL was changed in all four
places. The engine now decodes hole and run positions in the classify cycle
and writes the hole word a cycle later; each unit registers its own copy of
``core_hold``; the skids load from flops only; the rx FIFO decodes its write
enable per entry; counter events are registered; the frame path works out
its lane masks and the owner of each partial egress word a stage earlier.
The rx capture registers and the replay port got clock gates for the idle
limit. Latency stayed at 20 cycles and the replay figures at 2 and 1.

``make cts`` at commit 5c62f07, four threads, in a clean build folder:
synthesis 155,397 cells, 20,544 um² of standard cells, 29,667 flops::

    Design area 32773 um^2 50% utilization.
    worst slack max -830.9
    tns max -1107311.6

.. list-table:: Worst placed paths by class, slow corner, ideal clocks, estimated wires, before timing repair
   :header-rows: 1

   * - Class
     - Run 07 (ps)
     - Run 08 (ps)
     - Path in run 08
   * - ending in engine
     - -1240.9
     - -830.9
     - engine/sweep_active to engine/p1_start_high_next[17]
   * - ending in ingress_a
     - -836.5
     - -629.4
     - merge/core_hold to ingress_a/payload[98]
   * - ending in frame_path
     - -844.1
     - -470.8
     - frame_path/assemble.in_lower[0] to frame_path/egress.ring[459]
   * - ending in merge
     - -898.4
     - -403.5
     - merge/source_b.valid[0] to merge/frame_candidate[496]
   * - SRAM read data to register
     - -237.5
     - -261.2
     - descriptor read data to the other bank's write-data register
   * - replay outputs
     - +134.7
     - -129.4
     - replay_port/replay_tready to the port
   * - park_tready input
     - -178.3
     - -83.0
     - park_tready to park_out/park_tdata[119]
   * - registers
     - -113.7
     - +78.2
     -
   * - rx_b_clk internal
     - -89.7
     - +72.9
     -

TNS fell from -3,855 ns to -1,107 ns, and the worst path by 410 ps, but
core_clk still misses by 831 ps. What is left has one pattern: paths that
pass unplaced lose 400 to 900 ps once placed, to buffer trees on one-bit
controls with hundreds of loads (the merge's ready into the ingress parser
and aligner enables, the engine's sweep flag and select registers) and to
wires between units. The replay_tready output got worse because its flop
now also drives the replay port's input enables.

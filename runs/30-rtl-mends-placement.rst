RTL mends of seven port faults, and their placement trial
=========================================================

Nine faults at the block's ports were traced to the RTL at 07e2cb3, each
with a legal input: a port that fell behind line rate on minimum-size
segments, a closing hole that stalled a MAC at full load (design review
S3), a walk queue that overflowed and dropped closing segments, a handle
shortage behind a replay that dropped data, bytes past a covered run that
were dropped, a takeover that continued another connection's open frame,
a hunt that never locked with tiny interleaved segments, a ring read that
could meet a core reset, and error recovery that lost the frame a
retransmission carries. The bench gained a test of each, written from the
specification, and its line-rate check was made strict: a line-rate phase
now fails on every rx cycle in which the MAC has a beat and rx_tready is
low (it failed only past 16 cycles in a row). Seven faults are mended at
1bfe14f. This host was new again, so nothing of runs 28 and 29 remained,
and the new RTL went through synthesis and placement only, to judge its
timing.

Bench
-----

The new tests at 07e2cb3 (the testbench built by Verilator at -O0) and at
1bfe14f (``signoff run --only lock,design,bench``, -j 4):

.. list-table::
   :header-rows: 1

   * - Test (run)
     - 07e2cb3
     - 1bfe14f
   * - 60-byte frames, 1 to 6 payload bytes, two and one connection per
       port (workload)
     - 356 and 352 stalled rx cycles, 8.05 core cycles a segment
     - no stall, 6.56 core cycles a segment
   * - closing hole at full load, S3 (workload)
     - rx_a_tready low 34, 32, 32 cycles
     - 35, 35, 32 cycles (open)
   * - walk queue full, latency 4 and 200, requests held (isolated)
     - 3 losses; flood 2, 6, 8 losses
     - no loss
   * - egress and park backpressure behind a replay (backpressure)
     - 127 and 87 losses
     - no loss
   * - retransmission covering a parked run (reorder)
     - 7 and 8 frames never left
     - every frame
   * - takeover of an index with an open frame (resync)
     - the old packet continued, once as one good frame of two connections
     - the old frame ends with abort
   * - tiny interleaved segments (hunt)
     - none of eight connections locked
     - every connection locks
   * - ring read with core reset swept across its acknowledge (resets)
     - value or 0 (a zero-delay run cannot show the hazard)
     - value or 0
   * - error recovery after a MAC error (errors)
     - frame F lost, or the frame open at the error
     - the same; at e887e9a F is continued, and the closing-error cases
       still fail (open)

At 1bfe14f ten runs pass and two fail, workload (S3 only) and errors
(error recovery only). The twelve runs take 8.9 s of simulation in the
command's build. At e887e9a the commit point of a segment whose error cuts
a frame before its length is known moves E back to ``keep_from`` when the
frame's SOF word lies in the errored part, and the errors run then fails
only on the four closing-error cases (5.6 s of simulation for all twelve
runs).

A mend of the closing-error cases was tried and not taken: the walk of a
closing forward is queued by a commit op at the segment's clean end. It
passes those cases, but the directed case
``model_loss_after_forward`` then loses a connection. The port's next
header, taken as soon as the commit op passes and before any replay of the
closed run, covers that run and the next open one, takes the clip rule and
loses bytes that are never sent again (26 frames never left). For S3, a
priority of the replay on the frame path cannot keep the ready up: the
replayed segment needs 46 cycles at one beat a cycle and port A's FIFO
covers about 36, so the mend is a hole-stage rule.

With the RTL's ``RESYNC_CHECKS`` default set to 4 in a copy, eleven of the
twelve runs fail, at 07e2cb3 as at 1bfe14f, because the bench expects a new
connection to lock on its first header, which holds only with eight checks.

Both Murphi models pass on the merged rules (``make model``): the message
model 80,518 states in 53 s, the pipeline model 3,481,730 states in 116 s.

Placement trial
---------------

``make place THREADS=8`` from an empty build folder, once at 2378e66 (the
frame path, register and port-hold mends) and once at 1bfe14f (all seven),
with the flow of 07e2cb3:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 21 (28e8814)
     - 2378e66
     - 1bfe14f
   * - synthesis area (um²)
     - 20,878.7
     - 21,030.8
     - 21,047.3
   * - synthesized cells
     - 156,768
     -
     - 158,604
   * - placed WNS at SS (ps)
     - -33.7
     - -13.5
     - -17.9
   * - placed TNS (ps)
     - -3,763.3
     - -125.8
     - -213.8
   * - utilization
     - 52%
     - 52%
     - 52%
   * - core chain flops
     - 25,274
     - 25,291
     - 25,385

The worst core_clk endpoints after detailed placement at 1bfe14f
(``logs/3_4_placed.log``) include the new acceptance logic of the engine:

.. code-block:: text

   frame_path/assemble.in_data[200]$_DFF_P_/D   950.0  967.9  -17.9 (VIOLATED)
   engine_gate.gate/ENA                         934.5  951.2  -16.7 (VIOLATED)
   engine/repair_pending[0]$_SDFFE_PP0P_/D      971.1  987.5  -16.4 (VIOLATED)
   engine/open_decided[1]$_SDFFE_PP0P_/D        970.3  983.8  -13.6 (VIOLATED)
   engine/records_stage[84]$_DFF_P_/D           968.4  981.9  -13.5 (VIOLATED)

Placed slack is within the range that the tree stage's and the global
route's setup repair closed on earlier RTL (run 22: -33.7 ps placed, -3.4 ps
after global routing), so the mends need no timing rework before layout.

The tree, global and detailed routing, the ECO stages and the sign-off
command's layout checks did not run on this RTL.

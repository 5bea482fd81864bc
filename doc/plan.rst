=====================================
Cartagena-RSM block specification
=====================================

Cartagena-RSM reassembles the FCIP tunnels carried over one 100GbE link, both
directions at once. Each direction enters from its MAC as 128-bit AXI4-Stream
on its own recovered clock, crosses into ``core_clk`` and is parsed and hashed
to a connection. One core pipeline classifies every TCP segment against the
state of its connection, forwards in-order payload through the frame
resynchronizer, and parks early segments in an external buffer manager until
the hole in front of them closes. FC frames leave on one 256-bit stream. The
ASIC carries four instances. The block is implemented flat, as one level named
``cartagena_rsm``, in ASAP7.

The ports and registers are specified in :doc:`interface`, and the rules that
the surrounding chip must keep are in :doc:`integration`.

Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Clocks
   * - ``core_clk``
     - 1.024 ns
     - analyzer PLL
     - everything after the ingress FIFO write side, the six SRAMs,
       configuration and counters
   * - ``rx_a_clk``, ``rx_b_clk``
     - 1.28 ns
     - recovered line clocks
     - MAC capture, 128-to-256 widening, FIFO write side
   * - ``ring_clk``
     - 10 ns
     - ring master
     - register ring node
   * - ``test_clk``
     - 10 ns
     - tester, shift mode only
     - every flop

The four functional clocks are asynchronous to each other. In mode ``func``
the four clocks run. In mode ``shift`` the chip's clock controller applies
``test_clk`` in phase to all four clock ports, ``scan_en`` is 1 and the resets
are held inactive, so the block contains no clock multiplexer.

Every crossing goes through a two-flop synchronizer (``rsm_sync``,
``rsm_reset_sync``) or a Gray-coded FIFO pointer, or carries data that is held
stable while a synchronized handshake qualifies it. In the constraints each
crossing is bounded by ``set_max_delay -ignore_clock_latency`` of one core
period together with ``set_false_path -hold``.

Resets
======

Each domain has its own asynchronous active-low reset port: ``core_rst_n``,
``rx_a_rst_n``, ``rx_b_rst_n`` and ``ring_rst_n``. Each is synchronized in the
domain that uses it and then acts as a synchronous reset, because the kit's
scan flops have no asynchronous reset. In every domain the synchronized reset
first drops the readies of that side, and the logic behind them enters reset a
fixed number of cycles later, so that no transfer is accepted by logic in
reset. The readies rise only after all the logic behind them is out of reset.

Core reset
   ``core_rst_n`` passes a two-flop synchronizer, and one register behind it
   gives ``core_hold``. Every unit that drives a ready or valid registers its
   own copy of ``core_hold`` on the ungated clock from the same input, so the
   copies change at the same edge and no ready waits for a net across the
   block. ``core_hold`` drops the readies toward the sources and
   the valids toward other units in the same cycle, and the registered port
   outputs one cycle later. The rx side of each port sees ``core_rst_n``
   through a synchronizer of its own, where it drops ``rx_x_tready`` and
   holds the FIFO write side in reset. ``core_reset``, which resets the core
   logic, follows the synchronized reset by 8 core cycles, which covers the
   rx side (:ref:`ingress-resets`). After ``core_reset`` ends, the connection
   engine clears every word of the six SRAMs in a 256-cycle sweep.
   ``core_hold`` stays asserted until the cycle after the sweep ends, so the
   three readies, ``egress_tvalid``, ``park_tvalid`` and ``replay_req_valid``
   stay 0 until then. Configuration returns to its reset values and the
   counters to zero.

   In the counts below, edge 1 is the first rising edge of ``core_clk`` at
   which the synchronizer samples the new level of ``core_rst_n``, low for
   the fall and high for the rise. When the change lies inside the setup
   window of that edge, every count is one edge later.

   .. list-table:: Core side, from the fall and the rise of ``core_rst_n``
      :header-rows: 1

      * - Edge of ``core_clk``
        - Event
      * - 2
        - synchronized reset high
      * - 3
        - ``core_hold`` high, so the last header, payload beat and frame
          beat between units move at this edge
      * - 4
        - ``replay_tready``, ``replay_req_valid``, ``park_tvalid`` and
          ``egress_tvalid`` low, the last replay beat being taken at this
          edge
      * - 10
        - ``core_reset`` high
      * - 268 after the rise
        - ``replay_tready`` high, and the read-side flag of each ingress unit

rx reset (port A or B alone)
   The MAC side and FIFO write side of that port reset. The core side sees
   the reset through a synchronizer, flushes the FIFO read side and ends a
   segment of that port that is in flight with its error flag, so that the
   segment commits nothing and an FC frame already started on egress ends with
   the abort flag. ``rx_x_tready`` stays 0 until both FIFO sides are empty and
   out of reset.

Ring reset
   The ring node resets and drives ``ring_out_valid`` 0. Configuration and
   counters live in the core domain and keep their values. The ring-to-core
   link is a four-phase level handshake whose reset value is idle on both
   sides, so a reset of either side never creates or repeats a request.

The count from each reset assertion to the fall of each ready is given with
the unit that owns the ready, in :ref:`ingress-resets` and
:ref:`registers-resets`.

Data flow
=========

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Contents
   * - ingress (two copies)
     - rx_x, core
     - MAC capture, widening, 8-entry asynchronous FIFO, Ethernet, IPv4 and
       TCP parse, FCIP port match, connection hash, byte rotation of the
       payload to stream lanes
   * - merge
     - core
     - segment arbitration to the engine, one data queue per source, routing
       of each beat to the frame path, the park output or nowhere
   * - connection engine
     - core
     - state banks, in-flight table, classification, hole banks, descriptor
       banks, free-handle bitmaps, replay walker, SRAM sweep
   * - frame path
     - core
     - connection slots, FCIP header check and hunt, FC CRC-32, rotation
       to egress lanes, one partial egress word per source, egress queue
   * - park output and replay port
     - core
     - park stream formatting, replay requests and replay stream input
   * - registers
     - ring, core
     - ring node, configuration and 32-bit counters

Every payload beat inside the core is stream-aligned: byte lane *i* of a beat
holds the stream byte whose TCP sequence number is *i* modulo 32. The ingress
rotates each segment's payload once, by (sequence number minus the payload's
offset in the packet) modulo 32, before the segment is classified. Parked
payload keeps this alignment through the buffer manager, so a replayed segment
needs no rotation, and the trimming of duplicate bytes is a mask on the keep
bits.

A segment's header goes to the connection engine as soon as the TCP header
has been parsed. Its payload beats wait in the data queue of their source
until the engine's decision for the segment arrives, and pass straight on when
it is already there. The decision names what to keep (a byte range of the
stream) and where it goes: forward, park or drop. Forwarded beats go to the
frame path, parked beats to the park output, and a port's park beat and the
replay source's frame beat can pass in the same cycle. The sources
interleave per beat, because each port delivers only 0.4 beat per core cycle
and a merge that passed whole segments would starve the other port. The
frame path therefore keeps the state of each connection in a slot of its own
while its segments pass. Forwarded segments of one connection leave in the
order of their decisions and never overlap across sources.

The units are specified in the following sections.

.. include:: spec/ingress.rst

.. include:: spec/merge.rst

.. include:: spec/engine.rst

.. include:: spec/frame.rst

.. include:: spec/model_check.rst

Memories
========

.. list-table::
   :header-rows: 1

   * - Bank
     - Macro
     - Count
     - Size (um)
     - Contents
   * - state A, B
     - fakeram_256x128
     - 2
     - 16.72 x 84.0
     - one state word per connection index of the port
   * - holes A, B
     - fakeram7_256x256
     - 2
     - 33.25 x 84.0
     - four hole records per connection index of the port
   * - descriptors A, B
     - fakeram_256x64
     - 2
     - 16.72 x 42.0
     - one descriptor per park handle of the port

The macro area is 9,799 um². The connection index is {port, hash}, so each
port owns one bank of each pair. Every SRAM sits behind a wrapper
(``rsm_sram_256x128``, ``rsm_sram_256x256``, ``rsm_sram_256x64``) whose input
registers are placed beside the macro and whose own clock gate, enabled by
the registered request, gives the macro exactly the edge after its inputs
load. Read data is used only in the cycle after that edge. The project keeps
its own behavioural model of each macro, because the kit's model returns
unknown data when ``ce_in`` is low and ORs each write into the old word; in
the project's model a write replaces the word, a read during a write returns
the old word, and read data holds until the next access.

The macros have a typical Liberty view only, so they are derated by 10% at
every corner. Read data arrives 218 ps after the macro's clock edge, 240 ps
with the derate, which leaves about 700 ps of the classify cycle for the
compare and select that follow.

Latency
=======

In-order latency is counted for each byte, from the ingress FIFO read of the
256-bit word that carries it to the egress beat that carries it. The figure is
the largest over a run.

The first bytes of a segment wait in the data queue for its decision, so the
header path sets the figure. The table gives the cycle of each step for a
segment whose TCP header is completed by the word read in cycle *r*, with no
other traffic, from the figures in the unit sections.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycle
   * - header valid at the ingress output
     - *r* + 2
   * - header in the merge's segment register
     - *r* + 3
   * - header accepted at the start of an engine slot
     - *r* + 3 or *r* + 4
   * - decision
     - acceptance + 5
   * - first beat in the merge's frame register
     - decision + 2
   * - first egress beat
     - frame register + 5

The bytes of word *r* therefore reach egress in cycle *r* + 15 or *r* + 16,
and one cycle later when they end in a partial egress word that the next
beat of the segment completes, 17 cycles at most against the 20 that the
specification allows. A later word of the segment, whose decision is already
known, takes 9 cycles from its read to egress: 2 in the ingress, 2 in the
merge and 5 in the frame path.

The testbench cannot see the FIFO read, so it starts each byte's count at the
MAC beat that completes its word plus the smallest crossing latency, 2 core
cycles, which is the earliest the read can happen. The figure is therefore
the core cycles from that MAC beat to the egress beat, less 2, and it is never
less than the count from the FIFO read itself. A word is read 4 to 5 core
cycles after the MAC beat that completed it, because the beat first passes
the input register, the skid buffer and the widener on ``rx_x_clk`` into the
FIFO entry, and the write pointer then passes its two-flop synchronizer into
``core_clk``. The bound therefore exceeds the count from the FIFO read by 2
to 3 cycles. A probe bound into each ingress records the FIFO read handshake,
so that the same latency run also counts each byte from its own read. Only
``make bench_extra`` builds it, because the sign-off bench may not reach
inside the block.

Throughput
==========

One beat per cycle on the frame path and one segment every two cycles in the
connection engine, also for back-to-back segments of one connection. Both
100 Gb/s directions need 0.4 beat per cycle each, so the replay source gets
the remaining 0.2 of the frame path at full load, and its park traffic does
not compete with it because the park path is separate.

Floorplan
=========

The core is sized for 52% utilization, standard cells plus macros over the
core area, with a width to height ratio of 1.2 to 1. The first estimate
assumed about 15,000 flops and 35,000 other cells. The outline was sized on
the netlist of run 13 (RTL of fd68a30), with about 156,000 cells at
synthesis, and a standard-cell area that grows by a factor of 1.23 from
synthesis through scan, repair and placement, so the core is 276.48 x
231.12 um (63,900 um²). With a 2.16 um margin on each side the die is
280.80 x 235.44 um (66,112 um²), and the outline is frozen at that die. The
current RTL is larger, so its placed utilization in that outline is over
the target, which is an open item.

The macros stand in one band along the north edge, flush with it, in R0
orientation, so that every pin faces west into a channel of logic. From west
to east: state A, state B, holes A, holes B, and the two descriptor banks
stacked in one column. Each macro has a channel of 12 to 15 um on its pin
side for its wrapper flops. The band is 84 um high and about 117 um of macros
plus 65 um of channels wide, so the north-east corner stays free for the ring
node and the counters. Logic takes the band of about 87 um below the macros:
ingress A and B on the west edge (A above B), the merge and the connection
engine west of centre under the state banks, the hole logic and the park
output at the centre under the hole and descriptor banks and above the park
and replay pins, and the frame path and egress toward the east edge.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
   * - ``rx_a_*``, ``rx_b_*``, ``rx_a_clk``, ``rx_b_clk`` and their resets
     - west, A above B
   * - ``egress_*``
     - east
   * - ``park_*``, ``replay_*``, ``core_clk``, ``core_rst_n``
     - south, the clock at the centre
   * - ``ring_*``, ``ring_clk``, ``ring_rst_n``, ``scan_*``
     - north, on the free stretches beside the macros

Signals are routed on M2 to M7 and clocks on M4 to M7, with M1 left to the
cells. The macros block M1 to M4, so signals may cross them on M5 to M7.

Clock tree
==========

``core_clk`` enters at the centre of the south edge. One root clock gate for
each unit is driven from the top of the tree, so that with the links quiet
the gated subtrees stop. Each root gate is placed at the middle of the
cells that it clocks, so the long wire to its unit is repeated ahead of the
gate. The synchronizers, the valid and ready flags of the replay and tready
ports, the reset control and the logic that computes the gate enables stay
on the ungated branch. The wide registers of the rx side (input registers,
skid buffer, widener and FIFO entries) sit behind one gate on ``rx_x_clk``
in each port, opened by the rx valid and the write activity, and the replay
port's wide registers behind its own root gate, opened by ``replay_tvalid``
and its activity. A unit's root enable is its own activity, or its wake-up
condition (an input valid, or the FIFO's synchronized write pointer ahead of
its read pointer), or ``core_hold``, so that a quiet unit always wakes for
traffic, a ring access, a reset or the sweep.

Leaf clock gates come from register enables in synthesis. Each is split by
location into copies that drive up to 12 flops without a buffer below them,
ICGx4 below six flops and ICGx5 from six. Root gates and the SRAMs' gates
are ICGx8DC. Each SRAM's own gate sits beside its wrapper on the same
root-gated branch as the registers that drive the macro's inputs. The macro
clock pins are taken off the tree builder's macro tree and attached to the
register tree after it is built, so that the macro and its input registers
see nearly the same latency, and hold at the fast corner is repaired with
margin.

Clock buffers and gates are SLVT. Clock wires are estimated on M5 in every
stage.

.. list-table:: Insertion delay budget at the slow corner
   :header-rows: 1

   * - Stage
     - ps
   * - tree from the port to the root gates
     - 100
   * - root gate
     - 25
   * - tree from the root gates to the leaf gates
     - 160
   * - leaf gate
     - 30
   * - sum
     - 315
   * - with the 5% late derate
     - 331

The specification allows 350 ps of insertion delay and 80 ps of skew in each
domain. Skew is trimmed after the tree by buffers on the early branches.
``rx_a_clk`` and ``rx_b_clk`` enter on the west edge beside their ports, and
``ring_clk`` on the north edge.

Power
=====

The grid has M1 and M2 rails, M5 and M6 straps across the core and over the
macros (joined to their M4 straps), and M7 straps that carry the block's
supply pins. Static IR drop is judged with the macros at 4, 2.5 and 1.5 mW
for the 256x256, 256x128 and 256x64 banks, against 3% of the supply for each
rail. Idle standard-cell power with the links quiet must stay at or below 15%
of full load, which the root clock gates provide.

Scan
====

The block is full scan. Synthesis maps every flop to a plain flop, and a
script swaps them to SDFH after the floorplan and stitches them by location
after global placement into 24 chains. Each chain stays inside one clock
domain, so no chain hops between domains and no lockup latch is needed. The
chains are shared out between the domains by flop count, each further chain
going to the domain whose chains are then longest:

.. list-table::
   :header-rows: 1

   * - Domain
     - Flops
     - Chains
     - Flops per chain
   * - ``core_clk``
     - 28,301
     - 19
     - 1,489 or 1,490
   * - ``rx_a_clk``, ``rx_b_clk``
     - 2,696 each
     - 2 each
     - 1,348
   * - ``ring_clk``
     - 124
     - 1
     - 124

A chain may hold at most 1,400 flops, which leaves the rx domains about 4%
for netlist changes. The shift of one pattern then takes at most 1,400
cycles of ``test_clk``, 14.0 µs at 100 MHz, the unload of each pattern
overlapping the load of the next. The core_clk chains of the present RTL
(run 36) exceed the limit by 90 flops and take 14.9 µs, and 24 chains
cannot hold its 33,817 flops at 1,400 or fewer. This is an open item.

Every chain ends on a register that the reset sets, so that ``scan_out`` is
known once the reset has acted, and no chain ends on the first stage of a
synchronizer. Every clock gate takes ``scan_en`` on its test enable.

Once the clock tree is built, and before hold repair, the chains are
stitched again in clock order. Within each domain the flops are grouped by
the leaf clock net that drives them (a leaf clock gate or a clock buffer),
the groups are cut into strips of equal flop count from west to east and
ordered along each strip by position, and consecutive flops of a chain
share their leaf net wherever a group allows. Each chain keeps its scan
ports and its last register. A hop between two leaf nets carries their skew
and the derates of the clock paths after their common point into its hold
check, which a flop's own clock-to-output delay at the fast corner does not
cover.

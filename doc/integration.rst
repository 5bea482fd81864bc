==============================
Cartagena-RSM integration notes
==============================

These are the rules that the chip around each of its four Cartagena-RSM
instances must keep.

Clocks
======

``core_clk`` comes from the analyzer PLL on the 156.25 MHz line reference at
976.5625 MHz. ``rx_a_clk`` and ``rx_b_clk`` are the MACs' recovered clocks at
781.25 MHz and ``ring_clk`` is the ring master's 100 MHz clock. The four are
asynchronous to each other, and the block times no path between them.

In scan shift the chip's clock controller drives ``test_clk`` (100 MHz) in
phase into all four clock ports of the block, holds ``scan_en`` at 1 and holds
all four resets inactive. The block has no clock multiplexer of its own. The
24 chains each stay inside one functional clock domain, so the shift timing
depends on the four clock ports being driven from one point with matched
insertion up to the block's pins.

Resets
======

Each reset may be asserted at any time, for at least two cycles of its own
clock, while that clock runs; each is synchronized inside the block. The
buffer manager must share ``core_rst_n`` with the block, because a core reset
clears every connection, hole record and handle: nothing parked survives it.
After a core reset the block needs 8 + 256 core cycles and the synchronizer
delays before ``rx_a_tready``, ``rx_b_tready`` and ``replay_tready`` rise.

Each MAC must be reset together with its ``rx_x_rst_n``, so that its first
beat after an rx reset starts a new Ethernet frame. After a core reset alone
the block discards the rest of a frame that was cut, up to its tlast.

Buffer manager
==============

The buffer manager stores each parked segment under its handle, as the park
stream delivers it, and drops a segment whose last beat carries the error bit.
It returns segments on the replay stream in the order of the requests, each
as one packet with the parked tuser echoed on every beat. The block assumes a
request-to-data latency of about six cycles for full replay throughput; a
longer latency lowers the replay rate but is otherwise harmless.

Egress
======

The exchange context lookup behind the egress port receives FC frames
interleaved per beat by ``egress_tid`` (AXI4-Stream TID interleaving). It must
reassemble per tid, must accept a beat of a frame that does not start at lane
0 when the frame spans TCP segments, and must discard a frame whose tlast beat
has the abort flag.

Register ring
=============

The four instances sit on one 16-bit ring in series; the ring frame format and
node addressing are given in :doc:`interface`.

Physical
========

The block's supply pins are M7 straps. Signals use M1 to M7, and the block's
pins are on the edges named in :doc:`plan`. The static IR drop inside the
block is held to 3% of the supply for each rail; the chip's grid above M7 has
its own share of the drop, which adds to the block's.

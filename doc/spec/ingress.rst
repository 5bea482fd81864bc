Ingress
=======

Each MAC port has its own ingress unit (``rsm_ingress``, parameter ``PORT``
0 for port A and 1 for port B). The rx side runs on the port's recovered
clock. It registers the MAC stream, widens it from 128 to 256 bits and writes
it into an 8-entry asynchronous FIFO. The core side reads the FIFO on
``core_clk``, parses the Ethernet, IPv4 and TCP headers, hashes the
connection and sends one header and the stream-aligned payload beats for
every FCIP segment. Every other packet is dropped whole and counted.

.. list-table:: Modules
   :header-rows: 1

   * - Module
     - Clock
     - Contents
   * - ``rsm_ingress_rx``
     - ``rx_clk``
     - reset synchronizers, capture clock gate, input registers, ready, skid
       buffer, widening, FIFO write control
   * - ``rsm_async_fifo``
     - both
     - 8 entries of 264 bits in flops, Gray-coded pointers through
       ``rsm_sync``
   * - ``rsm_parser``
     - ``core_clk``
     - FIFO read, header fields, packet checks, header register
   * - ``rsm_hash``
     - ``core_clk``
     - connection hash, combinational
   * - ``rsm_aligner``
     - ``core_clk``
     - rotation to stream lanes, beat count, payload register
   * - ``rsm_ingress``
     - both
     - rx reset synchronizer and read-side state on ``core_clk_free``,
       events, clock enable

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``rx_clk``, ``rx_rst_n``
     - in
     - 1
     -
     - the port's recovered clock and its asynchronous active-low reset
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset as it enters the block, synchronized on the rx side
   * - ``core_clk_free``
     - in
     - 1
     -
     - ungated core clock, for the synchronizers and the wake-up logic
   * - ``core_clk``
     - in
     - 1
     -
     - core clock behind the unit's root clock gate
   * - ``test_enable``
     - in
     - 1
     -
     - scan enable, the test enable of the capture clock gate
   * - ``core_hold_next``, ``core_reset``
     - in
     - 1
     - core_clk
     - core reset phases from the reset control, ``core_hold`` before its
       register
   * - ``fcip_port``
     - in
     - 16
     - core_clk
     - TCP port of FCIP
   * - ``rx_tdata`` … ``rx_tready``
     - in, out
     - 128, 16, 1, 1, 1, 1
     - rx_clk
     - MAC stream, as on the block's ``rx_x_*`` ports
   * - ``header_valid``, ``header_ready``, ``header``
     - out, in, out
     - 1, 1, ``segment_t``
     - core_clk
     - one header for each segment
   * - ``payload_valid``, ``payload_ready``, ``payload``
     - out, in, out
     - 1, 1, ``beat_t``
     - core_clk
     - stream-aligned payload beats
   * - ``clock_enable``
     - out
     - 1
     - core_clk_free
     - enable of the unit's root clock gate
   * - ``events``
     - out
     - 3
     - core_clk
     - one-cycle event pulses

rx side
-------

Every MAC input is registered first. A beat is taken when ``rx_tvalid`` and
``rx_tready`` are both high at a rising edge of ``rx_clk``. ``rx_tkeep`` must be
all ones on every beat but the last, and contiguous from lane 0 on the last.
A last beat with ``rx_tkeep`` 0 is allowed and adds no byte. ``rx_tuser`` is
read on the last beat only.

``rx_tready`` is driven from a flop. A two-entry skid buffer sits behind the
input register. The skid buffer keeps its occupancy in a 2-bit count and,
beside it, in a flag that selects the head for the widener. Ready is high in a
cycle only if, after that cycle, at most one beat can be waiting in the input
register and the skid buffer, so the two beats that can still arrive after
ready falls always fit.

The widener pairs beats into 256-bit words, the first beat of a packet in
the lower half. A packet that ends in a lower half gives a word whose upper
half is empty. Each word is written into the FIFO in the cycle in which its
second beat, or its only beat, leaves the skid buffer, unless the FIFO is
full as seen by the write side. A full FIFO stops the widener, and the skid
buffer then fills and ready falls.

.. list-table:: FIFO word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 255:0
     - data
     - packet bytes 32\ *w* to 32\ *w* + 31 of word *w*, byte *i* at lane *i*
   * - 261:256
     - count
     - bytes present (0 to 32), below 32 only on a packet's last word
   * - 262
     - last
     - last word of the packet
   * - 263
     - error
     - ``rx_tuser`` of the packet's last beat, meaningful on the last word

The FIFO keeps its entries in flops. Each entry is loaded under its own
enable, the write enable and one bit of a one-hot copy of the write pointer.
The write pointer and the read pointer are 4-bit Gray codes, each passed
through a two-flop ``rsm_sync`` into the other clock domain. The write pointer
is synchronized on ``core_clk_free``, so the core side sees new words while
its clock is stopped.

The wide rx-side registers (the input data, keep, last and user registers,
the skid buffer, the lower half of the widener and the FIFO entries) run on
``rx_clk`` behind one clock gate (``rsm_clock_gate``), which is enabled
while ``rx_tvalid`` and ``rx_tready`` are both high, while the input
register holds a beat or while the skid buffer is not empty. Every load of
those registers falls in such a cycle. The valid and ready flags, the skid
count, the widener's state, the write pointers and the synchronizers run on
the ungated ``rx_clk``, so a quiet link leaves 39 flops of each port
clocked.

At line rate, with ``rx_tvalid`` high in every cycle, ``rx_tready`` never
falls, also with 60-byte frames back to back on both ports, whatever the phase
of the two rx clocks and however many connections of a port take turns. Such
a frame takes 6.56 core cycles on the line, and a port with headers waiting is
served every four or six cycles (:doc:`engine`, Live segments of a port), so a
slot lost to the other port is made up within the next frames. The engine's
in-flight table has an entry for every segment that the two ports bring while
an entry turns over (:doc:`engine`, Forwarding). When the core side stops
taking beats, ready falls 17 or 18 beats later (about 23 ns at a beat per
cycle).

Core side
---------

The core side is a two-stage pipeline. In the read stage a word leaves the
FIFO into the word register, and the TCP header position, the IP addresses
and the TCP fields are captured from it at the same edge. The comparison of
the TCP ports with ``fcip_port`` and the rotation are captured with the TCP
fields, the rotation with a copy for each of 16 groups of the aligner's
window bytes, together with the carry out of *P*'s lane and *R*, which tells
whether the first beat is formed with *P*'s own word or the next one. The
check of *L* is made when word 0 leaves the word register, for each of the 16
values of the data offset, and the TCP word selects its result. Whether a
word lies before or at the IP end is found as the word is read, from the IP
end of word 0 if that leaves the word register in the same cycle. In the
second stage the packet checks, the hash and the beat range are computed
from the word register and the captured fields, and the header register and
the payload register load at its end. At most one word is read in each core
cycle.

``fcip_port`` comes from the register unit across the block, so each ingress
unit registers it on ``core_clk_free`` as it enters. A new port number
applies to the TCP words read from the core cycle after it reaches the
unit's input.

The positions below are packet byte offsets, counted from the first byte of
the destination MAC address.

.. list-table:: Header fields
   :header-rows: 1

   * - Symbol
     - Value
     - Taken from
   * - *E*
     - 18 when bytes 12 and 13 are 0x81 0x00, else 14
     - word 0
   * - ether type
     - bytes *E* − 2 and *E* − 1
     - word 0
   * - version, IHL
     - byte *E*
     - word 0
   * - total length
     - bytes *E* + 2 and *E* + 3
     - word 0
   * - flags, fragment offset
     - bytes *E* + 6 and *E* + 7
     - word 0
   * - protocol
     - byte *E* + 9
     - word 0
   * - source and destination IP
     - bytes *E* + 12 to *E* + 19
     - words 0 and 1
   * - *T*
     - *E* + 4 · IHL, the first TCP byte (34 to 78)
     -
   * - ports, sequence number
     - bytes *T* to *T* + 7
     - TCP word
   * - data offset
     - upper half of byte *T* + 12
     - TCP word
   * - *P*
     - *T* + 4 · data offset, the first payload byte
     -
   * - *L*
     - total length − 4 · IHL − 4 · data offset, the payload length
     -
   * - IP end
     - *E* + total length, the first byte past the IP packet
     -

The TCP word is the word that holds byte *T* + 12: word 1 when *T* is 51 or
less, word 2 otherwise (an IP header of 36 bytes or more with a tag, 40 or
more without). IP header and TCP checksums are not checked.

Packet checks
~~~~~~~~~~~~~

A packet gives exactly one of three outcomes. The checks are applied in the
order of the table, and the first that applies decides.

.. list-table::
   :header-rows: 1

   * - Condition
     - Outcome
   * - the packet has one word and fewer than *E* + 10 bytes (24, or 28 with
       a tag)
     - error
   * - ether type not 0x0800, version not 4, IHL below 5, MF flag set,
       fragment offset not 0, or protocol not 6
     - dropped
   * - the packet ends before byte *T* + 12
     - error
   * - data offset below 5, neither TCP port equal to ``fcip_port``, or *L*
       outside 1 to 16383
     - dropped
   * - otherwise
     - segment

A dropped packet and a packet in error produce no output. Bytes 0 to 11
are not checked, and an outer tag other than 0x8100 makes the packet a
dropped one through its ether type.

Header
~~~~~~

The header of a segment is loaded in the second stage of the TCP word.

.. list-table::
   :header-rows: 1

   * - Field
     - Value
   * - ``source``
     - ``PORT`` (``SOURCE_A`` or ``SOURCE_B``)
   * - ``port``
     - ``PORT``
   * - ``index``
     - *h*\ [7:0]
   * - ``signature``
     - *h*\ [31:8]
   * - ``sequence_number``
     - TCP sequence number
   * - ``length``
     - *L*
   * - ``handle``
     - 0

*h* is the CRC-32 of zlib (reflected polynomial 0xEDB88320, initial value
and final inversion 0xFFFFFFFF) over the 12 bytes source IP, destination IP,
source port and destination port in packet order, which is
``zlib.crc32(packet[E+12:E+20] + packet[T:T+4])``.

Payload
~~~~~~~

The payload bytes are packet bytes *P* to *P* + *L* − 1. Payload byte *i*
has stream position *S* + *i*, where *S* is the sequence number, and goes to
lane (*S* + *i*) mod 32. A segment has exactly
*N* = ⌈((*S* mod 32) + *L*) / 32⌉ beats. Beat *k* (from 0) covers the stream
positions 32 · ⌊*S* / 32⌋ + 32\ *k* to 32 · ⌊*S* / 32⌋ + 32\ *k* + 31, its lane
*j* holding the byte at the first of these positions plus *j*. Its keep bit
*j* is 1 when that position belongs to the segment and the packet contains
the byte. Lanes with keep 0 are unspecified. ``last`` is 1 on beat *N* − 1
only.

``error`` is 0 on every beat but the last. On the last beat it is 1 when the
MAC flagged the packet (``rx_tuser`` on its last beat), when the packet ends
before the IP end (truncation), or when an rx reset cut the packet. A
truncated or cut segment keeps its *N* beats, the missing bytes having keep
0. Bytes at or past the IP end, such as Ethernet padding, are never sent.

The rotation *R* = (*S* − *P*) mod 32 is constant for a segment. The beat
formed with packet word *w* covers packet bytes 32\ *w* − *R* to
32\ *w* + 31 − *R*, so every beat takes its lanes from at most two
consecutive words. After the packet's last word the aligner forms the
remaining beats on its own, one per cycle, from the last word and then from
nothing.

The header of a segment is taken before its first beat is offered:
``payload_valid`` for the first beat rises at the earliest in the cycle after
the one in which the header was taken. The last beat is offered only once
the packet's last word has been read, because that word carries the MAC
error.

A skid register sits beside the payload register. The aligner forms a beat,
and the parser hands over a word, only in a cycle that starts with the skid
register empty and no beat held back, so ``payload_ready`` never reaches the
parser or the aligner's stepping. A beat formed while the payload register
holds a beat that is not taken goes into the skid register, and it moves to
the payload register when that beat is taken. A beat held back for its
header or for the packet's last word is always the newest, and it is not
offered until released. Each of the eight groups of the payload register's
290 bits, with the matching group of the skid register, has its own
registered copies of the occupied, offered and skid flags, so
``payload_ready`` meets one gate per group and no flag selects or enables
more than one group. The skid register adds no
cycle, because it stays empty while the outputs are taken at once.

Timing
------

Cycle *r* is the core cycle in which a word is read from the FIFO. Every
figure below assumes that the outputs are taken at once and that no earlier
beat is waiting.

.. list-table::
   :header-rows: 1

   * - Output
     - First cycle in which it is valid
   * - header
     - *r* + 2, *r* being the read of the TCP word
   * - beat formed from two words
     - *r* + 2, *r* being the read of the later word
   * - beat formed after the packet's last word
     - *r* + 3, *r* being the read of the last word
   * - first beat of a segment
     - as above, and not before the cycle after the header is taken
   * - last beat, when bytes follow the IP end
     - *r* + 2, *r* being the read of the packet's last word

A first beat formed with the TCP word therefore appears in cycle *r* + 3
when the header is taken in cycle *r* + 2, and a beat behind it is delayed
by the same cycle.

A TCP word stays in the word register while the header register is full at
the start of the cycle, even when that header is taken in the same cycle, so
``header_ready`` reaches only the header's valid flag. A header taken in
cycle *t* lets the next TCP word pass in cycle *t* + 1 at the earliest, and
its header is valid from cycle *t* + 2. With 60-byte frames the next
packet's first word waits behind the segment's beat, which is held for its
header, so the next header is valid from cycle *t* + 3.

Across the FIFO, the core cycle in which a word is read begins at the
earliest one ``rx_clk`` period plus one ``core_clk`` period (2.30 ns) after
the rising edge of ``rx_clk`` that took the beat completing the word. When
the core side is waiting for the word, it begins at most 3.33 ns after that
edge.

The core side reads up to one word in every cycle. It spends one extra cycle
at the end of a segment whose last beat is formed after the last word, and
one for each beat that a truncated or cut segment still owes.

Events and clock enable
-----------------------

.. list-table::
   :header-rows: 1

   * - Bit
     - Event
     - Pulse
   * - 0
     - segment accepted
     - once for each header, in the first cycle in which the header is valid
   * - 1
     - packet dropped
     - once for each dropped packet, in the cycle after its checks are
       decided
   * - 2
     - packet in error
     - once for each packet in error and for each segment whose last beat
       has ``error`` 1, and once for each packet whose first word was read
       but whose checks were not yet decided when an rx reset cut it

Each pulse lasts one core cycle. Two error pulses that fall in the same
cycle leave one cycle apart.

``clock_enable`` is high while the FIFO is not empty (from the synchronized
write pointer), while a word is in the word register, while a packet is
between its first and last word or its checks are pending, while a segment
is in the aligner, while ``header_valid`` or ``payload_valid`` is high or a
beat waits in the payload register or the skid register, while the core side
sees an rx reset or its flush lasts, and while an event is pending.

.. _ingress-resets:

Resets
------

``rx_rst_n`` and ``core_rst_n`` each pass a two-flop ``rsm_reset_sync`` on
``rx_clk``, and ``rx_rst_n`` passes another on ``core_clk_free``. Each reset
must be held low for at least two cycles of its own clock while the clocks
run. In the counts below, edge 1 is the first rising edge of ``rx_clk`` at
which the synchronizer samples the low level of the reset, or for the rise
of ``rx_tready`` the high level of the read-side flag described below. When
the change falls inside the setup window of that edge, every count is one
edge later.

.. list-table:: rx side, from the fall of ``rx_rst_n`` or ``core_rst_n`` and
   from the rise of the read-side flag
   :header-rows: 1

   * - Edge of ``rx_clk``
     - Event
   * - 2
     - synchronized reset high
   * - 3
     - ``rx_tready`` low, the last beat being taken and the last FIFO word
       written at this edge at the latest
   * - 4
     - input register, skid buffer, widener and FIFO write pointer take
       their reset values
   * - 5 after the rise of the flag
     - ``rx_tready`` high, when the FIFO is empty as seen by the write side

The write side is held in reset while either synchronized reset is high and
while the core side's read-side flag, passed through ``rsm_sync`` into
``rx_clk``, is low. That flag is high when ``core_hold`` is low and the core
side neither sees an rx reset nor is in the flush that follows one. It is
registered on ``core_clk_free``. After either reset the flag is the last of
the three conditions to clear, and ``rx_tready`` rises only once it has
cleared and the FIFO is empty as seen by the write side, so no beat is taken
while either FIFO side is in reset or holds words from before the reset.

rx reset
   The rx side resets as above, and the words that the core side has not
   read are lost. The MAC must be reset with ``rx_rst_n``, so that its
   first beat after the reset starts a packet.
   The core side sees the reset two ``core_clk_free`` edges after the fall of
   ``rx_rst_n`` and flushes from then until 8 core cycles after its
   synchronized copy falls. During the flush it holds the read pointer at 0,
   reads no word and discards the word register. A segment whose header
   was loaded and whose last beat was not yet formed is completed with its
   *N* beats, keep 0 for the bytes not received, and ``error`` 1 on the last.
   A header or beat that is valid stays valid until it is taken. A last
   beat waiting for the packet's last word is released with ``error`` 1.
   The 8 extra cycles cover the crossing of the write pointer's reset value
   after a reset of two ``rx_clk`` cycles. ``rx_tready`` rises about 18 ns
   after ``rx_rst_n`` rises.

Core reset
   ``core_hold`` forces ``header_valid`` and ``payload_valid`` low, and the
   core side stops: it reads no word, starts no segment and drops nothing.
   ``core_reset`` then resets the read pointer, the pipeline, the header and
   payload registers and the events. On the rx side, ``rx_tready`` falls and
   the write side resets as in the table, through the rx side's own copy of
   ``core_rst_n``. The MAC is not reset, so the rest of a packet that it was
   sending is discarded up to its last beat when ready returns. Ready
   returns as in the table after the read-side flag rises, which follows
   the fall of ``core_hold`` at the end of the SRAM sweep.

``core_reset`` follows the synchronized core reset by 8 core cycles, which
covers the rx side with margin. The last FIFO word is written at rx edge 3,
or 4 with a late synchronizer, at most 5.12 ns after ``core_rst_n`` falls.
The reset control raises ``core_hold`` at core edge 3, one register after
its synchronizer, and ``core_reset`` at core edge 10, so the read side first
takes its reset at core edge 11, at least 10.24 ns after the fall. The core
side reads nothing while ``core_hold`` is high, so the write pointer's
return to 0 is never mistaken for new words.

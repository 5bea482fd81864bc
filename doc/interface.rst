=========================
Cartagena-RSM interfaces
=========================

Every port of ``cartagena_rsm`` is listed below. Every output is driven from a
flop, and every input goes first into a flop. ``egress_tready``,
``park_tready`` and ``replay_req_ready`` also load the output register of
their stream in the same cycle, and ``rx_x_tvalid`` and ``replay_tvalid``
also enable the clock gate of the registers that take their data. The streams
follow AXI4-Stream: a transfer happens in a cycle in which both tvalid and
tready are high, tvalid never waits for tready, and the payload holds while
tvalid is high and tready is low. Byte *i* of a beat is ``tdata[8*i+7:8*i]``
and is valid when ``tkeep[i]`` is 1. Multi-byte protocol fields are
big-endian in the byte stream.

Ports
=====

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 976.5625 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``rx_a_clk``, ``rx_b_clk``
     - in
     - 1
     -
     - recovered line clocks, 781.25 MHz
   * - ``rx_a_rst_n``, ``rx_b_rst_n``
     - in
     - 1
     - async
     - port resets, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 100 MHz
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``rx_x_tdata``
     - in
     - 128
     - rx_x_clk
     - Ethernet frame bytes, destination address first, without FCS
   * - ``rx_x_tkeep``
     - in
     - 16
     - rx_x_clk
     - byte enables, all ones except on the last beat, where they are
       contiguous from lane 0
   * - ``rx_x_tlast``
     - in
     - 1
     - rx_x_clk
     - last beat of the Ethernet frame
   * - ``rx_x_tuser``
     - in
     - 1
     - rx_x_clk
     - MAC error, read on the last beat
   * - ``rx_x_tvalid``, ``rx_x_tready``
     - in, out
     - 1
     - rx_x_clk
     - handshake
   * - ``egress_tdata``, ``egress_tkeep``
     - out
     - 256, 32
     - core_clk
     - FC frame bytes, frame byte *k* at lane *k* mod 32
   * - ``egress_tlast``
     - out
     - 1
     - core_clk
     - last beat of an FC frame (the EOF word)
   * - ``egress_tid``
     - out
     - 9
     - core_clk
     - connection {port, hash index}
   * - ``egress_tuser``
     - out
     - 4
     - core_clk
     - on the tlast beat: [0] FC CRC error, [1] header error, [2] abort,
       [3] replayed; 0 on other beats
   * - ``egress_tvalid``, ``egress_tready``
     - out, in
     - 1
     - core_clk
     - handshake
   * - ``park_tdata``, ``park_tkeep``
     - out
     - 256, 32
     - core_clk
     - parked payload, stream-aligned (lane = sequence number mod 32)
   * - ``park_tlast``
     - out
     - 1
     - core_clk
     - last beat of a parked segment
   * - ``park_tuser``
     - out
     - 65
     - core_clk
     - on every beat: [63:55] handle, [54:46] connection, [45:14] sequence
       number of the first parked byte, [13:0] parked length in bytes;
       [64] error, on the last beat
   * - ``park_tvalid``, ``park_tready``
     - out, in
     - 1
     - core_clk
     - handshake
   * - ``replay_req_handle``
     - out
     - 9
     - core_clk
     - handle {port, handle} whose segment is wanted back
   * - ``replay_req_valid``, ``replay_req_ready``
     - out, in
     - 1
     - core_clk
     - handshake
   * - ``replay_tdata``, ``replay_tkeep``, ``replay_tlast``
     - in
     - 256, 32, 1
     - core_clk
     - the parked segment, as it was parked
   * - ``replay_tuser``
     - in
     - 64
     - core_clk
     - park_tuser[63:0] of the segment, on every beat
   * - ``replay_tvalid``, ``replay_tready``
     - in, out
     - 1
     - core_clk
     - handshake
   * - ``ring_in_data``, ``ring_in_valid``
     - in
     - 16, 1
     - ring_clk
     - register ring from the previous node
   * - ``ring_out_data``, ``ring_out_valid``
     - out
     - 16, 1
     - ring_clk
     - register ring to the next node
   * - ``scan_en``
     - in
     - 1
     - test_clk
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 24, 24
     - test_clk
     - scan chain ends

Port timing
===========

The port budgets, and the clock arrival that they count from, are given in
:doc:`integration` (Port budgets). Every input is timed with a
BUFx4_ASAP7_75t_R driving it, and every output with a load of 5 fF.

MAC ports
=========

The block accepts Ethernet II frames with at most one 802.1Q tag. Of these it
takes IPv4 packets that are not fragments and carry TCP whose source or
destination port equals the configured FCIP port (3225 after reset), and whose
payload is at least one byte long. Every other frame is dropped whole and
counted. Bytes after the IP total length (Ethernet padding) are ignored. A
frame that ends before its IP total length is truncated and handled as a frame
with a MAC error. A MAC error marks the whole TCP segment as bad, so that it
changes no connection state.

The connection of a segment is found by a hash: h is the CRC-32 of Python's
``zlib.crc32`` over the 12 bytes of source IP address, destination IP
address, source port and destination port, in packet order. The connection
index is {port, h[7:0]}, and h[31:8] is the signature kept with the entry. A
segment whose signature differs from the entry's takes the entry over.

Egress
======

Each FC frame leaves as one packet, from its SOF word to its EOF word; the
28-byte FCIP encapsulation header is removed. Frame byte *k* is at lane *k*
mod 32. A frame that continues in a later TCP segment may continue in a later
beat at the lane where it stopped, so a beat of a frame may start above lane
0. Packets of different ``egress_tid`` interleave per beat. The bytes of one
connection leave in stream order, exactly once.

The FCIP encapsulation header and the FC frame are as follows.

.. list-table::
   :header-rows: 1

   * - Word
     - Contents
   * - 0, 1
     - protocol 1, version 1, their ones' complements
   * - 2
     - pFlags, reserved, their ones' complements
   * - 3
     - flags (6 bits) and frame length (10 bits), their ones' complements
   * - 4, 5
     - time stamp
   * - 6
     - CRC field, zero
   * - 7
     - SOF word: SOF, SOF, ~SOF, ~SOF
   * - 8 to 13
     - FC frame header
   * - 14 onwards
     - FC payload, then the FC CRC word, then the EOF word (EOF, EOF, ~EOF,
       ~EOF)

The frame length counts 32-bit words of the whole encapsulated frame, header
included, from 16 to 544. The FC CRC is the CRC-32 that ``zlib.crc32``
computes over the 24-byte FC header and the payload, stored least significant
byte first, so that the CRC-32 over the header, the payload and the CRC word
gives the residue 0x2144DF1C.

The tuser bits of the last beat are set as follows.

* CRC error: the residue differs, and on every aborted frame.
* Header error: the SOF word or the EOF word is not of the form D, D, ~D,
  ~D (for an aborted frame, the SOF word only).
* Abort: the frame was cut by a loss, by a segment in error (a MAC error, a
  truncation or an rx reset) or by a new connection that took over its
  connection index.
* Replayed: some byte of the frame came in on the replay port.

Park and replay
===============

An early segment leaves on the park stream. So can a segment in order or
overlapping while a replayed segment of its connection is being forwarded
(Connection engine and hole tracker, Segments behind a replay). A
parked segment is tagged with a handle {port, 8-bit handle}. The park beats
of different segments may interleave per beat, and the buffer manager sorts
them by handle. A segment whose last park beat has the error bit set must be
dropped by the buffer manager, and its handle is never requested. Every
other parked handle is requested exactly once on ``replay_req_*``, and the
buffer manager returns the segment on ``replay_*`` in request order, with
``park_tuser[63:0]`` echoed in ``replay_tuser`` on every beat. At most eight
requests are outstanding.

.. include:: spec/registers.rst

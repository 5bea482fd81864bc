"""Packet generator for Cartagena-RSM: FCIP streams, FC frames and the
Ethernet, IPv4 and TCP packets that carry them."""

import random
import struct
import zlib
from dataclasses import dataclass, field

FCIP_PORT = 3225
FCIP_HEADER_BYTES = 28
FC_HEADER_BYTES = 24
MAX_FC_PAYLOAD = 2112
CRC_RESIDUE = 0x2144DF1C

SOF_I3 = 0x2E
SOF_N3 = 0x36
EOF_N = 0x41
EOF_T = 0x42

CORRUPT_NONE = 0
CORRUPT_CRC = 1
CORRUPT_SOF = 2
CORRUPT_EOF = 3


def tuple_hash(source_ip, destination_ip, source_port, destination_port):
    data = struct.pack(">IIHH", source_ip, destination_ip, source_port, destination_port)
    return zlib.crc32(data)


def connection_of(port, source_ip, destination_ip, source_port, destination_port):
    h = tuple_hash(source_ip, destination_ip, source_port, destination_port)
    return (port << 8) | (h & 0xFF), h >> 8


def fcip_header(words, timestamp=0):
    flags_length = words & 0x3FF
    header = bytes([1, 1, 0xFE, 0xFE, 1, 1, 0xFE, 0xFE, 0, 0, 0xFF, 0xFF])
    header += struct.pack(">HH", flags_length, ~flags_length & 0xFFFF)
    header += struct.pack(">Q", timestamp)
    header += bytes(4)
    return header


def fc_frame(payload, corruption=CORRUPT_NONE, sof=SOF_N3, eof=EOF_T, rng=None):
    """One FCIP-encapsulated FC frame: encapsulation header, SOF word, FC
    header, payload, CRC word and EOF word."""
    rng = rng or random
    assert len(payload) % 4 == 0 and len(payload) <= MAX_FC_PAYLOAD
    words = 16 + len(payload) // 4
    fc_header = bytes([0x06, 0x01, 0x02, words & 0xFF]) + bytes(rng.randrange(256) for _ in range(20))
    crc = zlib.crc32(fc_header + payload)
    if corruption == CORRUPT_CRC:
        crc ^= 0x00010000
    sof_word = bytes([sof, sof, ~sof & 0xFF, sof if corruption == CORRUPT_SOF else ~sof & 0xFF])
    eof_word = bytes([eof, eof, ~eof & 0xFF, eof if corruption == CORRUPT_EOF else ~eof & 0xFF])
    return (fcip_header(words, rng.getrandbits(64)) + sof_word + fc_header + payload
            + struct.pack("<I", crc) + eof_word)


@dataclass
class FrameRecord:
    start: int
    length: int
    corruption: int = CORRUPT_NONE

    @property
    def egress_bytes(self):
        return self.length - FCIP_HEADER_BYTES


@dataclass
class Stream:
    """Byte stream of one direction of one TCP connection."""
    port: int
    source_ip: int
    destination_ip: int
    source_port: int
    destination_port: int
    initial_sequence: int
    data: bytearray = field(default_factory=bytearray)
    frames: list = field(default_factory=list)

    @property
    def connection(self):
        return connection_of(self.port, self.source_ip, self.destination_ip,
                             self.source_port, self.destination_port)[0]

    @property
    def signature(self):
        return connection_of(self.port, self.source_ip, self.destination_ip,
                             self.source_port, self.destination_port)[1]

    def sequence_at(self, offset):
        return (self.initial_sequence + offset) & 0xFFFFFFFF

    def add_frame(self, payload_bytes, corruption=CORRUPT_NONE, rng=None):
        rng = rng or random
        payload = bytes(rng.randrange(256) for _ in range(payload_bytes))
        frame = fc_frame(payload, corruption, rng=rng)
        self.frames.append(FrameRecord(len(self.data), len(frame), corruption))
        self.data += frame

    def add_filler(self, count, rng=None):
        rng = rng or random
        self.data += bytes(rng.randrange(256) for _ in range(count))

    def add_false_header(self, words_claimed, filler_bytes, rng=None):
        self.data += fcip_header(words_claimed)[:16]
        self.add_filler(filler_bytes, rng)

    def egress_frame(self, index):
        record = self.frames[index]
        return bytes(self.data[record.start + FCIP_HEADER_BYTES:record.start + record.length])


@dataclass
class PacketOptions:
    vlan: bool = False
    vlan_tci: int = 0x0064
    ip_option_words: int = 0
    tcp_option_words: int = 0
    ethertype: int = 0x0800
    protocol: int = 6
    fragment: bool = False
    truncate_bytes: int = 0
    pad_bytes: int = 0

    def header_bytes(self):
        return (14 + (4 if self.vlan else 0) + 20 + 4 * self.ip_option_words
                + 20 + 4 * self.tcp_option_words)


def ones_sum(data, start=0):
    if len(data) % 2:
        data = data + b"\0"
    total = start + sum(struct.unpack(">%dH" % (len(data) // 2), data))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def build_packet(stream, offset, length, options=None):
    """Ethernet frame, without FCS, carrying stream bytes [offset, offset + length)."""
    options = options or PacketOptions()
    payload = bytes(stream.data[offset:offset + length])
    ip_header_length = 20 + 4 * options.ip_option_words
    tcp_header_length = 20 + 4 * options.tcp_option_words
    total_length = ip_header_length + tcp_header_length + length

    ethernet = bytes([2, 0, 0, 0, stream.port, 0x0A, 2, 0, 0, 0, stream.port, 0x0B])
    if options.vlan:
        ethernet += struct.pack(">HH", 0x8100, options.vlan_tci)
    ethernet += struct.pack(">H", options.ethertype)

    ip = bytearray(struct.pack(">BBHHHBBHII", 0x40 | ip_header_length // 4, 0, total_length, 0,
                               0x2000 if options.fragment else 0x4000, 64, options.protocol, 0,
                               stream.source_ip, stream.destination_ip))
    for i in range(options.ip_option_words):
        ip += bytes([1, 1, 1, 0]) if i == options.ip_option_words - 1 else bytes([1, 1, 1, 1])
    ip[10:12] = struct.pack(">H", ~ones_sum(bytes(ip)) & 0xFFFF)

    tcp = bytearray(struct.pack(">HHIIBBHHH", stream.source_port, stream.destination_port,
                                stream.sequence_at(offset), 1, (tcp_header_length // 4) << 4, 0x18,
                                0xFFFF, 0, 0))
    for i in range(options.tcp_option_words):
        tcp += bytes([1, 1, 8, 10]) if i == 0 and options.tcp_option_words >= 3 else bytes([1, 1, 1, 1])
    pseudo = ones_sum(struct.pack(">IIHH", stream.source_ip, stream.destination_ip, options.protocol,
                                  tcp_header_length + length))
    tcp[16:18] = struct.pack(">H", ~ones_sum(bytes(tcp) + payload, pseudo) & 0xFFFF)

    packet = bytearray(ethernet + ip + tcp + payload)
    if options.truncate_bytes:
        return bytes(packet[:len(packet) - options.truncate_bytes])
    while len(packet) < 60:
        packet.append(0)
    packet += bytes([0x5A]) * options.pad_bytes
    return bytes(packet)


def new_stream(port, rng, used=None, reverse=False):
    """A stream on a connection index of the port that is not in used."""
    used = used if used is not None else set()
    while True:
        client = (10 << 24) | (port << 16) | rng.randrange(1 << 16)
        server = (10 << 24) | (200 << 16) | rng.randrange(1 << 16)
        client_port = 1024 + rng.randrange(60000)
        if reverse:
            stream = Stream(port, server, client, FCIP_PORT, client_port, rng.getrandbits(32))
        else:
            stream = Stream(port, client, server, client_port, FCIP_PORT, rng.getrandbits(32))
        if stream.connection not in used:
            used.add(stream.connection)
            return stream

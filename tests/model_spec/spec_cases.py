import hashlib
import json
import os

from spec_codec import (build_header, build_segment, fcs_bytes, hcs_bytes, hcs_ok, make_slot,
                        make_tag, segment_from_header, segment_words, slot_hex, words_to_bytes,
                        IDLE, MARKER)
from spec_filter import Plan, filter_address
from spec_walk import COUNTER_NAMES as COUNTERS

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
CASE_DIR = os.path.join(ROOT, "tests", "cases", "spec")

LINK_COUNTERS = ["committed", "header", "payload", "gaps", "sync", "cuts"]
LOSING_MODIFIERS = {"sync", "header_crc", "length", "reserved", "short_length", "payload_crc", "payload"}


class Frame:
    """Frame bytes and the lines they are meant to deliver, with byte offsets inside the frame."""

    def __init__(self, data, expects=()):
        self.data = bytes(data)
        self.expects = [dict(expect) for expect in expects]

    def lost(self):
        return Frame(self.data, [])

    def truncated(self, size, keep_requests=False):
        expects = [expect for expect in self.expects
                   if keep_requests and expect["kind"] == "request" and expect["last"] < size]
        return Frame(self.data[:size], expects)

    def shifted(self, offset):
        moved = []
        for expect in self.expects:
            expect = dict(expect, last=expect["last"] + offset)
            if "first" in expect:
                expect["first"] += offset
            moved.append(expect)
        return moved

    def json(self):
        return {"type": "bytes", "hex": self.data.hex()}


class Frames:
    """Frame builder with deterministic contents, so every case file is reproducible."""

    def __init__(self, key):
        self.key = key
        self.serial = 0

    def fill(self, size):
        # 0xEE, 0x11 and 0xB8 are kept out so that no filler word looks like idle, marker or sync
        out = bytearray()
        block = 0
        self.serial += 1
        while len(out) < size:
            digest = hashlib.sha256(f"{self.key}:{self.serial}:{block}".encode()).digest()
            out += bytes(byte for byte in digest if byte not in (0xEE, 0x11, 0xB8))
            block += 1
        return bytes(out[:size])

    def ethernet(self, size, corrupt=False):
        body = self.fill(size - 4)
        pdu = bytearray(body + fcs_bytes(body))
        if corrupt:
            pdu[-1] ^= 0x80
        return bytes(pdu)

    @staticmethod
    def with_hcs(header, corrupt=False):
        hcs = bytearray(hcs_bytes(header))
        if corrupt:
            hcs[0] ^= 0x01
        return bytes(header) + bytes(hcs)

    def pdu(self, size=64, ehdr=b"", request=None, length=None, corrupt_hcs=False,
            corrupt_crc=False, pdu_bytes=None, mac_parm=None, ehdr_on=None):
        if request is not None:
            minislots, sid = request[0], request[1]
            upper = request[2] if len(request) > 2 else 0
            ehdr = bytes([0x13, minislots, (upper << 6) | (sid >> 8), sid & 0xFF]) + ehdr
        pdu = pdu_bytes if pdu_bytes is not None else self.ethernet(size, corrupt_crc)
        elen = len(ehdr)
        fc = 0x01 if (elen if ehdr_on is None else ehdr_on) else 0x00
        real_length = elen + len(pdu)
        length = real_length if length is None else length
        mac_parm = elen if mac_parm is None else mac_parm
        frame = self.with_hcs(bytes([fc, mac_parm, length >> 8, length & 0xFF]) + ehdr, corrupt_hcs) + pdu

        expects = []
        if not corrupt_hcs:
            if request is not None:
                expects.append({"kind": "request", "sid": sid, "amount": minislots, "type": 0,
                                "last": 5 + elen})
            good_length = length <= 1762 and elen <= 240 and elen <= length and \
                64 <= length - elen <= 1522 and length == real_length
            if good_length and not corrupt_crc:
                expects.append({"kind": "data", "ehdr_on": fc & 1, "len": length, "elen": elen,
                                "rest": ehdr + pdu, "first": 0, "last": len(frame) - 1})
        return Frame(frame, expects)

    def request(self, minislots, sid, sid_upper=0, corrupt_hcs=False, fc=0xC4):
        header = bytes([fc, minislots, (sid_upper << 6) | (sid >> 8), sid & 0xFF])
        expects = [] if corrupt_hcs or fc != 0xC4 else \
            [{"kind": "request", "sid": sid, "amount": minislots, "type": 0, "last": 5}]
        return Frame(self.with_hcs(header, corrupt_hcs), expects)

    def queue_depth(self, amount, sid, sid_upper=0, corrupt_hcs=False, fc=0xC8):
        header = bytes([fc, amount >> 8, amount & 0xFF, (sid_upper << 6) | (sid >> 8), sid & 0xFF])
        expects = [] if corrupt_hcs or fc != 0xC8 else \
            [{"kind": "request", "sid": sid, "amount": amount, "type": 1, "last": 6}]
        return Frame(self.with_hcs(header, corrupt_hcs), expects)

    def concat(self, frames, count=None, length=None, corrupt_hcs=False, fc=0xF8):
        inner = b"".join(frame.data for frame in frames)
        count = len(frames) if count is None else count
        length = len(inner) if length is None else length
        header = self.with_hcs(bytes([fc, count, length >> 8, length & 0xFF]), corrupt_hcs)
        expects = []
        offset = 6
        for frame in frames:
            expects += frame.shifted(offset)
            offset += len(frame.data)
        return Frame(header + inner, [] if corrupt_hcs or fc != 0xF8 else expects)

    def mac(self, fc, body_size, ehdr=b"", length=None, mac_parm=None):
        body = self.fill(body_size)
        if mac_parm is None:
            mac_parm = len(ehdr) if fc & 1 else 0
        length = len(ehdr) + body_size if length is None else length
        return Frame(self.with_hcs(bytes([fc, mac_parm, length >> 8, length & 0xFF]) + ehdr) + body)


class Case:
    def __init__(self, name, description, seed=1):
        self.name = name
        self.description = description
        self.seed = seed
        self.links = [[], [], [], []]
        self.events = []
        self.records = {}
        self.counts_only = set()
        self.channel_counters = {}
        self.link_counters = {}
        self.lenient_training = set()
        self.other_words = {}
        self.raw_committed = {}
        self.link_disabled = {}
        self.broken = {}
        self.stops = False
        self.training_runs = 1
        self.disabled_windows = []
        self.bursts = {}
        self.frames = Frames(name)
        self.plan = None
        self.link_resets = ()
        self.reads = []
        self.outcomes = False

    def table(self):
        if self.plan is None:
            self.plan = Plan()
        return self.plan

    def table_write(self, link, sid, value, time_ns):
        """A FILTER_TABLE write of the word that holds sid."""
        self.events.append({"time_ns": time_ns, "kind": "register_write",
                            "address": f"0x{filter_address(link, sid):04x}", "data": f"0x{value:08x}"})
        self.table().write(link, sid // 32, value, time_ns)

    def read(self, address, values, time_ns):
        self.events.append({"time_ns": time_ns, "kind": "register_read", "address": f"0x{address:04x}"})
        self.reads.append({"kind": "register_read", "address": address, "values": values})

    def raw_segments(self, link, pieces):
        """Segments built here, each (channel, sid, sequence, sob, eob, payload), then a training block."""
        words = []
        for channel, sid, sequence, sob, eob, payload in pieces:
            words += build_segment(payload, channel=channel, sid=sid, sequence=sequence, sob=sob, eob=eob)
        self.item(link, {"words": [f"{word:04x}" for word in words + [IDLE] * 15 + [MARKER]]})
        self.raw_committed[link] = self.raw_committed.get(link, 0) + len(pieces)
        self.lenient_training.add(link)

    def item(self, link, item):
        self.links[link].append(item)

    def stream(self, link, channel, sid, frames, **keys):
        """A burst as a JSON object, with the records its frames are meant to deliver."""
        number = 8 * link + channel
        lines = self.records.setdefault(number, [])
        ordinal = len(self.bursts.setdefault(number, []))
        burst = {"channel": channel, "sid": sid}
        burst["frames"] = []
        offset = 0
        for frame in frames:
            if isinstance(frame, Frame):
                burst["frames"].append(frame.json())
                for expect in frame.shifted(offset):
                    line = {"kind": expect["kind"], "burst": ordinal, "last": expect["last"]}
                    if expect["kind"] == "data":
                        record = make_tag(expect["ehdr_on"], number, sid, expect["len"], expect["elen"])
                        line["bytes"] = (record + expect["rest"]).hex()
                        line["first"] = expect["first"]
                    else:
                        slot = make_slot(expect["sid"] & 0x3FFF, expect["amount"], expect["type"], number)
                        line["slot"] = slot_hex(slot)
                    lines.append(line)
                offset += len(frame.data)
            else:
                burst["frames"].append(frame)
                self.counts_only.add(number)
        burst.update(keys)
        self.bursts[number].append(burst)
        return burst

    def burst(self, link, channel, sid, frames, **keys):
        self.item(link, {"burst": self.stream(link, channel, sid, frames, **keys)})

    def expect(self, number, **counters):
        unknown = set(counters) - set(COUNTERS)
        if unknown:
            raise KeyError(unknown)
        self.channel_counters[number] = counters

    def expect_link(self, link, **counters):
        unknown = set(counters) - set(LINK_COUNTERS)
        if unknown:
            raise KeyError(unknown)
        self.link_counters[link] = counters

    def enabled(self, channel, word):
        return not any(number == channel and low <= word < high
                       for number, low, high in self.disabled_windows)

    def json(self):
        out = {"description": self.description, "seed": self.seed}
        out["links"] = [items for items in self.links]
        while out["links"] and not out["links"][-1]:
            out["links"].pop()
        if self.events:
            out["events"] = self.events
        return out

    def text(self):
        return json.dumps(self.json(), indent=1) + "\n"

    def path(self):
        return os.path.join(CASE_DIR, self.name + ".json")

    def hand_channel_counters(self, number):
        """Hand expectation of a channel's eight counters; data and requests follow from its frames."""
        given = dict(self.channel_counters.get(number, {}))
        if number not in self.counts_only:
            lines = self.records.get(number, [])
            given.setdefault("data", sum(line["kind"] == "data" for line in lines))
            given.setdefault("requests", sum(line["kind"] == "request" for line in lines))
        return [given.get(name, 0) for name in COUNTERS]


def pdu_frames(case, count, size):
    return [case.frames.pdu(size) for _ in range(count)]


# cases

def case_frames():
    case = Case("spec_frames", "Good frames of every accepted type, split over segments of 6 to 256 "
                "bytes, odd payload lengths, interleaved channels and generated frames.")
    f = case.frames

    case.burst(0, 0, 0x1234, [
        f.pdu(64),
        f.pdu(64, ehdr=b"\x00" + f.fill(7)),
        f.pdu(100, request=(7, 0x0ABC)),
        f.pdu(200, request=(255, 0x3FFF, 3), ehdr=f.fill(6)),
        f.request(12, 0x0155, sid_upper=2),
        f.queue_depth(0x1234, 0x2001),
        f.queue_depth(0xFFFF, 0x3FFF, sid_upper=1),
        f.queue_depth(0x0001, 0x0000),
        f.queue_depth(0x8000, 0x1555, sid_upper=3),
        f.pdu(1518),
        f.concat([f.request(1, 0x0042), f.pdu(70), f.queue_depth(640, 0x0043)]),
        f.pdu(1522, ehdr=b"\x00" + f.fill(239)),
        f.pdu(64, ehdr=b"\x00" + f.fill(239)),
        f.request(0, 0),
    ])
    case.burst(0, 7, 0x0001, [
        f.request(1, 0x0101), f.request(2, 0x0102), f.queue_depth(3, 0x0103),
        f.pdu(64), f.request(4, 0x0104),
    ], segment_bytes=6)

    case.burst(1, 3, 0x2AAA, [f.pdu(64), f.pdu(65, ehdr=b"\x00" + f.fill(4)), f.request(9, 0x0999)],
               segment_bytes=7)
    case.burst(1, 4, 0x0F0F, [f.pdu(1000), f.queue_depth(77, 0x0777), f.pdu(333, ehdr=b"\x00\x00\x00"),
                              f.request(5, 0x0555)],
               segment_bytes={"cycle": [6, 255, 17, 256, 129]})
    case.burst(1, 0, 0x0000, [f.pdu(509)])
    case.burst(1, 1, 0x3FFF, [f.pdu(506), f.pdu(64)], segment_bytes=[6, 256], gap_words=[0, 7])

    generated = [
        {"type": "pdu", "size": [64, 1518], "repeat": 5},
        {"type": "pdu", "request": True},
        {"type": "pdu", "elen": 12},
        {"type": "request", "sid_upper": 3},
        {"type": "queue_depth"},
        {"type": "concat", "frames": [{"type": "request", "repeat": 3}, {"type": "pdu", "size": 80}]},
    ]
    case.burst(2, 2, 0x0222, generated, segment_bytes=[6, 256], gap_words=[0, 5])
    case.burst(2, 5, 0x0555, generated, segment_bytes=256)
    case.expect(2 * 8 + 2, data=8, requests=6)
    case.expect(2 * 8 + 5, data=8, requests=6)

    streams = []
    for channel in range(8):
        frames = [f.pdu(64 + 37 * channel), f.request(channel, 0x100 + channel),
                  f.pdu(70, request=(channel + 1, 0x200 + channel))]
        streams.append(case.stream(3, channel, 0x1000 + channel, frames, segment_bytes=40 + 20 * channel))
    case.item(3, {"interleave": streams, "gap_words": 2})
    return case


def case_walk():
    case = Case("spec_walk", "HCS failures on every header type, a forged request behind a shrunk "
                "LEN, lengths above 1,762, extended headers that run past their frame's end, rule 4 "
                "length errors, CRC-32 failures, bursts ending inside a frame, unsupported frames and "
                "concatenations.")
    f = case.frames

    # rule 2 on a packet PDU
    case.burst(0, 0, 0x0100, [f.pdu(64), f.pdu(80, corrupt_hcs=True), f.request(3, 0x100).lost(),
                              f.pdu(64).lost()])
    case.burst(0, 0, 0x0100, [f.pdu(90)])
    case.expect(0, hcs=1)

    # rule 2 on the other header types
    case.burst(0, 1, 0x0101, [f.request(1, 0x11, corrupt_hcs=True), f.pdu(64).lost()])
    case.burst(0, 1, 0x0101, [f.pdu(70), f.queue_depth(5, 0x12, corrupt_hcs=True),
                              f.request(2, 0x13).lost()])
    case.burst(0, 1, 0x0101, [f.concat([f.request(3, 0x14), f.pdu(64)], corrupt_hcs=True)])
    case.burst(0, 1, 0x0101, [f.pdu(100, request=(4, 0x15), corrupt_hcs=True), f.pdu(64).lost()])
    case.burst(0, 1, 0x0101, [forged_request(f), f.pdu(64).lost()])
    case.burst(0, 1, 0x0101, [f.pdu(64, request=(5, 0x16), ehdr=f.fill(16), length=10, corrupt_hcs=True),
                              f.pdu(64).lost()])
    case.burst(0, 1, 0x0101, [f.pdu(64)])
    case.expect(1, hcs=6)

    # rule 3
    case.burst(0, 2, 0x0102, [f.pdu(64), f.pdu(64, length=1763), f.request(6, 0x21).lost(),
                              f.pdu(64).lost()])
    case.burst(0, 2, 0x0102, [f.pdu(64, request=(5, 0x77), length=1800), f.pdu(64).lost()])
    case.burst(0, 2, 0x0102, [f.pdu(1522, ehdr=b"\x00" + f.fill(239))])
    case.burst(0, 2, 0x0102, [f.pdu(1600, ehdr=b"\x00" + f.fill(240)), f.pdu(64).lost()])

    # rule 3 on ELEN above LEN
    case.burst(0, 2, 0x0102, [f.pdu(64), ehdr_past_end(f), f.request(7, 0x22).lost(), f.pdu(64).lost()])
    case.burst(0, 2, 0x0102, [ehdr_past_end(f, request=(11, 0x0B0B)), f.queue_depth(9, 0x23).lost(),
                              f.pdu(64).lost()])
    case.burst(0, 2, 0x0102, [f.pdu(64, ehdr=b"\x00" + f.fill(19), length=19), f.pdu(64).lost()])
    case.burst(0, 2, 0x0102, [f.pdu(64, ehdr=b"\x00" + f.fill(240), length=200), f.pdu(64).lost()])
    case.expect(2, length=7)

    # rule 4
    case.burst(0, 3, 0x0103, [f.pdu(63), f.pdu(64)])
    case.burst(0, 3, 0x0103, [f.pdu(1523), f.pdu(64)])
    case.burst(0, 3, 0x0103, [f.pdu(64, ehdr=b"\x00" + f.fill(240)), f.pdu(64)])
    case.burst(0, 3, 0x0103, [f.pdu(63, request=(8, 0x31)), f.pdu(64)])
    case.burst(0, 3, 0x0103, [f.pdu(ehdr=b"\x00" + f.fill(19), pdu_bytes=b""), f.pdu(64)])
    case.expect(3, length=5)

    # rule 5
    case.burst(0, 4, 0x0104, [f.pdu(64), f.pdu(100, corrupt_crc=True), f.pdu(64)])
    case.burst(0, 4, 0x0104, [f.pdu(80, request=(9, 0x0222), corrupt_crc=True), f.request(4, 0x33)])
    case.expect(4, crc32=2)

    # rule 6
    case.burst(0, 5, 0x0105, [f.pdu(64), f.pdu(100).truncated(50)])
    case.burst(0, 5, 0x0105, [f.pdu(64), f.request(1, 0x41).truncated(3)])
    case.burst(0, 5, 0x0105, [f.pdu(200, request=(2, 0x0444)).truncated(24, keep_requests=True)])
    case.burst(0, 5, 0x0105, [f.pdu(64)])
    case.expect(5, partial=3)

    # unsupported frames
    case.burst(0, 6, 0x0106, [f.mac(0xC2, 40), f.pdu(64)])
    case.burst(0, 6, 0x0106, [f.mac(0x02, 70), f.pdu(64)])
    case.burst(0, 6, 0x0106, [f.mac(0xC3, 30, ehdr=b"\x00" + f.fill(3)), f.pdu(64)])
    case.burst(0, 6, 0x0106, [f.mac(0x40, 53), f.pdu(64)])
    case.burst(0, 6, 0x0106, [f.pdu(64), f.request(1, 0x61, fc=0xC5), f.pdu(64).lost()])
    case.burst(0, 6, 0x0106, [f.queue_depth(1, 0x62, fc=0xC9), f.pdu(64).lost()])
    case.burst(0, 6, 0x0106, [f.concat([f.pdu(64)], fc=0xF9).lost(), f.pdu(64).lost()])
    case.burst(0, 6, 0x0106, [f.pdu(64)])
    case.burst(0, 6, 0x0106, [f.pdu(64), ehdr_past_end(f, fc=0xC3), f.pdu(64).lost()])
    case.burst(0, 6, 0x0106, [ehdr_past_end(f, fc=0x03, request=(12, 0x0C0C)), f.request(2, 0x63).lost()])
    case.burst(0, 6, 0x0106, [f.mac(0xC2, 10, mac_parm=200), f.pdu(64)])
    case.expect(6, unsupported=10)

    # concatenations, with MAC_PARM and LEN left wrong in the first
    case.burst(0, 7, 0x0107, [f.concat([f.request(1, 0x10), f.pdu(64), f.queue_depth(100, 0x20),
                                        f.pdu(64, request=(3, 0x30))], count=0, length=5)])
    case.burst(0, 7, 0x0107, [f.pdu(64), f.concat([f.pdu(100)]), f.concat([f.request(2, 0x40)]),
                              f.request(5, 0x50)])
    case.burst(0, 7, 0x0107, [f.concat([f.pdu(64), f.request(1, 0x71, corrupt_hcs=True), f.pdu(64).lost()])])
    case.expect(7, hcs=1)

    # rule 2 deep in a multi-segment burst
    case.burst(1, 0, 0x0200, [f.pdu(300), f.pdu(300), f.pdu(300, corrupt_hcs=True),
                              f.pdu(300).lost(), f.request(1, 0x1).lost()], segment_bytes=100)
    case.burst(1, 0, 0x0200, [f.pdu(64)])
    case.expect(8, hcs=1)

    # headers split over 7-byte segments
    case.burst(1, 1, 0x0201, [f.pdu(64, ehdr=b"\x00" + f.fill(19)), f.queue_depth(9, 0x99),
                              f.pdu(64, request=(1, 0x98), ehdr=f.fill(16)),
                              f.pdu(64, ehdr=b"\x00" + f.fill(19), corrupt_hcs=True),
                              f.pdu(64).lost()], segment_bytes=7)
    case.expect(9, hcs=1)

    # stepping over frames that cross segments, the last one past the end of its burst
    case.burst(1, 2, 0x0202, [f.mac(0xC2, 100), f.pdu(64), f.mac(0xC2, 10, length=500)], segment_bytes=30)
    case.expect(10, unsupported=2)

    # MAC_PARM ignored with EHDR_ON clear, and idle, marker and sync patterns inside a PDU
    case.burst(1, 3, 0x0203, [f.pdu(64, mac_parm=0x55), f.pdu(pdu_bytes=link_patterns(f))])

    # request elements that are not piggybacked requests, and EHDR_ON with ELEN 0
    case.burst(1, 4, 0x0204, [f.pdu(64, ehdr=b"\x00\x13\x05\x01\x23"), f.pdu(64, ehdr=b"\x14" + f.fill(4)),
                              f.pdu(64, ehdr=b"\x12\x05\x01"), f.pdu(64, ehdr_on=True)])
    return case


def link_patterns(frames):
    body = b"\xb8\x47" * 4 + b"\x00" + b"\xb8\x47" * 4 + b"\xee" * 9 + b"\x11" * 9
    body += frames.fill(100 - len(body))
    return body + fcs_bytes(body)


def forged_request(frames):
    """A PDU whose LEN was shrunk after its HCS was computed, so that 6 + LEN lands on a valid request."""
    body = bytearray(frames.fill(196))
    body[20:26] = frames.request(9, 0x0F0F).data
    pdu = bytes(body) + fcs_bytes(bytes(body))
    honest = frames.pdu(pdu_bytes=pdu)
    header = bytearray(honest.data[:6])
    header[2:4] = (20).to_bytes(2, "big")
    forged = bytes(header) + honest.data[6:]
    assert forged[26:32] == frames.request(9, 0x0F0F).data and not hcs_ok(forged[:6])
    return Frame(forged)


def ehdr_past_end(frames, fc=0x01, request=None):
    """MAC_PARM 20 with LEN 10, and a good request at 6 + LEN inside the extended header."""
    inner = frames.request(6, 0x0606)
    ehdr = bytearray(frames.fill(20))
    ehdr[0] = 0x00
    if request is not None:
        ehdr[0:4] = bytes([0x13, request[0], request[1] >> 8, request[1] & 0xFF])
    ehdr[12:18] = inner.data
    ehdr[18:20] = bytes([0xC4, 0x01])
    body = frames.ethernet(64) if fc in (0x00, 0x01) else frames.fill(64)
    frame = Frames.with_hcs(bytes([fc, 20, 0x00, 10]) + bytes(ehdr)) + body
    assert frame[16:22] == inner.data and not hcs_ok(frame[22:28])

    expects = []
    if fc == 0x01 and request is not None:
        expects.append({"kind": "request", "sid": request[1], "amount": request[0], "type": 0, "last": 25})
    return Frame(frame, expects)


def case_sequence():
    case = Case("spec_sequence", "Sequence gaps inside and between frames, a start of burst while a "
                "frame is open, and a lost segment that leaves its channel waiting.")
    f = case.frames

    def three():
        return [f.pdu(94), f.pdu(94), f.pdu(94)]

    a, b, c = three()
    case.burst(0, 0, 0x10, [a, b.lost(), c.lost()], segment_bytes=50, segments={"3": {"drop": True}})
    case.burst(0, 0, 0x10, [f.pdu(94)], segment_bytes=50)
    case.expect(0, partial=1)

    a, b, c = three()
    case.burst(0, 1, 0x11, [a, b.lost(), c], segment_bytes=50,
               segments={"3": {"drop": True}, "4": {"sob": True}})
    case.burst(0, 1, 0x11, [f.pdu(94)], segment_bytes=50)
    case.expect(1, partial=1)

    case.burst(0, 2, 0x12, [f.pdu(94), f.pdu(94).truncated(60)], segment_bytes=50, eob=False)
    case.burst(0, 2, 0x12, [f.pdu(94)], segment_bytes=50)
    case.expect(2, partial=1)

    case.burst(0, 3, 0x13, [f.pdu(94), f.pdu(94).truncated(60)], segment_bytes=50, eob=False)
    case.burst(0, 3, 0x13, [f.pdu(94)], segment_bytes=50, segments={"0": {"skip_sequence": 2}})
    case.expect(3, partial=1)

    a, b, c = three()
    case.burst(0, 4, 0x14, [a, b.lost(), c.lost()], segment_bytes=100, segments={"1": {"skip_sequence": 1}})
    case.burst(0, 4, 0x14, [f.pdu(94)], segment_bytes=100)

    case.burst(0, 5, 0x15, [f.pdu(94)], eob=False)
    case.burst(0, 5, 0x15, [f.pdu(94)])

    case.burst(0, 6, 0x16, [f.pdu(94)])
    case.burst(0, 6, 0x16, [f.pdu(94).lost(), f.pdu(94).lost()], segment_bytes=100,
               segments={"0": {"drop": True}})
    case.burst(0, 6, 0x16, [f.pdu(94)])

    case.burst(0, 7, 0x17, [f.pdu(94)])
    case.burst(0, 7, 0x17, [f.pdu(94).lost()], segments={"0": {"sob": False}})
    case.burst(0, 7, 0x17, [f.pdu(94)])

    case.expect_link(0, gaps=5)

    a, b, c = three()
    case.burst(1, 0, 0x20, [a, b.lost(), c.lost()], segment_bytes=50,
               segments={"3": {"corrupt": "payload_crc"}})
    case.burst(1, 0, 0x20, [f.pdu(94)], segment_bytes=50)
    case.expect(8, partial=1)

    a, b, c = three()
    case.burst(1, 1, 0x21, [a, b.lost(), c.lost()], segment_bytes=50,
               segments={"3": {"corrupt": "header_crc"}})
    case.burst(1, 1, 0x21, [f.pdu(94)], segment_bytes=50)
    case.expect(9, partial=1)
    case.expect_link(1, payload=1, header=1, gaps=2, sync=26)
    return case


def case_segments():
    case = Case("spec_segments", "Damaged sync words, header CRCs, lengths, reserved bits, short "
                "lengths, payload CRCs and payloads, unexpected words up to one below the "
                "alignment limit, and a segment built outside the model.")
    f = case.frames

    first = case.stream(0, 0, 0x30, [f.pdu(122).lost(), f.pdu(122).lost()], segment_bytes=64,
                        segments={"1": {"corrupt": "length"}})
    second = case.stream(0, 1, 0x31, [f.pdu(122), f.pdu(122)], segment_bytes=64)
    case.item(0, {"interleave": [first, second]})
    case.burst(0, 0, 0x30, [f.pdu(64)])
    case.expect(0, partial=1)
    case.expect_link(0, header=1, sync=33, gaps=1)

    case.burst(1, 2, 0x32, [f.pdu(194).lost(), f.pdu(194).lost()], segment_bytes=100,
               segments={"1": {"corrupt": "sync"}})
    case.burst(1, 3, 0x33, [f.pdu(194), f.pdu(194).lost()], segment_bytes=100,
               segments={"3": {"corrupt": "payload_crc"}})
    case.burst(1, 2, 0x32, [f.pdu(64)])
    case.burst(1, 3, 0x33, [f.pdu(64)])
    case.expect(10, partial=1)
    case.expect(11, partial=1)
    case.expect_link(1, payload=1, sync=55, gaps=2)

    case.burst(2, 4, 0x34, [f.pdu(194).lost(), f.pdu(194).lost(), f.pdu(194).lost()], segment_bytes=80,
               segments={"1": {"corrupt": "payload"}})
    case.burst(2, 4, 0x34, [f.pdu(194).lost(), f.pdu(194).lost()], segment_bytes=80,
               segments={"2": {"corrupt": "reserved"}})
    case.burst(2, 4, 0x34, [f.pdu(194).lost(), f.pdu(194).lost()], segment_bytes=80,
               segments={"0": {"corrupt": "short_length"}})
    case.burst(2, 4, 0x34, [f.pdu(194).lost()], segment_bytes=80,
               segments={"1": {"corrupt": "header_crc"}})
    case.burst(2, 4, 0x34, [f.pdu(64)])
    case.expect(20, partial=3)
    case.expect_link(2, header=3, payload=1, sync=123, gaps=4)

    case.item(3, {"garbage": 10, "value": "0x1234"})
    case.item(3, {"idle": 3})
    case.item(3, {"garbage": 159})
    case.item(3, {"blocks": 2})
    case.item(3, {"words": ["0000", "eeef", "1110", "b847"]})
    case.item(3, {"blocks": 1})
    case.burst(3, 7, 0x37, [f.pdu(64)])
    case.item(3, {"blocks": 1})

    payload = f.request(5, 0x0123).data + f.queue_depth(300, 0x0124, sid_upper=2).data
    words = build_segment(payload, channel=6, sid=0x1555, sequence=200)
    case.item(3, {"words": [f"{word:04x}" for word in words + [IDLE] * 15 + [MARKER]]})
    case.records[30] = [
        {"kind": "request", "slot": slot_hex(make_slot(0x0123, 5, 0, 30))},
        {"kind": "request", "slot": slot_hex(make_slot(0x0124, 300, 1, 30))},
    ]

    x = f.pdu(150)
    y = f.pdu(100)
    stream = x.data + y.data
    pieces = [(stream[:100], 0x0AAA, 254, True, False), (stream[100:206], 0x0BBB, 255, False, False),
              (stream[206:], 0x0CCC, 0, False, True)]
    words = []
    for payload, sid, sequence, sob, eob in pieces:
        words += build_segment(payload, channel=5, sid=sid, sequence=sequence, sob=sob, eob=eob)
    case.item(3, {"words": [f"{word:04x}" for word in words + [IDLE] * 15 + [MARKER]]})
    case.records[29] = [
        {"kind": "data", "bytes": (make_tag(0, 29, 0x0AAA, 150, 0) + x.data[6:]).hex()},
        {"kind": "data", "bytes": (make_tag(0, 29, 0x0BBB, 100, 0) + y.data[6:]).hex()},
    ]

    reserved = bytearray(build_header(True, True, 4, 0x0444, 1, 20, reserved1=1))
    short = bytearray(build_header(True, True, 4, 0x0444, 2, 5))
    words = segment_from_header(reserved, f.fill(20)) + [IDLE] * 15 + [MARKER]
    words += segment_from_header(short, f.fill(5)) + [IDLE] * 15 + [MARKER]
    case.item(3, {"words": [f"{word:04x}" for word in words]})
    assert segment_words(20) - 4 == 11 and segment_words(5) - 4 == 4

    case.item(3, {"blocks": 1})
    case.item(3, {"garbage": 150})
    case.burst(3, 7, 0x37, [f.pdu(64).lost()], segments={"0": {"corrupt": "header_crc"}})
    case.burst(3, 7, 0x37, [f.pdu(64)])

    # a header error hides a good segment, found because scanning resumes after the header
    inner = build_segment(f.request(3, 0x0303).data + f.queue_depth(33, 0x0304).data,
                          channel=3, sid=0x0333, sequence=7)
    payload = f.fill(20) + words_to_bytes(inner) + f.fill(100 - 20 - 2 * len(inner))
    outer = bytearray(build_header(True, True, 2, 0x0222, 3, len(payload)))
    outer[5] ^= 0x01
    words = segment_from_header(outer, payload) + [IDLE] * 15 + [MARKER]
    case.item(3, {"words": [f"{word:04x}" for word in words]})
    case.records[27] = [
        {"kind": "request", "slot": slot_hex(make_slot(0x0303, 3, 0, 27))},
        {"kind": "request", "slot": slot_hex(make_slot(0x0304, 33, 1, 27))},
    ]
    hidden_sync = segment_words(100) - 4 - len(inner)

    case.raw_committed[3] = 5
    case.lenient_training.add(3)
    case.expect_link(3, sync=173 + 11 + 4 + 150 + 36 + hidden_sync, header=4, gaps=1)
    return case


def case_disabled():
    case = Case("spec_disabled", "Channels disabled through CHANNEL_TABLE, with errors still "
                "counted, a neighbour left enabled, and a channel enabled again.")
    f = case.frames
    case.events = [
        {"time_ns": 5000, "kind": "register_write", "address": "0x0109", "data": 0},
        {"time_ns": 5000, "kind": "register_write", "address": "0x0102", "data": 0},
        {"word": 6000, "kind": "register_write", "address": "0x0109", "data": 1},
    ]
    case.disabled_windows = [(9, 0, 6000), (2, 0, 10 ** 9)]

    case.burst(1, 1, 0x0909, [f.pdu(64).lost(), f.pdu(100, request=(4, 0x111)).lost(),
                              f.request(2, 0x112).lost(), f.queue_depth(50, 0x113).lost(),
                              f.pdu(80, corrupt_crc=True), f.mac(0xC2, 30), f.pdu(63)])
    case.burst(1, 1, 0x0909, [f.pdu(64, corrupt_hcs=True)])
    case.burst(1, 1, 0x0909, [f.pdu(200).truncated(100)])
    case.item(1, {"until_word": 6800})
    case.burst(1, 1, 0x0909, [f.pdu(64), f.request(7, 0x114)])
    case.expect(9, disabled=5, crc32=1, unsupported=1, length=1, hcs=1, partial=1)

    case.burst(0, 2, 0x0202, [f.pdu(64).lost(), f.request(1, 0x22).lost()])
    case.burst(0, 3, 0x0303, [f.pdu(64)])
    case.expect(2, disabled=2)
    return case


def case_cuts():
    case = Case("spec_cuts", "The CRC error limit reached after 63 good segments and cleared by 64, "
                "alignment loss in the middle of a frame, and the rejoins that follow.")
    f = case.frames

    for _ in range(7):
        case.burst(0, 0, 0x40, [f.pdu(64).lost()], segments={"0": {"corrupt": "payload_crc"}})
    case.burst(0, 1, 0x41, [f.request(1, index) for index in range(63)], segment_bytes=6)
    case.burst(0, 0, 0x40, [f.pdu(64).lost()], segments={"0": {"corrupt": "payload_crc"}})
    case.item(0, {"blocks": 100})
    case.burst(0, 0, 0x40, [f.pdu(64)])
    case.expect_link(0, payload=8, cuts=1)

    for _ in range(7):
        case.burst(1, 0, 0x48, [f.pdu(64).lost()], segments={"0": {"corrupt": "payload_crc"}})
    case.burst(1, 1, 0x49, [f.request(2, index) for index in range(64)], segment_bytes=6)
    for _ in range(7):
        case.burst(1, 0, 0x48, [f.pdu(64).lost()], segments={"0": {"corrupt": "payload_crc"}})
    case.burst(1, 0, 0x48, [f.pdu(64)])
    case.expect_link(1, payload=14)

    case.burst(2, 3, 0x53, [f.pdu(64)])
    case.burst(2, 2, 0x52, [f.pdu(64), f.pdu(200).truncated(100)], eob=False)
    case.item(2, {"idle": 5})
    case.item(2, {"garbage": 200})
    case.item(2, {"blocks": 100})
    case.burst(2, 2, 0x52, [f.pdu(64)])
    case.burst(2, 3, 0x53, [f.pdu(64)], segments={"0": {"skip_sequence": 5}})
    case.expect(18, partial=1)
    case.expect_link(2, sync=160, cuts=1)
    case.other_words[2] = 200
    case.lenient_training.add(2)

    # a header error brings the count to the limit, and its payload words fall after the cut
    for _ in range(7):
        case.burst(3, 0, 0x58, [f.pdu(64).lost()], segments={"0": {"corrupt": "payload_crc"}})
    case.burst(3, 0, 0x58, [f.pdu(64).lost()], segments={"0": {"corrupt": "header_crc"}})
    case.item(3, {"blocks": 100})
    case.burst(3, 0, 0x58, [f.pdu(64)])
    case.expect_link(3, payload=7, header=1, cuts=1)
    case.other_words[3] = 40
    case.lenient_training.add(3)
    return case


def case_links():
    case = Case("spec_links", "A LINK_ENABLE clear with a frame open and unexpected words while the "
                "link is off, clock stops between segments and inside a segment, and training "
                "requested through TX_CONTROL while every link carries only training.")
    f = case.frames
    case.events = [
        {"word": 3200, "kind": "register_write", "address": "0x0002", "data": "0x0E"},
        {"word": 4500, "kind": "register_write", "address": "0x0002", "data": "0x0F"},
        {"word": 10000, "kind": "register_write", "address": "0x0004", "data": 1},
    ]
    case.link_disabled[0] = [(3200, 4500)]
    case.training_runs = 2
    case.stops = True

    case.burst(0, 0, 0x60, [f.pdu(64), f.pdu(200).truncated(100)], eob=False)
    case.item(0, {"until_word": 3800})
    case.item(0, {"garbage": 50})
    case.item(0, {"until_word": 6500})
    case.burst(0, 0, 0x60, [f.pdu(64)])
    case.burst(0, 1, 0x61, [f.request(1, 0x61)])
    case.item(0, {"until_word": 12000})
    case.expect(0, partial=1)
    case.expect_link(0, cuts=1)
    case.other_words[0] = 50
    case.lenient_training.add(0)

    case.burst(1, 2, 0x62, [f.pdu(64)])
    case.burst(1, 3, 0x63, [f.pdu(64), f.pdu(300).truncated(100)], eob=False)
    case.item(1, {"idle": 100})
    case.item(1, {"stop": 300})
    case.item(1, {"blocks": 60})
    case.burst(1, 3, 0x63, [f.pdu(64)])
    case.burst(1, 2, 0x62, [f.pdu(64)])
    case.burst(1, 4, 0x64, [f.pdu(194).lost()], segment_bytes=100, gap_words=40,
               segments={"1": {"stop": 200, "stop_at": 20}})
    case.item(1, {"blocks": 60})
    case.burst(1, 4, 0x64, [f.pdu(64)])
    case.expect(11, partial=1)
    case.expect(12, partial=1)
    case.expect_link(1, cuts=2)
    case.broken[1] = 1
    case.other_words[1] = segment_words(100) - 20
    case.lenient_training.add(1)
    return case


def case_findings():
    case = Case("spec_findings", "An unsupported frame with a good HCS and LEN above 1,762, followed in "
                "its burst by a PDU and a request at 6 + LEN, which walk rule 3 discards.")
    f = case.frames
    case.burst(0, 0, 0x70, [f.mac(0xC2, 1800), f.pdu(64), f.request(1, 0x71)])
    case.records[0] = []
    case.expect(0, unsupported=1)
    return case


def case_filter():
    case = Case("spec_filter", "Drop tables of three links set before traffic: dropped bursts holding "
                "requests, a gap in a dropped burst, a dropped burst whose first header fails, a gap found "
                "at a skip while a frame is open, a dropped burst that leaves an open frame alone, a dropped "
                "segment that fails its payload CRC, a burst that follows its first segment's decision "
                "whatever SID later segments carry, and a disabled channel whose dropped burst is counted "
                "by the filter.")
    f = case.frames
    case.table_write(0, 0x120, 0x0000FFFF, 4000)
    case.table_write(1, 0x120, 0xFFFFFFFF, 5400)
    case.table_write(2, 0x3FFF, 0x80000000, 6800)
    case.events.append({"time_ns": 8200, "kind": "register_write", "address": "0x0109", "data": 0})
    case.disabled_windows = [(9, 0, 10 ** 9)]
    for link in range(4):
        case.item(link, {"until_word": 2000})

    # requests inside a dropped burst go with it
    case.burst(0, 0, 0x130, [f.pdu(94), f.request(3, 0x130)])
    case.burst(0, 0, 0x121, [f.pdu(200).lost(), f.request(4, 0x121).lost(), f.pdu(64, request=(5, 0x121)).lost()],
               segment_bytes=60)
    case.burst(0, 0, 0x130, [f.pdu(64)])
    case.expect(0, dropped=5, dropped_bytes=286)

    # a gap in mid-burst: the next segment is judged by its own SID
    case.burst(0, 1, 0x131, [f.pdu(94)])
    case.burst(0, 1, 0x122, [f.pdu(294).lost()], segment_bytes=60, segments={"2": {"drop": True}})
    case.burst(0, 1, 0x131, [f.pdu(64)])
    case.expect(1, dropped=4, dropped_bytes=240)

    # the first header fails, so the rest finds no open burst
    case.burst(0, 2, 0x131, [f.pdu(94)])
    case.burst(0, 2, 0x123, [f.pdu(294).lost()], segment_bytes=60, segments={"0": {"corrupt": "header_crc"}})
    case.burst(0, 2, 0x131, [f.pdu(64)])
    case.expect(2, dropped=4, dropped_bytes=240)

    # the tail of a passed burst fails, and the skip that follows finds the gap
    case.burst(0, 3, 0x131, [f.pdu(94), f.pdu(300).lost()], segment_bytes=103,
               segments={"3": {"corrupt": "payload_crc"}})
    case.burst(0, 3, 0x124, [f.pdu(94).lost()])
    case.burst(0, 3, 0x131, [f.pdu(64)])
    case.expect(3, partial=1, dropped=1, dropped_bytes=100)

    # without a gap the dropped burst leaves the open frame to the next passed start of burst
    case.burst(0, 4, 0x132, [f.pdu(94), f.pdu(200).truncated(60)], eob=False)
    case.burst(0, 4, 0x125, [f.pdu(94).lost()])
    case.burst(0, 4, 0x132, [f.pdu(64)])
    case.expect(4, partial=1, dropped=1, dropped_bytes=100)

    case.burst(0, 5, 0x126, [f.pdu(294).lost()], segment_bytes=60, segments={"1": {"corrupt": "payload_crc"}})
    case.burst(0, 5, 0x133, [f.pdu(64)])
    case.expect(5, dropped=4, dropped_bytes=240)

    case.burst(0, 6, 0x120, [f.request(1, 0x120 + index).lost() for index in range(10)], segment_bytes=6)
    case.burst(0, 6, 0x13F, [f.request(1, 0x13F)])
    case.expect(6, dropped=10, dropped_bytes=60)

    first, second = f.pdu(94), f.pdu(150)
    third, fourth = f.pdu(94), f.pdu(94)
    case.raw_segments(0, [(7, 0x130, 10, True, False, first.data), (7, 0x121, 11, False, True, second.data),
                          (7, 0x121, 12, True, False, third.data), (7, 0x130, 13, False, True, fourth.data)])
    case.records[7] = [
        {"kind": "data", "bytes": (make_tag(0, 7, 0x130, 94, 0) + first.data[6:]).hex()},
        {"kind": "data", "bytes": (make_tag(0, 7, 0x121, 150, 0) + second.data[6:]).hex()},
    ]
    case.expect(7, dropped=2, dropped_bytes=200)
    case.expect_link(0, header=1, payload=2, gaps=4, sync=31)

    # link 1 drops the whole word, and the disabled channel counts its dropped burst as dropped only
    case.burst(1, 0, 0x130, [f.pdu(94).lost(), f.request(2, 0x130).lost()])
    case.expect(8, dropped=1, dropped_bytes=106)
    case.burst(1, 1, 0x131, [f.pdu(94).lost()])
    case.burst(1, 1, 0x200, [f.pdu(64).lost(), f.request(2, 0x200).lost()])
    case.expect(9, dropped=1, dropped_bytes=100, disabled=2)
    case.burst(1, 2, 0x140, [f.pdu(64)])

    case.burst(2, 0, 0x3FFF, [f.pdu(94).lost()])
    case.burst(2, 0, 0x3FFE, [f.pdu(94)])
    case.burst(2, 0, 0x0000, [f.request(1, 0)])
    case.expect(16, dropped=1, dropped_bytes=100)

    case.burst(3, 0, 0x121, [f.pdu(64)])
    return case


def case_filter_timing():
    case = Case("spec_filter_timing", "A table write in the middle of a passed burst and of a dropped one, "
                "a write that changes one SID of a word while headers of another SID of that word and one "
                "header of the changed SID are looked up, a link cut inside a dropped burst with the rest "
                "of the burst after the rejoin, and reads of the window.")
    f = case.frames
    case.stops = True

    case.item(0, {"until_word": 2000})
    case.burst(0, 0, 0x150, [f.pdu(994)], segment_bytes=100, gap_words=100)
    case.table_write(0, 0x150, 0x00010000, 20000)
    case.item(0, {"until_word": 3700})
    case.burst(0, 0, 0x150, [f.pdu(94).lost()])
    case.item(0, {"until_word": 4000})
    case.burst(0, 0, 0x150, [f.pdu(994).lost()], segment_bytes=100, gap_words=100)
    case.table_write(0, 0x150, 0, 30000)
    case.item(0, {"until_word": 5800})
    case.burst(0, 0, 0x150, [f.pdu(64)])
    case.expect(0, dropped=11, dropped_bytes=1100)

    # the same edge cannot be placed from the pins, so the changed SID's burst has two outcomes
    case.item(1, {"until_word": 2000})
    case.table_write(1, 0x161, 0x00000002, 21400)
    for index in range(140):
        case.burst(1, index % 4, 0x160, [f.request(1, index)])
    case.burst(1, 4, 0x161, [f.pdu(64), f.request(6, 0x161)])
    for index in range(80):
        case.burst(1, index % 4, 0x160, [f.request(2, index)])
    case.item(1, {"until_word": 4000})
    case.burst(1, 4, 0x161, [f.pdu(64).lost()])
    case.table().open_sids.add((1, 0x161))
    case.outcomes = True
    case.expect(12, data=[0, 1], requests=[0, 1], dropped=[1, 2], dropped_bytes=[70, 146])

    case.table_write(2, 0x170, 0x00010000, 22800)
    case.item(2, {"until_word": 4000})
    case.burst(2, 1, 0x171, [f.pdu(94), f.pdu(300).truncated(100)], eob=False)
    case.burst(2, 0, 0x170, [f.pdu(594).lost()], segment_bytes=100, name="cut", pause_after=4, gap_words=40,
               segments={"3": {"stop": 300, "stop_at": 20}})
    case.item(2, {"blocks": 60})
    case.item(2, {"resume": "cut"})
    case.burst(2, 1, 0x171, [f.pdu(64)])
    case.expect(16, dropped=5, dropped_bytes=500)
    case.expect(17, partial=1)
    case.expect_link(2, cuts=1)
    case.broken[2] = 1
    case.other_words[2] = segment_words(100) - 20
    case.lenient_training.add(2)

    case.item(3, {"until_word": 6000})
    case.read(0x1000 + 512 + 0x161 // 32, [2], 32000)
    case.read(0x0001, [0x00020000], 33400)
    case.read(0x1000 + 0x150 // 32, [0], 34800)
    return case


def case_filter_fill():
    case = Case("spec_filter_fill", "Every SID of link 3 dropped by one window fill, with link 0 passing the "
                "same SIDs meanwhile, then one word cleared again.")
    f = case.frames
    case.events.append({"time_ns": 4000, "kind": "filter_fill", "links": [3], "data": "0xFFFFFFFF"})
    case.table().fill(3, 0xFFFFFFFF, 4000)

    case.item(0, {"until_word": 2000})
    for sid in (0x0000, 0x1234, 0x3FFF):
        case.burst(0, 1, sid, [f.pdu(94), f.request(1, sid)])

    case.item(3, {"until_word": 41000})
    sids = [0x0000, 0x0001, 0x1234, 0x2000, 0x3FFF, 0x1260]
    for channel, sid in enumerate(sids):
        case.burst(3, channel, sid, [f.pdu(94).lost(), f.request(1, sid).lost()], segment_bytes=53)
    for channel in range(len(sids)):
        case.expect(24 + channel, dropped=2, dropped_bytes=106)
    case.read(0x1000 + 3 * 512 + 0x1234 // 32, [0xFFFFFFFF], 275000)
    case.table_write(3, 0x1234, 0, 280000)
    case.item(3, {"until_word": 43000})
    case.burst(3, 6, 0x1234, [f.pdu(64)])
    case.burst(3, 6, 0x1235, [f.request(3, 0x1235)])
    case.burst(3, 7, 0x1260, [f.pdu(64).lost()])
    case.expect(31, dropped=1, dropped_bytes=70)
    return case


def case_filter_reset():
    case = Case("spec_filter_reset", "Drop tables set on links 0 and 1, reads of VERSION and the window, a core "
                "reset in mid-traffic followed by window reads and a write in the first cycle after it, and "
                "traffic at once when the links rejoin, in which the cleared SIDs pass and the written one is "
                "dropped.")
    f = case.frames
    case.table_write(0, 0x150, 0xFFFFFFFF, 4000)
    case.table_write(1, 0x150, 0xFFFFFFFF, 5400)
    case.read(0x0001, [0x00020000], 20000)
    case.read(0x1000 + 0x150 // 32, [0xFFFFFFFF], 21400)

    accesses = [{"read": "0x100a"}, {"write": "0x100b", "data": 1}, {"read": "0x100b"}, {"read": "0x0001"}]
    case.events.append({"time_ns": 40000, "kind": "core_reset", "duration_ns": 1000, "first_cycle": accesses})
    case.table().reset(40000, 41000)
    case.table().first_cycle_write(0, 0x160 // 32, 1, 41000, 1)
    case.reads += [{"kind": "first_cycle_read", "address": 0x100A, "values": [0]},
                   {"kind": "first_cycle_read", "address": 0x100B, "values": [1]},
                   {"kind": "first_cycle_read", "address": 0x0001, "values": [0x00020000]}]
    case.link_resets = [(6018, 9319)]

    for link in (0, 1):
        case.item(link, {"until_word": 2000})
        case.burst(link, 0, 0x150, [f.pdu(94).lost()])
        case.burst(link, 1, 0x160, [f.pdu(94)])
        case.item(link, {"until_word": 9500})
        for _ in range(8):
            case.burst(link, 0, 0x150, [f.pdu(200)])
        case.item(link, {"until_word": 10500})
        for index in range(12):
            case.burst(link, 0, 0x150, [f.pdu(200), f.request(1, index)])
        case.expect(8 * link, data=20, requests=12)
        case.expect(8 * link + 1, data=0)
    case.item(0, {"until_word": 12000})
    case.burst(0, 2, 0x160, [f.pdu(94).lost()])
    case.burst(0, 3, 0x161, [f.pdu(64)])
    case.expect(2, dropped=1, dropped_bytes=100)
    case.expect_link(0, committed=22)
    case.expect_link(1, committed=20)
    return case


def all_cases():
    return [case_frames(), case_walk(), case_sequence(), case_segments(), case_disabled(), case_cuts(),
            case_links(), case_filter(), case_filter_timing(), case_filter_fill(), case_filter_reset()]


def case_finding_f4():
    case = Case("spec_finding_f4", "A dropped burst of 40 segments whose first segment fails its header CRC: "
                "the other 39 find no open burst and a gap, and are dropped by their own grant SID.")
    f = case.frames
    case.table_write(1, 0x012C, 1 << (0x012C % 32), 4000)
    case.item(1, {"until_word": 2000})
    case.burst(1, 0, 0x0140, [f.pdu(94)])
    frames = [f.pdu(1018).lost() for _ in range(10)]
    case.burst(1, 0, 0x012C, frames, segments={"0": {"corrupt": "header_crc"}})
    case.burst(1, 0, 0x0140, [f.pdu(64)])
    case.expect(8, dropped=39, dropped_bytes=9984)
    case.expect_link(1, header=1, gaps=1, sync=129)
    return case


def case_finding_f5():
    case = Case("spec_finding_f5", "A passed frame spans the last seven segments of its burst and the last one "
                "fails its payload CRC; the next segment of the channel starts a dropped burst and finds the gap.")
    f = case.frames
    case.table_write(0, 0x0124, 1 << (0x0124 % 32), 4000)
    case.item(0, {"until_word": 2000})
    case.burst(0, 3, 0x0131, [f.pdu(94), f.pdu(1518).lost()], segment_bytes=232,
               segments={"6": {"corrupt": "payload_crc"}})
    case.burst(0, 3, 0x0124, [f.pdu(94).lost()])
    case.burst(0, 3, 0x0124, [f.pdu(94).lost()])
    case.burst(0, 3, 0x0131, [f.pdu(64)])
    case.expect(3, partial=1, dropped=2, dropped_bytes=200)
    case.expect_link(0, payload=1, gaps=1)
    return case


CASES = {case.name: case for case in all_cases()}
FINDINGS = {case.name: case for case in [case_findings(), case_finding_f4(), case_finding_f5()]}


def main():
    os.makedirs(CASE_DIR, exist_ok=True)
    for case in list(CASES.values()) + list(FINDINGS.values()):
        with open(case.path(), "w") as handle:
            handle.write(case.text())
        print(case.path())


if __name__ == "__main__":
    main()

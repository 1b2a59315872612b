#!/usr/bin/env python3
import argparse
import json
import os
import random
import sys

from splitter_model import crc, frames
from splitter_model.errors import DescriptionError
from splitter_model.frames import (EH_REQUEST_FIRST, FC_CONCATENATION, FC_PDU, FC_PDU_EHDR, FC_QUEUE_DEPTH,
                                   FC_REQUEST, UNTRUSTED_LENGTH)
from splitter_model.generator import Case, LinkBuilder
from splitter_model.link import CHANNELS_PER_LINK
from splitter_model.outputs import Prediction
from splitter_model.walk import PARTIALS, ChannelWalk, LinkWalk, Staging

POSITIONS = 1 << 15
BEAT_BYTES = 16


class CaseError(Exception):
    pass


class RecordingStaging(Staging):
    def decide(self, segment):
        self.dropped = super().decide(segment)
        return self.dropped

    def gap(self, segment):
        self.last = super().gap(segment)
        return self.last


# the model's channel walk, with the stream position of every byte it holds
class TracedChannel(ChannelWalk):
    def clear(self):
        super().clear()
        self.positions = []
        self.parked = None
        self.watched = []

    def trim(self):
        cut = self.start
        del self.positions[:cut]
        super().trim()

    def segment(self, segment, gap, enabled):
        parked, self.parked = self.parked, None
        if parked is not None and not gap and not segment.sob:
            parked.update(offset=segment.stream_start % BEAT_BYTES, next_bytes=len(segment.payload),
                          direct=self.owner.previous == self.channel,
                          beat=segment.stream_start - segment.stream_start % BEAT_BYTES)
            self.owner.parks.append(parked)
            self.watched.append(parked)
        self.current = segment
        super().segment(segment, gap, enabled)

    def walk(self, enabled):
        missing = len(self.data) - len(self.positions)
        if missing:
            first = self.current.stream_start + len(self.current.payload) - missing
            self.positions += range(first, first + missing)
        super().walk(enabled)

        # a start left without its fixed header bytes at the segment end
        if not self.active or self.skip_end is not None or self.pending is not None:
            return
        held = len(self.data) - self.start
        fc = self.data[self.start] if held else None
        if 0 < held < (7 if fc in (FC_QUEUE_DEPTH, FC_QUEUE_DEPTH | 1) else 6):
            self.parked = {"held": held, "fc": fc, "position": self.positions[self.start],
                           "held_bytes": len(self.current.payload), "data": self.data,
                           "positions": self.positions, "headers": 1}

    def request(self, sid, amount, in_bytes, last_word, enabled):
        fc = self.data[self.start]
        if fc == FC_QUEUE_DEPTH:
            header_length = 7
        elif fc == FC_REQUEST:
            header_length = 6
        else:
            header_length = 6 + self.data[self.start + 1]
        super().request(sid, amount, in_bytes, last_word, enabled)
        frame_start = self.positions[self.start]
        self.watched = [parked for parked in self.watched if frame_start < parked["beat"] + BEAT_BYTES]
        for parked in self.watched:
            if parked["position"] < frame_start:
                parked["headers"] += 1
        if enabled:
            self.owner.trace.append(("request", self.channel, {
                "bytes": int(in_bytes), "sid": sid, "amount": amount,
                "hcs_end": self.positions[self.start + header_length - 1],
                "frame_start": self.positions[self.start]}))

    def finish_pdu(self, start, length, elen, enabled):
        delivered = len(self.owner.data)
        super().finish_pdu(start, length, elen, enabled)
        if len(self.owner.data) > delivered:
            self.owner.trace.append(("deliver", self.channel, {
                "start": self.positions[start], "len": length, "elen": elen,
                "ehdr_on": self.data[start] & 1, "sid": self.sids[start],
                "end": self.positions[start] + 6 + length}))

    def release_point(self, write_end):
        if self.is_open():
            return self.positions[self.start]
        return write_end


class TracedLink(LinkWalk):
    def __init__(self, link, channel_enabled, stream_starts, lookup=None):
        super().__init__(link, channel_enabled)
        self.staging = RecordingStaging(lookup)
        self.channels = [TracedChannel(self, channel) for channel in range(CHANNELS_PER_LINK)]
        self.trace = []
        self.parks = []
        self.previous = None
        self.origin = list(stream_starts)
        self.write = list(stream_starts)

    def count(self, channel, index):
        super().count(channel, index)
        self.trace.append(("event", channel, index))

    def snapshot(self):
        delivers = [0] * CHANNELS_PER_LINK
        requests = [0] * CHANNELS_PER_LINK
        for kind, channel, _ in self.trace:
            if kind == "deliver":
                delivers[channel] += 1
            elif kind == "request":
                requests[channel] += 1
        return {"delivers": delivers, "requests": requests,
                "counters": [list(row) for row in self.channel_counters], "write": list(self.write)}

    def run_traced(self, events):
        for event in events:
            if event.kind == "reset":
                raise CaseError(f"link {self.link}: a core reset resets the lane too, which this testbench "
                                f"does not model")
            if event.kind == "segment":
                segment = event.segment
                segment.stream_start = self.write[segment.channel]
                self.write[segment.channel] += len(segment.payload)
                enabled = self.channel_enabled(self.link * CHANNELS_PER_LINK + segment.channel, segment.last_word)
                item = ["segment", segment.channel, {"segment": segment, "enable": int(enabled)}]
                self.trace.append(item)
                super().run([event])
                item[2]["gap"] = int(self.staging.last)

                # a dropped segment takes no positions, and reaches the lane only as a gap-only
                # descriptor when it finds a gap
                if self.staging.dropped:
                    self.write[segment.channel] -= len(segment.payload)
                    if not self.staging.last:
                        self.trace.remove(item)
                        continue
                    item[0] = "gap_only"
                    item[2]["counters"] = list(self.channel_counters[segment.channel])
                item[2]["release"] = self.channels[segment.channel].release_point(self.write[segment.channel])
                self.previous = segment.channel
            elif event.kind == "cut":
                self.previous = None
                self.trace.append(("marker", None, {}))
                super().run([event])
                self.trace.append(("flushed", None, self.snapshot()))
            else:
                super().run([event])
        return self


# odd channels start just below the 32 KB wrap
def stream_starts(rng, spread):
    starts = []
    for channel in range(CHANNELS_PER_LINK):
        if spread == "zero":
            starts.append(0)
        elif channel % 2:
            starts.append(POSITIONS - rng.randint(1, 3000))
        else:
            starts.append(rng.randrange(POSITIONS))
    if spread == "aligned":
        starts = [start - start % BEAT_BYTES for start in starts]
    return starts


# the drop decision of each burst, which a lane case needs to be certain
def drop_lookup(prediction, link):
    def lookup(segment):
        result = prediction.timeline.filters.lookup(link, segment.sid, segment.header_word)
        if len(set(result.bits)) > 1:
            raise CaseError(f"link {link}: the drop bit of SID {segment.sid:#06x} at word {segment.header_word} "
                            f"depends on the order of a table write, which a lane case cannot follow")
        return bool(result.bits[0])
    return lookup


def lane_walks(prediction, lane, rng, spread):
    walks = []
    for link in (2 * lane, 2 * lane + 1):
        walk = TracedLink(link, prediction.timeline.channel_enabled, stream_starts(rng, spread),
                          drop_lookup(prediction, link))
        walks.append(walk.run_traced(prediction.receiver_events[link]))
        model = prediction.walks[link]
        if walk.channel_counters != model.channel_counters or len(walk.data) != len(model.data):
            raise CaseError(f"link {link}: the traced walk disagrees with the model's own walk")
    return walks


def lane_lines(walks):
    lines = []
    for local, walk in enumerate(walks):
        for channel in range(CHANNELS_PER_LINK):
            lines.append(f"P {local} {channel} {walk.origin[channel]}")

        markers = 0
        requests = [0] * CHANNELS_PER_LINK
        delivers = [0] * CHANNELS_PER_LINK
        for kind, channel, fields in walk.trace:
            if kind == "segment":
                segment = fields["segment"]
                lines.append(f"S {local} {channel} {segment.sid} {int(segment.sob)} {int(segment.eob)} "
                             f"{fields['gap']} {segment.stream_start} {len(segment.payload)} {fields['enable']} "
                             f"{segment.payload.hex()}")
            elif kind == "gap_only":
                segment = fields["segment"]
                lines.append(f"S {local} {channel} {segment.sid} 0 0 1 {segment.stream_start} 0 {fields['enable']} -")
                counts = " ".join(str(value) for value in fields["counters"])
                lines.append(f"G {local} {channel} {counts} {fields['release']}")
            elif kind == "marker":
                lines.append(f"M {local}")
            elif kind == "flushed":
                for number in range(CHANNELS_PER_LINK):
                    counts = " ".join(str(value) for value in fields["counters"][number])
                    lines.append(f"F {local} {markers} {number} {fields['delivers'][number]} "
                                 f"{fields['requests'][number]} {counts} {fields['write'][number]}")
                markers += 1
            elif kind == "deliver":
                lines.append(f"D {local} {channel} {delivers[channel]} {fields['start']} {fields['len']} "
                             f"{fields['elen']} {fields['ehdr_on']} {fields['sid']} {requests[channel]}")
                delivers[channel] += 1
            elif kind == "request":
                lines.append(f"R {local} {channel} {requests[channel]} {fields['bytes']} {fields['sid']} "
                             f"{fields['amount']} {fields['hcs_end']} {fields['frame_start']}")
                requests[channel] += 1

        for channel in range(CHANNELS_PER_LINK):
            counts = " ".join(str(value) for value in walk.channel_counters[channel])
            lines.append(f"C {local} {channel} {counts}")
            release = walk.channels[channel].release_point(walk.write[channel])
            lines.append(f"Z {local} {channel} {release}")
    lines.append("END")
    return lines


# the decisions of each link in the order the model makes them, for reading a failure
def trace_lines(walks):
    lines = []
    for local, walk in enumerate(walks):
        index = 0
        for kind, channel, fields in walk.trace:
            if kind == "segment":
                segment = fields["segment"]
                lines.append(f"{local} segment {index} channel {channel} start {segment.stream_start} length "
                             f"{len(segment.payload)} sob {int(segment.sob)} eob {int(segment.eob)} gap "
                             f"{fields['gap']} enable {fields['enable']} words {segment.first_word}-{segment.last_word} "
                             f"model release point {fields['release']}")
                index += 1
            elif kind == "gap_only":
                segment = fields["segment"]
                lines.append(f"{local} gap-only {index} channel {channel} start {segment.stream_start} sid "
                             f"{segment.sid:#06x} words {segment.first_word}-{segment.last_word} "
                             f"model release point {fields['release']}")
                index += 1
            elif kind == "marker":
                lines.append(f"{local} marker")
            elif kind == "event":
                lines.append(f"{local} event channel {channel} outcome {fields}")
            elif kind in ("deliver", "request"):
                text = " ".join(f"{key} {value}" for key, value in fields.items())
                lines.append(f"{local} {kind} channel {channel} {text}")
    return lines


# parked starts, taken from the traced walk

PARKED_KINDS = ("request", "queue depth", "concatenation", "packet", "extended header", "piggyback",
                "hcs error", "untrusted", "unsupported")
PARKED_NAMED = {FC_REQUEST: "request", FC_QUEUE_DEPTH: "queue depth", FC_CONCATENATION: "concatenation",
                FC_PDU: "packet"}


def parked_kind(parked):
    positions = parked["positions"]
    index = parked["position"] - positions[0]
    header = bytes(parked["data"][index:]) if index >= 0 else b""
    fc = parked["fc"]
    if fc in UNTRUSTED_LENGTH:
        return "untrusted"
    if len(header) < 2:
        return "incomplete"
    if fc == FC_QUEUE_DEPTH:
        length = 7
    elif fc in (FC_REQUEST, FC_CONCATENATION) or not fc & 1:
        length = 6
    else:
        length = 6 + header[1]
    if len(header) < length:
        return "incomplete"
    if not crc.hcs_passes(header[:length]):
        return "hcs error"
    if fc in PARKED_NAMED:
        return PARKED_NAMED[fc]
    if fc == FC_PDU_EHDR:
        return "piggyback" if header[1] >= 4 and header[4] == EH_REQUEST_FIRST else "extended header"
    return "unsupported"


def parked_starts(walks):
    parks = [parked for walk in walks for parked in walk.parks]
    for parked in parks:
        parked["kind"] = parked_kind(parked)
    return parks


def parked_count(parks, **fields):
    return sum(1 for parked in parks if all(test(parked[key]) if callable(test) else parked[key] == test
                                            for key, test in fields.items()))


def parked_lines(parks, name, lane):
    offsets = range(BEAT_BYTES)
    rewind = range(6)
    lines = [f"{name} lane {lane}: {len(parks)} parked starts, "
             f"{parked_count(parks, offset=lambda value: value < 6)} with the next segment at offset 0 to 5",
             "", "bytes held by offset of the next segment",
             "held " + " ".join(f"{offset:4}" for offset in offsets)]
    for held in range(1, 7):
        lines.append(f"{held:4} " + " ".join(f"{parked_count(parks, held=held, offset=offset):4}" for offset in offsets))
    lines += ["", "kind by offset 0 to 5, and at 6 to 15",
              f"{'':16}" + " ".join(f"{offset:4}" for offset in rewind) + "  6-15"]
    for kind in PARKED_KINDS + ("incomplete",):
        counts = [parked_count(parks, kind=kind, offset=offset) for offset in rewind]
        later = parked_count(parks, kind=kind, offset=lambda value: value >= 6)
        if kind in PARKED_KINDS or sum(counts) + later:
            lines.append(f"{kind:16}" + " ".join(f"{count:4}" for count in counts) + f"  {later:4}")
    rows = [("directly after", {"direct": True}), ("others between", {"direct": False}),
            ("parked in 6", {"held_bytes": 6}), ("parked in more", {"held_bytes": lambda value: value > 6}),
            ("next 6", {"next_bytes": 6}), ("next more", {"next_bytes": lambda value: value > 6})]
    rows += [(f"{headers} header{'s' if headers > 1 else ''}", {"headers": headers}) for headers in range(1, 5)]
    lines += ["", "next segment of the channel, segment bytes and headers in its first beat, by offset",
              f"{'':16}" + " ".join(f"{offset:4}" for offset in offsets)]
    for label, fields in rows:
        lines.append(f"{label:16}" + " ".join(f"{parked_count(parks, offset=offset, **fields):4}" for offset in offsets))
    return lines


def parked_missing(parks):
    missing = []
    for held in range(1, 7):
        for offset in range(BEAT_BYTES):
            if not parked_count(parks, held=held, offset=offset):
                missing.append(f"{held} held, offset {offset}")
    for offset in range(6):
        for kind in PARKED_KINDS:
            for held in range(1, 7):
                if held == 6 and kind not in ("queue depth", "hcs error", "untrusted"):
                    continue
                if not parked_count(parks, kind=kind, held=held, offset=offset):
                    missing.append(f"{kind}, {held} held, offset {offset}")
        checks = [("directly after", {"direct": True}), ("others between", {"direct": False}),
                  ("parked in a 6-byte segment", {"held_bytes": 6}),
                  ("parked in a longer segment", {"held_bytes": lambda value: value > 6}),
                  ("a 6-byte next segment", {"next_bytes": 6}),
                  ("a longer next segment", {"next_bytes": lambda value: value > 6})]
        if offset < 3:
            checks.append(("four headers in the beat", {"headers": 4}))
        for label, fields in checks:
            if not parked_count(parks, offset=offset, **fields):
                missing.append(f"{label} at offset {offset}")
    return missing


# gap-only descriptors by what they meet: an open frame, and the link's descriptor before them
def gap_only_counts(walks):
    counts = {"open": 0, "behind_segment": 0, "behind_gap_only": 0, "behind_delivery": 0}
    for walk in walks:
        before = None
        for index, (kind, channel, _) in enumerate(walk.trace):
            if kind == "gap_only":
                following = walk.trace[index + 1] if index + 1 < len(walk.trace) else None
                counts["open"] += following is not None and following[0] == "event" and following[2] == PARTIALS
                if before is not None and before[1] == channel:
                    counts["behind_segment"] += before[0] == "segment"
                    counts["behind_gap_only"] += before[0] == "gap_only"
                    counts["behind_delivery"] += before[0] == "segment" and walk.trace[index - 1][0] == "deliver"
            if kind in ("segment", "gap_only", "marker"):
                before = (kind, channel)
    return counts


def summary(walks, name, lane, parks):
    segments = [sum(1 for item in walk.trace if item[0] == "segment") for walk in walks]
    return {
        "case": name, "lane": lane, "segments": segments,
        "markers": [sum(1 for item in walk.trace if item[0] == "marker") for walk in walks],
        "delivers": sum(1 for walk in walks for item in walk.trace if item[0] == "deliver"),
        "requests": sum(1 for walk in walks for item in walk.trace if item[0] == "request"),
        "events": sum(sum(row) for walk in walks for row in walk.channel_counters),
        "gap_only": [sum(1 for item in walk.trace if item[0] == "gap_only") for walk in walks],
        "gap_only_meets": gap_only_counts(walks),
        "six_byte_segments": sum(1 for walk in walks for item in walk.trace
                                 if item[0] == "segment" and len(item[2]["segment"].payload) == 6),
        "parked": [parked_count(parks, offset=offset) for offset in range(BEAT_BYTES)],
    }


def expect(arguments):
    if arguments.case.endswith(".json"):
        case = Case.load(arguments.case)
    elif arguments.case.startswith(("random_", "rate_min", "rate_line")):
        case = Case(random_case(arguments.case, arguments.seed), arguments.case)
    elif arguments.case.startswith(("replay_crowd_", "rate_replay_")):
        case = Case(replay_case(arguments.case, arguments.seed), arguments.case)
    elif arguments.case.startswith("rate_parked_"):
        case = Case(parked_case(arguments.case, arguments.seed), arguments.case)
    elif arguments.case.startswith("gap_only_"):
        case = Case(gap_case(arguments.case, arguments.seed), arguments.case)
    else:
        raise CaseError("not a .json description nor a drawn case name (random_*, rate_min*, rate_line*, "
                        "replay_crowd_*, rate_replay_*, rate_parked_*, gap_only_*)")
    name = os.path.basename(arguments.case).removesuffix(".json")
    prediction = Prediction(case)
    rng = random.Random(f"{name}/{arguments.lane}/{arguments.seed}")
    positions = arguments.positions or ("aligned" if name.startswith("rate_parked_") else "spread")
    walks = lane_walks(prediction, arguments.lane, rng, positions)
    os.makedirs(arguments.out, exist_ok=True)

    # the parked case is built on beat-aligned stream starts, so check that its boundaries landed
    parks = parked_starts(walks)
    with open(os.path.join(arguments.out, "parked.txt"), "w") as handle:
        handle.write("\n".join(parked_lines(parks, name, arguments.lane)) + "\n")
    if name.startswith("rate_parked_"):
        missing = parked_missing(parks)
        if missing:
            raise CaseError(f"lane {arguments.lane}: {len(missing)} parked starts missing ({positions} positions), "
                            f"first {'; '.join(missing[:8])}")

    with open(os.path.join(arguments.out, "lane.txt"), "w") as handle:
        handle.write("\n".join(lane_lines(walks)) + "\n")
    with open(os.path.join(arguments.out, "trace.txt"), "w") as handle:
        handle.write("\n".join(trace_lines(walks)) + "\n")
    with open(os.path.join(arguments.out, "summary.json"), "w") as handle:
        json.dump(summary(walks, name, arguments.lane, parks), handle, indent=1)
        handle.write("\n")
    if not arguments.case.endswith(".json"):
        with open(os.path.join(arguments.out, "case.json"), "w") as handle:
            json.dump(case.description, handle, indent=1)
            handle.write("\n")
    print(json.dumps(summary(walks, name, arguments.lane, parks)))


# random traffic at full segment rate, built from the generator's own items

def random_frame(rng):
    roll = rng.random()
    if roll < 0.30:
        return {"type": "pdu", "size": rng.choice([64, 65, 67, rng.randint(64, 400), rng.randint(64, 1518)])}
    if roll < 0.40:
        return {"type": "pdu", "size": rng.randint(64, 300), "elen": rng.choice([1, 4, 12, 40, 240])}
    if roll < 0.50:
        return {"type": "pdu", "size": rng.randint(64, 700), "request": True,
                "elen": rng.choice([4, 4, 9, 60])}
    if roll < 0.62:
        return {"type": "request", "repeat": rng.randint(1, 6)}
    if roll < 0.70:
        return {"type": "queue_depth", "repeat": rng.randint(1, 3)}
    if roll < 0.77:
        inner = [{"type": rng.choice(["request", "queue_depth"]), "repeat": rng.randint(1, 4)},
                 {"type": "pdu", "size": rng.randint(64, 200)}]
        return {"type": "concat", "frames": inner}
    if roll < 0.81:
        return {"type": "pdu", "size": rng.randint(64, 500), "corrupt_crc": True}
    if roll < 0.83:
        return {"type": rng.choice(["pdu", "request", "queue_depth"]), "corrupt_hcs": True}
    if roll < 0.86:
        return {"type": "mac", "fc": rng.choice([0x02, 0x04, 0xC2, 0xC0, 0x03]), "body": rng.randint(0, 80)}
    if roll < 0.88:
        return {"type": "pdu", "size": rng.randint(64, 200), "len": rng.randint(0, 1900)}
    if roll < 0.90:
        return {"type": "pdu", "size": 64, "elen": rng.choice([241, 250]), "len": 320}
    return {"type": "pdu", "size": rng.randint(64, 200), "request": True}


def random_burst(rng, channel, sizes):
    frames = [random_frame(rng) for _ in range(rng.randint(1, 8))]
    burst = {"channel": channel, "frames": frames, "segment_bytes": sizes}
    roll = rng.random()
    if roll < 0.05:
        burst["truncate_bytes"] = rng.randint(6, 400)
        if rng.random() < 0.5:
            burst["eob"] = False
    elif roll < 0.08:
        burst["sob"] = False
    elif roll < 0.12:
        burst["segments"] = {"1": rng.choice([{"drop": True}, {"skip_sequence": 1}, {"sob": True}])}
    return burst


def safe_burst(rng, burst):
    # a modifier names a segment that a short burst may not have
    if "segments" in burst:
        burst["frames"].append({"type": "pdu", "size": 600})
        burst["segment_bytes"] = [6, 256] if burst["segment_bytes"] == 6 else burst["segment_bytes"]
    return burst


def random_case(name, seed):
    rng = random.Random(f"{name}/{seed}")
    links = []
    for link in range(4):
        items = []
        if name.startswith("rate_min"):
            for _ in range(24):
                channels = rng.sample(range(CHANNELS_PER_LINK), rng.randint(2, 8))
                streams = [{"channel": channel, "segment_bytes": 6,
                            "frames": [rng.choice([{"type": "request", "repeat": rng.randint(4, 20)},
                                                   {"type": "pdu", "size": 64, "repeat": rng.randint(1, 3)},
                                                   {"type": "queue_depth", "repeat": 6}])]}
                           for channel in channels]
                items.append({"interleave": streams, "order": "random"})
        elif name.startswith("rate_line"):
            for _ in range(16):
                channels = rng.sample(range(CHANNELS_PER_LINK), rng.randint(1, 8))
                streams = [{"channel": channel, "segment_bytes": rng.choice([256, [200, 256], [17, 256]]),
                            "frames": [{"type": "pdu", "size": [64, 1518], "repeat": rng.randint(1, 6)},
                                       {"type": "request", "repeat": rng.randint(0, 3)}]}
                           for channel in channels]
                items.append({"interleave": streams, "order": "random"})
        else:
            for _ in range(16):
                channels = rng.sample(range(CHANNELS_PER_LINK), rng.randint(1, 8))
                streams = []
                for channel in channels:
                    sizes = rng.choice([[6, 256], [6, 256], [6, 40], 256, [100, 256], {"cycle": [6, 7, 250, 31]}])
                    streams.append([safe_burst(rng, random_burst(rng, channel, sizes))
                                    for _ in range(rng.randint(1, 3))])
                items.append({"interleave": streams, "order": rng.choice(["random", "round_robin"])})
        links.append(items)
    return {"description": f"random lane traffic {name}", "seed": seed, "links": links}


# headers whose ELEN exceeds LEN, each ending its burst

def replay_header(rng, elen=16, nested=0, pdu_bytes=5):
    # a request frame, any nested headers of the same kind and an unsupported header are placed in
    # the extended header from 6 + LEN = 8 on, so a lane that walks on from there delivers frames
    # the model never does. The unsupported header's LEN reaches the end of the frame.
    minislots, sid = rng.randint(1, 255), rng.randint(1, 0x3FFF)
    chain = bytes((frames.EH_REQUEST_FIRST, minislots, sid >> 8, sid & 0xFF))
    chain += frames.request_frame(rng.randint(1, 255), rng.randint(1, 0x3FFF))
    for _ in range(nested):
        inner = replay_header(rng)
        chain += frames.packet_pdu(rng, inner["size"], bytes.fromhex(inner["ehdr_hex"]), inner["len"])
    skip_at = len(chain)
    elen = max(elen, skip_at + 6)
    if elen > frames.MAX_ELEN:
        raise CaseError(f"an extended header of {elen} bytes is over {frames.MAX_ELEN}")
    total = 6 + elen + pdu_bytes
    step = total - (4 + skip_at) - 6
    skip = frames.with_hcs(bytes((0x02, 0x00, step >> 8, step & 0xFF)))
    chain += skip + bytes(rng.getrandbits(8) for _ in range(elen - skip_at - 6))
    return {"type": "pdu", "size": pdu_bytes, "len": 2, "ehdr_hex": chain.hex()}


def crowd_burst(rng, channel, headers, sizes, elen=16, nested=0):
    burst_frames = []
    for _ in range(headers):
        burst_frames.append(replay_header(rng, elen, nested))
    burst_frames.append({"type": "pdu", "size": 64})
    burst_frames.append({"type": "request"})
    return {"channel": channel, "frames": burst_frames, "segment_bytes": sizes}


def replay_case(name, seed):
    rng = random.Random(f"{name}/{seed}")
    fields = name.split("_")[2:]
    try:
        numbers = [int(field) for field in fields]
    except ValueError:
        raise CaseError(f"{name}: expected numbers after the prefix") from None
    links = []
    if name.startswith("replay_crowd_"):
        # replay_crowd_<channels>[_<segment bytes>[_<headers>[_<elen>[_<nested>[_<rounds>]]]]]
        channels, size, headers, elen, nested, rounds = (numbers + [16, 6, 4, 16, 2, 6][len(numbers):])[:6]
        if not 2 <= channels <= 16 or channels % 2 or not 6 <= size <= 256:
            raise CaseError(f"{name}: 2 to 16 channels, an even number, and segments of 6 to 256 bytes")
        for _ in range(4):
            items = []
            for _ in range(rounds):
                bursts = [crowd_burst(rng, channel, headers, size, elen, nested)
                          for channel in range(channels // 2)]
                items.append({"interleave": bursts, "order": "round_robin"})
            links.append(items)
    else:
        for _ in range(4):
            items = []
            for _ in range(16):
                chosen = rng.sample(range(CHANNELS_PER_LINK), rng.randint(2, 8))
                streams = []
                for channel in chosen:
                    burst = crowd_burst(rng, channel, rng.randint(2, 8), rng.choice([[17, 256], 64, [6, 40]]))
                    streams.append(burst)
                items.append({"interleave": streams, "order": "random"})
            links.append(items)
    return {"description": f"replay traffic {name}", "seed": seed, "links": links}


# headers parked at a segment end, with the channel's next segment at each offset of its beat

ENDS_BURST = ("hcs error", "untrusted")
UNSUPPORTED_FC = (0x02, 0x04, 0x40, 0x80, 0xC0, 0xC2, 0x03, 0xC3)


# the model's own builder sizes a frame, from a random source of its own
SIZER = LinkBuilder(0, random.Random(0), 0)


def frame_bytes(spec):
    return sum(len(data) for data in SIZER.frame_list([spec], 0))


def parked_frames(rng, kind, held):
    # the parked header and the frames behind it
    follow = [{"type": "request", "repeat": 3}] if rng.random() < 0.7 else []
    pdu_size = rng.choice([64, 64, 65, 67, rng.randint(64, 300)])
    if kind == "request":
        return [{"type": "request"}] + follow
    if kind == "queue depth":
        return [{"type": "queue_depth"}] + follow
    if kind == "concatenation":
        return [{"type": "concat", "frames": follow or [{"type": "queue_depth", "repeat": 2},
                                                        {"type": "pdu", "size": 64}]}]
    if kind == "packet":
        return [{"type": "pdu", "size": pdu_size}]
    if kind == "extended header":
        return [{"type": "pdu", "size": pdu_size, "elen": rng.choice([1, 2, 4, 12, 40, 240])}]
    if kind == "piggyback":
        return [{"type": "pdu", "size": pdu_size, "request": True, "elen": rng.choice([4, 4, 5, 9, 24])}]
    if kind == "hcs error":
        if held == 6:
            return [{"type": "queue_depth", "corrupt_hcs": True}] + follow
        header = rng.choice([{"type": "request"}, {"type": "queue_depth"}, {"type": "pdu", "size": pdu_size},
                             {"type": "pdu", "size": pdu_size, "request": True},
                             {"type": "concat", "frames": [{"type": "request", "repeat": 3}]}])
        return [dict(header, corrupt_hcs=True)] + follow
    if kind == "untrusted":
        if held == 6:
            return [{"type": "queue_depth", "fc": "0xC9"}] + follow
        return [rng.choice([{"type": "request", "fc": "0xC5"}, {"type": "queue_depth", "fc": "0xC9"},
                            {"type": "mac", "fc": "0xF9", "body": 0}])] + follow
    fc = rng.choice(UNSUPPORTED_FC)
    header = {"type": "mac", "fc": hex(fc), "body": 0 if follow else rng.randint(0, 80)}
    if fc & 1:
        header["elen"] = rng.choice([0, 2, 4])
    return [header] + follow


def filler_frames(rng, size):
    # requests of 6 and 7 bytes make every size from 30 on, a pdu every size from 70 to 1,524
    if 70 <= size <= 1524 and rng.random() < 0.8:
        return [{"type": "pdu", "size": size - 6}]
    for queue_depth in range(6):
        if size >= 7 * queue_depth and (size - 7 * queue_depth) % 6 == 0:
            specs = [{"type": "queue_depth"}] * queue_depth + [{"type": "request"}] * ((size - 7 * queue_depth) // 6)
            rng.shuffle(specs)
            return specs
    return None


def segment_size(rng):
    return rng.choice([6, 6, rng.randint(7, 40), rng.randint(41, 256)])


def free_sizes(rng, total):
    sizes = []
    while total:
        size = min(segment_size(rng), total)
        if 0 < total - size < 6:
            size = total if total <= 256 else total - 6
        sizes.append(size)
        total -= size
    return sizes


def parked_burst(rng, channel, instances, offset):
    # offset is the channel's stream position modulo 16 at the burst's first byte
    specs, length, boundary, sizes, after = [], 0, 0, [], 0
    for kind, held, beat_offset in instances:
        before = segment_size(rng)
        for filler in range(2000):
            end = length + filler + held
            middle = end - boundary - after - before
            if (offset + end) % BEAT_BYTES == beat_offset and (middle == 0 or middle >= 6):
                fill = filler_frames(rng, filler)
                if fill is not None:
                    break
        else:
            raise CaseError(f"no filler puts a parked start at offset {beat_offset}")
        sizes += ([after] if after else []) + free_sizes(rng, middle) + [before]
        header = parked_frames(rng, kind, held)
        specs += fill + header
        length += sum(frame_bytes(spec) for spec in fill + header)
        boundary, after = end, segment_size(rng)

    # close the burst behind the last parked start
    for filler in range(2000):
        rest = length + filler - boundary - after
        fill = filler_frames(rng, filler) if rest == 0 or rest >= 6 else None
        if fill is not None:
            break
    else:
        raise CaseError(f"channel {channel}: no filler closes the burst")
    specs += fill
    length += filler
    sizes += [after] + free_sizes(rng, rest)
    if sum(sizes) != length or sum(frame_bytes(spec) for spec in specs) != length:
        raise CaseError(f"channel {channel}: segments of {sum(sizes)} bytes for a burst of {length}")
    return {"channel": channel, "frames": specs, "segment_bytes": {"cycle": sizes}}, length


def parked_link(rng, instances):
    written = [0] * CHANNELS_PER_LINK
    items = []
    while instances:
        if rng.random() < 0.4:
            channels = [rng.randrange(CHANNELS_PER_LINK)]
        else:
            channels = rng.sample(range(CHANNELS_PER_LINK), rng.randint(2, 8))
        streams = []
        for channel in channels:
            chosen = []
            while instances and len(chosen) < rng.randint(1, 4):
                chosen.append(instances.pop())
                if chosen[-1][0] in ENDS_BURST:
                    break
            if not chosen:
                break
            burst, length = parked_burst(rng, channel, chosen, written[channel] % BEAT_BYTES)
            written[channel] += length
            streams.append(burst)
        if len(streams) == 1:
            items.append({"burst": streams[0]})
        else:
            items.append({"interleave": streams, "order": rng.choice(["random", "round_robin"])})
    return items


def parked_case(name, seed):
    rng = random.Random(f"{name}/{seed}")
    links = []
    for _ in range(2):
        instances = [(kind, held, offset) for kind in PARKED_KINDS for held in range(1, 6)
                     for offset in range(BEAT_BYTES)]
        instances += [(kind, 6, offset) for kind in ("queue depth", "hcs error", "untrusted")
                      for offset in range(BEAT_BYTES)]
        rng.shuffle(instances)

        # the lane's first link carries more, so its last segments run with the other link idle
        share = len(instances) * 3 // 5
        links.append(parked_link(rng, instances[:share]))
        links.append(parked_link(rng, instances[share:]))
    return {"description": f"parked headers at segment ends {name}", "seed": seed, "links": links}


# bursts around dropped segments that find a gap, so staging queues gap-only descriptors

DROPPED_SID = 0x0B00
DROPPED_SIDS = 4
PASSED_SID = 0x0A00
FILTER_WINDOW = 0x1000
FILTER_LINK_WORDS = 0x200


def dropped_burst(rng, channel, segments):
    # a dropped burst whose listed segments skip a sequence number, so each is a skip that finds a gap
    frames = [{"type": "pdu", "size": rng.randint(300, 900)}, {"type": "request", "repeat": rng.randint(1, 4)}]
    return {"channel": channel, "sid": DROPPED_SID + rng.randrange(DROPPED_SIDS), "frames": frames,
            "segment_bytes": rng.choice([[6, 60], 40, [20, 100]]),
            "segments": {str(index): {"skip_sequence": 1} for index in segments}}


def passed_burst(rng, channel, pattern):
    # the passed burst ahead of the gap, ending as the pattern needs
    sid = PASSED_SID + rng.randrange(32)
    sizes = rng.choice([[6, 60], [20, 256], 48, {"cycle": [6, 7, 30]}])
    lead = [{"type": "request", "repeat": rng.randint(0, 3)}]
    first = rng.randint(64, 300)
    if pattern == "open":
        # ends without end of burst inside a pdu, or inside a header
        frames = lead + [{"type": "pdu", "size": first}, {"type": "pdu", "size": rng.randint(200, 600)}]
        cut = 6 * lead[0]["repeat"] + 6 + first + rng.choice([2, 4, 5, rng.randint(6, 150)])
        return {"channel": channel, "sid": sid, "frames": frames, "segment_bytes": sizes, "truncate_bytes": cut,
                "eob": False}
    if pattern == "complete":
        # ends without end of burst at the end of a pdu, whose last beat completes it
        return {"channel": channel, "sid": sid, "frames": lead + [{"type": "pdu", "size": first}],
                "segment_bytes": sizes, "eob": False}
    if pattern == "complete_open":
        # the last beat completes a pdu and opens the next
        frames = lead + [{"type": "pdu", "size": first}, {"type": "pdu", "size": 100}]
        cut = 6 * lead[0]["repeat"] + 6 + first + rng.randint(1, 12)
        return {"channel": channel, "sid": sid, "frames": frames, "segment_bytes": sizes, "truncate_bytes": cut,
                "eob": False}
    # ends with end of burst, so nothing is open
    return {"channel": channel, "sid": sid, "frames": lead + [{"type": "pdu", "size": first}],
            "segment_bytes": sizes}


def gap_stream(rng, channel):
    pattern = rng.choice(["open", "open", "complete", "complete_open", "closed"])
    gaps = rng.choice([[0], [0], [1], [0, 1], [1, 2], [0, 2]])
    after = {"channel": channel, "sid": PASSED_SID + rng.randrange(32),
             "frames": [{"type": "pdu", "size": rng.randint(64, 200)}, {"type": "request"}],
             "segment_bytes": rng.choice([[6, 60], 256])}
    return [passed_burst(rng, channel, pattern), dropped_burst(rng, channel, gaps), after]


def gap_case(name, seed):
    rng = random.Random(f"{name}/{seed}")
    links = []
    for _ in range(4):
        items = []
        for _ in range(12):
            if rng.random() < 0.4:
                # one channel alone, so its gap-only descriptors follow its segments directly
                items.append({"interleave": [gap_stream(rng, rng.randrange(CHANNELS_PER_LINK))]})
            else:
                channels = rng.sample(range(CHANNELS_PER_LINK), rng.randint(2, 5))
                items.append({"interleave": [gap_stream(rng, channel) for channel in channels],
                              "order": rng.choice(["random", "round_robin"])})
        links.append(items)
    # the table is written before the traffic starts
    word = DROPPED_SID // 32
    bits = ((1 << DROPPED_SIDS) - 1) << (DROPPED_SID % 32)
    events = [{"time_ns": 4000 + 1400 * link, "kind": "register_write",
               "address": hex(FILTER_WINDOW + FILTER_LINK_WORDS * link + word), "data": hex(bits)}
              for link in range(4)]
    return {"description": f"gap-only descriptors {name}", "seed": seed, "lead_in_words": 1904, "links": links,
            "events": events}


def main(argv=None):
    parser = argparse.ArgumentParser(prog="lane_case.py")
    parser.add_argument("case", help="a traffic description, or a drawn case name (random_*, rate_min*, rate_line*, "
                        "replay_crowd_*, rate_replay_*, rate_parked_*, gap_only_*)")
    parser.add_argument("--lane", type=int, choices=(0, 1), required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--positions", choices=("spread", "aligned", "zero"),
                        help="stream starts, aligned to the beat for rate_parked_* and spread otherwise")
    arguments = parser.parse_args(argv)
    try:
        expect(arguments)
    except (CaseError, DescriptionError) as error:
        print(f"lane_case.py: {arguments.case}: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())

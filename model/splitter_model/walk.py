from dataclasses import dataclass

from . import crc
from .frames import (EH_REQUEST_FIRST, FC_CONCATENATION, FC_PDU, FC_PDU_EHDR, FC_QUEUE_DEPTH,
                     FC_REQUEST, MAX_ELEN, MAX_LEN, MAX_PDU, MIN_PDU, SID_MASK, UNTRUSTED_LENGTH,
                     request_slot, tag)
from .link import CHANNELS_PER_LINK

# link counter indices
SEGMENTS, HEADER_ERRORS, PAYLOAD_ERRORS, GAPS, SYNC_ERRORS, CUTS, NO_SPACE, DISCARDS, FIFO_DROPS = range(9)
LINK_COUNTERS = 9

# channel counter indices, then the two filter counters of the channel
DELIVERED, REQUESTS, HCS_ERRORS, CRC_ERRORS, UNSUPPORTED, LENGTH_ERRORS, PARTIALS, DISABLED = range(8)
DROPPED_SEGMENTS, DROPPED_BYTES = range(2)
CHANNEL_COUNTERS = 8

TRIM_BYTES = 1 << 16
STREAM_BYTES = 1 << 15
CHANNEL_ERROR_CODE = 0x10
LINK_ERROR_CODE = 0x20


@dataclass
class DataRecord:
    channel: int
    link: int
    data: bytes
    first_word: int
    last_word: int


@dataclass
class RequestRecord:
    channel: int
    link: int
    slot: int
    last_word: int


@dataclass
class CaptureError:
    word: int
    code: int
    channel: int
    sid: int = 0
    position: int = 0
    certain: bool = True
    early_word: int = None
    cut: "CaptureError" = None

    def value(self):
        return (self.code, self.channel, self.sid, self.position)


class Staging:
    def __init__(self, lookup=None):
        self.lookup = lookup or (lambda segment: False)
        self.forget()

    def decide(self, segment):
        """Drop decision of a segment whose header reached staging, passed or failed later."""
        channel = segment.channel
        expected = self.expected[channel]
        continues = self.open[channel] and not segment.sob and expected is not None and expected == segment.sequence
        if not continues:
            self.drop[channel] = bool(self.lookup(segment))
        self.open[channel] = not segment.eob
        return self.drop[channel]

    def gap(self, segment):
        expected = self.expected[segment.channel]
        self.expected[segment.channel] = (segment.sequence + 1) & 0xFF
        return expected is not None and segment.sequence != expected

    def forget(self):
        self.expected = [None] * CHANNELS_PER_LINK
        self.open = [False] * CHANNELS_PER_LINK
        self.drop = [False] * CHANNELS_PER_LINK


class ChannelWalk:
    def __init__(self, owner, channel):
        self.owner = owner
        self.channel = channel
        self.number = owner.link * CHANNELS_PER_LINK + channel
        self.committed = 0
        self.clear()

    def clear(self):
        self.active = False
        self.data = bytearray()
        self.words = []
        self.sids = []
        self.stream_positions = []
        self.start = 0
        self.skip_end = None
        self.pending = None

    def is_open(self):
        return self.active and self.skip_end is None and len(self.data) > self.start

    def flush(self):
        if self.is_open():
            self.count(PARTIALS, self.start)
        self.clear()

    def gap_only(self):
        # a dropped segment that found a gap flushes as walk rule 7 and takes no positions
        self.flush()

    def count(self, index, start=None):
        self.owner.count(self.channel, index)
        if start is not None:
            self.owner.capture(CaptureError(self.owner.word, CHANNEL_ERROR_CODE + index, self.number,
                                            self.sids[start], self.stream_positions[start],
                                            early_word=self.owner.early))

    # segment in, rules 6 to 8

    def segment(self, segment, gap, enabled):
        # every committed segment takes stream positions, walked or not
        first_position = self.committed
        self.committed = (self.committed + len(segment.payload)) % STREAM_BYTES
        if gap:
            self.flush()
            if not segment.sob:
                return
        elif segment.sob:
            self.flush()
        elif not self.active:
            return
        if segment.sob:
            self.active = True
        self.data += segment.payload
        self.words += [segment.byte_word(index) for index in range(len(segment.payload))]
        self.sids += [segment.sid] * len(segment.payload)
        self.stream_positions += [(first_position + index) % STREAM_BYTES for index in range(len(segment.payload))]
        self.walk(enabled)
        if segment.eob:
            self.flush()
        elif self.active and self.start > TRIM_BYTES:
            self.trim()

    def trim(self):
        cut = self.start
        del self.data[:cut]
        del self.words[:cut]
        del self.sids[:cut]
        del self.stream_positions[:cut]
        self.start = 0
        if self.skip_end is not None:
            self.skip_end -= cut

    def discard_burst(self):
        self.clear()

    # frame walk, rules 1 to 5 and 10

    def walk(self, enabled):
        data = self.data
        while self.active:
            start = self.start
            if self.skip_end is not None:
                if len(data) < self.skip_end:
                    return
                self.start = self.skip_end
                self.skip_end = None
                continue

            if self.pending is not None:
                length, elen = self.pending
                end = start + 6 + length
                if len(data) < end:
                    return
                self.finish_pdu(start, length, elen, enabled)
                self.pending = None
                self.start = end
                continue

            available = len(data) - start
            if available < 2:
                return
            fc = data[start]
            mac_parm = data[start + 1]

            # untrusted length, no hcs is checked
            if fc in UNTRUSTED_LENGTH:
                if available < UNTRUSTED_LENGTH[fc]:
                    return
                self.count(UNSUPPORTED, start)
                self.discard_burst()
                return

            if fc == FC_QUEUE_DEPTH:
                header_length = 7
            elif fc in (FC_REQUEST, FC_CONCATENATION) or not fc & 1:
                header_length = 6
            else:
                header_length = 6 + mac_parm
            if available < header_length:
                return

            if not crc.hcs_passes(data[start:start + header_length]):
                self.count(HCS_ERRORS, start)
                self.discard_burst()
                return
            last_word = self.words[start + header_length - 1]

            if fc == FC_REQUEST:
                sid = ((data[start + 2] << 8) | data[start + 3]) & SID_MASK
                self.request(sid, mac_parm, False, last_word, enabled)
                self.skip_end = start + 6
                continue
            if fc == FC_QUEUE_DEPTH:
                amount = (data[start + 1] << 8) | data[start + 2]
                sid = ((data[start + 3] << 8) | data[start + 4]) & SID_MASK
                self.request(sid, amount, True, last_word, enabled)
                self.skip_end = start + 7
                continue
            if fc == FC_CONCATENATION:
                self.skip_end = start + 6
                continue

            length = (data[start + 2] << 8) | data[start + 3]

            # rule 3, a frame that cannot be stepped over
            overrun = length > MAX_LEN or (fc & 1 and mac_parm > length)

            if fc in (FC_PDU, FC_PDU_EHDR):
                elen = mac_parm if fc == FC_PDU_EHDR else 0
                if elen >= 4 and data[start + 4] == EH_REQUEST_FIRST:
                    sid = ((data[start + 6] << 8) | data[start + 7]) & SID_MASK
                    self.request(sid, data[start + 5], False, last_word, enabled)
                if overrun:
                    self.count(LENGTH_ERRORS, start)
                    self.discard_burst()
                    return
                if elen > MAX_ELEN or not MIN_PDU <= length - elen <= MAX_PDU:
                    self.count(LENGTH_ERRORS, start)
                    self.skip_end = start + 6 + length
                    continue
                self.pending = (length, elen)
                continue

            self.count(UNSUPPORTED, start)
            if overrun:
                self.discard_burst()
                return
            self.skip_end = start + 6 + length

    def request(self, sid, amount, in_bytes, last_word, enabled):
        if not enabled:
            self.count(DISABLED, self.start)
            return
        self.count(REQUESTS)
        slot = request_slot(self.number, sid, amount, in_bytes)
        self.owner.requests.append(RequestRecord(self.number, self.owner.link, slot, last_word))

    def finish_pdu(self, start, length, elen, enabled):
        data = self.data
        end = start + 6 + length
        pdu = bytes(data[start + 6 + elen:end])
        if not crc.fcs_passes(pdu):
            self.count(CRC_ERRORS, start)
            return
        if not enabled:
            self.count(DISABLED, start)
            return
        self.count(DELIVERED)
        record = tag(self.number, data[start] & 1, self.sids[start], length, elen)
        record += bytes(data[start + 4:start + 4 + elen]) + pdu
        self.owner.data.append(DataRecord(self.number, self.owner.link, record, self.words[start], self.words[end - 1]))


class LinkWalk:
    def __init__(self, link, channel_enabled=None, lookup=None):
        self.link = link
        self.channel_enabled = channel_enabled or (lambda channel, word: True)
        self.staging = Staging(lookup)
        self.channels = [ChannelWalk(self, channel) for channel in range(CHANNELS_PER_LINK)]
        self.link_counters = [0] * LINK_COUNTERS
        self.channel_counters = [[0] * CHANNEL_COUNTERS for _ in range(CHANNELS_PER_LINK)]
        self.filter_counters = [[0, 0] for _ in range(CHANNELS_PER_LINK)]
        self.dropped = []
        self.data = []
        self.requests = []
        self.segments = []
        self.errors = []
        self.word = 0
        self.early = None

    def count(self, channel, index):
        self.channel_counters[channel][index] += 1

    def capture(self, error):
        self.errors.append(error)

    def link_error(self, index, certain=True, early_word=None, cut=None):
        if certain:
            self.link_counters[index] += 1
        error = CaptureError(self.word, LINK_ERROR_CODE + index, self.link * CHANNELS_PER_LINK,
                             certain=certain, early_word=early_word, cut=cut)
        self.capture(error)
        return error

    def run(self, events):
        for event in events:
            self.word = event.word
            self.early = event.early
            if event.kind == "segment":
                segment = event.segment
                self.segments.append(segment)
                drop = self.staging.decide(segment)
                self.link_counters[SEGMENTS] += 1
                gap = self.staging.gap(segment)
                if gap:
                    self.link_error(GAPS)
                if drop:
                    self.dropped.append(segment)
                    counters = self.filter_counters[segment.channel]
                    counters[DROPPED_SEGMENTS] += 1
                    counters[DROPPED_BYTES] += len(segment.payload)
                    if gap:
                        self.channels[segment.channel].gap_only()
                    continue
                enabled = self.channel_enabled(self.link * CHANNELS_PER_LINK + segment.channel, segment.last_word)
                self.channels[segment.channel].segment(segment, gap, enabled)
            elif event.kind == "header_error":
                self.link_error(HEADER_ERRORS)
            elif event.kind == "payload_error":
                if event.segment is not None:
                    self.staging.decide(event.segment)
                self.link_error(PAYLOAD_ERRORS)
            elif event.kind == "sync_error":
                self.link_error(SYNC_ERRORS)
            elif event.kind == "cut":
                cut = self.link_error(CUTS, early_word=event.early)
                # the segment fifo may hold no entry at the cut, so its discard is only possible
                self.link_error(DISCARDS, certain=False, early_word=event.early, cut=cut)
                for channel in self.channels:
                    channel.flush()
                self.staging.forget()
            elif event.kind == "reset":
                for channel in self.channels:
                    channel.clear()
                    channel.committed = 0
                self.staging.forget()
                self.link_counters = [0] * LINK_COUNTERS
                self.channel_counters = [[0] * CHANNEL_COUNTERS for _ in range(CHANNELS_PER_LINK)]
                self.filter_counters = [[0, 0] for _ in range(CHANNELS_PER_LINK)]
        return self

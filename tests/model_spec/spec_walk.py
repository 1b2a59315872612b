from spec_codec import fcs_ok, hcs_ok, make_slot, make_tag, slot_hex

DATA, REQUESTS, HCS, CRC32, UNSUPPORTED, LENGTH, PARTIAL, DISABLED, DROPPED, DROPPED_BYTES = range(10)
COUNTER_NAMES = ["data", "requests", "hcs", "crc32", "unsupported", "length", "partial", "disabled",
                 "dropped", "dropped_bytes"]

MAX_LEN = 1762
MAX_ELEN = 240
MIN_PDU = 64
MAX_PDU = 1522

# judged on their fixed bytes without an HCS check
UNTRUSTED_FC = {0xC5: 6, 0xF9: 6, 0xC9: 7}


class Channel:
    def __init__(self):
        self.reset()

    def reset(self):
        self.waiting = True
        self.data = bytearray()
        self.words = []
        self.sids = []
        self.position = 0
        self.checked = None

    def is_open(self):
        return not self.waiting and self.position < len(self.data)

    def start(self, segment):
        self.reset()
        self.waiting = False
        self.append(segment)

    def append(self, segment):
        self.data += segment.payload
        self.words += [segment.byte_word(index) for index in range(segment.length)]
        self.sids += [segment.sid] * segment.length


class Walker:
    """Walk rules applied to the committed segments of every link, behind the drop filter."""

    def __init__(self, enabled=None, drop=None):
        self.enabled = enabled or (lambda channel, word: True)
        self.drop = drop or (lambda link, sid, word: False)
        self.counters = [[0] * 10 for _ in range(32)]
        self.records = []
        self.channels = [Channel() for _ in range(32)]
        self.burst_ends = []
        self.bursts = {}
        self.last_sequence = {}
        self.dropped = []

    def run(self, decoder):
        for kind, value in decoder.events:
            if kind == "segment":
                self.filtered(value, committed=True)
            elif kind == "failed":
                self.filtered(value, committed=False)
            elif kind == "cut":
                self.cut(decoder.link)
            elif kind == "reset":
                self.dropped = [segment for segment in self.dropped if segment.link != decoder.link]
                for number in range(8 * decoder.link, 8 * decoder.link + 8):
                    self.channels[number].reset()
                    self.counters[number] = [0] * 10
                    self.bursts.pop(number, None)
                    self.last_sequence.pop(number, None)
        return self

    def cut(self, link):
        for number in range(8 * link, 8 * link + 8):
            state = self.channels[number]
            if state.is_open():
                self.counters[number][PARTIAL] += 1
            state.reset()
            self.bursts.pop(number, None)
            self.last_sequence.pop(number, None)

    def filtered(self, segment, committed):
        """The burst decision at the header, then a skip or the walk for a segment that passes its CRC."""
        number = 8 * segment.link + segment.channel
        header_word = segment.start_word + 3
        last = self.last_sequence.get(number)
        in_order = last is not None and segment.sequence == (last + 1) & 0xFF
        burst = self.bursts.get(number)
        if burst is not None and not segment.sob and in_order:
            dropped = burst
        else:
            dropped = bool(self.drop(segment.link, segment.sid, header_word))
        self.bursts[number] = None if segment.eob else dropped
        if not committed:
            return
        self.last_sequence[number] = segment.sequence
        if not dropped:
            self.segment(segment)
            return
        self.dropped.append(segment)
        self.counters[number][DROPPED] += 1
        self.counters[number][DROPPED_BYTES] += segment.length
        if segment.gap:
            state = self.channels[number]
            if state.is_open():
                self.counters[number][PARTIAL] += 1
            state.reset()

    def segment(self, segment):
        number = 8 * segment.link + segment.channel
        state = self.channels[number]
        if segment.gap or segment.sob:
            if state.is_open():
                self.counters[number][PARTIAL] += 1
            if segment.sob:
                state.start(segment)
            else:
                state.reset()
                return
        elif state.waiting:
            return
        else:
            state.append(segment)

        self.advance(number, state, segment.link)

        if segment.eob and not state.waiting:
            if state.is_open():
                self.counters[number][PARTIAL] += 1
            state.reset()

    def count(self, number, counter):
        self.counters[number][counter] += 1

    def deliver(self, number, record, word):
        if self.enabled(number, word):
            self.count(number, DATA if record["kind"] == "data" else REQUESTS)
            self.records.append(record)
        else:
            self.count(number, DISABLED)

    def request(self, number, state, link, amount, sid_field, kind, last):
        slot = make_slot(sid_field & 0x3FFF, amount, kind, number)
        word = state.words[last]
        self.deliver(number, {"kind": "request", "channel": number, "slot": slot_hex(slot),
                              "link": link, "last_word": word}, word)

    def discard(self, number, state, last):
        self.burst_ends.append((number, state.words[last]))
        state.reset()

    def advance(self, number, state, link):
        data = state.data
        while not state.waiting and state.position < len(data):
            start = state.position
            available = len(data) - start
            fc = data[start]

            if fc in UNTRUSTED_FC:
                if available < UNTRUSTED_FC[fc]:
                    return
                self.count(number, UNSUPPORTED)
                self.discard(number, state, start + UNTRUSTED_FC[fc] - 1)
                return

            if fc in (0xC4, 0xF8):
                header_length = 6
            elif fc == 0xC8:
                header_length = 7
            elif fc & 1:
                if available < 2:
                    return
                header_length = 6 + data[start + 1]
            else:
                header_length = 6
            if available < header_length:
                return

            length = (data[start + 2] << 8) | data[start + 3]
            if state.checked != start:
                if not hcs_ok(bytes(data[start:start + header_length])):
                    self.count(number, HCS)
                    self.discard(number, state, start + header_length - 1)
                    return
                state.checked = start

                if fc == 0xC4:
                    sid = (data[start + 2] << 8) | data[start + 3]
                    self.request(number, state, link, data[start + 1], sid, 0, start + 5)
                    state.position = start + 6
                    continue
                if fc == 0xC8:
                    amount = (data[start + 1] << 8) | data[start + 2]
                    sid = (data[start + 3] << 8) | data[start + 4]
                    self.request(number, state, link, amount, sid, 1, start + 6)
                    state.position = start + 7
                    continue
                if fc == 0xF8:
                    state.position = start + 6
                    continue

                if fc in (0x00, 0x01):
                    elen = data[start + 1] if fc & 1 else 0
                    if fc == 0x01 and elen >= 4 and data[start + 4] == 0x13:
                        sid = (data[start + 6] << 8) | data[start + 7]
                        self.request(number, state, link, data[start + 5], sid, 0,
                                     start + header_length - 1)
                    if length > MAX_LEN or elen > length:
                        self.count(number, LENGTH)
                        self.discard(number, state, start + header_length - 1)
                        return
                    if elen > MAX_ELEN or not MIN_PDU <= length - elen <= MAX_PDU:
                        self.count(number, LENGTH)
                        state.position = start + 6 + length
                        continue
                else:
                    self.count(number, UNSUPPORTED)
                    if length > MAX_LEN or (fc & 1 and data[start + 1] > length):
                        self.discard(number, state, start + header_length - 1)
                        return
                    state.position = start + 6 + length
                    continue

            elen = data[start + 1] if fc & 1 else 0
            if available < 6 + length:
                return
            end = start + 6 + length
            if not fcs_ok(bytes(data[start + 6 + elen:end])):
                self.count(number, CRC32)
            else:
                tag = make_tag(fc & 1, number, state.sids[start], length, elen)
                record = tag + bytes(data[start + 4:start + 4 + elen]) + bytes(data[start + 6 + elen:end])
                self.deliver(number, {"kind": "data", "channel": number, "bytes": record.hex(),
                                      "link": link, "first_word": state.words[start],
                                      "last_word": state.words[end - 1]}, state.words[end - 1])
            state.position = end


def predict(decoders, enabled=None, drop=None):
    walker = Walker(enabled, drop)
    for decoder in decoders:
        walker.run(decoder)
    return walker


def indexed(records):
    """Records with their per-channel, per-kind index, in file order."""
    counts = {}
    out = []
    for record in records:
        key = (record["channel"], record["kind"])
        record = dict(record, index=counts.get(key, 0))
        counts[key] = record["index"] + 1
        out.append(record)
    return sorted(out, key=lambda record: (record["channel"], record["last_word"]))


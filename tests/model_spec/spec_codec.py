import re

IDLE = 0xEEEE
MARKER = 0x1111
SYNC = 0x47B8
BLOCK_WORDS = 16

HCS_RESIDUE = 0xF0B8
FCS_RESIDUE = 0xDEBB20E3

MIN_PAYLOAD = 6
MAX_PAYLOAD = 256


class DecodeError(ValueError):
    pass


# check sequences

def crc8(data):
    register = 0xFF
    for byte in data:
        register ^= byte
        for _ in range(8):
            if register & 0x80:
                register = ((register << 1) ^ 0x07) & 0xFF
            else:
                register = (register << 1) & 0xFF
    return register


def crc16_ccitt(data):
    register = 0xFFFF
    for byte in data:
        register ^= byte << 8
        for _ in range(8):
            if register & 0x8000:
                register = ((register << 1) ^ 0x1021) & 0xFFFF
            else:
                register = (register << 1) & 0xFFFF
    return register


def x25_register(data, register=0xFFFF):
    for byte in data:
        register ^= byte
        for _ in range(8):
            if register & 1:
                register = (register >> 1) ^ 0x8408
            else:
                register >>= 1
    return register


def x25(data):
    return x25_register(data) ^ 0xFFFF


def hcs_bytes(header):
    value = x25(header)
    return bytes([value & 0xFF, value >> 8])


def hcs_ok(header_with_hcs):
    return x25_register(header_with_hcs) == HCS_RESIDUE


def crc32_register(data, register=0xFFFFFFFF):
    for byte in data:
        register ^= byte
        for _ in range(8):
            if register & 1:
                register = (register >> 1) ^ 0xEDB88320
            else:
                register >>= 1
    return register


def crc32(data):
    return crc32_register(data) ^ 0xFFFFFFFF


def fcs_bytes(frame):
    return crc32(frame).to_bytes(4, "little")


def fcs_ok(pdu_with_fcs):
    return crc32_register(pdu_with_fcs) == FCS_RESIDUE


# receive word layout

def word_bytes(word):
    if not 0 <= word <= 0xFFFF:
        raise DecodeError(f"word {word:#x} is not 16 bits")
    return bytes([word & 0xFF, word >> 8])


def words_to_bytes(words):
    out = bytearray()
    for word in words:
        out += word_bytes(word)
    return bytes(out)


def bytes_to_words(data):
    if len(data) % 2:
        raise DecodeError("odd number of bytes does not fill whole words")
    return [data[i] | (data[i + 1] << 8) for i in range(0, len(data), 2)]


def word_to_pairs(word):
    """Bits of each pair for one word, in the order they are sent."""
    word_bytes(word)
    pairs = []
    for pair in range(4):
        nibble = (word >> (4 * pair)) & 0xF
        pairs.append([(nibble >> bit) & 1 for bit in range(4)])
    return pairs


def pairs_to_word(pairs):
    if len(pairs) != 4 or any(len(bits) != 4 for bits in pairs):
        raise DecodeError("a word needs four bits on each of four pairs")
    word = 0
    for pair, bits in enumerate(pairs):
        for bit, value in enumerate(bits):
            if value not in (0, 1):
                raise DecodeError("pair bit is not 0 or 1")
            word |= value << (4 * pair + bit)
    return word


def pair_streams(words):
    streams = [[], [], [], []]
    for word in words:
        for pair, bits in enumerate(word_to_pairs(word)):
            streams[pair] += bits
    return streams


def streams_to_bytes(streams, offsets=(0, 0, 0, 0)):
    """Rebuild stream bytes from four pair bit streams, each read from its own bit offset."""
    count = min((len(stream) - offset) // 4 for stream, offset in zip(streams, offsets))
    words = []
    for index in range(count):
        pairs = [stream[offset + 4 * index:offset + 4 * index + 4]
                 for stream, offset in zip(streams, offsets)]
        words.append(pairs_to_word(pairs))
    return words_to_bytes(words)


def nibble_at(bits, offset):
    return sum(bits[offset + i] << i for i in range(4))


# word files

WORD_LINE = re.compile(r"^[0-9a-fA-F]{4}$")
STOP_LINE = re.compile(r"^stop ([1-9][0-9]*)$")


def read_words(path):
    """Word times of one link file; a stopped word time is None."""
    words = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if WORD_LINE.match(line):
                words.append(int(line, 16))
                continue
            match = STOP_LINE.match(line)
            if match:
                words += [None] * int(match.group(1))
                continue
            raise DecodeError(f"{path}:{number}: unparsed line {line!r}")
    return words


def is_training(word):
    return word in (IDLE, MARKER)


def check_training_run(words, phase=0):
    """Raise unless words continue the block pattern from the given phase."""
    for index, word in enumerate(words):
        position = (phase + index) % BLOCK_WORDS
        wanted = MARKER if position == BLOCK_WORDS - 1 else IDLE
        if word != wanted:
            raise DecodeError(f"training word {index} is {word!r}, "
                              f"expected {wanted:#06x} at block position {position}")


def check_marker_spacing(words):
    """Raise unless a training run has its markers exactly one block apart."""
    markers = [index for index, word in enumerate(words) if word == MARKER]
    if any(not is_training(word) for word in words):
        raise DecodeError("non-training word inside a training run")
    if markers and markers[0] > BLOCK_WORDS - 1:
        raise DecodeError("training run has more than 15 idle words before its first marker")
    for before, after in zip(markers, markers[1:]):
        if after - before != BLOCK_WORDS:
            raise DecodeError(f"markers {before} and {after} are not one block apart")
    if markers and len(words) - markers[-1] - 1 > BLOCK_WORDS - 1:
        raise DecodeError("training run has more than 15 idle words after its last marker")


# segment layout

def build_header(sob, eob, channel, sid, sequence, length, reserved0=0, reserved1=0):
    if not 0 <= channel <= 7 or not 0 <= sid < 1 << 14 or not 0 <= sequence <= 255:
        raise DecodeError("header field out of range")
    if not 1 <= length <= 256:
        raise DecodeError("length field holds 1 to 256")
    body = bytes([
        (sob << 7) | (eob << 6) | (reserved0 << 3) | channel,
        (reserved1 << 6) | (sid >> 8),
        sid & 0xFF,
        sequence,
        length - 1,
    ])
    return body + bytes([crc8(body)])


def header_problem(header):
    if len(header) != 6:
        return "size"
    if crc8(header[:5]) != header[5]:
        return "crc"
    if header[0] & 0x38 or header[1] & 0xC0:
        return "reserved"
    if header[4] + 1 < MIN_PAYLOAD:
        return "short"
    return None


def parse_header(header):
    problem = header_problem(header)
    if problem:
        raise DecodeError(f"bad segment header: {problem}")
    return {
        "sob": bool(header[0] & 0x80),
        "eob": bool(header[0] & 0x40),
        "channel": header[0] & 0x07,
        "sid": ((header[1] & 0x3F) << 8) | header[2],
        "sequence": header[3],
        "length": header[4] + 1,
    }


def segment_words(length):
    return (8 + length + (length & 1) + 2) // 2


def segment_from_header(header, payload):
    data = bytes([0xB8, 0x47]) + bytes(header)
    data += payload + (b"\x00" if len(payload) & 1 else b"")
    data += crc16_ccitt(payload).to_bytes(2, "big")
    return bytes_to_words(data)


def build_segment(payload, channel=0, sid=0, sequence=0, sob=True, eob=True):
    if not MIN_PAYLOAD <= len(payload) <= MAX_PAYLOAD:
        raise DecodeError("payload holds 6 to 256 bytes")
    return segment_from_header(build_header(sob, eob, channel, sid, sequence, len(payload)), payload)


class Segment:
    def __init__(self, link, start_word, fields, payload, pad, payload_crc_ok):
        self.link = link
        self.start_word = start_word
        self.channel = fields["channel"]
        self.sid = fields["sid"]
        self.sequence = fields["sequence"]
        self.sob = fields["sob"]
        self.eob = fields["eob"]
        self.length = fields["length"]
        self.payload = payload
        self.pad = pad
        self.payload_crc_ok = payload_crc_ok
        self.end_word = start_word + segment_words(self.length) - 1
        self.gap = False

    def byte_word(self, index):
        return self.start_word + 4 + index // 2


def parse_segment(words, at, link=0, strict=True):
    """Decode the segment whose sync word is at index at; strict raises on any fault."""
    if at + 4 > len(words) or words[at] != SYNC:
        raise DecodeError(f"no sync word at {at}")
    header = words_to_bytes(words[at + 1:at + 4])
    fields = parse_header(header)
    count = segment_words(fields["length"])
    if at + count > len(words) or any(word is None for word in words[at:at + count]):
        raise DecodeError(f"segment at {at} runs past the words available")
    data = words_to_bytes(words[at + 4:at + count])
    length = fields["length"]
    payload = data[:length]
    pad = data[length:length + (length & 1)]
    crc = int.from_bytes(data[-2:], "big")
    crc_ok = crc16_ccitt(payload) == crc
    if strict and not crc_ok:
        raise DecodeError(f"payload CRC fails in segment at {at}")
    if strict and pad not in (b"", b"\x00"):
        raise DecodeError(f"pad byte {pad.hex()} is not zero in segment at {at}")
    return Segment(link, at, fields, payload, pad, crc_ok)


# receiver

class LinkDecoder:
    """Receive rules applied to one link's word times."""

    def __init__(self, link, crc_error_limit=8):
        self.link = link
        self.crc_error_limit = crc_error_limit

    def run(self, words, disabled=(), resets=()):
        """disabled holds (first, end) word spans in which LINK_ENABLE is clear, resets the spans from a
        core reset to the end of its recovery, in which the link is down and counts nothing."""
        self.counters = [0] * 9
        self.events = []
        self.segments = []
        self.failed_segments = []
        self.header_errors = []
        self.sync_error_words = []
        self.cut_ever = False
        up = False
        blocks = 0
        idle_run = 0
        unexpected = 0
        crc_errors = 0
        good_run = 0
        expected_sequence = {}

        def cut(word):
            nonlocal up, blocks, idle_run, unexpected, crc_errors, good_run
            self.counters[5] += 1
            self.cut_ever = True
            self.events.append(("cut", word))
            up = False
            blocks = idle_run = unexpected = crc_errors = good_run = 0
            expected_sequence.clear()

        position = 0
        total = len(words)
        while position < total:
            word = words[position]
            reset = next((span for span in resets if span[0] == position), None)
            if reset is not None:
                self.counters = [0] * 9
                self.events.append(("reset", position))
                self.cut_ever = True
                up = False
                blocks = idle_run = unexpected = crc_errors = good_run = 0
                expected_sequence.clear()
            if any(first <= position < end for first, end in resets):
                blocks = idle_run = 0
                position += 1
                continue
            if word is None or any(first <= position < end for first, end in disabled):
                if up:
                    cut(position)
                blocks = idle_run = 0
                position += 1
                continue
            if not up:
                if word == IDLE:
                    idle_run += 1
                elif word == MARKER:
                    if idle_run >= 15:
                        blocks = blocks + 1 if idle_run == 15 else 1
                    else:
                        blocks = 0
                    idle_run = 0
                    if blocks == 4:
                        up = True
                        self.events.append(("up", position))
                else:
                    blocks = idle_run = 0
                position += 1
                continue

            if is_training(word):
                unexpected = 0
                position += 1
                continue

            if word != SYNC:
                self.counters[4] += 1
                self.sync_error_words.append(position)
                unexpected += 1
                if unexpected == 160:
                    cut(position)
                position += 1
                continue

            unexpected = 0
            if position + 4 > total:
                raise DecodeError("file ends inside a segment header")

            # a clock stop inside a segment loses the segment and cuts the link at the stop
            if None in words[position + 1:position + 4]:
                position = words.index(None, position + 1)
                continue
            header = words_to_bytes(words[position + 1:position + 4])
            problem = header_problem(header)
            if problem:
                self.counters[1] += 1
                self.header_errors.append((position, problem))
                crc_errors += 1
                good_run = 0
                if self.crc_error_limit and crc_errors >= self.crc_error_limit:
                    cut(position + 3)
                position += 4
                continue

            end = position + segment_words(words_to_bytes(words[position + 1:position + 4])[4] + 1)
            if None in words[position:end]:
                position = words.index(None, position)
                continue
            segment = parse_segment(words, position, self.link, strict=False)
            position = segment.end_word + 1
            if not segment.payload_crc_ok:
                self.counters[2] += 1
                self.failed_segments.append(segment)
                self.events.append(("failed", segment))
                crc_errors += 1
                good_run = 0
                if self.crc_error_limit and crc_errors >= self.crc_error_limit:
                    cut(segment.end_word)
                continue

            self.counters[0] += 1
            channel = segment.channel
            if channel in expected_sequence and segment.sequence != expected_sequence[channel]:
                segment.gap = True
                self.counters[3] += 1
            expected_sequence[channel] = (segment.sequence + 1) & 0xFF
            good_run += 1
            if good_run >= 64:
                crc_errors = 0
            self.segments.append(segment)
            self.events.append(("segment", segment))

        self.counters[7] = None if self.cut_ever else 0
        return self

    @property
    def segment_headers(self):
        return [segment for kind, segment in self.events if kind in ("segment", "failed")]


def scan_structure(words):
    """Split a word file into training runs, segments and other words, ignoring link state."""
    pieces = []
    position = 0
    total = len(words)
    while position < total:
        word = words[position]
        if is_training(word) or word is None:
            end = position
            while end < total and (words[end] is None) == (word is None) and \
                    (word is None or is_training(words[end])):
                end += 1
            pieces.append(("stop" if word is None else "training", position, end))
            position = end
        elif word == SYNC and position + 4 <= total and None not in words[position + 1:position + 4] and \
                header_problem(words_to_bytes(words[position + 1:position + 4])) is None:
            end = position + segment_words(words_to_bytes(words[position + 1:position + 4])[4] + 1)
            if None in words[position:end]:
                stop = words.index(None, position)
                pieces.append(("broken", position, stop))
                position = stop
                continue
            segment = parse_segment(words, position, strict=False)
            pieces.append(("segment", segment))
            position = segment.end_word + 1
        else:
            pieces.append(("other", position))
            position += 1
    return pieces


# tag and request slot

def make_tag(ehdr_on, channel, sid, length, elen):
    if not 0 <= channel <= 31 or not 0 <= sid < 1 << 14 or not 0 <= length < 1 << 11:
        raise DecodeError("tag field out of range")
    if not ehdr_on and elen:
        raise DecodeError("ELEN must be zero when EHDR_ON is clear")
    return bytes([(ehdr_on << 5) | channel, sid >> 8, sid & 0xFF, length >> 8, length & 0xFF, elen])


def parse_tag(tag):
    if len(tag) != 6:
        raise DecodeError("tag is six bytes")
    if tag[0] & 0xC0:
        raise DecodeError("tag byte 0 bits 7:6 must be zero")
    if tag[1] & 0xC0:
        raise DecodeError("SID is 14 bits")
    if tag[3] & 0xF8:
        raise DecodeError("LEN is 11 bits")
    ehdr_on = (tag[0] >> 5) & 1
    if not ehdr_on and tag[5]:
        raise DecodeError("ELEN must be zero when EHDR_ON is clear")
    return {
        "ehdr_on": ehdr_on,
        "channel": tag[0] & 0x1F,
        "sid": (tag[1] << 8) | tag[2],
        "len": (tag[3] << 8) | tag[4],
        "elen": tag[5],
    }


def parse_record(data):
    tag = parse_tag(data[:6])
    if len(data) != 6 + tag["len"]:
        raise DecodeError(f"record of {len(data)} bytes, tag LEN {tag['len']} wants {6 + tag['len']}")
    if tag["elen"] > tag["len"]:
        raise DecodeError("ELEN exceeds LEN")
    tag["ehdr"] = data[6:6 + tag["elen"]]
    tag["pdu"] = data[6 + tag["elen"]:]
    return tag


def make_slot(sid, amount, kind, channel):
    if not 0 <= sid < 1 << 14 or not 0 <= amount < 1 << 16 or kind not in (0, 1) or not 0 <= channel <= 31:
        raise DecodeError("slot field out of range")
    return sid | (amount << 14) | (kind << 30) | (channel << 31)


def parse_slot(value):
    if not 0 <= value < 1 << 36:
        raise DecodeError("slot is 36 bits")
    return {
        "sid": value & 0x3FFF,
        "amount": (value >> 14) & 0xFFFF,
        "kind": (value >> 30) & 1,
        "channel": value >> 31,
    }


def slot_hex(value):
    return f"{value:09x}"


def parse_slot_hex(text):
    if not re.fullmatch(r"[0-9a-f]{9}", text):
        raise DecodeError(f"slot {text!r} is not nine lower-case hex digits")
    return parse_slot(int(text, 16))

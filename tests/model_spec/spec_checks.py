import json
import os

from spec_cases import COUNTERS, LINK_COUNTERS, LOSING_MODIFIERS
from spec_codec import (DecodeError, MAX_PAYLOAD, MIN_PAYLOAD, LinkDecoder, check_marker_spacing,
                        check_training_run, fcs_ok, parse_record, parse_slot_hex, read_words,
                        scan_structure, segment_words)
from spec_walk import indexed, predict

WORD_NS = 20 / 3
DATA_KEYS = {"kind", "channel", "index", "bytes", "link", "first_word", "last_word"}
REQUEST_KEYS = {"kind", "channel", "index", "slot", "link", "last_word", "deadline_ns"}
VERSION_VALUE = 0x00020000
TAIL_WORDS = 2048
LEAD_IN_WORDS = 1664


class Outputs:
    def __init__(self, folder):
        self.folder = folder
        self.words = []
        for link in range(4):
            path = os.path.join(folder, f"link{link}.words")
            try:
                self.words.append(read_words(path))
            except DecodeError as error:
                raise AssertionError(str(error))
        with open(os.path.join(folder, "expected.jsonl")) as handle:
            self.lines = [json.loads(line) for line in handle if line.strip()]
        with open(os.path.join(folder, "counters.json")) as handle:
            self.counters = json.load(handle)
        with open(os.path.join(folder, "events.json")) as handle:
            self.events = json.load(handle)
        with open(os.path.join(folder, "summary.json")) as handle:
            self.summary = json.load(handle)
        with open(os.path.join(folder, "reads.json")) as handle:
            self.reads = json.load(handle)

    def decoders(self, case):
        if not hasattr(self, "_decoders"):
            try:
                self._decoders = [LinkDecoder(link).run(self.words[link], case.link_disabled.get(link, ()),
                                                        case.link_resets)
                                  for link in range(4)]
            except DecodeError as error:
                raise AssertionError(f"receive decode failed: {error}")
        return self._decoders


def check(condition, message):
    if not condition:
        raise AssertionError(message)


# files

def check_files(case, out):
    lengths = [len(words) for words in out.words]
    check(len(set(lengths)) == 1, f"links hold different numbers of word times: {lengths}")
    check(out.summary.get("word_times_per_link") == lengths[0],
          f"summary word times {out.summary.get('word_times_per_link')} but files hold {lengths[0]}")
    check(len(out.counters.get("link", [])) == 4 and all(len(row) == 9 for row in out.counters["link"]),
          "counters.json link table is not 4 rows of 9")
    check(len(out.counters.get("channel", [])) == 32 and all(len(row) == 10 for row in out.counters["channel"]),
          "counters.json channel table is not 32 rows of 10")
    check(out.counters.get("tx", {}).get("training_runs") == case.training_runs,
          f"training_runs is {out.counters.get('tx')}, the case expects {case.training_runs}")
    check(out.events and out.events[-1].get("kind") == "end_ns", "events.json does not end with end_ns")
    times = [event["time_ns"] for event in out.events]
    check(times == sorted(times), "events.json is not in time order")
    check(abs(out.events[-1]["time_ns"] - lengths[0] * WORD_NS) <= 1,
          f"end_ns {out.events[-1]['time_ns']} is not the end of word time {lengths[0]}")
    for link, words in enumerate(out.words):
        check(case.stops or all(word is not None for word in words),
              f"link {link} has a clock stop no case asked for")


# training blocks

def check_training(case, out):
    for link, words in enumerate(out.words):
        pieces = scan_structure(words)
        check(pieces and pieces[0][0] == "training", f"link {link} does not start with training")
        lead = pieces[0][2] - pieces[0][1]
        check(lead >= LEAD_IN_WORDS, f"link {link} lead-in is {lead} words")
        items = case.links[link]
        if items and set(items[0]) & {"burst", "interleave"}:
            check(lead == LEAD_IN_WORDS, f"link {link} starts traffic at word {lead}, not {LEAD_IN_WORDS}")
        check(pieces[-1][0] == "training" and pieces[-1][2] - pieces[-1][1] >= TAIL_WORDS,
              f"link {link} does not end with {TAIL_WORDS} training words")
        previous = None
        for piece in pieces:
            if piece[0] == "training":
                run = words[piece[1]:piece[2]]
                try:
                    if previous is None or (previous == "segment" and link not in case.lenient_training):
                        check_training_run(run)
                    else:
                        check_marker_spacing(run)
                except DecodeError as error:
                    raise AssertionError(f"link {link} training at word {piece[1]}: {error}")
            previous = piece[0]


# segments

def check_segments(case, out):
    """Segments are well formed except the damage each case asks for."""
    for link, words in enumerate(out.words):
        pieces = scan_structure(words)
        segments = [piece[1] for piece in pieces if piece[0] == "segment"]
        other = sum(piece[0] == "other" for piece in pieces)
        broken = sum(piece[0] == "broken" for piece in pieces)
        check(broken == case.broken.get(link, 0),
              f"link {link}: {broken} segments cut by a clock stop, case makes {case.broken.get(link, 0)}")
        bad_payload = [segment.start_word for segment in segments if not segment.payload_crc_ok]
        hand = case.link_counters.get(link, {})
        check(len(bad_payload) == hand.get("payload", 0),
              f"link {link}: payload CRC fails at words {bad_payload}, case damages {hand.get('payload', 0)}")
        wanted_other = case.other_words.get(link, hand.get("sync", 0) + 4 * hand.get("header", 0))
        check(other == wanted_other, f"link {link}: {other} words outside training and good segments, "
                                     f"case makes {wanted_other}")
        for segment in segments:
            check(MIN_PAYLOAD <= segment.length <= MAX_PAYLOAD,
                  f"link {link} word {segment.start_word}: payload of {segment.length} bytes")
            check(segment.pad in (b"", b"\x00"), f"link {link} word {segment.start_word}: pad {segment.pad.hex()}")
            check(len(segment.pad) == segment.length % 2, f"link {link} word {segment.start_word}: pad missing")


def clean_channels(case):
    """Channels whose bursts are sent exactly as described."""
    clean = set()
    for number, bursts in case.bursts.items():
        if number in case.counts_only:
            continue
        if all(not set(burst) & {"segments", "sob", "eob", "truncate_bytes"} for burst in bursts):
            clean.add(number)
    return clean


def described_stream(burst):
    return b"".join(bytes.fromhex(frame["hex"]) for frame in burst["frames"])


def decoded_bursts(words, link):
    bursts = {}
    open_bursts = {}
    for piece in scan_structure(words):
        if piece[0] != "segment":
            continue
        segment = piece[1]
        segment.link = link
        number = 8 * link + segment.channel
        if segment.sob:
            open_bursts[number] = []
        if number in open_bursts:
            open_bursts[number].append(segment)
            if segment.eob:
                bursts.setdefault(number, []).append(open_bursts.pop(number))
    return bursts


def byte_words(segments):
    words = []
    for segment in segments:
        words += [segment.byte_word(index) for index in range(segment.length)]
    return words


def check_streams(case, out):
    """Every clean burst arrives as one SOB..EOB run of segments holding exactly its bytes."""
    for number in sorted(clean_channels(case)):
        link = number // 8
        described = case.bursts[number]
        decoded = decoded_bursts(out.words[link], link).get(number, [])
        check(len(decoded) == len(described),
              f"channel {number}: {len(decoded)} bursts in the words, {len(described)} described")
        previous = None
        for ordinal, (burst, segments) in enumerate(zip(described, decoded)):
            data = b"".join(segment.payload for segment in segments)
            check(data == described_stream(burst), f"channel {number} burst {ordinal}: bytes differ")
            check(all(segment.sid == burst["sid"] for segment in segments),
                  f"channel {number} burst {ordinal}: segment SID differs from {burst['sid']:#x}")
            check(all(segment.payload_crc_ok for segment in segments),
                  f"channel {number} burst {ordinal}: payload CRC fails")
            check(segments[0].sob and segments[-1].eob and
                  not any(segment.sob for segment in segments[1:]) and
                  not any(segment.eob for segment in segments[:-1]),
                  f"channel {number} burst {ordinal}: SOB and EOB misplaced")
            for segment in segments:
                if previous is not None:
                    check(segment.sequence == (previous + 1) & 0xFF,
                          f"channel {number}: sequence {segment.sequence} follows {previous}")
                previous = segment.sequence
            size = burst.get("segment_bytes", 256)
            if isinstance(size, int):
                lengths = [segment.length for segment in segments]
                check(all(length == size for length in lengths[:-2]),
                      f"channel {number} burst {ordinal}: segment sizes {lengths} for {size}")


# expected lines

def check_line_layout(case, out):
    seen = {}
    previous = None
    for number, line in enumerate(out.lines):
        kind = line.get("kind")
        keys = set(line)
        if line.get("may_lose") is True and case.outcomes:
            keys.discard("may_lose")
        if kind == "data":
            check(keys == DATA_KEYS, f"line {number}: data keys {sorted(keys)}")
            try:
                record = parse_record(bytes.fromhex(line["bytes"]))
            except (DecodeError, ValueError) as error:
                raise AssertionError(f"line {number}: {error}")
            check(record["channel"] == line["channel"], f"line {number}: tag channel {record['channel']}")
            check(fcs_ok(record["pdu"]), f"line {number}: delivered PDU fails its FCS")
            check(64 <= len(record["pdu"]) <= 1522 and record["elen"] <= 240,
                  f"line {number}: PDU of {len(record['pdu'])} bytes, ELEN {record['elen']}")
            check(line["first_word"] <= line["last_word"], f"line {number}: first_word after last_word")
        elif kind == "request":
            check(keys == REQUEST_KEYS, f"line {number}: request keys {sorted(keys)}")
            try:
                slot = parse_slot_hex(line["slot"])
            except DecodeError as error:
                raise AssertionError(f"line {number}: {error}")
            check(slot["channel"] == line["channel"], f"line {number}: slot channel {slot['channel']}")
            check(line["deadline_ns"] == 3000, f"line {number}: deadline {line['deadline_ns']} ns")
        else:
            raise AssertionError(f"line {number}: kind {kind!r}")
        check(line["link"] == line["channel"] // 8, f"line {number}: link {line['link']}")
        order = (line["channel"], line["last_word"])
        check(previous is None or order >= previous, f"line {number}: out of channel and word order")
        previous = order
        key = (line["channel"], kind)
        check(line["index"] == seen.get(key, 0), f"line {number}: index {line['index']}")
        seen[key] = line["index"] + 1


def check_lines_against_description(case, out):
    """Each channel's data records and request slots are the ones its frames describe."""
    clean = clean_channels(case)
    for number in range(32):
        got = [line for line in out.lines if line["channel"] == number]
        if number in case.counts_only:
            continue
        wanted = case.records.get(number, [])
        for kind, field in (("data", "bytes"), ("request", "slot")):
            have = [line[field] for line in got if line["kind"] == kind]
            want = [line[field] for line in wanted if line["kind"] == kind]
            check(have == want, f"channel {number}: {kind} lines differ from the description "
                                f"({len(have)} delivered, {len(want)} described)"
                                + first_difference(have, want))
        if number not in clean or not wanted:
            continue
        link = number // 8
        positions = [byte_words(segments) for segments in decoded_bursts(out.words[link], link)[number]]
        for kind in ("data", "request"):
            have = [line for line in got if line["kind"] == kind]
            want = [line for line in wanted if line["kind"] == kind]
            for line, intent in zip(have, want):
                check(line["last_word"] == positions[intent["burst"]][intent["last"]],
                      f"channel {number} {kind} {line['index']}: last_word {line['last_word']}, "
                      f"its last byte is in word {positions[intent['burst']][intent['last']]}")
                if kind == "data":
                    check(line["first_word"] == positions[intent["burst"]][intent["first"]],
                          f"channel {number} data {line['index']}: first_word {line['first_word']}")


def first_difference(have, want):
    for index, (left, right) in enumerate(zip(have, want)):
        if left != right:
            column = next((at for at, (a, b) in enumerate(zip(left, right)) if a != b), min(len(left), len(right)))
            return (f"; line {index} differs at hex digit {column}: "
                    f"{left[max(0, column - 8):column + 8]} against {right[max(0, column - 8):column + 8]}")
    return ""


class Merged:
    """Walk results over every drop decision the case leaves open: counters that differ become the
    sorted list of their values, and a record missing from some outcome may be lost."""

    def __init__(self, walkers):
        self.counters = []
        for number in range(32):
            row = []
            for values in zip(*(walker.counters[number] for walker in walkers)):
                distinct = sorted(set(values))
                row.append(distinct[0] if len(distinct) == 1 else distinct)
            self.counters.append(row)
        keyed = []
        for walker in walkers:
            keyed.append({json.dumps(record, sort_keys=True): record for record in walker.records})
        every = set.intersection(*(set(records) for records in keyed))
        union = {}
        for records in keyed:
            union.update(records)
        self.records = []
        for key, record in union.items():
            record = dict(record)
            if key not in every:
                record["may_lose"] = True
            self.records.append(record)
        self.records.sort(key=lambda record: (record["channel"], record["last_word"], record["kind"] == "data"))
        self.burst_ends = sorted({end for walker in walkers for end in walker.burst_ends})
        self.dropped = walkers[0].dropped


def predicted(case, out):
    decoders = out.decoders(case)
    if case.plan is None:
        walkers = [predict(decoders, case.enabled)]
    else:
        found = []
        walkers = [predict(decoders, case.enabled, case.plan.drop(None, found))]
        if found:
            walkers = [predict(decoders, case.enabled, case.plan.drop(choice))
                       for choice in case.plan.outcomes(found)]
    merged = Merged(walkers)
    return merged, indexed(merged.records)


def check_lines_against_decoder(case, out):
    """The expected lines equal those that the interface's rules give from the words alone."""
    _, lines = predicted(case, out)
    have = [{key: value for key, value in line.items() if key != "deadline_ns"} for line in out.lines]
    check(len(have) == len(lines), f"{len(have)} lines, the decoder finds {len(lines)}")
    for number, (left, right) in enumerate(zip(have, lines)):
        check(left == right, f"line {number} is {left}, the decoder finds {right}")


def check_counters_against_hand(case, out):
    for number in range(32):
        hand = case.hand_channel_counters(number)
        row = out.counters["channel"][number]
        if number in case.counts_only:
            row, hand = row[:2], hand[:2]
        check(row == hand, f"channel {number} counters {named(row, COUNTERS)}, "
                           f"the case expects {named(hand, COUNTERS)}")
    for link in range(4):
        hand = case.link_counters.get(link, {})
        row = out.counters["link"][link]
        for index, name in enumerate(LINK_COUNTERS):
            if name == "committed":
                wanted = hand.get(name, committed_segments(case, link, out))
                if wanted is None:
                    continue
            else:
                wanted = hand.get(name, 0)
            check(row[index] == wanted, f"link {link} {name} is {row[index]}, the case expects {wanted}")
        check(row[6] == 0, f"link {link} staging drops {row[6]}")
        cut = hand.get("cuts", 0) > 0 or bool(case.link_resets)
        check(row[7] == (None if cut else 0), f"link {link} FIFO discards {row[7]}")
        check(row[8] == 0, f"link {link} segments passed over at a full FIFO {row[8]}")


def committed_segments(case, link, out):
    """Segments sent minus those each case damages or drops, when every burst has fixed sizes."""
    total = 0
    for number, bursts in case.bursts.items():
        if number // 8 != link:
            continue
        for burst in bursts:
            size = burst.get("segment_bytes", 256)
            if not isinstance(size, int) or number in case.counts_only:
                return None
            length = len(described_stream(burst))
            count = length // size + (1 if length % size else 0)
            if length % size and length % size < MIN_PAYLOAD and size + length % size <= MAX_PAYLOAD:
                count -= 1
            for modifier in burst.get("segments", {}).values():
                if modifier.get("drop") or modifier.get("corrupt") in LOSING_MODIFIERS:
                    count -= 1
                elif "stop" in modifier and modifier.get("stop_at", 0) < segment_words(size):
                    count -= 1
            total += count
    return total + case.raw_committed.get(link, 0)


def named(row, names):
    return {name: value for name, value in zip(names, row) if value}


def check_counters_against_decoder(case, out):
    walker, _ = predicted(case, out)
    for link, decoder in enumerate(out.decoders(case)):
        check(out.counters["link"][link] == decoder.counters,
              f"link {link} counters {out.counters['link'][link]}, the decoder finds {decoder.counters}")
    for number in range(32):
        check(out.counters["channel"][number] == walker.counters[number],
              f"channel {number} counters {out.counters['channel'][number]}, "
              f"the decoder finds {walker.counters[number]}")


def check_nothing_after_burst_end(case, out):
    """No line of a channel falls between a burst-ending failure and the channel's next SOB segment."""
    walker, _ = predicted(case, out)
    starts = {}
    for link, decoder in enumerate(out.decoders(case)):
        for segment in decoder.segments:
            if segment.sob:
                starts.setdefault(8 * link + segment.channel, []).append(segment.start_word)
    for number, word in walker.burst_ends:
        later = [start for start in starts.get(number, []) if start > word]
        resume = min(later) if later else float("inf")
        for line in out.lines:
            check(line["channel"] != number or not word < line["last_word"] < resume,
                  f"channel {number}: {line['kind']} line {line['index']} at word {line['last_word']} "
                  f"follows the burst-ending failure at word {word}")


def check_reads(case, out):
    """Every read the case makes returns what the register map and the writes before it give."""
    check(len(out.reads) == len(case.reads), f"{len(out.reads)} reads predicted, the case makes {len(case.reads)}")
    for number, (read, wanted) in enumerate(zip(out.reads, case.reads)):
        check(read["address"] == wanted["address"] and read["kind"] == wanted["kind"],
              f"read {number} is {read['kind']} of {read['address']:#06x}, the case makes {wanted}")
        check(read["values"] == wanted["values"],
              f"read {number} of {read['address']:#06x} allows {read['values']}, the case expects {wanted['values']}")


def check_filter_counts(case, out):
    """The filter counters add up to the committed segments that no walk has seen."""
    walker, _ = predicted(case, out)
    for number in range(32):
        row = out.counters["channel"][number]
        if isinstance(row[8], list):
            continue
        dropped = [segment for segment in walker.dropped if 8 * segment.link + segment.channel == number]
        check(row[8] == len(dropped) and row[9] == sum(segment.length for segment in dropped),
              f"channel {number} filter counters {row[8:]}, {len(dropped)} segments dropped")


ALL_CHECKS = [check_files, check_training, check_segments, check_streams, check_line_layout,
              check_lines_against_description, check_lines_against_decoder,
              check_counters_against_hand, check_counters_against_decoder,
              check_nothing_after_burst_end, check_reads, check_filter_counts]

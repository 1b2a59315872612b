import itertools
import json
import os

from . import timing
from .capture import FIELDS, earliest, expected_capture, latest
from .errors import DescriptionError
from .generator import Case
from .host import counter_error
from .link import LINKS
from .receiver import Receiver
from .schedule import Timeline
from .walk import DISCARDS, LinkWalk

MAX_LINK_OUTCOMES = 64
MAX_OUTCOMES = 256
TRANSMIT_STALLS = ("tx_reset", "left_pll_unlock", "tx_control")


class Chooser:
    """Drop bit of each deciding lookup of one outcome, in lookup order."""

    def __init__(self, lookups, assignment):
        self.lookups = lookups
        self.assignment = assignment
        self.index = 0

    def __call__(self, segment):
        index = self.index
        self.index += 1
        if index >= len(self.lookups) or self.lookups[index].key[0] != segment.link:
            raise AssertionError("deciding lookups differ between filter outcomes")
        return self.assignment.get(index, self.lookups[index].bits[0])


def word_outcomes(lookups, indices):
    """Bit patterns that one table word can give its lookups. The lookups of a link come in order
    and the writes to one word too, so each later lookup has seen at least as many writes."""
    patterns = set()

    def walk(position, least, bits):
        if position == len(indices):
            patterns.add(tuple(bits))
            return
        lookup = lookups[indices[position]]
        for count in range(max(least, lookup.surely), lookup.surely + len(lookup.bits)):
            walk(position + 1, count, bits + [lookup.bits[count - lookup.surely]])

    walk(0, 0, [])
    if not patterns:
        raise AssertionError("the lookups of a table word admit no order of its writes")
    return sorted(patterns)


def link_assignments(link, lookups):
    groups = {}
    for index, lookup in enumerate(lookups):
        if len(set(lookup.bits)) > 1:
            groups.setdefault(lookup.key, []).append(index)
    if not groups:
        return [{}]
    choices = []
    for key in sorted(groups):
        indices = groups[key]
        choices.append([dict(zip(indices, bits)) for bits in word_outcomes(lookups, indices)])
    total = 1
    for options in choices:
        total *= len(options)
    if total > MAX_LINK_OUTCOMES:
        raise DescriptionError(
            f"link {link}: {sum(len(indices) for indices in groups.values())} burst decisions meet FILTER_TABLE "
            f"writes and give {total} outcomes, more than {MAX_LINK_OUTCOMES}; move the writes away from headers "
            f"of the SIDs whose bits they change")
    out = []
    for combination in itertools.product(*choices):
        assignment = {}
        for part in combination:
            assignment.update(part)
        out.append(assignment)
    return out


def line_key(kind, record):
    if kind == "data":
        return (kind, record.channel, record.data, record.first_word, record.last_word)
    return (kind, record.channel, record.slot, record.last_word)


class Prediction:
    def __init__(self, case):
        self.case = case
        total = len(case.words[0])
        self.timeline = Timeline(case.events, total)
        self.check_runts()
        self.outcomes = []
        self.receiver_events = []
        for link in range(LINKS):
            events = Receiver(link, case.words[link], self.timeline.links[link]).run()
            self.receiver_events.append(events)
            outcomes = self.link_outcomes(link, events)
            self.timeline.check_table_windows(outcomes[0].segments)
            if any(event.kind in ("cut", "reset") for event in events):
                self.timeline.cut_links.add(link)
            self.outcomes.append(outcomes)
        self.walks = [outcomes[0] for outcomes in self.outcomes]
        self.check_staging_room()
        self.expected = self.expected_lines()
        self.counters = self.counter_table()
        self.capture = self.capture_set()
        for read, low, high in self.timeline.counter_reads:
            read["values"] = self.counter_read(read["address"], low, high)

    # A runt on a stopped forwarded clock changes no prediction, because the link is already cut
    # there and rejoins after the clock returns, so it must lie inside a stop with the drift margin.

    def check_runts(self):
        for link, time in self.timeline.runts:
            word = timing.word_of(time)
            margin = timing.margin_words(word)
            words = self.case.words[link]
            window = words[max(word - margin, 0):word + margin + 1]
            if word - margin < 0 or len(window) < 2 * margin + 1 or any(value is not None for value in window):
                raise DescriptionError(
                    f"a runt on link {link} at {time} ns is not inside a clock stop of that link with "
                    f"{margin} words of margin on both sides")

    # filter outcomes

    def link_outcomes(self, link, events):
        lookups = []

        def record(segment):
            lookup = self.timeline.filters.lookup(link, segment.sid, segment.header_word)
            lookups.append(lookup)
            return lookup.bits[0]

        enabled = self.timeline.channel_enabled
        base = LinkWalk(link, enabled, record).run(events)
        assignments = link_assignments(link, lookups)
        if assignments == [{}]:
            return [base]
        return [LinkWalk(link, enabled, Chooser(lookups, assignment)).run(events) for assignment in assignments]

    def combinations(self):
        total = 1
        for outcomes in self.outcomes:
            total *= len(outcomes)
        if total > MAX_OUTCOMES:
            raise DescriptionError(f"the filter gives {total} outcomes over the four links, more than {MAX_OUTCOMES}")
        return itertools.product(*self.outcomes)

    # a full segment fifo would lose segments at a time the model cannot know

    def check_staging_room(self):
        for stall in self.timeline.disruptions[1:]:
            if stall.kind not in TRANSMIT_STALLS:
                continue
            margin = timing.margin_ns(stall.ready)
            start = stall.start - timing.DATA_DRAIN_NS - margin
            end = stall.ready + margin
            for link, outcomes in enumerate(self.outcomes):
                held = 0
                for walk in outcomes:
                    dropped = {id(segment) for segment in walk.dropped}
                    held = max(held, sum(len(segment.payload) for segment in walk.segments
                                         if id(segment) not in dropped
                                         and start <= timing.ns_of(segment.last_word) <= end))
                if held + timing.STAGING_HELD_BYTES > timing.STAGING_BYTES - timing.STAGING_HEADER_ROOM:
                    raise DescriptionError(
                        f"link {link}: {held} payload bytes arrive around the {stall.kind} at {stall.start:.0f} ns, "
                        f"so staging may fill and the segment FIFO may pass over segments")
            start = stall.start - timing.REQUEST_DRAIN_NS - margin
            for lane in range(2):
                requests = set()
                for link in (2 * lane, 2 * lane + 1):
                    for walk in self.outcomes[link]:
                        requests.update(line_key("request", record) for record in walk.requests
                                        if start <= timing.ns_of(record.last_word) <= end)
                if len(requests) <= timing.REQUESTS_BEFORE_LANE_STOP:
                    continue

                # the lane may stop until the stall ends, so its segments wait in the queue and the fifo
                for link in (2 * lane, 2 * lane + 1):
                    for walk in self.outcomes[link]:
                        dropped = {id(segment) for segment in walk.dropped}
                        waiting = [segment for segment in walk.segments if id(segment) not in dropped
                                   and start <= timing.ns_of(segment.last_word) <= end]
                        entries = sum(2 + (len(segment.payload) + 7) // 8
                                      for segment in waiting[timing.SEGMENT_QUEUE:])
                        if entries > timing.FIFO_ENTRIES_FREE:
                            raise DescriptionError(
                                f"lane {lane}: {len(requests)} requests arrive around the {stall.kind} at "
                                f"{stall.start:.0f} ns, so the lane may stop, and the {len(waiting)} segments of "
                                f"link {link} behind it may fill the segment FIFO")

    # outputs

    def expected_lines(self):
        lines = {}
        varying = set()
        for outcomes in self.outcomes:
            seen = []
            for walk in outcomes:
                keys = set()
                for kind, records in (("data", walk.data), ("request", walk.requests)):
                    for record in records:
                        key = line_key(kind, record)
                        lines.setdefault(key, (kind, record))
                        keys.add(key)
                seen.append(keys)
            varying.update(set.union(*seen) - set.intersection(*seen))
        ordered = sorted(lines.items(), key=lambda item: (item[1][1].channel, item[1][1].last_word,
                                                          item[1][0] == "data"))
        deadlines = self.timeline.deadlines([timing.ns_of(record.last_word) for _, (kind, record) in ordered
                                             if kind == "request"])
        out = []
        data_index = {}
        request_index = {}
        for key, (kind, record) in ordered:
            time = timing.ns_of(record.last_word)
            if kind == "data":
                index = data_index.get(record.channel, 0)
                data_index[record.channel] = index + 1
                line = {"kind": "data", "channel": record.channel, "index": index, "bytes": record.data.hex(),
                        "link": record.link, "first_word": record.first_word, "last_word": record.last_word}
            else:
                index = request_index.get(record.channel, 0)
                request_index[record.channel] = index + 1
                line = {"kind": "request", "channel": record.channel, "index": index,
                        "slot": f"{record.slot:09x}", "link": record.link, "last_word": record.last_word,
                        "deadline_ns": deadlines[time]}
            if key in varying or self.timeline.may_lose(time, kind == "request"):
                line["may_lose"] = True
            out.append(line)
        return out

    def counter_table(self):
        link_rows = []
        channel_rows = []
        for link, outcomes in enumerate(self.outcomes):
            row = merged([walk.link_counters for walk in outcomes])
            if link in self.timeline.cut_links:
                row[DISCARDS] = None
            link_rows.append(row)
            for channel in range(len(outcomes[0].channel_counters)):
                channel_rows.append(merged([walk.channel_counters[channel] + walk.filter_counters[channel]
                                            for walk in outcomes]))
        return {"link": link_rows, "channel": channel_rows, "tx": {"training_runs": self.timeline.training_runs}}

    def counter_read(self, address, low, high):
        """Every count an error counter may show to a read answered between low and high: the errors
        whose decision windows closed before low are counted, and so may be those whose windows opened
        by high. A core reset clears the count, and errors from before it never reach it."""
        link, code, field = counter_error(address)
        starts = [start for start in self.timeline.core_resets if start <= low]
        floor = -1
        if starts:
            floor = timing.word_of(starts[-1]) + timing.margin_words(timing.word_of(starts[-1]))
        values = set()
        for walk in self.outcomes[link]:
            errors = [error for error in walk.errors
                      if error.code == code and error.channel == field and error.certain and error.word > floor]
            surely = sum(1 for error in errors if latest(error) < low)
            possibly = sum(1 for error in errors if earliest(error) <= high)
            values.update(range(surely, max(surely, possibly) + 1))
        return sorted(values)

    def capture_set(self):
        captures = [expected_capture(walks, self.timeline) for walks in self.combinations()]
        if len(captures) == 1:
            return captures[0]
        candidates = []
        seen = set()
        for capture in captures:
            for entry in capture["candidates"]:
                value = tuple(entry[key] for key in FIELDS)
                if value not in seen:
                    seen.add(value)
                    candidates.append(entry)
        candidates.sort(key=lambda entry: -1 if entry["word"] is None else entry["word"])
        reason = (f"{len(captures)} filter outcomes, first: {captures[0]['reason'].split(';')[0]}; "
                  f"{len(candidates)} allowed")
        return {"candidates": candidates, "reason": reason}

    def summary(self):
        words = self.case.words
        data = [line for line in self.expected if line["kind"] == "data"]
        requests = [line for line in self.expected if line["kind"] == "request"]
        return {
            "case": self.case.name,
            "seed": self.case.seed,
            "word_times_per_link": len(words[0]),
            "stopped_word_times": [sum(1 for word in link if word is None) for link in words],
            "segments_sent": [len(builder.segments) for builder in self.case.builders],
            "segments_committed": [len(walk.segments) for walk in self.walks],
            "link_cuts": [sum(1 for event in events if event.kind == "cut") for events in self.receiver_events],
            "data_records": len(data),
            "data_bytes": sum(len(line["bytes"]) // 2 for line in data),
            "requests": len(requests),
            "may_lose": sum(1 for line in self.expected if line.get("may_lose")),
            "worst_deadline_ns": max((line["deadline_ns"] for line in requests), default=None),
            "events": len(self.timeline.events),
            "end_ns": self.timeline.end_ns,
            "null_counters": sum(value is None for row in self.counters["link"] + self.counters["channel"]
                                 for value in row) + (self.counters["tx"]["training_runs"] is None),
            "counter_sets": sum(isinstance(value, list) for row in self.counters["link"] + self.counters["channel"]
                                for value in row),
            "filter_outcomes": [len(outcomes) for outcomes in self.outcomes],
            "dropped_segments": [merged([[sum(row[0] for row in walk.filter_counters)] for walk in outcomes])[0]
                                 for outcomes in self.outcomes],
            "reads": len(self.timeline.reads),
            "error_capture": self.capture,
        }


def write_words(path, words):
    with open(path, "w") as handle:
        index = 0
        while index < len(words):
            if words[index] is None:
                length = 0
                while index + length < len(words) and words[index + length] is None:
                    length += 1
                handle.write(f"stop {length}\n")
                index += length
            else:
                handle.write(f"{words[index]:04x}\n")
                index += 1


def read_words(path):
    words = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if text.startswith("stop "):
                words.extend([None] * int(text[5:]))
            elif len(text) == 4:
                words.append(int(text, 16))
            else:
                raise ValueError(f"{path}:{number}: cannot parse {text!r}")
    return words


def generate(case_path, out_dir):
    prediction = Prediction(Case.load(case_path))
    os.makedirs(out_dir, exist_ok=True)
    for link in range(LINKS):
        write_words(os.path.join(out_dir, f"link{link}.words"), prediction.case.words[link])
    with open(os.path.join(out_dir, "expected.jsonl"), "w") as handle:
        for line in prediction.expected:
            handle.write(json.dumps(line, separators=(",", ":")) + "\n")
    with open(os.path.join(out_dir, "counters.json"), "w") as handle:
        json.dump(prediction.counters, handle)
        handle.write("\n")
    with open(os.path.join(out_dir, "capture.json"), "w") as handle:
        json.dump(prediction.capture, handle, indent=1)
        handle.write("\n")
    with open(os.path.join(out_dir, "reads.json"), "w") as handle:
        json.dump(prediction.timeline.reads, handle, indent=1)
        handle.write("\n")
    with open(os.path.join(out_dir, "events.json"), "w") as handle:
        json.dump(prediction.timeline.output_events(), handle, indent=1)
        handle.write("\n")
    with open(os.path.join(out_dir, "summary.json"), "w") as handle:
        json.dump(prediction.summary(), handle, indent=1)
        handle.write("\n")
    return prediction



def merged(rows):
    """One row of counters from every filter outcome: a value, or the sorted list of values it may take."""
    out = []
    for values in zip(*rows):
        distinct = sorted(set(values))
        out.append(distinct[0] if len(distinct) == 1 else distinct)
    return out

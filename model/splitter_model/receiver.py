from dataclasses import dataclass, field

from . import crc, timing
from .errors import DescriptionError
from .link import (ALIGN_BLOCKS, BLOCK_WORDS, HEADER_WORDS, IDLE, LOST_WORDS, MARKER, SYNC,
                   TRAINING, parse_header, payload_words, words_to_bytes)


@dataclass
class Segment:
    link: int
    channel: int
    sid: int
    sequence: int
    sob: bool
    eob: bool
    payload: bytes
    first_word: int
    last_word: int

    def byte_word(self, index):
        return self.first_word + HEADER_WORDS + index // 2

    @property
    def header_word(self):
        return self.first_word + HEADER_WORDS - 1


@dataclass
class Event:
    kind: str
    word: int
    segment: Segment = None
    detail: str = ""
    early: int = None


@dataclass
class Action:
    kind: str
    word: int
    early: int = 0
    late: int = 0


@dataclass
class LinkSchedule:
    initial_release: tuple = (0, timing.word_of(timing.INITIAL_READY_NS))
    actions: list = field(default_factory=list)
    crc_limits: list = field(default_factory=list)
    crc_limit_windows: list = field(default_factory=list)

    def crc_limit(self, word):
        value = timing.DEFAULT_CRC_ERROR_LIMIT
        for start, limit in self.crc_limits:
            if start <= word:
                value = limit
        return value


class Receiver:
    def __init__(self, link, words, schedule=None):
        self.link = link
        self.words = words
        self.schedule = schedule or LinkSchedule()
        self.events = []
        self.idle_run = []
        run = 0
        for word in words:
            run = run + 1 if word == IDLE else 0
            self.idle_run.append(run)

    # rejoin search

    def blocks_end(self, start, blocks):
        words = self.words
        marker = start + BLOCK_WORDS * blocks - 1
        while marker < len(words):
            if words[marker] == MARKER:
                complete = True
                for block in range(blocks):
                    end = marker - BLOCK_WORDS * block
                    if words[end] != MARKER or self.idle_run[end - 1] < BLOCK_WORDS - 1:
                        complete = False
                        break
                if complete:
                    return marker + 1
            marker += 1
        return None

    def rejoin(self, early, late):
        first = self.blocks_end(max(early, 0), ALIGN_BLOCKS)
        if first is None:
            return None, None
        last = self.blocks_end(max(late, 0), ALIGN_BLOCKS + 1)
        if last is None:
            last = len(self.words)
        return first, max(first, last)

    def check_rejoin(self, early, first, last):
        if None in self.words[max(early, 0):last]:
            raise DescriptionError(f"link {self.link}: the clock stops again before the link has rejoined")
        for index in range(first, last):
            if self.words[index] not in TRAINING:
                raise DescriptionError(
                    f"link {self.link}: word {index} lies between the earliest ({first}) and the latest "
                    f"({last}) rejoin after a cut, so it is not predictable; give the link a longer "
                    f"clean training interval")

    # main loop

    def run(self):
        actions = sorted(self.schedule.actions, key=lambda action: action.word)
        early, late = self.schedule.initial_release
        while True:
            usable, latest = self.rejoin(early, late)
            if usable is None:
                break
            if actions and actions[0].word < latest:
                action = actions.pop(0)
                if action.kind == "disable":
                    raise DescriptionError(f"link {self.link}: LINK_ENABLE cleared while the link is down")
                if action.kind == "reset":
                    self.emit("reset", action.word)
                    early, late = max(action.early, action.word), action.late
                continue
            self.check_rejoin(early, usable, latest)
            self.emit("up", usable)
            limit = actions[0].word if actions else len(self.words)
            outcome, release = self.scan(usable, limit)
            if outcome == "cut":
                early, late = release
                continue
            if not actions:
                break
            action = actions.pop(0)
            if action.kind == "reset":
                self.emit("reset", action.word)
                early, late = max(action.early, action.word), action.late
            elif action.kind == "disable":
                self.check_quiet(action)
                self.emit("cut", action.late, detail="disable", early=action.early)
                following = [a for a in actions if a.kind in ("enable", "reset")]
                if not following:
                    break
                action = following[0]
                actions = actions[actions.index(action) + 1:]
                if action.kind == "reset":
                    self.emit("reset", action.word)
                early, late = max(action.early, action.word), action.late
            else:
                raise DescriptionError(f"link {self.link}: LINK_ENABLE set while the link is enabled")
        return self.events

    def emit(self, kind, word, segment=None, detail="", early=None):
        self.events.append(Event(kind, word, segment, detail, early))

    def check_quiet(self, action):
        start = max(action.early - timing.STOP_WINDOW_WORDS - 1, 0)
        for index in range(start, min(action.late + 1, len(self.words))):
            if self.words[index] not in TRAINING:
                raise DescriptionError(
                    f"link {self.link}: LINK_ENABLE is cleared while word {index} is not training; "
                    f"keep words {start} to {action.late} as training")

    # scanning while aligned

    def scan(self, position, limit):
        words = self.words
        unexpected = 0
        crc_errors = 0
        good_run = 0
        last_activity = -1 - timing.STOP_WINDOW_WORDS

        def crc_failure(word):
            nonlocal crc_errors, good_run
            for start, end in self.schedule.crc_limit_windows:
                if start <= word <= end:
                    raise DescriptionError(
                        f"link {self.link}: a check error at word {word} is too close to a CRC_ERROR_LIMIT write")
            limit_value = self.schedule.crc_limit(word)
            if limit_value and crc_errors >= limit_value:
                raise DescriptionError(
                    f"link {self.link}: CRC_ERROR_LIMIT was set below the running error count")
            crc_errors += 1
            good_run = 0
            return bool(limit_value) and crc_errors >= limit_value

        while position < limit:
            word = words[position]

            # forwarded clock stopped
            if word is None:
                length = 0
                while position + length < len(words) and words[position + length] is None:
                    length += 1
                if length < timing.MIN_STOP_WORDS:
                    raise DescriptionError(
                        f"link {self.link}: a clock stop of {length} words at word {position} is shorter "
                        f"than {timing.MIN_STOP_WORDS}, so whether it cuts the link is not predictable")
                if position - last_activity - 1 < timing.STOP_WINDOW_WORDS:
                    raise DescriptionError(
                        f"link {self.link}: word {last_activity} ends a segment or is counted less than "
                        f"{timing.STOP_WINDOW_WORDS} words before the clock stops at word {position}")
                self.emit("cut", position, detail="clock")
                resume = position + length
                return "cut", (resume, resume + timing.word_of(timing.REJOIN_MARGIN_NS))

            if word in TRAINING:
                unexpected = 0
                position += 1
                continue

            if word != SYNC:
                self.emit("sync_error", position)
                last_activity = position
                unexpected += 1
                position += 1
                if unexpected == LOST_WORDS:
                    self.emit("cut", position - 1, detail="alignment")
                    return "cut", self.release_after(position - 1)
                continue

            # segment header
            unexpected = 0
            header_end = position + HEADER_WORDS - 1
            window = words[position + 1:header_end + 1]
            if header_end >= limit or None in window:
                position = self.skip_to_stop(position, header_end, limit)
                continue
            header, error = parse_header(words_to_bytes(window))
            if error:
                self.emit("header_error", header_end, detail=error)
                last_activity = header_end
                position = header_end + 1
                if crc_failure(header_end):
                    self.emit("cut", header_end, detail="crc_limit")
                    return "cut", self.release_after(header_end)
                continue

            # payload and its check
            end = header_end + payload_words(header.length) + 1
            window = words[header_end + 1:end + 1]
            if end >= limit or None in window:
                position = self.skip_to_stop(position, end, limit)
                continue
            data = words_to_bytes(window)
            payload = data[:header.length]
            check = int.from_bytes(data[-2:], "big")
            last_activity = end
            position = end + 1
            segment = Segment(self.link, header.channel, header.sid, header.sequence, header.sob,
                              header.eob, payload, header_end - HEADER_WORDS + 1, end)

            # staging has already looked up the header of a segment that then fails
            if crc.payload_crc(payload) != check:
                self.emit("payload_error", end, segment, detail=f"channel {header.channel}")
                if crc_failure(end):
                    self.emit("cut", end, detail="crc_limit")
                    return "cut", self.release_after(end)
                continue
            self.emit("segment", end, segment)
            good_run += 1
            if good_run >= timing.GOOD_RUN_SEGMENTS:
                crc_errors = 0
        return "end", None

    def skip_to_stop(self, position, end, limit):
        for index in range(position, min(end + 1, limit)):
            if self.words[index] is None:
                return index
        return limit

    def release_after(self, word):
        return word + 1, word + 1 + timing.word_of(timing.REJOIN_MARGIN_NS)

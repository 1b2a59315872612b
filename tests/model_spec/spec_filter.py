import itertools

WORD_NS = 20 / 3
FILTER_BASE = 0x1000

# a write takes effect within 2 us of its time, and a header is looked up within 2 us of its
# last word at the pins, with 1 us more after the write for the header's way into staging
BEFORE_NS = 2000
AFTER_NS = 3000
SWEEP_NS = 1025 * 1000 / 93.75
RECOVERY_NS = 21000
FILL_WORD_NS = 8 * 64


def drift_ns(time):
    return (16 + -(-time / WORD_NS * 300 // 1000000)) * WORD_NS


class Plan:
    """Drop table of every link over time, from the writes a case makes, as the interface describes it."""

    def __init__(self):
        self.writes = []
        self.resets = []
        self.open_sids = set()

    def write(self, link, word, value, time, late=None):
        late = time + AFTER_NS if late is None else late
        self.writes.append({"link": link, "word": word, "value": value, "early": time - BEFORE_NS, "late": late})

    def fill(self, link, value, time):
        late = time + 1400 + 511 * FILL_WORD_NS + AFTER_NS
        for word in range(512):
            self.write(link, word, value, time, late)

    def reset(self, time, end):
        self.resets.append((time, end))

    def first_cycle_write(self, link, word, value, end, position):
        early = end + SWEEP_NS
        late = end + RECOVERY_NS + 3000 + 1400 * position + AFTER_NS
        self.writes.append({"link": link, "word": word, "value": value, "early": early - BEFORE_NS, "late": late})

    def bits(self, link, sid, word):
        """The drop bit a header sees, and the other one when the case lets it meet a write."""
        time = word * WORD_NS
        margin = drift_ns(time)
        since = max((start for start, _ in self.resets if start <= time), default=None)
        value = 0
        changing = []
        for write in self.writes:
            if write["link"] != link or write["word"] != sid // 32:
                continue
            if since is not None and write["early"] + BEFORE_NS < since:
                continue
            if write["late"] + margin < time:
                value = write["value"]
            elif write["early"] - margin <= time:
                changing.append(write["value"])
        old = value >> (sid % 32) & 1
        if not changing or all(value >> (sid % 32) & 1 == old for value in changing):
            return old, None
        if len(changing) > 1 or (link, sid) not in self.open_sids:
            raise AssertionError(f"link {link} SID {sid:#x}: header at word {word} meets a table write, "
                                 f"which the case does not allow")
        return old, changing[0] >> (sid % 32) & 1

    def drop(self, choice=None, found=None):
        """Lookup for the walker. Without a choice the old bit is taken and each open decision noted."""
        def lookup(link, sid, word):
            old, new = self.bits(link, sid, word)
            if new is None:
                return old
            if choice is None:
                epoch = sum(1 for start, _ in self.resets if start <= word * WORD_NS)
                found.append((link, (epoch, sid // 32), word))
                return old
            return new if choice[(link, word)] else old
        return lookup

    def outcomes(self, found):
        """Every combination of the open decisions. The lookups of one word see one write at most, so a
        later lookup never sees the old bit once an earlier one has seen the new."""
        groups = {}
        for link, table_word, word in found:
            groups.setdefault((link, table_word), []).append((link, word))
        options = []
        for key in sorted(groups):
            headers = groups[key]
            options.append([{header: index >= switch for index, header in enumerate(headers)}
                            for switch in range(len(headers) + 1)])
        out = []
        for combination in itertools.product(*options):
            choice = {}
            for part in combination:
                choice.update(part)
            out.append(choice)
        return out


def filter_address(link, sid):
    return FILTER_BASE + 512 * link + sid // 32

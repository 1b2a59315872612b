import collections
from dataclasses import dataclass

from . import timing
from .errors import DescriptionError
from .generator import check_keys, number
from .host import (FILTER_TABLE, FILTER_WORDS, Access, FilterTables, Registers, check_access_clear_of_reset,
                   counter_error, is_filter, register_bits)
from .link import CHANNELS_PER_LINK, LINKS
from .receiver import Action, LinkSchedule

LINK_ENABLE = 0x0002
TX_CONTROL = 0x0004
CRC_ERROR_LIMIT = 0x0006
ERROR_CAPTURE_CONTROL = 0x0007
CHANNEL_TABLE = 0x0100
CHANNELS = LINKS * CHANNELS_PER_LINK

EVENT_KEYS = {
    "core_reset": {"duration_ns"},
    "tx_reset": {"duration_ns"},
    "left_pll_unlock": {"duration_ns"},
    "register_write": {"address", "data"},
    "register_read": {"address"},
    "filter_fill": {"links", "data"},
    "tx_phase": {"right_ps", "left_ps"},
    "runt": {"link"},
}
OPTIONAL_KEYS = {"core_reset": {"first_cycle"}}
HOST_KINDS = ("register_write", "register_read", "filter_fill")


@dataclass
class Disruption:
    kind: str
    start: float
    loss_end: float
    ready: float
    loses_requests: bool = True
    loses_records: bool = True


class Timeline:
    def __init__(self, events, total_words):
        self.events = []
        for event in events:
            kind = event.get("kind")
            check_keys(event, EVENT_KEYS.get(kind, set()) | OPTIONAL_KEYS.get(kind, set())
                       | {"kind", "time_ns", "word"}, "event")
            if kind not in EVENT_KEYS:
                raise DescriptionError(f"unknown event kind {kind!r}")
            if ("time_ns" in event) == ("word" in event):
                raise DescriptionError(f"event {event}: give exactly one of time_ns and word")
            out = {"time_ns": int(round(timing.ns_of(number(event["word"])))) if "word" in event
                   else number(event["time_ns"]), "kind": kind}
            for key in sorted(EVENT_KEYS[kind]):
                if key not in event:
                    raise DescriptionError(f"event {event}: {key} is missing")
                out[key] = link_mask(event[key]) if key == "links" else number(event[key])
            if "first_cycle" in event:
                out["first_cycle"] = first_cycle_accesses(event["first_cycle"])
            self.events.append(out)
        self.events.sort(key=lambda event: event["time_ns"])
        self.end_ns = int(timing.ns_of(total_words)) + 1

        self.links = [LinkSchedule() for _ in range(LINKS)]
        self.table = [[] for _ in range(CHANNELS)]
        self.table_windows = []
        self.disruptions = [Disruption("power_up", 0.0, 0.0, timing.INITIAL_READY_NS + timing.TRAINING_NS)]
        self.core_resets = []
        self.arms = []
        self.training_runs = 1
        self.cut_links = set()
        self.registers = Registers()
        self.filters = FilterTables(self.registers)
        self.reads = []
        self.pending_reads = []
        self.counter_reads = []
        self.reset_spans = []
        self.runts = []
        link_enable = 0xF
        port_free = 0.0
        accesses = []

        for event in list(self.events):
            time = event["time_ns"]
            kind = event["kind"]
            if kind == "tx_phase":
                if time != 0:
                    raise DescriptionError("tx_phase applies before the core leaves reset, so its time must be 0")
                continue
            if time < timing.INITIAL_READY_NS:
                raise DescriptionError(f"{kind} at {time} ns is before the device is ready at {timing.INITIAL_READY_NS} ns")
            if time >= self.end_ns:
                raise DescriptionError(f"{kind} at {time} ns is after the end of the traffic")
            margin = timing.margin_words(timing.word_of(time))

            # host port accesses queue behind each other
            if kind in HOST_KINDS:
                start_late = max(float(time), port_free)
                words = 1
                if kind == "filter_fill":
                    words = FILTER_WORDS * bin(event["links"]).count("1")
                port_free = start_late + timing.HOST_ACCESS_NS + (words - 1) * timing.QSPI_WORD_NS
                late = port_free - timing.HOST_ACCESS_NS + timing.QSPI_WRITE_NS
                if kind != "register_write" or is_filter(event["address"]):
                    accesses.append((kind, time, start_late if kind != "register_read" else late))
                self.host_access(event, time, late)

            if kind == "core_reset":
                duration = event["duration_ns"]
                end = time + duration
                for schedule in self.links:
                    schedule.actions.append(Action(
                        "reset", timing.word_of(time) + margin,
                        timing.word_of(end + timing.SWEEP_NS) - margin,
                        timing.word_of(end + timing.CORE_RESET_RECOVERY_NS) + margin))
                    schedule.crc_limits.append((timing.word_of(time), timing.DEFAULT_CRC_ERROR_LIMIT))
                for channel in range(CHANNELS):
                    self.table[channel].append((time, 1))
                link_enable = 0xF
                self.core_resets.append(time)
                self.registers.reset_starts.append(time)
                self.arms.append(("core_reset", time, end + timing.CORE_RESET_RECOVERY_NS))
                self.cut_links.update(range(LINKS))
                self.disrupt(kind, time, end, end + timing.CORE_RESET_RECOVERY_NS + timing.TRAINING_NS)
                self.training_runs = 1
                port_free = self.first_cycle(event, end)
                self.reset_spans.append((time, port_free + timing.QSPI_WRITE_NS))
            elif kind == "runt":
                if not 0 <= event["link"] < LINKS:
                    raise DescriptionError(f"runt: link {event['link']} is outside 0 to 3")
                self.runts.append((event["link"], time))
            elif kind in ("tx_reset", "left_pll_unlock"):
                duration = event["duration_ns"]
                self.disrupt(kind, time, time, time + duration + timing.TX_RELOCK_NS + timing.TRAINING_NS)
                self.count_training()
            elif kind == "register_write":
                address = event["address"]
                data = event["data"]
                applied = time + timing.QSPI_WRITE_NS
                early = timing.word_of(time) - margin
                late = timing.word_of(applied) + margin
                if address == LINK_ENABLE:
                    for link in range(LINKS):
                        before = (link_enable >> link) & 1
                        after = (data >> link) & 1
                        if before and not after:
                            self.links[link].actions.append(Action("disable", late, early, late))
                            self.cut_links.add(link)
                        elif after and not before:
                            self.links[link].actions.append(Action(
                                "enable", early, early, late + timing.word_of(timing.REJOIN_MARGIN_NS)))
                    link_enable = data & 0xF
                elif address == TX_CONTROL and data & 1:
                    # training starts behind the record in flight and the words already in the
                    # fifos, so it loses nothing
                    self.disrupt("tx_control", time, applied, applied + timing.TRAINING_NS,
                                 loses_requests=False, loses_records=False)
                    self.count_training()
                elif address == ERROR_CAPTURE_CONTROL and data & 1:
                    self.arms.append(("rearm", time, applied))
                elif address == CRC_ERROR_LIMIT:
                    for schedule in self.links:
                        schedule.crc_limits.append((timing.word_of(applied), data & 0xFF))
                        schedule.crc_limit_windows.append((early, late))
                elif CHANNEL_TABLE <= address < CHANNEL_TABLE + CHANNELS:
                    channel = address - CHANNEL_TABLE
                    self.table[channel].append((applied, data & 1))
                    self.table_windows.append((channel, time - timing.TABLE_SETTLE_NS, applied + 1000.0))

        self.events.sort(key=lambda event: event["time_ns"])
        for kind, time, late in accesses:
            check_access_clear_of_reset(kind, time, late, self.reset_spans)

        # Reads are judged against every write, including later ones that may overtake them. A counter
        # read waits for the walks, which fill in its values.
        for event, low, high, epoch, position in self.pending_reads:
            read = {"time_ns": event["time_ns"], "kind": event["kind"], "address": event["address"]}
            if counter_error(event["address"]) is None:
                read["values"] = self.registers.values(event["address"], low, high, epoch, position)
            else:
                read["values"] = None
                self.counter_reads.append((read, low, high))
            self.reads.append(read)
        self.reads.sort(key=lambda read: read["time_ns"])

    def host_access(self, event, time, late):
        kind = event["kind"]
        epoch = self.registers.epoch(time)
        if kind == "register_write":
            self.registers.write(Access("write", event["address"], event["data"], time, late, epoch))
        elif kind == "filter_fill":
            for link in range(LINKS):
                if event["links"] >> link & 1:
                    for word in range(FILTER_WORDS):
                        address = FILTER_TABLE + FILTER_WORDS * link + word
                        self.registers.write(Access("write", address, event["data"], time, late, epoch))
        else:
            self.read(event, time, late, epoch)

    def read(self, event, low, high, epoch, position=None):
        address = event["address"]
        if register_bits(address) is None and counter_error(address) is None:
            raise DescriptionError(
                f"a read of 0x{address:04x} is not predicted; the model predicts reads of ID, VERSION, "
                f"LINK_ENABLE, CRC_ERROR_LIMIT, CHANNEL_TABLE, FILTER_TABLE, link counters 1 to 5 and "
                f"channel counters 2 to 7")
        if counter_error(address) is not None and event["kind"] != "register_read":
            raise DescriptionError(f"a first-cycle read of counter 0x{address:04x} is not predicted")
        self.pending_reads.append((event, low, high, epoch, position))

    def first_cycle(self, event, end):
        """Accesses from the first core cycle after a core reset ends, in the order given, each as soon
        as the port is free. The reset ends between the table sweep and the recovery bound."""
        early = end + timing.SWEEP_NS
        start_late = end + timing.CORE_RESET_RECOVERY_NS + timing.FIRST_CYCLE_SLACK_NS
        epoch = len(self.registers.reset_starts)
        for position, access in enumerate(event.get("first_cycle", [])):
            late = start_late + timing.QSPI_WRITE_NS
            out = {"time_ns": int(end), "kind": f"first_cycle_{access['kind']}", "address": access["address"]}
            if access["kind"] == "write":
                out["data"] = access["data"]
                self.registers.write(Access("write", access["address"], access["data"], early, late, epoch,
                                            position))
            else:
                self.read(out, early, late, epoch, position)
            self.events.append(out)
            start_late += timing.HOST_ACCESS_NS
        return start_late

    def disrupt(self, kind, start, loss_end, ready, loses_requests=True, loses_records=True):
        previous = self.disruptions[-1]
        if start < previous.ready:
            # a second disruption during training: whether it is a new run is not predicted
            self.training_runs = None
        self.disruptions.append(Disruption(kind, start, loss_end, ready, loses_requests, loses_records))

    def count_training(self):
        if self.training_runs is not None:
            self.training_runs += 1

    def channel_enabled(self, channel, word):
        time = timing.ns_of(word)
        value = 1
        for applied, setting in self.table[channel]:
            if applied <= time:
                value = setting
        return bool(value)

    def check_table_windows(self, segments):
        for segment in segments:
            channel = segment.link * CHANNELS_PER_LINK + segment.channel
            time = timing.ns_of(segment.last_word)
            for window_channel, start, end in self.table_windows:
                margin = timing.margin_ns(time)
                if window_channel == channel and start - margin <= time <= end + margin:
                    raise DescriptionError(
                        f"a segment of channel {channel} ends at word {segment.last_word}, too close to its "
                        f"CHANNEL_TABLE write, so which setting it sees is not predictable")

    # loss windows and deadlines

    def may_lose(self, time, request):
        drain = timing.REQUEST_DRAIN_NS if request else timing.DATA_DRAIN_NS
        margin = timing.margin_ns(time)
        for disruption in self.disruptions[1:]:
            if not (disruption.loses_requests if request else disruption.loses_records):
                continue
            if disruption.start - drain - margin <= time <= disruption.loss_end + margin:
                return True
        return False

    def deadlines(self, times):
        """Deadline of each request time. The requests held by a pause leave from its end at
        300 million a second, and so does every request that joins them before they have all left,
        up to 10.5 us after the pause. Each of them may take 3 us plus the time until its place in
        that queue has left."""
        deadline = {time: timing.REQUEST_DEADLINE_NS for time in times}
        arrivals = sorted(set(times))
        counts = collections.Counter(times)
        for disruption in self.disruptions:
            finish = disruption.ready
            for time in arrivals:
                if time < disruption.start - timing.REQUEST_DRAIN_NS - timing.margin_ns(time):
                    continue
                if time >= finish or time > disruption.ready + timing.BACKLOG_NS + timing.margin_ns(time):
                    break
                finish += counts[time] * timing.REQUEST_LEAVE_NS
                deadline[time] = max(deadline[time],
                                     finish - time + timing.REQUEST_DEADLINE_NS + timing.margin_ns(time))
        return {time: int(round(value)) for time, value in deadline.items()}

    def output_events(self):
        out = []
        for event in self.events:
            event = {key: value for key, value in event.items() if key != "first_cycle"}
            out.append(event)
        return out + [{"time_ns": self.end_ns, "kind": "end_ns"}]


def link_mask(value):
    if isinstance(value, list):
        mask = 0
        for link in value:
            link = number(link)
            if not 0 <= link < LINKS:
                raise DescriptionError(f"filter_fill: link {link} is outside 0 to 3")
            mask |= 1 << link
    else:
        mask = number(value)
    if not 0 < mask < 1 << LINKS:
        raise DescriptionError(f"filter_fill: links {value!r} name no link")
    return mask


def first_cycle_accesses(accesses):
    if not isinstance(accesses, list) or not accesses:
        raise DescriptionError("first_cycle is a list of accesses")
    out = []
    for access in accesses:
        if not isinstance(access, dict):
            raise DescriptionError(f"first_cycle: {access!r} is not an access")
        if "write" in access:
            check_keys(access, {"write", "data"}, "first_cycle write")
            address = number(access["write"])
            if not is_filter(address):
                raise DescriptionError(f"first_cycle: a write of 0x{address:04x}; only FILTER_TABLE writes are "
                                       f"predicted in the first cycle after a core reset")
            out.append({"kind": "write", "address": address, "data": number(access["data"])})
        elif "read" in access:
            check_keys(access, {"read"}, "first_cycle read")
            out.append({"kind": "read", "address": number(access["read"])})
        else:
            raise DescriptionError(f"first_cycle: {access!r} is neither a read nor a write")
    return out

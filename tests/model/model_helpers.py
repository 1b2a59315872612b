from splitter_model import crc, frames
from splitter_model.generator import Case
from splitter_model.link import HEADER_WORDS, payload_words
from splitter_model.outputs import Prediction
from splitter_model.receiver import Event, Segment
from splitter_model.walk import LinkWalk


def predict(links, events=(), **settings):
    description = {"seed": settings.pop("seed", 1), "links": links, "events": list(events)}
    description.update(settings)
    return Prediction(Case(description))


def channel_counters(prediction, channel):
    return prediction.counters["channel"][channel]


def link_counters(prediction, link):
    return prediction.counters["link"][link]


# committed segments of one link, fed straight to the walk
class Stream:
    def __init__(self, link=0):
        self.link = link
        self.word = 2000
        self.sequence = {}
        self.events = []

    def segment(self, payload, channel=0, sob=False, eob=False, sid=0x155, sequence=None, kind="segment"):
        if sequence is None:
            sequence = self.sequence.get(channel, 0)
        self.sequence[channel] = (sequence + 1) & 0xFF
        last = self.word + HEADER_WORDS + payload_words(len(payload))
        segment = Segment(self.link, channel, sid, sequence, sob, eob, bytes(payload), self.word, last)
        self.events.append(Event(kind, last, segment))
        self.word = last + 1
        return self

    def failed(self, payload, **keys):
        """A segment whose header reached staging and whose payload CRC then failed."""
        return self.segment(payload, kind="payload_error", **keys)

    def burst(self, payload, channel=0, size=256, sid=0x155):
        pieces = [payload[index:index + size] for index in range(0, len(payload), size)]
        for index, piece in enumerate(pieces):
            self.segment(piece, channel, sob=index == 0, eob=index == len(pieces) - 1, sid=sid)
        return self

    def cut(self):
        self.events.append(Event("cut", self.word))
        return self

    def walk(self, enabled=None, dropped=()):
        """The walk behind a drop table that holds the SIDs in dropped."""
        return LinkWalk(self.link, enabled, lambda segment: segment.sid in dropped).run(self.events)


# filler for frames built in tests, independent of the case generator
class Rng:
    def __init__(self, seed=0):
        self.value = seed

    def getrandbits(self, bits):
        self.value = (self.value * 1103515245 + 12345) & 0x7FFFFFFF
        return (self.value >> 8) & ((1 << bits) - 1)


def pdu(size=64, **options):
    return frames.packet_pdu(Rng(size), size, **options)


def request(minislots=5, sid=0x1234, **options):
    return frames.request_frame(minislots, sid, **options)


def piggyback(size=64, minislots=7, sid=0x0ABC, **options):
    return pdu(size, ehdr=frames.extended_header(Rng(1), 4, (minislots, sid)), **options)


def header_with_hcs(fields):
    return bytes(fields) + crc.hcs_bytes(bytes(fields))

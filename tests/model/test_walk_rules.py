import pytest

from splitter_model import frames
from splitter_model.frames import request_slot, split_slot, tag
from splitter_model.walk import (DELIVERED, HCS_ERRORS, LENGTH_ERRORS, PARTIALS,
                                 REQUESTS, UNSUPPORTED, Staging)

from model_helpers import Rng, Stream, header_with_hcs, pdu, piggyback, request


def counters(walk, channel=0):
    return walk.channel_counters[channel]


def slots(walk):
    return [split_slot(record.slot) for record in walk.requests]


# formats

def test_tag_layout():
    assert tag(13, True, 0x2ABC, 0x6F3, 0xF0) == bytes((0x2D, 0x2A, 0xBC, 0x06, 0xF3, 0xF0))
    assert tag(31, False, 0x3FFF, 64, 0) == bytes((0x1F, 0x3F, 0xFF, 0x00, 0x40, 0x00))


def test_request_slot_layout():
    assert request_slot(21, 0x1234, 0xBEEF, True) == 0xAEFBBD234
    assert request_slot(0, 0x3FFF, 0, False) == 0x000003FFF
    assert request_slot(31, 0, 0, False) == 0xF80000000
    assert split_slot(0xAEFBBD234) == {"sid": 0x1234, "amount": 0xBEEF, "bytes": True, "channel": 21}


def test_data_record_replaces_the_mac_header():
    frame = pdu(100, ehdr=bytes((0, 1, 2, 3, 4, 5)))
    walk = Stream(link=2).burst(frame, channel=6, sid=0x0321).walk()
    record = walk.data[0]
    assert record.channel == 22
    assert record.data[:6] == tag(22, True, 0x0321, 106, 6)
    assert record.data[6:12] == bytes(range(6))
    assert record.data[12:] == frame[12:]
    assert len(record.data) == len(frame)


def test_tag_sid_comes_from_the_segment_holding_fc():
    frame = pdu(300)
    stream = Stream()
    stream.segment(request() + frame[:100], sob=True, sid=0x111)
    stream.segment(frame[100:], eob=True, sid=0x222)
    stream.segment(frame[:50], sob=True, sid=0x333)
    stream.segment(frame[50:], eob=True, sid=0x444)
    walk = stream.walk()
    assert [record.data[1:3] for record in walk.data] == [b"\x01\x11", b"\x03\x33"]


# accepted subset

def test_request_frame():
    walk = Stream().burst(request(9, 0x2468) + request(255, 0x3FFF)).walk()
    assert slots(walk) == [{"sid": 0x2468, "amount": 9, "bytes": False, "channel": 0},
                           {"sid": 0x3FFF, "amount": 255, "bytes": False, "channel": 0}]
    assert walk.requests[0].last_word == walk.segments[0].byte_word(5)


def test_queue_depth_request_is_seven_bytes():
    body = frames.queue_depth_request(0xABCD, 0x0102) + frames.queue_depth_request(7, 0x0FED) + request(3)
    walk = Stream().burst(body).walk()
    assert slots(walk) == [{"sid": 0x0102, "amount": 0xABCD, "bytes": True, "channel": 0},
                           {"sid": 0x0FED, "amount": 7, "bytes": True, "channel": 0},
                           {"sid": 0x1234, "amount": 3, "bytes": False, "channel": 0}]


def test_upper_sid_bits_are_ignored():
    walk = Stream().burst(request(1, 0xC000 | 0x0555) + frames.queue_depth_request(1, 0x8000 | 0x0AAA)).walk()
    assert [slot["sid"] for slot in slots(walk)] == [0x0555, 0x0AAA]


def test_concatenation_is_stepped_into():
    inner = request() + pdu(64) + frames.queue_depth_request(5, 6)
    walk = Stream().burst(frames.concatenation(inner, 3) + pdu(70)).walk()
    assert counters(walk)[:2] == [2, 2]
    walk = Stream().burst(frames.concatenation(b"", 0, length=1000) + request()).walk()
    assert counters(walk)[REQUESTS] == 1


@pytest.mark.parametrize("fc, size", [(0xC5, 6), (0xC9, 7), (0xF9, 6)])
def test_untrusted_length_ends_the_burst(fc, size):
    header = header_with_hcs([fc, 0, 0, 0] + [0] * (size - 6))
    walk = Stream().burst(header + request() + pdu(64)).burst(request()).walk()
    assert counters(walk)[UNSUPPORTED] == 1
    assert counters(walk)[REQUESTS] == 1
    assert counters(walk)[HCS_ERRORS] == 0


def test_untrusted_header_cut_short_is_a_partial_frame():
    walk = Stream().burst(request() + bytes((0xC5, 0, 0))).walk()
    assert counters(walk)[PARTIALS] == 1
    assert counters(walk)[UNSUPPORTED] == 0


@pytest.mark.parametrize("fc, mac_parm, ehdr", [(0x40, 0, b""), (0xC2, 0, b""), (0xC3, 5, bytes(5)),
                                                (0xC7, 6, bytes(6)), (0x02, 0, b""), (0x80, 0, b"")])
def test_unsupported_frames_are_stepped_over(fc, mac_parm, ehdr):
    frame = frames.mac_frame(Rng(), fc, mac_parm, len(ehdr) + 50, ehdr)
    walk = Stream().burst(frame + pdu(64)).walk()
    assert counters(walk)[UNSUPPORTED] == 1
    assert counters(walk)[DELIVERED] == 1


# walk rules 1 to 10

def test_rule_2_hcs_failure_discards_the_rest_of_the_burst():
    walk = Stream().burst(pdu(64) + pdu(100, corrupt_hcs=True) + request() + pdu(64)).burst(pdu(64)).walk()
    assert counters(walk)[:3] == [2, 0, 1]


def test_rule_1_length_is_not_used_before_the_header_passes():
    bad = bytearray(request(corrupt_hcs=True))
    walk = Stream().burst(bytes(bad) + request()).walk()
    assert counters(walk)[HCS_ERRORS] == 1
    assert counters(walk)[REQUESTS] == 0


def test_rule_3_len_above_1762_ends_the_burst():
    walk = Stream().burst(pdu(64, length=1763) + request()).burst(request()).walk()
    assert counters(walk)[LENGTH_ERRORS] == 1
    assert counters(walk)[REQUESTS] == 1


def test_rule_3_extended_header_past_the_end_ends_the_burst():
    # a request frame placed where 6 + LEN points, inside the extended header
    ehdr = frames.extended_header(Rng(1), 8, (7, 0x0ABC)) + request(3, 0x0303) + bytes(6)
    frame = pdu(64, ehdr=ehdr, length=6)
    walk = Stream().burst(frame + request() + pdu(64)).burst(request(4) + pdu(64)).walk()
    assert counters(walk) == [1, 2, 0, 0, 0, 1, 0, 0]
    assert [slot["amount"] for slot in slots(walk)] == [7, 4]
    assert [error.value() for error in walk.errors] == [(0x15, 0, 0x155, 0)]


@pytest.mark.parametrize("fc", [0x03, 0x41, 0xC3, 0xC7])
def test_rule_3_unsupported_header_past_the_end_ends_the_burst(fc):
    frame = frames.mac_frame(Rng(), fc, 20, 6, bytes(8) + request(3, 0x0303) + bytes(6))
    walk = Stream().burst(frame + request() + pdu(64)).burst(request(4)).walk()
    assert counters(walk) == [0, 1, 0, 0, 1, 0, 0, 0]
    assert [slot["amount"] for slot in slots(walk)] == [4]


def test_rule_3_comes_before_rule_4():
    walk = Stream().burst(pdu(64, ehdr=bytes(241), length=200) + request()).burst(request(4)).walk()
    assert counters(walk) == [0, 1, 0, 0, 0, 1, 0, 0]
    assert [slot["amount"] for slot in slots(walk)] == [4]


@pytest.mark.parametrize("fc, counter", [(0x01, LENGTH_ERRORS), (0xC3, UNSUPPORTED)])
def test_extended_header_filling_len_is_stepped_over(fc, counter):
    frame = frames.mac_frame(Rng(), fc, 20, 20, bytes(20))
    walk = Stream().burst(frame + request() + pdu(64)).walk()
    assert counters(walk)[:2] == [1, 1]
    assert counters(walk)[counter] == 1


@pytest.mark.parametrize("frame", [
    lambda: pdu(64, ehdr=bytes(241)),
    lambda: pdu(63),
    lambda: pdu(1523),
    lambda: pdu(1523, ehdr=bytes(200)),
])
def test_rule_4_bad_lengths_are_stepped_over(frame):
    walk = Stream().burst(frame() + request() + pdu(64)).walk()
    assert counters(walk)[LENGTH_ERRORS] == 1
    assert counters(walk)[REQUESTS] == 1
    assert counters(walk)[DELIVERED] == 1


def test_rule_4_largest_good_frame():
    walk = Stream().burst(pdu(1522, ehdr=bytes(240)) + pdu(64)).walk()
    assert counters(walk)[DELIVERED] == 2
    assert len(walk.data[0].data) == 6 + 1762


def test_rule_5_crc_failure_continues_the_walk():
    walk = Stream().burst(pdu(200, corrupt_crc=True) + pdu(64) + request()).walk()
    assert counters(walk)[:4] == [1, 1, 0, 1]


def test_rule_6_frame_open_at_end_of_burst():
    walk = Stream().burst(request() + pdu(300)[:100]).burst(pdu(64)).walk()
    assert counters(walk)[PARTIALS] == 1
    assert counters(walk)[DELIVERED] == 1
    walk = Stream().burst(request() + request()[:3]).walk()
    assert counters(walk)[PARTIALS] == 1
    walk = Stream().burst(request() + request()).walk()
    assert counters(walk)[PARTIALS] == 0


def test_rule_6_judged_frame_is_not_partial():
    frame = frames.mac_frame(Rng(), 0x40, 0, 500)
    walk = Stream().burst(request() + frame[:200]).walk()
    assert counters(walk)[UNSUPPORTED] == 1
    assert counters(walk)[PARTIALS] == 0


def test_rule_7_gap_flushes_and_waits_for_start_of_burst():
    frame = pdu(500)
    stream = Stream()
    stream.segment(frame[:200], sob=True)
    stream.segment(frame[200:400], sequence=9)
    stream.segment(frame[400:], eob=True)
    stream.segment(pdu(64), sob=True, eob=True)
    walk = stream.walk()
    assert counters(walk)[PARTIALS] == 1
    assert counters(walk)[DELIVERED] == 1


def test_rule_7_gap_at_start_of_burst_restarts():
    stream = Stream()
    stream.segment(request() + pdu(100)[:50], sob=True)
    stream.segment(pdu(64), sob=True, eob=True, sequence=40)
    walk = stream.walk()
    assert counters(walk)[:2] == [1, 1]
    assert counters(walk)[PARTIALS] == 1


def test_rule_7_first_segment_after_reset_or_flush_is_never_a_gap():
    staging = Staging()
    stream = Stream()
    stream.segment(request(), sob=True, sequence=200).segment(request(), sequence=201).segment(request(), sequence=7)
    gaps = [staging.gap(event.segment) for event in stream.events]
    assert gaps == [False, False, True]
    staging.forget()
    assert staging.gap(stream.events[0].segment) is False
    walk = Stream().burst(request()).cut().segment(request(), sob=True, eob=True, sequence=99).walk()
    assert walk.link_counters[3] == 0


def test_rule_8_start_of_burst_while_a_frame_is_open():
    stream = Stream()
    stream.segment(pdu(64) + pdu(200)[:30], sob=True)
    stream.segment(request() + pdu(64), sob=True, eob=True)
    walk = stream.walk()
    assert counters(walk)[PARTIALS] == 1
    assert counters(walk)[:2] == [2, 1]
    stream = Stream()
    stream.segment(pdu(64), sob=True)
    stream.segment(pdu(64), sob=True, eob=True)
    assert counters(stream.walk())[PARTIALS] == 0


def test_rule_9_cut_flushes_every_open_frame():
    stream = Stream()
    stream.segment(pdu(300)[:100], channel=0, sob=True)
    stream.segment(pdu(64), channel=1, sob=True)
    stream.segment(pdu(300)[:100], channel=2, sob=True)
    stream.cut()
    stream.segment(pdu(300)[100:], channel=0, eob=True)
    walk = stream.walk()
    assert [counters(walk, channel)[PARTIALS] for channel in range(3)] == [1, 0, 1]
    assert counters(walk, 0)[DELIVERED] == 0


def test_rule_10_disabled_channel_is_walked_but_not_delivered():
    body = pdu(64) + request() + piggyback(100) + pdu(80, corrupt_crc=True) + pdu(64, corrupt_hcs=True) + pdu(64)
    walk = Stream().burst(body, channel=2).walk(lambda channel, word: channel != 2)
    assert counters(walk, 2) == [0, 0, 1, 1, 0, 0, 0, 4]
    assert walk.data == [] and walk.requests == []


# piggybacked requests

def test_piggyback_request_leaves_at_the_hcs():
    frame = piggyback(1522, 12, 0x0777)
    stream = Stream().burst(frame)
    walk = stream.walk()
    assert slots(walk) == [{"sid": 0x0777, "amount": 12, "bytes": False, "channel": 0}]
    assert walk.requests[0].last_word == stream.events[0].segment.byte_word(9)
    assert counters(walk)[:2] == [1, 1]


def test_piggyback_survives_a_bad_pdu():
    walk = Stream().burst(piggyback(100, corrupt_crc=True)).walk()
    assert counters(walk)[:4] == [0, 1, 0, 1]
    walk = Stream().burst(piggyback(300)[:40]).walk()
    assert counters(walk)[REQUESTS] == 1
    assert counters(walk)[PARTIALS] == 1


def test_piggyback_needs_a_good_hcs():
    walk = Stream().burst(piggyback(100, corrupt_hcs=True)).walk()
    assert counters(walk)[REQUESTS] == 0


def test_piggyback_with_a_length_error_is_still_sent():
    walk = Stream().burst(piggyback(40) + pdu(64)).walk()
    assert counters(walk)[REQUESTS] == 1
    assert counters(walk)[LENGTH_ERRORS] == 1


@pytest.mark.parametrize("ehdr", [bytes((0x00, 0x13, 0x05, 0x12, 0x34)), bytes((0x13, 0x05, 0x12)),
                                  bytes((0x14, 0x05, 0x12, 0x34))])
def test_only_a_complete_first_element_is_a_request(ehdr):
    walk = Stream().burst(pdu(64, ehdr=ehdr)).walk()
    assert counters(walk)[REQUESTS] == 0
    assert counters(walk)[DELIVERED] == 1

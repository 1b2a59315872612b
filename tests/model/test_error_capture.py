import pathlib

from splitter_model.capture import expected_capture
from splitter_model.generator import Case
from splitter_model.outputs import Prediction
from splitter_model.receiver import Event
from splitter_model.schedule import Timeline

from model_helpers import Stream, pdu, predict, request

CASES = pathlib.Path(__file__).resolve().parents[1] / "cases"
HCS_ERROR, CRC_ERROR, PARTIAL, DISABLED_DROP = 0x12, 0x13, 0x16, 0x17
PAYLOAD_ERROR, LINK_CUT, FIFO_DISCARD = 0x22, 0x25, 0x27

# a decision window and its drift margin, in word times
FAR = 2200


def channel_errors(walk):
    return [(error.code, error.channel, error.sid, error.position) for error in walk.errors if error.code < 0x20]


def capture_of(*streams, events=()):
    walks = [stream.walk() for stream in streams]
    return expected_capture(walks, Timeline(list(events), 200000))


def segments(length, channel, burst):
    return {"burst": dict(burst, channel=channel, segment_bytes=length)}


# stream positions

def test_position_counts_only_its_own_channel():
    stream = Stream(link=1)
    stream.segment(pdu(200), channel=2, sob=True, eob=True)
    stream.segment(pdu(500)[:256], channel=4, sob=True)
    stream.segment(pdu(100) + pdu(90, corrupt_hcs=True), channel=2, sob=True, eob=True, sid=0x0ABC)
    walk = stream.walk()
    assert channel_errors(walk) == [(HCS_ERROR, 10, 0x0ABC, 206 + 106)]


def test_committed_segment_waiting_for_start_of_burst_takes_positions():
    stream = Stream()
    frame = pdu(400)
    stream.segment(frame[:100], sob=True)
    stream.segment(frame[200:300], sequence=2)
    stream.segment(frame[300:], eob=True)
    stream.segment(pdu(80, corrupt_crc=True), sob=True, eob=True, sid=0x0077)
    walk = stream.walk()
    assert channel_errors(walk) == [(PARTIAL, 0, 0x155, 0), (CRC_ERROR, 0, 0x0077, 100 + 100 + 106)]


def test_dropped_segment_takes_no_position():
    burst = {"sid": 0x0123, "frames": [{"type": "pdu", "size": 100}, {"type": "pdu", "size": 64}],
             "segments": {"1": {"corrupt": "payload_crc"}}}
    later = {"sid": 0x0124, "frames": [{"type": "pdu", "size": 64}, {"type": "pdu", "size": 70, "corrupt_crc": True}]}
    prediction = predict([[], [segments(60, 3, burst), segments(256, 3, later)]])
    errors = channel_errors(prediction.walks[1])
    # segments of 60, 60 and 56 bytes, the second dropped, then one 70-byte frame
    assert errors[-1] == (CRC_ERROR, 11, 0x0124, 60 + 56 + 70)
    assert prediction.counters["link"][1][2] == 1


def test_flush_does_not_restart_the_count():
    stream = Stream()
    stream.segment(pdu(300)[:150], sob=True)
    stream.cut()
    stream.segment(pdu(64) + request(corrupt_hcs=True), sob=True, eob=True, sid=0x0200)
    walk = stream.walk()
    assert channel_errors(walk) == [(PARTIAL, 0, 0x155, 0), (HCS_ERROR, 0, 0x0200, 150 + 70)]


def test_core_reset_restarts_the_count():
    stream = Stream()
    stream.segment(pdu(300), sob=True, eob=True)
    stream.events.append(Event("reset", stream.word))
    stream.word += 100
    stream.segment(pdu(64) + pdu(64, corrupt_hcs=True), sob=True, eob=True)
    walk = stream.walk()
    assert channel_errors(walk) == [(HCS_ERROR, 0, 0x155, 70)]


def test_position_wraps_at_32_kb():
    stream = Stream()
    stream.burst(pdu(1518) * 22, size=256)
    stream.segment(pdu(1000, corrupt_crc=True), sob=True, eob=True, sid=0x3FFF)
    walk = stream.walk()
    assert channel_errors(walk) == [(CRC_ERROR, 0, 0x3FFF, 22 * 1524 - 32768)]


def test_sid_and_position_of_the_fc_byte():
    frame = pdu(120, corrupt_hcs=True)
    stream = Stream()
    stream.segment(pdu(64) + frame[:3], sob=True, sid=0x0111)
    stream.segment(frame[3:], eob=True, sid=0x0222)
    walk = stream.walk()
    assert channel_errors(walk) == [(HCS_ERROR, 0, 0x0111, 70)]


def test_partial_frame_is_the_frame_that_was_cut():
    stream = Stream(link=3)
    stream.segment(pdu(64) + pdu(64) + pdu(200)[:40], channel=7, sob=True, eob=True, sid=0x0042)
    walk = stream.walk()
    assert channel_errors(walk) == [(PARTIAL, 31, 0x0042, 140)]


def test_disabled_drop_is_its_frame():
    stream = Stream()
    stream.segment(pdu(64) + request(), sob=True, eob=True, sid=0x0300)
    walk = stream.walk(enabled=lambda channel, word: False)
    assert channel_errors(walk) == [(DISABLED_DROP, 0, 0x0300, 0), (DISABLED_DROP, 0, 0x0300, 70)]


# allowed captures

NONE = (0, 0, 0, 0, 0)


def allowed(capture):
    return [tuple(entry[key] for key in ("valid", "code", "channel", "sid", "position"))
            for entry in capture["candidates"]]


def rearm(word):
    return {"word": word, "kind": "register_write", "address": 7, "data": 1}


def test_one_error_gives_its_capture():
    stream = Stream(link=2)
    stream.segment(pdu(100), channel=5, sob=True, eob=True)
    stream.segment(pdu(64, corrupt_hcs=True), channel=5, sob=True, eob=True, sid=0x1234)
    capture = capture_of(Stream(0), Stream(1), stream, Stream(3))
    assert allowed(capture) == [(1, HCS_ERROR, 21, 0x1234, 106)]


def test_link_error_has_no_sid_or_position():
    burst = {"frames": [{"type": "pdu", "size": 300}], "segments": {"0": {"corrupt": "payload_crc"}}}
    capture = predict([[], [], [{"burst": dict(burst, channel=6)}]]).capture
    assert allowed(capture) == [(1, PAYLOAD_ERROR, 16, 0, 0)]


def test_no_error_gives_an_empty_capture():
    capture = predict([[{"burst": {"channel": 0, "frames": [{"type": "pdu", "size": 64}]}}]]).capture
    assert allowed(capture) == [NONE]


def test_close_errors_of_two_channels_are_both_allowed():
    stream = Stream()
    stream.segment(pdu(64, corrupt_crc=True), channel=1, sob=True, eob=True, sid=0x0011)
    stream.segment(pdu(64, corrupt_hcs=True), channel=2, sob=True, eob=True, sid=0x0022)
    capture = capture_of(stream)
    assert allowed(capture) == [(1, CRC_ERROR, 1, 0x0011, 0), (1, HCS_ERROR, 2, 0x0022, 0)]


def test_errors_far_apart_allow_only_the_first():
    stream = Stream()
    stream.segment(pdu(64, corrupt_crc=True), channel=1, sob=True, eob=True)
    stream.word += FAR
    stream.segment(pdu(64, corrupt_hcs=True), channel=2, sob=True, eob=True)
    capture = capture_of(stream)
    assert allowed(capture) == [(1, CRC_ERROR, 1, 0x155, 0)]


def test_an_error_that_opens_inside_the_first_window_is_allowed():
    stream = Stream()
    stream.segment(pdu(64, corrupt_crc=True), channel=1, sob=True, eob=True)
    stream.word += FAR - 500
    stream.segment(pdu(64, corrupt_hcs=True), channel=2, sob=True, eob=True)
    assert len(allowed(capture_of(stream))) == 2


def test_repeats_of_one_capture_are_one_candidate():
    stream = Stream(link=1)
    stream.segment(pdu(64), channel=3, sob=True, eob=True)
    stream.events.append(Event("payload_error", stream.word))
    stream.events.append(Event("payload_error", stream.word + 40))
    capture = capture_of(Stream(0), stream)
    assert allowed(capture) == [(1, PAYLOAD_ERROR, 8, 0, 0)]


def test_cut_comes_ahead_of_its_discard():
    stream = Stream()
    stream.segment(pdu(64), sob=True, eob=True)
    stream.cut()
    capture = capture_of(stream)
    assert allowed(capture) == [(1, LINK_CUT, 0, 0, 0)]


def test_discard_of_a_cut_just_before_a_rearm_may_follow_it():
    stream = Stream()
    stream.segment(pdu(64), sob=True, eob=True)
    stream.cut()
    capture = capture_of(stream, events=[rearm(stream.word + 100)])
    assert allowed(capture) == [NONE, (1, LINK_CUT, 0, 0, 0), (1, FIFO_DISCARD, 0, 0, 0)]


def test_cut_by_a_link_enable_write_opens_at_the_write():
    stream = Stream(link=1)
    stream.segment(pdu(64, corrupt_hcs=True), channel=2, sob=True, eob=True, sid=0x0042)
    stream.events.append(Event("cut", stream.word + FAR, detail="disable", early=stream.word + 10))
    capture = capture_of(Stream(0), stream)
    assert allowed(capture) == [(1, HCS_ERROR, 10, 0x0042, 0), (1, LINK_CUT, 8, 0, 0)]


def test_rearm_discards_earlier_errors():
    stream = Stream()
    stream.segment(pdu(64, corrupt_hcs=True), channel=1, sob=True, eob=True)
    word = stream.word + FAR
    stream.word = word + FAR + 300
    stream.segment(pdu(64, corrupt_crc=True), channel=2, sob=True, eob=True, sid=0x0101)
    capture = capture_of(stream, events=[rearm(word)])
    assert allowed(capture) == [(1, CRC_ERROR, 2, 0x0101, 0)]


def test_error_near_a_rearm_may_fall_on_either_side():
    stream = Stream()
    stream.segment(pdu(64, corrupt_hcs=True), sob=True, eob=True, sid=0x0300)
    capture = capture_of(stream, events=[rearm(stream.word + 100)])
    assert allowed(capture) == [NONE, (1, HCS_ERROR, 0, 0x0300, 0)]


def test_error_near_a_rearm_stays_beside_the_first_after_it():
    stream = Stream()
    stream.segment(pdu(64, corrupt_hcs=True), channel=1, sob=True, eob=True, sid=0x0300)
    word = stream.word + 100
    stream.word = word + FAR + 300
    stream.segment(pdu(64, corrupt_crc=True), channel=2, sob=True, eob=True, sid=0x0101)
    capture = capture_of(stream, events=[rearm(word)])
    assert allowed(capture) == [(1, HCS_ERROR, 1, 0x0300, 0), (1, CRC_ERROR, 2, 0x0101, 0)]


def test_rearm_without_error_clears_every_field():
    stream = Stream()
    stream.segment(pdu(64, corrupt_hcs=True), sob=True, eob=True)
    capture = capture_of(stream, events=[rearm(stream.word + FAR)])
    assert allowed(capture) == [NONE]


def test_core_reset_forgets_what_came_before_it():
    stream = Stream()
    stream.segment(pdu(64, corrupt_hcs=True), channel=1, sob=True, eob=True)
    reset = stream.word + 20
    stream.events.append(Event("reset", reset))
    stream.word = reset + 3000
    stream.segment(pdu(64, corrupt_crc=True), channel=2, sob=True, eob=True, sid=0x0101)
    capture = capture_of(stream, events=[{"word": reset, "kind": "core_reset", "duration_ns": 1000}])
    assert allowed(capture) == [(1, CRC_ERROR, 2, 0x0101, 0)]


def test_core_reset_counts_no_discard():
    stream = Stream()
    stream.segment(pdu(64), sob=True, eob=True)
    reset = stream.word + 20
    stream.events.append(Event("reset", reset))
    capture = capture_of(stream, events=[{"word": reset, "kind": "core_reset", "duration_ns": 1000}])
    assert allowed(capture) == [NONE]


# the cases written for the check

def case_capture(name):
    return allowed(Prediction(Case.load(CASES / f"{name}.json")).capture)


def test_case_error_capture_hcs():
    # 16 frames of 1,524 bytes, then 606 and 414 bytes of the second burst
    assert case_capture("error_capture_hcs") == [(1, HCS_ERROR, 19, 0x02A5, 16 * 1524 + 606 + 414)]


def test_case_error_capture_crc():
    # 200 + 200 + 12 bytes of the first burst, 100 of the second, then one 70-byte frame
    assert case_capture("error_capture_crc") == [(1, CRC_ERROR, 13, 0x00E7, 412 + 100 + 70)]


def test_case_error_capture_link():
    assert case_capture("error_capture_link") == [(1, PAYLOAD_ERROR, 24, 0, 0)]


def test_case_with_errors_in_free_order_allows_each():
    captures = case_capture("corrupt_hcs")
    assert captures[0] == (1, HCS_ERROR, 10, 0x0CAB, 0)
    assert len(captures) > 1 and NONE not in captures

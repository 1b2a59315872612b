import pytest

from splitter_model import timing
from splitter_model.errors import DescriptionError
from splitter_model.host import VERSION_VALUE
from splitter_model.receiver import Event
from splitter_model.walk import (DELIVERED, DISABLED, DROPPED_BYTES, DROPPED_SEGMENTS, FIFO_DROPS, GAPS,
                                 HEADER_ERRORS, PARTIALS, PAYLOAD_ERRORS, REQUESTS, SEGMENTS)

from model_helpers import Stream, channel_counters, link_counters, pdu, piggyback, predict, request

PARTIAL, GAP, HCS_ERROR, CRC_ERROR = 0x16, 0x23, 0x12, 0x13
DROP, PASS = 0x0121, 0x0130


def write(link, sid, value, time_ns):
    return {"time_ns": time_ns, "kind": "register_write", "address": 0x1000 + 512 * link + sid // 32,
            "data": value}


def burst(channel, sid, frames, **keys):
    return {"burst": dict(keys, channel=channel, sid=sid, frames=frames)}


def pdus(*sizes):
    return [{"type": "pdu", "size": size} for size in sizes]


def errors(walk):
    return [(error.code, error.channel, error.sid, error.position) for error in walk.errors]


def filter_counters(prediction, channel):
    return prediction.counters["channel"][channel][8:]


# burst decisions

def test_dropped_burst_is_counted_and_takes_no_positions():
    stream = Stream()
    stream.burst(pdu(100) + request(), sid=DROP)
    stream.burst(pdu(200, corrupt_crc=True), sid=PASS)
    walk = stream.walk(dropped={DROP})
    assert walk.data == [] and walk.requests == []
    assert walk.filter_counters[0] == [1, 112]
    assert walk.link_counters[SEGMENTS] == 2
    assert errors(walk) == [(CRC_ERROR, 0, PASS, 0)]


def test_every_sid_dropped():
    stream = Stream()
    for channel in range(8):
        stream.burst(pdu(300) + request() + piggyback(), channel=channel, size=100, sid=0x1000 + channel)
    walk = LinkWalkEverything(stream)
    assert walk.data == [] and walk.requests == [] and walk.errors == []
    assert [row[DROPPED_SEGMENTS] for row in walk.filter_counters] == [4] * 8
    assert [row[DROPPED_BYTES] for row in walk.filter_counters] == [306 + 6 + 74] * 8
    assert walk.link_counters[SEGMENTS] == 32


def LinkWalkEverything(stream):
    from splitter_model.walk import LinkWalk
    return LinkWalk(stream.link, None, lambda segment: True).run(stream.events)


def test_decision_holds_to_end_of_burst_whatever_the_sid():
    frame = pdu(94) + pdu(150)
    stream = Stream()
    stream.segment(frame[:100], sob=True, sid=PASS)
    stream.segment(frame[100:], eob=True, sid=DROP)
    stream.segment(frame[:100], sob=True, sid=DROP)
    stream.segment(frame[100:], eob=True, sid=PASS)
    walk = stream.walk(dropped={DROP})
    assert [record.data[1:3] for record in walk.data] == [PASS.to_bytes(2, "big"), DROP.to_bytes(2, "big")]
    assert walk.filter_counters[0] == [2, 256]


def test_segment_without_open_burst_is_judged_by_its_own_sid():
    stream = Stream()
    stream.segment(pdu(100), eob=True, sid=DROP)
    stream.segment(pdu(100), sid=PASS)
    stream.segment(pdu(100), sid=DROP)
    walk = stream.walk(dropped={DROP})
    assert walk.filter_counters[0] == [1, 106]
    assert walk.data == []
    stream = Stream()
    stream.segment(pdu(100), eob=True, sid=PASS)
    stream.segment(pdu(100), sid=DROP)
    stream.segment(pdu(100), sid=PASS)
    assert stream.walk(dropped={DROP}).filter_counters[0] == [2, 212]


def test_gap_inside_a_dropped_burst_ends_the_decision():
    # the segment after the gap is judged by its own SID, and the next one follows it
    frame = pdu(400)
    stream = Stream()
    stream.segment(frame[:100], sob=True, sid=DROP)
    stream.segment(frame[100:200], sid=PASS, sequence=2)
    stream.segment(frame[200:300], sid=DROP)
    stream.segment(frame[300:], eob=True, sid=DROP)
    walk = stream.walk(dropped={DROP})
    assert walk.link_counters[GAPS] == 1
    assert walk.filter_counters[0] == [1, 100]
    assert walk.channel_counters[0][PARTIALS] == 0
    walk = stream.walk(dropped={DROP, PASS})
    assert walk.filter_counters[0] == [4, 406]


def test_gap_at_a_skip_flushes_the_open_frame():
    # F5: the passed frame's tail fails, and the next segment starts a dropped burst
    frame = pdu(300)
    stream = Stream()
    stream.segment(pdu(94) + frame[:100], sob=True, sid=PASS)
    stream.failed(frame[100:], eob=True, sid=PASS)
    stream.segment(pdu(94), sob=True, eob=True, sid=DROP)
    stream.segment(pdu(64), sob=True, eob=True, sid=PASS)
    walk = stream.walk(dropped={DROP})
    assert walk.channel_counters[0][PARTIALS] == 1
    assert walk.link_counters[GAPS] == 1 and walk.link_counters[PAYLOAD_ERRORS] == 1
    assert len(walk.data) == 2
    gap_word = walk.dropped[0].last_word
    assert (PARTIAL, 0, PASS, 100) in errors(walk)
    partial = next(error for error in walk.errors if error.code == PARTIAL)
    gap = next(error for error in walk.errors if error.code == GAP)
    assert partial.word == gap.word == gap_word
    assert all(error.sid != DROP for error in walk.errors)


def test_dropped_burst_without_gap_leaves_the_frame_open():
    stream = Stream()
    stream.segment(pdu(94) + pdu(200)[:60], sob=True, sid=PASS)
    stream.segment(pdu(94), sob=True, eob=True, sid=DROP)
    walk = stream.walk(dropped={DROP})
    assert walk.channel_counters[0][PARTIALS] == 0
    stream.segment(pdu(64), sob=True, eob=True, sid=PASS)
    walk = stream.walk(dropped={DROP})
    assert walk.channel_counters[0][PARTIALS] == 1
    assert (PARTIAL, 0, PASS, 100) in errors(walk)


def test_dropped_burst_does_not_flush_at_its_end_of_burst():
    stream = Stream()
    stream.segment(pdu(94) + pdu(200)[:60], sob=True, sid=PASS)
    stream.segment(pdu(94), sob=True, eob=True, sid=DROP)
    stream.segment(pdu(200)[60:], eob=True, sid=PASS)
    walk = stream.walk(dropped={DROP})
    assert walk.channel_counters[0][PARTIALS] == 0 and len(walk.data) == 2


def test_dropped_segment_failing_its_payload_crc_counts_only_the_error():
    frame = pdu(300)
    stream = Stream()
    stream.segment(frame[:100], sob=True, sid=DROP)
    stream.events.append(Event("payload_error", stream.word))
    stream.sequence[0] += 1
    stream.word += 60
    stream.segment(frame[200:], eob=True, sid=DROP)
    walk = stream.walk(dropped={DROP})
    assert walk.filter_counters[0] == [2, 206]
    assert walk.link_counters[GAPS] == 1 and walk.link_counters[PAYLOAD_ERRORS] == 1


def test_no_burst_continued_while_no_number_is_expected():
    # The failed header opens a dropped burst, but after the cut no number is
    # expected, so the next segment cannot show that the end of that burst and
    # the start of its own were lost in between. It is judged by its own SID.
    frame = pdu(300)
    stream = Stream()
    stream.cut()
    stream.failed(frame[:100], sob=True, sid=DROP)
    stream.segment(frame[100:200], sid=PASS)
    stream.segment(frame[200:], eob=True, sid=PASS)
    walk = stream.walk(dropped={DROP})
    assert walk.filter_counters[0] == [0, 0]
    assert walk.link_counters[GAPS] == 0


def test_requests_inside_a_dropped_burst_are_gone():
    stream = Stream()
    stream.burst(request() * 10 + piggyback(200) + request(), size=40, sid=DROP)
    walk = stream.walk(dropped={DROP})
    assert walk.requests == [] and walk.channel_counters[0][REQUESTS] == 0


def test_dropped_burst_on_a_disabled_channel_is_no_disabled_drop():
    stream = Stream()
    stream.burst(pdu(100) + request(), sid=DROP)
    stream.burst(pdu(100) + request(), sid=PASS)
    walk = stream.walk(enabled=lambda channel, word: False, dropped={DROP})
    assert walk.channel_counters[0][DISABLED] == 2
    assert walk.filter_counters[0] == [1, 112]


def test_cut_inside_a_dropped_burst_and_the_rest_after_the_rejoin():
    frame = pdu(394)
    stream = Stream()
    stream.segment(pdu(94) + pdu(200)[:50], channel=1, sob=True, sid=PASS)
    stream.segment(frame[:100], sob=True, sid=DROP)
    stream.segment(frame[100:200], sid=DROP)
    stream.cut()
    stream.sequence[0] += 1
    stream.segment(frame[300:], eob=True, sid=DROP)
    walk = stream.walk(dropped={DROP})
    assert walk.filter_counters[0] == [3, 300]
    assert walk.link_counters[GAPS] == 0
    assert walk.channel_counters[1][PARTIALS] == 1


def test_link_counter_zero_includes_dropped_segments_and_fifo_drops_are_zero():
    links = [[burst(0, DROP, pdus(100, 100), segment_bytes=53), burst(1, PASS, pdus(64))]]
    prediction = predict(links, [write(0, DROP, 1 << (DROP % 32), 4000)])
    counters = link_counters(prediction, 0)
    assert counters[SEGMENTS] == 5 and counters[FIFO_DROPS] == 0
    assert filter_counters(prediction, 0) == [4, 212]
    assert len(prediction.counters["link"][0]) == 9 and len(prediction.counters["channel"][0]) == 10


def test_first_segment_header_error_with_a_dropped_sid():
    # F4: the rest of the burst finds no open burst and a gap, and is dropped by its own SID
    links = [[burst(0, PASS, pdus(64)),
              burst(0, DROP, pdus(294), segment_bytes=60, segments={"0": {"corrupt": "header_crc"}}),
              burst(0, PASS, pdus(64))]]
    prediction = predict(links, [write(0, DROP, 1 << (DROP % 32), 4000)])
    counters = link_counters(prediction, 0)
    assert counters[HEADER_ERRORS] == 1 and counters[GAPS] == 1
    assert filter_counters(prediction, 0) == [4, 240]
    assert channel_counters(prediction, 0)[DELIVERED] == 2


def test_each_link_has_its_own_table():
    links = [[burst(0, DROP, pdus(64))], [burst(0, DROP, pdus(64))]]
    prediction = predict(links, [write(1, DROP, 0xFFFFFFFF, 4000)])
    assert channel_counters(prediction, 0)[DELIVERED] == 1
    assert channel_counters(prediction, 8)[DELIVERED] == 0 and filter_counters(prediction, 8) == [1, 70]


# table writes against lookups

def mid_burst_links():
    return [[burst(0, DROP, pdus(994), segment_bytes=100, gap_words=100), {"until_word": 3700},
             burst(0, DROP, pdus(94)), burst(1, DROP + 1, pdus(94))]]


def test_write_in_mid_burst_takes_effect_at_the_next_start_of_burst():
    prediction = predict(mid_burst_links(), [write(0, DROP, 1 << (DROP % 32), 20000)])
    assert channel_counters(prediction, 0)[DELIVERED] == 1
    assert filter_counters(prediction, 0) == [1, 100]
    assert channel_counters(prediction, 1)[DELIVERED] == 1
    assert prediction.summary()["filter_outcomes"] == [1, 1, 1, 1]


def lookup_links(count_before, count_after):
    items = [{"until_word": 2000}]
    items += [burst(index % 4, 0x160, [{"type": "request"}]) for index in range(count_before)]
    items += [burst(4, 0x161, pdus(64) + [{"type": "request"}])]
    items += [burst(index % 4, 0x160, [{"type": "request"}]) for index in range(count_after)]
    return [[], items]


def test_write_meeting_lookups_of_an_unchanged_bit_is_exact():
    prediction = predict(lookup_links(140, 80), [write(1, 0x160, 0x00000001 << 5, 21400)])
    assert prediction.summary()["filter_outcomes"] == [1, 1, 1, 1]
    assert not any(line.get("may_lose") for line in prediction.expected)


def test_write_meeting_a_lookup_of_a_changed_bit_gives_both_outcomes():
    prediction = predict(lookup_links(140, 80), [write(1, 0x161, 0x00000002, 21400)])
    assert prediction.summary()["filter_outcomes"] == [1, 2, 1, 1]
    row = prediction.counters["channel"][12]
    assert row[DELIVERED] == [0, 1] and row[REQUESTS] == [0, 1] and row[8:] == [[0, 1], [0, 76]]
    lines = [line for line in prediction.expected if line["channel"] == 12]
    assert len(lines) == 2 and all(line.get("may_lose") for line in lines)
    assert not any(line.get("may_lose") for line in prediction.expected if line["channel"] != 12)


@pytest.mark.parametrize("offset_ns, outcomes", [(-2500, 1), (-1500, 2), (2900, 2), (3600, 1)])
def test_lookup_meets_a_write_from_2_us_before_to_3_us_after(offset_ns, outcomes):
    # the header's last word is at word 2007
    header_ns = timing.ns_of(2007)
    prediction = predict([[{"until_word": 2000}, burst(0, DROP, pdus(64))]],
                         [write(0, DROP, 1 << (DROP % 32), int(header_ns - offset_ns))])
    assert prediction.summary()["filter_outcomes"][0] == outcomes


def test_lookups_of_one_word_see_its_write_in_order():
    # three lookups around one write: the new bit, once seen, stays
    items = [{"until_word": 2000}] + [burst(0, DROP, pdus(64), gap_words=20) for _ in range(3)]
    prediction = predict([items], [write(0, DROP, 1 << (DROP % 32), 13600)])
    assert prediction.summary()["filter_outcomes"][0] == 4
    assert prediction.counters["channel"][0][8] == [0, 1, 2, 3]


def test_too_many_outcomes_are_refused():
    items = [{"until_word": 2000}]
    for index in range(7):
        items.append(burst(index, 0x100 + 32 * index, pdus(64)))
    events = [write(0, 0x100 + 32 * index, 1, 12000 + 100 * index) for index in range(7)]
    with pytest.raises(DescriptionError, match="outcomes"):
        predict([items], events)


def test_host_writes_queue_behind_each_other():
    # four writes issued together: the last may take effect 3 x 1.4 us later than the first
    events = [write(0, 0x100 + 32 * index, 0, 9000) for index in range(3)] + [write(0, DROP, 1 << 1, 9000)]
    prediction = predict([[{"until_word": 2000}, burst(0, DROP, pdus(64))]], events)
    assert prediction.summary()["filter_outcomes"][0] == 2
    prediction = predict([[{"until_word": 2000}, burst(0, DROP, pdus(64))]], events[-1:])
    assert prediction.summary()["filter_outcomes"][0] == 1


def test_filter_fill_drops_every_sid_of_its_links():
    # the fill of two links is one transaction of 1,024 words, done by about 530 us
    bursts = [burst(channel, sid, pdus(64)) for channel, sid in enumerate((0, 1, 0x1234, 0x3FFF))]
    fill = {"time_ns": 4000, "kind": "filter_fill", "links": [1, 2], "data": 0xFFFFFFFF}
    prediction = predict([[], [], [{"until_word": 80000}] + bursts], [fill])
    assert [filter_counters(prediction, 16 + channel) for channel in range(4)] == [[1, 70]] * 4
    assert prediction.summary()["filter_outcomes"] == [1, 1, 1, 1]
    # SIDs 0 and 1 share a word, so they give three outcomes, and the other two words two each
    prediction = predict([[], [], [{"until_word": 20000}] + bursts], [fill])
    assert prediction.summary()["filter_outcomes"] == [1, 1, 12, 1]
    prediction = predict([[{"until_word": 80000}] + bursts], [fill])
    assert [channel_counters(prediction, channel)[DELIVERED] for channel in range(4)] == [1] * 4


# register reads

def read(address, time_ns):
    return {"time_ns": time_ns, "kind": "register_read", "address": address}


def test_reads_of_version_and_the_window():
    events = [write(2, 0x0123, 0xA5A5A5A5, 5000), read(1, 8000), read(0x1000 + 1024 + 0x123 // 32, 9400),
              read(0x1000 + 1024 + 0x123 // 32 + 1, 10800), read(0x1000 + 1024 + 0x123 // 32, 4000)]
    prediction = predict([], events)
    reads = {(entry["address"], entry["time_ns"]): entry["values"] for entry in prediction.timeline.reads}
    assert reads[(1, 8000)] == [VERSION_VALUE] == [0x00020000]
    assert reads[(0x1409, 9400)] == [0xA5A5A5A5]
    assert reads[(0x140A, 10800)] == [0]
    assert reads[(0x1409, 4000)] == [0, 0xA5A5A5A5]


def test_read_of_an_unpredicted_register_is_refused():
    with pytest.raises(DescriptionError, match="not predicted"):
        predict([], [read(0x0200, 8000)])


# core reset with the table sweep

def reset(time_ns, first_cycle=None):
    event = {"time_ns": time_ns, "kind": "core_reset", "duration_ns": 1000}
    if first_cycle is not None:
        event["first_cycle"] = first_cycle
    return event


def test_core_reset_clears_the_table_and_serves_the_first_cycle():
    events = [write(0, DROP, 0xFFFFFFFF, 4000), reset(30000, [
        {"read": 0x1000 + DROP // 32}, {"write": 0x1000 + 0x160 // 32, "data": 1},
        {"read": 0x1000 + 0x160 // 32}, {"read": 1}])]
    items = [{"until_word": 2000}, burst(0, DROP, pdus(64)), {"until_word": 9000}, burst(0, DROP, pdus(64)),
             {"until_word": 10200}, burst(1, 0x160, pdus(64)), burst(2, 0x161, pdus(64))]
    prediction = predict([items], events)
    reads = [(entry["kind"], entry["address"], entry["values"]) for entry in prediction.timeline.reads]
    assert reads == [("first_cycle_read", 0x1009, [0]), ("first_cycle_read", 0x100B, [1]),
                     ("first_cycle_read", 1, [VERSION_VALUE])]
    assert channel_counters(prediction, 0)[DELIVERED] == 1 and filter_counters(prediction, 0) == [0, 0]
    assert filter_counters(prediction, 1) == [1, 70]
    assert channel_counters(prediction, 2)[DELIVERED] == 1
    kinds = [event["kind"] for event in prediction.timeline.output_events()]
    assert kinds == ["register_write", "core_reset", "first_cycle_read", "first_cycle_write",
                     "first_cycle_read", "first_cycle_read", "end_ns"]


def test_first_cycle_write_against_traffic_at_once_gives_both_outcomes():
    events = [reset(30000, [{"write": 0x1000 + 0x160 // 32, "data": 1}])]
    items = [{"until_word": 8000}, burst(1, 0x160, pdus(64))]
    prediction = predict([items], events)
    assert prediction.summary()["filter_outcomes"][0] == 2


@pytest.mark.parametrize("words_after, accepted", [(3000, False), (3400, True)])
def test_links_stay_down_through_the_sweep_and_recovery(words_after, accepted):
    # the reset ends at 31 us, and the links may be released up to 21 us later
    end_word = timing.word_of(31000)
    items = [{"until_word": end_word + words_after}, burst(0, PASS, pdus(64))]
    if accepted:
        assert channel_counters(predict([items], [reset(30000)]), 0)[DELIVERED] == 1
    else:
        with pytest.raises(DescriptionError, match="rejoin"):
            predict([items], [reset(30000)])


def test_window_access_during_a_core_reset_is_refused():
    with pytest.raises(DescriptionError, match="core reset"):
        predict([], [reset(30000), write(0, DROP, 1, 45000)], tail_words=12000)
    with pytest.raises(DescriptionError, match="core reset"):
        predict([], [reset(30000), read(0x1000, 29500)], tail_words=12000)
    predict([], [reset(30000), write(0, DROP, 1, 29500), write(0, DROP, 1, 60000)], tail_words=12000)


def test_first_cycle_write_of_another_register_is_refused():
    with pytest.raises(DescriptionError, match="FILTER_TABLE"):
        predict([], [reset(30000, [{"write": 2, "data": 0}])], tail_words=12000)


# staging room

def heavy(words):
    return [{"fill_to": words, "items": [burst(0, PASS, pdus(1518))]}]


def test_short_transmit_stall_leaves_fifo_drops_at_zero():
    prediction = predict([heavy(8000)], [{"word": 4500, "kind": "tx_reset", "duration_ns": 1000}])
    assert link_counters(prediction, 0)[FIFO_DROPS] == 0


def test_long_transmit_stall_at_full_rate_is_refused():
    with pytest.raises(DescriptionError, match="staging may fill"):
        predict([heavy(16000)], [{"word": 4500, "kind": "tx_reset", "duration_ns": 40000}])


def test_dropped_bytes_take_no_staging_room():
    events = [{"word": 4500, "kind": "tx_reset", "duration_ns": 40000}, write(0, PASS, 1 << (PASS % 32), 4000)]
    prediction = predict([heavy(16000)], events)
    assert channel_counters(prediction, 0)[DELIVERED] == 0


# error capture

def allowed(prediction):
    return [tuple(entry[key] for key in ("valid", "code", "channel", "sid", "position"))
            for entry in prediction.capture["candidates"]]


def test_capture_of_a_gap_found_at_a_skip():
    links = [[burst(3, PASS, pdus(94, 300), segment_bytes=103, segments={"3": {"corrupt": "payload_crc"}}),
              burst(3, DROP, pdus(94)), burst(3, PASS, pdus(64))]]
    prediction = predict(links, [write(0, DROP, 1 << (DROP % 32), 4000)])
    captures = allowed(prediction)
    assert captures[0] == (1, 0x22, 0, 0, 0)
    assert (1, GAP, 0, 0, 0) in captures and (1, PARTIAL, 3, PASS, 100) in captures
    assert all(capture[3] != DROP for capture in captures)


def test_capture_over_filter_outcomes():
    # the burst with the failed HCS is dropped in one outcome and walked in the other
    items = [{"until_word": 2000}, burst(0, DROP, [{"type": "pdu", "size": 64, "corrupt_hcs": True}])]
    prediction = predict([items], [write(0, DROP, 1 << (DROP % 32), 13400)])
    assert prediction.summary()["filter_outcomes"][0] == 2
    assert allowed(prediction) == [(0, 0, 0, 0, 0), (1, HCS_ERROR, 0, DROP, 0)]
    assert "2 filter outcomes" in prediction.capture["reason"]


def test_open_decisions_on_both_sides_of_a_core_reset():
    # the writes to one word start again after a core reset, so the two decisions are independent
    items = [{"until_word": 2000}, burst(0, DROP, pdus(64)), {"until_word": 6500}, burst(0, DROP, pdus(64))]
    events = [write(0, DROP, 1 << (DROP % 32), 13400),
              reset(20000, [{"write": 0x1000 + DROP // 32, "data": 1 << (DROP % 32)}])]
    prediction = predict([items], events)
    assert prediction.summary()["filter_outcomes"][0] == 4

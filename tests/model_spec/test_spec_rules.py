import pytest

import spec_checks
from spec_cases import CASES
from spec_codec import make_slot, parse_record, parse_slot_hex, slot_hex
from spec_walk import COUNTER_NAMES


@pytest.fixture
def outputs(model_outputs):
    def get(name):
        return spec_checks.Outputs(model_outputs(name))
    return get


def lines(out, channel, kind):
    return [line for line in out.lines if line["channel"] == channel and line["kind"] == kind]


def slots(out, channel):
    return [line["slot"] for line in lines(out, channel, "request")]


def slot(sid, amount, kind, channel):
    return slot_hex(make_slot(sid, amount, kind, channel))


def counters(out, channel):
    return dict(zip(COUNTER_NAMES, out.counters["channel"][channel]))


def test_rule_2_nothing_after_failed_hcs(outputs):
    out = outputs("spec_walk")
    assert len(lines(out, 0, "data")) == 2 and slots(out, 0) == []
    assert counters(out, 0)["hcs"] == 1 and counters(out, 0)["partial"] == 0

    assert slots(out, 1) == [] and len(lines(out, 1, "data")) == 2
    assert counters(out, 1)["hcs"] == 6
    forged = slot(0x0F0F, 9, 0, 1)
    assert all(line.get("slot") != forged for line in out.lines)

    assert counters(out, 7)["hcs"] == 1 and len(lines(out, 7, "data")) == 5
    assert len(lines(out, 8, "data")) == 3 and slots(out, 8) == []
    assert counters(out, 8)["hcs"] == 1 and counters(out, 8)["partial"] == 0
    spec_checks.check_nothing_after_burst_end(CASES["spec_walk"], out)


def test_rule_3_len_above_1762_ends_burst(outputs):
    out = outputs("spec_walk")
    assert slots(out, 2)[0] == slot(0x77, 5, 0, 2)
    records = [parse_record(bytes.fromhex(line["bytes"])) for line in lines(out, 2, "data")]
    assert len(records) == 3 and records[1]["len"] == 1762 and records[1]["elen"] == 240


def test_rule_3_extended_header_past_its_end_ends_burst(outputs):
    out = outputs("spec_walk")
    assert counters(out, 2)["length"] == 7 and counters(out, 2)["hcs"] == 0
    assert slots(out, 2) == [slot(0x77, 5, 0, 2), slot(0x0B0B, 11, 0, 2)]
    assert counters(out, 6)["unsupported"] == 10 and counters(out, 6)["hcs"] == 0
    assert slots(out, 6) == [] and len(lines(out, 6, "data")) == 8
    inside = slot(0x0606, 6, 0, 2), slot(0x0606, 6, 0, 6)
    assert all(line.get("slot") not in inside for line in out.lines)
    spec_checks.check_nothing_after_burst_end(CASES["spec_walk"], out)


def test_rule_4_length_errors_are_stepped_over(outputs):
    out = outputs("spec_walk")
    assert counters(out, 3)["length"] == 5 and len(lines(out, 3, "data")) == 5
    assert slots(out, 3) == [slot(0x31, 8, 0, 3)]
    assert counters(out, 3)["hcs"] == 0


def test_rule_5_crc32_failure_continues_walk(outputs):
    out = outputs("spec_walk")
    assert counters(out, 4)["crc32"] == 2 and len(lines(out, 4, "data")) == 2
    assert slots(out, 4) == [slot(0x0222, 9, 0, 4), slot(0x33, 4, 0, 4)]


def test_rule_6_open_frame_at_eob_is_partial(outputs):
    out = outputs("spec_walk")
    assert counters(out, 5)["partial"] == 3 and len(lines(out, 5, "data")) == 3
    assert slots(out, 5) == [slot(0x0444, 2, 0, 5)]
    assert counters(out, 10)["partial"] == 0 and counters(out, 10)["unsupported"] == 2


def test_rule_7_sequence_gap(outputs):
    out = outputs("spec_sequence")
    assert out.counters["link"][0][3] == 5
    assert counters(out, 0)["partial"] == 1 and len(lines(out, 0, "data")) == 2
    assert counters(out, 1)["partial"] == 1 and len(lines(out, 1, "data")) == 3
    assert counters(out, 4)["partial"] == 0 and len(lines(out, 4, "data")) == 2
    assert counters(out, 6)["partial"] == 0 and len(lines(out, 6, "data")) == 2
    assert out.counters["link"][1][1:4] == [1, 1, 2]
    assert counters(out, 8)["partial"] == 1 and counters(out, 9)["partial"] == 1


def test_rule_8_sob_while_frame_open(outputs):
    out = outputs("spec_sequence")
    assert counters(out, 2)["partial"] == 1 and len(lines(out, 2, "data")) == 2
    assert counters(out, 3)["partial"] == 1 and len(lines(out, 3, "data")) == 2
    assert counters(out, 5)["partial"] == 0 and len(lines(out, 5, "data")) == 2


def test_rule_9_cut_flushes_open_frames(outputs):
    out = outputs("spec_cuts")
    assert out.counters["link"][2][4:6] == [160, 1]
    assert counters(out, 18)["partial"] == 1 and len(lines(out, 18, "data")) == 2
    assert out.counters["link"][2][3] == 0


def test_rule_10_disabled_channel(outputs):
    out = outputs("spec_disabled")
    assert counters(out, 9) == {"data": 1, "requests": 1, "hcs": 1, "crc32": 1, "unsupported": 1,
                                "length": 1, "partial": 1, "disabled": 5, "dropped": 0, "dropped_bytes": 0}
    assert all(line["last_word"] > 6000 for line in out.lines if line["channel"] == 9)
    assert [line for line in out.lines if line["channel"] == 2] == []
    assert counters(out, 2)["disabled"] == 2
    assert len(lines(out, 3, "data")) == 1


def test_queue_depth_request_is_seven_bytes(outputs):
    case = CASES["spec_frames"]
    out = outputs("spec_frames")
    requests = [parse_slot_hex(text) for text in slots(out, 0)]
    depth = [(request["amount"], request["sid"]) for request in requests if request["kind"] == 1]
    assert depth == [(0x1234, 0x2001), (0xFFFF, 0x3FFF), (0x0001, 0x0000), (0x8000, 0x1555), (640, 0x0043)]
    intents = [intent for intent in case.records[0] if intent["kind"] == "request"]
    ends = [intent["last"] for intent in intents[3:7]]
    assert [after - before for before, after in zip(ends, ends[1:])] == [7, 7, 7]
    spec_checks.check_lines_against_description(case, out)


def test_request_slot_fields(outputs):
    out = outputs("spec_frames")
    requests = [parse_slot_hex(text) for text in slots(out, 0)]
    assert {"sid": 0x0155, "amount": 12, "kind": 0, "channel": 0} in requests
    assert {"sid": 0x3FFF, "amount": 255, "kind": 0, "channel": 0} in requests
    assert {"sid": 0x0ABC, "amount": 7, "kind": 0, "channel": 0} in requests
    assert {"sid": 0, "amount": 0, "kind": 0, "channel": 0} in requests
    assert all(parse_slot_hex(line["slot"])["channel"] == 31 for line in lines(out, 31, "request"))


def test_piggyback_only_as_first_element(outputs):
    out = outputs("spec_walk")
    assert slots(out, 12) == []
    records = [parse_record(bytes.fromhex(line["bytes"])) for line in lines(out, 12, "data")]
    assert [(record["ehdr_on"], record["elen"]) for record in records] == [(1, 5), (1, 5), (1, 3), (1, 0)]


def test_hidden_segment_after_header_error(outputs):
    out = outputs("spec_segments")
    assert slots(out, 27) == [slot(0x0303, 3, 0, 27), slot(0x0304, 33, 1, 27)]


def test_link_enable_and_clock_stops(outputs):
    out = outputs("spec_links")
    assert out.counters["link"][0][:6] == [3, 0, 0, 0, 0, 1]
    assert counters(out, 0)["partial"] == 1 and len(lines(out, 0, "data")) == 2
    assert out.counters["link"][1][:6] == [6, 0, 0, 0, 0, 2]
    assert counters(out, 11)["partial"] == 1 and counters(out, 12)["partial"] == 1
    assert len(lines(out, 12, "data")) == 1
    assert out.counters["tx"]["training_runs"] == 2
    assert all("may_lose" not in line for line in out.lines)


def test_tag_fields(outputs):
    out = outputs("spec_segments")
    sids = [parse_record(bytes.fromhex(line["bytes"]))["sid"] for line in lines(out, 29, "data")]
    assert sids == [0x0AAA, 0x0BBB]
    out = outputs("spec_walk")
    plain = parse_record(bytes.fromhex(lines(out, 11, "data")[0]["bytes"]))
    assert plain["ehdr_on"] == 0 and plain["elen"] == 0 and plain["len"] == 64


def test_receive_counters(outputs):
    out = outputs("spec_segments")
    assert [row[:6] for row in out.counters["link"]] == [
        [8, 1, 0, 1, 33, 0], [8, 0, 1, 2, 55, 0], [18, 3, 1, 4, 123, 0], [7, 4, 0, 1, 413, 0]]
    out = outputs("spec_cuts")
    assert [row[1:6] for row in out.counters["link"]] == [
        [0, 8, 0, 0, 1], [0, 14, 0, 0, 0], [0, 0, 0, 160, 1], [1, 7, 0, 0, 1]]
    assert [row[7] for row in out.counters["link"]] == [None, 0, None, None]

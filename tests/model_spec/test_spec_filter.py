import json
import os

import pytest

import spec_checks
from spec_cases import CASES, FINDINGS
from spec_codec import parse_record, parse_slot_hex
from spec_walk import COUNTER_NAMES

ALL = dict(CASES, **FINDINGS)
FILTER_CASES = ["spec_filter", "spec_filter_timing", "spec_filter_fill", "spec_filter_reset",
                "spec_finding_f4", "spec_finding_f5"]


@pytest.fixture
def outputs(model_outputs):
    def get(name):
        return spec_checks.Outputs(model_outputs(name))
    return get


def counters(out, channel):
    return dict(zip(COUNTER_NAMES, out.counters["channel"][channel]))


def lines(out, channel):
    return [line for line in out.lines if line["channel"] == channel]


def sids(out, channel):
    found = []
    for line in lines(out, channel):
        if line["kind"] == "data":
            found.append(parse_record(bytes.fromhex(line["bytes"]))["sid"])
    return found


def captures(out):
    with open(os.path.join(out.folder, "capture.json")) as handle:
        return {tuple(entry[key] for key in ("valid", "code", "channel", "sid", "position"))
                for entry in json.load(handle)["candidates"]}


def test_dropped_sid_on_one_link_only(outputs):
    out = outputs("spec_filter")
    assert counters(out, 0)["dropped"] == 5 and sids(out, 0) == [0x130, 0x130]
    assert sids(out, 24) == [0x121]
    assert counters(out, 8)["dropped"] == 1 and lines(out, 8) == []
    assert counters(out, 16)["dropped"] == 1 and sids(out, 16) == [0x3FFE]


def test_dropped_burst_holding_requests(outputs):
    out = outputs("spec_filter")
    slots = [parse_slot_hex(line["slot"]) for line in out.lines if line["kind"] == "request"]
    assert all(slot["sid"] != 0x121 for slot in slots)
    assert counters(out, 0)["requests"] == 1 and counters(out, 0)["dropped_bytes"] == 286


def test_every_sid_dropped(outputs):
    out = outputs("spec_filter_fill")
    assert all(counters(out, 24 + channel)["dropped"] == 2 for channel in range(6))
    assert sids(out, 30) == [0x1234] and counters(out, 30)["requests"] == 1
    assert counters(out, 31) == dict.fromkeys(COUNTER_NAMES, 0) | {"dropped": 1, "dropped_bytes": 70}
    assert sids(out, 1) == [0x0000, 0x1234, 0x3FFF]


def test_write_in_mid_burst(outputs):
    out = outputs("spec_filter_timing")
    records = [parse_record(bytes.fromhex(line["bytes"])) for line in lines(out, 0)]
    assert [record["len"] for record in records] == [994, 64]
    assert counters(out, 0)["dropped"] == 11


def test_write_and_lookup_on_one_word(outputs):
    out = outputs("spec_filter_timing")
    row = counters(out, 12)
    assert row["data"] == [0, 1] and row["requests"] == [0, 1] and row["dropped"] == [1, 2]
    assert all(line.get("may_lose") for line in lines(out, 12))
    for channel in range(8, 12):
        assert not any(line.get("may_lose") for line in lines(out, channel))
        assert counters(out, channel)["dropped"] == 0


def test_link_cut_in_a_dropped_burst_and_rejoin(outputs):
    out = outputs("spec_filter_timing")
    assert out.counters["link"][2][3] == 0 and out.counters["link"][2][5] == 1
    assert counters(out, 16)["dropped"] == 5 and counters(out, 17)["partial"] == 1


def test_reset_clears_the_table_and_first_cycle_accesses(outputs):
    out = outputs("spec_filter_reset")
    assert [(read["kind"], read["values"]) for read in out.reads] == [
        ("register_read", [0x00020000]), ("register_read", [0xFFFFFFFF]), ("first_cycle_read", [0]),
        ("first_cycle_read", [1]), ("first_cycle_read", [0x00020000])]
    assert counters(out, 0)["dropped"] == 0 and counters(out, 0)["data"] == 20
    assert counters(out, 2)["dropped"] == 1 and sids(out, 3) == [0x161]
    kinds = [event["kind"] for event in out.events]
    assert kinds.index("core_reset") < kinds.index("first_cycle_read") < kinds.index("first_cycle_write")


def test_first_segment_fails_its_header_crc(model_outputs):
    case = FINDINGS["spec_finding_f4"]
    out = spec_checks.Outputs(model_outputs(case.name))
    for check in spec_checks.ALL_CHECKS:
        check(case, out)
    assert counters(out, 8)["dropped"] == 39 and counters(out, 8)["dropped_bytes"] == 9984
    assert captures(out) == {(1, 0x21, 8, 0, 0), (1, 0x24, 8, 0, 0), (1, 0x23, 8, 0, 0)}


def test_gap_found_at_a_skip_flushes_the_open_frame(model_outputs):
    case = FINDINGS["spec_finding_f5"]
    out = spec_checks.Outputs(model_outputs(case.name))
    for check in spec_checks.ALL_CHECKS:
        check(case, out)
    assert counters(out, 3)["partial"] == 1
    # the frame starts 100 bytes into the channel's stream, behind the first frame
    assert captures(out) == {(1, 0x22, 0, 0, 0), (1, 0x23, 0, 0, 0), (1, 0x16, 3, 0x131, 100)}


def test_gap_in_a_dropped_burst(outputs):
    out = outputs("spec_filter")
    assert counters(out, 1)["dropped"] == 4 and counters(out, 1)["partial"] == 0 and sids(out, 1) == [0x131, 0x131]


def test_dropped_segment_failing_its_payload_crc(outputs):
    out = outputs("spec_filter")
    assert counters(out, 5)["dropped"] == 4 and out.counters["link"][0][2] == 2


def test_disabled_channel_counts_its_dropped_burst_as_dropped(outputs):
    out = outputs("spec_filter")
    assert counters(out, 9)["dropped"] == 1 and counters(out, 9)["disabled"] == 2


@pytest.mark.parametrize("name", FILTER_CASES)
def test_no_capture_names_a_dropped_segment(model_outputs, name):
    case = ALL[name]
    out = spec_checks.Outputs(model_outputs(name))
    walker, _ = spec_checks.predicted(case, out)
    dropped = {(8 * segment.link + segment.channel, segment.sid) for segment in walker.dropped}
    for valid, code, channel, sid, position in captures(out):
        assert code < 0x20 or (sid, position) == (0, 0)
        assert code >= 0x20 or (channel, sid) not in dropped

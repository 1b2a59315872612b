import json
import os
import shutil

import pytest

import spec_checks
from spec_cases import CASES
from spec_codec import SYNC, crc8, scan_structure, words_to_bytes


@pytest.fixture
def copy(model_outputs, tmp_path):
    made = []

    def make(name):
        made.append(name)
        folder = tmp_path / f"{name}_{len(made)}"
        shutil.copytree(model_outputs(name), folder)
        return str(folder)
    return make


def words_file(folder, link):
    return os.path.join(folder, f"link{link}.words")


def load_words(folder, link):
    with open(words_file(folder, link)) as handle:
        return handle.read().splitlines()


def save_words(folder, link, lines):
    with open(words_file(folder, link), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def segments(folder, link):
    out = spec_checks.Outputs(folder)
    return [piece[1] for piece in scan_structure(out.words[link]) if piece[0] == "segment"]


def edit_lines(folder, edit):
    path = os.path.join(folder, "expected.jsonl")
    with open(path) as handle:
        lines = [json.loads(line) for line in handle]
    lines = edit(lines)
    with open(path, "w") as handle:
        handle.write("".join(json.dumps(line, separators=(",", ":")) + "\n" for line in lines))


def edit_counters(folder, edit):
    path = os.path.join(folder, "counters.json")
    with open(path) as handle:
        counters = json.load(handle)
    edit(counters)
    with open(path, "w") as handle:
        json.dump(counters, handle)


def fails(name, folder, *checks):
    case = CASES[name]
    passed = []
    for check in checks:
        try:
            check(case, spec_checks.Outputs(folder))
        except AssertionError:
            continue
        passed.append(check.__name__)
    assert not passed, f"damaged copy still passes {passed}"


def test_unchanged_copy_passes(copy):
    for name in ("spec_walk", "spec_frames"):
        folder = copy(name)
        for check in spec_checks.ALL_CHECKS:
            check(CASES[name], spec_checks.Outputs(folder))


# link words

def test_payload_bit_flip_fails(copy):
    folder = copy("spec_walk")
    target = segments(folder, 0)[3]
    lines = load_words(folder, 0)
    word = target.start_word + 6
    lines[word] = f"{int(lines[word], 16) ^ 0x0004:04x}"
    save_words(folder, 0, lines)
    fails("spec_walk", folder, spec_checks.check_segments, spec_checks.check_streams,
          spec_checks.check_counters_against_decoder)


def test_damaged_sync_fails(copy):
    folder = copy("spec_walk")
    target = segments(folder, 1)[2]
    lines = load_words(folder, 1)
    lines[target.start_word] = f"{SYNC ^ 1:04x}"
    save_words(folder, 1, lines)
    fails("spec_walk", folder, spec_checks.check_segments, spec_checks.check_streams)


def test_swapped_payload_crc_fails(copy):
    folder = copy("spec_walk")
    target = segments(folder, 0)[0]
    lines = load_words(folder, 0)
    value = int(lines[target.end_word], 16)
    lines[target.end_word] = f"{((value & 0xFF) << 8) | (value >> 8):04x}"
    save_words(folder, 0, lines)
    fails("spec_walk", folder, spec_checks.check_segments)


def test_changed_segment_sid_fails(copy):
    folder = copy("spec_walk")
    target = segments(folder, 0)[0]
    lines = load_words(folder, 0)
    header = bytearray(words_to_bytes([int(text, 16) for text in lines[target.start_word + 1:target.start_word + 4]]))
    header[2] ^= 0x01
    header[5] = crc8(header[:5])
    for index in range(3):
        lines[target.start_word + 1 + index] = f"{header[2 * index] | (header[2 * index + 1] << 8):04x}"
    save_words(folder, 0, lines)
    fails("spec_walk", folder, spec_checks.check_streams, spec_checks.check_lines_against_decoder)


def test_nonzero_pad_fails(copy):
    folder = copy("spec_frames")
    target = next(segment for segment in segments(folder, 1) if segment.length % 2)
    lines = load_words(folder, 1)
    word = target.start_word + 4 + target.length // 2
    lines[word] = f"{int(lines[word], 16) | 0x5A00:04x}"
    save_words(folder, 1, lines)
    fails("spec_frames", folder, spec_checks.check_segments)


def test_training_marker_fails(copy):
    folder = copy("spec_walk")
    lines = load_words(folder, 2)
    lines[31] = "eeee"
    save_words(folder, 2, lines)
    fails("spec_walk", folder, spec_checks.check_training)
    folder = copy("spec_frames")
    target = segments(folder, 0)[-1]
    lines = load_words(folder, 0)
    lines[target.end_word + 16] = "eeee"
    lines[target.end_word + 17] = "1111"
    save_words(folder, 0, lines)
    fails("spec_frames", folder, spec_checks.check_training)


def test_short_tail_fails(copy):
    folder = copy("spec_walk")
    save_words(folder, 3, load_words(folder, 3)[:-10])
    fails("spec_walk", folder, spec_checks.check_files)
    folder = copy("spec_walk")
    for link in range(4):
        save_words(folder, link, load_words(folder, link)[:-100])
    fails("spec_walk", folder, spec_checks.check_training)


def test_unparsed_word_line_fails(copy):
    folder = copy("spec_walk")
    lines = load_words(folder, 0)
    lines[100] = "eee"
    save_words(folder, 0, lines)
    with pytest.raises(AssertionError):
        spec_checks.Outputs(folder)


# expected lines

def first(lines, kind, channel=None):
    return next(index for index, line in enumerate(lines)
                if line["kind"] == kind and (channel is None or line["channel"] == channel))


def test_changed_record_byte_fails(copy):
    folder = copy("spec_walk")

    def edit(lines):
        line = lines[first(lines, "data")]
        data = bytearray.fromhex(line["bytes"])
        data[40] ^= 0x10
        line["bytes"] = data.hex()
        return lines
    edit_lines(folder, edit)
    fails("spec_walk", folder, spec_checks.check_line_layout, spec_checks.check_lines_against_description,
          spec_checks.check_lines_against_decoder)


def test_changed_tag_sid_fails(copy):
    folder = copy("spec_walk")

    def edit(lines):
        line = lines[first(lines, "data")]
        data = bytearray.fromhex(line["bytes"])
        data[2] ^= 0x01
        line["bytes"] = data.hex()
        return lines
    edit_lines(folder, edit)
    fails("spec_walk", folder, spec_checks.check_lines_against_description,
          spec_checks.check_lines_against_decoder)


def test_changed_slot_kind_fails(copy):
    folder = copy("spec_frames")

    def edit(lines):
        line = lines[first(lines, "request")]
        line["slot"] = f"{int(line['slot'], 16) ^ (1 << 30):09x}"
        return lines
    edit_lines(folder, edit)
    fails("spec_frames", folder, spec_checks.check_lines_against_description,
          spec_checks.check_lines_against_decoder)


def test_missing_line_fails(copy):
    folder = copy("spec_walk")

    def edit(lines):
        index = next(index for index, (line, after) in enumerate(zip(lines, lines[1:]))
                     if (line["channel"], line["kind"]) == (after["channel"], after["kind"]))
        return lines[:index] + lines[index + 1:]
    edit_lines(folder, edit)
    fails("spec_walk", folder, spec_checks.check_line_layout, spec_checks.check_lines_against_description,
          spec_checks.check_lines_against_decoder)


def test_reordered_lines_fail(copy):
    folder = copy("spec_walk")

    def edit(lines):
        index = first(lines, "data")
        lines[index], lines[index + 1] = lines[index + 1], lines[index]
        return lines
    edit_lines(folder, edit)
    fails("spec_walk", folder, spec_checks.check_line_layout, spec_checks.check_lines_against_decoder)


def test_moved_last_word_fails(copy):
    folder = copy("spec_frames")

    def edit(lines):
        lines[first(lines, "request", 0)]["last_word"] += 1
        return lines
    edit_lines(folder, edit)
    fails("spec_frames", folder, spec_checks.check_lines_against_description,
          spec_checks.check_lines_against_decoder)


def test_extra_key_fails(copy):
    folder = copy("spec_walk")

    def edit(lines):
        lines[0]["may_lose"] = True
        return lines
    edit_lines(folder, edit)
    fails("spec_walk", folder, spec_checks.check_line_layout)


def test_line_after_failed_hcs_fails(copy):
    folder = copy("spec_walk")
    out = spec_checks.Outputs(folder)
    walker, _ = spec_checks.predicted(CASES["spec_walk"], out)
    channel, word = walker.burst_ends[0]

    def edit(lines):
        extra = {"kind": "request", "channel": channel, "index": 0, "slot": "000000000",
                 "link": channel // 8, "last_word": word + 3, "deadline_ns": 3000}
        return lines + [extra]
    edit_lines(folder, edit)
    fails("spec_walk", folder, spec_checks.check_nothing_after_burst_end)


# counters

def test_changed_channel_counter_fails(copy):
    folder = copy("spec_walk")
    edit_counters(folder, lambda counters: counters["channel"][3].__setitem__(5, 4))
    fails("spec_walk", folder, spec_checks.check_counters_against_hand,
          spec_checks.check_counters_against_decoder)


def test_changed_link_counter_fails(copy):
    folder = copy("spec_walk")
    edit_counters(folder, lambda counters: counters["link"][1].__setitem__(0, 62))
    fails("spec_walk", folder, spec_checks.check_counters_against_hand,
          spec_checks.check_counters_against_decoder)
    folder = copy("spec_walk")
    edit_counters(folder, lambda counters: counters["link"][0].__setitem__(7, None))
    fails("spec_walk", folder, spec_checks.check_counters_against_hand,
          spec_checks.check_counters_against_decoder)


def test_changed_training_runs_fails(copy):
    folder = copy("spec_walk")
    edit_counters(folder, lambda counters: counters["tx"].__setitem__("training_runs", 2))
    fails("spec_walk", folder, spec_checks.check_files)


# drop filter

def edit_reads(folder, edit):
    path = os.path.join(folder, "reads.json")
    with open(path) as handle:
        reads = json.load(handle)
    edit(reads)
    with open(path, "w") as handle:
        json.dump(reads, handle)


def test_changed_filter_counter_fails(copy):
    folder = copy("spec_filter")
    edit_counters(folder, lambda counters: counters["channel"][0].__setitem__(8, 4))
    fails("spec_filter", folder, spec_checks.check_counters_against_hand,
          spec_checks.check_counters_against_decoder, spec_checks.check_filter_counts)
    folder = copy("spec_filter")
    edit_counters(folder, lambda counters: counters["channel"][3].__setitem__(9, 103))
    fails("spec_filter", folder, spec_checks.check_counters_against_hand,
          spec_checks.check_counters_against_decoder, spec_checks.check_filter_counts)


def test_fifo_drop_counter_fails(copy):
    folder = copy("spec_filter")
    edit_counters(folder, lambda counters: counters["link"][2].__setitem__(8, 1))
    fails("spec_filter", folder, spec_checks.check_counters_against_hand,
          spec_checks.check_counters_against_decoder)
    folder = copy("spec_filter")
    edit_counters(folder, lambda counters: counters["link"][2].pop())
    fails("spec_filter", folder, spec_checks.check_files)


def test_request_of_a_dropped_burst_fails(copy):
    folder = copy("spec_filter")

    def edit(lines):
        line = lines[first(lines, "request", 0)]
        extra = dict(line, slot=f"{(4 << 14) | 0x121:09x}", last_word=line["last_word"] + 20, index=1)
        index = lines.index(line)
        return lines[:index + 1] + [extra] + lines[index + 1:]
    edit_lines(folder, edit)
    fails("spec_filter", folder, spec_checks.check_lines_against_description,
          spec_checks.check_lines_against_decoder)


def test_one_outcome_instead_of_both_fails(copy):
    folder = copy("spec_filter_timing")
    edit_counters(folder, lambda counters: counters["channel"][12].__setitem__(0, 1))
    fails("spec_filter_timing", folder, spec_checks.check_counters_against_hand,
          spec_checks.check_counters_against_decoder)
    folder = copy("spec_filter_timing")

    def edit(lines):
        for line in lines:
            if line["channel"] == 12:
                line.pop("may_lose")
        return lines
    edit_lines(folder, edit)
    fails("spec_filter_timing", folder, spec_checks.check_lines_against_decoder)


def test_changed_read_value_fails(copy):
    folder = copy("spec_filter_reset")
    edit_reads(folder, lambda reads: reads[2].__setitem__("values", [0xFFFFFFFF]))
    fails("spec_filter_reset", folder, spec_checks.check_reads)
    folder = copy("spec_filter_reset")
    edit_reads(folder, lambda reads: reads[0].__setitem__("values", [0x00010000]))
    fails("spec_filter_reset", folder, spec_checks.check_reads)
    folder = copy("spec_filter_reset")
    edit_reads(folder, lambda reads: reads.pop())
    fails("spec_filter_reset", folder, spec_checks.check_reads)

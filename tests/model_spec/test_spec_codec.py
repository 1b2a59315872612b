import pytest

from spec_cases import Frames, ehdr_past_end
from spec_codec import (IDLE, MARKER, SYNC, DecodeError, LinkDecoder, build_header, build_segment,
                        bytes_to_words, check_marker_spacing, check_training_run, crc8, crc16_ccitt,
                        crc32, fcs_bytes, fcs_ok, hcs_bytes, hcs_ok, header_problem, make_slot,
                        make_tag, nibble_at, pair_streams, pairs_to_word, parse_record,
                        parse_segment, parse_slot, parse_slot_hex, parse_tag, read_words,
                        segment_from_header, segment_words, streams_to_bytes, word_to_pairs,
                        words_to_bytes, x25)
from spec_walk import CRC32, DATA, HCS, LENGTH, PARTIAL, REQUESTS, UNSUPPORTED, Walker

CHECK = b"123456789"


def flips(data):
    for index in range(len(data)):
        for bit in range(8):
            damaged = bytearray(data)
            damaged[index] ^= 1 << bit
            yield bytes(damaged)


# check values

def test_check_values():
    assert crc32(CHECK) == 0xCBF43926
    assert x25(CHECK) == 0x906E
    assert crc16_ccitt(CHECK) == 0x29B1
    assert crc8(CHECK) == 0xFB


def test_check_values_reject_other_parameters():
    assert crc32(CHECK[::-1]) != 0xCBF43926
    assert x25(CHECK + b"\x00") != 0x906E
    assert crc16_ccitt(CHECK[:-1]) != 0x29B1
    assert crc8(b"123456788") != 0xFB


def test_hcs_residue_and_byte_order():
    header = bytes([0x00, 0x00, 0x00, 0x46])
    good = header + hcs_bytes(header)
    assert hcs_ok(good)
    assert hcs_bytes(header)[0] == x25(header) & 0xFF
    assert not hcs_ok(header + hcs_bytes(header)[::-1])
    assert not any(hcs_ok(damaged) for damaged in flips(good))


def test_fcs_residue_and_byte_order():
    frame = bytes(range(60))
    good = frame + fcs_bytes(frame)
    assert fcs_ok(good)
    assert fcs_bytes(frame) == crc32(frame).to_bytes(4, "little")
    assert not fcs_ok(frame + fcs_bytes(frame)[::-1])
    assert not any(fcs_ok(damaged) for damaged in flips(good[:8] + good[-8:]) if damaged != good)
    assert not fcs_ok(good[:-1])


def test_header_crc8_rejects_every_single_bit_error():
    header = build_header(True, False, 5, 0x2345, 17, 100)
    assert header_problem(header) is None
    assert all(header_problem(damaged) is not None for damaged in flips(header))


# receive word layout

def test_word_layout_and_nibble_order():
    assert words_to_bytes([SYNC]) == b"\xb8\x47"
    assert word_to_pairs(SYNC) == [[0, 0, 0, 1], [1, 1, 0, 1], [1, 1, 1, 0], [0, 0, 1, 0]]
    assert pairs_to_word(word_to_pairs(0x1234)) == 0x1234
    assert bytes_to_words(b"\x01\x02\x03\x04") == [0x0201, 0x0403]


def test_word_layout_rejects_wrong_shapes():
    with pytest.raises(DecodeError):
        pairs_to_word([[0, 0, 0, 1]] * 3)
    with pytest.raises(DecodeError):
        pairs_to_word([[0, 0, 0, 2]] * 4)
    with pytest.raises(DecodeError):
        bytes_to_words(b"\x01\x02\x03")
    with pytest.raises(DecodeError):
        words_to_bytes([0x10000])


def test_idle_nibble_differs_at_each_bit_offset():
    bits = pair_streams([IDLE] * 4)[0]
    assert nibble_at(bits, 0) == 0xE
    assert len({nibble_at(bits, offset) for offset in range(4)}) == 4
    marker_bits = pair_streams([MARKER])[3]
    assert nibble_at(marker_bits, 0) == 0x1


def test_pair_streams_rebuild_bytes_and_deskew():
    data = bytes(range(32))
    streams = pair_streams(bytes_to_words(data))
    assert streams_to_bytes(streams) == data
    delayed = [stream if pair != 2 else [0] * 4 + stream for pair, stream in enumerate(streams)]
    assert streams_to_bytes(delayed) != data
    assert streams_to_bytes(delayed, offsets=(0, 0, 4, 0)) == data
    swapped = [streams[1], streams[0], streams[2], streams[3]]
    assert streams_to_bytes(swapped) != data


def test_byte_swapped_sync_is_not_sync():
    assert words_to_bytes([0xB847]) != b"\xb8\x47"
    decoder = LinkDecoder(0).run(lead_in() + [0xB847] + [IDLE] * 16)
    assert decoder.counters[4] == 1 and decoder.counters[0] == 0


# training blocks

def block(count=1):
    return ([IDLE] * 15 + [MARKER]) * count


def lead_in():
    return block(6)


def test_training_run_pattern():
    check_training_run(block(4))
    check_training_run(block(1)[5:], phase=5)
    check_marker_spacing(block(3)[7:] + [IDLE] * 4)


def test_training_run_rejects_bad_blocks():
    with pytest.raises(DecodeError):
        check_training_run([IDLE] * 16)
    with pytest.raises(DecodeError):
        check_training_run(block(1)[1:] + block(1))
    with pytest.raises(DecodeError):
        check_training_run(block(1)[:-1] + [0x1112])
    with pytest.raises(DecodeError):
        check_marker_spacing([IDLE] * 15 + [MARKER] + [IDLE] * 16 + [MARKER])
    with pytest.raises(DecodeError):
        check_marker_spacing([IDLE] * 16 + [MARKER])
    with pytest.raises(DecodeError):
        check_marker_spacing(block(1) + [0x1234])


def test_word_file_reader(tmp_path):
    path = tmp_path / "link0.words"
    path.write_text("eeee\n1111\nstop 3\n47B8\n")
    assert read_words(path) == [IDLE, MARKER, None, None, None, SYNC]
    for bad in ["eeee \n", "12345\n", "stop 0\n", "stop\n", "xyzw\n", "\n"]:
        path.write_text("eeee\n" + bad)
        with pytest.raises(DecodeError):
            read_words(path)


# segment layout

def test_segment_sizes():
    assert segment_words(6) == 8
    assert segment_words(256) == 133
    assert len(build_segment(bytes(6))) == 8
    assert len(build_segment(bytes(256))) == 133
    assert len(build_segment(bytes(7))) == segment_words(7) == 9


def test_segment_round_trip_and_fields():
    payload = bytes(range(1, 8))
    words = build_segment(payload, channel=3, sid=0x2ABC, sequence=255, sob=True, eob=False)
    data = words_to_bytes(words)
    assert data[:2] == b"\xb8\x47"
    assert data[2] == 0x83 and data[3] == 0x2A and data[4] == 0xBC and data[5] == 255 and data[6] == 6
    assert data[8:15] == payload and data[15] == 0
    assert int.from_bytes(data[16:18], "big") == crc16_ccitt(payload)
    segment = parse_segment(words, 0)
    assert (segment.channel, segment.sid, segment.sequence, segment.sob, segment.eob, segment.length) == \
        (3, 0x2ABC, 255, True, False, 7)
    assert segment.payload == payload and segment.end_word == len(words) - 1


def test_segment_rejects_damage():
    payload = bytes(range(10, 30))
    words = build_segment(payload, channel=1, sid=7, sequence=9)
    data = bytearray(words_to_bytes(words))
    for index in range(len(data)):
        damaged = bytearray(data)
        damaged[index] ^= 0x01
        with pytest.raises(DecodeError):
            parse_segment(bytes_to_words(bytes(damaged)), 0)
    swapped = bytearray(data)
    swapped[-2], swapped[-1] = swapped[-1], swapped[-2]
    with pytest.raises(DecodeError):
        parse_segment(bytes_to_words(bytes(swapped)), 0)
    odd = bytearray(words_to_bytes(build_segment(bytes(range(1, 8)))))
    odd[15] = 0x5A
    with pytest.raises(DecodeError):
        parse_segment(bytes_to_words(bytes(odd)), 0)


def test_header_rejects_reserved_bits_and_short_length():
    assert header_problem(build_header(True, True, 0, 0, 0, 6)) is None
    assert header_problem(build_header(True, True, 0, 0, 0, 5)) == "short"
    for bit in range(3):
        assert header_problem(build_header(True, True, 0, 0, 0, 6, reserved0=1 << bit)) == "reserved"
    for bit in range(2):
        assert header_problem(build_header(True, True, 0, 0, 0, 6, reserved1=1 << bit)) == "reserved"
    with pytest.raises(DecodeError):
        build_segment(bytes(5))
    with pytest.raises(DecodeError):
        build_segment(bytes(257))


# receiver

def good_segment(channel=0, sequence=0, sob=True, eob=True, payload=None):
    return build_segment(payload or bytes(range(1, 21)), channel=channel, sid=0x10, sequence=sequence,
                         sob=sob, eob=eob)


def test_receiver_waits_for_four_blocks():
    early = block(3) + good_segment() + block(8)
    assert LinkDecoder(0).run(early).counters[0] == 0
    ready = block(4) + good_segment() + block(8)
    assert LinkDecoder(0).run(ready).counters[0] == 1


def test_receiver_unexpected_words_and_alignment_loss():
    words = lead_in() + [0x1234] * 159 + [IDLE] + good_segment() + block(1)
    decoder = LinkDecoder(0).run(words)
    assert decoder.counters[4] == 159 and decoder.counters[5] == 0 and decoder.counters[0] == 1
    words = lead_in() + [0x1234] * 200 + good_segment() + block(8) + good_segment(sequence=5) + block(1)
    decoder = LinkDecoder(0).run(words)
    assert decoder.counters[4] == 160 and decoder.counters[5] == 1 and decoder.counters[0] == 1
    assert decoder.counters[3] == 0 and decoder.counters[7] is None


def test_receiver_header_error_scans_payload():
    segment = good_segment()
    bad = list(segment)
    bad[3] ^= 0x0100
    decoder = LinkDecoder(0).run(lead_in() + bad + block(1))
    assert decoder.counters[1] == 1 and decoder.counters[4] == len(segment) - 4


def test_receiver_payload_error_gap_and_crc_limit():
    words = lead_in() + good_segment(sequence=1)
    bad = list(good_segment(sequence=2))
    bad[5] ^= 1
    words += bad + good_segment(sequence=3) + block(1)
    decoder = LinkDecoder(0).run(words)
    assert decoder.counters[:4] == [2, 0, 1, 1]

    words = lead_in()
    for sequence in range(8):
        bad = list(good_segment(sequence=sequence))
        bad[5] ^= 1
        words += bad
    decoder = LinkDecoder(0).run(words + block(1))
    assert decoder.counters[2] == 8 and decoder.counters[5] == 1
    decoder = LinkDecoder(0, crc_error_limit=0).run(words + block(1))
    assert decoder.counters[5] == 0


def test_receiver_clock_stop_and_link_enable():
    words = lead_in() + good_segment(sequence=1) + block(2) + [None] * 200 + block(1)[3:] + block(4)
    words += good_segment(sequence=9) + block(1)
    decoder = LinkDecoder(0).run(words)
    assert decoder.counters[0] == 2 and decoder.counters[3] == 0 and decoder.counters[5] == 1
    assert [kind for kind, _ in decoder.events] == ["up", "segment", "cut", "up", "segment"]

    early = lead_in() + good_segment(sequence=1) + block(2) + [None] * 200 + block(3)
    assert LinkDecoder(0).run(early + good_segment(sequence=2) + block(1)).counters[0] == 1

    broken = good_segment(sequence=2)
    words = lead_in() + good_segment(sequence=1) + block(2) + broken[:6] + [None] * 200 + broken[6:]
    words += block(5) + good_segment(sequence=3) + block(1)
    decoder = LinkDecoder(0).run(words)
    assert decoder.counters[0] == 2 and decoder.counters[4] == 0 and decoder.counters[5] == 1

    words = lead_in() + good_segment(sequence=1) + block(10) + [0x1234] * 20 + block(5)
    words += good_segment(sequence=2) + block(1)
    start = len(lead_in()) + 30
    decoder = LinkDecoder(0).run(words, disabled=[(start, start + 100)])
    assert decoder.counters[0] == 2 and decoder.counters[4] == 0 and decoder.counters[5] == 1
    decoder = LinkDecoder(0).run(words)
    assert decoder.counters[4] == 20 and decoder.counters[5] == 0


# tag and slot

def test_tag_layout():
    tag = make_tag(1, 29, 0x3ABC, 1762, 240)
    assert tag == bytes([0x3D, 0x3A, 0xBC, 0x06, 0xE2, 0xF0])
    assert parse_tag(tag) == {"ehdr_on": 1, "channel": 29, "sid": 0x3ABC, "len": 1762, "elen": 240}


def test_tag_rejects_bad_fields():
    for bad in [bytes([0x40, 0, 0, 0, 70, 0]), bytes([0x00, 0x40, 0, 0, 70, 0]),
                bytes([0x00, 0, 0, 0x08, 70, 0]), bytes([0x00, 0, 0, 0, 70, 4]), bytes(5)]:
        with pytest.raises(DecodeError):
            parse_tag(bad)
    record = make_tag(0, 0, 0, 70, 0) + bytes(70)
    parse_record(record)
    for bad in (record[:-1], record + b"\x00"):
        with pytest.raises(DecodeError):
            parse_record(bad)
    with pytest.raises(DecodeError):
        make_tag(0, 32, 0, 70, 0)


def test_slot_layout():
    assert make_slot(0x3FFF, 0, 0, 0) == 0x3FFF
    assert make_slot(0, 0xFFFF, 0, 0) == 0xFFFF << 14
    assert make_slot(0, 0, 1, 0) == 1 << 30
    assert make_slot(0, 0, 0, 31) == 31 << 31
    value = make_slot(0x1234, 0xBEEF, 1, 17)
    assert parse_slot(value) == {"sid": 0x1234, "amount": 0xBEEF, "kind": 1, "channel": 17}
    assert parse_slot_hex(f"{value:09x}") == parse_slot(value)


def test_slot_rejects_bad_values():
    with pytest.raises(DecodeError):
        parse_slot(1 << 36)
    for text in ["12345678", "1234567890", "12345678G", "ABCDEF123"]:
        with pytest.raises(DecodeError):
            parse_slot_hex(text)
    with pytest.raises(DecodeError):
        make_slot(1 << 14, 0, 0, 0)


# walk

def walk(payloads, channel=0):
    walker = Walker()
    for sequence, (payload, sob, eob) in enumerate(payloads):
        words = build_segment(payload, channel=channel, sid=0x99, sequence=sequence, sob=sob, eob=eob)
        walker.segment(parse_segment(words, 0))
    return walker


def test_walk_queue_depth_is_seven_bytes():
    frames = Frames("unit")
    stream = b"".join(frames.queue_depth(index, 0x100 + index).data for index in range(3))
    stream += frames.pdu(64).data
    walker = walk([(stream, True, True)])
    assert walker.counters[0][REQUESTS] == 3 and walker.counters[0][DATA] == 1
    assert walker.counters[0][HCS] == 0
    assert [parse_slot_hex(record["slot"])["amount"] for record in walker.records[:3]] == [0, 1, 2]


def test_walk_rejects_after_failed_hcs():
    frames = Frames("unit")
    stream = frames.pdu(64, corrupt_hcs=True).data + frames.request(1, 2).data + frames.pdu(64).data
    walker = walk([(stream, True, True), (frames.pdu(64).data, True, True)])
    assert walker.counters[0][:3] == [1, 0, 1]


def test_walk_length_and_crc_rules():
    frames = Frames("unit")
    stream = frames.pdu(63).data + frames.pdu(64, corrupt_crc=True).data + frames.pdu(64).data
    stream += frames.pdu(64, length=1763).data + frames.pdu(64).data
    walker = walk([(stream[:200], True, False), (stream[200:], False, True)])
    assert walker.counters[0][DATA] == 1 and walker.counters[0][LENGTH] == 2
    assert walker.counters[0][CRC32] == 1


def test_walk_extended_header_past_its_end_ends_burst():
    frames = Frames("unit")
    stream = ehdr_past_end(frames, request=(3, 0x33)).data + frames.request(1, 2).data + frames.pdu(64).data
    walker = walk([(stream, True, True), (frames.pdu(64).data, True, True)])
    assert walker.counters[0][:3] == [1, 1, 0] and walker.counters[0][LENGTH] == 1
    assert parse_slot_hex(walker.records[0]["slot"])["sid"] == 0x33
    assert len(walker.burst_ends) == 1

    stream = ehdr_past_end(frames, fc=0xC3, request=(4, 0x44)).data + frames.pdu(64).data
    walker = walk([(stream, True, True)])
    assert walker.counters[0][:3] == [0, 0, 0] and walker.counters[0][UNSUPPORTED] == 1

    stream = frames.pdu(ehdr=bytes(20), pdu_bytes=b"").data + frames.pdu(64).data
    walker = walk([(stream, True, True)])
    assert walker.counters[0][DATA] == 1 and walker.counters[0][LENGTH] == 1
    assert walker.burst_ends == []


def test_walk_partial_and_unsupported():
    frames = Frames("unit")
    stream = frames.mac(0xC2, 20).data + frames.pdu(100).data[:50]
    walker = walk([(stream, True, True)])
    assert walker.counters[0][UNSUPPORTED] == 1 and walker.counters[0][PARTIAL] == 1
    walker = walk([(frames.pdu(100).data[:50], True, False), (frames.pdu(64).data, True, True)])
    assert walker.counters[0][PARTIAL] == 1 and walker.counters[0][DATA] == 1


def test_walk_tag_uses_segment_of_fc_byte():
    frames = Frames("unit")
    first, second = frames.pdu(64), frames.pdu(64)
    stream = first.data + second.data
    walker = Walker()
    for sequence, (payload, sid, sob, eob) in enumerate([(stream[:68], 0x111, True, False),
                                                         (stream[68:], 0x222, False, True)]):
        header = build_header(sob, eob, 0, sid, sequence, len(payload))
        walker.segment(parse_segment(segment_from_header(header, payload), 0))
    tags = [parse_tag(bytes.fromhex(record["bytes"])[:6])["sid"] for record in walker.records]
    assert tags == [0x111, 0x222]

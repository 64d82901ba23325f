import os
import random
import subprocess
import sys

import pytest
import zstandard

from zmodel import Status, classify_transfer, crc8, crc32, expected_output, parse_segment
from zmodel import segments, trace_records, transfer_words
from zmodel.link import RX_IDLE_B, SegmentError, start_word

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")


def sample_frame(size=3000, checksum=True):
    data = bytes((i * 7 + (i >> 5)) & 0xFF for i in range(size))
    return data, zstandard.ZstdCompressor(level=3, write_checksum=checksum).compress(data)


def test_crc_known_answers():
    assert crc8(b"123456789") == 0xF4
    assert crc32(b"123456789") == 0xCBF43926
    assert crc8(b"") == 0 and crc32(b"") == 0


def test_start_word_fields():
    word = start_word(45, 1234)
    assert word >> 28 == 0xA
    assert (word >> 22) & 63 == 45
    assert (word >> 8) & 0x3FFF == 1234
    assert word & 0xFF == crc8((word >> 8).to_bytes(3, "big"))


def test_transfer_round_trip():
    _, frame = sample_frame()
    words = transfer_words(9, frame)
    assert len(words) == (len(frame) + 3) // 4 + 2
    transfer = classify_transfer(words)
    assert not transfer.framing_error
    assert (transfer.tag, transfer.status, transfer.frame) == (9, Status.GOOD, frame)


def test_short_transfer_is_padded():
    words = transfer_words(1, b"\x28\xb5\x2f\xfd\x00")
    assert len(words) == 32
    assert words[2] == 0 and words[30] == 0
    assert classify_transfer(words + [RX_IDLE_B]).frame == b"\x28\xb5\x2f\xfd\x00"


def test_transfer_classification():
    _, frame = sample_frame()
    words = transfer_words(3, frame)

    bad_data = list(words)
    bad_data[5] ^= 1 << 17
    assert classify_transfer(bad_data).status == Status.LINK_CRC

    bad_crc8 = list(words)
    bad_crc8[0] ^= 1 << 23
    assert classify_transfer(bad_crc8).framing_error

    bad_marker = list(words)
    bad_marker[0] ^= 1 << 31
    assert classify_transfer(bad_marker).framing_error

    assert classify_transfer(words + [0x12345678]).framing_error
    assert classify_transfer(words, next_word=0).framing_error

    empty = [(0xA << 28) | crc8(bytes([0xA0, 0, 0]))]
    assert classify_transfer(empty).framing_error

    assert classify_transfer(words, room=False).status == Status.NO_ROOM
    with pytest.raises(ValueError):
        classify_transfer(words[:-1])


def test_oversize_transfer():
    big = bytes(12289)
    transfer = classify_transfer(transfer_words(2, big))
    assert transfer.status == Status.OVERSIZE and not transfer.framing_error
    assert expected_output(2, big).status == Status.OVERSIZE
    assert classify_transfer(transfer_words(2, bytes(12288))).status == Status.GOOD


@pytest.mark.parametrize("size,pieces", [(0, [0]), (5, [5]), (1024, [1024]),
                                         (1025, [1024, 1]), (16384, [1024] * 16)])
def test_segment_split(size, pieces):
    content = bytes(i & 0xFF for i in range(size))
    frame = segments(17, Status.UNCHECKED, content)
    parsed = [parse_segment(words) for words in frame]
    assert [segment.length for segment in parsed] == pieces
    assert [segment.index for segment in parsed] == list(range(len(pieces)))
    assert b"".join(segment.content for segment in parsed) == content
    assert parsed[0].first and parsed[-1].last
    assert all(not segment.last and segment.status == Status.GOOD for segment in parsed[:-1])
    assert parsed[-1].status == Status.UNCHECKED and parsed[-1].tag == 17


def test_segment_epoch_stays_off_the_crc():
    inside = segments(4, Status.GOOD, b"abc", epoch=5)[0]
    with pytest.raises(SegmentError):
        parse_segment(inside)
    assert parse_segment(inside, on_link=False).epoch == 5
    link = list(inside)
    link[0] &= ~(7 << 21)
    assert parse_segment(link).content == b"abc"


def corrupt(words, index, mask):
    words = list(words)
    words[index] ^= mask
    return words


SEGMENT_FAULTS = {
    "marker": lambda w: corrupt(w, 0, 1 << 60),
    "reserved bits": lambda w: corrupt(w, 0, 1 << 33),
    "low bits": lambda w: corrupt(w, 0, 1),
    "length": lambda w: corrupt(w, 0, 1 << 38),
    "content": lambda w: corrupt(w, 1, 1 << 9),
    "padding": lambda w: corrupt(w, 2, 1 << 63),
    "crc upper": lambda w: corrupt(w, 3, 1 << 40),
    "crc": lambda w: corrupt(w, 3, 1),
    "missing word": lambda w: w[:-2] + w[-1:],
    "status not last": lambda w: parse_with_status_not_last(),
}


def parse_with_status_not_last():
    words = segments(1, Status.GOOD, bytes(1500))[0]
    header = words[0] | (5 << 28)
    return [header] + words[1:-1] + [crc32(b"".join(
        word.to_bytes(8, "little") for word in [header] + words[1:-1]))]


@pytest.mark.parametrize("fault", sorted(SEGMENT_FAULTS))
def test_segment_checks(fault):
    words = segments(8, Status.GOOD, bytes(range(13)))[0]
    assert len(words) == 4
    with pytest.raises(SegmentError):
        parse_segment(SEGMENT_FAULTS[fault](words))


def test_expected_output():
    data, frame = sample_frame(5000)
    expected = expected_output(12, frame)
    assert expected.status == Status.GOOD and expected.content == data
    assert b"".join(parse_segment(words).content for words in expected.segments) == data

    _, unchecked = sample_frame(100, checksum=False)
    assert expected_output(12, unchecked).segments[-1][0] >> 28 & 15 == Status.UNCHECKED

    broken = frame[:-1] + bytes([frame[-1] ^ 0x80])
    expected = expected_output(12, broken)
    assert expected.status == Status.CHECKSUM and expected.segments is None

    expected = expected_output(12, frame, room=False)
    assert expected.status == Status.NO_ROOM
    assert [parse_segment(words).length for words in expected.segments] == [0]


# vector files

KEYWORD_FIELDS = {
    "frame_start": 5, "desc": 22, "frame_end": 2, "huf_param": 24, "huf_sym": 3,
    "fse_param": 4, "fse_entry": 6, "lit": 2, "lit_end": 3, "seq": 4, "seq_end": 3,
    "content": 2, "block_end": 3, "status": 3,
}


def read_vectors(directory):
    records = {}
    for name in os.listdir(directory):
        if name == "frame.hex":
            continue
        with open(os.path.join(directory, name)) as handle:
            for line in handle:
                keyword, *fields = line.split()
                assert KEYWORD_FIELDS[keyword] == len(fields), line
                records.setdefault(keyword, []).append([int(value, 16) for value in fields])
    return records


def test_trace_frame_script(tmp_path):
    rng = random.Random(3)
    words = [b"segment", b"header", b"tag", b"status", b"word", b"lane", b"idle", b"crc"]
    data = b" ".join(rng.choice(words) for _ in range(1000))
    data += bytes(rng.choice(b"etaoinshrdlu") for _ in range(3000))
    frame = zstandard.ZstdCompressor(level=9, write_checksum=True).compress(data)
    source = tmp_path / "frame.zst"
    source.write_bytes(frame)
    outdir = tmp_path / "vectors"
    run = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "trace_frame.py"),
                          str(source), str(outdir), "--tag", "33"],
                         capture_output=True, text=True, timeout=60)
    assert run.returncode == 0, run.stderr

    words = [int(line, 16) for line in (outdir / "frame.hex").read_text().split()]
    assert b"".join(word.to_bytes(4, "little") for word in words)[:len(frame)] == frame

    records = read_vectors(outdir)
    assert records["status"] == [[Status.GOOD, len(data), len(frame)]]
    assert records["frame_start"][0][0] == 33
    assert bytes(fields[1] for fields in records["content"]) == data
    descriptors = records["desc"]
    literal_total = sum(desc[3] for desc in descriptors)
    assert len(records["lit"]) == literal_total
    assert [end[1] for end in records["lit_end"]] == [desc[3] for desc in descriptors]
    assert sum(end[1] for end in records["seq_end"]) == len(records["seq"])
    assert not any(end[2] for end in records["lit_end"] + records["seq_end"])
    assert sum(desc[15] for desc in descriptors) == len(records["seq"])
    assert descriptors[-1][1] == 1
    for param in records.get("fse_param", []):
        entries = [e for e in records["fse_entry"] if e[0] == param[0] and e[1] == param[1]]
        assert len(entries) == param[3] == 1 << param[2]
    assert "huf_param" in records and len(records["huf_sym"]) >= 2


def test_trace_frame_refuses_missing_file(tmp_path):
    run = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "trace_frame.py"),
                          str(tmp_path / "none.zst"), str(tmp_path / "out")],
                         capture_output=True, text=True, timeout=60)
    assert run.returncode != 0


def test_trace_of_a_failing_frame():
    # raw literals "abcd", then one sequence whose offset 5 is beyond the content
    body = bytes([0x44, 0x00]) + b"abcd" + bytes([1, 0x54, 4, 3, 5, 0x08])
    frame = (0xFD2FB528).to_bytes(4, "little") + bytes([0x00, 0x40, 0x65, 0, 0]) + body
    files, result = trace_records(frame, tag=5, epoch=2)
    assert result.status == Status.FORMAT
    assert files["status.txt"] == ["status 5 4 %x" % len(frame)]
    assert files["desc.txt"][0] == "frame_start 5 2 0 0 0"
    assert files["desc.txt"][-1] == "frame_end 0 0"
    assert files["seq.txt"] == ["seq 0 4 8 8", "seq_end 0 1 0"]
    assert files["content.txt"][-1] == "block_end 0 4 5"


def test_no_tables_traced_for_a_header_stage_error():
    # a good Huffman literals section, then reserved bits in the compression modes
    literals = ((4 | (3 << 10)) << 4 | 2).to_bytes(3, "little") + bytes([128, 0x10, 0x16])
    body = literals + bytes([1, 0x55, 0, 0, 0, 0x01])
    header = ((len(body) << 3) | (2 << 1) | 1).to_bytes(3, "little")
    frame = (0xFD2FB528).to_bytes(4, "little") + bytes([0x00, 0x40]) + header + body
    files, result = trace_records(frame)
    assert result.status == Status.FORMAT and result.blocks[0].huf is not None
    assert files["huf.txt"] == [] and files["fse.txt"] == [] and files["lit.txt"] == []
    assert files["desc.txt"][1].split()[2] == "1"
    assert files["desc.txt"][1].split()[-1] == "5"

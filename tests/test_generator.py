import inspect

import pytest
import zstandard

from zmodel import Status, classify_transfer, decode_frame, expected_output, transfer_words
from zmodel import corrupt
from zmodel.families import (LENGTHS_LOG9_CORNERS, LITERAL_FAMILIES, MATCH_FAMILIES, SIZES,
                             TABLE_BLOCKS, lengths_log9_case, rate_cases, rate_figures)
from zmodel.generator import (MAX_CONTENT, MAX_FRAME, VALID as BUILDERS, random_case,
                              short_cases, valid_cases)

SHORT = short_cases()
RATE = rate_cases()
VALID = [case for case in SHORT if case.kind == "valid"] + RATE
CORRUPT = [case for case in SHORT if case.kind == "corrupt"]
LINK = [case for case in SHORT if case.kind == "link-corrupt"]
BASES = {case.name: case for case in SHORT if case.kind == "valid"}

REQUIRED = (
    [f"literals:{mode}:{size}" for mode in ("raw", "rle") for size in (1, 2, 3)]
    + [f"literals:compressed:{size}" for size in (3, 4, 5)]
    + [f"literals:{mode}:streams{count}" for mode in ("compressed", "treeless")
       for count in (1, 4)]
    + ["tree:direct", "tree:fse", "huffman:max_bits11"]
    + [f"{kind}:{mode}" for kind in ("ll", "of", "ml")
       for mode in ("predefined", "rle", "fse", "repeat")]
    + ["sequences:none", "count_bytes:1", "count_bytes:2", "count_bytes:3",
       "fse:low_probability", "fse:zero_run", "fse:zero_run_continued",
       "fse:zero_run_over_24"]
    + [f"repeat:{where}:{value}" for where in ("literals", "ll0") for value in (1, 2, 3)]
    + ["overlap", "overlap:offset1", "overlap:offset2", "overlap:offset3"]
    + ["checksum", "no_checksum", "single_segment", "windowed"]
    + [f"size_field:{size}" for size in (0, 1, 2, 4, 8)]
    + ["multi_block", "block:raw", "block:rle", "block:compressed", "block:empty_last"]
    + ["content:limit", "frame:limit"]
    + [f"corrupt:{name}" for name in (
        "header_bit_flip", "reserved_bit_flip", "bitstream_flip", "table_description_flip",
        "truncation", "bad_checksum", "offset_beyond_window", "content_over_limit",
        "frame_over_limit")]
    + [f"link:{name}" for name in (
        "bad_start_crc", "bad_transfer_crc", "missing_idle", "flipped_tag", "flipped_length")]
)


def libzstd(frame):
    reader = zstandard.ZstdDecompressor().decompressobj()
    content = reader.decompress(frame)
    if not reader.eof:
        raise zstandard.ZstdError("frame incomplete")
    if reader.unused_data:
        raise zstandard.ZstdError("bytes after the frame")
    return content


def libzstd_accepts(frame, content):
    try:
        return libzstd(frame) == content
    except zstandard.ZstdError:
        return False


def names(cases):
    return [case.name for case in cases]


# valid frames

@pytest.mark.parametrize("case", VALID, ids=names(VALID))
def test_libzstd_decodes_valid_frame(case):
    assert libzstd(case.frame) == case.content


@pytest.mark.parametrize("case", VALID, ids=names(VALID))
def test_model_decodes_valid_frame(case):
    result = decode_frame(case.frame)
    assert result.status == (Status.GOOD if case.spec.checksum else Status.UNCHECKED), result.reason
    assert result.content == case.content


@pytest.mark.parametrize("case", VALID, ids=names(VALID))
def test_valid_frame_within_limits(case):
    assert len(case.frame) <= MAX_FRAME
    assert len(case.content) <= MAX_CONTENT


@pytest.mark.parametrize("case", VALID, ids=names(VALID))
def test_wrong_content_is_caught(case):
    wrong = bytearray(case.content or b"\0")
    wrong[len(wrong) // 2] ^= 0x01
    assert not libzstd_accepts(case.frame, bytes(wrong))
    assert decode_frame(case.frame).content != bytes(wrong)


@pytest.mark.parametrize("name", list(BUILDERS))
def test_named_cases_on_other_seeds(name):
    for seed in range(8):
        case = BUILDERS[name](f"{name}/{seed}")
        assert libzstd(case.frame) == case.content
        assert decode_frame(case.frame).content == case.content


@pytest.mark.parametrize("first", range(0, 200, 20))
def test_random_frames(first):
    for seed in range(first, first + 20):
        case = random_case(seed)
        assert libzstd(case.frame) == case.content, seed
        assert decode_frame(case.frame).content == case.content, seed


# corrupt frames

@pytest.mark.parametrize("case", CORRUPT, ids=names(CORRUPT))
def test_libzstd_rejects_or_differs(case):
    assert not libzstd_accepts(case.frame, case.content)


@pytest.mark.parametrize("case", CORRUPT, ids=names(CORRUPT))
def test_model_reports_error(case):
    status = expected_output(case.tag, case.frame).status
    if BASES[case.base].spec.checksum:
        assert status not in (Status.GOOD, Status.UNCHECKED)
    else:
        # without a content checksum the damage cannot be seen, but the status must not be good
        assert status == Status.UNCHECKED
        assert decode_frame(case.frame).content != case.content
    if case.operator == "frame_over_limit":
        assert len(case.frame) > MAX_FRAME and status == Status.OVERSIZE
    if case.operator == "content_over_limit":
        assert len(libzstd(case.frame)) > MAX_CONTENT and status == Status.CONTENT_SIZE


# link corruptions

@pytest.mark.parametrize("case", LINK, ids=names(LINK))
def test_link_corruption_detected(case):
    clean = classify_transfer(transfer_words(case.tag, case.frame))
    assert not clean.framing_error and clean.status == Status.GOOD
    damaged = classify_transfer(case.words)
    if case.operator == "bad_transfer_crc":
        assert not damaged.framing_error and damaged.status == Status.LINK_CRC
    else:
        assert damaged.framing_error


# the set as a whole

def test_every_mode_reached():
    reached = set().union(*(case.features for case in SHORT))
    assert sorted(set(REQUIRED) - reached) == []


def test_operators_are_named_functions():
    for _, _, operator, *_ in corrupt.CORRUPTIONS + corrupt.LINK_CORRUPTIONS:
        assert inspect.isfunction(operator)
        assert getattr(corrupt, operator.__name__) is operator


def test_short_set_size():
    assert len(SHORT) <= 64
    assert len({case.tag for case in SHORT}) == len(SHORT)
    small = [case for case in SHORT if case.kind == "valid" and len(case.content) < 1024]
    assert 2 * len(small) > len([case for case in SHORT if case.kind == "valid"])


def test_generation_is_deterministic():
    again = valid_cases()
    assert [(c.name, c.frame, c.content) for c in again] == \
        [(c.name, c.frame, c.content) for c in SHORT if c.kind == "valid"]


# rate families

def test_rate_family_sizes():
    expected = {f"{family.name}_{size // 1024}k" for family in MATCH_FAMILIES + LITERAL_FAMILIES
                for size in SIZES}
    expected |= {f"{name}_{MAX_CONTENT // 1024}k"
                 for name in ("table_blocks", "table_blocks_long", "lengths_log9", "literal_matches",
                              "front_tables")}
    assert {case.name for case in RATE} == expected
    for case in RATE:
        assert len(case.content) == int(case.name.rsplit("_", 1)[1][:-1]) * 1024


MATCHES = [c for c in RATE if c.name.startswith(("of_", "lengths_predefined"))]


@pytest.mark.parametrize("case", MATCHES, ids=[c.name for c in MATCHES])
def test_minimum_matches(case):
    blocks = decode_frame(case.frame).blocks
    sequences = [s for block in blocks for s in block.sequences]
    assert sequences and all(ll == 0 and ml == 3 for ll, ml, _ in sequences)
    assert blocks[-1].literals == b""
    count, _, narrow = rate_figures(case)
    family = case.name.rsplit("_", 1)[0]
    if family == "of_worst_order":
        assert 0.77 <= narrow <= 50 / 64
    elif family == "lengths_predefined":
        assert narrow == 0.0
    elif family != "of_uniform_history":
        assert narrow == 1.0


@pytest.mark.parametrize("case", [c for c in RATE if c.name.startswith("literals")],
                         ids=[c.name for c in RATE if c.name.startswith("literals")])
def test_literal_only(case):
    block = decode_frame(case.frame).blocks[0]
    assert block.sequences == [] and block.desc["four_streams"]
    family = [f for f in LITERAL_FAMILIES if case.name.startswith(f.name + "_")][-1]
    assert block.huf.max_bits == max(family.lengths.values())


@pytest.mark.parametrize("case", [c for c in RATE if c.name.startswith("table_blocks")],
                         ids=[c.name for c in RATE if c.name.startswith("table_blocks")])
def test_table_blocks(case):
    blocks = decode_frame(case.frame).blocks
    building = [index for index, block in enumerate(blocks[1:])
                if block.desc["huf_new"] or block.desc["ll_new"] or block.desc["ml_new"] or block.desc["of_new"]]
    assert building == list(TABLE_BLOCKS)
    assert sum(len(block.content) for block in blocks) == MAX_CONTENT
    assert all(len(block.content) <= MAX_CONTENT // 8 + 2 for block in blocks[1:])


def test_front_tables():
    case = [c for c in RATE if c.name == f"front_tables_{MAX_CONTENT // 1024}k"][0]
    blocks = decode_frame(case.frame).blocks
    building = [index for index, block in enumerate(blocks[1:]) if block.desc["huf_new"]]
    assert building == [0, 1, 2, 3]
    assert all(blocks[1 + index].fse[2].log == 6 for index in building)
    assert sum(len(block.content) for block in blocks) == MAX_CONTENT


def test_literal_matches():
    case = [c for c in RATE if c.name == f"literal_matches_{MAX_CONTENT // 1024}k"][0]
    blocks = decode_frame(case.frame).blocks
    assert len(blocks) == 2 and blocks[1].desc["huf_new"] and blocks[1].desc["four_streams"]
    assert len(blocks[1].sequences) == (MAX_CONTENT - 8) // 4
    assert all(ll == 1 and ml == 3 for ll, ml, _ in blocks[1].sequences)
    assert {value for _, _, value in blocks[1].sequences} == {1}
    last = case.spec.blocks[-1]
    assert {last.ll.mode, last.of.mode, last.ml.mode} == {"rle"}
    assert len(case.frame) < MAX_CONTENT // 4


# The latency bound of the log-9 length family rests on this structure: a raw block of 64 bytes,
# then no literals and at most (16,384 - 64) / 3 matches of 3 to 6 bytes, whose length codes
# have no extra bits, with a match length table of log 9.
LOG9 = {"rate case": [c for c in RATE if c.name == f"lengths_log9_{MAX_CONTENT // 1024}k"][0]}
LOG9.update((name, lengths_log9_case(**corner)) for name, corner in LENGTHS_LOG9_CORNERS.items())


@pytest.mark.parametrize("name", sorted(LOG9))
def test_lengths_log9(name):
    case = LOG9[name]
    assert libzstd(case.frame) == case.content
    blocks = decode_frame(case.frame).blocks
    assert [len(block.content) for block in blocks] == [64, MAX_CONTENT - 64]
    assert blocks[1].literals == b"" and blocks[1].fse[1].log == 9 and blocks[1].fse[2].log == 5
    sequences = blocks[1].sequences
    assert len(sequences) <= (MAX_CONTENT - 64) // 3
    assert all(ll == 0 and 3 <= ml <= 6 and 8 <= value <= 63 for ll, ml, value in sequences)
    assert all(ml in (3, 4) for _, ml, _ in sequences[:-2])
    _, _, narrow = rate_figures(case)
    if name in ("short", "long", "narrow", "wide", "offset_table"):
        assert narrow == 0.0

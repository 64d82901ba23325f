#!/usr/bin/env python3
import argparse
import os
import sys

try:
    import zmodel  # noqa: F401
except ImportError:
    sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import zstandard

from zmodel import Status, classify_transfer, expected_output, segments
from zmodel import families
from zmodel.encoder import HuffmanTable
from zmodel.families import LENGTHS_LOG9_CORNERS, rate_cases, rate_figures
from zmodel.generator import Case, Composer, short_cases

NOTE = "# written by scripts/gen_cases.py"
GENERATED = (".zst", ".exp", ".link", "manifest.txt")


# Short Huffman sections at every byte position of the literals section. The frame header is
# 6 to 15 bytes long: single segment or windowed, dictionary identifier field of zero in bytes,
# content size field in bytes.
HEADER_LAYOUTS = {
    6: (True, 0, 1), 7: (True, 1, 1), 8: (False, 2, 0), 9: (True, 0, 4), 10: (False, 0, 4),
    11: (True, 2, 4), 12: (False, 2, 4), 13: (True, 0, 8), 14: (False, 0, 8), 15: (False, 1, 8),
}


def with_dictionary_field(frame, single_segment, size):
    """Insert a dictionary identifier of zero, which a decoder must accept, after the window."""
    if not size:
        return frame
    flag = {1: 1, 2: 2, 4: 3}[size]
    at = 5 if single_segment else 6
    return frame[:4] + bytes([frame[4] | flag]) + frame[5:at] + bytes(size) + frame[at:]


def framed(composer, name, length):
    single_segment, dictionary, size_bytes = HEADER_LAYOUTS[length]
    case = composer.frame(name, single_segment=single_segment, size_bytes=size_bytes)
    case.frame = with_dictionary_field(case.frame, single_segment, dictionary)
    return case


def one_stream_frame(length, bits):
    """Blocks of 1 to 7 literals in one stream, codes of one length, direct weights."""
    name = f"one_stream_{bits}bit_h{length}"
    composer = Composer(name)
    symbols = list(range(1 << bits))
    table = HuffmanTable([1] * len(symbols))
    for count in range(1, 8):
        data = bytes(composer.rng.choices(symbols, k=count))
        composer.compressed(data, mode="compressed", tree="direct", table=table)
    return framed(composer, name, length)


def ten_bit_table(composer):
    """A one-bit code, so a stream's last pair reads a 10-bit second code from the zero bits
    past its start, and FSE-coded weights up to symbol 248."""
    short = [10, 8, 8] + [4] * 10 + [3] * 16
    symbols = composer.rng.sample(range(248), len(short) + 111) + [248]
    weights = [0] * 249
    for symbol, weight in zip(symbols, short + [1] * 112):
        weights[symbol] = weight
    table = HuffmanTable(weights)
    if table.max_bits != 10:
        raise SystemExit(f"longest code is {table.max_bits} bits, expected 10")
    return table, symbols[:len(short)]


def ending_in(composer, short, first, count, streams):
    """Literals whose every stream ends on the one-bit code."""
    data = bytearray(composer.rng.choices(short, k=count))
    if streams == 4:
        quarter = (count + 3) // 4
        for stream in range(1, 4):
            data[stream * quarter - 1] = first
    data[-1] = first
    return bytes(data)


def four_streams_frame(length):
    name = f"four_streams_ten_bit_h{length}"
    composer = Composer(name)
    table, short = ten_bit_table(composer)
    first = short[0]
    plan = (("compressed", 4, 10), ("treeless", 4, 13), ("treeless", 1, 3),
            ("compressed", 1, 1), ("treeless", 4, 15), ("compressed", 4, 17),
            ("treeless", 4, 7))
    for mode, streams, count in plan:
        data = ending_in(composer, short, first, count, streams)
        composer.compressed(data, mode=mode, streams=streams, tree="fse",
                            table=table if mode == "compressed" else None)

    # a single-segment window is the content size, which must hold the largest block
    composer.raw(composer.noise(96))
    return framed(composer, name, length)


# frames typed in whole
FIXED = {
    "one_stream_three_literals": "28b52ffd840803000000 3d000032c00080100a00 62f17dc2",
    "one_stream_seven_literals": "28b52ffd840807000000 3d000072c0008010aa00 418a0765",
    "four_streams_wrapped_pair":
        "28b52ffd0405350200ae000010003370 b4641a03799e657732b0e5888196e8db"
        " 4f99558b8108f398bdcaa94e08230965 ae1cb37550046b3501089cb418180fd5"
        " 1e020100030001002f3721040f030070 88ad60",
}


def fixed_case(name, text):
    frame = bytes.fromhex(text.replace(" ", ""))
    return Case(name, "valid", frame, libzstd(frame))


def jump_table_only_case():
    """Four streams of three literals and nothing after the jump table. The model ends it FORMAT
    on the empty streams, and libzstd refuses a four-stream section of under ten bytes."""
    count = 3
    tree = bytes([0x80, 0x10])
    jump = bytes(6)
    header = (2 | 1 << 2 | count << 4 | (len(tree) + len(jump)) << 14).to_bytes(3, "little")
    body = header + tree + jump + bytes(1)
    block = (1 | 2 << 1 | len(body) << 3).to_bytes(3, "little") + body
    frame = bytes.fromhex("28b52ffd0000") + block
    try:
        libzstd(frame)
    except zstandard.ZstdError:
        return Case("four_streams_jump_table_only", "corrupt", frame, b"")
    raise SystemExit("libzstd takes a four-stream section of six bytes")


def libzstd(frame):
    reader = zstandard.ZstdDecompressor().decompressobj()
    content = reader.decompress(frame)
    if not reader.eof or reader.unused_data:
        raise SystemExit("libzstd does not take the frame whole")
    return content


def short_huffman_cases():
    cases = []
    for length in HEADER_LAYOUTS:
        cases += [one_stream_frame(length, bits) for bits in range(1, 6)]
    cases += [four_streams_frame(length) for length in HEADER_LAYOUTS]
    for case in cases:
        if libzstd(case.frame) != case.content:
            raise SystemExit(f"{case.name}: libzstd does not give the intended content")
    cases += [fixed_case(name, text) for name, text in FIXED.items()]
    cases.append(jump_table_only_case())
    for tag, case in enumerate(cases):
        case.tag = tag
    return cases


def expected(case):
    if case.kind == "link-corrupt":
        transfer = classify_transfer(case.words)
        status = Status.LINK_LOST if transfer.framing_error else transfer.status
        return status, b"", segments(case.tag, status, b"")
    result = expected_output(case.tag, case.frame)
    return result.status, result.content, result.segments


def expected_lines(case, status, content, words, with_content=True):
    lines = [NOTE, "status %x %x %x" % (status, len(content), len(case.frame))]
    if with_content:
        lines += ["content " + content[i:i + 32].hex() for i in range(0, len(content), 32)]
    for index, segment in enumerate(words or []):
        lines.append("segment %x %x" % (index, len(segment)))
        lines += ["word %016x" % word for word in segment]
    return lines


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def clear(directory):
    os.makedirs(directory, exist_ok=True)
    for name in os.listdir(directory):
        if name.endswith(GENERATED):
            os.remove(os.path.join(directory, name))


def write_set(directory, cases, rate):
    clear(directory)
    manifest = [NOTE, "# the NAME.zst frame files are binary and written by the same script"]
    for case in cases:
        status, content, words = expected(case)
        if case.kind == "valid" and (status not in (Status.GOOD, Status.UNCHECKED)
                                     or content != case.content):
            raise SystemExit(f"{case.name}: model gives {status.name}, not the intended content")
        if case.kind != "valid" and status == Status.GOOD:
            raise SystemExit(f"{case.name}: corrupt case decodes with good status")

        with open(os.path.join(directory, case.name + ".zst"), "wb") as handle:
            handle.write(case.frame)
        write_lines(os.path.join(directory, case.name + ".exp"),
                    expected_lines(case, status, content, words, with_content=not rate))
        if case.words:
            write_lines(os.path.join(directory, case.name + ".link"),
                        [NOTE] + ["%08x" % word for word in case.words])

        line = f"{case.name} {case.tag} {case.kind} {status.name}"
        if rate:
            count, bits, narrow = rate_figures(case)
            line += f" {count} {bits:.2f} {narrow:.3f}"
        manifest.append(line)
    write_lines(os.path.join(directory, "manifest.txt"), manifest)


def redraw(directory, name, draw, corner=None):
    # Every rate case seeds its composer with its own name, so a draw number added to that seed
    # gives another frame of the same family under the same name. Draw 0 is the committed frame.
    if draw:
        families.Composer = lambda seed: Composer(f"{seed}/{draw}")
    picked = [case for case in rate_cases() if case.name == name]
    if not picked:
        raise SystemExit(f"no rate case {name}")

    # a corner keeps the case name, so the testbench and the rate checks take it as the case
    if corner:
        if not name.startswith("lengths_log9_"):
            raise SystemExit(f"{name} has no corners")
        tag = picked[0].tag
        picked = [families.lengths_log9_case(**LENGTHS_LOG9_CORNERS[corner])]
        picked[0].tag = tag

    # the testbench's stimulus writer also reads the short cases
    write_set(directory, short_cases(), rate=False)
    write_set(os.path.join(directory, "rate"), picked, rate=True)
    count, bits, narrow = rate_figures(picked[0])
    lengths = [sequence.match_length for block in picked[0].spec.blocks
               for sequence in block.sequences]
    print(f"{name} draw {draw}{f' corner {corner}' if corner else ''}: {count} sequences, "
          f"{lengths.count(3)} of 3 bytes, {lengths.count(4)} of 4 bytes, {bits:.2f} bits a "
          f"sequence, {narrow:.3f} pairable, in {directory}")


def main():
    committed = os.path.realpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..",
                                              "tests", "cases"))
    parser = argparse.ArgumentParser(description="Write the generated test frames and their "
                                     "expected results.")
    parser.add_argument("--out", default=committed)
    parser.add_argument("--case", help="write only this rate case, drawn again with --draw")
    parser.add_argument("--draw", type=int, default=0)
    parser.add_argument("--corner", choices=sorted(LENGTHS_LOG9_CORNERS),
                        help="write this corner of lengths_log9_16k in place of its frame")
    arguments = parser.parse_args()
    if (arguments.draw or arguments.corner) and not arguments.case:
        parser.error("--draw and --corner need --case")

    if arguments.case:
        if os.path.realpath(arguments.out).startswith(committed):
            raise SystemExit("a drawn case must not go into the committed cases")
        redraw(arguments.out, arguments.case, arguments.draw, arguments.corner)
        return

    short = short_cases()
    write_set(arguments.out, short, rate=False)
    rate = rate_cases()
    write_set(os.path.join(arguments.out, "rate"), rate, rate=True)
    huffman = short_huffman_cases()
    write_set(os.path.join(arguments.out, "short_huffman"), huffman, rate=False)
    print(f"{len(short)} short cases, {len(rate)} rate cases and {len(huffman)} short Huffman "
          f"cases in {arguments.out}")


if __name__ == "__main__":
    main()

import os

from .decoder import decode_frame
from .fse import LITERAL_LENGTH, MATCH_LENGTH, OFFSET
from .huffman import MAX_BITS

FILES = ("frame.hex", "desc.txt", "huf.txt", "fse.txt", "lit.txt", "seq.txt", "content.txt",
         "status.txt")


def _line(keyword, *fields):
    return " ".join([keyword] + ["%x" % int(value) for value in fields])


def descriptor_line(index, desc):
    return _line("desc", index, desc["last"], desc["lit_mode"], desc["lit_count"],
                 desc["rle_byte"], desc["four_streams"], *desc["stream_start"],
                 *desc["stream_end"], desc["huf_new"], desc["seq_count"], desc["seq_start"],
                 desc["seq_end"], desc["ll_new"], desc["ml_new"], desc["of_new"],
                 desc["error"])


def frame_words(frame):
    padded = bytes(frame).ljust((len(frame) + 3) // 4 * 4, b"\0")
    return [int.from_bytes(padded[i:i + 4], "little") for i in range(0, len(padded), 4)]


def trace_records(frame, tag=0, epoch=0):
    """Vector file contents for one frame, as a dict of file name to lines."""
    result = decode_frame(frame)
    files = {name: [] for name in FILES}
    files["frame.hex"] = ["%08x" % word for word in frame_words(frame)]

    start = result.frame_start
    files["desc.txt"].append(_line("frame_start", tag, epoch, start["has_checksum"],
                                   start["has_content_size"], start["content_size"]))
    for block in result.blocks:
        index = block.index
        files["desc.txt"].append(descriptor_line(index, block.desc))
        if block.desc["error"]:
            continue

        if block.huf is not None:
            table = block.huf
            files["huf.txt"].append(_line("huf_param", index, table.max_bits,
                                          *table.start[1:MAX_BITS + 1],
                                          *table.rank[1:MAX_BITS + 1]))
            for rank, symbol in enumerate(table.symbols):
                files["huf.txt"].append(_line("huf_sym", index, rank, symbol))

        for kind in (LITERAL_LENGTH, MATCH_LENGTH, OFFSET):
            table = block.fse.get(kind)
            if table is None:
                continue
            files["fse.txt"].append(_line("fse_param", index, kind, table.log,
                                          len(table.entries)))
            for state, (symbol, bits, base) in enumerate(table.entries):
                files["fse.txt"].append(_line("fse_entry", index, kind, state, symbol, bits,
                                              base))

        files["lit.txt"].extend(_line("lit", index, byte) for byte in block.literals)
        files["lit.txt"].append(_line("lit_end", index, len(block.literals), block.lit_error))
        files["seq.txt"].extend(_line("seq", index, *sequence) for sequence in block.sequences)
        files["seq.txt"].append(_line("seq_end", index, len(block.sequences), block.seq_error))
        if block.executed:
            files["content.txt"].extend(_line("content", index, byte) for byte in block.content)
            files["content.txt"].append(_line("block_end", index, len(block.content),
                                              block.status))

    end = result.frame_end
    files["desc.txt"].append(_line("frame_end", end["checksum"], end["error"]))
    files["status.txt"].append(_line("status", result.status, len(result.content),
                                     len(frame)))
    return files, result


def write_trace(frame, directory, tag=0, epoch=0):
    files, result = trace_records(frame, tag, epoch)
    os.makedirs(directory, exist_ok=True)
    for name, lines in files.items():
        with open(os.path.join(directory, name), "w") as handle:
            handle.write("".join(line + "\n" for line in lines))
    return result

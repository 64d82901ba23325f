#!/usr/bin/env python3
"""Write the command file of the engine smoke testbench."""
import argparse
import os
import random
import sys

import zstandard

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from zmodel.decoder import Status  # noqa: E402
from zmodel.link import expected_output, segments  # noqa: E402
from zmodel.trace import frame_words  # noqa: E402

PAGES = 12
MAX_FRAME_BYTES = 12288
PAGE_BYTES = 2048
FRAME_PAGES = 6
UNUSED_PAGE = 15
LETTERS = b"etaoinshrdlcumwfgypbvkjxqz"


class Script:
    def __init__(self):
        self.lines = []
        self.next_page = 0

    def emit(self, *fields):
        self.lines.append(" ".join(str(field) if isinstance(field, str) else "%x" % field
                                   for field in fields))

    def drain(self):
        self.emit("drain")
        self.next_page = 0

    def fits(self, length):
        return self.next_page + (length + PAGE_BYTES - 1) // PAGE_BYTES <= PAGES

    def pages_for(self, length):
        count = (length + PAGE_BYTES - 1) // PAGE_BYTES
        if not self.fits(length):
            raise SystemExit("frames between two drains need more than %d pages" % PAGES)
        pages = list(range(self.next_page, self.next_page + count))
        self.next_page += count
        return pages

    def load(self, frame, pages):
        for index, word in enumerate(frame_words(frame)):
            byte = 4 * index
            address = (pages[byte // PAGE_BYTES] << 9) | ((byte >> 2) & 511)
            self.emit("load", address, word)

    def push(self, tag, length, pages, epoch=0):
        listed = pages + [UNUSED_PAGE] * (FRAME_PAGES - len(pages))
        self.emit("push", tag, length, *listed, int(Status.GOOD), epoch)

    def frame(self, tag, frame, epoch=0, expect=True):
        """Load a frame, push its descriptor and queue its expected words."""
        pages = self.pages_for(len(frame))
        self.load(frame, pages)
        self.push(tag, len(frame), pages, epoch)
        result = expected_output(tag, frame, epoch=epoch)
        if result.segments is None:
            raise SystemExit("tag %d: model status %s has no defined segments"
                             % (tag, result.status.name))
        if expect:
            self.expect(result.segments, tag, result.status)
        return result

    def link_status(self, tag, status, epoch=0):
        listed = [UNUSED_PAGE] * FRAME_PAGES
        self.emit("push", tag, 0, *listed, int(status), epoch)
        self.expect(segments(tag, status, b"", epoch), tag, status)

    def case(self, tag, frame, status):
        """A frame whose error ending defines only the status of its last segment."""
        if len(frame) > MAX_FRAME_BYTES:
            self.link_status(tag, Status.OVERSIZE)
            return Status.OVERSIZE
        result = expected_output(tag, frame)
        if result.segments is not None:
            self.frame(tag, frame)
            return result.status
        pages = self.pages_for(len(frame))
        self.load(frame, pages)
        self.push(tag, len(frame), pages)
        self.emit("skip", tag, int(result.status))
        self.emit("done", tag, int(result.status))
        return result.status

    def expect(self, segment_list, tag, status):
        # the CRC word is added by the merge, after the output FIFO
        for segment in segment_list:
            for word in segment[:-1]:
                self.emit("word", word)
        self.emit("done", tag, int(status))


def text(rng, length):
    words = [bytes(rng.choices(LETTERS, k=rng.randint(2, 9))) for _ in range(300)]
    content = bytearray()
    while len(content) < length:
        content += rng.choice(words) + b" "
    return bytes(content[:length])


def compress(content, level, checksum=True, content_size=True):
    parameters = zstandard.ZstdCompressionParameters.from_level(
        level, write_checksum=checksum, write_content_size=content_size)
    return zstandard.ZstdCompressor(compression_params=parameters).compress(content)


def run_cases(script, folder, alone=False):
    """Every frame case of the manifest, in page groups or one at a time, with the manifest
    status checked."""
    with open(os.path.join(folder, "manifest.txt")) as handle:
        entries = [line.split()[:4] for line in handle if line.strip() and not line.startswith("#")]
    count = 0
    for name, tag, kind, status in entries:
        if kind not in ("valid", "corrupt"):
            continue
        with open(os.path.join(folder, name + ".zst"), "rb") as handle:
            frame = handle.read()
        if alone or (len(frame) <= MAX_FRAME_BYTES and not script.fits(len(frame))):
            script.drain()
        result = script.case(int(tag), frame, Status[status])
        if result != Status[status]:
            raise SystemExit("%s: model gives %s, manifest %s" % (name, result.name, status))
        count += 1
    if count == 0:
        raise SystemExit("%s: no frame cases in the manifest" % folder)
    script.drain()
    script.emit("end")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output")
    parser.add_argument("--cases", help="run the frame cases of this folder instead")
    parser.add_argument("--alone", action="store_true", help="one case at a time, for timing")
    arguments = parser.parse_args()

    rng = random.Random(20)
    script = Script()

    if arguments.cases:
        run_cases(script, arguments.cases, arguments.alone)
        write(script, arguments.output)
        return

    # normal frames of each block kind, and a frame with a link status
    script.frame(5, compress(text(rng, 3000), 3))
    script.frame(6, compress(b"block of repeated words " * 60, 1, checksum=False))
    script.frame(7, compress(rng.randbytes(4100), 3))
    script.link_status(8, Status.LINK_CRC)
    script.frame(9, compress(bytes([0x5A]) * 5000, 19))
    script.frame(10, compress(text(rng, 16384), 9))
    script.drain()

    # epoch step in the middle of the first segment of one frame, with a second behind it
    script.frame(11, compress(text(rng, 16000), 3), expect=False)
    script.frame(12, compress(text(rng, 2000), 3), expect=False)
    script.emit("epoch", 1, 600)
    script.emit("quiet", 4000)
    script.drain()
    script.frame(13, compress(text(rng, 5000), 3, checksum=False), epoch=1)
    script.drain()

    # a hung sequence stream, then the frame queued behind it
    script.frame(14, compress(text(rng, 6000), 3), epoch=1, expect=False)
    script.expect(segments(14, Status.WATCHDOG, b"", 1), 14, Status.WATCHDOG)
    script.frame(15, compress(text(rng, 3000), 3), epoch=1)
    script.emit("hang")
    script.drain()
    script.emit("end")

    write(script, arguments.output)


def write(script, path):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        handle.write("".join(line + "\n" for line in script.lines))


if __name__ == "__main__":
    main()

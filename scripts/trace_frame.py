#!/usr/bin/env python3
import argparse
import os
import sys

try:
    from zmodel.trace import write_trace
except ImportError:
    sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
    from zmodel.trace import write_trace


def main():
    parser = argparse.ArgumentParser(description="Write testbench vector files for one frame.")
    parser.add_argument("frame", help="Zstandard frame file")
    parser.add_argument("outdir", help="directory for the vector files")
    parser.add_argument("--tag", type=int, default=0)
    parser.add_argument("--epoch", type=int, default=0)
    arguments = parser.parse_args()

    with open(arguments.frame, "rb") as handle:
        frame = handle.read()
    if not frame:
        sys.exit("%s: empty file" % arguments.frame)
    result = write_trace(frame, arguments.outdir, arguments.tag, arguments.epoch)
    print("%s: %s, %d blocks, %d content bytes%s" % (
        arguments.frame, result.status.name, len(result.blocks), len(result.content),
        " (%s)" % result.reason if result.reason else ""))


if __name__ == "__main__":
    main()

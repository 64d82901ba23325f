#!/usr/bin/env python3
import argparse
import os
import sys

try:
    import zmodel  # noqa: F401
except ImportError:
    sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

from zmodel import Status, classify_transfer, expected_output, segments
from zmodel import families
from zmodel.families import rate_cases, rate_figures
from zmodel.generator import Composer, short_cases

NOTE = "# written by scripts/gen_cases.py"
GENERATED = (".zst", ".exp", ".link", "manifest.txt")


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


def redraw(directory, name, draw):
    # Every rate case seeds its composer with its own name, so a draw number added to that seed
    # gives another frame of the same family under the same name. Draw 0 is the committed frame.
    if draw:
        families.Composer = lambda seed: Composer(f"{seed}/{draw}")
    picked = [case for case in rate_cases() if case.name == name]
    if not picked:
        raise SystemExit(f"no rate case {name}")

    # the testbench's stimulus writer also reads the short cases
    write_set(directory, short_cases(), rate=False)
    write_set(os.path.join(directory, "rate"), picked, rate=True)
    count, bits, narrow = rate_figures(picked[0])
    print(f"{name} draw {draw}: {count} sequences, {bits:.2f} bits a sequence, "
          f"{narrow:.3f} pairable, in {directory}")


def main():
    committed = os.path.realpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..",
                                              "tests", "cases"))
    parser = argparse.ArgumentParser(description="Write the generated test frames and their "
                                     "expected results.")
    parser.add_argument("--out", default=committed)
    parser.add_argument("--case", help="write only this rate case, drawn again with --draw")
    parser.add_argument("--draw", type=int, default=0)
    arguments = parser.parse_args()
    if arguments.draw and not arguments.case:
        parser.error("--draw needs --case")

    if arguments.case:
        if os.path.realpath(arguments.out).startswith(committed):
            raise SystemExit("a drawn case must not go into the committed cases")
        redraw(arguments.out, arguments.case, arguments.draw)
        return

    short = short_cases()
    write_set(arguments.out, short, rate=False)
    rate = rate_cases()
    write_set(os.path.join(arguments.out, "rate"), rate, rate=True)
    print(f"{len(short)} short cases and {len(rate)} rate cases in {arguments.out}")


if __name__ == "__main__":
    main()

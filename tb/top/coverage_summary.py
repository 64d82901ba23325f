#!/usr/bin/env python3
"""Sum the line coverage of rtl/ from a verilator_coverage info file."""
import argparse
import os
import sys


def read_info(path):
    lines = {}
    source = None
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("SF:"):
                source = os.path.normpath(line[3:])
                lines.setdefault(source, {})
            elif line.startswith("DA:") and source is not None:
                number, count = line[3:].split(",")[:2]
                hits = lines[source]
                hits[int(number)] = max(hits.get(int(number), 0), int(count))
            elif line == "end_of_record":
                source = None
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("info")
    parser.add_argument("summary")
    parser.add_argument("--under", default="rtl")
    parser.add_argument("sources", nargs="*", help="design files, listed when they hold no line")
    arguments = parser.parse_args()

    lines = read_info(arguments.info)
    rows = []
    for source in sorted(lines):
        parts = source.split(os.sep)
        if arguments.under not in parts:
            continue
        name = os.sep.join(parts[parts.index(arguments.under):])
        hits = lines[source]
        covered = sum(1 for count in hits.values() if count > 0)
        rows.append((name, covered, len(hits)))
    if not rows:
        sys.exit("no %s/ source in %s" % (arguments.under, arguments.info))

    # packages and files outside the elaborated design carry no line points
    listed = {row[0] for row in rows}
    absent = sorted(os.path.normpath(source) for source in arguments.sources
                    if os.path.normpath(source) not in listed)

    covered = sum(row[1] for row in rows)
    total = sum(row[2] for row in rows)
    width = max(len(name) for name in [row[0] for row in rows] + absent)
    text = ["%-*s  %7s  %7s  %6s" % (width, "file", "covered", "lines", "share")]
    for name, hit, count in rows:
        text.append("%-*s  %7d  %7d  %5.1f%%" % (width, name, hit, count, 100.0 * hit / count))
    text.append("%-*s  %7d  %7d  %5.1f%%" % (width, "total", covered, total, 100.0 * covered / total))
    for name in absent:
        text.append("%-*s  no line points (package, or not in the elaborated design)" % (width, name))
    with open(arguments.summary, "w") as handle:
        handle.write("\n".join(text) + "\n")
    print("tb-top-coverage: %d of %d rtl lines, %.1f%%" % (covered, total, 100.0 * covered / total))


if __name__ == "__main__":
    main()

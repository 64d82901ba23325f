#!/usr/bin/env python3
"""Fail a nextpnr log whose device utilisation uses more of a resource than the device has."""
import re
import sys

LINE = re.compile(r"^Info:\s+([A-Za-z0-9_]+):\s+(\d+)/\s*(\d+)\s+(\d+)%\s*$")
END = re.compile(r"^Info:\s*$")


def check(text):
    lines = text.splitlines()
    starts = [index for index, line in enumerate(lines) if "Device utilisation:" in line]
    if not starts:
        return ["no device utilisation section"], []
    problems, rows = [], []
    for line in lines[starts[-1] + 1:]:
        if END.match(line) or not line.strip():
            break
        match = LINE.match(line)
        if not match:
            problems.append(f"unparsed utilisation line: {line.strip()}")
            continue
        name, used, available = match.group(1), int(match.group(2)), int(match.group(3))
        rows.append((name, used, available))

        # nextpnr rounds the share down, so the counts are compared, not the percentage
        if used > available:
            problems.append(f"{name} {used:,} used of {available:,}")
    if not rows and not problems:
        problems.append("empty device utilisation section")
    return problems, rows


def selftest():
    head = "Info: Device utilisation:\n"
    tail = "Info: \n"
    cases = [
        ("fits", "Info: \t        TRELLIS_COMB: 82294/83640    98%\n", True),
        ("full", "Info: \t        TRELLIS_COMB: 83640/83640   100%\n", True),
        ("over", "Info: \t        TRELLIS_COMB: 84187/83640   100%\n", False),
        ("unparsed", "Info: \t        TRELLIS_COMB: many\n", False),
    ]
    wrong = 0
    for name, body, fits in cases:
        problems, _ = check(head + body + tail)
        if (not problems) != fits:
            print(f"check_utilisation selftest: case {name} judged {'over' if problems else 'within'} the device")
            wrong += 1
    problems, _ = check("Info: Program finished normally.\n")
    if not problems:
        print("check_utilisation selftest: a log without the section passed")
        wrong += 1
    if wrong:
        return 1
    print("check_utilisation selftest: 84,187 of 83,640 and an unparsed line fail, 83,640 of 83,640 passes")
    return 0


def main():
    if sys.argv[1:] == ["--selftest"]:
        return selftest()
    if len(sys.argv) != 2:
        print("usage: check_utilisation.py PNR_LOG | --selftest")
        return 2
    try:
        text = open(sys.argv[1], errors="replace").read()
    except OSError as error:
        print(f"check_utilisation: cannot read {sys.argv[1]}: {error}")
        return 1
    problems, rows = check(text)
    for problem in problems:
        print(f"check_utilisation: {problem}")
    if problems:
        return 1
    print(f"check_utilisation: {len(rows)} resources within the device")
    return 0


if __name__ == "__main__":
    sys.exit(main())

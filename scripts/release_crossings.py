#!/usr/bin/env python3
"""Check the routed delay of every bounded clock crossing of the clock plan."""

import argparse
import re
import sys
from pathlib import Path

from crossing_table import crossing_rows

MAX_DELAY = re.compile(r"^Info: Max delay +(?:(posedge|negedge) +(\S+)|<async>) +-> +"
                       r"(?:(posedge|negedge) +(\S+)|<async>) *: +([0-9.]+) ns$")
CLOCK = re.compile(r"``([a-z_]+)``")


def read_plan(path):
    """Rows of the crossing table in the chapter "Clock crossings" that carry a bound."""
    try:
        rows = crossing_rows(Path(path).read_text())
    except ValueError as error:
        sys.exit(f"{path}: {error}")

    crossings = []
    for cells in rows:
        if len(cells) != 7:
            sys.exit(f"{path}: crossing row {cells[0]} has {len(cells)} cells, 7 expected")
        number, source, target, _, _, mechanism, bound = cells
        if bound.strip() == "none":
            continue
        value = re.match(r"([0-9.]+)", bound)
        sources, targets = CLOCK.findall(source), CLOCK.findall(target)
        if not value or len(sources) != 1 or len(targets) != 1:
            sys.exit(f"{path}: crossing {number} has a bound but not one clock each way")
        pairs = [(sources[0], targets[0])]
        if "both ways" in mechanism:
            pairs.append((targets[0], sources[0]))
        crossings.append((int(number), pairs, float(value.group(1))))
    return crossings


def clock_name(net, names):
    """nextpnr names a promoted clock $glbnet$NET, and an input clock NET$TRELLIS_IO_IN."""
    net = net.removeprefix("$glbnet$").removesuffix("$TRELLIS_IO_IN")
    return names.get(net, net.split(".")[-1])


def read_delays(path, names, known):
    """Largest routed delay of each clock pair, from the last report after routing."""
    log = Path(path).read_text(errors="replace")
    if "Info: Routing complete" not in log:
        return None, ["routing did not complete"]
    routed = log.split("Info: Routing complete")[-1]
    delays, problems = {}, []
    for line in routed.splitlines():
        if "Max delay" not in line:
            continue
        match = MAX_DELAY.match(line.strip())
        if not match:
            problems.append(f"unparsed line: {line.strip()}")
            continue
        _, source, _, target, delay = match.groups()
        if source is None or target is None:
            continue
        pair = (clock_name(source, names), clock_name(target, names))
        for net, clock in zip((source, target), pair):
            if clock not in known:
                problems.append(f"clock net {net} is not a clock of the plan: {line.strip()}")
        delays[pair] = max(delays.get(pair, 0.0), float(delay))
    return delays, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="nextpnr log of a routed run")
    parser.add_argument("--plan", default="doc/clocks.rst")
    parser.add_argument("--net", action="append", default=[], metavar="NET=CLOCK",
                        help="clock of a net whose name is not the clock's own")
    parser.add_argument("--only", default="",
                        help="comma-separated crossing numbers, for a log of part of the design")
    arguments = parser.parse_args()

    crossings = read_plan(arguments.plan)
    if arguments.only:
        wanted = {int(number) for number in arguments.only.split(",")}
        crossings = [crossing for crossing in crossings if crossing[0] in wanted]
    names = dict(item.split("=", 1) for item in arguments.net)
    known = {clock for _, pairs, _ in crossings for pair in pairs for clock in pair}
    known |= set(re.findall(r"^``([a-z_]+)`` +[0-9]+ MHz", Path(arguments.plan).read_text(), re.M))

    delays, problems = read_delays(arguments.log, names, known)
    for problem in problems:
        print(f"FAIL {problem}")
    failed = len(problems)
    if delays is not None:
        for number, pairs, bound in crossings:
            for source, target in pairs:
                delay = delays.get((source, target))
                if delay is None:
                    verdict, text = "FAIL", "no Max delay line"
                else:
                    verdict = "pass" if delay < bound else "FAIL"
                    text = f"{delay:.2f} ns against {bound:.1f} ns"
                failed += verdict == "FAIL"
                print(f"{verdict} crossing {number} {source} -> {target}: {text}")
    print(f"crossings: {'met' if failed == 0 else f'{failed} failed'}")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Print the Fmax, resource use and critical path of one nextpnr run.

Exits non-zero when the log has no Fmax line for a clock, so a run that crashed,
was cut short or was never made cannot pass.
"""
import json
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: fmax.py PNR_LOG REPORT_JSON TARGET_MHZ")
    log_path, report_path, target = sys.argv[1], sys.argv[2], float(sys.argv[3])

    try:
        log = open(log_path).read()
    except OSError as error:
        sys.exit("fmax: cannot read %s: %s" % (log_path, error))

    # the last block of Fmax lines is the one after routing
    found = re.findall(r"Max frequency for clock\s+'([^']+)'\s*: ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)", log)
    if not found:
        sys.exit("fmax: no Fmax line for any clock in %s" % log_path)
    clocks = {}
    for clock, mhz, verdict, constraint in found:
        clocks[clock] = (float(mhz), verdict, float(constraint))
    for clock, (mhz, verdict, constraint) in sorted(clocks.items()):
        print("Fmax %s: %.2f MHz against %.2f MHz (%s)" % (clock, mhz, constraint, verdict))

    try:
        report = json.load(open(report_path))
    except (OSError, ValueError) as error:
        sys.exit("fmax: cannot read %s: %s" % (report_path, error))
    for cell in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "CCU2C"):
        use = report.get("utilization", {}).get(cell)
        if use is not None:
            print("%-13s %6d of %6d" % (cell, use["used"], use["available"]))

    for path in report.get("critical_paths", []):
        steps = path.get("path", [])
        total = sum(step.get("delay", 0.0) for step in steps)
        print("critical path %s -> %s: %.2f ns, %d steps" % (path.get("from"), path.get("to"), total, len(steps)))
        for step in steps:
            if step.get("type") == "logic" or step is steps[-1]:
                print("  %-8s %6.2f ns  %s" % (step.get("type"), step.get("delay", 0.0), step.get("to", {}).get("cell", "")))

    if min(mhz for mhz, _, _ in clocks.values()) < target:
        print("fmax: below the %.2f MHz target" % target)


if __name__ == "__main__":
    main()

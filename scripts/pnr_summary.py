#!/usr/bin/env python3
"""Summarize the place-and-route runs of several seeds and judge them."""

import argparse
import json
import re
import sys
from pathlib import Path

# nextpnr pads clock names into columns
FMAX = re.compile(r"Max frequency for clock +'([^']+)' *: ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")
CROSSING = re.compile(r"Max delay (posedge|negedge) +(\S+) +-> +(posedge|negedge) +(\S+) *: +([0-9.]+) ns")
HOLD = re.compile(r"(\d+) Hold/min time violations")
CELLS = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "EHXPLLL", "TRELLIS_IO")


def read_seed(folder):
    log_path = folder / "pnr.log"
    if not log_path.exists():
        return {"error": f"no log in {folder}"}
    log = log_path.read_text(errors="replace")
    result = {"clocks": {}, "crossings": {}, "hold": None, "utilization": {}, "error": None}

    # the last Fmax block is the one after routing
    blocks = log.split("Info: Routing complete")
    routed = blocks[-1] if len(blocks) > 1 else None
    if routed is None:
        result["error"] = "routing did not complete"
        routed = log
    for clock, mhz, verdict, constraint in FMAX.findall(routed):
        result["clocks"][clock] = (float(mhz), verdict, float(constraint))
    for _, source, _, target, delay in CROSSING.findall(routed):
        result["crossings"][(source, target)] = float(delay)
    hold = HOLD.findall(routed)
    result["hold"] = int(hold[-1]) if hold else 0
    if not result["clocks"] and result["error"] is None:
        result["error"] = "no Fmax line after routing"

    report_path = folder / "report.json"
    if report_path.exists():
        report = json.loads(report_path.read_text())
        for cell in CELLS:
            use = report.get("utilization", {}).get(cell)
            if use:
                result["utilization"][cell] = (use["used"], use["available"])
    elif result["error"] is None:
        result["error"] = "no report.json"
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build")
    parser.add_argument("seeds", nargs="+")
    parser.add_argument("--crossing-limit", type=float, default=8.0,
                        help="largest routed delay of a clock crossing, in ns")
    args = parser.parse_args()

    meets = {}
    for seed in args.seeds:
        result = read_seed(Path(args.build) / f"seed{seed}")
        print(f"seed {seed}")
        if result["error"]:
            print(f"  FAIL: {result['error']}")
        for clock, (mhz, verdict, constraint) in sorted(result.get("clocks", {}).items()):
            print(f"  {clock:<40} {mhz:8.2f} MHz against {constraint:7.2f} MHz  {verdict}")
        print(f"  hold/min violations: {result.get('hold')}")
        long_crossings = 0
        for (source, target), delay in sorted(result.get("crossings", {}).items()):
            flag = "" if delay < args.crossing_limit else "  over the limit"
            long_crossings += bool(flag)
            print(f"  crossing {source} -> {target}: {delay:.2f} ns{flag}")
        for cell, (used, available) in result.get("utilization", {}).items():
            print(f"  {cell:<13} {used:6d} of {available:6d}")
        meets[seed] = (result["error"] is None and result["clocks"]
                       and all(verdict == "PASS" for _, verdict, _ in result["clocks"].values())
                       and result["hold"] == 0 and long_crossings == 0)
        print(f"  meets every clock, hold and crossing bound: {'yes' if meets[seed] else 'no'}")

    committed, others = args.seeds[0], args.seeds[1:]
    verdict = meets[committed] and any(meets[seed] for seed in others)
    print(f"release rule (committed seed {committed} and one other meet): {'met' if verdict else 'NOT met'}")
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())

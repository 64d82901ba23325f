#!/usr/bin/env python3
"""Fail when the seed summary has dropped a clock or crossing line of a routed log."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import pnr_summary  # noqa: E402

# nextpnr pads the clock names into columns, so the separators are taken as any run of spaces
FMAX = re.compile(r"Max frequency for clock +'[^']+' *: +[0-9.]+ MHz")
CROSSING = re.compile(r"Max delay +(posedge|negedge) +\S+ +-> +(posedge|negedge) +\S+ *: +[0-9.]+ ns")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build")
    parser.add_argument("seeds", nargs="+")
    arguments = parser.parse_args()

    failed = 0
    for seed in arguments.seeds:
        folder = Path(arguments.build) / f"seed{seed}"
        result = pnr_summary.read_seed(folder)
        if result.get("error"):
            print(f"seed {seed}: FAIL, {result['error']}")
            failed += 1
            continue
        routed = (folder / "pnr.log").read_text(errors="replace").split("Info: Routing complete")[-1]
        clocks, crossings = len(FMAX.findall(routed)), len(CROSSING.findall(routed))
        read = (len(result["clocks"]), len(result["crossings"]))
        verdict = "pass" if read == (clocks, crossings) else "FAIL"
        failed += verdict == "FAIL"
        print(f"seed {seed}: {verdict}, summary read {read[0]} of {clocks} clock lines "
              f"and {read[1]} of {crossings} crossing lines")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())

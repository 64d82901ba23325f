#!/usr/bin/env python3
"""Judge the line coverage of rtl/ from the summary of the top-level testbench."""

import argparse
import re
import sys
from pathlib import Path

TOTAL = re.compile(r"^total +(\d+) +(\d+) +([0-9.]+)%$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("summary", help="coverage_summary.txt of tb-top-coverage")
    parser.add_argument("--floor", type=float, default=90.0, help="least share of lines, in percent")
    arguments = parser.parse_args()

    path = Path(arguments.summary)
    if not path.is_file():
        print(f"coverage: FAIL, no summary at {path}")
        return 1
    totals = [TOTAL.match(line.strip()) for line in path.read_text().splitlines()]
    totals = [match for match in totals if match]
    if len(totals) != 1:
        print(f"coverage: FAIL, {len(totals)} total rows in {path}, one expected")
        return 1

    covered, lines = int(totals[0].group(1)), int(totals[0].group(2))
    if lines == 0:
        print(f"coverage: FAIL, no line points in {path}")
        return 1

    # the printed share is rounded, so the verdict is taken from the counts
    share = 100.0 * covered / lines
    verdict = "pass" if share >= arguments.floor else "FAIL"
    print(f"coverage: {verdict}, {covered} of {lines} rtl lines, {share:.1f}% against {arguments.floor:.0f}%")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())

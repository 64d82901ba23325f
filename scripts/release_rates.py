#!/usr/bin/env python3
"""Compare the measured engine and FSE rates with the required rates of the specification."""

import argparse
import re
import sys
from pathlib import Path

# 1,000 MB/s outbound over three engines at 75 MHz
ENGINE_BYTES = 1000.0 / 3 / 75

FAMILIES = {
    "of_codes_8_11": "offset codes 8 to 11 equal",
    "of_codes_4_7": "offset codes 4 to 7",
    "of_eight_codes": "eight equal codes",
    "of_fifteen_codes": "fifteen log-uniform codes",
    "of_uniform_history": "offsets uniform over the history",
    "of_worst_case": "44% on width-5 states",
    "of_predefined": "offsets predefined, 5 to 60",
    "lengths_predefined": "lengths predefined",
    "literals_4bit": "literal-only, 4-bit codes",
}

ENGINE_LINE = re.compile(r"^timing tag (\d+): (\d+) bytes, (\d+) cycles from job, (\d+) from the first byte")
FSE_LINE = re.compile(r"^rate \S+ block (\d+): (\d+) sequences in (\d+) cycles$")


def read_required(path):
    """Family title and required rate of each row of the table in "Rate families"."""
    text = Path(path).read_text()
    start = text.find("\nRate families\n")
    end = text.find("\nLiteral-only blocks\n", start)
    if start < 0 or end < 0:
        sys.exit(f"{path}: no section \"Rate families\"")
    rows = []
    for line in text[start:end].splitlines():
        stripped = line.strip()
        if stripped.startswith("* - "):
            rows.append([stripped[4:]])
        elif stripped.startswith("- ") and rows:
            rows[-1].append(stripped[2:])
    required = {}
    for cells in rows[1:]:
        value = re.fullmatch(r"([0-9.]+)", cells[2])
        if value:
            required[cells[0]] = float(value.group(1))
    if not required:
        sys.exit(f"{path}: no required rate in the rate family table")
    return required


def read_manifest(path):
    cases = {}
    for line in Path(path).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        name, tag, _, _, sequences = line.split()[:5]
        cases[name] = (int(tag), int(sequences))
    return cases


def family_row(name, required):
    match = re.fullmatch(r"(.+)_(4|16)k", name)
    if not match or match.group(1) not in FAMILIES:
        return None
    title = f"{FAMILIES[match.group(1)]}, {match.group(2)} KB"
    rows = [row for row in required if row == title or row.startswith(title + " (")]
    return rows[0] if len(rows) == 1 else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spec", default="doc/specification.rst")
    parser.add_argument("--manifest", default="tests/cases/rate/manifest.txt")
    parser.add_argument("--engine", required=True, help="log of engine-rate-sim")
    parser.add_argument("--fse", required=True, help="folder of fse_tb logs named NAME.grantG.log")
    parser.add_argument("--grants", default="100,56")
    arguments = parser.parse_args()

    required = read_required(arguments.spec)
    cases = read_manifest(arguments.manifest)
    problems, misses = [], []

    engine = {}
    engine_path = Path(arguments.engine)
    if engine_path.is_file():
        for line in engine_path.read_text().splitlines():
            match = ENGINE_LINE.match(line)
            if match:
                tag, size, _, cycles = (int(group) for group in match.groups())
                engine[tag] = (size, cycles)
    else:
        problems.append(f"no engine rate log at {engine_path}")

    print(f"{'case':<26} {'required':>9} {'engine B/cycle':>15} {'required B':>11}"
          + "".join(f" {'seq/cycle at ' + grant + '%':>19}" for grant in arguments.grants.split(",")))
    for name, (tag, sequences) in sorted(cases.items(), key=lambda item: item[1][0]):
        row = family_row(name, required)
        if row is None:
            problems.append(f"{name}: no row of the rate family table")
            continue
        target = required[row]
        literal_only = sequences == 0

        # the sequence families need their sequence rate in bytes, up to the engine's share of the link
        if tag not in engine:
            problems.append(f"{name}: no timing line for tag {tag} in the engine log")
            bytes_text, needed_text = "missing", "-"
        else:
            size, cycles = engine[tag]
            rate = size / cycles
            needed = target if literal_only else min(ENGINE_BYTES, target * size / sequences)
            bytes_text, needed_text = f"{rate:.2f}", f"{needed:.2f}"
            if rate < needed:
                misses.append(f"{name}: engine {rate:.2f} B/cycle against {needed:.2f}")

        columns = []
        for grant in arguments.grants.split(","):
            if literal_only:
                columns.append("-")
                continue
            log = Path(arguments.fse) / f"{name}.grant{grant}.log"
            blocks = []
            if log.is_file():
                text = log.read_text()
                blocks = [FSE_LINE.match(line) for line in text.splitlines()]
                blocks = [match for match in blocks if match]
                if not re.search(r"^PASS ", text, re.M):
                    problems.append(f"{name}: fse_tb did not pass at grant {grant}")
            if not blocks:
                problems.append(f"{name}: no FSE rate line at grant {grant}")
                columns.append("missing")
                continue
            decoded = sum(int(match.group(2)) for match in blocks)
            cycles = sum(int(match.group(3)) for match in blocks)
            rate = decoded / cycles
            columns.append(f"{rate:.2f}")
            if rate < target:
                misses.append(f"{name}: FSE {rate:.2f} sequences a cycle at grant {grant}% against {target:.2f}")

        print(f"{name:<26} {target:>9.2f} {bytes_text:>15} {needed_text:>11}"
              + "".join(f" {column:>19}" for column in columns))

    for problem in problems:
        print(f"FAIL {problem}")
    for miss in misses:
        print(f"miss {miss}")
    failed = len(problems) + len(misses)
    print(f"rates: {'met' if failed == 0 else f'{len(misses)} misses, {len(problems)} not measured'}")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rate_bounds  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
WALL_SECONDS = 900

LINES = {
    "fse": re.compile(r"^rate \S+ block \d+: (\d+) sequences in (\d+) cycles$"),
    "huf": re.compile(r"^rate \S+ block \d+: (\d+) literals in (\d+) cycles$"),
    "exec": re.compile(r"^rate \S+ frame: (\d+) bytes in (\d+) cycles$"),
    "top": re.compile(r"^rate tb_top \S+: (\d+) busy of (\d+) words between frame ends (\d+) and (\d+)$"),
    "pause": re.compile(r"^rate tb_top \S+: (\d+) words of rx pause with the tx pair ready "
                        r"over transfers \d+ to \d+$"),
    "latency": re.compile(r"^latency tb_top \S+ \S+ tag \d+: first byte ([0-9.]+) us, "
                          r"last byte ([0-9.]+) us after the last word in$"),
}
UNITS = {"fse": "sequences a cycle", "huf": "literals a cycle", "exec": "B a cycle",
         "top": "of the line"}
PASSED = {"fse": "^PASS ", "huf": "^PASS ", "exec": "^PASS ", "top": "^PASS tb_top ",
          "latency": "^PASS tb_top "}


class Unmeasured(Exception):
    pass


def measure(unit, text):
    """Rate of one run from its log, which must have passed and printed at least one line of
    its kind. Every line that starts like a rate line must parse."""
    if not re.search(PASSED[unit], text, re.M):
        raise Unmeasured("the testbench did not pass")
    exited = re.search(r"^exit (\d+)$", text, re.M)
    if exited:
        raise Unmeasured(f"the testbench exited with {exited.group(1)}")
    prefix = "latency " if unit == "latency" else "rate "
    found = []
    paused = []
    for line in text.splitlines():
        if not line.startswith(prefix):
            continue
        match = LINES[unit].match(line)
        if unit == "top" and not match:
            match = LINES["pause"].match(line)
            if match:
                paused.append(int(match.group(1)))
                continue
        if not match:
            raise Unmeasured(f"unparsed line: {line}")
        found.append(tuple(float(group) for group in match.groups()))
    if not found:
        raise Unmeasured("no rate line")
    if unit == "top":
        if len(found) != 1 or len(paused) != 1:
            raise Unmeasured(f"{len(found)} occupancy and {len(paused)} pause lines, expected one each")
        busy, words, first_end, last_end = found[0]
        if words <= 0 or last_end <= first_end:
            raise Unmeasured("empty occupancy window")
        return busy / words, int(last_end - first_end), paused[0]
    if unit == "latency":
        if len(found) != 1:
            raise Unmeasured(f"{len(found)} latency lines, expected one")
        return found[0]
    done = sum(first for first, _ in found)
    cycles = sum(second for _, second in found)
    if cycles <= 0:
        raise Unmeasured("zero cycles")
    return done / cycles


def feed_limited(row):
    """A literal-only case whose frames the inbound link cannot send as fast as the outbound
    line would carry their content."""
    return row.literal_only and row.occupancy() < 1.0


def window_floor(fed, frames):
    # the edge frames of a window of n frame ends may differ in latency by one feed period
    return fed * frames / (frames + 1)


def required(unit, row):
    if unit == "top":
        return row.occupancy()
    return getattr(row, unit)()


def judge(unit, row, text):
    """One result line and whether it passes."""
    try:
        value = measure(unit, text)
    except Unmeasured as reason:
        return f"FAIL {unit} {row.name}: not measured, {reason}", False
    if unit == "latency":
        first, whole = value
        met = (first <= rate_bounds.FIRST_BYTE_LIMIT_US and whole <= rate_bounds.WHOLE_BLOCK_LIMIT_US)
        return (f"{'met ' if met else 'MISS'} latency {row.name}: first byte {first:.1f} us against "
                f"{rate_bounds.FIRST_BYTE_LIMIT_US:.0f}, whole block {whole:.1f} us against "
                f"{rate_bounds.WHOLE_BLOCK_LIMIT_US:.0f}"), met
    target = required(unit, row)
    if unit == "top":
        value, frames, paused = value
        if feed_limited(row):
            floor = window_floor(target, frames)
            met = paused == 0 and value >= floor
            return (f"{'met ' if met else 'MISS'} top {row.name}: {100 * value:.2f}% of the line against "
                    f"{100 * target:.2f}% fed, at least {100 * floor:.2f}% over {frames} frames; "
                    f"{paused} words of rx pause with the tx pair ready"), met
        met = value >= target
        shown = f"{100 * value:.2f}% against {100 * target:.2f}% {UNITS[unit]}"
    else:
        met = value >= target
        shown = f"{value:.3f} against {target:.3f} {UNITS[unit]}"
    return f"{'met ' if met else 'MISS'} {unit} {row.name}: {shown}", met


def run(command, log):
    log.parent.mkdir(parents=True, exist_ok=True)
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=WALL_SECONDS)
        text = result.stdout
        if result.returncode != 0:
            text += f"\nexit {result.returncode}\n"
    except subprocess.TimeoutExpired:
        text = f"wall-clock limit of {WALL_SECONDS} s\n"
    except OSError as error:
        text = f"cannot run {command[0]}: {error}\n"
    log.write_text(text)
    return text


def unit_commands(build, row):
    vectors = build / "vectors" / row.name
    if not (vectors / "frame.hex").is_file():
        return None
    common = [f"+vectors={vectors}", "+seed=1", "+timeout=400000"]
    exec_run = ("exec", [str(build / "tbunit/exec/exec_tb"), "+rate"] + common)
    if row.literal_only:
        return [("huf", [str(build / "tbunit/huf/huf_tb"), "+rate", "+grant=100"] + common), exec_run]
    return [("fse", [str(build / "tbunit/fse/fse_tb"), "+stall=0", "+grant=100"] + common), exec_run]


def top_command(build, scenario, folder):
    prepared = run([sys.executable, "tb/top/prepare.py", "--cases", folder,
                    "--out", str(build / "scenarios"), scenario],
                   build / "logs" / f"prepare_{scenario}.log")
    path = build / "scenarios" / f"{scenario}.txt"
    if not path.is_file():
        return None, prepared
    return [str(build / "tbtop/obj/tb_top"), f"+scenario={path}", "+verilator+seed+1"], prepared


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=str(ROOT / "build" / "rates"))
    parser.add_argument("--case-folder", default=str(ROOT / "tests" / "cases"))
    parser.add_argument("--manifest", default=None)
    parser.add_argument("--size", type=int, choices=(4, 16), default=4)
    parser.add_argument("--parts", default="unit,top", help="unit, top and latency, comma separated")
    parser.add_argument("--judge", nargs=2, metavar=("UNIT", "LOG"),
                        help="judge one log of a case's run and stop")
    parser.add_argument("cases", nargs="+", help="rate families, or case names with --judge")
    arguments = parser.parse_args()

    manifest = arguments.manifest or Path(arguments.case_folder) / "rate" / "manifest.txt"
    rows = rate_bounds.requirements(str(manifest))
    build = Path(arguments.build)

    if arguments.judge:
        unit, log = arguments.judge
        if unit not in PASSED or len(arguments.cases) != 1 or arguments.cases[0] not in rows:
            sys.exit(f"check_rates: unknown unit {unit} or case {arguments.cases}")
        text = Path(log).read_text() if Path(log).is_file() else ""
        line, met = judge(unit, rows[arguments.cases[0]], text)
        print(line)
        return 0 if met else 1

    parts = arguments.parts.split(",")
    results = []
    for family in arguments.cases:
        name = family if family in rows else f"{family}_{arguments.size}k"
        if name not in rows:
            results.append((f"FAIL {family}: no rate case {name}", False))
            continue
        row = rows[name]
        if "unit" in parts:
            commands = unit_commands(build, row)
            if commands is None:
                results.append((f"FAIL unit {name}: no vectors under {build / 'vectors'}", False))
            for unit, command in commands or []:
                text = run(command, build / "logs" / f"{unit}_{name}.log")
                results.append(judge(unit, row, text))
        for part, unit in (("top", "top"), ("latency", "latency")):
            if part not in parts:
                continue
            command, prepared = top_command(build, f"{'rate' if part == 'top' else 'latency'}_{name}",
                                            arguments.case_folder)
            if command is None:
                results.append((f"FAIL {unit} {name}: no scenario, {prepared.strip()[-200:]}", False))
                continue
            text = run(command, build / "logs" / f"{part}_{name}.log")
            results.append(judge(unit, row, text))

    for line, _ in results:
        print(line)
    missed = sum(1 for _, met in results if not met)
    print(f"check_rates: {len(results) - missed} met, {missed} missed or not measured")
    return 0 if results and missed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

TIME_LIMIT = 300

parser = argparse.ArgumentParser()
parser.add_argument("model", type=Path)
parser.add_argument("--name", required=True)
parser.add_argument("--build", type=Path, required=True)
parser.add_argument("--expect", choices=["pass", "fail"], default="pass")
parser.add_argument("--set", action="append", default=[], metavar="CONST=VALUE")
args = parser.parse_args()

# constant overrides
text = args.model.read_text()
for item in args.set:
    name, value = item.split("=")
    text, count = re.subn(rf"^(  {name}: )\S+;", rf"\g<1>{value};", text, flags=re.M)
    if count != 1:
        sys.exit(f"{args.name}: constant {name} not found in {args.model}")

args.build.mkdir(parents=True, exist_ok=True)
source = args.build / f"{args.name}.m"
source.write_text(text)
c_file = args.build / f"{args.name}.c"
binary = args.build / args.name
log = args.build / f"{args.name}.log"

subprocess.run(["rumur", "--threads", "1", str(source), "-o", str(c_file)], check=True)
subprocess.run(["cc", "-O2", "-mcx16", "-o", str(binary), str(c_file), "-lpthread"], check=True)

start = time.monotonic()
try:
    run = subprocess.run([str(binary)], capture_output=True, text=True, timeout=TIME_LIMIT)
except subprocess.TimeoutExpired:
    sys.exit(f"{args.name}: FAIL, did not finish within {TIME_LIMIT} s")
elapsed = time.monotonic() - start
log.write_text(run.stdout + run.stderr)

# verdict and state count
status = re.search(r"^Status:\s*\n\s*\n\s*(No error found\.|(\d+) error\(s\) found\.)", run.stdout, re.M)
explored = re.search(r"^\s*(\d+) states, (\d+) rules fired in (\S+)s\.", run.stdout, re.M)
if not status or not explored:
    sys.exit(f"{args.name}: FAIL, output not understood (see {log})")

passed = status.group(1) == "No error found."
if passed != (run.returncode == 0):
    sys.exit(f"{args.name}: FAIL, exit code {run.returncode} disagrees with '{status.group(1)}'")

reason = ""
if not passed:
    found = re.search(r"^\t(Assertion failed: .*|invariant .* failed|liveness property .* violated:?|deadlock)$",
                      run.stdout, re.M)
    if not found:
        sys.exit(f"{args.name}: FAIL, error without a recognised cause (see {log})")
    reason = re.sub(r"^Assertion failed: \S+: ", "assertion: ", found.group(1).rstrip(":"))
    steps = run.stdout.count("\nRule ")
    reason = f"{reason}, trace of {steps} rules"

summary = f"{explored.group(1)} states, {explored.group(2)} rules, {elapsed:.1f} s"
if passed and args.expect == "pass":
    print(f"{args.name}: pass, {summary}")
elif not passed and args.expect == "fail":
    print(f"{args.name}: fails as expected ({reason}), {summary}")
else:
    sys.exit(f"{args.name}: FAIL, expected {args.expect}, got {reason or 'no error'}, {summary}")

#!/usr/bin/env python3
# Moved south pin against the LEF check

import argparse
import re
import subprocess
import sys
from decimal import Decimal
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("lef", help="partition LEF that the check passes")
parser.add_argument("tech_lef", help="technology LEF with the routing pitches")
parser.add_argument("table", help="release 1.0's table of the partition")
parser.add_argument("folder", help="folder for the moved copy and the logs")
parser.add_argument("--pin", default="disc_hit[200]")
arguments = parser.parse_args()
folder = Path(arguments.folder)
checker = Path(__file__).resolve().parent.parent / "scripts" / "lef_check.py"
folder.mkdir(parents=True, exist_ok=True)


def fail(message):
    print(f"lef_check_fault: FAIL {message}")
    sys.exit(1)


def run_check(lef, log):
    result = subprocess.run([sys.executable, str(checker), "kept", "--partition", str(lef), arguments.table],
                            capture_output=True, text=True)
    log.write_text(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    print(f"lef_check_fault: exit {result.returncode}, {len(lines)} lines in {log}")
    for line in lines[:6]:
        print(f"  {line}")
    return result.returncode, lines


# Read the pitch of each routing layer
pitches = {}
layer = None
for line in open(arguments.tech_lef):
    words = line.replace(";", " ").split()
    if words[:1] == ["LAYER"]:
        layer = words[1]
    elif words[:1] == ["PITCH"] and layer:
        pitches[layer] = Decimal(words[1])

# Move the pin's south shapes east by one track of their layer
lines = open(arguments.lef).read().splitlines(keepends=True)
pin = layer = None
moved = []
for number, line in enumerate(lines):
    words = line.replace(";", " ").split()
    if words[:1] == ["PIN"]:
        pin = words[1]
    elif words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
        pin = None
    elif words[:1] == ["LAYER"]:
        layer = words[1]
    elif words[:1] == ["RECT"] and pin == arguments.pin:
        x0, y0, x1, y1 = (Decimal(word) for word in words[1:5])
        if y0 != 0:
            continue
        step = pitches.get(layer)
        if step is None:
            fail(f"no pitch for {layer} in {arguments.tech_lef}")
        indent = re.match(r"\s*", line).group(0)
        lines[number] = f"{indent}RECT  {x0 + step} {y0} {x1 + step} {y1} ;\n"
        moved.append(f"{layer} x {x0} to {x0 + step} um")
if not moved:
    fail(f"{arguments.pin} has no shape on the south edge of {arguments.lef}")
copy = folder / Path(arguments.lef).name
copy.write_text("".join(lines))
print(f"lef_check_fault: moved {arguments.pin} east by one track ({', '.join(moved)}) in {copy}")

# The unmoved LEF passes, so that a failure below comes from the move
print(f"lef_check_fault: checking {arguments.lef} as it is")
status, _ = run_check(arguments.lef, folder / "unmoved.log")
if status != 0:
    fail("the unmoved LEF does not pass, so the moved copy proves nothing")

# The moved copy fails on that pin's south shape alone
print(f"lef_check_fault: checking the moved copy {copy}")
status, found = run_check(copy, folder / "moved.log")
details = [line for line in found if not re.match(r"lef_check: (PASS|FAIL) ", line)]
pattern = re.compile(r"lef_check: south edge [-+] " + re.escape(arguments.pin) + r"\t")
verdict = found[-1] if found else ""
reasons = {name: int(count) for count, name in re.findall(r"(\d+) ([a-z ]+?)(?:,|$)", verdict.split(";")[-1])}
expected = {"macro": 0, "pins with changed south shapes": 1, "edges out of order": 0, "width": 0,
            "pairs not level": 0, "north pins off the north edge": 0}
if status != 1 or not verdict.startswith("lef_check: FAIL kept"):
    fail(f"the check did not fail on the moved copy (exit {status})")
if len(details) != 2 or not all(pattern.match(line) for line in details):
    fail(f"the check failed for other reasons than {arguments.pin}: {details[:4]}")
if reasons != expected:
    fail(f"the check counted {reasons}, expected {expected}")
print(f"lef_check_fault: PASS the check fails on {arguments.pin} moved by one track, and on nothing else")

#!/usr/bin/env python3
# Slack comparison of two constraint sets

import argparse
import csv
import sys

COLUMNS = ["mode", "check", "corner", "kind", "group", "name", "slack_ns", "path"]
KEY = COLUMNS[:6]


def read_table(path):
    rows = {}
    with open(path, newline="") as stream:
        reader = csv.reader(stream, delimiter="\t", quoting=csv.QUOTE_NONE)
        header = next(reader, None)
        if header != COLUMNS:
            raise ValueError(f"{path}: header {header} is not {COLUMNS}")
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(COLUMNS):
                raise ValueError(f"{path}:{number}: {len(fields)} fields")
            row = dict(zip(COLUMNS, fields))
            key = tuple(row[column] for column in KEY)
            if key in rows:
                raise ValueError(f"{path}:{number}: {key} appears twice")
            rows[key] = (float(row["slack_ns"]), row["path"])
    if not rows:
        raise ValueError(f"{path}: no rows")
    return rows


parser = argparse.ArgumentParser()
parser.add_argument("--tolerance", type=float, required=True, help="largest slack difference in ns")
parser.add_argument("working", help="slack table of the working constraints")
parser.add_argument("handoff", help="slack table of the hand-off constraints")
arguments = parser.parse_args()

# Read both tables
try:
    working = read_table(arguments.working)
    handoff = read_table(arguments.handoff)
except (OSError, ValueError) as problem:
    print(f"compare slack: ERROR {problem}")
    sys.exit(1)
print(f"compare slack: {len(working)} rows from {arguments.working}, {len(handoff)} from {arguments.handoff}")
failures = 0

# Check that both constrain the same endpoints, inputs and groups
for timed, other in (("working", "hand-off"), ("hand-off", "working")):
    tables = {"working": working, "hand-off": handoff}
    only = sorted(set(tables[timed]) - set(tables[other]))
    for key in only[:10]:
        print(f"compare slack: FAIL only the {timed} constraints time {' '.join(key)}")
    if only:
        print(f"compare slack: FAIL {len(only)} rows only in the {timed} table")
        failures += len(only)

# Compare slack row by row
largest = 0.0
differing = []
for key in sorted(set(working) & set(handoff)):
    difference = handoff[key][0] - working[key][0]
    largest = max(largest, abs(difference))
    if abs(difference) > arguments.tolerance:
        differing.append((abs(difference), key, working[key][0], handoff[key][0]))
for difference, key, before, after in sorted(differing, reverse=True)[:10]:
    print(f"compare slack: FAIL {' '.join(key)}: working {before:.6f} ns, hand-off {after:.6f} ns")
if differing:
    print(f"compare slack: FAIL {len(differing)} rows differ by more than {arguments.tolerance} ns")
    failures += len(differing)

# Print the worst slacks and the ten worst paths side by side
print(f"{'mode':6} {'check':6} {'corner':6} {'path':>5} {'working':>10} {'hand-off':>10}  group: start -> end")
shown = [key for key in set(working) & set(handoff) if key[3] in ("worst", "rank")]
for key in sorted(shown, key=lambda key: (key[:3], 0 if key[3] == "worst" else int(key[5]))):
    rank = "worst" if key[3] == "worst" else key[5]
    route = working[key][1] if key[3] == "rank" else ""
    print(f"{key[0]:6} {key[1]:6} {key[2]:6} {rank:>5} {working[key][0]:10.6f} {handoff[key][0]:10.6f}  {route}")

print(f"compare slack: largest difference {largest * 1000:.3f} ps over {len(set(working) & set(handoff))} rows, "
      f"tolerance {arguments.tolerance * 1000:.3f} ps")
print(f"compare slack: {'PASS' if failures == 0 else 'FAIL'}")
sys.exit(0 if failures == 0 else 1)

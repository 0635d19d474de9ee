#!/usr/bin/env python3
# Power tables of sign-off runs

import hashlib
import json
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOLERANCE = 0.001
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
STANDARD_CELL = "sky130_fd_sc_hd__"
FLOP = re.compile(r"^sky130_fd_sc_hd__(df|sdf|edf)")
PHYSICAL = re.compile(r"^sky130_fd_sc_hd__(fill|tapvpwrvgnd|decap|diode)_")

UNITS = [
    ("Coincidence window", re.compile(r"u_window\.")),
    ("Strip queues", re.compile(r"g_strip\[\d+\]\.u_queue\.")),
    ("Compare register", re.compile(r"u_compare\.")),
    ("Decision register", re.compile(r"u_decide\.")),
    ("Capture register", re.compile(r"u_capture\.")),
    ("Other registers", re.compile(r"(u_ring_node|u_config_sync|u_status_sync"
                                   r"|u_lost_counter|u_discard_counter|u_event_port)\.")),
    ("Spare flops", re.compile(r"spare_")),
]

# Register output pins and, for the window, the width of one position
GROUPS = [
    ("Window", "hit", r"u_window\.stored_hit", 96),
    ("Window", "neighbour hit", r"u_window\.stored_neighbour_hit", 96),
    ("Window", "region above", r"u_window\.stored_region_above", 288),
    ("Window", "beaten", r"u_window\.stored_beaten", 96),
    ("Window", "level", r"u_window\.stored_level", 192),
    ("Compare", "hit", r"u_compare\.hit", None),
    ("Compare", "neighbour hit", r"u_compare\.neighbour_hit", None),
    ("Compare", "region above", r"u_compare\.region_above", None),
    ("Compare", "beaten", r"u_compare\.beaten", None),
    ("Compare", "level", r"u_compare\.level", None),
    ("Decision", "valid", r"u_decide\.decision_valid", None),
    ("Decision", "Compton", r"u_decide\.decision_compton", None),
    ("Decision", "merged", r"u_decide\.decision_merged", None),
    ("Decision", "level", r"u_decide\.decision_level", None),
    ("Capture", "code", r"u_capture\.capture_code", None),
    ("Queue", "slot valid", r"g_strip\[\d+\]\.u_queue\.slot_valid", None),
    ("Queue", "slot index", r"g_strip\[\d+\]\.u_queue\.slot_index", None),
    ("Queue", "FIFO entries", r"g_strip\[\d+\]\.u_queue\.fifo_entry", None),
    ("Queue", "write and read pointers", r"g_strip\[\d+\]\.u_queue\.(write|read)_pointer", None),
    ("Queue", "occupied and discard counters", r"g_strip\[\d+\]\.u_queue\.(occupied|discard)_count", None),
]
# The same groups in the gated partition of release 1.3, whose registers sit in
# per-channel, per-strip, per-slot and per-entry blocks. A window field's bit
# index is its position, or for the region (three bits a position, from 0) and
# level (two bits a position, from 0) fields gives it by division
GATED_WIDTHS = {"region above": 3, "level": 2}
GATED_GROUPS = [
    ("Window", "hit", r"u_window\.g_channel\[\d+\]\.stored_hit\[(\d+)\]"),
    ("Window", "neighbour hit", r"u_window\.g_channel\[\d+\]\.stored_neighbour_hit\[(\d+)\]"),
    ("Window", "region above", r"u_window\.g_channel\[\d+\]\.stored_region_above\[(\d+)\]"),
    ("Window", "beaten", r"u_window\.g_channel\[\d+\]\.stored_beaten\[(\d+)\]"),
    ("Window", "level", r"u_window\.g_channel\[\d+\]\.stored_level\[(\d+)\]"),
    ("Compare", "hit", r"u_compare\.g_register\[\d+\]\.stored_hit()"),
    ("Compare", "neighbour hit", r"u_compare\.g_register\[\d+\]\.stored_neighbour_hit()"),
    ("Compare", "region above", r"u_compare\.g_register\[\d+\]\.stored_region_above\[\d+\]()"),
    ("Compare", "beaten", r"u_compare\.g_register\[\d+\]\.stored_beaten()"),
    ("Compare", "level", r"u_compare\.g_register\[\d+\]\.stored_level\[\d+\]()"),
    ("Decision", "valid", r"u_decide\.g_register\[\d+\]\.stored_valid()"),
    ("Decision", "Compton", r"u_decide\.g_compton\[\d+\]\.stored_compton\[\d+\]()"),
    ("Decision", "merged", r"u_decide\.g_register\[\d+\]\.stored_merged()"),
    ("Decision", "level", r"u_decide\.g_register\[\d+\]\.stored_level\[\d+\]()"),
    ("Capture", "code", r"u_capture\.g_strip\[\d+\]\.strip_code\[\d+\]()"),
    ("Queue", "slot valid", r"g_strip\[\d+\]\.u_queue\.slot_valid\[\d+\]()"),
    ("Queue", "slot index", r"g_strip\[\d+\]\.u_queue\.g_slot\[\d+\]\.stored_index\[\d+\]()"),
    ("Queue", "FIFO entries", r"g_strip\[\d+\]\.u_queue\.g_entry\[\d+\]\.stored_entry\[\d+\]()"),
    ("Queue", "write and read pointers", r"g_strip\[\d+\]\.u_queue\.(?:write|read)_pointer\[\d+\]()"),
    ("Queue", "occupied and discard counters", r"g_strip\[\d+\]\.u_queue\.(?:occupied|discard)_count\[\d+\]()"),
]
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


class Failure(Exception):
    pass


def progress(text):
    print(f"power table: {text}", file=sys.stderr, flush=True)


def read_json(path):
    try:
        with open(path) as stream:
            return json.load(stream)
    except (OSError, ValueError) as problem:
        raise Failure(f"{path}: {problem}")


def figure(report, name, path):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
        raise Failure(f"{path}: no figure {name}")
    return float(value)


def read_instances(path):
    rows = []
    try:
        with open(path) as stream:
            header = stream.readline().rstrip("\n").split("\t")
            if header != COLUMNS:
                raise Failure(f"{path}:1: header {header} is not {COLUMNS}")
            for number, line in enumerate(stream, start=2):
                if not line.endswith("\n"):
                    raise Failure(f"{path}:{number}: the line is cut short")
                fields = line.rstrip("\n").split("\t")
                if len(fields) != len(COLUMNS):
                    raise Failure(f"{path}:{number}: {len(fields)} fields instead of {len(COLUMNS)}")
                try:
                    internal, switching, leakage, total = (float(field) * 1e3 for field in fields[2:])
                except ValueError:
                    raise Failure(f"{path}:{number}: a power field is not a number")
                if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                    raise Failure(f"{path}:{number}: the parts do not add up to the total")
                rows.append((fields[0], fields[1], internal, switching, total))
    except OSError as problem:
        raise Failure(str(problem))
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows


def read_clocks(path):
    sequential, clock = set(), set()
    finished = False
    try:
        lines = open(path).read().splitlines()
    except OSError as problem:
        raise Failure(str(problem))
    for number, line in enumerate(lines, start=1):
        fields = line.split()
        if fields[:2] == ["GROUP", "sequential"] and len(fields) == 3:
            sequential.add(fields[2])
        elif fields[:2] == ["GROUP", "clock"] and len(fields) == 3:
            clock.add(fields[2])
        elif re.fullmatch(r"CLOCK \S+ [-+.\deE]+ \d+", line):
            continue
        elif line == "SCRIPT FINISHED":
            finished = True
        else:
            raise Failure(f"{path}:{number}: cannot parse {line[:80]!r}")
    if not finished or not sequential or not clock:
        raise Failure(f"{path}: incomplete (no SCRIPT FINISHED, registers or clock cells)")
    return sequential, clock


def read_activity(path):
    activity = {}
    ended = False
    try:
        stream = open(path)
    except OSError as problem:
        raise Failure(str(problem))
    with stream:
        for number, line in enumerate(stream, start=1):
            # Stop at the loop that applies the rates, which sign-off writes last
            if line.startswith("foreach {objects setter} "):
                ended = True
                break
            match = ACTIVITY.match(line.rstrip("\n"))
            if not match:
                raise Failure(f"{path}:{number}: cannot parse {line.strip()[:80]!r}")
            try:
                rate, probability = float(match[2]), float(match[3])
            except ValueError:
                raise Failure(f"{path}:{number}: activity is not a number")
            activity[re.sub(r"\\(.)", r"\1", match[1])] = (rate, probability)
    if not ended:
        raise Failure(f"{path}: ends before the loop that applies the rates")
    if "clk" not in activity:
        raise Failure(f"{path}: no entry for clk")
    return activity


def check(name, tables, report, path):
    if abs(tables - report) > TOLERANCE * abs(report):
        raise Failure(f"{path}: the tables give {tables:.4f} mW, {name} is {report:.4f} mW")
    progress(f"{name}: tables {tables:.4f} mW, report {report:.4f} mW")


def simple_table(caption, header, rows, text=1):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)

    def line(row):
        cells = [str(cell).ljust(width) if column < text else str(cell).rjust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        return ("   " + "  ".join(cells)).rstrip()

    print(f".. table:: {caption}")
    print()
    print(rule)
    print(line(header))
    print(rule)
    for row in rows:
        print(line(row))
    print(rule)
    print()


def split(rows, sequential, clock, path):
    flops = {row[0] for row in rows if FLOP.match(row[1])}
    standard = {row[0] for row in rows if row[1].startswith(STANDARD_CELL)}
    names = {row[0] for row in rows}
    for group, members in (("register", sequential), ("clock cell", clock)):
        if members - names:
            raise Failure(f"{path}: {len(members - names)} of the {group}s of clocks.log "
                          "are missing from the instance table")
    if flops != sequential & standard:
        raise Failure(f"{path}: flops by cell name differ from the registers of clocks.log "
                      f"({len(flops)} against {len(sequential)})")
    if flops & clock:
        raise Failure(f"{path}: a flop drives a clock")
    return flops


def add(total, row):
    total["count"] += 1
    total["internal"] += row[2]
    total["switching"] += row[3]
    total["total"] += row[4]


def grade(report, path):
    period = figure(report, "period_clk_ns", path)
    return f"{1e3 / period:.1f} MHz"


def partition(folder, report, rows, flops, clock):
    path = folder / "report.json"
    title = f"{report['name']} at {grade(report, path)}"
    parts = defaultdict(Counter)
    tree_cells = Counter()
    tree_power = Counter()
    for row in rows:
        instance, cell = row[0], row[1]
        if instance in flops:
            unit = next((name for name, prefix in UNITS if prefix.match(instance)), None)
            if unit is None:
                raise Failure(f"{folder}: flop {instance} belongs to no unit")
        elif instance in clock:
            unit = "Clock tree"
            tree_cells[cell] += 1
            tree_power[cell] += row[4]
        else:
            unit = "Logic"
            if PHYSICAL.match(cell):
                parts[unit]["physical"] += 1
        add(parts[unit], row)

    # Check the sums against the report
    names = [name for name, prefix in UNITS] + ["Clock tree", "Logic"]
    total_mw = sum(parts[name]["total"] for name in names)
    flops_mw = sum(parts[name]["total"] for name, prefix in UNITS)
    pairs = [("power_mw", total_mw), ("sequential_power_mw", flops_mw),
             ("clock_power_mw", parts["Clock tree"]["total"]), ("combinational_power_mw", parts["Logic"]["total"])]
    for name, value in pairs:
        check(name, value, figure(report, name, path), path)

    # Power by unit
    table = []
    for name in names:
        part = parts[name]
        cells = f"{part['count'] - part['physical']:,}"
        counts = [cells, ""] if name in dict(UNITS) else ["", cells]
        table.append([name, *counts, f"{part['internal']:.2f}", f"{part['switching']:.2f}",
                      f"{part['total']:.2f}", f"{100 * part['total'] / total_mw:.1f}"])
    others = sum(parts[name]["count"] - parts[name]["physical"] for name in ("Clock tree", "Logic"))
    table.append(["Total", f"{len(flops):,}", f"{others:,}", f"{sum(parts[name]['internal'] for name in names):.2f}",
                  f"{sum(parts[name]['switching'] for name in names):.2f}", f"{total_mw:.2f}", "100.0"])
    simple_table(f"Power of {title} by unit", ["Unit", "Flops", "Other cells", "Internal (mW)",
                 "Switching (mW)", "Total (mW)", "Share (%)"], table)

    # Clock tree by cell
    table = [[cell.removeprefix(STANDARD_CELL), f"{tree_cells[cell]:,}", f"{tree_power[cell]:.3f}"]
             for cell in sorted(tree_cells, key=lambda cell: -tree_power[cell])]
    table.append(["Total", f"{sum(tree_cells.values()):,}", f"{sum(tree_power.values()):.3f}"])
    simple_table(f"Clock tree cells of {title}", ["Cell", "Cells", "Total (mW)"], table)

    # Sums against the report
    simple_table(f"Sums of {title} against its report", ["Figure", "Tables (mW)", "report.json (mW)"],
                 [[f"``{name}``", f"{value:.3f}", f"{figure(report, name, path):.3f}"] for name, value in pairs])


def configuration(name):
    path = ROOT / "signoff" / f"{name}.toml"
    pending = [path]
    power, macros = {}, {}
    while pending:
        path = pending.pop()
        try:
            with open(path, "rb") as stream:
                data = tomllib.load(stream)
        except (OSError, ValueError) as problem:
            raise Failure(f"{path}: {problem}")
        include = data.get("include", [])
        pending += [ROOT / item for item in ([include] if isinstance(include, str) else include)]
        power.update(data.get("power", {}).get("macro_mw", {}))
        macros.update({macro["name"]: macro for macro in data.get("macro", [])})
    return power, macros


def top(folder, report, rows, flops, clock):
    path = folder / "report.json"
    title = f"{report['name']} at {grade(report, path)}"
    stated, blocks = configuration(report["name"])
    parts = defaultdict(Counter)
    macro_cells = Counter()
    for row in rows:
        instance, cell = row[0], row[1]
        if not cell.startswith(STANDARD_CELL):
            macro_cells[cell] += 1
            add(parts[cell], row)
        elif instance in flops:
            add(parts["Registers"], row)
        elif instance in clock:
            add(parts["Clock tree"], row)
        else:
            add(parts["Logic"], row)
            if PHYSICAL.match(cell):
                parts["Logic"]["physical"] += 1

    # Power that sign-off adds to each macro
    added = {}
    for cell in macro_cells:
        if cell in blocks and blocks[cell].get("report"):
            relative = Path(blocks[cell]["report"])
            if relative.parts[:2] != ("build", "signoff"):
                raise Failure(f"{cell}: its report {relative} is not a sign-off run")
            block_path = folder.parent.joinpath(*relative.parts[2:])
            if not block_path.is_file():
                raise Failure(f"{block_path}: missing")
            digest = hashlib.sha256(block_path.read_bytes()).hexdigest()
            if report.get("inputs", {}).get(str(relative)) != digest:
                raise Failure(f"{block_path}: not the report that {path} read")
            block = read_json(block_path)
            added[cell] = (figure(block, "power_mw", block_path), f"run {block.get('name', block_path.parent.name)}")
            progress(f"{cell} counts with {added[cell][0]:.4f} mW from {block_path}")
        elif cell in stated:
            added[cell] = (float(stated[cell]), "power.macro_mw")
        else:
            added[cell] = (0.0, "")

    # Check the sums against the report
    names = ["Registers", "Clock tree", "Logic"]
    macro_mw = sum(parts[cell]["total"] + macro_cells[cell] * added[cell][0] for cell in macro_cells)
    total_mw = sum(parts[name]["total"] for name in names) + macro_mw
    pairs = [("power_mw", total_mw), ("sequential_power_mw", parts["Registers"]["total"]),
             ("clock_power_mw", parts["Clock tree"]["total"]), ("combinational_power_mw", parts["Logic"]["total"]),
             ("macro_power_mw", macro_mw)]
    for name, value in pairs:
        check(name, value, figure(report, name, path), path)

    # Power by part
    table = []
    for name in names:
        part = parts[name]
        table.append([f"Own {name.lower()}", f"{part['count'] - part['physical']:,}", f"{part['total']:.2f}",
                      "", f"{part['total']:.2f}", f"{100 * part['total'] / total_mw:.1f}"])
    for cell in sorted(macro_cells, key=lambda cell: -added[cell][0]):
        each, source = added[cell]
        whole = parts[cell]["total"] + macro_cells[cell] * each
        table.append([f"``{cell}``", f"{macro_cells[cell]}", f"{parts[cell]['total']:.2f}",
                      f"{macro_cells[cell]} x {each:.2f} ({source})" if source else "",
                      f"{whole:.2f}", f"{100 * whole / total_mw:.1f}"])
    table.append(["Total", "", f"{sum(part['total'] for part in parts.values()):.2f}", "",
                  f"{total_mw:.2f}", "100.0"])
    simple_table(f"Power of {title} by part", ["Part", "Cells", "Instance table (mW)", "Added (mW)",
                 "Total (mW)", "Share (%)"], table, text=1)

    # Sums against the report
    simple_table(f"Sums of {title} against its report", ["Figure", "Tables (mW)", "report.json (mW)"],
                 [[f"``{name}``", f"{value:.3f}", f"{figure(report, name, path):.3f}"] for name, value in pairs])


def activity_table(folder, report):
    path = folder / "activity" / "activity.tcl"
    title = f"{report['name']} at {grade(report, folder / 'report.json')}"
    progress(f"reading {path}")
    activity = read_activity(path)
    frequency = activity["clk"][0] / 2
    progress(f"clk toggles {activity['clk'][0]:.6g} times per second, so one cycle is {1e9 / frequency:.4f} ns")
    table = []
    gated = any(name.startswith("u_window.g_channel[") for name in activity)
    if gated:
        groups = [(unit, field, re.compile(pattern + r"\$\w+\.Q"), GATED_WIDTHS.get(field) if unit == "Window" else None)
                  for unit, field, pattern in GATED_GROUPS]
    else:
        groups = [(unit, field, re.compile(pattern + r"\[(\d+)\]\$\w+\.Q"), width) for unit, field, pattern, width in GROUPS]
    for unit, field, pin, width in groups:
        bits = defaultdict(list)
        for name, value in activity.items():
            match = pin.fullmatch(name)
            if match:
                if gated and width:
                    bits[int(match[1]) // width + 1].append(value)
                elif gated:
                    bits[int(match[1]) if match[1] else None].append(value)
                else:
                    bits[int(match[1]) // width + 1 if width else None].append(value)
        if not bits:
            raise Failure(f"{path}: no register output matches {unit.lower()} {field}")
        for position in sorted(bits, key=lambda position: position or 0):
            values = bits[position]
            ones = sum(value[1] for value in values) / len(values)
            toggles = sum(value[0] for value in values) / len(values) / frequency
            name = f"{field}, position {position}" if position else field
            table.append([unit, name, f"{len(values):,}", f"{100 * ones:.2f}", f"{toggles:.4f}"])
    simple_table(f"Register activity of {title} over the workload", ["Unit", "Register", "Bits", "At 1 (%)",
                 "Toggles per cycle"], table, text=2)


def main(arguments):
    if not arguments:
        print("usage: power_table.py SIGNOFF_FOLDER...", file=sys.stderr)
        return 2
    try:
        for argument in arguments:
            folder = Path(argument).resolve()
            progress(f"reading {folder}")
            report = read_json(folder / "report.json")
            if not isinstance(report.get("name"), str):
                raise Failure(f"{folder}/report.json: no design name")
            rows = read_instances(folder / "power" / "instances.tsv")
            sequential, clock = read_clocks(folder / "power" / "clocks.log")
            progress(f"{len(rows)} instances, {len(sequential)} registers and {len(clock)} clock cells")
            flops = split(rows, sequential, clock, folder)
            if report.get("top") == "strip_group":
                partition(folder, report, rows, flops, clock)
                activity_table(folder, report)
            elif report.get("top") == "count_core":
                top(folder, report, rows, flops, clock)
            else:
                raise Failure(f"{folder}: no table for the design {report.get('top')}")
    except Failure as problem:
        print(f"power table: ERROR {problem}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

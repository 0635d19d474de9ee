#!/usr/bin/env python3
# Abstract view of a level against a reference table

# Antenna figures are left out, because every routing run changes them.
# Numbers compare as decimals, so 0.49 equals 0.490.

import argparse
import re
import sys
from decimal import Decimal, InvalidOperation


def number(text, where):
    try:
        return Decimal(text)
    except InvalidOperation:
        raise ValueError(f"{where}: {text} is not a number")


def shape(layer, words, where):
    if layer is None or len(words) != 4:
        raise ValueError(f"{where}: a RECT needs a LAYER and four numbers")
    return (layer, *(number(word, where) for word in words))


def read_lef(path):
    with open(path) as stream:
        lines = [line.split("#")[0].replace(";", " ").split() for line in stream]
    view = {"macro": None, "size": None, "pins": {}, "obs": []}
    pin = block = layer = None
    for count, words in enumerate(lines, start=1):
        where = f"{path}:{count}"
        if not words:
            continue
        word = words[0]
        if word == "MACRO":
            if view["macro"]:
                raise ValueError(f"{where}: a second MACRO {words[1]}")
            view["macro"] = words[1]
        elif view["macro"] is None or word in ("ANTENNAMODEL", "FOREIGN", "CLASS", "SYMMETRY", "SITE"):
            continue
        elif word == "SIZE" and pin is None:
            view["size"] = (number(words[1], where), number(words[3], where))
        elif word == "PIN":
            if pin or words[1] in view["pins"]:
                raise ValueError(f"{where}: PIN {words[1]} appears twice or inside PIN {pin}")
            pin = words[1]
            view["pins"][pin] = {"direction": "-", "use": "-", "shapes": []}
        elif word in ("DIRECTION", "USE") and pin and block is None:
            view["pins"][pin][word.lower()] = words[1]
        elif word in ("PORT", "OBS"):
            if (word == "PORT") != bool(pin):
                raise ValueError(f"{where}: PORT outside a PIN or OBS inside one")
            block, layer = word, None
        elif word == "LAYER" and block:
            layer = words[1]
        elif word == "RECT" and block:
            found = shape(layer, words[1:], where)
            (view["pins"][pin]["shapes"] if block == "PORT" else view["obs"]).append(found)
        elif word in ("POLYGON", "VIA", "ITERATE") and block:
            raise ValueError(f"{where}: {word} shapes are not read")
        elif word == "END" and len(words) == 1:
            block = None
        elif word == "END" and words[1] == pin:
            if not view["pins"][pin]["shapes"]:
                raise ValueError(f"{where}: PIN {pin} has no shape")
            pin = None
        elif word == "END" and words[1] == view["macro"]:
            break
    else:
        raise ValueError(f"{path}: no MACRO" if view["macro"] is None else f"{path}: MACRO {view['macro']} has no END")
    if view["size"] is None or not view["pins"] or pin:
        raise ValueError(f"{path}: MACRO {view['macro']} has no SIZE, no PIN or an open PIN {pin}")
    return view


def text(values):
    return "\t".join(str(value) for value in values)


def write_table(view, path, note):
    with open(path, "w") as stream:
        print(f"# Written by scripts/lef_check.py write from {note}", file=stream)
        print(text(("macro", view["macro"])), file=stream)
        print(text(("size", *view["size"])), file=stream)
        for name in sorted(view["pins"]):
            pin = view["pins"][name]
            print(text(("pin", name, pin["direction"], pin["use"])), file=stream)
            for found in sorted(pin["shapes"]):
                print(text(("port", name, *found)), file=stream)
        for found in sorted(view["obs"]):
            print(text(("obs", *found)), file=stream)


def read_table(path):
    view = {"macro": None, "size": None, "pins": {}, "obs": []}
    fields = {"macro": 2, "size": 3, "pin": 4, "port": 7, "obs": 6}
    with open(path) as stream:
        for count, line in enumerate(stream, start=1):
            where = f"{path}:{count}"
            words = line.rstrip("\n").split("\t")
            if line.startswith("#") or not line.strip():
                continue
            if fields.get(words[0]) != len(words):
                raise ValueError(f"{where}: not a table row: {line.strip()}")
            if words[0] == "macro":
                view["macro"] = words[1]
            elif words[0] == "size":
                view["size"] = (number(words[1], where), number(words[2], where))
            elif words[0] == "pin" and words[1] not in view["pins"]:
                view["pins"][words[1]] = {"direction": words[2], "use": words[3], "shapes": []}
            elif words[0] == "port" and words[1] in view["pins"]:
                view["pins"][words[1]]["shapes"].append(shape(words[2], words[3:], where))
            elif words[0] == "obs":
                view["obs"].append(shape(words[1], words[2:], where))
            else:
                raise ValueError(f"{where}: a pin listed twice, or a port before its pin")
    if view["macro"] is None or view["size"] is None or not view["pins"]:
        raise ValueError(f"{path}: no macro, size or pin")
    for name, pin in view["pins"].items():
        if not pin["shapes"]:
            raise ValueError(f"{path}: pin {name} has no shape")
    return view


def shapes_differ(what, reference, current):
    # Shapes only in one side, as "- reference" and "+ LEF" lines
    lines = [f"{what} - {text(found)}" for found in sorted(set(reference) - set(current))]
    lines += [f"{what} + {text(found)}" for found in sorted(set(current) - set(reference))]
    if sorted(reference) != sorted(current) and not lines:
        lines = [f"{what} holds a shape a different number of times"]
    return lines


def edges_of(found, size):
    _, x0, y0, x1, y1 = found
    width, height = size
    return [edge for edge, touches in
            (("south", y0 == 0), ("north", y1 == height), ("west", x0 == 0), ("east", x1 == width)) if touches]


def edge_order(view):
    # Signal pins along each edge, west to east or south to north
    # Supply pins are left out: the top's straps run from edge to edge and
    # their number follows the die height, so only the full comparison holds them.
    along = {edge: [] for edge in ("south", "north", "west", "east")}
    for name, pin in view["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for found in pin["shapes"]:
            for edge in edges_of(found, view["size"]):
                centre = found[1] + found[3] if edge in ("south", "north") else found[2] + found[4]
                along[edge].append((centre, name))
    order = {edge: [name for _, name in sorted(entries)] for edge, entries in along.items()}
    shared = {edge: sorted({(centre, name) for centre, name in entries
                            if sum(other == centre for other, _ in entries) > 1}) for edge, entries in along.items()}
    return order, shared


def south_shapes(view):
    return [(name, *found) for name, pin in view["pins"].items() for found in pin["shapes"] if found[2] == 0]


def compare_full(current, reference):
    # Size, pins and shapes, "-" for the reference and "+" for the LEF
    counts = dict.fromkeys(["macro", "size", "missing pins", "extra pins", "direction or use",
                            "pins with changed shapes", "obs shapes"], 0)
    if current["macro"] != reference["macro"]:
        print(f"lef_check: macro - {reference['macro']} + {current['macro']}")
        counts["macro"] += 1
    if current["size"] != reference["size"]:
        print(f"lef_check: size - {text(reference['size'])} + {text(current['size'])}")
        counts["size"] += 1
    for name in sorted(set(reference["pins"]) | set(current["pins"])):
        if name not in current["pins"]:
            print(f"lef_check: pin {name} missing from the LEF")
            counts["missing pins"] += 1
            continue
        if name not in reference["pins"]:
            print(f"lef_check: pin {name} extra in the LEF")
            counts["extra pins"] += 1
            continue
        before, after = reference["pins"][name], current["pins"][name]
        if (before["direction"], before["use"]) != (after["direction"], after["use"]):
            print(f"lef_check: pin {name} direction and use - {before['direction']} {before['use']} "
                  f"+ {after['direction']} {after['use']}")
            counts["direction or use"] += 1
        lines = shapes_differ(f"pin {name} shape", before["shapes"], after["shapes"])
        for line in lines:
            print(f"lef_check: {line}")
        counts["pins with changed shapes"] += bool(lines)
    for line in shapes_differ("obs", reference["obs"], current["obs"]):
        print(f"lef_check: {line}")
        counts["obs shapes"] += 1
    return counts


def check_kept(current, reference, partition):
    # What a taller release keeps of the reference: the south edge and the pin
    # order on every edge, and for the partition its width, its level boundary
    # pairs and its north pins
    counts = dict.fromkeys(["macro", "pins with changed south shapes", "edges out of order"], 0)
    if partition:
        counts.update(dict.fromkeys(["width", "pairs not level", "north pins off the north edge"], 0))
    if current["macro"] != reference["macro"]:
        print(f"lef_check: macro - {reference['macro']} + {current['macro']}")
        counts["macro"] += 1

    # South edge shapes, power pins included
    before, after = south_shapes(reference), south_shapes(current)
    if not before:
        print("lef_check: the reference has no shape on the south edge")
        counts["pins with changed south shapes"] += 1
    for line in shapes_differ("south edge", before, after):
        print(f"lef_check: {line}")
    changed = {found[0] for found in set(before) ^ set(after)}
    if sorted(before) != sorted(after) and not changed:
        changed = {"a repeated shape"}
    counts["pins with changed south shapes"] += len(changed)

    # Pin order along each edge, where two pins at one place have none
    (before, _), (after, shared) = edge_order(reference), edge_order(current)
    for edge in before:
        if shared[edge]:
            print(f"lef_check: {edge} edge pins at one place: {' '.join(name for _, name in shared[edge][:6])}")
            counts["edges out of order"] += 1
        elif before[edge] != after[edge]:
            index = next((i for i, (a, b) in enumerate(zip(before[edge], after[edge])) if a != b),
                         min(len(before[edge]), len(after[edge])))
            print(f"lef_check: {edge} edge order from position {index} - {' '.join(before[edge][index:index + 3])} "
                  f"+ {' '.join(after[edge][index:index + 3])} ({len(before[edge])} pins, now {len(after[edge])})")
            counts["edges out of order"] += 1
    if not partition:
        return counts, before

    # Partition width
    if current["size"][0] != reference["size"][0]:
        print(f"lef_check: width - {reference['size'][0]} + {current['size'][0]}")
        counts["width"] += 1

    # Boundary pins level with their partners across the partition
    indices = {int(found.group(1)) for view in (reference, current) for name in view["pins"]
               for found in [re.fullmatch(r"edge_[ew]_(?:in|out)\[(\d+)\]", name)] if found}
    pairs = [pair for index in sorted(indices)
             for pair in ((f"edge_e_out[{index}]", f"edge_w_in[{index}]"), (f"edge_e_in[{index}]", f"edge_w_out[{index}]"))]
    if not pairs:
        print("lef_check: no edge_e_* or edge_w_* pins to pair")
        counts["pairs not level"] += 1
    for east, west in pairs:
        heights = [sorted((found[2], found[4]) for found in current["pins"][name]["shapes"])
                   if name in current["pins"] else None for name in (east, west)]
        if None in heights or heights[0] != heights[1]:
            shown = ["missing" if found is None else ", ".join(f"y {low} to {high}" for low, high in found)
                     for found in heights]
            print(f"lef_check: {east} and {west} not level: {shown[0]} and {shown[1]}")
            counts["pairs not level"] += 1

    # North pins
    if not before["north"]:
        print("lef_check: the reference has no signal pin on the north edge")
        counts["north pins off the north edge"] += 1
    for name in before["north"]:
        shapes = current["pins"].get(name, {"shapes": []})["shapes"]
        if not shapes or any("north" not in edges_of(found, current["size"]) for found in shapes):
            where = "; ".join(" ".join(str(value) for value in found) for found in shapes) or "no shape"
            print(f"lef_check: {name} left the north edge: {where}")
            counts["north pins off the north edge"] += 1
    return counts, before


parser = argparse.ArgumentParser()
parser.add_argument("action", choices=["write", "compare", "kept"],
                    help="write a table, compare a LEF with one in full, or check what it keeps of one")
parser.add_argument("lef", help="LEF of one macro")
parser.add_argument("table", help="reference table to write or to compare with")
parser.add_argument("--note", default="", help="source of the LEF, for the table's first line (write)")
parser.add_argument("--partition", action="store_true", help="also hold the partition's width, pairs and north pins (kept)")
arguments = parser.parse_args()

try:
    current = read_lef(arguments.lef)
    if arguments.action == "write":
        write_table(current, arguments.table, arguments.note or arguments.lef)
        print(f"lef_check: wrote {arguments.table}, {current['macro']} with {len(current['pins'])} pins")
        sys.exit(0)
    reference = read_table(arguments.table)
except FileNotFoundError as problem:
    hint = ", which make lef_table-LEVEL writes from the final layout" if problem.filename == arguments.table else ""
    print(f"lef_check: FAIL no such file: {problem.filename}{hint}")
    sys.exit(1)
except (OSError, ValueError, IndexError) as problem:
    print(f"lef_check: FAIL cannot read: {problem}")
    sys.exit(1)

if arguments.action == "compare":
    counts = compare_full(current, reference)
    shapes = sum(len(pin["shapes"]) for pin in current["pins"].values())
    scope = f"{len(current['pins'])} pins, {shapes} pin shapes, {len(current['obs'])} obs shapes"
else:
    counts, order = check_kept(current, reference, arguments.partition)
    scope = (f"{len(south_shapes(reference))} south edge shapes, signal pins per edge "
             + " ".join(f"{edge} {len(names)}" for edge, names in order.items()))
summary = ", ".join(f"{count} {name}" for name, count in counts.items())
verdict = "FAIL" if any(counts.values()) else "PASS"
print(f"lef_check: {verdict} {arguments.action} {current['macro']}: {arguments.lef} against {arguments.table}, "
      f"{scope}; {summary}")
sys.exit(verdict == "FAIL")

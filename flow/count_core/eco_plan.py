#!/usr/bin/env python3
# Functional ECO plan
import argparse
import os
import subprocess
import random
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True, help="netlist of the routed start database")
parser.add_argument("--patched", required=True, help="netlist synthesized from the patched RTL")
parser.add_argument("--liberty", required=True, help="cell Liberty, for the cell functions")
parser.add_argument("--out", required=True, help="Tcl file of the edits")
parser.add_argument("--report", required=True, help="report of the registers and nets")
parser.add_argument("--patterns", type=int, default=16384)
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--prove", required=True,
                    help="command that proves two cone netlists equal, with {golden}, {candidate}, {top} and {constants}")
parser.add_argument("--prove-constant", required=True, help="how the command holds an input, with {name} and {value}")
parser.add_argument("--work", required=True, help="folder for the proofs")
arguments = parser.parse_args()

PREFIX = "sky130_fd_sc_hd__"
BUFFERS = ("buf_", "clkbuf_", "dlygate", "dlymetal", "clkdlybuf")


def log(text):
    print(f"eco plan: {text}", flush=True)


# Read each cell's pins and the Boolean function of its outputs
def read_liberty(path):
    cells = {}
    text = open(path).read()
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        depth = 0
        index = match.end() - 1
        start = index
        while True:
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        body = text[start:index]
        sequential = bool(re.search(r"\n\s*(ff|latch|statetable|clock_gating_integrated_cell)\s*[\(:]", body))
        pins = {}
        for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            depth = 0
            position = pin.end() - 1
            begin = position
            while True:
                if body[position] == "{":
                    depth += 1
                elif body[position] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                position += 1
            pin_body = body[begin:position]
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
            function = re.search(r'\n\s*function\s*:\s*"([^"]*)"', pin_body)
            pins[pin.group(1)] = (direction.group(1) if direction else "internal",
                                  function.group(1) if function else None)
        cells[name] = {"sequential": sequential, "pins": pins}
    return cells


# Compile a Liberty function into a Python expression on the pin values
def compile_function(function):
    expression = function.replace("!", " ~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"(\w+)'", r"(~\1)", expression)
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    expression = expression.replace("v['1']", "ONES").replace("v['0']", "0")
    return compile(f"({expression}) & MASK", function, "eval")


# Read a structural netlist: instances with their pin connections
def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*)\bendmodule", text, re.S)
    body = module.group(3)
    ports = {}
    for declaration in re.finditer(r"\b(input|output|inout)\s+(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", body):
        names = [name.strip() for name in declaration.group(5).split(",")]
        for name in names:
            if declaration.group(2):
                high, low = int(declaration.group(3)), int(declaration.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = declaration.group(1)
            else:
                ports[name] = declaration.group(1)
    instances = {}
    token = r"(\\\S+\s|[A-Za-z_][\w$]*)"
    for match in re.finditer(r"\n\s*([A-Za-z_]\w*)\s+" + token + r"\s*\((.*?)\)\s*;", body, re.S):
        master, name, connections = match.group(1), match.group(2).strip(), match.group(3)
        if master in ("input", "output", "inout", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\((.*?)\)\s*(?=,\s*\.|$)", connections.strip(), re.S):
            value = pin.group(2).strip()
            if not value:
                continue
            if value.startswith("{"):
                nets = [net.strip().lstrip("\\").strip() for net in value.strip("{} \n").split(",")]
                width = len(nets)
                for position, net in enumerate(nets):
                    pins[f"{pin.group(1)}[{width - 1 - position}]"] = net
            else:
                pins[pin.group(1)] = value.lstrip("\\").strip()
        instances[name] = (master, pins)
    return ports, instances


# A register's name without the synthesis suffix of its cell
def base_name(name):
    return name.split("$")[0]


class Netlist:
    def __init__(self, path, cells):
        self.ports, self.instances = read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            cell = cells.get(master)
            for pin, net in pins.items():
                direction = self.direction(master, pin)
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.registers = {}
        for name, (master, pins) in self.instances.items():
            cell = cells.get(master)
            if cell and cell["sequential"] and "GCLK" not in cell["pins"]:
                self.registers[base_name(name)] = name
        log(f"{path}: {len(self.instances)} cells, {len(self.registers)} registers, {len(self.ports)} port bits")

    def direction(self, master, pin):
        cell = self.cells.get(master)
        if cell is None:
            # Macros and blocks: outputs by the kit's and the partition's pin names
            bare = pin.split("[")[0]
            outputs = {"dout0", "dout1", "edge_w_out", "edge_e_out", "evt_valid", "evt_data", "ring_sdo", "scan_out"}
            return "output" if bare in outputs else "input"
        entry = cell["pins"].get(pin)
        return entry[0] if entry else "input"

    # A leaf is a net that the comparison treats as a free input, named so that
    # both netlists give it the same key
    def leaf_key(self, net):
        if net in self.ports and self.ports[net] == "input":
            return "port:" + net
        if net not in self.driver:
            return "undriven:" + net
        name, pin = self.driver[net]
        master = self.instances[name][0]
        cell = self.cells.get(master)
        if cell is None:
            return f"macro:{name}/{pin}"
        if cell["sequential"]:
            return f"register:{base_name(name)}/{pin}"
        if master.endswith("conb_1"):
            return "one" if pin == "HI" else "zero"
        return None


# Patterns for the free inputs: each bus takes all ones, all zeros, a value
# shared by buses of its width (so that compares can match), random bits, or
# all ones or all zeros but one bit, so that a net that tests only part of a
# word for all ones shows its difference
class Patterns:
    def __init__(self, count, seed):
        self.count = count
        self.mask = (1 << count) - 1
        self.random = random.Random(seed)
        self.modes = {}
        self.shared = {}
        self.values = {}

    def bus_of(self, key):
        match = re.match(r"(.*)\[(\d+)\](/\w+)?$", key)
        if match:
            return match.group(1) + (match.group(3) or ""), int(match.group(2))
        return key, 0

    def value(self, key):
        if key in self.values:
            return self.values[key]
        if key == "one":
            return self.mask
        if key == "zero":
            return 0
        # An inverted register output is the complement of its true output
        if key.startswith("register:") and key.endswith("/Q_N"):
            return self.mask ^ self.value(key[:-4] + "/Q")
        # The scan enable and scan inputs stay at their functional values, as
        # in sign-off's comparison with the RTL. scan_mode takes patterns like
        # any input: held at 0, the reset before the ring's scan bypass mux
        # read as equal to the reset after it, and two new ring bits took their
        # reset from a copy of the wrong one.
        if key == "port:scan_en" or key.startswith("port:scan_in"):
            self.values[key] = 0
            return 0
        bus, bit = self.bus_of(key)
        if bus not in self.modes:
            self.modes[bus] = [(self.random.randrange(6), self.random.randrange(32)) for _ in range(self.count)]
        modes = self.modes[bus]
        value = 0
        randoms = self.random.getrandbits(self.count)
        shared = self.shared.setdefault(bit, self.random.getrandbits(self.count))
        for index, (mode, odd_bit) in enumerate(modes):
            if mode == 0:
                bit_value = 1
            elif mode == 1:
                bit_value = 0
            elif mode == 2:
                bit_value = (shared >> index) & 1
            elif mode == 3:
                bit_value = (randoms >> index) & 1
            elif mode == 4:
                bit_value = 0 if bit == odd_bit else 1
            else:
                bit_value = 1 if bit == odd_bit else 0
            value |= bit_value << index
        self.values[key] = value
        return value


# Evaluate every net of a netlist under the patterns
def evaluate(netlist, patterns, functions):
    values = {}
    sys.setrecursionlimit(100000)

    def net_value(net):
        if net in values:
            return values[net]
        key = netlist.leaf_key(net)
        if key is not None:
            values[net] = patterns.value(key)
            return values[net]
        name, pin = netlist.driver[net]
        master, pins = netlist.instances[name]
        inputs = {}
        for input_pin, input_net in pins.items():
            if netlist.direction(master, input_pin) != "output":
                inputs[input_pin] = net_value(input_net)
        result = eval(functions[master][pin], {"MASK": patterns.mask, "ONES": patterns.mask}, {"v": inputs})
        values[net] = result
        return result

    for net in list(netlist.driver) + [n for n, d in netlist.ports.items() if d == "input"]:
        net_value(net)
    return values


def main():
    cells = read_liberty(arguments.liberty)
    functions = {}
    for name, cell in cells.items():
        functions[name] = {pin: compile_function(function)
                           for pin, (direction, function) in cell["pins"].items()
                           if direction == "output" and function and not cell["sequential"]}
    start = Netlist(arguments.start, cells)
    patched = Netlist(arguments.patched, cells)
    patterns = Patterns(arguments.patterns, arguments.seed)
    start_values = evaluate(start, patterns, functions)
    patched_values = evaluate(patched, patterns, functions)
    log(f"{len(start_values)} start nets and {len(patched_values)} patched nets under {patterns.count} patterns")

    # Classes of start nets by value, with the net nearest the logic first:
    # a buffer's output follows its input
    classes = {}
    for net, value in start_values.items():
        if value in (0, patterns.mask):
            continue
        classes.setdefault(value, []).append(net)

    def is_copy(net):
        if net not in start.driver:
            return False
        name, pin = start.driver[net]
        master, pins = start.instances[name]
        short = master[len(PREFIX):]
        if not short.startswith(BUFFERS):
            return False
        source = pins.get("A")
        return source is not None and start_values.get(source) == start_values[net]

    def start_net_for(value):
        members = classes.get(value)
        if not members:
            return None, []
        roots = [net for net in members if not is_copy(net)]
        roots.sort(key=lambda net: (not net.startswith(("u_", "\\u_")) and "." not in net, net))
        root = roots[0] if roots else sorted(members)[0]
        return root, sorted(members)

    # Registers: new, changed, or the same
    data_pins = ("D", "RESET_B", "SET_B", "DE", "GATE")
    new_registers = sorted(set(patched.registers) - set(start.registers))
    gone = sorted(set(start.registers) - set(patched.registers))
    changed = []
    for register in sorted(set(patched.registers) & set(start.registers)):
        patched_master, patched_pins = patched.instances[patched.registers[register]]
        start_master, start_pins = start.instances[start.registers[register]]
        for pin in data_pins:
            if pin in patched_pins:
                if pin not in start_pins or patched_values.get(patched_pins[pin]) != start_values.get(start_pins[pin]):
                    changed.append((register, pin))
    log(f"{len(new_registers)} new registers, {len(changed)} changed register pins, {len(gone)} registers only in the start")
    if gone:
        for register in gone:
            log(f"register only in the start: {register}")

    # Compare the other observation points: clock gate enables, macro inputs, ports
    mismatched = []
    for name, (master, pins) in patched.instances.items():
        cell = cells.get(master)
        if cell is not None and "GCLK" not in cell["pins"]:
            continue
        if name not in start.instances:
            mismatched.append(f"{name}: not in the start")
            continue
        start_pins = start.instances[name][1]
        for pin, net in pins.items():
            if patched.direction(master, pin) == "output" or pin in ("CLK", "clk0", "clk1", "clk", "ring_clk", "SCE") \
                    or pin.startswith("scan_in"):
                continue
            if pin not in start_pins:
                mismatched.append(f"{name}/{pin}: not in the start")
            elif patched_values.get(net) != start_values.get(start_pins[pin]):
                mismatched.append(f"{name}/{pin}")
    for port, direction in patched.ports.items():
        if direction != "output" or port.startswith("scan_out"):
            continue
        driver_net = port
        if patched_values.get(driver_net) != start_values.get(port):
            mismatched.append(f"port {port}")
    if mismatched:
        for item in mismatched:
            log(f"changed input of a clock gate, macro or port, which the stage does not patch: {item}")
        sys.exit(1)

    # Copy the cones: from each new or changed register's pins down to nets
    # that the start holds, or to the free inputs
    lines = []
    report = []
    new_nets = {}
    new_cells = {}
    taps = {}
    counter = [0]
    owner = {}
    current = [""]
    copied = {}

    def new_net(net):
        if net not in new_nets:
            counter[0] += 1
            new_nets[net] = f"eco_net_{counter[0]}"
        return new_nets[net]

    def map_net(net, depth=0):
        # Outputs of new registers are new nets
        if net in patched.driver:
            name, pin = patched.driver[net]
            if base_name(name) in new_registers:
                return ("new", new_net(net))
        value = patched_values.get(net)
        if net in patched.ports and patched.ports[net] == "input" and value in (0, patterns.mask):
            return ("start", net, [net])
        root, members = start_net_for(value)
        if root is not None:
            taps[net] = (root, members)
            return ("start", root, members)
        if net not in patched.driver:
            raise SystemExit(f"eco plan: net {net} has no driver and no match in the start")
        name, pin = patched.driver[net]
        master, pins = patched.instances[name]
        if cells.get(master) is None or cells[master]["sequential"]:
            raise SystemExit(f"eco plan: net {net} comes from {name} ({master}), which the start lacks")
        copy_name = copied.setdefault(name, f"eco_cell_{len(copied) + 1}")
        if copy_name not in new_cells:
            new_cells[copy_name] = None
            owner[copy_name] = current[0]
            connections = {}
            for input_pin, input_net in pins.items():
                if patched.direction(master, input_pin) == "output":
                    connections[input_pin] = ("new", new_net(input_net))
                else:
                    connections[input_pin] = map_net(input_net, depth + 1)
            new_cells[copy_name] = (master, connections)
        return ("new", new_net(net))

    # Saturation flag of a bank: update_increment and neither increment enable
    # Synthesis keeps no enable net by name, so each half's enable is found
    # among the nets that feed the bank's write data: a net that equals the
    # half's "not full" condition, or its complement, wherever update_increment
    # is 1 and update_half selects that half. The flag is then formed from it
    # with a select on update_half and an AND with update_increment, so that
    # the write data path gains one gate load on each of those nets.
    def din0_cone(bank):
        macro = f"{bank}.u_sram.u_macro"
        pins = start.instances[macro][1]
        pending = [net for pin, net in pins.items() if pin.startswith("din0")]
        cone = set()
        while pending:
            net = pending.pop()
            if net in cone:
                continue
            cone.add(net)
            if start.leaf_key(net) is not None or net not in start.driver:
                continue
            name, pin = start.driver[net]
            master, connections = start.instances[name]
            for input_pin, input_net in connections.items():
                if start.direction(master, input_pin) != "output":
                    pending.append(input_net)
        return cone

    # Rank a net's driver: an inverting gate with three or more transistors in
    # series drives its output slowly, and a tap adds load to the net, so such
    # nets come last, then the weaker drives
    def weak_driver(net):
        name = start.driver.get(net, ("", ""))[0]
        master = start.instances.get(name, ("",))[0][len(PREFIX):]
        match = re.match(r"(\w+?)_(\d+)$", master)
        if not match:
            return (1, 0)
        function, drive = match.group(1), int(match.group(2))
        stacked = bool(re.match(r"(nor[34]|nand[34]|[ao]\d\d+[ab]?(oi|ai)|[ao]\d+[ab]?(oi|ai))", function)) \
            and not re.match(r"[ao]2[12]?[ab]?(oi|ai)$", function)
        return (1 if stacked else 0, -drive)

    def q_net(netlist, register):
        return netlist.instances[netlist.registers[register]][1]["Q"]

    # Write a cone of a netlist, down to its free inputs, as a module
    def cone_of(netlist, nets):
        cells = set()
        leaves = {}
        pending = list(nets)
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            key = netlist.leaf_key(net)
            if key is not None or net not in netlist.driver:
                leaves[net] = key or ("undriven:" + net)
                continue
            name, pin = netlist.driver[net]
            cells.add(name)
            master, pins = netlist.instances[name]
            for input_pin, input_net in pins.items():
                if netlist.direction(master, input_pin) != "output":
                    pending.append(input_net)
        return cells, leaves

    def port_name(key):
        return "p_" + re.sub(r"[^A-Za-z0-9_]", "_", key)

    def wire_name(net):
        return "w_" + re.sub(r"[^A-Za-z0-9_]", "_", net)

    def write_cone(path, netlist, cells, leaves, ports, output):
        lines = ["module cone (" + ", ".join(sorted(ports) + ["out"]) + ");"]
        lines += [f"  input {port};" for port in sorted(ports)]
        lines.append("  output out;")
        wires = set()
        body = []
        for net, key in leaves.items():
            wires.add(wire_name(net))
            source = {"one": "1'b1", "zero": "1'b0"}.get(key) or port_name(key)
            body.append(f"  assign {wire_name(net)} = {source};")
        for name in sorted(cells):
            master, pins = netlist.instances[name]
            connections = []
            for pin, net in sorted(pins.items()):
                wires.add(wire_name(net))
                connections.append(f".{pin}({wire_name(net)})")
            body.append(f"  {master} {port_name(name)} ({', '.join(connections)});")
        lines += [f"  wire {wire};" for wire in sorted(wires)]
        lines += body
        lines.append(f"  assign out = {output};")
        lines.append("endmodule")
        with open(path, "w") as file:
            file.write("\n".join(lines) + "\n")

    proofs = [0]

    # Prove that a candidate gives one half's full condition: with
    # update_increment at 1 and update_half at the half's value, the patched
    # netlist's flag must equal the candidate
    def prove_half(bank, selected, flag_net, entry, increment, half):
        if len(entry) == 4:
            nets = [entry[2]]
            expression = ("~" if entry[3] else "") + wire_name(entry[2])
        else:
            first, first_inverted, second, second_inverted, output_inverted = entry
            nets = [first, second]
            expression = (f"{'~' if first_inverted else ''}{wire_name(first)} & "
                          f"{'~' if second_inverted else ''}{wire_name(second)}")
            if output_inverted:
                expression = f"~({expression})"
        golden_cells, golden_leaves = cone_of(patched, [flag_net])
        candidate_cells, candidate_leaves = cone_of(start, nets)
        ports = {port_name(key) for key in list(golden_leaves.values()) + list(candidate_leaves.values())
                 if key not in ("one", "zero")}
        increment_port = port_name(start.leaf_key(increment))
        half_port = port_name(start.leaf_key(half))
        ports |= {increment_port, half_port}
        proofs[0] += 1
        folder = os.path.join(arguments.work, f"{bank}_{selected}_{proofs[0]}")
        os.makedirs(os.path.join(folder, "in"), exist_ok=True)
        write_cone(os.path.join(folder, "in", "golden.v"), patched, golden_cells, golden_leaves, ports, wire_name(flag_net))
        write_cone(os.path.join(folder, "in", "candidate.v"), start, candidate_cells, candidate_leaves, ports, expression)
        constants = " ".join(arguments.prove_constant.format(name=name, value=value)
                             for name, value in ((increment_port, 1), (half_port, 1 if selected == "merged" else 0)))
        command = arguments.prove.format(golden="in/golden.v", candidate="in/candidate.v", top="cone", constants=constants)
        result = subprocess.run(command, shell=True, cwd=os.path.realpath(folder), stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True)
        with open(os.path.join(folder, "proof.log"), "w") as log_file:
            log_file.write(command + "\n" + result.stdout)
        verdict = {0: "equal", 1: "not equal"}.get(result.returncode, f"no answer (exit {result.returncode})")
        log(f"{bank} {selected}: {' and '.join(nets)} {verdict}")
        return result.returncode == 0

    def flag_from_enables(bank, flag_net):
        wanted = patched_values[flag_net]
        increment = q_net(start, f"{bank}.update_increment")
        half = q_net(start, f"{bank}.update_half")
        increment_value = start_values[increment]
        half_value = start_values[half]
        mask = patterns.mask
        cone = din0_cone(bank)
        chosen = {}
        for selected, care in (("clean", increment_value & ~half_value & mask), ("merged", increment_value & half_value)):
            target = wanted & care
            if target in (0, care):
                raise SystemExit(f"eco plan: the patterns never fill and never leave free the {selected} half of {bank}")
            found = []
            for net in cone:
                value = start_values.get(net)
                if value is None:
                    continue
                if value & care == target:
                    found.append((is_copy(net), len(start.loads.get(net, [])), net, False))
                elif ~value & care == target:
                    found.append((is_copy(net), len(start.loads.get(net, [])), net, True))
            found.sort(key=lambda entry: (entry[0], weak_driver(entry[2]), entry[1], entry[2]))
            candidates = [entry for entry in found]

            # Then ANDs of two nets, with either polarity at each input and the output
            nets = sorted(net for net in cone if start_values.get(net) not in (None, 0, mask))
            pairs = []
            for index, first in enumerate(nets):
                first_value = start_values[first]
                for second in nets[index + 1:]:
                    second_value = start_values[second]
                    for first_inverted in (False, True):
                        a = (~first_value & mask) if first_inverted else first_value
                        for second_inverted in (False, True):
                            b = (~second_value & mask) if second_inverted else second_value
                            both = a & b & care
                            if both == target:
                                pairs.append((first, first_inverted, second, second_inverted, False))
                            elif ~both & care == target:
                                pairs.append((first, first_inverted, second, second_inverted, True))
                if len(pairs) >= 400:
                    break
            pairs.sort(key=lambda entry: (max(weak_driver(entry[0]), weak_driver(entry[2])), entry[0], entry[2]))
            candidates += pairs

            # The patterns only suggest: take the first candidate that the proof
            # finds equal to the patched netlist's flag for this half
            for entry in candidates:
                if prove_half(bank, selected, flag_net, entry, increment, half):
                    chosen[selected] = [entry]
                    break
            else:
                raise SystemExit(f"eco plan: no net or pair of nets of {bank}'s write data proves to give the {selected} half's enable")

        # Build each half's full condition from the chosen nets
        def inverted_source(source, value, name):
            output = f"eco_net_{name}"
            new_cells[f"eco_{name}"] = (PREFIX + "inv_1", {"A": source, "Y": ("new", output)})
            owner[f"eco_{name}"] = bank
            return ("new", output), ~value & mask

        values = {}
        inputs = {}
        for selected, choice in chosen.items():
            entry = choice[0]
            if len(entry) == 4:
                copy, loads, net, inverted = entry
                source, value = ("start", net, [net]), start_values[net]
                if inverted:
                    source, value = inverted_source(source, value, f"{bank}_{selected}_full")
                tapped_enables.append(f"{bank} {selected}: {net}{' inverted' if inverted else ''}, {loads} loads before")
            else:
                first, first_inverted, second, second_inverted, output_inverted = entry
                parts = []
                for position, (net, inverted) in enumerate(((first, first_inverted), (second, second_inverted))):
                    part, part_value = ("start", net, [net]), start_values[net]
                    if inverted:
                        part, part_value = inverted_source(part, part_value, f"{bank}_{selected}_term{position}")
                    parts.append((part, part_value))
                    tapped_enables.append(f"{bank} {selected}: {net}{' inverted' if inverted else ''} (term {position}), "
                                          f"{len(start.loads.get(net, []))} loads before")
                cell = "nand2_1" if output_inverted else "and2_1"
                output_pin = "Y" if output_inverted else "X"
                value = parts[0][1] & parts[1][1]
                if output_inverted:
                    value = ~value & mask
                name = f"eco_{bank}_{selected}_full"
                new_cells[name] = (PREFIX + cell, {"A": parts[0][0], "B": parts[1][0],
                                                    output_pin: ("new", f"eco_net_{name}")})
                owner[name] = bank
                source = ("new", f"eco_net_{name}")
            inputs[selected] = source
            values[selected] = value

        # Check the formed flag against the patched netlist under every pattern
        formed = increment_value & ((half_value & values["merged"]) | (~half_value & mask & values["clean"]))
        if formed != wanted:
            raise SystemExit(f"eco plan: the flag formed from the enables of {bank} differs from the patched netlist")
        select = f"eco_{bank}_flag_select"
        new_cells[select] = (PREFIX + "mux2_1", {"A0": inputs["clean"], "A1": inputs["merged"],
                                                  "S": ("start", half, [half]), "X": ("new", f"eco_net_{bank}_flag_select")})
        gate = f"eco_{bank}_flag"
        new_cells[gate] = (PREFIX + "and2_1", {"A": ("new", f"eco_net_{bank}_flag_select"),
                                                "B": ("start", increment, [increment]),
                                                "X": ("new", f"eco_net_{bank}_flag")})
        owner[select] = owner[gate] = bank
        return ("new", f"eco_net_{bank}_flag")

    tapped_enables = []

    # New registers keep their names; their clock is hooked up after placement
    clocks = {}
    for register in new_registers:
        current[0] = register.split(".")[0]
        name = patched.registers[register]
        master, pins = patched.instances[name]
        connections = {}
        for pin, net in pins.items():
            if pin == "D" and re.match(r"u_bank_\w+\.saturated_increment$", register):
                connections[pin] = flag_from_enables(register.split(".")[0], net)
                continue
            if pin == "CLK":
                source = patched.driver.get(net)
                clocks[name] = source[0] if source else net
                continue
            if patched.direction(master, pin) == "output":
                connections[pin] = ("new", new_net(net))
            else:
                connections[pin] = map_net(net)
        new_cells[name] = (master, connections)

    # Changed registers take their new data cone
    rewired = []
    for register, pin in changed:
        current[0] = register.split(".")[0]
        name = patched.registers[register]
        net = patched.instances[name][1][pin]
        rewired.append((start.registers[register], pin, map_net(net)))

    # Write the edits as Tcl for the layout tool
    def tcl_list(items):
        return "{" + " ".join("{" + item + "}" for item in items) + "}"

    lines.append("# Generated by flow/count_core/eco_plan.py; do not edit")
    all_new_nets = set(new_nets.values())
    for master, connections in new_cells.values():
        all_new_nets.update(target[1] for target in connections.values() if target[0] == "new")
    lines.append(f"set eco_new_nets {tcl_list(sorted(all_new_nets))}")
    cell_lines = []
    for name, (master, connections) in sorted(new_cells.items()):
        pins = []
        for pin, target in sorted(connections.items()):
            if target[0] == "new":
                pins.append(f"{pin} new {{{target[1]}}} {{}}")
            else:
                pins.append(f"{pin} start {{{target[1]}}} {tcl_list(target[2])}")
        clock = clocks.get(name, "")
        cell_lines.append(f"  {{{{{name}}} {master} {{{clock}}} {{{' '.join(pins)}}}}}")
    lines.append("set eco_cells {")
    lines.extend(cell_lines)
    lines.append("}")
    lines.append("set eco_rewired {")
    for name, pin, target in rewired:
        kind = target[0]
        members = tcl_list(target[2]) if kind == "start" else "{}"
        lines.append(f"  {{{{{name}}} {pin} {kind} {{{target[1]}}} {members}}}")
    lines.append("}")
    with open(arguments.out, "w") as output:
        output.write("\n".join(lines) + "\n")

    # Report what the plan holds
    registers_new = [name for name in new_cells if base_name(name) in new_registers]
    logic_new = [name for name in new_cells if base_name(name) not in new_registers]
    report.append(f"New registers: {len(registers_new)}")
    report.extend(f"  {name} {new_cells[name][0]} clock from {clocks.get(name, '')}" for name in sorted(registers_new))
    report.append(f"Changed register pins: {len(rewired)}")
    report.extend(f"  {name}/{pin}" for name, pin, target in rewired)
    report.append(f"New logic cells: {len(logic_new)}")
    masters = {}
    for name in logic_new:
        masters[new_cells[name][0]] = masters.get(new_cells[name][0], 0) + 1
    report.extend(f"  {master} {count}" for master, count in sorted(masters.items()))
    owners = {}
    for name in logic_new:
        owners[owner[name]] = owners.get(owner[name], 0) + 1
    report.append("New logic cells by the unit whose register first needs them:")
    report.extend(f"  {unit} {count}" for unit, count in sorted(owners.items()))
    report.append("Increment enables tapped for the saturation flags:")
    report.extend(f"  {line}" for line in tapped_enables)
    report.append(f"Start nets tapped: {len(set(root for root, members in taps.values()))}")
    for net, (root, members) in sorted(taps.items()):
        report.append(f"  {net} -> {root} ({len(members)} equal nets)")
    with open(arguments.report, "w") as output:
        output.write("\n".join(report) + "\n")
    log(f"{len(registers_new)} new registers, {len(logic_new)} new logic cells, {len(rewired)} changed register pins, "
        f"{len(set(root for root, members in taps.values()))} start nets tapped; wrote {arguments.out}")


main()

#!/usr/bin/env python3
# Power at the workload by class

import argparse
import csv
import glob
import gzip
import json
import os
import re
import sys
import tomllib
from collections import defaultdict, deque

HOLD_NAME = re.compile(r"hold\d+$")
CLOCK_PORTS = re.compile(r"create_clock\s.*\[get_ports\s+\{?([^\]}]*)\}?\s*\]")
TOLERANCE_MW = 1e-6
CLASSES = ["clock network", "registers", "hold buffers", "combinational logic", "physical cells", "macros",
           "partitions"]
FIELDS = ["level", "class", "part", "instances", "internal_mw", "switching_mw", "leakage_mw", "added_mw",
          "total_mw"]


def fail(message):
    print(f"power classes: FAIL {message}")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def read_report(folder):
    path = os.path.join(folder, "report.json")
    try:
        report = json.loads(read_text(path))
        figures = report["figures"]
        float(figures["power_mw"])
        return report["top"], figures
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{path}: no design name or power figure ({error})")


def read_instances(path):
    """Each instance's cell and its internal, switching and leakage power in watts."""
    instances = {}
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(stream, 2):
            if not line.endswith("\n"):
                fail(f"{path}:{number}: the file ends inside this line")
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields, 6 expected")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: a power figure is not a number")
            # The power run rounds each part to single precision, so the total may differ in the seventh digit
            if abs(sum(values[:3]) - values[3]) > 1e-18 + 1e-6 * abs(values[3]):
                fail(f"{path}:{number}: the total is not the sum of its parts")
            if fields[0] in instances:
                fail(f"{path}:{number}: {fields[0]} is listed twice")
            instances[fields[0]] = (fields[1], values)
    if not instances:
        fail(f"{path}: no instance")
    return instances


def read_liberty_paths(path):
    match = re.search(r"set ::so::libs \[list (.*?)\]\n", read_text(path))
    if not match:
        fail(f"{path}: no list of Liberty files")
    return re.findall(r'"([^"]+)"', match.group(1))


def group_body(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index]
    fail("a Liberty group has no closing brace")


def read_liberty(paths, wanted):
    """Pin directions and clock pins of the wanted cells, and which of them hold state. Cells that Liberty
    leaves out are returned apart."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as stream:
                text = stream.read()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        for match in re.finditer(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.M):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            body = group_body(text, match.start())
            pins = {}
            clocks = set()
            for pin in re.finditer(r'^\s*(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)', body, re.M):
                pin_body = group_body(body, pin.start())
                direction = re.search(r"^\s*direction\s*:\s*(\w+)", pin_body, re.M)
                if direction:
                    pins.setdefault(pin.group(2), direction.group(1))
                if re.search(r"^\s*clock\s*:\s*true", pin_body, re.M):
                    clocks.add(pin.group(2))
            gate = re.search(r"^\s*clock_gating_integrated_cell\s*:", body, re.M) is not None
            state = re.search(r"^\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body, re.M) is not None
            cells[name] = {"pins": pins, "clocks": clocks, "gate": gate, "register": state and not gate}
    return cells, wanted - set(cells)


def read_def(path):
    """Components with their masters, and each net's connections."""
    components = {}
    nets = {}
    declared = {}
    section = None
    net = None
    collecting = False
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and len(words) > 1:
                section = words[0]
                declared[section] = int(words[1])
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                components[words[1].replace("\\", "")] = words[2]
            elif section == "NETS":
                text = line.strip()
                if words[0] == "-":
                    net = words[1].replace("\\", "")
                    nets[net] = []
                    collecting = True
                    text = text[2 + len(words[1]):]
                if collecting:
                    head = re.split(r"[+;]", text, maxsplit=1)[0]
                    for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                        nets[net].append((owner.replace("\\", ""), pin.replace("\\", "")))
                    if "+" in text or ";" in text:
                        collecting = False
    for name, count in (("COMPONENTS", len(components)), ("NETS", len(nets))):
        if declared.get(name) != count:
            fail(f"{path}: {count} {name.lower()} read, {declared.get(name)} declared")
    return components, nets


def read_clock_ports(folder):
    """Ports that carry a clock in any mode, from the constraints that sign-off wrote out."""
    paths = [os.path.join(folder, "power", "mode.sdc")]
    paths += sorted(glob.glob(os.path.join(folder, "timing", "*", "*", "effective.sdc")))
    ports = set()
    for path in paths:
        if os.path.exists(path):
            for match in CLOCK_PORTS.finditer(read_text(path)):
                ports.update(match.group(1).split())
    if not ports:
        fail(f"no create_clock on a port in {', '.join(paths)}")
    return ports


def read_hold_classes(path):
    classes = {}
    try:
        with open(path, newline="") as stream:
            for row in csv.DictReader(stream):
                classes[row["buffer"]] = row["class"]
    except (OSError, KeyError) as error:
        fail(f"cannot read the hold buffer classes in {path}: {error}")
    return classes


def base_pin(pin):
    return re.sub(r"\[\d+\]$", "", pin)


class Level:
    def __init__(self, folder, def_file, block_masters):
        self.name, self.figures = read_report(folder)
        self.folder = folder
        print(f"{self.name}: reading {def_file}")
        self.components, self.nets = read_def(def_file)
        print(f"{self.name}: reading {os.path.join(folder, 'power', 'instances.tsv')}")
        self.instances = read_instances(os.path.join(folder, "power", "instances.tsv"))
        self.check_coverage(def_file)
        masters = {cell for cell, _ in self.instances.values()}
        self.blocks = {master: kind for master, kind in block_masters.items() if master in masters}
        print(f"{self.name}: reading Liberty of {len(masters)} cells")
        libraries = read_liberty_paths(os.path.join(folder, "power", "power.tcl"))
        self.cells, unmodelled = read_liberty(libraries, masters)
        self.check_physical(unmodelled)
        self.clock_ports = read_clock_ports(folder)

    def check_physical(self, masters):
        """Accept a cell without Liberty only if it is on no signal net and draws nothing."""
        for net, connections in self.nets.items():
            for owner, pin in connections:
                if owner != "PIN" and self.components.get(owner) in masters:
                    fail(f"{self.name}: {owner} ({self.components[owner]}) has no Liberty but is on net {net}")
        for name, (master, values) in self.instances.items():
            if master in masters and any(values):
                fail(f"{self.name}: {name} ({master}) has no Liberty but draws {values[3]:.3e} W")
        for master in masters:
            self.cells[master] = {"pins": {}, "clocks": set(), "gate": False, "register": False}

    def check_coverage(self, def_file):
        missing = [name for name in self.components if name not in self.instances]
        extra = [name for name in self.instances if name not in self.components]
        if missing or extra:
            fail(f"{self.name}: {len(missing)} instances of {def_file} have no power line (first {missing[:3]}), "
                 f"{len(extra)} power lines name no instance (first {extra[:3]})")
        for name, master in self.components.items():
            if self.instances[name][0] != master:
                fail(f"{self.name}: {name} is {master} in the DEF and {self.instances[name][0]} in the power run")

    def cell(self, owner):
        return self.cells[self.components[owner]]

    def is_clock_pin(self, owner, pin):
        clocks = self.cell(owner)["clocks"]
        return pin in clocks or base_pin(pin) in clocks

    def connect(self):
        self.driver = {}
        self.loads = defaultdict(list)
        self.outputs = defaultdict(list)
        self.inputs = defaultdict(list)
        for net, connections in self.nets.items():
            for owner, pin in connections:
                if owner == "PIN":
                    continue
                if owner not in self.components:
                    fail(f"{self.name}: net {net} names {owner}, which is no component")
                directions = self.cell(owner)["pins"]
                direction = directions.get(pin, directions.get(base_pin(pin)))
                if direction is None:
                    fail(f"{self.name}: {self.components[owner]} has no pin {pin} in Liberty")
                if direction == "output":
                    self.driver[net] = owner
                    self.outputs[owner].append(net)
                elif direction == "input":
                    self.loads[net].append((owner, pin))
                    self.inputs[owner].append(net)

    def trace_clock_network(self):
        """Cells between a clock port and the clock pins of registers, clock gates, macros and partitions."""
        self.connect()
        roots = set()
        for net, connections in self.nets.items():
            if any(owner == "PIN" and pin in self.clock_ports for owner, pin in connections):
                roots.add(net)
        found = {pin for net in roots for owner, pin in self.nets[net] if owner == "PIN"}
        if self.clock_ports - found:
            fail(f"{self.name}: clock ports {sorted(self.clock_ports - found)} are on no net of the DEF")

        # Walk forward from the clock ports
        reached = set()
        clock_nets = set(roots)
        sink_nets = set()
        queue = deque(roots)
        while queue:
            net = queue.popleft()
            for owner, pin in self.loads[net]:
                cell = self.cell(owner)
                at_clock = self.is_clock_pin(owner, pin)
                master = self.components[owner]
                if cell["register"] or master in self.blocks:
                    if at_clock:
                        sink_nets.add(net)
                    continue
                if cell["gate"]:
                    if not at_clock:
                        continue
                    sink_nets.add(net)
                if owner in reached:
                    continue
                reached.add(owner)
                for output in self.outputs[owner]:
                    if output not in clock_nets:
                        clock_nets.add(output)
                        queue.append(output)

        # Keep the cells that lead to a clock pin
        network = set()
        queue = deque(sink_nets)
        while queue:
            owner = self.driver.get(queue.popleft())
            if owner is None or owner not in reached or owner in network:
                continue
            network.add(owner)
            queue.extend(net for net in self.inputs[owner] if net in clock_nets)
        self.clock_network = network

    def clock_part(self, owner):
        cell = self.cell(owner)
        if cell["gate"]:
            return "clock gates"
        if len([pin for pin, direction in cell["pins"].items() if direction == "input"]) > 1:
            return "clock muxes"
        loads = [load for net in self.outputs[owner] for load in self.loads[net]]
        if loads and all(self.blocks.get(self.components[load]) == "macros" and self.is_clock_pin(load, pin)
                         for load, pin in loads):
            return "macro clock buffers"
        return "tree buffers and inverters"

    def classify(self, hold_classes, added):
        """Rows of class and part: instances, internal, switching, leakage, added and total power in mW."""
        rows = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
        for name, (master, values) in self.instances.items():
            cell = self.cells[master]
            if master in self.blocks:
                key = (self.blocks[master], master)
            elif not any(direction == "output" for direction in cell["pins"].values()):
                key = ("physical cells", "fill, tap and decap cells")
            elif HOLD_NAME.match(name):
                if hold_classes is None:
                    key = ("hold buffers", "all")
                elif name in hold_classes:
                    key = ("hold buffers", hold_classes[name])
                else:
                    fail(f"{self.name}: hold buffer {name} is not in the hold buffer list")
            elif name in self.clock_network:
                key = ("clock network", self.clock_part(name))
            elif cell["register"]:
                key = ("registers", "flip-flops and latches")
            else:
                key = ("combinational logic", "all")
            row = rows[key]
            row[0] += 1
            for index in range(3):
                row[index + 1] += values[index] * 1e3
            row[5] += values[3] * 1e3
            if master in self.blocks:
                if master not in added:
                    fail(f"{self.name}: no power is stated for block {master}")
                row[4] += added[master]
                row[5] += added[master]
        if hold_classes is not None:
            extra = [name for name in hold_classes if name not in self.instances]
            if extra:
                fail(f"{self.name}: {len(extra)} listed hold buffers are not in the layout (first {extra[:3]})")
        order = {name: index for index, name in enumerate(CLASSES)}
        self.rows = sorted(rows.items(), key=lambda item: (order[item[0][0]], item[0][1]))
        return self.rows

    def check_total(self):
        total = sum(values[5] for _, values in self.rows)
        reported = float(self.figures["power_mw"])
        print(f"{self.name}: classes sum to {total:.6f} mW, sign-off reports {reported:.6f} mW")
        if abs(total - reported) > TOLERANCE_MW:
            fail(f"{self.name}: the classes sum to {total:.6f} mW, {total - reported:+.6f} mW off sign-off's "
                 f"power_mw")
        return total


def class_totals(rows):
    totals = defaultdict(float)
    for (name, _), values in rows:
        totals[name] += values[5]
    return totals


def compare_with_signoff(level):
    """Print sign-off's own split beside this one, and how its clock group matches the traced network."""
    totals = class_totals(level.rows)
    figures = level.figures
    pairs = [("clock_power_mw", totals["clock network"], "clock network"),
             ("sequential_power_mw", totals["registers"], "registers"),
             ("combinational_power_mw", totals["hold buffers"] + totals["combinational logic"]
              + totals["physical cells"], "hold buffers, combinational logic and physical cells"),
             ("macro_power_mw", totals["macros"] + totals["partitions"], "macros and partitions")]
    for figure, own, label in pairs:
        if figure in figures:
            print(f"{level.name}: sign-off {figure} {float(figures[figure]):.4f}, {label} {own:.4f}")
    path = os.path.join(level.folder, "power", "clocks.log")
    if os.path.exists(path):
        group = {line.split(" ", 2)[2].strip() for line in read_text(path).splitlines()
                 if line.startswith("GROUP clock ")}
        print(f"{level.name}: sign-off's clock group has {len(group)} cells, the traced network "
              f"{len(level.clock_network)}, {len(group & level.clock_network)} in both")


def print_rows(title, header, rows):
    print(title)
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    for row in [header] + rows:
        print("  " + "  ".join(str(value).rjust(width) if index > 1 else str(value).ljust(width)
                               for index, (value, width) in enumerate(zip(row, widths))))


def write_level(level, folder):
    path = os.path.join(folder, f"power_classes_{level.name}.csv")
    table = []
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(FIELDS)
        for (name, part), values in level.rows:
            writer.writerow([level.name, name, part, values[0]] + [f"{value:.6f}" for value in values[1:]])
            table.append([name, part, values[0], f"{values[1]:.3f}", f"{values[2]:.3f}", f"{values[3]:.4f}",
                          f"{values[4]:.3f}", f"{values[5]:.3f}"])
    print_rows(f"{level.name}: power by class in mW, written to {path}",
               ["class", "part", "cells", "internal", "switching", "leakage", "added", "total"], table)


def write_block(top, partition, count, folder):
    """Top's own classes and macros, with each partition class taken as many times as it is placed."""
    path = os.path.join(folder, "power_classes_block.csv")
    parts = {}
    for (name, part), values in top.rows:
        if name != "partitions":
            parts[(name, part)] = [values[5], 0.0]
    for (name, part), values in partition.rows:
        parts.setdefault((name, part), [0.0, 0.0])[1] += count * values[5]
    order = {name: index for index, name in enumerate(CLASSES)}
    keys = sorted(parts, key=lambda key: (order[key[0]], key[1]))
    block = sum(sum(values) for values in parts.values())
    table = []
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["class", "part", "top_mw", "partitions_mw", "block_mw", "share_pct"])
        for key in keys:
            own, placed = parts[key]
            writer.writerow(list(key) + [f"{own:.6f}", f"{placed:.6f}", f"{own + placed:.6f}",
                                         f"{100 * (own + placed) / block:.3f}"])
            table.append(list(key) + [f"{own:.3f}", f"{placed:.3f}", f"{own + placed:.3f}",
                                      f"{100 * (own + placed) / block:.1f}"])
        for name in CLASSES[:-1]:
            own = sum(parts[key][0] for key in keys if key[0] == name)
            placed = sum(parts[key][1] for key in keys if key[0] == name)
            if own or placed:
                writer.writerow([name, "class total", f"{own:.6f}", f"{placed:.6f}", f"{own + placed:.6f}",
                                 f"{100 * (own + placed) / block:.3f}"])
                table.append([name, "class total", f"{own:.3f}", f"{placed:.3f}", f"{own + placed:.3f}",
                              f"{100 * (own + placed) / block:.1f}"])
        own = sum(values[0] for values in parts.values())
        placed = sum(values[1] for values in parts.values())
        writer.writerow(["block", "total", f"{own:.6f}", f"{placed:.6f}", f"{block:.6f}", "100.000"])
        table.append(["block", "total", f"{own:.3f}", f"{placed:.3f}", f"{block:.3f}", "100.0"])
    print_rows(f"block: power by class in mW, {count} partitions, written to {path}",
               ["class", "part", "top", "partitions", "block", "%"], table)
    reported = float(top.figures["power_mw"])
    print(f"block: {block:.6f} mW, sign-off reports {reported:.6f} mW for {top.name}")
    if abs(block - reported) > TOLERANCE_MW:
        fail(f"block: the classes sum to {block:.6f} mW, {block - reported:+.6f} mW off {top.name}'s power_mw")


def main():
    parser = argparse.ArgumentParser(description="Split the power of the sign-off workload run by class.")
    parser.add_argument("--top", required=True, help="sign-off folder of the top level")
    parser.add_argument("--top-def", help="the top's final DEF (default: its sign-off layout/final.def)")
    parser.add_argument("--top-hold", help="hold buffer list with a class column (hold_buffers_detail.csv)")
    parser.add_argument("--partition", help="sign-off folder of the hardened partition")
    parser.add_argument("--partition-def", help="the partition's final DEF (default: its sign-off layout)")
    parser.add_argument("--partition-hold", help="the partition's hold buffer list")
    parser.add_argument("--limits", action="append", default=[], help="sign-off file with [power] macro_mw")
    parser.add_argument("--output", required=True, help="folder for the CSV files")
    arguments = parser.parse_args()

    # Read the power stated for each macro
    added = {}
    blocks = {}
    for path in arguments.limits:
        try:
            power = tomllib.loads(read_text(path)).get("power", {})
        except tomllib.TOMLDecodeError as error:
            fail(f"{path}: {error}")
        for master, value in power.get("macro_mw", {}).items():
            added[master] = float(value)
            blocks[master] = "macros"
    os.makedirs(arguments.output, exist_ok=True)

    # Split the partition first, whose total the top takes for each placement
    partition = None
    if arguments.partition:
        partition = Level(arguments.partition, arguments.partition_def
                          or os.path.join(arguments.partition, "layout", "final.def"), blocks)
        partition.trace_clock_network()
        partition.classify(read_hold_classes(arguments.partition_hold) if arguments.partition_hold else None,
                           added)
        write_level(partition, arguments.output)
        compare_with_signoff(partition)
        partition.check_total()
        if partition.name not in added:
            added[partition.name] = float(partition.figures["power_mw"])
        blocks[partition.name] = "partitions"

    # Split the top
    top = Level(arguments.top, arguments.top_def or os.path.join(arguments.top, "layout", "final.def"), blocks)
    top.trace_clock_network()
    top.classify(read_hold_classes(arguments.top_hold) if arguments.top_hold else None, added)
    write_level(top, arguments.output)
    compare_with_signoff(top)
    top.check_total()

    # Put the partitions' classes in place of their totals
    if partition:
        count = sum(1 for master, _ in top.instances.values() if master == partition.name)
        if count == 0:
            fail(f"{top.name} places no {partition.name}")
        write_block(top, partition, count, arguments.output)
    print("power classes: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())

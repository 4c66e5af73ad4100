#!/usr/bin/env python3
# Static IR drop hotspot report

import argparse
import csv
import math
import os
import re
import statistics
import sys
from collections import defaultdict


def fail(message):
    print(f"ir hotspot: FAIL {message}")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def read_settings(path):
    """Supply voltage, instance power and layer resistances of sign-off's drop analysis."""
    text = read_text(path)
    volts = re.search(r'set ::so::volts "([\d.]+)"', text)
    watts = re.search(r"set ::so::watts \[list (.*?)\]\n", text)
    ohms = re.search(r"set ::so::ohms \[list (.*?)\]\n", text)
    if not volts or not watts or not ohms:
        fail(f"{path}: no supply voltage, instance power or layer resistances")
    power = {name.replace("\\", ""): value for name, value in pairs(watts.group(1)).items()}
    return float(volts.group(1)), power, pairs(ohms.group(1))


def pairs(text):
    values = re.findall(r'"((?:[^"\\]|\\.)*)"', text)
    if len(values) % 2:
        fail("a name and value list has an odd length")
    try:
        return {values[index]: float(values[index + 1]) for index in range(0, len(values), 2)}
    except ValueError as error:
        fail(f"a name and value list holds {error}")


def read_voltages(path):
    pins = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        if next(reader, None) != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            fail(f"{path}: unexpected header")
        for number, row in enumerate(reader, 2):
            try:
                pins.append((row[0].replace("\\", ""), row[2], float(row[3]), float(row[4]), float(row[5])))
            except (IndexError, ValueError):
                fail(f"{path}:{number}: cannot read '{','.join(row)[:60]}'")
    if not pins:
        fail(f"{path}: no pin voltage")
    return pins


def read_currents(path):
    """Resistor currents of the grid, keyed by node (layer, x, y)."""
    edges = defaultdict(list)
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        next(reader, None)
        for number, row in enumerate(reader, 2):
            try:
                first = (row[0], float(row[1]), float(row[2]))
                second = (row[3], float(row[4]), float(row[5]))
                current = float(row[6])
            except (IndexError, ValueError):
                fail(f"{path}:{number}: cannot read '{','.join(row)[:60]}'")
            edges[first].append((second, current))
            edges[second].append((first, current))
    if not edges:
        fail(f"{path}: no grid current")
    return edges


def read_layout(path, net):
    """Masters and placement status of the components, and the straight supply wires of one net as
    (layer, x0, y0, x1, y1, width) in um."""
    text = read_text(path)
    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not components:
        fail(f"{path}: no components")
    masters = {}
    for statement in components.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER|UNPLACED)", statement, re.S)
        if match:
            masters[match.group(1).replace("\\", "")] = (match.group(2), match.group(3))
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not units or not section:
        fail(f"{path}: no units or special nets")
    scale = float(units.group(1))
    wires = []
    pattern = (r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)\s+\+\s+SHAPE\s+(\w+)"
               r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-" or words[1] != net:
            continue
        for layer, width, shape, x0, y0, x1, y1 in re.findall(pattern, statement):
            if shape == "DRCFILL":
                continue
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            wires.append((layer, int(x0) / scale, int(y0) / scale, int(x1) / scale, int(y1) / scale,
                          int(width) / scale))
    if not wires:
        fail(f"{path}: net {net} has no supply wire")
    return masters, wires


def wire_distance(wire, x, y):
    _, x0, y0, x1, y1, width = wire
    dx = max(min(x0, x1) - width / 2 - x, 0, x - max(x0, x1) - width / 2)
    dy = max(min(y0, y1) - width / 2 - y, 0, y - max(y0, y1) - width / 2)
    return math.hypot(dx, dy)


def layer_level(layer):
    match = re.match(r"M(\d+)$", layer)
    return int(match.group(1)) if match else 0


def walk_to_source(edges, start, top_level):
    """Steps from a node towards the sources, each time along the largest current that does not go down."""
    node = start
    path = [(node, 0.0)]
    seen = {node}
    while layer_level(node[0]) < top_level:
        steps = [(current, other) for other, current in edges[node]
                 if other not in seen and layer_level(other[0]) >= layer_level(node[0])]
        if not steps:
            break
        current, node = max(steps)
        seen.add(node)
        path.append((node, current))
    return path


def summarize_path(path, wires, ohms):
    """Runs of one layer with their length, current and the drop of their wire, and the vias between them."""
    runs = []
    for (previous, _), (node, current) in zip(path, path[1:]):
        if node[0] != previous[0]:
            runs.append(["via", f"{previous[0]}-{node[0]}", previous, node, 0.0, current, current, None])
            continue
        length = abs(node[1] - previous[1]) + abs(node[2] - previous[2])
        middle = ((node[1] + previous[1]) / 2, (node[2] + previous[2]) / 2)
        widths = [wire[5] for wire in wires if wire[0] == node[0] and wire_distance(wire, *middle) < 1e-3]
        drop = ohms[node[0]] * length / max(widths) * current if widths and node[0] in ohms else None
        if runs and runs[-1][0] == "wire" and runs[-1][1] == node[0]:
            run = runs[-1]
            run[3] = node
            run[4] += length
            run[5] = min(run[5], current)
            run[6] = max(run[6], current)
            run[7] = None if run[7] is None or drop is None else run[7] + drop
        else:
            runs.append(["wire", node[0], previous, node, length, current, current, drop])
    return runs


def main():
    parser = argparse.ArgumentParser(description="Report the worst nodes of a static IR drop run.")
    parser.add_argument("--ir", required=True, help="sign-off ir folder of the level")
    parser.add_argument("--net", default="VDD")
    parser.add_argument("--def", dest="def_file", required=True, help="the level's final DEF")
    parser.add_argument("--count", type=int, default=5, help="worst nodes to list")
    parser.add_argument("--radius", type=float, default=3.0, help="um around the worst node for its neighbours")
    parser.add_argument("--neighbours", type=int, default=12, help="neighbours to list, by power")
    parser.add_argument("--window", type=float, default=10.8, help="um side of the compared windows")
    arguments = parser.parse_args()

    # Read the drop run
    stem = os.path.join(arguments.ir, arguments.net)
    volts, watts, ohms = read_settings(stem + ".tcl")
    print(f"ir hotspot: reading {stem}.voltage.csv and {stem}.current.csv")
    pins = read_voltages(stem + ".voltage.csv")
    edges = read_currents(stem + ".current.csv")
    masters, wires = read_layout(arguments.def_file, arguments.net)
    unknown = [pin[0] for pin in pins if pin[0] not in masters]
    if unknown:
        fail(f"{len(unknown)} instances of the drop run are not in {arguments.def_file} (first {unknown[:3]})")
    ground = arguments.net.upper().startswith(("VSS", "GND"))

    def power(instance):
        return watts.get(instance, 0.0)

    def drop(voltage):
        return 1e3 * (voltage if ground else volts - voltage)

    # List the worst nodes
    ordered = sorted(pins, key=lambda pin: -drop(pin[4]))
    print(f"\nworst nodes of {arguments.net} ({volts} V supply)")
    print(f"  {'drop mV':>8} {'%':>6}  {'x':>8} {'y':>8}  layer  instance (cell, uW)")
    for name, layer, x, y, voltage in ordered[:arguments.count]:
        print(f"  {drop(voltage):8.3f} {drop(voltage) / volts / 10:6.3f}  {x:8.3f} {y:8.3f}  {layer:5}  "
              f"{name} ({masters[name][0]}, {power(name) * 1e6:.2f})")
    name, layer, x, y, voltage = ordered[0]

    # List the neighbours of the worst node
    near = []
    for pin in pins:
        distance = math.hypot(pin[2] - x, pin[3] - y)
        if distance <= arguments.radius:
            near.append((power(pin[0]), distance, pin))
    near.sort(key=lambda item: -item[0])
    total = sum(item[0] for item in near)
    print(f"\ninstances within {arguments.radius} um of {name}, the {arguments.neighbours} largest by power")
    for other_watts, distance, (other, _, _, _, other_voltage) in near[:arguments.neighbours]:
        print(f"  {distance:5.2f} um  {drop(other_voltage):6.3f} mV  {other_watts * 1e6:7.2f} uW  "
              f"{other_watts / volts * 1e6:6.1f} uA  {other} ({masters[other][0]})")
    print(f"  all {len(near)}: {total * 1e6:.1f} uW, {total / volts * 1e6:.1f} uA, "
          f"{total * 1e6 / (math.pi * arguments.radius ** 2):.2f} uW/um2")

    # Compare the window centred on the node with the other windows of the same grid. Fixed
    # instances are left out, because the voltage file puts a block's whole power at one point.
    side = arguments.window
    origin = (x - side / 2, y - side / 2)
    windows = defaultdict(float)
    for other, _, px, py, _ in pins:
        if masters[other][1] == "PLACED":
            windows[((px - origin[0]) // side, (py - origin[1]) // side)] += power(other)
    occupied = sorted(value for value in windows.values() if value > 0)
    own = windows[(0.0, 0.0)]
    rank = sum(1 for value in occupied if value > own) + 1
    print(f"\n{side} um window of placed cells centred on the worst node: {own * 1e6:.1f} uW, rank {rank} of "
          f"{len(occupied)} windows with power, median {statistics.median(occupied) * 1e6:.1f} uW")
    fixed = [(power(pin[0]), pin) for pin in pins if masters[pin[0]][1] != "PLACED" and power(pin[0]) > 0]
    if fixed:
        nearest = min(fixed, key=lambda item: math.hypot(item[1][2] - x, item[1][3] - y))
        print(f"nearest fixed instance with power: {nearest[1][0]} ({masters[nearest[1][0]][0]}), "
              f"{nearest[0] * 1e3:.3f} mW, {math.hypot(nearest[1][2] - x, nearest[1][3] - y):.2f} um away")

    # List the nearest supply wires on each layer
    print(f"\nnearest {arguments.net} wires")
    for level in sorted({layer_level(wire[0]) for wire in wires}):
        candidates = [wire for wire in wires if layer_level(wire[0]) == level]
        for wire in sorted(candidates, key=lambda wire: wire_distance(wire, x, y))[:2]:
            print(f"  M{level}  {wire_distance(wire, x, y):6.2f} um  width {wire[5]:.3f}  "
                  f"({wire[1]:.3f}, {wire[2]:.3f}) to ({wire[3]:.3f}, {wire[4]:.3f})")

    # Walk from the worst node to the sources
    nodes = [node for node in edges if node[0] == layer]
    start = min(nodes, key=lambda node: math.hypot(node[1] - x, node[2] - y))
    top_level = max(layer_level(wire[0]) for wire in wires)
    path = walk_to_source(edges, start, top_level)
    print(f"\npath from {start[0]} ({start[1]}, {start[2]}) along the largest current; a wire's drop is its "
          f"current times length over width at the drop run's sheet resistance, and vias are left out")
    runs = summarize_path(path, wires, ohms)
    for kind, layers, first, last, length, low, high, wire_drop in runs:
        if kind == "via":
            print(f"  via {layers:7}  at ({first[1]:.3f}, {first[2]:.3f})  {high * 1e6:7.1f} uA")
        else:
            estimate = "" if wire_drop is None else f"  {wire_drop * 1e3:.3f} mV"
            print(f"  {layers:11}  ({first[1]:.3f}, {first[2]:.3f}) to ({last[1]:.3f}, {last[2]:.3f})  "
                  f"{length:6.2f} um  {low * 1e6:6.1f} to {high * 1e6:6.1f} uA{estimate}")
    wire_total = sum(run[7] for run in runs if run[0] == "wire" and run[7] is not None)
    print(f"  wires {wire_total * 1e3:.3f} mV of the node's {drop(voltage):.3f} mV")
    if layer_level(path[-1][0][0]) < top_level:
        fail(f"the walk stopped on {path[-1][0][0]} at ({path[-1][0][1]}, {path[-1][0][2]}) short of M{top_level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

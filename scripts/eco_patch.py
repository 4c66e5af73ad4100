#!/usr/bin/env python3
# Functional ECO patch from a new netlist
"""Compare a routed netlist with the synthesized netlist of changed RTL, by
random simulation over the registers and ports that both share, and write
the smallest patch that makes the routed one compute what the new one does.

A register of the new netlist that the routed one lacks is added with the
cone of its D pin, and every net of that cone that the routed netlist already
computes is taken from there. A register whose next state differs is mended
where its cone first differs: a net of the new netlist that the routed
netlist has with the new registers held at their reset-free value 0 is added
in front of that net's loads. The patched netlist is simulated again, and the
script fails unless every register and port then agrees.
"""

import argparse
import fnmatch
import gzip
import json
import re
import sys

import numpy as np

WORDS = 64  # 4,096 random patterns


# Liberty: inputs, outputs with their functions, and which cells store state
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            cell = pin = None
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = cells.setdefault(match.group(1), {"in": [], "out": {}, "seq": False})
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                if re.match(r"\s*(ff|latch|statetable|clock_gating_integrated_cell)\b", line):
                    cell["seq"] = True
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and pin:
                    if match.group(1) == "input" and pin not in cell["in"]:
                        cell["in"].append(pin)
                    elif match.group(1) == "output":
                        cell["out"].setdefault(pin, None)
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and pin:
                    cell["out"][pin] = match.group(1)
    return cells


# Liberty function text to a Python expression over numpy words
def compile_function(text):
    text = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    tokens = re.findall(r"[A-Za-z_]\w*|[()~&|^]|[01]", text)
    out = []
    previous = None
    for token in tokens:
        # juxtaposition is AND in Liberty
        if previous is not None and (previous not in "(~&|^" ) and token not in ")&|^":
            out.append("&")
        if re.match(r"[A-Za-z_]", token):
            out.append(f"v[{token!r}]")
        elif token == "1":
            out.append("ONES")
        elif token == "0":
            out.append("ZERO")
        else:
            out.append(token)
        previous = token
    return compile(" ".join(out), text, "eval")


# Flat gate-level Verilog: instances with named pin connections
def read_netlist(path):
    text = open(path).read()
    module = re.search(r"\bmodule\s+(\w+)", text).group(1)
    inputs, outputs = [], []
    for kind, names in re.findall(r"^\s*(input|output)\s+(?:\[[^\]]*\]\s*)?([^;]*);", text, re.M):
        target = inputs if kind == "input" else outputs
        target.extend(name.strip() for name in names.split(",") if name.strip())
    bus_ports = {}
    for kind, msb, lsb, names in re.findall(r"^\s*(input|output)\s+\[(\d+):(\d+)\]\s*([^;]*);", text, re.M):
        for name in names.split(","):
            bus_ports[name.strip()] = (int(msb), int(lsb))
    ports_in, ports_out = [], []
    for names, target in ((inputs, ports_in), (outputs, ports_out)):
        for name in names:
            if name in bus_ports:
                msb, lsb = bus_ports[name]
                target.extend(f"{name}[{bit}]" for bit in range(min(msb, lsb), max(msb, lsb) + 1))
            else:
                target.append(name)
    instances = {}
    body = text[text.index(";") + 1:]
    name_re = r"(\\\S+|[A-Za-z_][\w$]*)"
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+" + name_re + r"\s*\((.*?)\);", body, re.M | re.S):
        cell, name, pins = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", pins):
            net = net.strip()
            if net:
                connections[pin] = net.lstrip("\\")
        instances[name.lstrip("\\").strip()] = (cell, connections)
    return module, ports_in, ports_out, instances


def register_key(name):
    return name


class Design:
    def __init__(self, path, cells):
        self.module, self.inputs, self.outputs, self.instances = read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            info = cells.get(cell)
            if info is None:
                # fill, taps and decap have no Liberty function and no pins
                if pins:
                    raise SystemExit(f"eco: no Liberty cell {cell} for {name}")
                continue
            for pin, net in pins.items():
                if pin in info["out"]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.registers = {name for name, (cell, _) in self.instances.items()
                          if cell in cells and cells[cell]["seq"] and "D" in cells[cell]["in"]}

    # Evaluate every net from register states and input values
    def simulate(self, state, inputs, constants):
        values = {"1'b1": ONES_WORDS, "1'b0": ZERO_WORDS}
        for net, value in inputs.items():
            values[net] = value
        for net, value in constants.items():
            values[net] = ONES_WORDS if value else ZERO_WORDS
        for name in self.registers:
            cell, pins = self.instances[name]
            value = state[name]
            for pin, net in pins.items():
                if pin == "QN":
                    values[net] = ~value
                elif pin == "Q":
                    values[net] = value
        pending = [name for name in self.instances if name not in self.registers
                   and self.instances[name][0] in self.cells
                   and self.cells[self.instances[name][0]]["out"]
                   and not self.cells[self.instances[name][0]]["seq"]]
        compiled = self.compiled = {}
        self.order = []
        progress = True
        while pending and progress:
            progress = False
            rest = []
            for name in pending:
                cell, pins = self.instances[name]
                info = self.cells[cell]
                try:
                    local = {pin: values[pins[pin]] for pin in info["in"] if pin in pins}
                except KeyError:
                    rest.append(name)
                    continue
                for pin, function in info["out"].items():
                    if pin not in pins or function is None:
                        continue
                    code = compiled.setdefault((cell, pin), compile_function(function))
                    values[pins[pin]] = eval(code, {"v": local, "ONES": ONES_WORDS, "ZERO": ZERO_WORDS})
                self.order.append(name)
                progress = True
            pending = rest
        self.rank = {name: index for index, name in enumerate(self.order)}
        return values

    # Cells and registers that a net reaches, up to the registers' D pins
    def fanout(self, net):
        cells, registers, queue, seen = [], set(), [net], {net}
        while queue:
            for instance, pin in self.loads.get(queue.pop(), []):
                if instance in self.registers:
                    if pin == "D":
                        registers.add(instance)
                elif instance in self.rank:
                    cells.append(instance)
                    for out_pin in self.cells[self.instances[instance][0]]["out"]:
                        out = self.instances[instance][1].get(out_pin)
                        if out and out not in seen:
                            seen.add(out)
                            queue.append(out)
        return sorted(set(cells), key=self.rank.get), registers

    # Values of a net's fanout with the net's loads reading another value
    def evaluate_cone(self, values, net, replacement, cells):
        local_values = {}

        def read(name):
            return local_values[name] if name in local_values else values[name]

        for instance in cells:
            cell, pins = self.instances[instance]
            info = self.cells[cell]
            local = {pin: (replacement if pins[pin] == net else read(pins[pin])) for pin in info["in"] if pin in pins}
            for pin, function in info["out"].items():
                if pin in pins and function is not None:
                    local_values[pins[pin]] = eval(self.compiled[(cell, pin)], {"v": local, "ONES": ONES_WORDS,
                                                                                 "ZERO": ZERO_WORDS})
        return local_values


ONES_WORDS = np.full(WORDS, np.uint64(0xFFFFFFFFFFFFFFFF), dtype=np.uint64)
ZERO_WORDS = np.zeros(WORDS, dtype=np.uint64)


def random_words(generator):
    return generator.integers(0, 2**64, WORDS, dtype=np.uint64, endpoint=False)


def signature(value):
    return value.tobytes()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="routed netlist")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in both")
    parser.add_argument("--flop", required=True, help="scan flop cell for new registers")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--ignore-port", action="append", default=[], help="outputs that only the layout drives")
    parser.add_argument("--depth", type=int, default=8, help="gates searched ahead of a differing register")
    parser.add_argument("--max-loads", type=int, default=64)
    parser.add_argument("--max-cone", type=int, default=3000)
    args = parser.parse_args()

    cells = read_liberty(args.lib)
    start = Design(args.start, cells)
    new = Design(args.new, cells)
    new.outputs = [port for port in new.outputs
                   if not any(fnmatch.fnmatchcase(port, pattern) for pattern in args.ignore_port)]
    print(f"eco: start {len(start.instances)} cells, {len(start.registers)} registers; "
          f"new {len(new.instances)} cells, {len(new.registers)} registers")

    added = sorted(new.registers - start.registers)
    removed = sorted(start.registers - new.registers)
    if removed:
        raise SystemExit(f"eco: registers gone in the new netlist: {removed[:5]}")
    print(f"eco: new registers {added}")

    # Shared random start states and inputs
    generator = np.random.default_rng(args.seed)
    state = {name: random_words(generator) for name in sorted(new.registers | start.registers)}
    inputs = {port: random_words(generator) for port in new.inputs}
    constants = {}
    for hold in args.hold:
        port, value = hold.split("=")
        constants[port] = int(value)
        inputs.pop(port, None)

    start_values = start.simulate(state, inputs, constants)
    new_values = new.simulate(state, inputs, constants)
    # the new netlist with the added registers at 0, as the start behaves
    old_state = dict(state)
    for name in added:
        old_state[name] = ZERO_WORDS
    new_old_values = new.simulate(old_state, inputs, constants)

    # Nets of the start by signature, either polarity
    by_signature = {}
    for net, value in start_values.items():
        by_signature.setdefault(signature(value), (net, False))
    for net, value in start_values.items():
        by_signature.setdefault(signature(~value), (net, True))

    def d_value(design, values, name):
        return values[design.instances[name][1]["D"]]

    # Registers whose next state differs, and differing ports
    changed = [name for name in sorted(start.registers)
               if signature(d_value(start, start_values, name)) != signature(d_value(new, new_values, name))]
    changed_ports = [port for port in new.outputs
                     if signature(start_values.get(port, ZERO_WORDS)) != signature(new_values.get(port, ZERO_WORDS))]
    print(f"eco: {len(changed)} registers and {len(changed_ports)} ports differ")

    # Patch state
    new_cells = []      # (name, cell, {pin: net})
    new_nets = []
    moves = []          # (start_net, [(inst, pin)], new_net)
    mapped = {}         # new-netlist net -> start net (or created net)
    counter = [0]

    def fresh(kind):
        counter[0] += 1
        return f"{args.prefix}{kind}_{counter[0]}"

    def find(net):
        # an existing start net of equal or opposite function
        if net in mapped:
            return mapped[net], False
        return by_signature.get(signature(new_values[net]))

    def lookup(net):
        # an existing start net of equal function, or an inverter on one of the opposite
        found = find(net)
        if found is None:
            return None
        start_net, inverted = found
        if not inverted:
            mapped[net] = start_net
            return start_net
        out = fresh("net")
        new_nets.append(out)
        new_cells.append((fresh("inv"), "INVx1_ASAP7_75t_R", {"A": start_net, "Y": out}))
        mapped[net] = out
        return out

    def build(net):
        # copy the driver of a new-netlist net, reusing start nets where they exist
        existing = lookup(net)
        if existing is not None:
            return existing
        if net in new_registers_q:
            return new_registers_q[net]
        instance, pin = new.driver[net]
        cell, pins = new.instances[instance]
        out = fresh("net")
        new_nets.append(out)
        mapped[net] = out
        connections = {pin: out}
        for input_pin in cells[cell]["in"]:
            connections[input_pin] = build(pins[input_pin])
        new_cells.append((fresh("cell"), cell, connections))
        return out

    # Added registers keep the new netlist's name, on the scan flop
    new_registers_q = {}
    held_true_nets = {}
    register_cells = {}
    for name in added:
        cell, pins = new.instances[name]
        q_net = fresh("net")
        new_nets.append(q_net)
        if "QN" in pins:
            new_registers_q[pins["QN"]] = q_net
        else:
            raise SystemExit(f"eco: {name} has no QN pin")
        register_cells[name] = {"QN": q_net}
    for name in added:
        register_cells[name]["D"] = build(new.instances[name][1]["D"])

    # Changed registers: find the start nets that, combined with one new register, give their loads the new function
    new_d = {name: signature(d_value(new, new_values, name)) for name in start.registers}
    remaining = set(changed)
    # nets up to a few gates ahead of the differing registers, whose fanout is a lane's logic rather than a tree
    candidates = {}
    for name in changed:
        queue = [(start.instances[name][1]["D"], 0)]
        while queue:
            net, depth = queue.pop()
            if candidates.get(net, 99) <= depth:
                continue
            candidates[net] = depth
            driver = start.driver.get(net)
            if depth < args.depth and driver and driver[0] not in start.registers and driver[0] in start.rank:
                cell, pins = start.instances[driver[0]]
                queue.extend((pins[pin], depth + 1) for pin in cells[cell]["in"] if pin in pins)
    reach = {}
    for net in candidates:
        if len(start.loads.get(net, [])) > args.max_loads:
            continue
        cone, registers = start.fanout(net)
        if registers & remaining and len(cone) <= args.max_cone:
            reach[net] = (cone, registers)
    print(f"eco: {len(reach)} candidate nets for {len(remaining)} differing registers")
    operations = (("or", lambda value, held: value | held), ("and_not", lambda value, held: value & ~held))
    while remaining:
        best = None
        for net in sorted(reach, key=lambda item: (-len(reach[item][1] & remaining), item)):
            cone, registers = reach[net]
            if not registers & remaining or (best and len(registers & remaining) <= len(best[3])):
                break
            for held_name in added:
                for operation, function in operations:
                    replacement = function(start_values[net], state[held_name])
                    local = start.evaluate_cone(start_values, net, replacement, cone)
                    local[net] = replacement
                    fixed = {name for name in registers
                             if signature(local.get(start.instances[name][1]["D"],
                                                    start_values[start.instances[name][1]["D"]])) == new_d[name]}
                    if fixed == registers:
                        best = (net, held_name, operation, registers & remaining)
                        break
                if best and best[0] == net:
                    break
        if best is None:
            raise SystemExit(f"eco: no single net mends {sorted(remaining)[:5]}")
        net, held_name, operation, fixed = best
        remaining -= fixed
        held_q = new_registers_q[new.instances[held_name][1]["QN"]]
        out = fresh("net")
        new_nets.append(out)
        # the register drives its complement, so the combination takes QN
        cell = "OR2x2_ASAP7_75t_R" if operation == "or" else "AND2x2_ASAP7_75t_R"
        if operation == "or":
            held_true = held_true_nets.get(held_name)
            for name, cell_name, connections in new_cells:
                if held_true is None and cell_name.startswith("INVx") and connections.get("A") == held_q:
                    held_true = connections["Y"]
            if held_true is None:
                held_true = fresh("net")
                new_nets.append(held_true)
                new_cells.append((fresh("inv"), "INVx1_ASAP7_75t_R", {"A": held_q, "Y": held_true}))
                held_true_nets[held_name] = held_true
            new_cells.append((fresh("cell"), cell, {"A": net, "B": held_true, "Y": out}))
        else:
            new_cells.append((fresh("cell"), cell, {"A": net, "B": held_q, "Y": out}))
        moves.append((net, list(start.loads.get(net, [])), out))
        print(f"eco: {net} ({operation} {held_name}) mends {len(fixed)} registers on {len(start.loads.get(net, []))} loads")

    # Apply the patch to a copy of the start and simulate again
    patched = start
    for old, loads, replacement in moves:
        for instance, pin in loads:
            patched.instances[instance][1][pin] = replacement
    for name, cell, connections in new_cells:
        patched.instances[name] = (cell, dict(connections))
    for name, pins in register_cells.items():
        patched.instances[name] = (args.flop, {"QN": pins["QN"], "D": pins["D"]})
        patched.registers.add(name)
    # with patterns that the patch was not derived from
    generator = np.random.default_rng(args.seed + 1)
    state = {name: random_words(generator) for name in sorted(new.registers)}
    inputs = {port: random_words(generator) for port in new.inputs if port not in constants}
    patched_values = patched.simulate(state, inputs, constants)
    new_values = new.simulate(state, inputs, constants)
    failures = [name for name in sorted(new.registers)
                if signature(d_value(patched, patched_values, name)) != signature(d_value(new, new_values, name))]
    failures += [port for port in new.outputs
                 if signature(patched_values.get(port, ZERO_WORDS)) != signature(new_values.get(port, ZERO_WORDS))]
    print(f"eco: patch of {len(new_cells)} gates and {len(added)} registers; {len(failures)} points still differ")
    with open(args.report, "w") as stream:
        json.dump({"added_registers": added, "changed_registers": changed, "changed_ports": changed_ports,
                   "gates": [[name, cell, connections] for name, cell, connections in new_cells],
                   "moves": [[old, [f"{i}/{p}" for i, p in loads], new_net] for old, loads, new_net in moves],
                   "differ_after_patch": failures}, stream, indent=1)
    if failures:
        raise SystemExit(f"eco: the patched netlist still differs at {failures[:8]}")

    # Tcl for the layout tool
    with open(args.tcl, "w") as stream:
        stream.write("# Generated by scripts/eco_patch.py\n")
        for net in new_nets:
            stream.write(f"eco_net {{{net}}}\n")
        for name, cell, connections in new_cells:
            pins = " ".join(f"{pin} {{{net}}}" for pin, net in connections.items())
            stream.write(f"eco_cell {{{name}}} {cell} {{{pins}}}\n")
        for name, pins in register_cells.items():
            stream.write(f"eco_register {{{name}}} {args.flop} {{QN {{{pins['QN']}}} D {{{pins['D']}}}}}\n")
        for old, loads, replacement in moves:
            for instance, pin in loads:
                stream.write(f"eco_move {{{instance}}} {pin} {{{old}}} {{{replacement}}}\n")


if __name__ == "__main__":
    main()

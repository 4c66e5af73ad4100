#!/usr/bin/env python3
# Hold buffer area of one level
import argparse
import csv
import fnmatch
import glob
import os
import re
import sys
from collections import defaultdict

from check_floorplan import Netlist, clock_ports, is_repeater, read_lef_pins, read_settings

# Hold repair names each buffer it inserts hold<N>. A flow that renames
# cells must write the names into a list and pass it with --list.
HOLD_NAME = r"hold[0-9]+"
LIMITS = {"partition": 8.0, "top": 10.0}
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
REGISTER = re.compile(r"(DFF|SDF|DHL|DLL)")
CORE_CLOCK = "core_clk"
LANE_CLOCKS = "rx_clk_*"
CLASSES = ["receive ports", "shift chains, lane tree into core tree", "shift chains, other", "macro inputs", "other"]


def fail(message):
    print(f"hold buffers: FAIL {message}")
    sys.exit(1)


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", read(path), re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([A-Z]+)(\s+[A-Z]+)?\s*;", body, re.M)
            if not size or not kind:
                fail(f"{path}: macro {name} has no SIZE or CLASS")
            sizes[name] = (float(size.group(1)) * float(size.group(2)), kind.group(1), (kind.group(2) or "").strip())
    return sizes


def read_components(path):
    text = read(path)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"{path}: no COMPONENTS section")
    components = []
    for entry in section.group(2).split(";"):
        if not entry.strip():
            continue
        match = DEF_COMPONENT.match(entry)
        if not match:
            fail(f"{path}: cannot read component '{entry.strip()[:60]}'")
        components.append((match.group(1).replace("\\", ""), match.group(2)))
    if len(components) != int(section.group(1)):
        fail(f"{path}: {len(components)} components read, {section.group(1)} declared")
    return components


def read_connections(path):
    """Components, ports and net connections of a DEF, names as written."""
    text = read(path)
    sections = {}
    for name in ("COMPONENTS", "PINS", "NETS"):
        match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.M | re.S)
        if not match:
            fail(f"{path}: no {name} section, so the hold buffers cannot be traced")
        sections[name] = [part.strip() for part in match.group(1).split(";") if part.strip().startswith("-")]
    components = {}
    for statement in sections["COMPONENTS"]:
        words = statement.split()
        components[words[1]] = {"master": words[2]}
    pins = {}
    for statement in sections["PINS"]:
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", statement)
        pins[statement.split()[1]] = {"direction": direction.group(1) if direction else "INPUT"}
    nets = {}
    for statement in sections["NETS"]:
        nets[statement.split()[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
    return {"components": components, "pins": pins, "nets": nets}


def trace_forward(netlist, buffer):
    """Loads reached from a buffer's outputs through repeaters."""
    endpoints = set()
    seen = set()
    pending = [netlist.pin_net[(buffer, pin)] for pin in netlist.outputs(buffer)]
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for owner, pin in netlist.net_loads.get(net, []):
            if owner != "PIN" and is_repeater(netlist.master(owner)):
                pending.extend(netlist.pin_net[(owner, output)] for output in netlist.outputs(owner))
            else:
                endpoints.add((owner, pin))
    return endpoints


def trace_back(netlist, buffer):
    """Driver of a buffer's input, back through repeaters."""
    owner = buffer
    for _ in range(1000):
        inputs = netlist.inputs(owner)
        if len(inputs) != 1:
            return None
        drivers = netlist.net_drivers.get(netlist.pin_net[(owner, inputs[0])], [])
        if len(drivers) != 1:
            return None
        owner, pin = drivers[0]
        if owner == "PIN" or not is_repeater(netlist.master(owner)):
            return owner, pin
    return None


def point_kind(netlist, point, macros, clock):
    """Short kind of a start or end point, lane numbers folded."""
    if point is None:
        return "several drivers"
    owner, pin = point
    if owner == "PIN":
        text = "port " + re.sub(r"\[\d+\]$", "", pin)
    elif netlist.master(owner) in macros:
        text = "macro " + re.sub(r"\[\d+\]$", "", pin)
    elif REGISTER.match(netlist.master(owner)):
        text = "register %s (%s)" % (pin, clock or "no single clock")
    else:
        text = "%s %s" % (re.sub(r"_ASAP7.*$", "", netlist.master(owner)), pin)
    return re.sub(r"\d+", "N", text) if owner == "PIN" or clock else text


def classify(def_file, names, settings_file, directions, macros):
    """Class of the path behind each hold buffer, from where its chain starts and ends."""
    settings = read_settings(settings_file)
    receive_ports = settings.get("pins_west", [])
    clocks = settings.get("functional_clock_ports", [])
    design = read_connections(def_file)
    raw_names = {name.replace("\\", ""): name for name in design["components"]}
    netlist = Netlist(design, directions)
    memo = {}

    def domain(owner):
        net = netlist.pin_net.get((owner, "CLK"))
        ports = clock_ports(netlist, net, memo) if net else set()
        found = sorted(port for port in ports if any(fnmatch.fnmatchcase(port, pattern) for pattern in clocks))
        return found[0] if len(found) == 1 else None

    def is_register(owner):
        return owner != "PIN" and REGISTER.match(netlist.master(owner)) is not None

    classes = {}
    details = {}
    reasons = {}
    unreached = []
    for name in names:
        buffer = raw_names[name]
        endpoints = trace_forward(netlist, buffer)
        start = trace_back(netlist, buffer)
        if not endpoints:
            unreached.append(name)
            continue

        # describe the start point
        start_domain = domain(start[0]) if start and is_register(start[0]) else None
        if start is None:
            start_text = "several drivers"
        elif start[0] == "PIN":
            start_text = "port " + start[1]
        else:
            start_text = "%s/%s" % (start[0].replace("\\", ""), start[1])

        # pick the class, macro pins first
        on_macro = [point for point in endpoints if point[0] != "PIN" and netlist.master(point[0]) in macros]
        shift_into_core = [point for point in endpoints if point[1] == "SI" and is_register(point[0])
                           and domain(point[0]) == CORE_CLOCK]
        if on_macro:
            kind = "macro inputs"
        elif start and start[0] == "PIN" and any(fnmatch.fnmatchcase(start[1], pattern) for pattern in receive_ports):
            kind = "receive ports"
        elif shift_into_core and start_domain and fnmatch.fnmatchcase(start_domain, LANE_CLOCKS):
            kind = "shift chains, lane tree into core tree"
        elif any(point[1] == "SI" and is_register(point[0]) for point in endpoints):
            kind = "shift chains, other"
        else:
            kind = "other"
        classes[name] = kind

        first = sorted(endpoints)[0]
        reasons[name] = "%s to %s" % (point_kind(netlist, start, macros, start_domain),
                                      point_kind(netlist, first, macros, domain(first[0]) if is_register(first[0]) else None))
        end_text = "port " + first[1] if first[0] == "PIN" else "%s/%s" % (first[0].replace("\\", ""), first[1])
        if first[0] != "PIN" and is_register(first[0]):
            end_text += " (%s)" % (domain(first[0]) or "no single clock")
        details[name] = (start_text + (" (%s)" % start_domain if start_domain else ""), end_text, len(endpoints))
    return classes, details, reasons, unreached


def main():
    parser = argparse.ArgumentParser(description="hold buffer area against a share of the standard-cell area")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the level")
    parser.add_argument("--level", choices=sorted(LIMITS), required=True)
    parser.add_argument("--list", help="file of the instance names that hold repair inserted, one a line")
    parser.add_argument("--lef", nargs="*", default=None,
                        help="cell LEF files; by default the kit's cell LEFs under PLATFORM_DIR")
    parser.add_argument("--settings", required=True, help="Tcl settings of the level, for its receive and clock ports")
    parser.add_argument("--macro-lef", action="append", default=[], help="LEF of a macro whose input pins form a class")
    parser.add_argument("--block-lef", action="append", default=[], help="abstract of a hardened partition")
    parser.add_argument("--csv", help="write the table by class here")
    parser.add_argument("--detail", help="write each hold buffer with its start and end point here")
    arguments = parser.parse_args()

    # cell sizes
    lef_files = arguments.lef
    if lef_files is None:
        platform = os.environ.get("PLATFORM_DIR")
        if not platform:
            fail("set PLATFORM_DIR or give --lef")
        lef_files = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_*.lef")))
    if not lef_files:
        fail("no cell LEF found")
    sizes = read_lef_sizes(lef_files)
    print(f"hold buffers: {len(sizes)} cell sizes from {len(lef_files)} LEF files")

    # standard-cell area, physical cells and blocks left out
    components = read_components(arguments.def_file)
    cell_area = 0.0
    cells = {}
    unknown = set()
    for name, master in components:
        if master not in sizes:
            unknown.add(master)
            continue
        area, kind, subclass = sizes[master]
        if kind == "CORE" and subclass not in ("WELLTAP", "SPACER", "ANTENNACELL"):
            cell_area += area
            cells[name] = (master, area)
    standard_unknown = sorted(master for master in unknown if "_ASAP7_75t_" in master)
    if standard_unknown:
        fail(f"no LEF size for {', '.join(standard_unknown[:5])}")
    if unknown:
        print(f"hold buffers: blocks left out of the cell area: {', '.join(sorted(unknown))}")
    if not cells:
        fail("no standard cell in the DEF")

    # the hold buffers, from the flow's list or by name
    if arguments.list:
        names = [line.strip().replace("\\", "") for line in read(arguments.list).splitlines() if line.strip()]
        absent = [name for name in names if name not in cells]
        if absent:
            fail(f"{len(absent)} listed cells are not in the DEF, first {absent[0]}")
        print(f"hold buffers: {len(names)} names from {arguments.list}")
    else:
        names = [name for name in cells if re.fullmatch(HOLD_NAME, name)]
        print(f"hold buffers: {len(names)} cells named {HOLD_NAME}")
    hold_area = sum(cells[name][1] for name in names)

    # count by cell
    by_master = {}
    for name in names:
        by_master[cells[name][0]] = by_master.get(cells[name][0], 0) + 1
    for master, count in sorted(by_master.items(), key=lambda item: -item[1])[:8]:
        print(f"hold buffers: {count:6d} {master}")

    # class of each buffer from its chain's start and end points
    directions, _, _ = read_lef_pins(lef_files + arguments.macro_lef + arguments.block_lef)
    macros = set()
    for path in arguments.macro_lef:
        macros.update(re.findall(r"^MACRO\s+(\S+)", read(path), re.M))
    if arguments.macro_lef and not macros:
        fail("no macro in " + " ".join(arguments.macro_lef))
    classes, details, reasons, unreached = classify(arguments.def_file, names, arguments.settings, directions, macros)
    print(f"hold buffers: traced {len(classes)} buffers to their start and end points")

    # table by class
    limit = LIMITS[arguments.level]
    percent = 100.0 * hold_area / cell_area
    rows = []
    for kind in CLASSES:
        members = [name for name in names if classes.get(name) == kind]
        area = sum(cells[name][1] for name in members)
        rows.append([kind, len(members), area, 100.0 * area / cell_area])
    rows.append(["total", len(names), hold_area, percent])
    print(f"hold buffers: {'class':40s} {'count':>6s} {'area um2':>9s} {'share %':>8s}")
    for kind, count, area, share in rows:
        print(f"hold buffers: {kind:40s} {count:6d} {area:9.2f} {share:8.2f}")
    other = defaultdict(int)
    for name in names:
        if classes.get(name) == "other":
            other[reasons[name]] += 1
    for reason, count in sorted(other.items(), key=lambda item: -item[1])[:8]:
        print(f"hold buffers: other {count:6d} from {reason}")
    if arguments.csv:
        with open(arguments.csv, "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(["level", "class", "count", "area_um2", "share_percent", "limit_percent"])
            for kind, count, area, share in rows:
                writer.writerow([arguments.level, kind, count, "%.2f" % area, "%.2f" % share, "%g" % limit])
        print(f"hold buffers: table in {arguments.csv}")
    if arguments.detail:
        with open(arguments.detail, "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(["buffer", "cell", "area_um2", "class", "start", "first_end", "ends", "end_kind"])
            for name in sorted(details, key=lambda item: (classes[item], item)):
                start, end, count = details[name]
                writer.writerow([name, cells[name][0], "%.4f" % cells[name][1], classes[name], start, end, count,
                                 reasons[name]])
        print(f"hold buffers: each buffer in {arguments.detail}")

    # A buffer that reaches no load cannot be classed and points at a broken netlist
    if unreached:
        fail(f"{len(unreached)} hold buffers reach no register, macro or port, first {unreached[0]}")

    verdict = "PASS" if percent <= limit else "FAIL"
    print(f"hold buffers: {verdict} {percent:.2f}% of standard-cell area ({hold_area:.2f} of {cell_area:.2f} um2, "
          f"{len(names)} cells), limit {limit:g}% for a {arguments.level}")
    sys.exit(0 if verdict == "PASS" else 1)

if __name__ == "__main__":
    main()

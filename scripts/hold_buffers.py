#!/usr/bin/env python3
# Hold buffer area of one level
import argparse
import glob
import os
import re
import sys

# Hold repair names each buffer it inserts hold<N>. A flow that renames
# cells must write the names into a list and pass it with --list.
HOLD_NAME = r"hold[0-9]+"
LIMITS = {"partition": 8.0, "top": 10.0}
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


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


def main():
    parser = argparse.ArgumentParser(description="hold buffer area against a share of the standard-cell area")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the level")
    parser.add_argument("--level", choices=sorted(LIMITS), required=True)
    parser.add_argument("--list", help="file of the instance names that hold repair inserted, one a line")
    parser.add_argument("--lef", nargs="*", default=None,
                        help="cell LEF files; by default the kit's cell LEFs under PLATFORM_DIR")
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

    limit = LIMITS[arguments.level]
    percent = 100.0 * hold_area / cell_area
    verdict = "PASS" if percent <= limit else "FAIL"
    print(f"hold buffers: {verdict} {percent:.2f}% of standard-cell area ({hold_area:.2f} of {cell_area:.2f} um2, "
          f"{len(names)} cells), limit {limit:g}% for a {arguments.level}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# SLVT share of the cells
import argparse
import re
import sys

KIT_CELL = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
NETLIST_INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def fail(message):
    print(f"slvt share: FAIL {message}")
    sys.exit(1)


def masters_of_netlist(text):
    return [master for master, _ in NETLIST_INSTANCE.findall(text) if master not in KEYWORDS]


def masters_of_def(text, path):
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"{path}: no COMPONENTS section")
    masters = []
    for entry in section.group(2).split(";"):
        if not entry.strip():
            continue
        match = DEF_COMPONENT.match(entry)
        if not match:
            fail(f"{path}: cannot read component '{entry.strip()[:60]}'")
        masters.append(match.group(2))
    if len(masters) != int(section.group(1)):
        fail(f"{path}: {len(masters)} components read, {section.group(1)} declared")
    return masters


def main():
    parser = argparse.ArgumentParser(description="SLVT cells as a share of all standard cells")
    parser.add_argument("files", nargs="+", help="netlists (.v) or DEF files of one level, or of a level and its partitions")
    parser.add_argument("--limit", type=float, default=32.0, help="largest share in percent")
    arguments = parser.parse_args()

    # count the kit cells of every file, physical cells left out
    total = 0
    slvt = 0
    for path in arguments.files:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        masters = masters_of_def(text, path) if re.search(r"^COMPONENTS\s", text, re.M) else masters_of_netlist(text)
        cells = [master for master in masters if KIT_CELL.search(master) and not PHYSICAL.match(master)]
        share = sum(1 for master in cells if master.endswith("_ASAP7_75t_SL"))
        print(f"slvt share: {path}: {share} SLVT of {len(cells)} standard cells "
              f"({len(masters) - len(cells)} other instances left out)")
        total += len(cells)
        slvt += share

    if total == 0:
        fail("no standard cell found")
    percent = 100.0 * slvt / total
    verdict = "PASS" if percent <= arguments.limit else "FAIL"
    print(f"slvt share: {verdict} {percent:.1f}% SLVT ({slvt} of {total} cells), limit {arguments.limit:g}%")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Scan chain list of one level
import argparse
import csv
import fnmatch
import glob
import os
import re
import sys

from check_floorplan import Netlist, clock_ports, next_in_chain, read_def, read_lef_pins, read_settings


def fail(message):
    print(f"scan chains: FAIL {message}")
    sys.exit(1)


def read_block_chains(items):
    """Chain lists of hardened blocks, by master and scan input index."""
    blocks = {}
    for item in items:
        master, _, path = item.partition("=")
        if not path:
            fail(f"give MASTER=LIST, not {item}")
        try:
            with open(path, newline="") as stream:
                rows = list(csv.DictReader(stream))
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        if not rows or "length" not in rows[0]:
            fail(f"{path} is not a chain list")
        blocks[master] = {re.search(r"\[(\d+)\]", row["scan_in"]).group(1): row for row in rows}
        print(f"scan chains: {len(rows)} chains of {master} from {path}")
    return blocks


def main():
    parser = argparse.ArgumentParser(description="list every scan chain of a routed level in shift order")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the level")
    parser.add_argument("--settings", required=True, help="Tcl settings of the level")
    parser.add_argument("--lef", action="append", default=[], help="macro or partition LEF")
    parser.add_argument("--block-chains", action="append", default=[], metavar="MASTER=LIST",
                        help="chain list of a hardened block, written by this script at its own level")
    parser.add_argument("--csv", required=True, help="chain list to write")
    parser.add_argument("--order", help="write every chain's flops in shift order here")
    arguments = parser.parse_args()

    # read the level
    platform = os.environ.get("PLATFORM_DIR")
    if not platform:
        fail("PLATFORM_DIR is not set")
    lefs = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))) + arguments.lef
    directions, _, classes = read_lef_pins(lefs)
    settings = read_settings(arguments.settings)
    scan_in = settings["scan_in_port"]
    scan_out = settings["scan_out_port"]
    limit = int(settings["scan_chain_limit"])
    clocks = settings.get("functional_clock_ports", [])
    block_chains = read_block_chains(arguments.block_chains)
    print(f"scan chains: reading {arguments.def_file}")
    design = read_def(arguments.def_file)
    netlist = Netlist(design, directions)
    blocks = {master for master, kind in classes.items() if kind.startswith("BLOCK")}
    memo = {}

    def domain(flop):
        net = netlist.pin_net.get((flop, "CLK"))
        ports = clock_ports(netlist, net, memo) if net else set()
        found = sorted(port for port in ports if any(fnmatch.fnmatchcase(port, pattern) for pattern in clocks))
        return "/".join(found) if found else "none"

    def block_clock(owner, port):
        """Clock port of this level that drives a block's clock pin."""
        net = netlist.pin_net.get((owner, port))
        found = sorted(name for name in (clock_ports(netlist, net, memo) if net else set())
                       if any(fnmatch.fnmatchcase(name, pattern) for pattern in clocks))
        return "/".join(found) if found else "none"

    # walk each chain from its scan input port
    inputs = sorted((int(match.group(1)), pin) for pin in design["pins"]
                    for match in [re.fullmatch(re.escape(scan_in) + r"\[(\d+)\]", pin)] if match)
    if not inputs:
        fail(f"no {scan_in} port in {arguments.def_file}")
    scan_flops = {name for name, component in design["components"].items() if component["master"].startswith("SDF")}
    chains = []
    problems = []
    stitched = set()
    for index, pin in inputs:
        net = netlist.pin_net.get(("PIN", pin))
        flops = []
        through = []
        end = None
        while net is not None:
            targets = next_in_chain(netlist, net, scan_in, scan_out, blocks)
            if len(targets) != 1:
                problems.append(f"chain {index} forks or stops after {len(flops)} flops ({len(targets)} next)")
                break
            owner, target = targets[0]
            if owner == "PIN":
                end = target
                break
            if netlist.master(owner) in blocks:
                through.append((owner, target))
                net = netlist.pin_net.get((owner, scan_out + target[len(scan_in):]))
                continue
            if owner in stitched or owner in flops:
                problems.append(f"chain {index} meets {owner} twice")
                break
            flops.append(owner)
            net = netlist.pin_net.get((owner, "QN")) or netlist.pin_net.get((owner, "Q"))
        stitched.update(flops)
        if end != f"{scan_out}[{index}]":
            problems.append(f"chain {index} ends at {end}")

        # length and clocks, a block's chain from its own list
        length = len(flops)
        domains = {domain(flop) for flop in flops}
        passes = []
        for owner, target in through:
            master = netlist.master(owner)
            block_index = re.search(r"\[(\d+)\]", target).group(1)
            row = block_chains.get(master, {}).get(block_index)
            if row is None:
                problems.append(f"chain {index} passes {owner} {target} with no chain list of {master}")
                continue
            length += int(row["length"])
            domains.update(block_clock(owner, port) for port in row["clocks"].split())
            passes.append(f"{owner.replace(chr(92), '')} {row['scan_in']}")
        if through and flops:
            problems.append(f"chain {index} holds flops of two levels")
        if len(domains) > 1:
            problems.append(f"chain {index} mixes clock domains {' '.join(sorted(domains))}")
        if length > limit:
            problems.append(f"chain {index} holds {length} flops")
        chains.append({
            "chain": index, "scan_in": pin, "scan_out": end or "", "length": length,
            "clocks": " ".join(sorted(domains)), "first": flops[0].replace("\\", "") if flops else "",
            "last": flops[-1].replace("\\", "") if flops else "", "through": "; ".join(passes), "flops": flops,
        })
        print(f"scan chains: chain {index} {pin} to {end}, {length} flops on {' '.join(sorted(domains)) or 'none'}"
              + (f" through {'; '.join(passes)}" if passes else ""))
    missing = scan_flops - stitched
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, first {sorted(missing)[0]}")

    # write the list and the shift order
    fields = ["chain", "scan_in", "scan_out", "length", "clocks", "first", "last", "through"]
    with open(arguments.csv, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=fields, extrasaction="ignore")
        writer.writeheader()
        writer.writerows(chains)
    print(f"scan chains: list in {arguments.csv}")
    if arguments.order:
        with open(arguments.order, "w") as stream:
            for chain in chains:
                stream.write(f"chain {chain['chain']} {chain['scan_in']} {chain['scan_out']} {chain['length']}\n")
                for position, flop in enumerate(chain["flops"]):
                    stream.write(f"  {position} {flop.replace(chr(92), '')}\n")
                if chain["through"]:
                    stream.write(f"  {chain['through']}\n")
        print(f"scan chains: shift order in {arguments.order}")

    longest = max(chain["length"] for chain in chains)
    total = sum(chain["length"] for chain in chains)
    figure = f"{len(chains)} chains, {total} flops, longest {longest}, limit {limit}"
    if problems:
        print(f"scan chains: FAIL {'; '.join(problems[:6])}; {figure}")
        return 1
    print(f"scan chains: PASS {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

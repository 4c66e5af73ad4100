#!/usr/bin/env python3
# Scan shift testbench writer
import argparse
import collections
import fnmatch
import re
import sys

PORT = re.compile(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;", re.M)
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
SCAN_FLOP = "SDFH"

# Shift this many bits beyond the longest chain, so that a chain one flop
# longer or shorter than listed mismatches on about half of them.
EXTRA_BITS = 64


def fail(message):
    print(f"scan bench: FAIL {message}")
    sys.exit(1)


def read_ports(netlist, top):
    try:
        text = open(netlist).read()
    except OSError as error:
        fail(f"cannot read {netlist}: {error.strerror}")
    start = re.search(rf"^module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        fail(f"no module {top} in {netlist}")
    body = text[start.start():text.index("endmodule", start.start())]
    ports = []
    for direction, _, high, low, name in PORT.findall(body):
        width = abs(int(high) - int(low)) + 1 if high else 1
        ports.append((direction, name, width))
    if not ports:
        fail(f"no ports found in module {top}")
    return ports


def read_modules(paths):
    modules = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        for match in MODULE.finditer(text):
            end = text.find("endmodule", match.end())
            if end < 0:
                fail(f"{path}: module {match.group(1)} has no endmodule")
            modules.setdefault(match.group(1), text[match.end():end])
    return modules


# Find every scan flop below the top, as a hierarchical reference and a
# readable name per flop
def find_scan_flops(modules, top):
    flops = []
    counts = []
    instances = {}

    def walk(module, reference, name):
        if module not in instances:
            body = modules[module]
            instances[module] = INSTANCE.findall(body)
            found = sum(cell.startswith(SCAN_FLOP) for cell, _ in instances[module])
            listed = len(re.findall(rf"\b{SCAN_FLOP}", body))
            if found != listed:
                fail(f"module {module} names {SCAN_FLOP} {listed} times, but {found} scan flop instances were read")
        found = 0
        for cell, instance in instances[module]:
            # an escaped name ends at white space, which the reference must keep
            part = instance + " " if instance.startswith("\\") else instance
            readable = name + instance.lstrip("\\")
            if cell.startswith(SCAN_FLOP):
                flops.append((f"{reference}.{part}.SE", readable))
                found += 1
            elif cell in modules:
                walk(cell, f"{reference}.{part}", readable + "/")
        counts.append((module, found))

    walk(top, "dut", "")
    return flops, counts


# Read a chain list of the flow: one header line, then a row
# 'index domain flops first last' for each chain
def read_chains(argument):
    path, _, offset = argument.partition("@")
    lengths = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines or not lines[0].startswith("chain "):
        fail(f"{path}: no header line")

    # take the chain and flop columns by name, as placement and the clock tree stage list them
    header = lines[0].split()
    if "flops" not in header:
        fail(f"{path}: no flops column in the header")
    chain_column = header.index("chain")
    flops_column = header.index("flops")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if len(fields) != len(header) or not fields[chain_column].isdigit() or not fields[flops_column].isdigit():
            fail(f"{path}:{number}: cannot read '{line}'")
        index = int(fields[chain_column]) + int(offset or 0)
        if index in lengths:
            fail(f"{path}:{number}: chain {index} listed twice")
        lengths[index] = int(fields[flops_column])
    print(f"scan bench: {len(lengths)} chains in {path}" + (f" at port offset {offset}" if offset else ""))
    return lengths


def main():
    parser = argparse.ArgumentParser(description="scan shift testbench for a netlist")
    parser.add_argument("--netlist", required=True, help="netlist that holds the level's module")
    parser.add_argument("--top", required=True, help="module name of the level")
    parser.add_argument("--chains", action="append", required=True,
                        help="chain list, FILE or FILE@OFFSET for a partition's chains on the level's ports")
    parser.add_argument("--shift-clock", action="append", default=[],
                        help="port pattern that takes the shift clock, beside or instead of scan_clk")
    parser.add_argument("--block-netlist", action="append", default=[],
                        help="netlist of a block that the level instantiates")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    ports = read_ports(arguments.netlist, arguments.top)
    widths = {name: width for _, name, width in ports}
    for name in ("scan_in", "scan_out", "scan_en", "scan_mode"):
        if name not in widths:
            fail(f"module {arguments.top} has no port {name}")

    # find the ports that take the shift clock
    shift_clocks = [name for direction, name, _ in ports if direction == "input" and name != "scan_clk" and
                    any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.shift_clock)]
    missing_clocks = [pattern for pattern in arguments.shift_clock
                      if not any(fnmatch.fnmatchcase(name, pattern) for name in shift_clocks)]
    if missing_clocks:
        fail(f"no port matches the shift clock {' '.join(missing_clocks)}")
    if "scan_clk" not in widths and not shift_clocks:
        fail(f"module {arguments.top} has no scan_clk port and no port named by --shift-clock, "
             "so nothing would clock the chains")
    clocked = (["scan_clk"] if "scan_clk" in widths else []) + shift_clocks
    print(f"scan bench: shift clock on {' '.join(clocked)}")

    # every scan port bit needs exactly one listed chain
    lengths = {}
    for argument in arguments.chains:
        for index, length in read_chains(argument).items():
            if index in lengths:
                fail(f"chain {index} comes from two lists")
            lengths[index] = length
    chains = widths["scan_in"]
    if sorted(lengths) != list(range(chains)):
        missing = sorted(set(range(chains)) - set(lengths))
        extra = sorted(set(lengths) - set(range(chains)))
        fail(f"the lists do not cover scan_in[{chains - 1}:0] once: missing {missing[:8]}, beyond the port {extra[:8]}")
    if min(lengths.values()) < 1:
        fail("a chain of no flops is listed")
    total = sum(lengths.values())
    longest = max(lengths.values())
    print(f"scan bench: {chains} chains, {total} flops, longest {longest}")

    # hold resets released, functional clocks and data low
    declarations = []
    connections = []
    for direction, name, width in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "output":
            if name != "scan_out":
                declarations.append(f"  wire {vector}{name};")
        elif name in shift_clocks:
            if width != 1:
                fail(f"shift clock port {name} is {width} bits wide")
            declarations.append(f"  wire {name} = scan_clk;")
        elif name not in ("scan_clk", "scan_en", "scan_mode", "scan_in"):
            value = "'1" if re.search(r"rst_n", name) else "'0"
            declarations.append(f"  logic {vector}{name} = {value};")
        connections.append(f".{name}({name})")

    # watch the scan enable of every scan flop
    modules = read_modules([arguments.netlist] + arguments.block_netlist)
    flops, counts = find_scan_flops(modules, arguments.top)
    if not flops:
        fail(f"no {SCAN_FLOP}* scan flop below module {arguments.top}")
    per_module = ", ".join(f"{found} in {module}" if number == 1 else f"{found} in each of {number} {module}"
                           for (module, found), number in collections.Counter(counts).items()
                           if found or module == arguments.top)
    print(f"scan bench: watching SE of {len(flops)} scan flops ({per_module})")
    if len(flops) != total:
        print(f"scan bench: the chain lists hold {total} flops, the netlists {len(flops)} scan flops")
    enables_text = ",\n".join(f"    {reference}" for reference, _ in reversed(flops))
    names_text = ",\n".join('    "' + name.replace("\\", "\\\\").replace('"', '\\"') + '"' for _, name in flops)

    lengths_text = ", ".join(str(lengths[index]) for index in range(chains))
    bench = f"""`timescale 1ps / 1ps
module scan_shift_tb;
  localparam int CHAINS = {chains};
  localparam int LONGEST = {longest};
  localparam int CYCLES = LONGEST + {EXTRA_BITS};
  localparam int LENGTH [CHAINS] = '{{{lengths_text}}};

  logic scan_clk = 1'b0;
  logic scan_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
{chr(10).join(declarations)}

  {arguments.top} dut ({", ".join(connections)});

  bit pattern [CHAINS][CYCLES];
  int compared [CHAINS];
  int errors [CHAINS];
  int failed_chains;
  int cycle;

  // The shift constraints time no hold into the D pins of the scan flops.
  // That is safe only while every SE pin is 1 at each shift edge.
  localparam int SCAN_FLOPS = {len(flops)};
  localparam string FLOP_NAME [SCAN_FLOPS] = '{{
{names_text}
  }};
  wire [SCAN_FLOPS-1:0] scan_enables = {{
{enables_text}
  }};
  bit [SCAN_FLOPS-1:0] seen_low;
  int edges;
  int low_edges;
  int low_flops;
  string names;

  // check every SE pin at each shift edge
  always @(posedge scan_clk) begin
    edges++;
    if (scan_enables !== '1) begin
      low_flops = 0;
      names = "";
      for (int flop = 0; flop < SCAN_FLOPS; flop++) begin
        if (scan_enables[flop] !== 1'b1) begin
          if (low_flops < 4)
            names = {{names, $sformatf(" %s=%b", FLOP_NAME[flop], scan_enables[flop])}};
          seen_low[flop] = 1'b1;
          low_flops++;
        end
      end
      if (low_edges < 3)
        $display("scan shift: cycle %0d: SE not 1 on %0d scan flops:%s%s", cycle, low_flops, names,
                 low_flops > 4 ? " ..." : "");
      low_edges++;
    end
  end

  initial begin
    // draw the pattern
    foreach (pattern[chain, position])
      pattern[chain][position] = $urandom_range(1);
    $display("scan shift: %0d chains, %0d shift cycles on scan_clk", CHAINS, CYCLES);
    $display("scan shift: watching SE of %0d scan flops at every rising edge of scan_clk", SCAN_FLOPS);

    for (cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern[chain][cycle];
      #5000 scan_clk = 1'b1;
      #5000 scan_clk = 1'b0;

      // Each scan flop drives the next from QN, so a chain of odd length
      // returns the pattern inverted.
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain] - 1) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[chain][cycle - LENGTH[chain] + 1] ^ LENGTH[chain][0])) begin
            if (errors[chain] < 3)
              $display("scan shift: chain %0d, cycle %0d: scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], pattern[chain][cycle - LENGTH[chain] + 1] ^ LENGTH[chain][0]);
            errors[chain]++;
          end
        end
      end
      if (cycle % 50 == 49)
        $display("scan shift: %0d of %0d cycles shifted", cycle + 1, CYCLES);
    end

    // report every chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan shift: chain %0d, %0d flops, %0d bits compared, %0d wrong", chain, LENGTH[chain],
               compared[chain], errors[chain]);
      if (errors[chain] != 0)
        failed_chains++;
    end
    $display("scan shift: SE checked on %0d scan flops at %0d of %0d shift edges, not 1 on %0d flops at %0d edges",
             SCAN_FLOPS, edges, CYCLES, $countones(seen_low), low_edges);
    if (failed_chains == 0 && low_edges == 0 && edges == CYCLES)
      $display("scan shift: PASS %0d of %0d chains shift and return the pattern, SE at 1 on all %0d scan flops",
               CHAINS, CHAINS, SCAN_FLOPS);
    else
      $error("scan shift: FAIL %0d of %0d chains lose or change the pattern, SE not 1 on %0d of %0d scan flops",
             failed_chains, CHAINS, $countones(seen_low), SCAN_FLOPS);
    $finish;
  end
endmodule
"""
    with open(arguments.output, "w") as handle:
        handle.write(bench)
    print(f"scan bench: wrote {arguments.output}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Cell models from Liberty
import argparse
import gzip
import re
import sys

CELL_NAME = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s", re.M)
TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[!*&+|^'()]|[01])")

# Flops get a small clock-to-output delay, so that a flop whose clock passes
# through more zero-delay gates still samples the old value of its neighbour.
FLOP_DELAY = 10


def fail(message):
    print(f"cell models: FAIL {message}")
    sys.exit(1)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def group_end(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position + 1
    fail("unbalanced braces in Liberty")


def parse_group(text):
    """Parse a Liberty group body into attributes and child groups."""
    attributes = {}
    groups = []
    position = 0
    pattern = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*)\s*(\(([^)]*)\))?\s*([:{;])", re.S)
    while True:
        match = pattern.match(text, position)
        if not match:
            break
        name, _, arguments, kind = match.groups()
        if kind == "{":
            end = group_end(text, match.start())
            body = text[text.index("{", match.start()) + 1:end - 1]
            groups.append((name, (arguments or "").strip(), parse_group(body)))
            position = end
        elif kind == ":":
            # a value ends at its semicolon, or at the line's end where the kit leaves that out
            end = re.compile(r"[;\n]").search(text, match.end()).start()
            attributes[name] = text[match.end():end].strip().strip('"').strip()
            position = end + 1
        else:
            position = match.end()
    return attributes, groups


def to_verilog(function):
    """Turn a Liberty function into a Verilog expression."""
    tokens = []
    position = 0
    while position < len(function):
        match = TOKEN.match(function, position)
        if not match:
            if function[position:].strip() == "":
                break
            fail(f"cannot read function '{function}'")
        tokens.append(match.group(1))
        position = match.end()

    # join adjacent operands with an AND and map the operators
    output = []
    previous = None
    for token in tokens:
        operand_start = token == "(" or token == "!" or re.match(r"[A-Za-z_01]", token)
        operand_end = previous is not None and (previous == ")" or previous == "'" or re.match(r"[A-Za-z_01]", previous))
        if operand_start and operand_end:
            output.append("&")
        if token == "'":
            # postfix negation of the operand just written
            if output[-1] == ")":
                depth = 0
                for index in range(len(output) - 1, -1, -1):
                    depth += {")": 1, "(": -1}.get(output[index], 0)
                    if depth == 0:
                        output.insert(index, "~")
                        break
            else:
                output.insert(len(output) - 1, "~")
        else:
            output.append({"!": "~", "*": "&", "+": "|", "1": "1'b1", "0": "1'b0"}.get(token, token))
        previous = token
    return " ".join(output)


def edge_wire(name, expression, wires):
    wires.append(f"  wire {name} = {to_verilog(expression)};")
    return name


def cell_model(name, attributes, groups):
    pins = []
    lines = []
    wires = []
    state = []
    for kind, arguments, (pin_attributes, _) in groups:
        if kind == "pin" and pin_attributes.get("direction") in ("input", "output"):
            pins.append((arguments, pin_attributes))

    # sequential parts
    for kind, arguments, (group_attributes, _) in groups:
        if kind not in ("ff", "latch"):
            continue
        positive, negative = [part.strip() for part in arguments.split(",")]
        state += [f"  reg {positive};", f"  wire {negative} = ~{positive};"]
        clear = group_attributes.get("clear")
        preset = group_attributes.get("preset")
        if kind == "ff":
            clock = edge_wire("clock_edge", group_attributes["clocked_on"], wires)
            events = [f"posedge {clock}"]
            if clear:
                events.append(f"posedge {edge_wire('clear_edge', clear, wires)}")
            if preset:
                events.append(f"posedge {edge_wire('preset_edge', preset, wires)}")
            lines.append(f"  always @({' or '.join(events)})")
            body = []
            if clear:
                body.append(f"if (clear_edge) {positive} <= #{FLOP_DELAY} 1'b0;")
            if preset:
                body.append(f"if (preset_edge) {positive} <= #{FLOP_DELAY} 1'b1;")
            body.append(f"{positive} <= #{FLOP_DELAY} {to_verilog(group_attributes['next_state'])};")
            lines.append("    " + "\n    else ".join(body))
        else:
            enable = edge_wire("latch_enable", group_attributes["enable"], wires)
            lines.append("  always @*")
            body = []
            if clear:
                body.append(f"if ({to_verilog(clear)}) {positive} = 1'b0;")
            if preset:
                body.append(f"if ({to_verilog(preset)}) {positive} = 1'b1;")
            body.append(f"if ({enable}) {positive} = {to_verilog(group_attributes['data_in'])};")
            lines.append("    " + "\n    else ".join(body))

    # integrated clock gate, whose Liberty gives a state table only
    gating = attributes.get("clock_gating_integrated_cell")
    if gating:
        if gating != "latch_posedge_precontrol":
            fail(f"{name}: clock gate kind {gating} has no model")
        state.append("  reg IQ;")
        lines.append("  always @*\n    if (!CLK) IQ = ENA | SE;")

    # outputs
    for pin, pin_attributes in pins:
        if pin_attributes["direction"] != "output":
            continue
        function = pin_attributes.get("function") or pin_attributes.get("state_function")
        if function:
            lines.append(f"  assign {pin} = {to_verilog(function)};")
        elif name.startswith("TIEHI"):
            lines.append(f"  assign {pin} = 1'b1;")
        elif name.startswith("TIELO"):
            lines.append(f"  assign {pin} = 1'b0;")
        else:
            fail(f"{name}: output {pin} has no function")

    ports = ", ".join(pin for pin, _ in pins)
    declarations = [f"  {pin_attributes['direction']} {pin};" for pin, pin_attributes in pins]
    return "\n".join([f"module {name} ({ports});"] + declarations + state + wires + lines + ["endmodule", ""])


def main():
    parser = argparse.ArgumentParser(description="Verilog models of used kit cells from Liberty")
    parser.add_argument("--liberty", nargs="+", required=True, help="kit Liberty files, .lib or .lib.gz")
    parser.add_argument("--netlist", nargs="+", required=True, help="netlists whose kit cells need models")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    # collect the kit cells of the netlists
    used = set()
    for path in arguments.netlist:
        used.update(CELL_NAME.findall(read_text(path)))
    if not used:
        fail("no kit cell found in the netlists")
    print(f"cell models: {len(used)} kit cells in use")

    # find each in the Liberty files
    models = {}
    for path in arguments.liberty:
        text = read_text(path)
        for name in sorted(used - set(models)):
            start = text.find(f"cell ({name})")
            if start < 0:
                continue
            end = group_end(text, start)
            attributes, groups = parse_group(text[text.index("{", start) + 1:end - 1])
            models[name] = cell_model(name, attributes, groups)
    # physical cells have no function and no ports
    for name in used - set(models):
        if re.match(r"(TAPCELL|FILLER|DECAP)", name):
            models[name] = f"module {name};\nendmodule\n"
    missing = sorted(used - set(models))
    if missing:
        fail(f"no Liberty cell for {', '.join(missing)}")

    with open(arguments.output, "w") as handle:
        handle.write("`timescale 1ps / 1ps\n")
        for name in sorted(models):
            handle.write(models[name])
    print(f"cell models: wrote {len(models)} models to {arguments.output}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Macro Liberty without power tables
import os
import re
import sys

POWER_GROUP = re.compile(r"\b(internal_power|leakage_power|power_lut_template)\s*\([^)]*\)\s*\{")
LEAKAGE_LINE = re.compile(r"^\s*cell_leakage_power\s*:[^;]*;\s*\n", re.MULTILINE)


def fail(message):
    print(f"macro_liberty: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def group_end(text, open_brace):
    depth = 0
    for position in range(open_brace, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position + 1
    fail("unbalanced braces in a power group")


def strip_power(text):
    pieces = []
    removed = 0
    start = 0
    for match in POWER_GROUP.finditer(text):
        if match.start() < start:
            continue
        end = group_end(text, match.end() - 1)
        line_start = text.rfind("\n", 0, match.start()) + 1
        line_end = text.find("\n", end)
        line_end = len(text) if line_end < 0 else line_end + 1
        pieces.append(text[start:line_start])
        start = line_end
        removed += 1
    pieces.append(text[start:])
    return "".join(pieces), removed


def main():
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM/fakeregfile_32x46.lib")
    source = sys.argv[1] if len(sys.argv) > 1 else kit
    target = sys.argv[2] if len(sys.argv) > 2 else "build/macros/fakeregfile_32x46.lib"

    # read the kit view
    print(f"macro_liberty: reading {source}")
    try:
        with open(source) as handle:
            text = handle.read()
    except OSError as error:
        fail(str(error))
    if not re.search(r"\bcell\s*\(", text):
        fail(f"{source} holds no cell")
    if text.count("{") != text.count("}"):
        fail(f"{source} has unbalanced braces")
    timing_groups = len(re.findall(r"\btiming\s*\(\s*\)", text))

    # drop energy tables and leakage
    text, removed = strip_power(text)
    text, leakage = LEAKAGE_LINE.subn("", text)
    print(f"macro_liberty: removed {removed} power groups and {leakage} leakage values")
    if removed == 0:
        fail("no power group found, so this is not the kit's view")

    # check that only power went
    if re.search(r"\b(rise_power|fall_power|internal_power|leakage_power)\b", text):
        fail("power tables remain")
    if text.count("{") != text.count("}"):
        fail("unbalanced braces after stripping")
    if len(re.findall(r"\btiming\s*\(\s*\)", text)) != timing_groups:
        fail("timing groups were lost")

    # write the run-time copy
    os.makedirs(os.path.dirname(target) or ".", exist_ok=True)
    with open(target, "w") as handle:
        handle.write(text)
    print(f"macro_liberty: wrote {target} with {timing_groups} timing groups")


if __name__ == "__main__":
    main()

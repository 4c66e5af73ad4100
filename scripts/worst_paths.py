#!/usr/bin/env python3
# Worst path of each sign-off timing report, for the release record
#
# Reads setup.rpt and hold.rpt under a sign-off run's timing/MODE/CORNER
# folders and prints, for each level, mode and check, the path with the
# least slack: its start and end, the clock edges and network delays of
# launch and capture, and its slack. It excerpts the reports as they are
# and judges nothing; sign-off's slack check judges them.
import argparse
import os
import re
import sys

SLACK = re.compile(r"^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)")


def paths(text):
    """Yield each path block of a report with its slack."""
    block = []
    for line in text.splitlines():
        if line.startswith("Startpoint:") and block:
            yield block
            block = []
        block.append(line)
    if block:
        yield block


def summary(block):
    slack = None
    for line in block:
        match = SLACK.match(line)
        if match:
            slack = float(match.group(1))
    if slack is None:
        return None
    # Pins of the start and end instance, or the start or end port: the
    # launch and capture clock pins with their arrival, and the data pins
    ends = []
    for line in block:
        match = re.match(r"^(?:Startpoint|Endpoint): (\S+)", line)
        if match:
            ends.append(match.group(1))
    keep = []
    for index, line in enumerate(block):
        if any(re.search(r"\s[v^] " + re.escape(end) + r"(/| \()", line) for end in ends):
            keep.append(line.rstrip())
            continue
        text = line.rstrip()
        if text.startswith(("Startpoint:", "Endpoint:", "Path Group:", "Path Type:")):
            keep.append(text)
            if text.startswith(("Startpoint:", "Endpoint:")) and index + 1 < len(block) \
                    and block[index + 1].startswith(" " * 10) and "(" in block[index + 1]:
                keep.append(block[index + 1].rstrip())
        elif re.search(r"clock \S+ \((rise|fall) edge\)|clock network delay|input external delay|"
                       r"output external delay|max_delay|min_delay|data arrival time|data required time|"
                       r"clock reconvergence pessimism|clock uncertainty|library (setup|hold) time|slack \(", text):
            keep.append(text)
    # The arrival and required lines stand twice in a report: keep the first of each
    seen = set()
    lines = []
    for text in keep:
        key = text.strip()
        if key.endswith(("data arrival time", "data required time")) and key in seen:
            continue
        seen.add(key)
        lines.append(text)
    return slack, lines


def main():
    parser = argparse.ArgumentParser(description="worst path of each sign-off timing report")
    parser.add_argument("runs", nargs="+", metavar="LEVEL=FOLDER", help="sign-off output folder of a level")
    parser.add_argument("--check", action="append", default=[], metavar="MODE/CORNER/REPORT",
                        help="report to read, such as func/SS/setup; may repeat")
    arguments = parser.parse_args()
    failed = False
    for run in arguments.runs:
        level, _, folder = run.partition("=")
        for check in arguments.check:
            mode, corner, report = check.split("/")
            path = os.path.join(folder, "timing", mode, corner, report + ".rpt")
            if not os.path.isfile(path):
                print(f"worst paths: FAIL cannot read {path}")
                failed = True
                continue
            found = [item for item in (summary(block) for block in paths(open(path).read())) if item]
            if not found:
                print(f"worst paths: FAIL no path with a slack in {path}")
                failed = True
                continue
            slack, lines = min(found, key=lambda item: item[0])
            print(f"{level}, {mode}, {report} at {corner}: slack {slack * 1000:.1f} ps ({path})")
            print()
            print("   " + "\n   ".join(lines))
            print()
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

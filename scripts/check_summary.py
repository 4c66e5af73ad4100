#!/usr/bin/env python3
# Summary of a level's checks
import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="gather the result rows of a level's checks into its summary")
    parser.add_argument("--out", required=True, help="report folder of the level")
    parser.add_argument("--level", required=True)
    parser.add_argument("names", nargs="+", help="every check that the level must have run")
    arguments = parser.parse_args()

    # read each expected row; a check without one did not run
    rows = []
    for name in arguments.names:
        stem = re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")
        path = os.path.join(arguments.out, stem + ".result")
        try:
            fields = open(path).read().rstrip("\n").split("\t")
        except OSError:
            fields = [name, "no result, the check did not run", "", "FAIL"]
        if len(fields) != 4:
            fields = [name, f"unreadable result in {path}", "", "FAIL"]
        rows.append(fields)

    # write the table
    header = ["check", "figure", "limit", "verdict"]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(3)]
    lines = ["  ".join(row[column].ljust(widths[column]) for column in range(3)) + "  " + row[3]
             for row in [header] + rows]
    failed = sum(1 for row in rows if row[3] != "PASS")
    lines.append("")
    lines.append(f"{arguments.level}: {len(rows) - failed} of {len(rows)} checks passed")
    summary = os.path.join(arguments.out, "summary.txt")
    with open(summary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"checks: summary in {summary}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Clock trees across corners
import argparse
import csv
import re
import sys

FIELDS = ["corner", "clock", "sinks", "macro_pins", "skew_ps", "insertion_ps", "shortest_ps", "macro_insertion_ps",
          "skew_limit_ps", "insertion_limit_ps", "verdict"]


def fail(message):
    print(f"clock summary: FAIL {message}")
    sys.exit(1)


def read_table(path, corner):
    try:
        with open(path, newline="") as stream:
            rows = list(csv.DictReader(stream))
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not rows or list(rows[0].keys()) != FIELDS:
        fail(f"{path} is not a clock report table")
    for row in rows:
        if row["corner"] != corner:
            fail(f"{path} holds corner {row['corner']}, expected {corner}")
    return rows


def main():
    parser = argparse.ArgumentParser(description="worst clock skew and insertion over the corners of one level")
    parser.add_argument("--level", required=True)
    parser.add_argument("--csv", help="write the worst figures of each clock here")
    parser.add_argument("tables", nargs="+", metavar="CORNER=TABLE", help="clock report table of each corner")
    arguments = parser.parse_args()

    # read every corner
    rows = []
    corners = []
    for item in arguments.tables:
        corner, _, path = item.partition("=")
        if not path:
            fail(f"give CORNER=TABLE, not {item}")
        corners.append(corner)
        rows.extend(read_table(path, corner))
        print(f"clock summary: corner {corner} from {path}")

    # Every clock must be in every corner, or a tree went missing in one
    clocks = sorted({row["clock"] for row in rows}, key=lambda name: [int(part) if part.isdigit() else part
                                                                     for part in re.split(r"(\d+)", name)])
    problems = []
    for clock in clocks:
        seen = {row["corner"] for row in rows if row["clock"] == clock}
        if seen != set(corners):
            problems.append(f"{clock} missing at {' '.join(sorted(set(corners) - seen))}")

    # worst figures of each clock over the corners
    print("clock summary: %-8s %5s %-22s %-22s %-12s %s" % ("clock", "sinks", "skew ps (corner)",
                                                            "insertion ps (corner)", "limits ps", "verdict"))
    worst_rows = []
    for clock in clocks:
        own = [row for row in rows if row["clock"] == clock]
        skew = max(own, key=lambda row: float(row["skew_ps"]))
        insertion = max(own, key=lambda row: float(row["insertion_ps"]))
        limits = {(row["skew_limit_ps"], row["insertion_limit_ps"]) for row in own}
        if len(limits) != 1:
            problems.append(f"{clock} has different limits by corner")
        skew_limit, insertion_limit = sorted(limits)[0]
        if not skew_limit:
            verdict = "no limit"
        elif float(skew["skew_ps"]) > float(skew_limit) or float(insertion["insertion_ps"]) > float(insertion_limit):
            verdict = "FAIL"
            problems.append(f"{clock} over its limits")
        else:
            verdict = "PASS"
        macro = [float(row["macro_insertion_ps"]) for row in own if row["macro_insertion_ps"]]
        worst_rows.append([clock, own[0]["sinks"], own[0]["macro_pins"], skew["skew_ps"], skew["corner"],
                           insertion["insertion_ps"], insertion["corner"], "%.1f" % max(macro) if macro else "",
                           skew_limit, insertion_limit, verdict])
        print("clock summary: %-8s %5s %-22s %-22s %-12s %s" % (
            clock, own[0]["sinks"], "%s (%s)" % (skew["skew_ps"], skew["corner"]),
            "%s (%s)" % (insertion["insertion_ps"], insertion["corner"]), "%s/%s" % (skew_limit, insertion_limit),
            verdict))
    if arguments.csv:
        with open(arguments.csv, "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(["level", "clock", "sinks", "macro_pins", "worst_skew_ps", "skew_corner",
                             "worst_insertion_ps", "insertion_corner", "worst_macro_insertion_ps",
                             "skew_limit_ps", "insertion_limit_ps", "verdict"])
            for row in worst_rows:
                writer.writerow([arguments.level] + row)
        print(f"clock summary: table in {arguments.csv}")

    # worst of each clock family, lane clocks together
    figures = []
    for family in ("CORECLK", "RXCLK"):
        members = [row for row in worst_rows if row[0].startswith(family)]
        if not members:
            problems.append(f"no {family} clock")
            continue
        skew = max(members, key=lambda row: float(row[3]))
        insertion = max(members, key=lambda row: float(row[5]))
        figures.append(f"{family} skew {skew[3]} ps ({skew[4]}) insertion {insertion[5]} ps ({insertion[6]})")
    basis = "corners " + " ".join(corners)
    if problems:
        print(f"clock summary: FAIL {'; '.join(problems[:6])}, {basis}: {', '.join(figures)}")
        return 1
    print(f"clock summary: PASS {len(worst_rows)} clocks within their limits at every corner, {basis}: "
          f"{', '.join(figures)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

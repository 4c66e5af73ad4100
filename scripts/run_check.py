#!/usr/bin/env python3
# Run one check into its log
import argparse
import os
import re
import subprocess
import sys

VERDICT = re.compile(r"^[a-z ]+: (PASS|FAIL)\b ?(.*)$", re.M)


def main():
    parser = argparse.ArgumentParser(description="run a check, keep its log and write its result row")
    parser.add_argument("--out", required=True, help="report folder of the level")
    parser.add_argument("--name", required=True, help="check name in the summary")
    parser.add_argument("--limit", required=True, help="limit as the summary shows it")
    parser.add_argument("--passed", help="line that a passing run prints; by default the last verdict line says PASS")
    parser.add_argument("--figure", action="append", default=[],
                        help="pattern whose first matching group is taken from every matching log line; may repeat")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- COMMAND...")
    arguments = parser.parse_args()
    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    if not command:
        parser.error("no command given")

    # run the check, output to its log only
    os.makedirs(arguments.out, exist_ok=True)
    stem = re.sub(r"[^A-Za-z0-9]+", "_", arguments.name).strip("_")
    log_path = os.path.join(arguments.out, stem + ".log")
    result_path = os.path.join(arguments.out, stem + ".result")
    if os.path.exists(result_path):
        os.remove(result_path)
    print(f"checks: {arguments.name} running, log {log_path}", flush=True)
    with open(log_path, "w") as log:
        log.write("command: " + " ".join(command) + "\n")
        log.flush()
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
        except OSError as error:
            log.write(f"cannot start {command[0]}: {error.strerror}\n")
            status = 127
    text = open(log_path, errors="replace").read()

    # A pass needs exit 0 and the pass line. Anything else fails, a run that
    # stopped without a verdict too.
    verdicts = VERDICT.findall(text)
    if arguments.passed:
        passed = status == 0 and re.search(arguments.passed, text, re.M) is not None
    else:
        passed = status == 0 and bool(verdicts) and verdicts[-1][0] == "PASS"
    if arguments.figure:
        found = {}
        for pattern in arguments.figure:
            for match in re.finditer(pattern, text, re.M):
                group = next((value for value in match.groups() if value), None)
                if group:
                    found[match.start()] = group.strip()
        figure = ", ".join(found[position] for position in sorted(found))
    elif verdicts:
        figure = re.sub(r",? limit .*$", "", verdicts[-1][1]).strip()
    else:
        figure = ""
    if not figure:
        lines = [line for line in text.splitlines() if line.strip()]
        figure = "no figure, exit %d: %s" % (status, lines[-1].strip()[:120] if lines else "no output")
    verdict = "PASS" if passed else "FAIL"

    with open(result_path, "w") as result:
        result.write("\t".join([arguments.name, figure, arguments.limit, verdict]) + "\n")
    print(f"checks: {verdict} {arguments.name}: {figure} (limit {arguments.limit})", flush=True)


if __name__ == "__main__":
    sys.exit(main())

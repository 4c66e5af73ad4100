#!/usr/bin/env python3
# Rebuilt start against its release

import argparse
import hashlib
import subprocess
import sys


def fail(message):
    print(f"check start: FAIL {message}")
    sys.exit(1)


def pair(text):
    name, separator, path = text.partition("=")
    if not separator or not name or not path:
        raise argparse.ArgumentTypeError(f"expected LEVEL/NAME=PATH, got {text!r}")
    return name, path


# A file of the release, as committed
def released(commit, path):
    result = subprocess.run(["git", "show", f"{commit}:{path}"], capture_output=True)
    if result.returncode != 0:
        fail(f"no {path} at {commit}: {result.stderr.decode().strip()}")
    return result.stdout


# Read a built file, without the generator's banner that the hand-off drops from a view
def built(path, view):
    try:
        with open(path, "rb") as stream:
            lines = stream.readlines()
    except OSError as error:
        fail(f"no built {path}: {error.strerror}")
    if view and lines and b"generated-by:" in lines[0]:
        lines = lines[1:]
    return b"".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--commit", required=True, help="release commit")
    parser.add_argument("--checksum", type=pair, action="append", default=[],
                        help="LEVEL/NAME=PATH, against the release's handoff/LEVEL/SHA256SUMS")
    parser.add_argument("--view", type=pair, action="append", default=[],
                        help="LEVEL/NAME=PATH, against the release's handoff/LEVEL/NAME")
    arguments = parser.parse_args()
    if not arguments.checksum and not arguments.view:
        fail("nothing to compare")

    # Read each level's checksums once
    sums = {}
    failures = 0
    for name, path in arguments.checksum:
        level, _, file_name = name.rpartition("/")
        if level not in sums:
            sums[level] = {}
            for line in released(arguments.commit, f"handoff/{level}/SHA256SUMS").decode().splitlines():
                digest, _, listed = line.partition("  ")
                sums[level][listed] = digest
        expected = sums[level].get(file_name)
        if expected is None:
            fail(f"{file_name} is not in the release's handoff/{level}/SHA256SUMS")
        digest = hashlib.sha256(built(path, False)).hexdigest()
        same = digest == expected
        failures += not same
        print(f"check start: {'pass' if same else 'FAIL'} {name} {digest[:12]} against {expected[:12]} ({path})")

    for name, path in arguments.view:
        same = built(path, True) == released(arguments.commit, f"handoff/{name}")
        failures += not same
        print(f"check start: {'pass' if same else 'FAIL'} {name} equals the release's copy ({path})")

    total = len(arguments.checksum) + len(arguments.view)
    if failures:
        print(f"check start: FAIL {failures} of {total} files differ from {arguments.commit}")
        sys.exit(1)
    print(f"check start: PASS {total} of {total} files equal those of {arguments.commit}")


if __name__ == "__main__":
    main()

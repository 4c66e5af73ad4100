#!/usr/bin/env python3
# Hand-off gather

import argparse
import hashlib
import os
import shutil
import sys


def fail(message):
    print(f"handoff: FAIL {message}")
    sys.exit(1)


def view_pair(text):
    name, separator, source = text.partition("=")
    if not separator or not name or not source or "/" in name:
        raise argparse.ArgumentTypeError(f"expected NAME=SOURCE, got {text!r}")
    return name, source


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Drop the generator's banner, the first line of a written view, so that
# the committed copy carries no program name or version
def copy_view(source, target):
    with open(source, "rb") as stream:
        lines = stream.readlines()
    if lines and b"generated-by:" in lines[0]:
        lines = lines[1:]
    with open(target, "wb") as stream:
        stream.writelines(lines)


parser = argparse.ArgumentParser(description="Gather one level's hand-off views into a folder.")
parser.add_argument("--out", required=True, help="level folder to write, emptied first")
parser.add_argument("--layout", required=True, help="routed layout of the level; reports must be newer")
parser.add_argument("--commit", type=view_pair, action="append", default=[], metavar="NAME=SOURCE")
parser.add_argument("--report", type=view_pair, action="append", default=[], metavar="NAME=SOURCE")
parser.add_argument("--checksum", type=view_pair, action="append", default=[], metavar="NAME=SOURCE")
arguments = parser.parse_args()
level = os.path.basename(os.path.normpath(arguments.out))
print(f"handoff: {level}, {len(arguments.commit)} committed views, {len(arguments.report)} reports, "
      f"{len(arguments.checksum)} checksummed views")

# Check every input before writing anything
views = arguments.commit + arguments.report + arguments.checksum
names = [name for name, _ in views]
repeated = sorted({name for name in names if names.count(name) > 1})
if repeated:
    fail(f"{level}: names given twice: {' '.join(repeated)}")
missing = [source for _, source in views if not os.path.isfile(source) or os.path.getsize(source) == 0]
if not os.path.isfile(arguments.layout):
    missing.append(arguments.layout)
if missing:
    fail(f"{level}: missing or empty: {' '.join(sorted(set(missing)))}")

# Refuse reports written before the layout that they describe
layout_time = os.path.getmtime(arguments.layout)
stale = [source for _, source in arguments.report if os.path.getmtime(source) < layout_time]
if stale:
    fail(f"{level}: older than {arguments.layout}, rerun the checks: {' '.join(stale)}")

shutil.rmtree(arguments.out, ignore_errors=True)
os.makedirs(arguments.out)

# Copy the committed views and the reports
for name, source in arguments.commit:
    copy_view(source, os.path.join(arguments.out, name))
    print(f"handoff: {level}/{name} from {source}")
for name, source in arguments.report:
    shutil.copyfile(source, os.path.join(arguments.out, name))
    print(f"handoff: {level}/{name} from {source}")

# Copy the large views. A source named twice, such as the one extraction
# under each corner's name, is linked to its first copy.
copied = {}
sums = []
for name, source in arguments.checksum:
    target = os.path.join(arguments.out, name)
    real = os.path.realpath(source)
    if real in copied:
        os.link(copied[real], target)
    else:
        shutil.copyfile(source, target)
        copied[real] = target
    sums.append(f"{sha256(target)}  {name}\n")
    print(f"handoff: {level}/{name} from {source}")

with open(os.path.join(arguments.out, "SHA256SUMS"), "w") as stream:
    stream.writelines(sorted(sums, key=lambda line: line.split()[1]))
print(f"handoff: PASS {level}, {len(views)} files and SHA256SUMS in {arguments.out}")

#!/usr/bin/env python3
# Hand-off gather

import argparse
import glob
import hashlib
import os
import re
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
parser.add_argument("--sdc-dir", default=os.environ.get("HANDOFF_SDC_DIR", ""),
                    help="resolved hand-off SDC of every level, by default $HANDOFF_SDC_DIR")
arguments = parser.parse_args()
level = os.path.basename(os.path.normpath(arguments.out))
print(f"handoff: {level}, {len(arguments.commit)} committed views, {len(arguments.report)} reports, "
      f"{len(arguments.checksum)} checksummed views")

# Take each mode's resolved SDC in place of the committed constraints,
# which source the sign-off's budget procedure. A mode has one file, or one for each
# corner where the corners resolve differently.
committed = []
resolved = {}
for name, source in arguments.commit:
    if not name.endswith(".sdc"):
        committed.append((name, source))
        continue
    if not arguments.sdc_dir:
        fail(f"{level}: {name} needs the resolved SDC of make handoff-sdc, and no --sdc-dir is given")
    stem = name[:-len(".sdc")]
    folder = os.path.join(arguments.sdc_dir, level)
    single = os.path.join(folder, name)
    per_corner = sorted(glob.glob(os.path.join(folder, stem + "_*.sdc")))
    if os.path.isfile(single) == bool(per_corner):
        fail(f"{level}: expected {single} or one file per corner beside it, found "
             f"{' '.join(([single] if os.path.isfile(single) else []) + per_corner) or 'neither'}")
    for path in per_corner or [single]:
        committed.append((os.path.basename(path), path))
        resolved[path] = source
arguments.commit = committed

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

# Refuse a resolved SDC older than its layout or constraints, or one that
# still leans on the budget procedure
for path, source in resolved.items():
    if not os.path.isfile(source):
        fail(f"{level}: missing {source}, the constraints of {path}")
    if os.path.getmtime(path) < max(layout_time, os.path.getmtime(source)):
        fail(f"{level}: {path} is older than {arguments.layout} or {source}, rerun make handoff-sdc")
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            call = re.search(r"^\s*[^#\s].*\b(source|at_mean_arrival|mean_clock_arrival)\b", line)
            if call:
                fail(f"{level}: {path} line {number} still calls {call.group(1)}")

shutil.rmtree(arguments.out, ignore_errors=True)
os.makedirs(arguments.out)

# Copy the committed views and the reports
for name, source in arguments.commit:
    copy_view(source, os.path.join(arguments.out, name))
    print(f"handoff: {level}/{name} from {source}"
          + (f", resolved from {resolved[source]}" if source in resolved else ""))
for name, source in arguments.report:
    shutil.copyfile(source, os.path.join(arguments.out, name))
    print(f"handoff: {level}/{name} from {source}")

# Copy the large views. A source named twice is linked to its first copy.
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

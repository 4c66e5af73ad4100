#!/bin/sh
# Four-state reset test of the top RTL
# Usage: run.sh [OUT_DIR [REPLACEMENT.sv...]]
# Each replacement file takes the place of the RTL file of the same name.
set -eu
cd "$(dirname "$0")/../.."
out=${1:-build/tests/four_state}
if [ $# -gt 0 ]; then
    shift
fi
mkdir -p "$out"
for file in "$@"; do
    if [ ! -f "$file" ]; then
        echo "four state: FAIL no file $file"
        exit 1
    fi
done

# list the top's sources, with the kit cell and macro models
python3 - "$@" > "$out/files.f" <<'PY'
import json, os, sys
replacements = {os.path.basename(path): path for path in sys.argv[1:]}
design = json.load(open("designs/retimer_top.json"))
print("tests/review_cases/icg_model.v")
print("models/fakeregfile_32x46.v")
for path in design["files"]:
    print(replacements.pop(os.path.basename(path), path))
if replacements:
    sys.exit(f"four state: FAIL no RTL file to replace by {', '.join(replacements.values())}")
print("tests/four_state/four_state_tb.sv")
PY

# run from unknown
echo "four state: simulating retimer_top, seed ${SEED:-1}"
if tools/simulate.sh four_state_tb "${SEED:-1}" "$out/files.f" unknown > "$out/simulation.log" 2>&1; then
    status=0
else
    status=$?
fi
grep "four state:" "$out/simulation.log" || true
if [ $status -eq 0 ] && grep -q "four state: PASS" "$out/simulation.log"; then
    exit 0
fi
echo "four state: FAIL, see $out/simulation.log"
tail -n 5 "$out/simulation.log"
exit 1

#!/bin/sh
# Elastic buffer test at depths 12, 16 and 24
set -eu
cd "$(dirname "$0")/../.."
out=build/tests/elastic_buffer
mkdir -p "$out"

# list the partition sources, the clock gate model and the test
python3 - > "$out/files.f" <<'PY'
import json
design = json.load(open("designs/lane_quad.json"))
print("tests/review_cases/icg_model.v")
print("\n".join(design["files"]))
print("tests/elastic_buffer/elastic_buffer_tb.sv")
PY

# run each seed, and fail on any error
status=0
for seed in ${SEEDS:-1 2 3}; do
    log="$out/seed_$seed.log"
    echo "elastic buffer test, seed $seed"
    if tools/simulate.sh elastic_buffer_tb "$seed" "$out/files.f" unknown "+seed=$seed" > "$log" 2>&1 \
        && tail -n 5 "$log" | grep -q "TEST PASS"; then
        echo "  passed"
    else
        echo "  FAILED, see $log"
        tail -n 20 "$log"
        status=1
    fi
done
exit $status

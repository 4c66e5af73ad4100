#!/bin/sh
# Block aligner test
# ALIGNER_SOURCE names another aligner file to test, WORK_DIR another log folder.
set -eu
cd "$(dirname "$0")/../.."
out=${WORK_DIR:-build/tests/block_aligner}
aligner=${ALIGNER_SOURCE:-rtl/block_aligner.sv}
mkdir -p "$out"

# list the package, the aligner and the test
if [ ! -f "$aligner" ]; then
    echo "no aligner file $aligner"
    exit 1
fi
printf '%s\n' rtl/retimer_pkg.sv "$aligner" tests/block_aligner/block_aligner_tb.sv > "$out/files.f"
echo "block aligner test on $aligner"

# run each seed, and fail on any error
status=0
for seed in ${SEEDS:-1 2 3}; do
    log="$out/seed_$seed.log"
    echo "seed $seed"
    if tools/simulate.sh block_aligner_tb "$seed" "$out/files.f" unknown "+seed=$seed" > "$log" 2>&1 \
        && tail -n 5 "$log" | grep -q "TEST PASS" && ! grep -q "ERROR" "$log"; then
        grep '^PASS case' "$log" | sed 's/^/  /'
        echo "  passed"
    else
        grep '^ERROR case [^ ]*,' "$log" | sed 's/^/  /' || true
        echo "  FAILED, see $log"
        tail -n 20 "$log"
        status=1
    fi
done
exit $status

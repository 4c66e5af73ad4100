#!/bin/sh
# Scan shift through every chain
# Usage: run.sh OUT_DIR TOP NETLIST CHAIN_LIST[@OFFSET]... [-- EXTRA_NETLIST...]
set -eu
cd "$(dirname "$0")/../.."
if [ $# -lt 4 ]; then
    echo "scan shift: FAIL usage: run.sh OUT_DIR TOP NETLIST CHAIN_LIST[@OFFSET]... [-- EXTRA_NETLIST...]"
    exit 2
fi
out=$1
top=$2
netlist=$3
shift 3
mkdir -p "$out"

# split the chain lists from the partition netlists
chain_options=
extra=
while [ $# -gt 0 ]; do
    if [ "$1" = -- ]; then
        shift
        extra="$*"
        break
    fi
    chain_options="$chain_options --chains $1"
    shift
done
for file in "$netlist" $extra; do
    if [ ! -f "$file" ]; then
        echo "scan shift: FAIL no netlist $file"
        exit 1
    fi
done

# write the cell models from the kit's Liberty, at run time only
libraries=$(ls "${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}"/lib/NLDM/asap7sc7p5t_*_TT_nldm_2*.lib* | grep -v SRAM)
python3 tests/scan_shift/cell_models.py --liberty $libraries --netlist "$netlist" $extra --output "$out/cells.v"

# write the testbench
# Drive the shift clock into the clock ports that SHIFT_CLOCKS names, beside
# scan_clk where the level has one, because such a level takes SCANCLK through
# muxes outside it
clock_options=
for clock in ${SHIFT_CLOCKS:-}; do
    clock_options="$clock_options --shift-clock $clock"
done
block_options=
for file in $extra; do
    block_options="$block_options --block-netlist $file"
done
python3 tests/scan_shift/make_bench.py --netlist "$netlist" --top "$top" $chain_options $clock_options \
    $block_options --output "$out/scan_shift_tb.sv"
printf '%s\n' "$out/cells.v" "$netlist" $extra "$out/scan_shift_tb.sv" > "$out/files.f"

# shift in the simulator
echo "scan shift: simulating $top from $netlist"
if tools/simulate.sh scan_shift_tb "${SEED:-1}" "$out/files.f" unknown > "$out/simulation.log" 2>&1; then
    status=0
else
    status=$?
fi
grep "^scan shift:" "$out/simulation.log" | grep -v "cycles shifted" || true
if [ $status -eq 0 ] && grep -q "scan shift: PASS" "$out/simulation.log"; then
    exit 0
fi
echo "scan shift: FAIL, see $out/simulation.log"
tail -n 5 "$out/simulation.log"
exit 1

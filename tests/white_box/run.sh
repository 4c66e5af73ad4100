#!/bin/sh
# White-box runs of the retimer testbench
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${WORK_DIR:-$root/build/white_box}
simulate=${SIMULATE:-$root/tools/simulate.sh}
export THREADS=${THREADS:-2}
mkdir -p "$work"

passed=0
failed=0

# write a file list of the bench and probe on the RTL in folder $1, with extra RTL files after it
write_list() {
    rtl=$1
    list=$2
    shift 2
    python3 - "$root" "$rtl" "$here" "$@" > "$list" <<'PY'
import json, os, sys
root, rtl, here = sys.argv[1:4]
design = json.load(open(os.path.join(root, "designs/retimer_top.json")))
print(os.path.join(root, "tests/review_cases/icg_model.v"))
print(os.path.join(root, "models/fakeregfile_32x46.v"))
for path in design["files"]:
    print(os.path.join(rtl, os.path.basename(path)))
for path in sys.argv[4:]:
    print(path)
for path in design["bench"]["files"]:
    print(os.path.join(root, path))
print(os.path.join(here, "white_box_probe.sv"))
print(os.path.join(here, "lane_word_probe.sv"))
PY
}

# replace one exact text in a file, and fail unless it is there once
mutate() {
    python3 - "$@" <<'PY'
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
count = text.count(old)
if count != 1:
    sys.exit(f"  mutation pattern {old!r} found {count} times in {path}")
open(path, "w").write(text.replace(old, new))
print(f"  {path}: {old!r} -> {new!r}")
PY
}

# run one bench test with the probe and any further arguments, and compare its outcome with the one expected
run_test() {
    name=$1
    list=$2
    test=$3
    expect=$4
    marker=$5
    shift 5
    log="$work/$name.log"
    printf 'running %s, +test=%s, expecting %s ... ' "$name" "$test" "$expect"
    begin=$(date +%s)
    timeout 300 "$simulate" retimer_tb 1 "$list" zero --top white_box_probe "+test=$test" +seed=1 "$@" > "$log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - begin ))
    outcome=FAIL
    if [ $status -eq 0 ] && [ "$(tail -n 1 "$log")" = "BENCH PASS" ]; then
        outcome=PASS
    fi
    if ! grep -q "$marker" "$log"; then
        outcome="FAIL, probe line '$marker' missing"
    fi
    if [ "$outcome" = "$expect" ]; then
        echo "$outcome as expected (${seconds} s)"
        passed=$((passed + 1))
    else
        echo "$outcome, not $expect (exit $status, ${seconds} s, log $log)"
        failed=$((failed + 1))
    fi
    grep 'ERROR' "$log" | head -3 | sed 's/^/    /'
}

# run the probe on the RTL as it is
write_list "$root/rtl" "$work/rtl.f"
run_test full_write "$work/rtl.f" full_write PASS "probe: lane_hold_0 of u_quad_2 forced low"
run_test scan_capture "$work/rtl.f" scan_capture PASS "LINK_STATUS 00000000 after one word on every lane"
for test in ppm_fast ppm_slow skp_fill; do
    run_test "$test" "$work/rtl.f" "$test" PASS "probe: SKP word"
done

# check the lowest staging fill after each start at nominal rates
for test in workload gaps rate_phases quick_relock; do
    run_test "set_point_$test" "$work/rtl.f" "$test" PASS "probe: lowest staging fill 2 over 585 cycles"
done

# check the partition lane words against the model, in the runs of the design file
for test in eieos32,scrambler_key,os_scramble,control_skp overflow_realign config lane_reset; do
    run_test "lane_words_$(echo "$test" | tr , _)" "$work/rtl.f" "$test" PASS "lane words checked at the partition ports" \
        --top lane_word_probe +lane_words
done

# build each mutant in a copy of the RTL
echo "building mutants"
for mutant in clock_mux deskew_full skp_fill_low; do
    rm -rf "$work/mutant_$mutant"
    mkdir -p "$work/mutant_$mutant"
    cp -R "$root/rtl" "$work/mutant_$mutant/rtl"
done
mutants_built=1

# tie pin A of u_rx_clock_mux_15.u_select_invert to 0
rtl="$work/mutant_clock_mux/rtl"
cp "$rtl/clock_mux.sv" "$rtl/clock_mux_stuck.sv"
mutate "$rtl/clock_mux_stuck.sv" "module clock_mux (" "module clock_mux_stuck (" || mutants_built=0
mutate "$rtl/clock_mux_stuck.sv" ".A(scan_mode)," ".A(1'b0)," || mutants_built=0
mutate "$rtl/retimer_top.sv" "clock_mux u_rx_clock_mux_15 (" "clock_mux_stuck u_rx_clock_mux_15 (" || mutants_built=0
write_list "$rtl" "$work/mutant_clock_mux.f" "$rtl/clock_mux_stuck.sv"

# hold bit 8 of the full-write term at 0
rtl="$work/mutant_deskew_full/rtl"
mutate "$rtl/deskew_control.sv" "full_write_seen <= |(lane_valid & full);" \
    "full_write_seen <= |((lane_valid & full) & ~(LANES'(1) << 8));" || mutants_built=0
write_list "$rtl" "$work/mutant_deskew_full.f"

# flip bit 1 of the lowest fill, which moves it across the add and remove levels
rtl="$work/mutant_skp_fill_low/rtl"
mutate "$rtl/skp_regen.sv" "min_fill_next = (fill < min_fill) ? fill : min_fill;" \
    "min_fill_next = ((fill < min_fill) ? fill : min_fill) ^ 4'd2;" || mutants_built=0
write_list "$rtl" "$work/mutant_skp_fill_low.f"

if [ $mutants_built -eq 0 ]; then
    echo "a mutation pattern was not found"
    failed=$((failed + 1))
else
    run_test mutant_clock_mux "$work/mutant_clock_mux.f" scan_capture FAIL "ERROR LINK_STATUS 80000000"
    run_test mutant_deskew_full "$work/mutant_deskew_full.f" full_write FAIL "probe: lane_hold_0 of u_quad_2 forced low"
    run_test mutant_skp_fill_low "$work/mutant_skp_fill_low.f" ppm_fast FAIL "probe: SKP word"
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

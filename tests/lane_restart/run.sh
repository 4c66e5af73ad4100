#!/bin/sh
# Lane restart test on releases 1.2 and 1.1 and on four mutants
# Usage: run.sh [RTL_FOLDER 1.1|1.2]
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${WORK_DIR:-$root/build/lane_restart}
simulate=${SIMULATE:-$root/tools/simulate.sh}
seeds=${SEEDS:-1 2 3}
case_events=${CASE_EVENTS:-8}
export THREADS=${THREADS:-2}
mkdir -p "$work"

cases="STOPPED_SHORT STOPPED_LONG STOPPED_RELEASE_LATE RUNNING_MINIMUM RUNNING_LONG ACTIVE_MINIMUM ACTIVE_STOPPED SILENT_ACTIVE SILENT_IDLE CORE_AFTER_LANE WRITES_IN_CORE_RESET"
passed=0
failed=0

# write a file list of the partition in RTL folder $1, with extra RTL files after it
write_list() {
    rtl=$1
    list=$2
    shift 2
    python3 - "$root" "$rtl" "$here" "$@" > "$list" <<'PY'
import json, os, sys
root, rtl, here = sys.argv[1:4]
design = json.load(open(os.path.join(root, "designs/lane_quad.json")))
print(os.path.join(root, "tests/review_cases/icg_model.v"))
for path in design["files"]:
    print(os.path.join(rtl, os.path.basename(path)))
for path in sys.argv[4:]:
    print(path)
print(os.path.join(here, "lane_restart_tb.sv"))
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

# Run the test once and compare its outcome with the one expected. An
# expected failure counts only when the log shows the reason given.
run_test() {
    name=$1
    label=$2
    list=$3
    seed=$4
    expect=$5
    reason=$6
    shift 6
    log="$work/$name.seed$seed.log"
    printf 'running %s, seed %s, expecting %s ... ' "$name" "$seed" "$expect"
    begin=$(date +%s)
    timeout 300 "$simulate" lane_restart_tb "$seed" "$list" unknown "+seed=$seed" "$@" > "$log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - begin ))

    # only the testbench's own verdict counts, so a run that does not build fails both ways
    outcome="no verdict"
    if grep -q 'RESULT lane_restart FAIL' "$log"; then
        outcome=FAIL
        if [ -n "$reason" ] && ! grep -q "$reason" "$log"; then
            outcome="FAIL for another reason"
        fi
    elif [ $status -eq 0 ] && grep -q '^RESULT lane_restart PASS$' "$log"; then
        outcome=PASS
    fi
    if [ "$outcome" = "$expect" ]; then
        if [ "$expect" = FAIL ]; then
            echo "failed as expected on $label (${seconds} s)"
        else
            echo "passed on $label (${seconds} s)"
        fi
        passed=$((passed + 1))
    else
        echo "$outcome on $label, not $expect (exit $status, ${seconds} s, log $log)"
        failed=$((failed + 1))
        tail -n 5 "$log" | sed 's/^/    /'
    fi
    grep ' FAIL ' "$log" | head -3 | sed 's/^/    /'
    grep 'lane_down_0 [01] at' "$log" | head -1 | sed 's/^/    /'
}

# Run every case on one release's RTL. Release 1.1 brings the lane up when
# the reset-done flag rises, or when its watchdog has not yet fired, so every
# case must show the lane up before its first write.
run_release() {
    release=$1
    rtl=$2
    expect=PASS
    reason=
    if [ "$release" = 1.1 ]; then
        expect=FAIL
        reason="before the first write after the reset"
    fi
    echo "release $release, RTL in $rtl"
    write_list "$rtl" "$work/rtl_$release.f"
    for case in $cases; do
        for seed in $seeds; do
            run_test "${release}_$case" "$release" "$work/rtl_$release.f" "$seed" "$expect" "$reason" \
                "+case=$case" "+events=$case_events"
        done
    done
    if [ "$release" = 1.2 ]; then
        for seed in $seeds; do
            run_test "${release}_every_case" "$release" "$work/rtl_$release.f" "$seed" PASS ""
        done
    fi
}

# report the widest discard window seen on 1.2
report_window() {
    cat "$work"/1.2_*.log 2>/dev/null | awk '
        /^largest discard window/ { if ($4 > widest) widest = $4; limit = $NF; runs++ }
        END { if (runs) printf "largest discard window on 1.2: %d RXCLK cycles after the pin rises, limit %d\n", widest, limit }'
}

# run a given RTL folder alone
if [ $# -gt 0 ]; then
    if [ $# -ne 2 ] || [ ! -d "$1" ] || { [ "$2" != 1.1 ] && [ "$2" != 1.2 ]; }; then
        echo "usage: $0 [RTL_FOLDER 1.1|1.2]"
        exit 2
    fi
    rm -f "$work/$2"_*.log
    run_release "$2" "$(cd "$1" && pwd)"
    [ "$2" = 1.2 ] && report_window
    echo "$passed passed, $failed failed"
    [ $failed -eq 0 ]
    exit
fi

# run release 1.2, the RTL as it is
rm -f "$work"/1.1_*.log "$work"/1.2_*.log
run_release 1.2 "$root/rtl"

# make release 1.1 by taking the change back out of a copy
echo "making the 1.1 RTL in $work/rtl_1_1"
rm -rf "$work/rtl_1_1"
cp -R "$root/rtl" "$work/rtl_1_1"
if patch -s -o - "$root/rtl/lane_down.sv" "$root/eco/lane_down_1_1.patch" > "$work/rtl_1_1/lane_down.sv" \
    && ! cmp -s "$root/rtl/lane_down.sv" "$work/rtl_1_1/lane_down.sv"; then
    run_release 1.1 "$work/rtl_1_1"
else
    echo "the 1.1 patch did not apply"
    failed=$((failed + 1))
fi

# build each mutant in a copy of the RTL
echo "building mutants"
for mutant in write_ready reset_stage restart_jump restart_core_clear; do
    rm -rf "$work/mutant_$mutant"
    mkdir -p "$work/mutant_$mutant"
    cp -R "$root/rtl" "$work/mutant_$mutant/rtl"
done
mutants_built=1

# hold the write-ready condition of u_eb_0 at 1
rtl="$work/mutant_write_ready/rtl"
cp "$rtl/elastic_buffer.sv" "$rtl/elastic_buffer_ready.sv"
mutate "$rtl/elastic_buffer_ready.sv" "module elastic_buffer" "module elastic_buffer_ready" || mutants_built=0
mutate "$rtl/elastic_buffer_ready.sv" "if (follow_seen_reg && !follow_sync && (rgray_sync == wgray_reg)) begin" \
    "if (1'b1) begin" || mutants_built=0
mutate "$rtl/lane_quad.sv" "elastic_buffer #(
    .DEPTH(EB_DEPTH)
  ) u_eb_0 (" "elastic_buffer_ready #(
    .DEPTH(EB_DEPTH)
  ) u_eb_0 (" || mutants_built=0
write_list "$rtl" "$work/mutant_write_ready.f" "$rtl/elastic_buffer_ready.sv"

# take the clear off stage 2 of u_lane_0.u_reset_sync
rtl="$work/mutant_reset_stage/rtl"
cp "$rtl/reset_sync.sv" "$rtl/reset_sync_stage.sv"
cp "$rtl/rx_lane.sv" "$rtl/rx_lane_stage.sv"
mutate "$rtl/reset_sync_stage.sv" "module reset_sync" "module reset_sync_stage" || mutants_built=0
mutate "$rtl/reset_sync_stage.sv" "      stage2_reg <= 1'b0;
" "" || mutants_built=0
mutate "$rtl/reset_sync_stage.sv" "      stage2_reg <= stage1_reg;
" "" || mutants_built=0
mutate "$rtl/reset_sync_stage.sv" "  assign reset_n = stage2_reg;" "  always_ff @(posedge clk) begin
    stage2_reg <= stage1_reg;
  end

  assign reset_n = stage2_reg;" || mutants_built=0
mutate "$rtl/rx_lane_stage.sv" "module rx_lane" "module rx_lane_stage" || mutants_built=0
mutate "$rtl/rx_lane_stage.sv" "  reset_sync u_reset_sync (" "  reset_sync_stage u_reset_sync (" || mutants_built=0
mutate "$rtl/lane_quad.sv" "rx_lane #(
    .LANE(0)
  ) u_lane_0 (" "rx_lane_stage #(
    .LANE(0)
  ) u_lane_0 (" || mutants_built=0
write_list "$rtl" "$work/mutant_reset_stage.f" "$rtl/reset_sync_stage.sv" "$rtl/rx_lane_stage.sv"

# end the restart state on any pointer change during the follow, such as a write in a core reset
rtl="$work/mutant_restart_jump/rtl"
mutate "$rtl/lane_down.sv" "end else if (pointer_changed && !follow_reset) begin" \
    "end else if (pointer_changed) begin" || mutants_built=0
write_list "$rtl" "$work/mutant_restart_jump.f"

# clear the restart state with the core reset
rtl="$work/mutant_restart_core_clear/rtl"
mutate "$rtl/lane_down.sv" "    if (reset_down) begin
      restart_down_reg <= 1'b1;" "    if (reset) begin
      restart_down_reg <= 1'b0;
    end else if (reset_down) begin
      restart_down_reg <= 1'b1;" || mutants_built=0
write_list "$rtl" "$work/mutant_restart_core_clear.f"

# each mutant must fail
if [ $mutants_built -eq 0 ]; then
    echo "a mutation pattern was not found"
    failed=$((failed + 1))
else
    run_test mutant_write_ready "mutant write_ready" "$work/mutant_write_ready.f" 1 FAIL ""
    run_test mutant_reset_stage "mutant reset_stage" "$work/mutant_reset_stage.f" 1 FAIL ""
    run_test mutant_restart_jump "mutant restart_jump" "$work/mutant_restart_jump.f" 1 FAIL ""
    run_test mutant_restart_core_clear "mutant restart_core_clear" "$work/mutant_restart_core_clear.f" 1 FAIL ""
fi

report_window
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

#!/bin/sh
# Lane restart test on the partition and on two mutants
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${WORK_DIR:-$root/build/lane_restart}
simulate=${SIMULATE:-$root/tools/simulate.sh}
export THREADS=${THREADS:-2}
mkdir -p "$work"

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

# run the test with one seed, and compare its outcome with the one expected
run_test() {
    name=$1
    list=$2
    seed=$3
    expect=$4
    log="$work/$name.seed$seed.log"
    printf 'running %s, seed %s, expecting %s ... ' "$name" "$seed" "$expect"
    begin=$(date +%s)
    timeout 300 "$simulate" lane_restart_tb "$seed" "$list" unknown "+seed=$seed" > "$log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - begin ))

    # only the testbench's own verdict counts, so a run that does not build fails both ways
    outcome="no verdict"
    if grep -q 'RESULT lane_restart FAIL' "$log"; then
        outcome=FAIL
    elif [ $status -eq 0 ] && grep -q '^RESULT lane_restart PASS$' "$log"; then
        outcome=PASS
    fi
    if [ "$outcome" = "$expect" ]; then
        echo "$outcome as expected (${seconds} s)"
        passed=$((passed + 1))
    else
        echo "$outcome, not $expect (exit $status, ${seconds} s, log $log)"
        failed=$((failed + 1))
        tail -n 5 "$log" | sed 's/^/    /'
    fi
    grep ' FAIL ' "$log" | head -4 | sed 's/^/    /'
}

# run the test on the RTL as it is
write_list "$root/rtl" "$work/rtl.f"
for seed in ${SEEDS:-1 2 3}; do
    run_test rtl "$work/rtl.f" "$seed" PASS
done

# build each mutant in a copy of the RTL
echo "building mutants"
for mutant in write_ready reset_stage; do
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

# each mutant must fail
if [ $mutants_built -eq 0 ]; then
    echo "a mutation pattern was not found"
    failed=$((failed + 1))
else
    run_test mutant_write_ready "$work/mutant_write_ready.f" 1 FAIL
    run_test mutant_reset_stage "$work/mutant_reset_stage.f" 1 FAIL
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

#!/bin/sh
# Review case tests
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${WORK_DIR:-$root/build/cases}
simulate=${SIMULATE:-$root/tools/simulate.sh}
export THREADS=${THREADS:-2}
mkdir -p "$work"

passed=0
failed=0

# write the file lists
partition_files="sync_cell reset_sync clock_gate rx_input block_aligner descrambler os_detector rx_lane elastic_buffer lane_down lane_counters quad_registers lane_quad"
top_files="clock_mux deskew_ram deskew_lane deskew_control skp_regen scrambler tx_staging config_engine top_registers pass_through core_reset_ctrl retimer_top"
{
    echo "$here/icg_model.v"
    echo "$root/rtl/retimer_pkg.sv"
    for name in $partition_files; do
        echo "$root/rtl/$name.sv"
    done
    echo "$here/review_pkg.sv"
    echo "$here/lane_source.sv"
    echo "+incdir+$here"
} > "$work/partition.f"
{
    cat "$work/partition.f"
    for name in $top_files; do
        echo "$root/rtl/$name.sv"
    done
    echo "$root/models/fakeregfile_32x46.v"
} > "$work/top.f"

# run one testbench and judge it by its own result line
run_bench() {
    name=$1
    top=$2
    files=$3
    start=$4
    seed=$5
    shift 5
    log="$work/$name.seed$seed.log"
    printf 'running %s, seed %s ... ' "$name" "$seed"
    begin=$(date +%s)
    timeout 60 "$simulate" "$top" "$seed" "$work/$files" "$start" "$here/$top.sv" "+seed=$seed" "$@" > "$log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - begin ))
    if [ $status -eq 0 ] && grep -q '^RESULT .* PASS$' "$log"; then
        echo "PASS (${seconds} s)"
        passed=$((passed + 1))
    else
        echo "FAIL (exit $status, ${seconds} s, log $log)"
        grep -E 'FAIL|ERROR|error' "$log" | head -5 | sed 's/^/    /'
        failed=$((failed + 1))
    fi
}

# Top-level runs start registers at 0, because the elastic buffer pointer assertions
# are not disabled by the unknown core reset of the first cycles.
for seed in 1 2 3; do
    run_bench case2_stopped_quad tb_stopped_quad partition.f unknown $seed
    run_bench case3_reset_stopped tb_reset_stopped partition.f unknown $seed
done
for seed in 1 2 3 4 5 6; do
    run_bench case1_rate tb_top_cases top.f zero $seed +scenario=rate
done
run_bench case2_top_stop tb_top_cases top.f zero 1 +scenario=stop
for seed in 1 2; do
    run_bench case4_core_reset tb_top_cases top.f zero $seed +scenario=reset
done
run_bench case6_throughput tb_top_cases top.f zero 1 +scenario=throughput
for seed in 1 2 3; do
    run_bench case7_nominal_rate tb_top_cases top.f zero $seed +scenario=nominal_rate
done
for seed in 1 2; do
    run_bench case6_gaps tb_top_cases top.f zero $seed +scenario=gaps
done

# port budgets of the functional constraints
printf 'running case5_port_budgets ... '
log="$work/case5_port_budgets.log"
set -- "$root"/constraints/*_func.sdc
if [ -f "$1" ] && tclsh "$here/check_port_budgets.tcl" "$@" > "$log" 2>&1; then
    echo PASS
    passed=$((passed + 1))
else
    echo "FAIL (log $log)"
    grep FAIL "$log" | head -5 | sed 's/^/    /'
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

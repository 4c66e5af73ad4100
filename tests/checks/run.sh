#!/bin/sh
# Bad inputs of the project's own checks
set -u
cd "$(dirname "$0")/../.."
out=build/tests/checks
mkdir -p "$out"
export PLATFORM_DIR="${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}"
export FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
export THREADS="${THREADS:-2}"
passed=0
failed=0

# Run one check on a bad input and expect its FAIL line and a non-zero exit
expect_failure() {
    name=$1
    pattern=$2
    shift 2
    echo "checks: $name"
    if "$@" > "$out/$name.log" 2>&1; then
        echo "  passed a bad input, see $out/$name.log"
        failed=$((failed + 1))
    elif grep -q "$pattern" "$out/$name.log"; then
        echo "  failed as expected: $(grep -m 1 "$pattern" "$out/$name.log")"
        passed=$((passed + 1))
    else
        echo "  stopped without its FAIL line, see $out/$name.log"
        failed=$((failed + 1))
    fi
}

# Small hierarchy whose partition flop is clocked late
cases=tests/cases/flat_timing
slow_case() {
    env CORNER=SS MODE=func TOP=slow_top PARTITION=slow_part TOP_NETLIST=$cases/slow_top.v \
        PARTITION_NETLIST=$cases/slow_part.v SDC_FILE=$cases/slow.sdc TOP_SPEF=$cases/slow_top.spef \
        REPORT_FILE=$out/slow_paths.rpt "$@"
}

expect_failure flat_timing_slow_path "flat timing: FAIL func SS setup WNS" \
    slow_case PARTITION_SPEF=$cases/slow_part.spef sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl
expect_failure flat_timing_wrong_parasitics "flat timing: FAIL .* drivers without parasitics" \
    slow_case PARTITION_SPEF=$cases/slow_top.spef sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl
expect_failure flat_timing_partial_parasitics "flat timing: FAIL 1 drivers partly annotated" \
    slow_case PARTITION_SPEF=$cases/slow_part_partial.spef sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl
expect_failure clock_report_late_partition "clock report: FAIL" \
    slow_case PARTITION_SPEF=$cases/slow_part.spef sta -no_init -no_splash -threads 1 -exit scripts/clock_report.tcl
expect_failure flat_timing_missing_model "flat timing: FAIL no timing model for BUFx2_ASAP7_75t_SRAM" \
    slow_case PARTITION_SPEF=$cases/slow_part.spef PARTITION_NETLIST=$cases/unmodelled_part.v \
    sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl

# Hold buffers over the partition share, a list of cells that are gone, and
# a buffer that drives nothing
hold_case() {
    python3 scripts/hold_buffers.py --settings flow/lane_quad/settings.tcl "$@"
}
expect_failure hold_buffers_over_share "hold buffers: FAIL .* limit 8%" \
    hold_case --def tests/cases/hold_buffers/hold_heavy.def --level partition
expect_failure hold_buffers_class_lane_to_core "lane tree into core tree *2 " \
    hold_case --def tests/cases/hold_buffers/hold_heavy.def --level partition
expect_failure hold_buffers_stale_list "hold buffers: FAIL .* not in the DEF" \
    hold_case --def tests/cases/hold_buffers/hold_heavy.def --level top --list tests/cases/hold_buffers/stale_list.txt
expect_failure hold_buffers_dangling "hold buffers: FAIL 2 hold buffers reach no register" \
    hold_case --def tests/cases/hold_buffers/hold_dangling.def --level partition

# Core clock skew over its limit at one corner, and a corner with no table
clock_tables=tests/cases/clock_report
expect_failure clock_summary_skew_at_tt "clock summary: FAIL CORECLK over its limits" \
    python3 scripts/clock_summary.py --level cases SS=$clock_tables/skewed_SS.csv TT=$clock_tables/skewed_TT.csv \
    FF=$clock_tables/skewed_FF.csv
expect_failure clock_summary_missing_corner "clock summary: FAIL cannot read" \
    python3 scripts/clock_summary.py --level cases SS=$clock_tables/skewed_SS.csv TT=$clock_tables/no_such_table.csv

# SLVT over its share, and a netlist that is missing
expect_failure slvt_share_over_limit "slvt share: FAIL .*% SLVT" \
    python3 scripts/slvt_share.py tests/cases/slvt_share/slvt_heavy.v
expect_failure slvt_share_missing_file "slvt share: FAIL cannot read" \
    python3 scripts/slvt_share.py tests/cases/slvt_share/no_such_netlist.v

# Scan chain cut at one flop
expect_failure scan_shift_broken_chain "scan shift: FAIL 1 of 2 chains .*, SE not 1 on 0 of 5 scan flops" \
    tests/scan_shift/run.sh "$out/scan_shift" broken_chain tests/cases/scan_shift/broken_chain.v \
    tests/cases/scan_shift/broken_chain_chains.txt

# Scan flop inside a block whose SE is low in shift, while every chain shifts
expect_failure scan_shift_scan_enable_low "scan shift: FAIL 0 of 2 chains .*, SE not 1 on 1 of 4 scan flops" \
    tests/scan_shift/run.sh "$out/scan_shift_scan_enable_low" scan_enable_low tests/cases/scan_shift/scan_enable_low.v \
    tests/cases/scan_shift/scan_enable_low_chains.txt -- tests/cases/scan_shift/scan_enable_low_block.v

# Level with no scan_clk port and no shift clock named
expect_failure scan_shift_no_shift_clock "scan bench: FAIL module scan_enable_low_block has no scan_clk port" \
    env SHIFT_CLOCKS= tests/scan_shift/run.sh "$out/scan_shift_no_shift_clock" scan_enable_low_block \
    tests/cases/scan_shift/scan_enable_low_block.v tests/cases/scan_shift/scan_enable_low_block_chains.txt

# Routed wire below the lowest routing layer
expect_failure floorplan_m1_wire "FAIL: signal pins and wires on M2 to M6 (M1" \
    python3 scripts/check_floorplan.py --def tests/cases/floorplan/m1_wire.def \
    --settings tests/cases/floorplan/m1_wire.tcl --no-scan

# Routed block over its routed utilization limit
expect_failure floorplan_crowded_routed "FAIL: routed utilization 78.1%, routed limit 73%" \
    python3 scripts/check_floorplan.py --def tests/cases/floorplan/crowded_routed.def --stage routed \
    --settings tests/cases/floorplan/crowded_routed.tcl --no-scan

# Scan chain longer than its limit
expect_failure scan_chains_too_long "scan chains: FAIL chain 0 holds 3 flops" \
    python3 scripts/scan_chains.py --def tests/cases/scan_chains/long_chain.def \
    --settings tests/cases/scan_chains/long_chain.tcl --csv "$out/long_chain.csv"

# Reset control that never asserts
expect_failure four_state_no_reset "four state: FAIL" \
    tests/four_state/run.sh "$out/four_state" tests/cases/four_state/core_reset_ctrl.sv

# Hand-off SDC that still calls the sign-off's budget procedure, and one whose input
# budget differs from the constraints' by 5 ps. The reference session of the
# small partition case writes the figures that the second one is held to.
handoff_case() {
    env TOP=slow_part MODE=func CORNER=SS TOP_NETLIST=$cases/slow_part.v TOP_SPEF=$cases/slow_part.spef \
        FIGURES_FILE=$out/handoff_sdc.figures "$@" sta -no_init -no_splash -threads 1 -exit scripts/handoff_sdc.tcl
}
expect_failure handoff_sdc_procedure_call "handoff sdc: FAIL .* line 3 calls at_mean_arrival" \
    handoff_case ROLE=handoff SDC_FILE=tests/cases/handoff_sdc/procedure_call.sdc
rm -f $out/handoff_sdc.figures*
if handoff_case ROLE=reference SDC_FILE=tests/cases/handoff_sdc/part.sdc > $out/handoff_sdc_reference.log 2>&1; then
    expect_failure handoff_sdc_wrong_budget "handoff sdc: FAIL slow_part func SS .*, 6 differences" \
        handoff_case ROLE=handoff SDC_FILE=tests/cases/handoff_sdc/wrong_budget.sdc
else
    echo "checks: handoff_sdc_wrong_budget"
    echo "  its reference session failed, see $out/handoff_sdc_reference.log"
    failed=$((failed + 1))
fi

# Worst-path excerpt of a sign-off run that wrote no timing report
expect_failure worst_paths_no_report "worst paths: FAIL cannot read" \
    python3 scripts/worst_paths.py lane_quad=$out/no_such_run --check func/SS/setup

# Release comparison of a netlist that is not the released one, and of a view that differs
expect_failure check_start_wrong_checksum "check start: FAIL 1 of 1 files differ" \
    python3 scripts/check_start.py --commit b8ec94c --checksum lane_quad/lane_quad_synth.v=designs/lane_quad.json
expect_failure check_start_wrong_view "check start: FAIL 2 of 2 files differ" \
    python3 scripts/check_start.py --commit b8ec94c --view lane_quad/lane_quad.lef=tests/cases/handoff_sdc/part.sdc \
    --checksum retimer_top/retimer_top_synth.v=tests/cases/handoff_sdc/part.sdc
expect_failure check_start_no_release "check start: FAIL no handoff/lane_quad/SHA256SUMS" \
    python3 scripts/check_start.py --commit 0000000 --checksum lane_quad/lane_quad.v=designs/lane_quad.json

# Summary of a check whose tool is missing and of one that never ran
runner_case() {
    python3 scripts/run_check.py --out "$out/runner" --name absent_tool --limit none -- no_such_tool &&
        python3 scripts/check_summary.py --out "$out/runner" --level cases absent_tool never_run
}
expect_failure checks_summary_not_run "cases: 0 of 2 checks passed" runner_case

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

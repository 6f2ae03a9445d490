#!/usr/bin/env bash
# check_route on both routed levels, which must pass, and on bad copies of either level, each of
# which must fail in the named check. PNR_TOOL is the layout tool of tools/tools.mk.
set -u
cd "$(dirname "$0")/../../.."
: "${PNR_TOOL:?set PNR_TOOL to the layout tool}"
build=${FLOW_BUILD:-build}
cases=tests/cases/route
status=0

check() {
    local level=$1 log=$2
    shift 2
    env LEVEL="$level" BUILD_DIR="$build/$level" FLOW_DIR=flow "$@" \
        "$PNR_TOOL" -exit -no_init -no_splash -threads 4 -log "$log" scripts/check_route.tcl > /dev/null 2>&1
}

# good cases
for level in reassembly_bank seaspray_lfe; do
    mkdir -p "$build/$level/route_cases"
    if check $level "$build/$level/route_cases/good.log"; then
        echo "pass  $level as routed"
    else
        echo "FAIL  $level as routed: $(grep -m1 '^  FAIL' "$build/$level/route_cases/good.log" || echo "no result")"
        status=1
    fi
done

# bad cases, each in a folder of its own with a copy of its level's reports
bank=$build/reassembly_bank
top=$build/seaspray_lfe
expect_fail() {
    local name=$1 item=$2 work=$3 level=${4:-reassembly_bank}
    if check $level "$work/check.log" ROUTED_DB="$work/route.odb"; then
        echo "FAIL  case $name: check_route passed"
        status=1
    elif grep -q "^  FAIL  $item:" "$work/check.log"; then
        echo "pass  case $name: $(grep -m1 "^  FAIL  $item:" "$work/check.log" | sed 's/^ *//')"
    else
        echo "FAIL  case $name: no failure in $item (see $work/check.log)"
        status=1
    fi
}
prepare() {
    local from=${2:-$bank}
    local work=$from/route_cases/$1
    rm -rf "$work"
    mkdir -p "$work/reports"
    cp "$from/reports/route_drc.rpt" "$from/reports/final_func_summary.txt" \
        "$from/reports/final_shift_summary.txt" "$work/reports/"
    echo "$work"
}

work=$(prepare unrouted)
env LEVEL=reassembly_bank BUILD_DIR="$bank" FLOW_DIR=flow CASE_DB="$work/route.odb" \
    "$PNR_TOOL" -exit -no_init -no_splash -threads 4 -log "$work/edit.log" $cases/unrouted.tcl > /dev/null 2>&1
expect_fail unrouted wiring "$work"

work=$(prepare outside)
env LEVEL=reassembly_bank BUILD_DIR="$bank" FLOW_DIR=flow CASE_DB="$work/route.odb" \
    "$PNR_TOOL" -exit -no_init -no_splash -threads 4 -log "$work/edit.log" $cases/outside.tcl > /dev/null 2>&1
expect_fail outside outline "$work"

work=$(prepare drc)
ln -s "$(realpath "$bank/route.odb")" "$work/route.odb"
cp $cases/drc_marker.rpt "$work/reports/route_drc.rpt"
expect_fail drc drc "$work"

work=$(prepare slack)
ln -s "$(realpath "$bank/route.odb")" "$work/route.odb"
sed -i 's/^worst_setup_slack_ps .*/worst_setup_slack_ps -3.0/' "$work/reports/final_func_summary.txt"
expect_fail slack "func worst_setup_slack_ps" "$work"

# the top's figures after its ECO stage: a func setup miss, then a shift hold miss
work=$(prepare top-eco-setup "$top")
ln -s "$(realpath "$top/route.odb")" "$work/route.odb"
sed -i 's/^worst_setup_slack_ps .*/worst_setup_slack_ps -13.0/' "$work/reports/final_func_summary.txt"
expect_fail top-eco-setup "func worst_setup_slack_ps" "$work" seaspray_lfe

work=$(prepare top-eco-shift-hold "$top")
ln -s "$(realpath "$top/route.odb")" "$work/route.odb"
sed -i 's/^worst_hold_slack_ps .*/worst_hold_slack_ps -2.0/' "$work/reports/final_shift_summary.txt"
expect_fail top-eco-shift-hold "shift worst_hold_slack_ps" "$work" seaspray_lfe

# a summary that lacks its figure
work=$(prepare missing-figure)
ln -s "$(realpath "$bank/route.odb")" "$work/route.odb"
: > "$work/reports/final_shift_summary.txt"
expect_fail missing-figure "shift worst_hold_slack_ps" "$work"

exit $status

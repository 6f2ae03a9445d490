#!/usr/bin/env bash
# check_targets on both placed levels, which must pass, and on each bad case, which must fail in
# the check named on its "expect" line with the text of its "says" line. PNR_TOOL is the layout
# tool of tools/tools.mk.
set -u
cd "$(dirname "$0")/../../.."
: "${PNR_TOOL:?set PNR_TOOL to the layout tool}"
cases=tests/cases/targets
build=${FLOW_BUILD:-build}
status=0

pnr() {
    local level=$1 script=$2 log=$3
    shift 3
    env LEVEL="$level" BUILD_DIR="$build/$level" FLOW_DIR=flow "$@" \
        "$PNR_TOOL" -exit -no_init -no_splash -threads 4 -log "$log" "$script" > /dev/null 2>&1
}

# good cases: the placed levels as the flow left them
for level in reassembly_bank seaspray_lfe; do
    work=$build/$level/target_cases
    rm -rf "$work"
    mkdir -p "$work"
    if [[ ! -f $build/$level/place.odb ]]; then
        echo "FAIL  $level: no placed level in $build/$level"
        status=1
    elif pnr $level scripts/check_targets.tcl "$work/good.log"; then
        echo "pass  $level as placed: $(grep -c '^  pass' "$work/good.log") checks pass"
    else
        echo "FAIL  $level as placed: $(grep -m1 '^  FAIL' "$work/good.log" || echo "no result, see $work/good.log")"
        status=1
    fi
done

# bad cases, each judged without the project's pending list
export PENDING_FILE=/dev/null
for file in $cases/bank_*.tcl $cases/top_*.tcl $cases/settings_*.tcl $cases/sdc_*.sdc; do
    name=$(basename "${file%.*}")
    expect=$(sed -n 's/^# expect: //p' "$file" | head -1)
    says=$(sed -n 's/^# says: //p' "$file" | head -1)
    if [[ $name == bank_* ]]; then level=reassembly_bank; else level=seaspray_lfe; fi
    work=$build/$level/target_cases
    log=$work/$name.log
    case $name in
        settings_*) pnr $level scripts/check_targets.tcl "$log" CHECK_SETTINGS="$file" ;;
        sdc_*) pnr $level scripts/check_targets.tcl "$log" CHECK_SDC="$file" ;;
        *)
            if ! pnr $level $cases/edit.tcl "$work/$name.edit.log" CASE_INPUT="$build/$level/place.odb" \
                    CASE_EDIT="$file" CASE_OUTPUT="$work/$name.odb"; then
                echo "FAIL  $name: the edit stopped, see $work/$name.edit.log"
                status=1
                continue
            fi
            pnr $level scripts/check_targets.tcl "$log" CHECK_DESIGN="$work/$name.odb"
            ;;
    esac
    result=$?
    rm -f "$work/$name.odb"
    line=$(grep -m1 "^  FAIL  $expect " "$log" | sed 's/^ *FAIL *//')
    if [[ $result -ne 0 && -n $line && $line == *"$says"* ]]; then
        echo "pass  $name fails $line"
    else
        echo "FAIL  $name: expected $expect to fail with \"$says\", exit $result, see $log"
        status=1
    fi
done
exit $status

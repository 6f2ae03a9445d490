#!/usr/bin/env bash
# Flat timing on bad inputs, each of which must fail with its own message, and on one whose negative
# slack the allow list accepts. The make target passes the layout tool (PNR_TOOL) and the inputs.
set -u
cd "$(dirname "$0")/../../.."
: "${PNR_TOOL:?set PNR_TOOL to the layout tool}"
work=${FLAT_WORK:-build/flat_timing/cases}
rm -rf "$work"
mkdir -p "$work"
status=0

session() {
    local name=$1
    shift
    mkdir -p "$work/$name"
    env FLOW_DIR=flow MODE=func CORNER=SS FLAT_OUT="$work/$name" FLAT_SDC=constraints/seaspray_lfe.func.sdc \
        FLAT_BANK_SDC=constraints/reassembly_bank.func.sdc \
        FLAT_TOP_NETLIST="$FLAT_TOP_NETLIST" FLAT_BANK_NETLIST="$FLAT_BANK_NETLIST" \
        FLAT_TOP_SPEF="$FLAT_TOP_SPEF" FLAT_BANK_SPEF="$FLAT_BANK_SPEF" FLAT_CLOCKS="$FLAT_CLOCKS" \
        FLAT_READ_LATENCY="$FLAT_READ_LATENCY" FLAT_ALLOW= "$@" \
        "$PNR_TOOL" -exit -no_init -no_splash -threads "${TOOL_THREADS:-4}" -log "$work/$name/session.log" \
        scripts/flat_timing.tcl > /dev/null 2>&1
}

expect() {
    local name=$1 wanted=$2 says=$3 result=$4
    local line
    line=$(grep -h -m1 -E '^(PASS|FAIL) ' "$work/$name"/func_SS.txt 2> /dev/null)
    if [[ $wanted == fail && $result -ne 0 && $line == "FAIL  "*"$says"* ]] \
            || [[ $wanted == pass && $result -eq 0 && $line == "PASS  "*"$says"* ]]; then
        echo "pass  $name: $line"
    else
        echo "FAIL  $name: expected to $wanted with \"$says\", exit $result, result \"${line:-none}\""
        status=1
    fi
}

# the bank's parasitics missing
session missing_spef FLAT_BANK_SPEF="$work/missing_spef/absent.spef"
expect missing_spef fail "missing bank parasitics" $?

# u_bank_2 left unlinked: its cell names no module or library cell
sed 's/^\( *\)reassembly_bank u_bank_2 (/\1reassembly_bank_spare u_bank_2 (/' "$FLAT_TOP_NETLIST" > "$work/unlinked_bank.v"
grep -q 'reassembly_bank_spare u_bank_2' "$work/unlinked_bank.v" || echo "note: unlinked_bank edit found nothing"
session unlinked_bank FLAT_TOP_NETLIST="$work/unlinked_bank.v"
expect unlinked_bank fail "do not link" $?

# the read request into u_bank_1 made a false path, so the read path's first hop has no timed path there
cp constraints/seaspray_lfe.func.sdc "$work/false_request.sdc"
echo 'set_false_path -through [get_pins u_bank_1/rd_request]' >> "$work/false_request.sdc"
session false_request FLAT_SDC="$work/false_request.sdc"
expect false_request fail "u_bank_1: no timed path for the read pipeline's hop 0-1" $?

# the bank's request port register renamed in its netlist and parasitics, so that stage is not found
sed 's/u_reader\.request_q\$/u_reader.request_hold$/g' "$FLAT_BANK_NETLIST" > "$work/renamed_register.v"
sed 's/u_reader\\\.request_q\\\$/u_reader\\.request_hold\\$/g' "$FLAT_BANK_SPEF" > "$work/renamed_register.spef"
session renamed_register FLAT_BANK_NETLIST="$work/renamed_register.v" FLAT_BANK_SPEF="$work/renamed_register.spef"
expect renamed_register fail "no read request port register" $?

# the renamed parasitics with the bank's own netlist, as if written for another netlist
session other_spef FLAT_BANK_SPEF="$work/renamed_register.spef"
expect other_spef fail "does not fit the netlists" $?

# a plan figure that the traced read path does not meet
session plan_latency FLAT_READ_LATENCY=5
result=$?
if [[ $result -ne 0 ]] && grep -q '(plan: 5), FAIL' "$work/plan_latency/func_SS.txt"; then
    echo "pass  plan_latency: $(grep -m1 'read latency' "$work/plan_latency/func_SS.txt" | sed 's/^ *//')"
else
    echo "FAIL  plan_latency: expected the read latency to fail against a plan of 5 cycles, exit $result"
    status=1
fi

# The bank's read request budget cut to 20 ps, less than the top's own wire takes, and its read
# data budget raised to 700 ps, more than the bank can give: the top's side fails on the first and
# the bank's side on the second, while every path still meets.
sed -e '/set merger_inputs/,/-min/ s/-max [0-9.]\+/-max 20/' \
    -e '/set merger_outputs/,/-min/ s/-max [0-9.]\+/-max 700/' \
    constraints/reassembly_bank.func.sdc > "$work/tight_budgets.sdc"
grep -q -- '-max 20 \$merger_inputs' "$work/tight_budgets.sdc" && grep -q -- '-max 700 \$merger_outputs' "$work/tight_budgets.sdc" \
    || echo "note: tight_budgets edit found nothing"
session tight_budgets FLAT_BANK_SDC="$work/tight_budgets.sdc"
result=$?
if [[ $result -ne 0 ]] && grep -q -E "budget/rd_request/top.*FAIL" "$work/tight_budgets/func_SS.tsv" \
        && grep -q -E "budget/rd_valid/bank.*FAIL" "$work/tight_budgets/func_SS.tsv" \
        && ! grep -q -E "budget/rd_request/bank.*FAIL|budget/rd_valid/top.*FAIL" "$work/tight_budgets/func_SS.tsv"; then
    echo "pass  tight_budgets: $(grep -c 'budget/.*FAIL' "$work/tight_budgets/func_SS.tsv") budget shares fail, the top's on rd_request and the bank's on rd_valid"
else
    echo "FAIL  tight_budgets: expected the top's share of rd_request and the bank's of rd_valid to fail, exit $result"
    status=1
fi

# a core clock of 300 ps: negative slack fails, and passes only when every item is allowed
sed 's/^set core_period .*/set core_period 300.0/' constraints/seaspray_lfe.func.sdc > "$work/fast_clock.sdc"
session fast_clock FLAT_SDC="$work/fast_clock.sdc"
expect fast_clock fail "items fail" $?
session fast_clock_allowed FLAT_SDC="$work/fast_clock.sdc" FLAT_ALLOW="func/SS/*"
expect fast_clock_allowed pass "negative items allowed" $?

# the edited copies of netlists and parasitics are large
rm -f "$work"/*.v "$work"/*.spef
exit $status

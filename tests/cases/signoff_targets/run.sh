#!/usr/bin/env bash
# check_signoff_targets.py on the good fixture, which must pass, and on copies of it with one fault
# each, which must fail in the item and with the text that the case names.
set -u
cd "$(dirname "$0")/../../.."
cases=tests/cases/signoff_targets
work=${TARGETS_WORK:-build/targets_work}
latency=${READ_LATENCY:-6}
rm -rf "$work"
mkdir -p "$work"
status=0

check() {
    local folder=$1
    python3 scripts/check_signoff_targets.py --top-run "$folder/seaspray_lfe" --bank-run "$folder/reassembly_bank" \
        --flat "$folder/flat" --constraints "$folder/constraints" --read-latency "$latency" > "$folder/check.log" 2>&1
}

cp -r $cases/good "$work/good"
if check "$work/good"; then
    echo "pass  good: $(tail -n 1 "$work/good/check.log")"
else
    echo "FAIL  good: $(grep -m1 '^FAIL' "$work/good/check.log" || tail -n 1 "$work/good/check.log")"
    status=1
fi

# $1 case name, $2 item that must fail, $3 text of its line, $4 edit run in the case's folder
bad() {
    local name=$1 item=$2 says=$3 edit=$4
    local folder=$work/$name line result
    cp -r $cases/good "$folder"
    (cd "$folder" && eval "$edit")
    check "$folder"
    result=$?
    line=$(grep -m1 "^FAIL  $item: " "$folder/check.log")
    if [[ $result -ne 0 && -n $line && $line == *"$says"* ]]; then
        echo "pass  $name fails ${line#FAIL  }"
    else
        echo "FAIL  $name: expected $item to fail with \"$says\", exit $result, see $folder/check.log"
        status=1
    fi
}

bad ir_bank_drop ir_drop/VDD "mV inside the bank" \
    "sed -i 's/0.69200$/0.68200/' reassembly_bank/ir/VDD.voltage.csv"
bad ir_missing_rail ir_drop/VSS "missing" \
    "rm seaspray_lfe/ir/VSS.voltage.csv"
bad ir_bank_pins ir_drop/VSS "3 of 4 bank instances" \
    "sed -i '/^u_bank_3,/d' seaspray_lfe/ir/VSS.voltage.csv"
bad ir_unparsable ir_drop/VDD "unparsable value" \
    "sed -i 's/0.69400$/n\/a/' seaspray_lfe/ir/VDD.voltage.csv"
bad slew_over clock_slew/seaspray_lfe/func/TT "worst 72.5 ps" \
    "sed -i 's/^top\t13873\t41.2/top\t13873\t72.5/' flat/func_TT.clock_slew.tsv"
bad slew_corner_missing clock_slew/reassembly_bank/func/FF "missing" \
    "rm flat/func_FF.clock_slew.tsv"
bad slew_limit_unparsable clock_slew "unparsable value" \
    "sed -i 's/^set_max_transition 60/set_max_transition \$slew_of_period/' constraints/reassembly_bank.func.sdc"
bad latency_simulation read_latency/simulation/seaspray_lfe "6 7 6 6 cycles" \
    "sed -i 's/^FIGURE read_latency_bank1 6/FIGURE read_latency_bank1 7/' 'seaspray_lfe/bench/run.test=workload.log'"
bad latency_simulation_missing read_latency/simulation/reassembly_bank "not of all 4" \
    "sed -i '/read_latency_bank3/d' 'reassembly_bank/bench/run.test=workload.log'"
bad latency_flat read_latency/flat_timing "6/7" \
    "sed -i 's/^latency\tu_bank_2\t6/latency\tu_bank_2\t7/' flat/func_FF.tsv"
bad latency_flat_missing read_latency/flat_timing "no read latency of u_bank_3" \
    "sed -i '/^latency\tu_bank_3/d' flat/func_SS.tsv flat/func_FF.tsv"
bad latency_flat_placed read_latency/flat_timing "ideal clocks" \
    "sed -i 's/\tpropagated$/\tideal/' flat/func_SS.tsv"
bad ram_power_over ram_power/reassembly_bank/fakeram_256x128 "worst 4.210 mW" \
    "sed -i 's/0.00093$/0.00421/' reassembly_bank/power/instances.tsv"
bad ram_power_missing ram_power/seaspray_lfe "missing" \
    "rm seaspray_lfe/power/instances.tsv"
bad ram_power_no_ram ram_power/reassembly_bank "no RAM instance" \
    "sed -i '/u_macro/d' reassembly_bank/power/instances.tsv"

exit $status

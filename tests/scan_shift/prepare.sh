#!/usr/bin/env bash
# Inputs of the scan shift simulation of one level: prepare.sh LEVEL NETLIST FOLDER [BANK_NETLIST]
set -u -o pipefail
cd "$(dirname "$0")/../.."

level=$1
netlist=$2
out=$3
bank_netlist=${4:-}
margin=${SCAN_SHIFT_MARGIN:-64}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
here=tests/scan_shift

fail() {
    echo "SCAN SHIFT FAIL: $*" | tee "$out/report.txt"
    exit 1
}

mkdir -p "$out"
rm -f "$out"/{chains.txt,order.txt,trace.status,cycles,files.f,shift.log,sim.log,report.txt}
[[ -f $netlist ]] || fail "no netlist $netlist"

# chains of the level, with those of the bank for the top
blocks=()
sources=("$netlist")
if [[ $level == seaspray_lfe ]]; then
    [[ -f $bank_netlist ]] || fail "no bank netlist '$bank_netlist'"
    python3 $here/scan_chains.py trace "$bank_netlist" --top reassembly_bank -o "$out/bank_chains.txt" \
        > "$out/bank_trace.log" || fail "the bank's own chains are broken ($out/bank_trace.log)"
    blocks=(--block "reassembly_bank=$out/bank_chains.txt")
    sources+=("$bank_netlist")
fi
status=0
python3 $here/scan_chains.py trace "$netlist" --top "$level" "${blocks[@]}" --order "$out/order.txt" \
    -o "$out/chains.txt" | tee "$out/trace.log" || status=1
[[ -s $out/chains.txt ]] || fail "no chains traced"
echo $status > "$out/trace.status"

# The kit's models are named for RVT, so each file is copied once for LVT and once for SLVT.
# The UDPs that the flops use are defined in several files and are kept in one copy only.
mkdir -p "$out/cells"
for vt in L SL; do
    for group in INVBUF_RVT_TT_201020 SIMPLE_RVT_TT_201020 AO_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101; do
        drop='/^primitive/,/^endprimitive/d'
        [[ $vt$group == LINVBUF_RVT_TT_201020 ]] && drop=''
        sed -e "$drop" -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
            "$platform/verilog/stdcell/asap7sc7p5t_$group.v" > "$out/cells/${group%%_*}_$vt.v" \
            || fail "no cell models in $platform"
    done
done
python3 $here/scan_chains.py wrapper "$netlist" --top "$level" -o "$out/dut.sv" || fail "no wrapper"

# The kit has its own ICG model, so the one beside the RAM models is left out.
realpath "$out"/cells/*.v macros/fake*.sv "${sources[@]}" "$out/dut.sv" $here/scan_shift_tb.sv \
    > "$out/files.f"

# Every chain is flushed once and then carries the pattern for its length and the margin.
longest=$(awk '!/^#/ && $3 > longest { longest = $3 } END { print longest + 0 }' "$out/chains.txt")
echo $((2 * longest + margin)) > "$out/cycles"

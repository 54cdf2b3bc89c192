#!/bin/sh
# Scan test of the stitched netlist in Poppy; chain lengths and last flops come from the stitching log
set -eu

root="$(cd "$(dirname "$0")/../.." && pwd)"
out="${SCAN_DIR:-$root/build/scan}"
netlist="${NETLIST:?netlist of the stitched design}"
logs="${LOG_DIR:-$root/build/flow/logs/ihp-sg13g2/tokay_rpo/base}"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
mkdir -p "$out"

# Chain lengths as stitched: "Scan: chain N, L flops, ..."
grep -h "^Scan: chain [0-9]*, [0-9]* flops" "$logs"/3_*.log | tail -8 > "$out/chains.txt" || true
if [ "$(wc -l < "$out/chains.txt")" -ne 8 ]; then
    echo "scan-shift: FAIL, eight chain lengths not found in $logs"
    exit 1
fi
plusargs=$(sed -n 's/^Scan: chain \([0-9]*\), \([0-9]*\) flops.*/+length\1=\2/p' "$out/chains.txt" | tr '\n' ' ')

# Last flop of each chain as a netlist path, chain 7 first: SCAN_TAIL(pin) is that pin of all eight
tails=$(sort -t ' ' -k3,3nr "$out/chains.txt" | sed -n 's/^Scan: chain [0-9]*, [0-9]* flops, from .* to \(.*\)$/\1/p' | tr -d '\\')
if [ "$(echo "$tails" | wc -l)" -ne 8 ]; then
    echo "scan-shift: FAIL, eight last flops not found in $logs"
    exit 1
fi
echo "$tails" | awk '{ printf "%s dut.\\%s .pin", (NR == 1 ? "`define SCAN_TAIL(pin) {" : ","), $0 } END { print "}" }' \
    > "$out/chain_tails.v"

{
    echo "$netlist"
    echo "$out/chain_tails.v"
    echo "$root/tests/scan/scan_shift_tb.v"
    for macro in RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
                 RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
        echo "$sram/$macro.v"
    done
    echo "$cells/sg13g2_stdcell.v"
    echo "$cells/sg13g2_udp.v"
} > "$out/files.f"

# The controllers' own flops have no reset and clear themselves from any two-state start; a
# four-state start would leave them unknown in the gates, so the flops start at random values.
status=0
poppy sim -f "$out/files.f" --top scan_shift_tb --seed 1 -initreg random:7 -DFUNCTIONAL $plusargs \
    +sdf="$root/tests/cases/flop_delays.sdf" > "$out/scan_shift.log" 2>&1 || status=$?
grep -E "^SCAN" "$out/scan_shift.log" || true
if [ "$status" -ne 0 ] || grep -q "^SCAN FAIL" "$out/scan_shift.log" || ! grep -q "^SCAN PASS" "$out/scan_shift.log"; then
    echo "scan-shift: FAIL (see $out/scan_shift.log)"
    exit 1
fi
echo "scan-shift: PASS"

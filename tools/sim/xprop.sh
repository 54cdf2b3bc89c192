#!/bin/sh
# Four-state start-up check of the RTL (or of a netlist given as NETLIST) in Poppy
set -eu

root="$(cd "$(dirname "$0")/../.." && pwd)"
out="${XPROP_DIR:-$root/build/xprop}"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
mkdir -p "$out"

{
    if [ -n "${NETLIST:-}" ]; then
        echo "$NETLIST"
    else
        ls "${RTL_DIR:-$root/rtl}"/*.v
    fi
    echo "$root/tests/xprop/xprop_tb.v"
    for macro in RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
                 RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
        echo "$sram/$macro.v"
    done
    echo "$cells/sg13g2_stdcell.v"
    echo "$cells/sg13g2_udp.v"
} > "$out/files.f"

# zero-delay cells; the SRAM models' own timing checks are off for the same reason
poppy sim -f "$out/files.f" --top xprop_tb --seed 1 -DFUNCTIONAL -nospecify > "$out/xprop.log" 2>&1 || status=$?
cat "$out/xprop.log" | grep -E "^XPROP" || true
if [ "${status:-0}" -ne 0 ] || ! grep -q "^XPROP PASS" "$out/xprop.log"; then
    echo "xprop: FAIL (see $out/xprop.log)"
    exit 1
fi
echo "xprop: PASS"

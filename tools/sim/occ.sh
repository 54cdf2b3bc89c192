#!/bin/sh
# Clock controller simulation in Poppy over several seeds
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
out=${OCC_OUT:-$root/build/occ}
seeds=${OCC_SEEDS:-"1 2 3 4 5 6 7 8"}
cells=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sdf=$root/tests/cases/occ_cells.sdf
core_period=${OCC_CORE_PERIOD:-}

# File list
mkdir -p "$out"
files=$out/files.f
: > "$files"
for file in "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
            "$rtl/sync_2ff.v" "$rtl/clock_gate.v" "$rtl/clock_mux.v" "$rtl/clock_ctrl.v" \
            "$rtl/capture_select.v" "$root/tests/occ/occ_tb.v" "$sdf"; do
  if [ ! -f "$file" ]; then
    echo "OCC FAIL: missing $file" >&2
    exit 1
  fi
done
for file in "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
            "$rtl/sync_2ff.v" "$rtl/clock_gate.v" "$rtl/clock_mux.v" "$rtl/clock_ctrl.v" \
            "$rtl/capture_select.v" "$root/tests/occ/occ_tb.v"; do
  echo "$file" >> "$files"
done

# Core period, empty for the testbench default
period_arg=
if [ -n "$core_period" ]; then
  period_arg=+core_period_ns=$core_period
  core_period=$(awk -v period="$core_period" 'BEGIN { printf "%.3f", period }')
fi

# One run a seed. The simulator stops at 100 us and exits 1 on any $error.
report=$out/report.txt
: > "$report"
status=0
for seed in $seeds; do
  log=$out/seed_$seed.log
  result=0
  poppy sim -f "$files" --top occ_tb --seed "$seed" +sdf="$sdf" $period_arg -timeout 100000000 > "$log" 2>&1 || result=$?
  verdict=$(grep -E '^OCC (PASS|FAIL)$' "$log" || true)
  used=$(sed -n 's/^core period \([0-9.]*\) ns$/\1/p' "$log")
  if [ -n "$core_period" ] && [ "$used" != "$core_period" ]; then
    verdict="OCC FAIL (core period ${used:-unknown} ns, $core_period ns asked)"
  fi
  {
    echo "seed $seed"
    grep -E '^(core period|clock phases|capture pulses|\|)' "$log" || true
    echo "${verdict:-OCC FAIL (no verdict, exit $result)}"
    echo
  } >> "$report"
  if [ "$result" -ne 0 ] || [ "$verdict" != "OCC PASS" ]; then
    status=1
  fi
done

cat "$report"
if [ "$status" -ne 0 ]; then
  echo "OCC FAIL"
  exit 1
fi
echo "OCC PASS"

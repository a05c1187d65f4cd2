#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

# The released testbench gains one run, in a copy: hresetn released first and core_rst_n just after the address phase
# of the first of six queued reads, each of which must return its own register.
rtl=${1:-rtl}
out=${2:-build/bridge}
if [ ! -d "$rtl" ]; then
    echo "bridge_reset_order: FAIL, no RTL folder $rtl"
    exit 1
fi
rm -rf "$out"
mkdir -p "$out"
cp -r tb "$out/"
patch --quiet --no-backup-if-mismatch -d "$out" -p1 < tests/bridge/reset_order.patch
{
    echo "+define+FUNCTIONAL"
    echo "+define+UNIT_DELAY="
    for file in srch_tb_pkg.sv lane_phy.sv ahb_master.sv report_sink.sv srch_tb.sv; do
        echo "$out/tb/$file"
    done
    scripts/rtl_files.sh "$rtl" "$out/tb/models"
} > "$out/files.f"

set +e
$SIMULATOR_SIM -f "$out/files.f" --top srch_tb --seed 1 +test=bridge_reset_order +period_ns=9.3 > "$out/run.log" 2>&1
status=$?
set -e
grep -E '^(BRIDGE|BENCH)' "$out/run.log" | sed 's/^BRIDGE/bridge_reset_order:/' || true
if [ $status -ne 0 ] || ! tail -1 "$out/run.log" | grep -q '^BENCH PASS'; then
    echo "bridge_reset_order: FAIL (see $out/run.log)"
    exit 1
fi
echo "bridge_reset_order: PASS"

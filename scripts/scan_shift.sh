#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-build/srch/final.v}
chain_list=${2:-build/srch/place.log}
out=${3:-build/scan_shift}
limit=${SCAN_SHIFT_TIMEOUT:-600}
pdk=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog

fail() {
    echo "scan_shift: FAIL ($1)"
    exit 1
}

if [ -z "${SIMULATOR_SIM:-}" ]; then
    fail "SIMULATOR_SIM names no simulator"
fi
for file in "$netlist" "$chain_list" "$pdk/primitives.v" "$pdk/sky130_fd_sc_hd.v" tests/scan/scan_shift_tb.sv \
    tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv; do
    [ -s "$file" ] || fail "$file is missing or empty"
done
mkdir -p "$out"
rm -f "$out/scan_shift.log"

# expected lengths from the place log
python3 tests/scan/scan_chains.py "$chain_list" "$netlist" "$out/scan_chains_pkg.sv" || fail "chain list $chain_list against $netlist"
chains=$(grep -c '^place: chain ' "$chain_list")

# shift simulation
{
    echo "+define+FUNCTIONAL"
    echo "+define+UNIT_DELAY="
    echo "$out/scan_chains_pkg.sv"
    echo "tests/scan/scan_shift_tb.sv"
    echo "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"
    echo "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"
    echo "$pdk/primitives.v"
    echo "$pdk/sky130_fd_sc_hd.v"
    echo "$netlist"
} > "$out/files.f"

set +e
timeout "$limit" $SIMULATOR_SIM -f "$out/files.f" --top scan_shift_tb --seed 1 > "$out/scan_shift.log" 2>&1
status=$?
set -e
grep '^SCAN' "$out/scan_shift.log" || true
if [ $status -eq 124 ]; then
    fail "no result within $limit s, see $out/scan_shift.log"
fi
passed=$(grep -cE '^SCAN chain [0-9]+ length [0-9]+: pass' "$out/scan_shift.log" || true)
if [ $status -ne 0 ] || [ "$passed" -ne "$chains" ] || grep -q 'SCAN.*FAIL' "$out/scan_shift.log" ||
    ! grep -q '^SCAN PASS' "$out/scan_shift.log"; then
    fail "$passed of $chains chains pass, simulator exit $status, see $out/scan_shift.log"
fi
echo "scan_shift: PASS ($chains chains)"

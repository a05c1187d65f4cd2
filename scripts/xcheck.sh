#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

# another RTL folder, such as a copy with a planted fault, may be given
rtl=${1:-rtl}
out=build/xcheck
mkdir -p "$out"
pdk=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
{
    echo "+define+FUNCTIONAL"
    echo "+define+UNIT_DELAY="
    echo "tests/xcheck/xcheck_tb.sv"
    echo "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"
    echo "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"
    echo "-y $rtl"
    echo "+libext+.sv"
    echo "$pdk/primitives.v"
    echo "$pdk/sky130_fd_sc_hd.v"
} > "$out/files.f"

# no control output unknown after reset
set +e
$SIMULATOR_SIM -f "$out/files.f" --top xcheck_tb --seed 1 > "$out/xcheck.log" 2>&1
status=$?
set -e
grep '^XCHECK' "$out/xcheck.log" || true
if [ $status -ne 0 ] || ! grep -q '^XCHECK PASS' "$out/xcheck.log"; then
    echo "xcheck: FAIL (see $out/xcheck.log)"
    exit 1
fi

#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

# another RTL folder, such as a copy with a planted fault, may be given, and the output folder after it
# A run on another folder writes beside it unless an output folder is given, and leaves the release's run alone.
rtl=${1:-rtl}
if [ -n "${2:-}" ]; then
    out=$2
elif [ "$rtl" = rtl ]; then
    out=build/xcheck
else
    out=$(dirname "$rtl")/xcheck
fi
if [ ! -d "$rtl" ]; then
    echo "xcheck: FAIL, no RTL folder $rtl"
    exit 1
fi
mkdir -p "$out"
{
    echo "+define+FUNCTIONAL"
    echo "+define+UNIT_DELAY="
    echo "tests/xcheck/xcheck_tb.sv"
    scripts/rtl_files.sh "$rtl" tb/models
} > "$out/files.f"

# no control output unknown after reset, and no bit of STATUS unknown in a read after reset
set +e
$SIMULATOR_SIM -f "$out/files.f" --top xcheck_tb --seed 1 > "$out/xcheck.log" 2>&1
status=$?
set -e
grep '^XCHECK' "$out/xcheck.log" || true
if [ $status -ne 0 ] || ! grep -q '^XCHECK PASS: [0-9]* cycles' "$out/xcheck.log" ||
    ! grep -q '^XCHECK PASS: STATUS' "$out/xcheck.log"; then
    echo "xcheck: FAIL (see $out/xcheck.log)"
    exit 1
fi

#!/bin/bash
# Builds a layout with one slow pointer bit in DIR and expects the Gray pointer report to fail on that bit.
# LAYOUT is the layout tool's command line, as the make include gives it.
set -u
dir=${1:?usage: slow_bit.sh DIR}
mkdir -p "$dir"
export SLOW_ODB=$dir/slow.odb SLOW_SPEF=$dir/slow.spef
export SLOW_LANE=${SLOW_LANE:-2} SLOW_POINTER=${SLOW_POINTER:-write} SLOW_BIT=${SLOW_BIT:-3}

$LAYOUT -log "$dir/slow_bit.log" tests/gray/slow_bit.tcl > /dev/null || { tail -20 "$dir/slow_bit.log"; exit 1; }

FINAL_ODB=$SLOW_ODB FINAL_SPEF=$SLOW_SPEF GRAY_REPORT=$dir/gray_report.txt \
    $LAYOUT -log "$dir/gray_report.log" scripts/gray_report.tcl > /dev/null
status=$?
grep -E '^gray_report' "$dir/gray_report.log"

# the report must fail, and only on the slowed bit's pointer
label="lane $SLOW_LANE $SLOW_POINTER pointer"
if [ $status -ne 1 ]; then
    echo "slow_bit: FAIL the report exited $status, not 1"
    exit 1
fi
if ! grep -qE "^gray_report: FAIL .*$label bit $SLOW_BIT: path|^gray_report: FAIL .*$label: spread .* bit $SLOW_BIT at" "$dir/gray_report.log"; then
    echo "slow_bit: FAIL the report does not name $label bit $SLOW_BIT"
    exit 1
fi
if grep -E '^gray_report: FAIL' "$dir/gray_report.log" | grep -vq "$label"; then
    echo "slow_bit: FAIL the report fails another pointer too"
    exit 1
fi
echo "slow_bit: the report fails $label bit $SLOW_BIT"

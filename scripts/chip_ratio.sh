#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."
script=chip_ratio
source scripts/bench_problems.sh

# an RTL folder and the output folder
design=${1:-rtl}
out=${2:-build/chip_ratio}
period=8.138
limit=${CHIP_RATIO_TIMEOUT:-600}
bench=tb

[ -d "$design" ] || fail "no RTL folder $design"
problem=$(bench_inputs_problem "$bench")
[ -z "$problem" ] || fail "$problem"

# the bench's runs as sign-off takes them from design.json, each with the period added last
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))') ||
    fail "design.json gives no bench runs"
[ ${#runs[@]} -gt 0 ] || fail "design.json gives no bench runs"
wrong=""
for entry in "${runs[@]}"; do
    if [ "$entry" = "+test=resets" ]; then
        wrong=$entry
    fi
done
[ -n "$wrong" ] || fail "design.json has no run +test=resets, which holds the frame timer probes"

mkdir -p "$out"
rm -f "$out"/*.log

# The bench as sign-off builds it. A second top sets the DUT to 32 cycles a chip for this script alone, since the
# bench itself may not set the DUT's parameters.
{
    bench_sources "$bench"
    scripts/rtl_files.sh "$design" "$bench/models"
} > "$out/files.f"
cat > "$out/chip_cycles_32.sv" << 'EOF'
module chip_cycles_32;
  defparam srch_tb.dut.CHIP_CYCLES = 32;
endmodule
EOF

# one run, which leaves its log, exit status and seconds in log, status and seconds
simulate() {
    local cycles=$1
    local entry=$2
    local name
    local started
    name=$(tr -c 'A-Za-z0-9_=\n' '_' <<< "${entry#+}")
    log=$out/${cycles}_$name.log
    local tops="--top srch_tb"
    local files="-f $out/files.f"
    if [ "$cycles" -eq 32 ]; then
        tops="$tops --top chip_cycles_32"
        files="$files $out/chip_cycles_32.sv"
    fi
    started=$SECONDS
    set +e
    timeout "$limit" $SIMULATOR_SIM $files $tops $entry +period_ns=$period > "$log" 2>&1
    status=$?
    set -e
    seconds=$((SECONDS - started))
}

# every run passes at 32 cycles a chip and 8.138 ns, the grade of 122.88 MHz
failed=0
for entry in "${runs[@]}"; do
    simulate 32 "$entry"
    problems=$(bench_problems $status "$log" "$limit")
    if grep -q '^ERROR' "$log"; then
        problems="$problems; $(grep -c '^ERROR' "$log") errors"
    fi
    if [ -z "$problems" ]; then
        echo "chip_ratio: 32 cycles $period ns $entry PASS in $seconds s"
    else
        failed=$((failed + 1))
        echo "chip_ratio: 32 cycles $period ns $entry FAIL in $seconds s (${problems#; }), see $log"
        grep '^BENCH FAIL' "$log" | head -3 | sed 's/^/chip_ratio:   /' || true
    fi
done

# At 28 cycles a chip and 8.138 ns the frame timer runs 14% fast. The run must fail on the frame timer check alone,
# so every BENCH FAIL line but the count at the end names it, and the count's error is the only one.
simulate 28 "$wrong"
timer=$(grep -c '^BENCH FAIL: frame timer: ' "$log" || true)
others=$(grep '^BENCH FAIL' "$log" | grep -v -c -e '^BENCH FAIL: frame timer: ' -e '^BENCH FAIL: [0-9]* mismatches in run ' || true)
count=$(sed -n 's/^BENCH FAIL: \([0-9]*\) mismatches in run .*/\1/p' "$log")
errors=$(grep '^ERROR' "$log" | grep -v -c ": $count mismatches$" || true)
problems=""
if [ $status -eq 124 ]; then
    problems="$problems; no result within $limit s"
elif [ $status -ne 0 ] && [ $status -ne 1 ]; then
    problems="$problems; simulator exit $status"
fi
if grep -q '^BENCH PASS$' "$log"; then
    problems="$problems; BENCH PASS"
fi
if [ "$timer" -eq 0 ]; then
    problems="$problems; no frame timer failure"
fi
if [ "$others" -ne 0 ]; then
    problems="$problems; $others other BENCH FAIL lines"
fi
if [ -z "$count" ] || [ "$count" -ne "$timer" ]; then
    problems="$problems; a count of ${count:-no} mismatches against $timer frame timer failures"
fi
if [ "$errors" -ne 0 ]; then
    problems="$problems; $errors other errors"
fi
if [ -z "$problems" ]; then
    echo "chip_ratio: 28 cycles $period ns $wrong FAIL as it must in $seconds s ($timer frame timer failures)"
    grep '^BENCH FAIL: frame timer: ' "$log" | head -2 | sed 's/^/chip_ratio:   /'
else
    failed=$((failed + 1))
    echo "chip_ratio: 28 cycles $period ns $wrong not failing on the frame timer alone in $seconds s (${problems#; }), see $log"
    grep '^BENCH FAIL' "$log" | grep -v '^BENCH FAIL: frame timer: ' | head -3 | sed 's/^/chip_ratio:   /' || true
fi

if [ $failed -ne 0 ]; then
    fail "$failed of $((${#runs[@]} + 1)) runs on $design"
fi
echo "chip_ratio: PASS (${#runs[@]} runs at 32 cycles a chip and $period ns, and $wrong at 28 cycles failing the frame timer check)"

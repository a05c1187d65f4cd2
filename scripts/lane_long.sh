#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."
script=lane_long
source scripts/bench_problems.sh

# The long lane run: one stream at the serving chip rate for more than eight frames from a link delay of 496 chips,
# with a checked short capture at every second ALN chip. Arguments: an RTL folder, the output folder, then any
# plusargs for the run.
design=${1:-rtl}
out=${2:-build/lane_long}
shift $(($# < 2 ? $# : 2))
limit=${LANE_LONG_TIMEOUT:-600}
bench=tb

[ -d "$design" ] || fail "no RTL folder $design"
problem=$(bench_inputs_problem "$bench")
[ -z "$problem" ] || fail "$problem"

mkdir -p "$out"
rm -f "$out"/*.log
{
    bench_sources "$bench"
    scripts/rtl_files.sh "$design" "$bench/models"
} > "$out/files.f"

log=$out/lane_long.log
started=$SECONDS
set +e
timeout "$limit" $SIMULATOR_SIM -f "$out/files.f" --top srch_tb +test=lane_long "$@" > "$log" 2>&1
status=$?
set -e
seconds=$((SECONDS - started))

problems=$(bench_problems $status "$log" "$limit")
summary=$(grep '^long run: [0-9]* captures over ' "$log" || true)
if [ -z "$summary" ]; then
    problems="$problems; no summary line"
fi
if [ -n "$problems" ]; then
    echo "lane_long: $design FAIL in $seconds s (${problems#; }), see $log"
    grep '^BENCH FAIL' "$log" | head -5 | sed 's/^/lane_long:   /' || true
    exit 1
fi
echo "lane_long: $design PASS in $seconds s"
echo "lane_long:   ${summary#long run: }"
grep -e '^link skew ' -e '^deepest elastic-buffer fill ' "$log" | sed 's/^/lane_long:   /'

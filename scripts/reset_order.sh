#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."
script=reset_order
source scripts/bench_problems.sh

# an RTL folder or a netlist, the output folder, then the seeds
design=${1:-rtl}
out=${2:-build/reset_order}
shift $(($# < 2 ? $# : 2))
seeds=("$@")
if [ ${#seeds[@]} -eq 0 ]; then
    seeds=(1 2 3 4)
fi
bench=tb
pdk=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
bridge=(u_core_reset_to_hclk u_ahb_port.u_req_sync u_ahb_port.u_ack_sync u_ahb_reset_to_core u_core_reset_sync)
lane_kinds=(u_core_reset_to_lane u_lane_reset_to_core u_lane_reset_sync u_lane_rx.g_write_sync)

problem=$(bench_inputs_problem "$bench")
[ -z "$problem" ] || fail "$problem"

# The lane reset sweep steps the second release by 2 ns on RTL, about 150 s a seed. The netlist takes about a
# second a trial, eight times as long, so it steps by 4 ns, which keeps its seed near 10 minutes.
if [ -d "$design" ]; then
    netlist=0
    step=${RESET_ORDER_STEP_NS:-2.0}
    limit=${RESET_ORDER_TIMEOUT:-600}
elif [ -s "$design" ]; then
    netlist=1
    step=${RESET_ORDER_STEP_NS:-4.0}
    limit=${RESET_ORDER_TIMEOUT:-1200}
    for file in "$pdk/primitives.v" "$pdk/sky130_fd_sc_hd.v"; do
        [ -s "$file" ] || fail "$file is missing"
    done
else
    fail "no RTL folder or netlist $design"
fi

# each lane and order takes every step of two lane periods from a random start, and two aimed trials
least_trials=$(awk -v step="$step" 'BEGIN { if (step <= 0) exit 1; print 8 * (int(2 * 1000 / 7.68 / step) + 2) }') ||
    fail "step $step ns"
mkdir -p "$out"
rm -f "$out"/seed_*.log

# the RTL with late resolution of the synchronizer stages, or the netlist on the kit's cell models
{
    bench_sources "$bench"
    if [ $netlist -eq 0 ]; then
        scripts/rtl_files.sh "$design" "$bench/models"
        echo "tests/reset_order/late_resolution.sv"
    else
        echo "$bench/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"
        echo "$bench/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"
        echo "$pdk/primitives.v"
        echo "$pdk/sky130_fd_sc_hd.v"
        echo "$design"
    fi
} > "$out/files.f"
tops="--top srch_tb"
if [ $netlist -eq 0 ]; then
    tops="$tops --top late_resolution"
fi

failed=()
for seed in "${seeds[@]}"; do
    log=$out/seed_$seed.log
    started=$SECONDS
    set +e
    timeout "$limit" $SIMULATOR_SIM -f "$out/files.f" $tops --seed "$seed" +test=resets +seed="$seed" \
        +lane_order_step_ns="$step" +period_ns=9.3 > "$log" 2>&1
    status=$?
    set -e
    seconds=$((SECONDS - started))
    problems=$(bench_problems $status "$log" "$limit")

    # part summaries, the bridge's with OKAY and ERROR counts and the lanes' with captures
    summaries=()
    for part in 1 2 3; do
        line=$(grep "^RESET ORDER part $part: " "$log" || true)
        if [ $part -lt 3 ]; then
            pattern="^RESET ORDER part $part: ([0-9]+) trials,(.*) ([0-9]+) OKAY, ([0-9]+) ERROR, ([0-9]+) failures"
        else
            pattern="^RESET ORDER part 3: ([0-9]+) trials, ([0-9]+) captures, high-water mark at most ([0-9]+) of"
            pattern="$pattern ([0-9]+), ([0-9]+) failures \(.*, ([0-9.]+) ns steps\)$"
        fi
        if [ -z "$line" ]; then
            problems="$problems; no part $part summary"
        elif ! [[ $line =~ $pattern ]]; then
            problems="$problems; part $part summary unparsed"
        elif [ "${BASH_REMATCH[1]}" -eq 0 ] || [ "${BASH_REMATCH[5]}" -ne 0 ]; then
            problems="$problems; part $part: ${BASH_REMATCH[1]} trials, ${BASH_REMATCH[5]} failures"
        elif [ $part -eq 3 ]; then
            if [ "${BASH_REMATCH[1]}" -lt "$least_trials" ] || [ "${BASH_REMATCH[6]}" != "$(printf '%.2f' "$step")" ]; then
                problems="$problems; part 3: ${BASH_REMATCH[1]} trials in ${BASH_REMATCH[6]} ns steps, expected"
                problems="$problems $least_trials or more in $step ns steps"
            fi
            if [ "${BASH_REMATCH[2]}" -ne "${BASH_REMATCH[1]}" ]; then
                problems="$problems; part 3: ${BASH_REMATCH[2]} captures in ${BASH_REMATCH[1]} trials"
            fi
            if [ "${BASH_REMATCH[3]}" -gt "${BASH_REMATCH[4]}" ]; then
                problems="$problems; part 3: high-water mark ${BASH_REMATCH[3]} above ${BASH_REMATCH[4]}"
            fi
        fi
        summaries+=("${line#RESET ORDER }")
    done

    # late resolutions of each synchronizer, none of them zero, and of the read pointers over the four lanes
    counts="none, netlist"
    if [ $netlist -eq 0 ]; then
        names=("${bridge[@]}")
        for lane in 0 1 2 3; do
            for kind in "${lane_kinds[@]}"; do
                names+=("g_lane[$lane].$kind")
            done
        done
        counts=""
        for name in "${names[@]}" "g_lane[*].u_lane_rx.g_read_sync"; do
            expected=1
            if [ "$name" = "g_lane[*].u_lane_rx.g_read_sync" ]; then
                expected=4
                lines=$(grep -E '^LATE g_lane\[[0-3]\]\.u_lane_rx\.g_read_sync [0-9]+ resolutions, [0-9]+ to the old value$' \
                    "$log" || true)
            else
                lines=$(grep -F "LATE $name " "$log" | grep -E '^LATE [^ ]+ [0-9]+ resolutions, [0-9]+ to the old value$' || true)
            fi
            if [ -z "$lines" ] || [ "$(wc -l <<< "$lines")" -ne $expected ]; then
                problems="$problems; no count for $name"
                counts="$counts, $name missing"
                continue
            fi
            applied=0
            old=0
            while read -r _ _ resolved _ kept _; do
                applied=$((applied + resolved))
                old=$((old + kept))
            done <<< "$lines"
            if [ "$applied" -eq 0 ]; then
                problems="$problems; no late resolution at $name"
            fi
            counts="$counts, $name $applied ($old old)"
        done
        counts=${counts#, }
    fi

    if [ -z "$problems" ]; then
        echo "reset_order: seed $seed PASS in $seconds s"
    else
        failed+=("$seed")
        echo "reset_order: seed $seed FAIL in $seconds s (${problems#; }), see $log"
        grep '^BENCH FAIL' "$log" | head -5 | sed "s/^/reset_order: seed $seed   /" || true
    fi
    echo "reset_order: seed $seed late resolutions: $counts"
    for summary in "${summaries[@]}"; do
        if [ -n "$summary" ]; then
            echo "reset_order: seed $seed $summary"
        fi
    done
done

if [ ${#failed[@]} -ne 0 ]; then
    fail "seeds ${failed[*]} of ${#seeds[@]} on $design"
fi
echo "reset_order: PASS (${#seeds[@]} seeds on $design)"

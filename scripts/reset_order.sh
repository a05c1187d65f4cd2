#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

# an RTL folder or a netlist, the output folder, then the seeds
design=${1:-build/bridge/rtl}
out=${2:-build/reset_order}
shift $(($# < 2 ? $# : 2))
seeds=("$@")
if [ ${#seeds[@]} -eq 0 ]; then
    seeds=(1 2 3 4)
fi
limit=${RESET_ORDER_TIMEOUT:-1800}
bench=build/bridge/tb
pdk=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
synchronizers=(u_core_reset_to_hclk u_ahb_port.u_req_sync u_ahb_port.u_ack_sync u_ahb_reset_to_core u_core_reset_sync)

fail() {
    echo "reset_order: FAIL ($1)"
    exit 1
}

if [ -z "${SIMULATOR_SIM:-}" ]; then
    fail "SIMULATOR_SIM names no simulator"
fi
for file in srch_tb_pkg.sv lane_phy.sv ahb_master.sv report_sink.sv srch_tb.sv models/sky130_sram_2kbyte_1rw1r_32x512_8.sv \
    models/sky130_sram_1kbyte_1rw1r_32x256_8.sv; do
    [ -s "$bench/$file" ] || fail "$bench/$file is missing, make bridge-sources writes the revision's testbench"
done
if [ -d "$design" ]; then
    netlist=0
elif [ -s "$design" ]; then
    netlist=1
    for file in "$pdk/primitives.v" "$pdk/sky130_fd_sc_hd.v"; do
        [ -s "$file" ] || fail "$file is missing"
    done
else
    fail "no RTL folder or netlist $design"
fi
mkdir -p "$out"
rm -f "$out"/seed_*.log

# the RTL with late resolution of the bridge's synchronizer stages, or the netlist on the kit's cell models
{
    echo "+define+FUNCTIONAL"
    echo "+define+UNIT_DELAY="
    for file in srch_tb_pkg.sv lane_phy.sv ahb_master.sv report_sink.sv srch_tb.sv; do
        echo "$bench/$file"
    done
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
    set +e
    timeout "$limit" $SIMULATOR_SIM -f "$out/files.f" $tops --seed "$seed" +test=resets +seed="$seed" +period_ns=9.3 \
        > "$log" 2>&1
    status=$?
    set -e
    problems=""
    if [ $status -eq 124 ]; then
        problems="$problems; no result within $limit s"
    elif [ $status -ne 0 ]; then
        problems="$problems; simulator exit $status"
    fi
    if grep -q '^BENCH FAIL' "$log"; then
        problems="$problems; $(grep -c '^BENCH FAIL' "$log") BENCH FAIL lines"
    elif ! grep -q '^BENCH PASS$' "$log"; then
        problems="$problems; no BENCH PASS"
    fi

    # part summaries with trials, OKAY, ERROR and failures
    summaries=()
    for part in 1 2; do
        line=$(grep "^RESET ORDER part $part: " "$log" || true)
        pattern="^RESET ORDER part $part: ([0-9]+) trials,(.*) ([0-9]+) OKAY, ([0-9]+) ERROR, ([0-9]+) failures"
        if [ -z "$line" ]; then
            problems="$problems; no part $part summary"
        elif ! [[ $line =~ $pattern ]]; then
            problems="$problems; part $part summary unparsed"
        elif [ "${BASH_REMATCH[1]}" -eq 0 ] || [ "${BASH_REMATCH[5]}" -ne 0 ]; then
            problems="$problems; part $part: ${BASH_REMATCH[1]} trials, ${BASH_REMATCH[5]} failures"
        fi
        summaries+=("${line#RESET ORDER }")
    done

    # late resolutions of each synchronizer, none of them zero
    counts="none, netlist"
    if [ $netlist -eq 0 ]; then
        counts=""
        for name in "${synchronizers[@]}"; do
            line=$(grep "^LATE $name [0-9][0-9]* resolutions, [0-9][0-9]* to the old value$" "$log" || true)
            if [ -z "$line" ]; then
                problems="$problems; no count for $name"
                counts="$counts, $name missing"
                continue
            fi
            read -r _ _ applied _ old _ <<< "$line"
            if [ "$applied" -eq 0 ]; then
                problems="$problems; no late resolution at $name"
            fi
            counts="$counts, $name $applied ($old old)"
        done
        counts=${counts#, }
    fi

    if [ -z "$problems" ]; then
        echo "reset_order: seed $seed PASS"
    else
        failed+=("$seed")
        echo "reset_order: seed $seed FAIL (${problems#; }), see $log"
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

# Functions that the bench scripts share. The testbench's sources, in the order that the simulator reads them, and the
# SRAM models beside them.
BENCH_SOURCES="srch_tb_pkg.sv lane_phy.sv ahb_master.sv report_sink.sv srch_tb.sv"
BENCH_MODELS="models/sky130_sram_2kbyte_1rw1r_32x512_8.sv models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"

# the script's failure line, with the name that the script sets in $script, and its exit
fail() {
    echo "$script: FAIL ($1)"
    exit 1
}

# what keeps the bench from running: no simulator named, or a missing or empty source or model; empty when none
bench_inputs_problem() {
    local bench=$1 missing
    if [ -z "${SIMULATOR_SIM:-}" ]; then
        printf '%s' "SIMULATOR_SIM names no simulator"
        return 0
    fi
    missing=$(bench_missing "$bench")
    if [ -n "$missing" ]; then
        printf '%s' "$missing is missing"
    fi
}

# the first of the bench folder's sources and models that is missing or empty; empty when all are there
bench_missing() {
    local bench=$1 file
    for file in $BENCH_SOURCES $BENCH_MODELS; do
        if [ ! -s "$bench/$file" ]; then
            printf '%s' "$bench/$file"
            return 0
        fi
    done
}

# the simulator's defines and the bench's sources, ahead of the design's own files
bench_sources() {
    local bench=$1 file
    echo "+define+FUNCTIONAL"
    echo "+define+UNIT_DELAY="
    for file in $BENCH_SOURCES; do
        echo "$bench/$file"
    done
}

# what went wrong in one simulation of the testbench, from its exit status and log, as "; " and each problem; empty
# when the run passed
bench_problems() {
    local status=$1 log=$2 limit=$3 problems=""
    if [ "$status" -eq 124 ]; then
        problems="$problems; no result within $limit s"
    elif [ "$status" -ne 0 ]; then
        problems="$problems; simulator exit $status"
    fi
    if grep -q '^BENCH FAIL' "$log"; then
        problems="$problems; $(grep -c '^BENCH FAIL' "$log") BENCH FAIL lines"
    elif ! grep -q '^BENCH PASS$' "$log"; then
        problems="$problems; no BENCH PASS"
    fi
    printf '%s' "$problems"
}

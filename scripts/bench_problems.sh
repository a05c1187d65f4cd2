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

#!/usr/bin/env bash
# Continuous integration checks
set -u
cd "$(dirname "$0")/.."
root=$(pwd)
logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"

passed=0
failed=0
names=()
pids=()

# Start one check in the background with its own log
start() {
    local name=$1
    shift
    echo "ci: start $name"
    ( "$@" ) > "$logs/$name.log" 2>&1 &
    names+=("$name")
    pids+=($!)
}

# Check that a signoff report ends in the expected verdict
verdict() {
    local log=$1
    local expected=$2
    tail -1 "$log" | grep -q "^SIGNOFF $expected"
}

# Bench and mutants of one level
bench() {
    local level=$1
    signoff run "signoff/$level.toml" --only lock,design,bench,coverage,mutants --out "build/ci/so-$level-bench" \
        > "build/ci/so-$level-bench.txt" 2>&1
    cat "build/ci/so-$level-bench.txt"
    verdict "build/ci/so-$level-bench.txt" PARTIAL
}

# Partition after the edge-lag ECO: its patched sources, then its bench
eco_bench() {
    make --no-print-directory eco-sources || return 1
    signoff run signoff/fbg_fiber_eco.toml --only lock,design,bench --out build/ci/so-fbg_fiber_eco-bench \
        > build/ci/so-fbg_fiber_eco-bench.txt 2>&1
    cat build/ci/so-fbg_fiber_eco-bench.txt
    verdict build/ci/so-fbg_fiber_eco-bench.txt PARTIAL
}

# Partition through global placement, its flow checks, then the early sign-off run
fiber_place() {
    make -C flow LEVEL=fbg_fiber ci || return 1
    signoff run signoff/fbg_fiber.toml --early build/fbg_fiber/place.odb --out build/ci/so-fbg_fiber-early \
        > build/ci/so-fbg_fiber-early.txt 2>&1
    cat build/ci/so-fbg_fiber-early.txt
    verdict build/ci/so-fbg_fiber-early.txt PARTIAL
}

# Partition's placed views, top synthesis, then the early sign-off run on its netlist
top_early() {
    make -C flow LEVEL=fbg_fiber early-views || return 1
    make -C flow LEVEL=fbg_top synth FIBER_VIEWS=$PWD/build/fbg_fiber/early || return 1
    signoff run signoff/fbg_top.toml --early build/fbg_top/synth.v --out build/ci/so-fbg_top-early \
        > build/ci/so-fbg_top-early.txt 2>&1
    cat build/ci/so-fbg_top-early.txt
    verdict build/ci/so-fbg_top-early.txt PARTIAL
}

# Model self-tests, and the committed cases against a fresh generation
model() {
    python3 model/fiber_model.py || return 1
    python3 model/acquisition_model.py || return 1
    local fresh
    fresh=$(mktemp -d /tmp/fbg-cases.XXXXXX)
    mkdir -p "$fresh/tree"
    cp -r model tests "$fresh/tree/"
    (cd "$fresh/tree" && python3 tests/gen_fiber_cases.py && python3 tests/gen_fiber_eco_cases.py \
        && python3 tests/gen_top_cases.py \
        && python3 tests/gen_top_eco_cases.py) || return 1
    diff -r tests/cases "$fresh/tree/tests/cases" || { echo "committed cases differ from their generator's output"; return 1; }
    rm -rf "$fresh"
    echo "committed cases equal the generator's output"
}

# The top's synthesis needs the partition's views, so the two levels run in turn
levels() {
    echo "ci: fbg_fiber through global placement"
    fiber_place || return 1
    echo "ci: fbg_top synthesis on the partition's views"
    top_early
}

# Four-state reset and sample latency on the RTL, each also on its bad input,
# and the bad inputs of the layout, IR and antenna checks
own() {
    make --no-print-directory reset-xcheck reset-xcheck-bad sample-latency sample-latency-bad \
        check-layout-bad ir-sum-bad check-antenna-bad
}

start model model
start own own
start flow levels
start fbg_fiber_bench bench fbg_fiber
start fbg_top_bench bench fbg_top
start fbg_fiber_eco_bench eco_bench

# Collect the results
for i in "${!pids[@]}"; do
    if wait "${pids[$i]}"; then
        echo "ci: PASS ${names[$i]}"
        passed=$((passed + 1))
    else
        echo "ci: FAIL ${names[$i]} (log $logs/${names[$i]}.log)"
        tail -25 "$logs/${names[$i]}.log" | sed 's/^/    /'
        failed=$((failed + 1))
    fi
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]

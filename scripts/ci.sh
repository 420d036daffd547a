#!/usr/bin/env bash
# Checks run on every landing; each step logs to build/ci/STEP.log
set -uo pipefail
cd "$(dirname "$0")/.."
logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"
passed=0
failed=0

record() {
    local name=$1 status=$2
    if [ "$status" -eq 0 ]; then
        echo "ci: PASS $name"
        passed=$((passed + 1))
    else
        echo "ci: FAIL $name (exit $status), last lines of $logs/$name.log:"
        tail -n 20 "$logs/$name.log" | sed 's/^/    /'
        failed=$((failed + 1))
    fi
}

step() {
    local name=$1
    shift
    "$@" >"$logs/$name.log" 2>&1
    record "$name" $?
}

# Long steps in the background, at most 14 threads in all
declare -A jobs
background() {
    local name=$1
    shift
    "$@" >"$logs/$name.log" 2>&1 &
    jobs[$name]=$!
}

engine_then_top() {
    local engine="$PWD/build/ci-engine"
    ENGINE_WORK="$engine" scripts/ci_engine_place.sh &&
        make --no-print-directory -C tests/gate scan scan-break ENGINE_WORK="$engine" ENGINE_STAGE=3_3_place_gp \
            BUILD="$PWD/build/ci-sims" &&
        SCAN_SELECT_ODB="$engine/results/asap7/ofec_engine/base/3_3_place_gp.odb" \
            openroad -no_init -no_splash -threads 1 -exit scripts/scan_select.tcl &&
        make --no-print-directory scan-select-break SCAN_SELECT_ENGINE="$engine/results/asap7/ofec_engine/base/3_3_place_gp.odb" &&
        make --no-print-directory engine-abstract ENGINE_WORK="$engine" ENGINE_ABSTRACT_SOURCE=3_3_place_gp &&
        make --no-print-directory early-top TOP_WORK="$PWD/build/ci-top" ENGINE_VIEWS="$engine/abstract" ENGINE_BUILD=build/ci-engine JOBS=4
}

background layout engine_then_top
background bench_top signoff run signoff/ofec_decoder.toml --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/ci-top

# Short steps meanwhile
step model_test make --no-print-directory model-test
step map_check make --no-print-directory map-check
step cases_check make --no-print-directory cases-check
step unit_test make --no-print-directory unit-test
step four_state make --no-print-directory -C tests/gate four-state four-state-break BUILD="$PWD/build/ci-sims"

background bench_engine signoff run signoff/ofec_engine.toml --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/ci-engine

for name in layout bench_top bench_engine; do
    wait "${jobs[$name]}"
    record "$name" $?
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/usr/bin/env bash
# Every level from a clean checkout to GDS, then the sign-off command and the project's own checks.
# Each step logs to build/signoff-steps/STEP.log; a failed check does not stop the ones after it.
set -uo pipefail
cd "$(dirname "$0")/.."
logs=build/signoff-steps
mkdir -p "$logs"
jobs=${JOBS:-4}
passed=0
failed=0

step() {
    local name=$1
    shift
    if "$@" >"$logs/$name.log" 2>&1; then
        echo "signoff-steps: PASS $name"
        passed=$((passed + 1))
    else
        echo "signoff-steps: FAIL $name, see $logs/$name.log"
        failed=$((failed + 1))
    fi
}

# Layout of the engine, its views and chains, then the top on those views with its post-route ECO
step engine-flow make --no-print-directory engine-release
step engine-views make --no-print-directory engine-abstract ENGINE_ABSTRACT_SOURCE=6_final
step engine-chains make --no-print-directory top-engine-chains ENGINE_ABSTRACT_SOURCE=6_final
step top-flow make --no-print-directory top-place-repair top-cts top-global-route top-route top-final
step top-eco make --no-print-directory top-eco
step top-segments-break make --no-print-directory top-segments-break

# Sign-off reads the bump points from the committed copy, which must be the grid step's
top_results=$(make --no-print-directory -s print-top-results)
step top-bumps-current cmp flow/ofec_decoder/bumps.toml "$top_results/bumps.toml"

# The sign-off command on each level's release: the engine's ECO pass and the top's ECO result
step signoff-engine signoff run signoff/ofec_engine.toml -j "$jobs" --out build/signoff/ofec_engine
step signoff-top signoff run signoff/ofec_decoder.toml -j "$jobs" --out build/signoff/ofec_decoder

# BIST select registers in bist mode, on the engine sign-off's parasitics
step engine-bist-paths make --no-print-directory engine-bist-paths
step engine-bist-paths-break make --no-print-directory engine-bist-paths-break


# Hand-off views
step views make --no-print-directory views
step views-break make --no-print-directory views-break

# The project's own checks, each with its negative test
step engine-targets make --no-print-directory engine-targets
step top-targets make --no-print-directory top-targets
step layout-targets-break make --no-print-directory layout-targets-break
step top-scan-chains-break make --no-print-directory top-scan-chains-break
step scan-select make --no-print-directory scan-select
step scan-select-break make --no-print-directory scan-select-break
step flat-timing make --no-print-directory flat-timing
step flat-timing-break make --no-print-directory flat-timing-break
top_odb=$(make --no-print-directory -s print-top-release)/6_final.odb
engine_odb=$(make --no-print-directory -s print-engine-release)/6_final.odb
step scan-definitions make --no-print-directory scan-definitions
step sims make --no-print-directory -C tests/gate all scan-top power-logic ENGINE_STAGE=6_final ENGINE_ODB="$engine_odb" TOP_ODB="$top_odb"
step sims-breaks make --no-print-directory -C tests/gate breaks ENGINE_STAGE=6_final ENGINE_ODB="$engine_odb"
step scan-definitions-break make --no-print-directory scan-definitions-break
step bist-handoff make --no-print-directory bist-handoff

echo "signoff-steps: $passed passed, $failed failed"
[ "$failed" -eq 0 ]

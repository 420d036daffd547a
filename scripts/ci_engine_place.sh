#!/usr/bin/env bash
# Engine through global placement, then its constraints and its floorplan and scan targets
set -euo pipefail
cd "$(dirname "$0")/.."

work=${ENGINE_WORK:-$PWD/build/ci-engine}
placed=$work/results/asap7/ofec_engine/base/3_3_place_gp.odb
make --no-print-directory -f flow/flow.mk ENGINE_WORK="$work" engine-global-place

signoff run signoff/ofec_engine.toml -j 4 --early "$placed" --out "$work/signoff-early"

make --no-print-directory -f flow/flow.mk ENGINE_WORK="$work" ENGINE_CHECK_STAGE=3_3_place_gp engine-check

# The check must also fail when the design misses a target: here a seventeenth chain is demanded.
if CHECK_ODB="$placed" CHECK_CHAINS=17 openroad -no_init -exit scripts/check_floorplan.tcl >"$work/check_wrong_chains.log" 2>&1; then
    echo "floorplan check passed a design with the wrong chain count"
    exit 1
fi
grep "^FAIL chains" "$work/check_wrong_chains.log"

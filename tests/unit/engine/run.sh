#!/bin/sh
# Engine smoke test (Verilator, three threads). "run.sh real" uses the Chase
# decoder from rtl/ instead of the stand-in.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
if [ "$1" = real ]; then
    build=${BUILD_DIR:-/var/cache/ofec-build/engine}/engine_real_tb
    decoder="$root/rtl/ofec_chase*.v $root/rtl/ofec_gf_*.v"
    cases=${BUILD_DIR:-/var/cache/ofec-build/engine}/cases
    python3 "$root/tests/unit/engine/engine_cases.py" "$cases" 7 1
    option="+real_decoder +cases=$cases"
else
    build=${BUILD_DIR:-/var/cache/ofec-build/engine}/engine_tb
    decoder=$root/tests/unit/engine/ofec_chase_stub.v
    option=
fi
verilator --binary --timing --assert -j 3 -Wno-fatal -Wno-lint -Wno-style \
    --top-module engine_tb -Mdir "$build" \
    "$root/tests/unit/engine/engine_tb.sv" $decoder \
    "$root"/rtl/ofec_engine.v "$root"/rtl/ofec_step_control.v "$root"/rtl/ofec_address_gen.v \
    "$root"/rtl/ofec_collar.v "$root"/rtl/ofec_crossbar.v "$root"/rtl/ofec_flip_count.v \
    "$root"/rtl/ofec_bist_sequencer.v "$root"/rtl/ofec_bank.v "$root"/rtl/ofec_ring_node.v \
    "$root"/rtl/ofec_sync_bit.v "$root"/rtl/ofec_status_sync.v "$root"/sim/fakeram_256x64.v \
    > "$build.build.log" 2>&1 || { tail -30 "$build.build.log"; exit 1; }
"$build/Vengine_tb" $option | tee "$build/engine_tb.log"
grep -q "^PASS engine_tb" "$build/engine_tb.log"

#!/bin/sh
# Bank wrapper test (Verilator)
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-/var/cache/ofec-build/engine}/bank_tb
mkdir -p "$build"
verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style \
    --top-module bank_tb -Mdir "$build" \
    "$root/tests/unit/bank/bank_tb.v" "$root/rtl/ofec_bank.v" "$root/sim/fakeram_256x64.v"
"$build/Vbank_tb" | tee "$build/bank_tb.log"
grep -q "^PASS bank_tb" "$build/bank_tb.log"

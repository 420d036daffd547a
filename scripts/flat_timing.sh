#!/bin/bash
# Flat timing of the top with six engines: every mode at SS and FF, one sta session each
set -u

usage() {
    cat <<EOF
usage: $0 --top-netlist V --top-spef SPEF --engine-netlist V --engine-spef SPEF [--out DIR]
          [--modes "func bist scan_shift scan_capture"] [--corners "SS FF"] [--jobs 2] [--ideal] [--break]
{corner} in a SPEF path stands for slow at SS and fast at FF.
EOF
    exit 2
}

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/flat-timing
modes="func bist scan_shift scan_capture"
corners="SS FF"
jobs=2
propagated=1
broken=0
top_netlist=""
top_spef=""
engine_netlist=""
engine_spef=""
while [ $# -gt 0 ]; do
    case $1 in
        --top-netlist) top_netlist=$2; shift ;;
        --top-spef) top_spef=$2; shift ;;
        --engine-netlist) engine_netlist=$2; shift ;;
        --engine-spef) engine_spef=$2; shift ;;
        --out) out=$2; shift ;;
        --modes) modes=$2; shift ;;
        --corners) corners=$2; shift ;;
        --jobs) jobs=$2; shift ;;
        --ideal) propagated=0 ;;
        --break) broken=1 ;;
        *) usage ;;
    esac
    shift
done
spef_of() {
    local rc
    rc=$([ "$2" = SS ] && echo slow || echo fast)
    echo "${1//\{corner\}/$rc}"
}
for corner in $corners; do
    case $corner in SS|FF) ;; *) echo "FAIL input: unknown corner $corner"; exit 2 ;; esac
    for file in "$top_netlist" "$engine_netlist" "$(spef_of "$top_spef" $corner)" "$(spef_of "$engine_spef" $corner)"; do
        if [ ! -r "$file" ]; then
            echo "FAIL input: '$file' is not a readable file"
            exit 2
        fi
    done
done
mkdir -p "$out"

# Broken input for the negative test
# The engine's SPEF ends after the net that crosses its halfway line, so half of every engine's nets
# lose their parasitics while the file still reads.
if [ $broken = 1 ]; then
    for corner in $corners; do
        source_spef=$(spef_of "$engine_spef" $corner)
        awk -v half=$(($(wc -l <"$source_spef") / 2)) 'NR > half && done { exit } { print } NR >= half && /^\*END/ { done = 1 }' \
            "$source_spef" >"$(spef_of "$out/broken_engine_{corner}.spef" $corner)"
    done
    engine_spef=$out/broken_engine_{corner}.spef
fi

# Liberty of each corner, as the engine's flow reads it (cells of every Vt and the bank)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
libraries=$(make -s -C "$flow_home" --no-print-directory DESIGN_CONFIG="$root/flow/ofec_engine/config.mk" \
    WORK_HOME="$out/orfs" print-SLOW_LIB_FILES print-FAST_LIB_FILES)
slow=$(sed -n 's/^SLOW_LIB_FILES: //p' <<<"$libraries")
fast=$(sed -n 's/^FAST_LIB_FILES: //p' <<<"$libraries")
if [ -z "$slow" ] || [ -z "$fast" ]; then
    echo "FAIL input: the flow gives no Liberty files"
    exit 2
fi

# Sessions
run_session() {
    local mode=$1 corner=$2 liberty
    liberty=$([ "$corner" = SS ] && echo "$slow" || echo "$fast")
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_LIBERTY=$liberty FLAT_PROPAGATED=$propagated \
    FLAT_TOP_NETLIST=$top_netlist FLAT_TOP_SPEF=$(spef_of "$top_spef" $corner) FLAT_ENGINE_NETLIST=$engine_netlist \
    FLAT_ENGINE_SPEF=$(spef_of "$engine_spef" $corner) FLAT_SDC=$root/constraints/ofec_decoder.sdc FLAT_REPORTS=$out/reports \
        sta -no_init -no_splash -threads 1 -exit "$root/scripts/flat_timing.tcl" >"$out/${mode}_$corner.log" 2>&1
    echo $? >"$out/${mode}_$corner.status"
}

start=$SECONDS
for mode in $modes; do
    for corner in $corners; do
        while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
            wait -n
        done
        rm -f "$out/${mode}_$corner.status"
        run_session "$mode" "$corner" &
    done
done
wait

# Summary
failed=0
printf '%-13s %-6s %10s %12s %10s %12s %9s\n' mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" skew
for mode in $modes; do
    for corner in $corners; do
        log=$out/${mode}_$corner.log
        status=$(cat "$out/${mode}_$corner.status" 2>/dev/null || echo missing)
        result=$(grep '^RESULT ' "$log" 2>/dev/null | tail -1)
        if [ -n "$result" ]; then
            set -- $result
            printf '%-13s %-6s %10s %12s %10s %12s %9s\n' "$2" "$3" "$4" "$5" "$6" "$7" "$8"
        else
            printf '%-13s %-6s %s\n' "$mode" "$corner" "no result"
        fi
        grep -E '^(FAIL|INFO|Error)' "$log" 2>/dev/null | sed 's/^/    /'
        if [ "$status" != 0 ] || [ -z "$result" ]; then
            failed=$((failed + 1))
        fi
    done
done
echo "Figures in ps; logs and path reports in $out ($((SECONDS - start)) s)"
if [ $failed -gt 0 ]; then
    echo "FAIL flat timing: $failed of $(( $(wc -w <<<"$modes") * $(wc -w <<<"$corners") )) sessions failed"
    exit 1
fi
echo "PASS flat timing: every mode at every corner"

#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# flat_timing.sh : flat array timing and clock report at three corners
# ---------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/.."

check=final
reports="timing clock"
liberty_edit=""
spef_edit=""
out=""
while [ $# -gt 0 ]; do
    case "$1" in
        --dev)          check=dev ;;
        --check)        shift; case "$1" in
                            timing) reports="timing" ;;
                            clock)  reports="clock" ;;
                            all)    reports="timing clock" ;;
                            *)      echo "flat_timing.sh: unknown check $1" >&2; exit 2 ;;
                        esac ;;
        --liberty-edit) shift; liberty_edit="$1" ;;
        --spef-edit)    shift; spef_edit="$1" ;;
        --out)          shift; out="$1" ;;
        *)              echo "flat_timing.sh: unknown option $1" >&2; exit 2 ;;
    esac
    shift
done

BUILD=${BUILD:-build}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export FLOW_HOME
corners="SS TT FF"
threads=4

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

# Until the engine is routed and extracted, the development mode takes its
# placed database, without parasitics and with an ideal top clock.
tile_views=$BUILD/gemm_tile/views
if [ "$check" = dev ]; then
    engine_db=${ENGINE_DB:-$BUILD/gemm_engine/place.odb}
    engine_spef=${ENGINE_SPEF:-}
else
    engine_db=${ENGINE_DB:-$BUILD/gemm_engine/final.odb}
    engine_spef=${ENGINE_SPEF:-$BUILD/gemm_engine/final.spef}
fi
run=${out:-$BUILD/flat_timing/$check}

for input in "$engine_db" $engine_spef $tile_views/gemm_tile.v $tile_views/gemm_tile.spef \
             $tile_views/gemm_tile_{SS,TT,FF}.lib; do
    if [ ! -f "$input" ]; then
        echo "flat_timing.sh: $input does not exist" >&2
        exit 1
    fi
done

# The engine may be rebuilt while the corners run, so each run works on
# its own copies.
rm -rf "$run"
mkdir -p "$run/gemm_engine" "$run/gemm_tile/views"
cp "$engine_db" "$run/gemm_engine/engine.odb"
if [ -n "$engine_spef" ]; then
    cp "$engine_spef" "$run/gemm_engine/gemm_engine.spef"
fi
cp $tile_views/gemm_tile.v $tile_views/gemm_tile.spef "$run/gemm_tile/views/"

for corner in $corners; do
    lib=$tile_views/gemm_tile_$corner.lib
    case "$liberty_edit" in
        "")    cp "$lib" "$run/gemm_tile/views/" ;;
        *.awk) awk -f "$liberty_edit" "$lib" > "$run/gemm_tile/views/gemm_tile_$corner.lib" ;;
        *)     sed -f "$liberty_edit" "$lib" > "$run/gemm_tile/views/gemm_tile_$corner.lib" ;;
    esac
done
case "$spef_edit" in
    "")    ;;
    *.awk) awk -f "$spef_edit" $tile_views/gemm_tile.spef > "$run/gemm_tile/views/gemm_tile.spef" ;;
    *)     sed -f "$spef_edit" $tile_views/gemm_tile.spef > "$run/gemm_tile/views/gemm_tile.spef" ;;
esac

for edited in ${liberty_edit:+$run/gemm_tile/views/gemm_tile_SS.lib} ${spef_edit:+$run/gemm_tile/views/gemm_tile.spef}; do
    if cmp -s "$edited" "$tile_views/$(basename "$edited")"; then
        echo "flat_timing.sh: the edit left $(basename "$edited") unchanged" >&2
        exit 1
    fi
done

# Engine netlist
cat > "$run/gemm_engine/write_netlist.tcl" <<EOF
read_db $run/gemm_engine/engine.odb
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $run/gemm_engine/gemm_engine.v
EOF
openroad -no_init -no_splash -exit -threads $threads -log "$run/gemm_engine/write_netlist.log" \
    "$run/gemm_engine/write_netlist.tcl" > /dev/null

# ---------------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------------

# One sta session a corner, all three side by side
started=$(date +%s)
declare -A pids
for corner in $corners; do
    CORNER=$corner FLAT_RUN=$run FLAT_CHECK=$check FLAT_REPORTS="$reports" NUM_THREADS=$threads \
        sta -no_init -no_splash -exit scripts/flat_timing.tcl > "$run/$corner.log" 2>&1 &
    pids[$corner]=$!
done

failed=0
for corner in $corners; do
    if ! wait "${pids[$corner]}"; then
        failed=1
    fi
done
elapsed=$(( $(date +%s) - started ))

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------

field() {
    awk -v key="$2" '$1 == key { $1 = ""; sub(/^ /, ""); print; exit }' "$1" 2>/dev/null
}

echo
echo "flat timing, $check mode, engine $engine_db, parasitics ${engine_spef:-none}"
if [ -z "$engine_spef" ]; then
    echo "NO ENGINE PARASITICS: the engine's nets have no wire in either analysis"
fi
if [ "$check" = dev ]; then
    echo "The top clock is ideal up to the tiles' clock pins and the top's registers."
fi

if [[ " $reports " == *" timing "* ]]; then
    echo
    echo "Largest difference between Liberty and flat slack at a tile pin, limit 10 ps, and worst flat slack"
    printf "%-6s %7s %10s %-34s %9s %-34s %10s %10s  %s\n" \
        corner pins setup_diff "at pin" hold_diff "at pin" flat_setup flat_hold verdict
    for corner in $corners; do
        summary=$run/$corner/summary.txt
        if [ ! -f "$summary" ]; then
            printf "%-6s no result, see %s\n" "$corner" "$run/$corner.log"
            failed=1
            continue
        fi
        read -r setup setup_pin <<< "$(field "$summary" setup_difference)"
        read -r hold hold_pin <<< "$(field "$summary" hold_difference)"
        read -r wns whs <<< "$(field "$summary" worst_flat)"
        printf "%-6s %7s %10s %-34s %9s %-34s %10s %10s  %s\n" "$corner" "$(field "$summary" pins_compared)" \
            "$setup" "$setup_pin" "$hold" "$hold_pin" "$wns" "$whs" "$(field "$summary" verdict)"
    done

    echo
    echo "Worst slack at the tile interfaces in ps, Liberty view and flat"
    printf "%-6s %-14s %9s %9s %9s %9s\n" corner interface setup_lib setup_flat hold_lib hold_flat
    for corner in $corners; do
        summary=$run/$corner/summary.txt
        [ -f "$summary" ] || continue
        for interface in top_to_tile tile_to_tile tile_to_top; do
            setup=$(awk -v key="interface_$interface" '$1 == key && $2 == "max" { print $3, $4 }' "$summary")
            hold=$(awk -v key="interface_$interface" '$1 == key && $2 == "min" { print $3, $4 }' "$summary")
            printf "%-6s %-14s %9s %9s %9s %9s\n" "$corner" "$interface" $setup $hold
        done
    done
fi

if [[ " $reports " == *" clock "* ]]; then
    echo
    echo "Clock insertion and skew (ps)"
    header=1
    for corner in $corners; do
        clock=$run/$corner/clock.txt
        if [ ! -f "$clock" ]; then
            printf "%-6s no clock report, see %s\n" "$corner" "$run/$corner.log"
            failed=1
            continue
        fi
        awk -v corner="$corner" -v header=$header \
            'NF == 0 { exit } NR == 1 && !header { next } { printf "%-6s %s\n", (NR == 1 ? "corner" : corner), $0 }' "$clock"
        header=0
    done
fi

echo
for corner in $corners; do
    grep -h "^Error\|^flat timing at" "$run/$corner.log" | sed "s/^/$corner: /" || true
done
echo "runtime ${elapsed} s for the three corners"

if [ $failed -ne 0 ]; then
    echo "flat_timing.sh: FAILED"
    exit 1
fi
echo "flat_timing.sh: passed"

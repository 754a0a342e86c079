#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# scan_shift.sh : scan shift simulation of a final netlist
# ---------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

level=${1:-}
netlist=${2:-}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
BUILD=${BUILD:-build}
JOBS=${JOBS:-4}

fail() {
    echo "scan_shift: $*"
    echo "SCAN SHIFT FAIL"
    exit 1
}

# ---------------------------------------------------------------------------
# Levels
# ---------------------------------------------------------------------------

case "$level" in
    tile)
        design=gemm_tile
        clocks="clk"
        holds="scan_en_in=1"
        blocks=""
        hier_blocks=""
        macros=""
        ;;
    engine)
        design=gemm_engine
        clocks="clk pclk"
        holds="scan_en=1 test_mode=1 rst_n=1 presetn=1"
        blocks=${TILE_NETLIST:-$BUILD/gemm_tile/views/gemm_tile.v}
        hier_blocks="gemm_tile"
        macros="tb/models/fakeregfile_64x64.v tb/models/fakeram_256x128.v"
        ;;
    *)
        fail "usage: scripts/scan_shift.sh tile|engine [NETLIST]"
        ;;
esac

work=$BUILD/scan_shift/$level/run
if [ -n "${CHECK_CASE:-}" ]; then
    work=$BUILD/scan_shift/$level/bad
fi
rm -rf "$work"
mkdir -p "$work"

for tool in python3 yosys verilator; do
    command -v $tool > /dev/null || fail "$tool not found"
done
for file in $blocks $macros tb/models/ICGx2_ASAP7_75t_L.v; do
    [ -f "$file" ] || fail "missing $file"
done

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

# The netlist comes from DATABASE, by default the level's final database,
# unless one is given. A check case edits the database before it is written.
if [ -z "$netlist" ]; then
    database=${DATABASE:-$BUILD/$design/final.odb}
    [ -f "$database" ] || fail "missing $database"
    command -v openroad > /dev/null || fail "openroad not found"
    netlist=$work/netlist.v
    DATABASE=$database NETLIST=$netlist openroad -no_init -no_splash -exit -threads 1 \
        -log "$work/netlist.log" scripts/scan_shift_netlist.tcl > /dev/null \
        || { tail -n 20 "$work/netlist.log"; fail "netlist not written from $database"; }
    grep "^scan link" "$work/netlist.log"
elif [ -n "${CHECK_CASE:-}" ]; then
    fail "a check case is applied to a database, not to a given netlist"
fi
[ -f "$netlist" ] || fail "missing $netlist"

# ---------------------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------------------

# Every cell of the slow corner's libraries as a functional model. The kit's
# clock gate is a state table that read_liberty leaves out, so the clock
# gate comes from its own model.
libraries=()
for group in SEQ INVBUF SIMPLE AO OA; do
    for vt in LVT RVT SLVT; do
        library=$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib* 2> /dev/null | head -n 1)
        [ -n "$library" ] || fail "no $group $vt library in $FLOW_HOME"
        libraries+=("$library")
    done
done
for library in "${libraries[@]}"; do
    echo "read_liberty -ignore_miss_func -overwrite $library"
done > "$work/cells.ys"
echo "write_verilog -noattr $work/cells.v" >> "$work/cells.ys"
yosys -q -l "$work/cells.log" "$work/cells.ys" > /dev/null || fail "cell models not written, see $work/cells.log"

# ---------------------------------------------------------------------------
# Chain trace and bench
# ---------------------------------------------------------------------------

prepare=(python3 scripts/scan_shift.py prepare --top $design
    --models "$work/cells.v" tb/models/ICGx2_ASAP7_75t_L.v $macros
    --netlists $blocks "$netlist"
    --bench "$work/bench.v" --pattern "$work/pattern.hex" --report "$work/chains.json")
for clock in $clocks; do
    prepare+=(--clock $clock)
done
for hold in $holds; do
    prepare+=(--hold $hold)
done
"${prepare[@]}" | tee "$work/trace.log"
[ -f "$work/chains.json" ] || fail "the netlist was not traced"

# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------

# Each hardened block is built once as its own library, since a flat build
# of the sixteen tiles takes Verilator a quarter of an hour.
hierarchy=()
if [ -n "$hier_blocks" ]; then
    echo '`verilator_config' > "$work/blocks.vlt"
    for block in $hier_blocks; do
        echo "hier_block -module \"$block\"" >> "$work/blocks.vlt"
    done
    hierarchy=(--hierarchical "$work/blocks.vlt")
fi

verilator --binary -j "$JOBS" -fno-dfg --timescale 1ns/1ps --top-module scan_shift_bench \
    -Wno-fatal -Wno-lint -Wno-style -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" \
    --Mdir "$work/obj" -o scan_shift_sim "${hierarchy[@]}" \
    "$work/cells.v" tb/models/ICGx2_ASAP7_75t_L.v $macros $blocks "$netlist" "$work/bench.v" \
    > "$work/verilator.log" 2>&1 \
    || { grep -m 10 "%Error" "$work/verilator.log"; fail "the bench did not build, see $work/verilator.log"; }

(cd "$work" && timeout 900 obj/scan_shift_sim > sim.log 2>&1) \
    || { tail -n 5 "$work/sim.log"; fail "the simulation did not finish, see $work/sim.log"; }

# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------

python3 scripts/scan_shift.py check --report "$work/chains.json" --pattern "$work/pattern.hex" \
    --samples "$work/shift.out" | tee "$work/result.txt"
if [ "${PIPESTATUS[0]}" -ne 0 ]; then
    echo "SCAN SHIFT FAIL" | tee -a "$work/result.txt"
    exit 1
fi
echo "SCAN SHIFT PASS" | tee -a "$work/result.txt"

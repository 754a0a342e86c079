#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# reset_x.sh : four-state reset simulation of the engine in Icarus
# ---------------------------------------------------------------------------
# With a patch argument the patch is applied to a copy of the RTL, and the
# simulation must then report unknown control outputs.
set -euo pipefail
cd "$(dirname "$0")/.."

patch_file="${1:-}"
work="build/reset_x${patch_file:+_bad}"
rm -rf "$work"
mkdir -p "$work"
cp -r rtl "$work/rtl"

if [ -n "$patch_file" ]; then
    patch -s -d "$work" -p1 < "$patch_file"
fi

# Compile
sources=$(ls "$work"/rtl/gemm_engine.v "$work"/rtl/top/*.v "$work"/rtl/tile/*.v "$work"/rtl/lib/*.v)
iverilog -g2012 -o "$work/sim.vvp" -I "$work/rtl" -s reset_x_tb \
    $sources tb/models/*.v tb/reset_x_tb.v > "$work/compile.log" 2>&1 \
    || { cat "$work/compile.log"; echo "reset_x: compile failed"; exit 1; }

# Simulate
timeout 600 vvp -n "$work/sim.vvp" > "$work/sim.log" 2>&1 || true
grep "^RESET_X" "$work/sim.log" || true

if [ -z "$patch_file" ]; then
    grep -q "^RESET_X PASS" "$work/sim.log" || { echo "reset_x: FAIL"; exit 1; }
    echo "reset_x: PASS"
else
    grep -q "^RESET_X FAIL" "$work/sim.log" || { echo "reset_x: the bad design was not caught"; exit 1; }
    echo "reset_x: the bad design was caught, as expected"
fi

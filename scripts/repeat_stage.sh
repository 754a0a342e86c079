#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# repeat_stage.sh : runs one OpenROAD stage twice from the same inputs and
#                   compares the two databases it writes
# ---------------------------------------------------------------------------
#
# Usage: scripts/repeat_stage.sh LEVEL SCRIPT OUTPUT THREADS INPUT...
#   LEVEL    gemm_tile or gemm_engine
#   SCRIPT   the stage's script (flow/route.tcl)
#   OUTPUT   the database the stage writes in its build folder (route.odb)
#   THREADS  the stage's thread count, as the Makefile gives it
#   INPUT    the files of the level's build folder that the stage reads
#
# The stage runs in two scratch build folders, build/repeat/LEVEL/NAME/run1
# and run2 (NAME the script's name without .tcl), each with its own copy of
# the inputs, the two side by side, and with links to the other levels'
# build folders beside them. OPENROAD_AT is the command that the
# Makefile runs a stage with, thread count included.
#
# With REPEAT_RUNS=1 the stage runs once, in run1, and its database is
# compared with the one that the build itself wrote from the same inputs
# (build/LEVEL/OUTPUT), which halves the cost on a large stage.
#
# Exits 0 only if both runs end with status 0 and write databases that are
# byte for byte the same. A run that fails, a missing input or output, or
# two databases that differ fail the check, and the first differing byte,
# the stage report lines of both runs and the instances whose placement,
# master or pin access pattern differ are printed.

set -u

if [ $# -lt 5 ]; then
    echo "usage: repeat_stage.sh LEVEL SCRIPT OUTPUT THREADS INPUT..." >&2
    exit 2
fi
level=$1 script=$2 output=$3 threads=$4
shift 4

build=${BUILD:-build}
launcher=${OPENROAD_AT:-openroad -no_init -no_splash -exit}
source_dir=$build/$level
name=$(basename "$script" .tcl)
work=$build/repeat/$level/$name

if [ ! -f "$script" ]; then
    echo "repeat $level $name: FAIL: no $script"
    exit 1
fi

runs="run1 run2"
if [ "${REPEAT_RUNS:-2}" = 1 ]; then
    runs=run1
    if [ ! -f "$source_dir/$output" ]; then
        echo "repeat $level $name: FAIL: no $source_dir/$output to compare with"
        exit 1
    fi
fi

rm -rf "$work"
mkdir -p "$work"
# A stage finds the other levels' folders beside its own (the engine takes
# the tile's views from ../gemm_tile), so they are linked in beside the runs
for other in "$build"/*/; do
    other=$(basename "$other")
    case $other in
        "$level"|repeat|signoff) ;;
        *) ln -s "$(cd "$build/$other" && pwd)" "$work/$other" ;;
    esac
done
for run in $runs; do
    mkdir -p "$work/$run"
    for input in "$@"; do
        if [ ! -f "$source_dir/$input" ]; then
            echo "repeat $level $name: FAIL: missing input $source_dir/$input"
            exit 1
        fi
        mkdir -p "$work/$run/$(dirname "$input")"
        cp "$source_dir/$input" "$work/$run/$input"
    done
done

start=$(date +%s)
for run in $runs; do
    (
        DESIGN=$level BUILD_DIR=$work/$run NUM_THREADS=$threads \
            $launcher -log "$work/$run/$name.log" "$script" > /dev/null 2>&1
        echo $? > "$work/$run/status"
    ) &
done
wait
elapsed=$(( $(date +%s) - start ))

failed=0
for run in $runs; do
    status=$(cat "$work/$run/status" 2>/dev/null || echo missing)
    if [ "$status" != 0 ]; then
        echo "repeat $level $name: FAIL: $run ended with status $status (log $work/$run/$name.log)"
        failed=1
    elif [ ! -f "$work/$run/$output" ]; then
        echo "repeat $level $name: FAIL: $run wrote no $output"
        failed=1
    fi
done
[ $failed = 0 ] || exit 1

one=$work/run1/$output two=$work/run2/$output
if [ "$runs" = run1 ]; then
    mkdir -p "$work/run2"
    two=$source_dir/$output
    cp "$two" "$work/run2/$output"
fi
if cmp -s "$one" "$two"; then
    echo "repeat $level $name: PASS: two runs from the same inputs wrote the same $output" \
         "($(stat -c %s "$one") bytes, md5 $(md5sum < "$one" | cut -c1-32), ${elapsed} s)"
    exit 0
fi

echo "repeat $level $name: FAIL: two runs from the same inputs wrote different databases"
echo "  run1: $(stat -c %s "$one") bytes, md5 $(md5sum < "$one" | cut -c1-32)"
echo "  run2: $(stat -c %s "$two") bytes, md5 $(md5sum < "$two" | cut -c1-32)"
echo "  first difference: $(cmp "$one" "$two" 2>&1 | head -n 1)"
for run in run1 run2; do
    echo "  $run stage report:"
    log=$work/$run/$name.log
    [ -f "$log" ] || log=$source_dir/$name.log
    grep -h '^[a-z_]* *wns' "$log" | sed 's/^/    /'
done
# The instances that differ between the two databases, by placement, master
# and the index of their pin access pattern
for run in run1 run2; do
    $launcher -python "$(dirname "$0")/odb_instances.py" "$work/$run/$output" "$work/$run/instances.txt" \
        > "$work/$run/instances.log" 2>&1 \
        || echo "  $run: the instance listing failed (see $work/$run/instances.log)"
done
if [ -f "$work/run1/instances.txt" ] && [ -f "$work/run2/instances.txt" ]; then
    differing=$(diff "$work/run1/instances.txt" "$work/run2/instances.txt" | grep -c '^<')
    echo "  instances that differ: $differing"
    diff "$work/run1/instances.txt" "$work/run2/instances.txt" | head -n 10 | sed 's/^/    /'
fi
exit 1

#!/bin/bash
# ==========================================================================
# run_probe_path.sh: build and run the probe path bench
# ==========================================================================
# Runs from the repository root; plusargs are passed on to the bench.
set -eu -o pipefail

build=build/lane-tb/probe-path
mkdir -p "$build"

verilator --binary --timing -Wno-fatal -j 4 \
    -f tests/probe_path_tb.f --top-module probe_path_tb \
    -Mdir "$build/obj" > "$build/build.log" 2>&1 || {
    tail -20 "$build/build.log"
    echo "probe path bench: build failed"
    exit 1
}

status=0
"$build/obj/Vprobe_path_tb" "$@" +period_ns=1.0 > "$build/run.log" 2>&1 || status=$?
grep -v '^- ' "$build/run.log"

# the verdict is the last line the bench printed
verdict=$(grep -v '^- ' "$build/run.log" | grep -v '^FIGURE ' | tail -1)
if [ "$status" -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$build/run.log"; then
    exit 1
fi

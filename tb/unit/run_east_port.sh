#!/bin/sh
# east port unit testbench in Verilator; +overlap must end on the trailer assertion
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit/east_port
mkdir -p "$build"

verilator --binary --timing -j 2 -Wno-fatal --timescale 1ns/1ps --top-module east_port_tb \
    --Mdir "$build/obj" -o east_port_tb \
    "$root/rtl/east_port.v" "$root/tb/unit/east_port_tb.sv" > "$build/verilate.log"

"$build/obj/east_port_tb" > "$build/run.log"
if grep -q "BENCH FAIL" "$build/run.log" || ! grep -qx "BENCH PASS" "$build/run.log"; then
    cat "$build/run.log"
    exit 1
fi

if "$build/obj/east_port_tb" +overlap > "$build/overlap.log" 2>&1; then
    echo "a stream word inside the trailer went unnoticed"
    exit 1
fi
grep -q "stream_outside_trailer" "$build/overlap.log" || { cat "$build/overlap.log"; exit 1; }
echo "east port bench passed"

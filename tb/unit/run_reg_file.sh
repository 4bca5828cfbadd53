#!/bin/sh
# register file bench
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit/reg_file
mkdir -p "$build"

verilator --lint-only -Wall --top-module reg_file "$root/tb/unit/lint.vlt" \
    "$root/rtl/reg_file.v" > "$build/lint.log" 2>&1 || { cat "$build/lint.log"; exit 1; }

verilator --binary --timing -j 2 -Wno-fatal --timescale 1ns/1ps --top-module reg_file_tb \
    --Mdir "$build/obj" -o reg_file_tb \
    "$root/rtl/reg_file.v" "$root/tb/unit/reg_file_tb.sv" > "$build/verilate.log" 2>&1 \
    || { cat "$build/verilate.log"; exit 1; }

"$build/obj/reg_file_tb" > "$build/run.log"
if grep -q "BENCH FAIL" "$build/run.log" || ! grep -qx "BENCH PASS" "$build/run.log"; then
    cat "$build/run.log"
    exit 1
fi
echo "register file bench passed"

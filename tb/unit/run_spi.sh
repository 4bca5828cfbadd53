#!/bin/sh
# spi slave bench: mode 0 at 20 MHz against the 115.2 MHz core
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit/spi
mkdir -p "$build"

verilator --lint-only -Wall --top-module spi_slave "$root/tb/unit/lint.vlt" \
    "$root/rtl/spi_slave.v" "$root/rtl/sync_2ff.v" > "$build/lint.log" 2>&1 || { cat "$build/lint.log"; exit 1; }

verilator --binary --timing -j 2 -Wno-fatal --timescale 1ns/1ps --top-module spi_tb \
    --Mdir "$build/obj" -o spi_tb \
    "$root/rtl/spi_slave.v" "$root/rtl/sync_2ff.v" "$root/tb/unit/spi_tb.sv" > "$build/verilate.log" 2>&1 \
    || { cat "$build/verilate.log"; exit 1; }

for seed in 1 2 3; do
    "$build/obj/spi_tb" +verilator+seed+$seed > "$build/run_$seed.log"
    if grep -q "BENCH FAIL" "$build/run_$seed.log" || ! grep -qx "BENCH PASS" "$build/run_$seed.log"; then
        cat "$build/run_$seed.log"
        exit 1
    fi
done
grep "reached the core" "$build/run_1.log"
echo "spi bench passed"

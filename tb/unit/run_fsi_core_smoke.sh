#!/bin/sh
# fsi_core smoke testbench in Verilator, with the macro models and the kit's cell models
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit/fsi_core_smoke
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$build"

# the clock gate's kit model needs timing checks to drive its inputs, so a
# behavioural model stands in for the wrapper
sources=$(grep -v -e '^rtl/clock_gate.v$' -e '^rtl/radome_fsi.v$' "$root/rtl/files.f" | sed "s@^@$root/@")

verilator --binary --timing -j 2 -Wno-fatal --timescale 1ns/1ps --top-module fsi_core_smoke_tb \
    --Mdir "$build/obj" -o fsi_core_smoke_tb \
    $sources \
    "$root/tb/models/clock_gate.v" \
    "$root/tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.sv" \
    "$root/tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.sv" \
    -v "$cells/sg13g2_stdcell.v" -v "$cells/sg13g2_udp.v" \
    "$root/tb/unit/fsi_core_smoke_tb.sv" > "$build/verilate.log" 2>&1 || { tail -n 20 "$build/verilate.log"; exit 1; }

"$build/obj/fsi_core_smoke_tb" > "$build/run.log"
if grep -q "BENCH FAIL" "$build/run.log" || ! grep -qx "BENCH PASS" "$build/run.log"; then
    cat "$build/run.log"
    exit 1
fi
echo "fsi_core smoke bench passed"

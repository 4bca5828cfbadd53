#!/bin/sh
# sram wrapper bench in Verilator with the kit's macro models
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit/sram
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
kit_models="$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v
    $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
mkdir -p "$build"

for top in sram_sp_512x32 sram_tp_512x32; do
    for masked in 0 1; do
        verilator --lint-only -Wall -Wno-TIMESCALEMOD -Wno-SPECIFYIGN -DFUNCTIONAL -GMASKED_WRITES=$masked \
            --top-module $top "$root/tb/unit/lint.vlt" "$root/rtl/$top.v" $kit_models \
            > "$build/lint_$top.log" 2>&1 || { cat "$build/lint_$top.log"; exit 1; }
    done
done

verilator --binary --timing -j 2 -Wno-fatal -DFUNCTIONAL --timescale 1ns/1ps --top-module sram_tb \
    --Mdir "$build/obj" -o sram_tb \
    "$root/rtl/sram_sp_512x32.v" "$root/rtl/sram_tp_512x32.v" $kit_models \
    "$root/tb/unit/sram_tb.sv" > "$build/verilate.log" 2>&1 || { cat "$build/verilate.log"; exit 1; }

"$build/obj/sram_tb" > "$build/run.log"
if grep -q "BENCH FAIL" "$build/run.log" || ! grep -qx "BENCH PASS" "$build/run.log"; then
    cat "$build/run.log"
    exit 1
fi
echo "sram wrapper bench passed"

#!/bin/sh
# memory bist bench: a good run on the kit's models, then stuck bits in the
# bench's own macro models, each of which must be reported at its first address
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit/mbist
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
kit_models="$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v
    $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
fault_models="$root/tb/unit/sram_1p_fault_model.v $root/tb/unit/sram_2p_fault_model.v"
sources="$root/rtl/mbist_ctrl.v $root/rtl/clock_gate.v $root/rtl/sram_sp_512x32.v $root/rtl/sram_tp_512x32.v
    $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v $root/tb/unit/mbist_tb.sv"
mkdir -p "$build"

verilator --lint-only -Wall -Wno-TIMESCALEMOD -Wno-SPECIFYIGN --top-module mbist_ctrl \
    "$root/tb/unit/lint.vlt" "$root/rtl/mbist_ctrl.v" "$root/rtl/clock_gate.v" \
    $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v > "$build/lint.log" 2>&1 || { cat "$build/lint.log"; exit 1; }

verilator --binary --timing -j 2 -Wno-fatal -DFUNCTIONAL --timescale 1ns/1ps --top-module mbist_tb \
    --Mdir "$build/kit" -o mbist_tb $sources $kit_models > "$build/verilate_kit.log" 2>&1 \
    || { cat "$build/verilate_kit.log"; exit 1; }
verilator --binary --timing -j 2 -Wno-fatal --timescale 1ns/1ps --top-module mbist_tb \
    --Mdir "$build/fault" -o mbist_tb $sources $fault_models > "$build/verilate_fault.log" 2>&1 \
    || { cat "$build/verilate_fault.log"; exit 1; }

passed() {
    grep -qx "BENCH PASS" "$1" && ! grep -q "BENCH FAIL" "$1"
}

"$build/kit/mbist_tb" > "$build/good_kit.log" 2>&1 || true
passed "$build/good_kit.log" || { cat "$build/good_kit.log"; exit 1; }
grep "bist cycles" "$build/good_kit.log"

# instance, word, bit, value, B_DOUT only, expected macro, expected address
runs=0
while read -r instance word bit value port_b macro address; do
    runs=$((runs + 1))
    log="$build/fault_$runs.log"
    "$build/fault/mbist_tb" +fault_macro="mbist_tb.$instance.u_macro" +fault_addr=$word +fault_bit=$bit \
        +fault_value=$value +fault_port_b=$port_b +expect_macro=$macro +expect_addr=$address > "$log" 2>&1 || true
    passed "$log" || { cat "$log"; exit 1; }
    grep "failed at" "$log"
done <<RUNS
g_rec[0].u_rec     0  5 0 0 0 000
g_rec[2].u_rec   300 17 0 0 2 12c
g_rec[3].u_rec   137  8 1 0 3 089
g_wb[4].u_wb     200  1 0 0 4 0c8
g_wb[5].u_wb      77  0 1 0 5 04d
g_wb[4].u_wb       0 31 1 1 4 200
g_wb[5].u_wb       0  3 0 1 5 200
g_spec[6].u_spec 256  9 0 0 6 100
g_spec[7].u_spec 511 31 1 0 7 1ff
RUNS

# the same fault with no failure expected must be caught by the bench
"$build/fault/mbist_tb" +fault_macro="mbist_tb.g_rec[1].u_rec.u_macro" +fault_addr=3 +fault_bit=2 \
    +fault_value=1 > "$build/unexpected.log" 2>&1 || true
if passed "$build/unexpected.log"; then
    echo "a stuck bit went unreported"
    exit 1
fi
echo "memory bist bench passed"

#!/bin/sh
# expected values from the Python references, simulation in Verilator
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit/flyback
seed=${SEED:-1}

python3 "$root/tb/unit/flyback_ref.py" "$build/vectors" "$seed"

verilator --binary --timing -j 2 -Wno-fatal --top-module flyback_tb \
    --Mdir "$build/obj" -o flyback_tb \
    "$root/rtl/flyback.v" "$root/rtl/fft_engine.v" "$root/rtl/twiddle_rom.v" \
    "$root/rtl/spectrum_peak.v" "$root/rtl/gas_lines.v" "$root/rtl/three_point.v" \
    "$root/rtl/distance_calc.v" "$root/rtl/sram_sp_512x32.v" "$root/rtl/sram_tp_512x32.v" \
    "$root/tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.sv" "$root/tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.sv" \
    "$root/tb/models/clock_gate.v" \
    "$root/tb/unit/flyback_tb.sv" > "$build/verilate.log"

"$build/obj/flyback_tb" +vectors="$build/vectors" +verilator+seed+"$seed"

python3 "$root/tb/unit/arith_ref.py" "$build/arith_vectors" "$seed"

verilator --binary --timing -j 2 -Wno-fatal --top-module arith_tb \
    --Mdir "$build/arith_obj" -o arith_tb \
    "$root/rtl/three_point.v" "$root/rtl/distance_calc.v" "$root/tb/unit/arith_tb.sv" > "$build/verilate_arith.log"

"$build/arith_obj/arith_tb" +vectors="$build/arith_vectors" +verilator+seed+"$seed"

#!/bin/sh
# CORDIC, gas quotient and grid against their formulas, for every TAPS
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit/stream_arith
mkdir -p "$build"
cd "$root"

status=0
for taps in 2 3 4 5 6; do
    verilator --binary --timing -j 2 -Wno-fatal -GTAPS="$taps" --top-module stream_arith_tb \
        --Mdir "$build/obj$taps" -o stream_arith_tb \
        rtl/cordic_phase.v rtl/gas_normalizer.v rtl/phase_grid.v tb/models/clock_gate.v \
        tb/unit/stream_arith_tb.sv > "$build/verilate$taps.log" 2>&1 || { tail -n 20 "$build/verilate$taps.log"; exit 1; }
    "$build/obj$taps/stream_arith_tb" +seed="$taps" > "$build/run$taps.log"
    if grep -q "BENCH FAIL" "$build/run$taps.log" || ! grep -qx "BENCH PASS" "$build/run$taps.log"; then
        grep ERROR "$build/run$taps.log" | head -n 10
        status=1
    fi
    echo "TAPS $taps: $(grep -e frames -e BENCH "$build/run$taps.log" | tr '\n' ' ')"
done
exit $status

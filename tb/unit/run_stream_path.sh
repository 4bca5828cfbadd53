#!/bin/sh
# stream path bench in Verilator against the model's test cases
# usage: run_stream_path.sh [TAPS]; cases for TAPS other than 4 are generated into the build area
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
taps=${1:-4}
build=$root/build/unit/stream_path/taps$taps
mkdir -p "$build"

sources="rtl/stream_path.v rtl/adc_capture.v rtl/sample_fifo.v rtl/slot_reader.v rtl/sweep_ctrl.v
rtl/cordic_phase.v rtl/phase_grid.v rtl/gas_normalizer.v rtl/interpolator.v rtl/record_writer.v
rtl/stream_delay.v rtl/interp_coeff_rom.v rtl/sync_2ff.v tb/models/clock_gate.v tb/unit/stream_path_tb.sv"

cd "$root"
verilator --binary --timing -j 2 -Wno-fatal -GTAPS="$taps" --top-module stream_path_tb \
    --Mdir "$build/obj" -o stream_path_tb $sources > "$build/verilate.log" 2>&1 || { tail -n 20 "$build/verilate.log"; exit 1; }

cases=$root/tests/cases
if [ "$taps" != 4 ]; then
    cases=$build/cases
    python3 model/gen_cases.py --taps "$taps" --out "$cases" --only smoke short_sweep > /dev/null
fi

status=0
run_case() {
    name=$1
    checks=$2
    shift 2
    directory=$cases/$name
    frames=$(awk '$1 == "frames" {print $2}' "$directory/case.txt")
    awk '$1 == "sweep" {printf "%x\n", $4}' "$directory/case.txt" > "$build/$name.starts"
    sweeps=$(wc -l < "$build/$name.starts")
    grid=$(awk 'substr($1, 1, 4) == "0005" {print substr($1, 9)}' "$directory/settings.hex")
    "$build/obj/stream_path_tb" +adc="$directory/adc.hex" +starts="$build/$name.starts" +log="$build/$name.log" \
        +frames="$frames" +sweeps="$sweeps" +grid="${grid:-4000}" "$@" > "$build/$name.run" || status=1
    python3 tb/unit/stream_path_check.py $checks "$directory" "$build/$name.log" || status=1
}

run_case smoke ""
run_case short_sweep "" +ppm=100
if [ "$taps" = 4 ]; then
    run_case workload "" +ppm=-100
    run_case long_sweep "" +ppm=100

    # control cases on the smoke stimulus: acquisition disabled mid-sweep, then a memory
    # test and a start during it that is ignored; the ADC reset mid-sweep; a start while
    # processing; a memory test requested during acquisition
    log=$build/smoke.log
    run_case smoke "--prefix --no-records --events 08 --trailers 1:1 --bist 1" +acq_off=1000 +bist=1100 +refuse=1103
    cp "$log" "$build/control_acq_off.log"
    run_case smoke "--prefix --no-records --events 08 --trailers 1:1 --bist 0" +adc_reset=1200
    cp "$log" "$build/control_adc_reset.log"
    run_case smoke "--events 11" +refuse=2170
    cp "$log" "$build/control_refuse.log"
    run_case smoke "--events 21 --bist 0" +bist=500
    cp "$log" "$build/control_bist.log"

    # an ADC clock 2% fast overflows the FIFO during the sweep; what is popped must still
    # be what was written, in order, and the lost words upset the grid
    run_case smoke "--overflow --no-records --events 44" +ppm=-20000
    cp "$log" "$build/control_overflow.log"
fi
exit $status

#!/bin/bash
# usage: tools/unit_proof.sh MUTANT OUT_DIR
# MUTANT_bad takes the unit of MUTANT
# FORMAL_RTL names the RTL folder that stands for rtl/ in the units and mutants (rtl by default)
set -u
mutant=$1
out=$2
cases=tests/cases/mutants
rtl=${FORMAL_RTL:-rtl}
test -d $rtl || { echo "$mutant: the RTL folder $rtl is missing"; exit 5; }
unit=$cases/${mutant%_bad}.unit
wall=${UNIT_PROOF_WALL:-600}
threads=${THREADS:-2}

for file in $unit $cases/$mutant.sed; do
    test -f $file || { echo "$mutant: $file is missing"; exit 5; }
done
field() { sed -n "s/^$1: //p" $unit; }
top=$(field top)
clocks=$(field clocks)
reset=$(field reset)
constants=$(field held | sed -e "s/=/: /g" -e "s/ \([A-Za-z_]\)/, \1/g")
sources=$(field sources | sed "s#\(^\| \)rtl/#\1$rtl/#g")
# units that need more than the partition's job
mode=replace
keys=()
case ${mutant%_bad} in
    adc_capture_28) mode=reset; keys=("unset_registers: coupled") ;;
esac

rm -rf $out && mkdir -p $out/rtl $out/own/in $out/mutant/in
cp $rtl/*.v $out/rtl/
target=$(sed -n '1s/^# //p' $cases/$mutant.sed)
sed -i -f $cases/$mutant.sed $out/$target
diff $rtl/${target#rtl/} $out/$target > $out/mutation.diff && { echo "$mutant: the edit changed nothing"; exit 5; }

mutated=()
for source in $sources; do
    case $source in
        $rtl/*) mutated+=($out/rtl/${source#$rtl/}) ;;
        *) mutated+=($source) ;;
    esac
done

# the unit's netlist, its reference and the mutant's reference
gatesyn --top $top --lib $STDCELL_SLOW_LIB --threads $threads --same-polarity --stages $out/own/in/stages \
    -o $out/own/in/net.v $sources > $out/synth.log 2>&1 || { tail -5 $out/synth.log; exit 5; }
gatesyn ref --top $top --lib $STDCELL_SLOW_LIB -o $out/own/in/ref.v $sources > $out/own/ref.log 2>&1 \
    || { tail -5 $out/own/ref.log; exit 5; }
gatesyn ref --top $top --lib $STDCELL_SLOW_LIB -o $out/mutant/in/golden.v "${mutated[@]}" > $out/mutant/ref.log 2>&1 \
    || { tail -5 $out/mutant/ref.log; exit 5; }
cp $out/own/in/net.v $out/mutant/in/net.v
cp -r $out/own/in/stages $out/mutant/in/stages

list() { local item items=""; for item in "$@"; do items="$items${items:+, }'$item'"; done; echo "[$items]"; }

job() {
    printf '%s\n' \
        "input_paths:" \
        "  - ['in/$1', 'in/$1.boxes']" \
        "  - ['in/net.v', 'in/$1.boxes']" \
        "verilog_design1_top: '$top'" \
        "verilog_design2_top: '$top'" \
        "liberty_files: ['$STDCELL_SLOW_LIB']" \
        "mode: $mode" \
        "golden_x: free" \
        "coarse_cells: true" \
        "control_rule: off" \
        "clock: $(list $clocks)" \
        "reset: {$reset: 0}" \
        "reset_cycles: 2" \
        ${constants:+"constants: {$constants}"} \
        "${keys[@]}" \
        "hints: ['in/stages']" \
        "threads: $threads" \
        "budget_wall_s: $wall"
}

# the unit's RTL against its netlist, then the mutant against the same netlist
job ref.v > $out/own/job.yml
job golden.v > $out/mutant/job.yml
(cd $out/own && eqcheck --config job.yml > equiv.log 2>&1)
own=$?
echo "$mutant unit netlist: $(grep -m1 'Verdict:' $out/own/equiv.log | sed 's/.*Verdict: //')"
test $own -eq 0 || exit $own
start=$(date +%s)
(cd $out/mutant && eqcheck --config job.yml > equiv.log 2>&1)
status=$?
echo "$mutant: $(grep -m1 'Verdict:' $out/mutant/equiv.log | sed 's/.*Verdict: //') ($(( $(date +%s) - start )) s)"
exit $status

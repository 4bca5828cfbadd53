#!/bin/bash
# usage: scripts/mutant_formal.sh MUTANT OUT_DIR [TASK]
# TASK prove (the miter with its invariants, by induction) or outputs (the outputs alone, bounded)
# MUTANT_bad takes the unit, miter and invariants of MUTANT
# FORMAL_RTL names the RTL folder that stands for rtl/ in the units and mutants (rtl by default)
set -u
mutant=$1
out=$2
task=${3:-prove}
cases=tests/cases/mutants
rtl=${FORMAL_RTL:-rtl}
test -d $rtl || { echo "$mutant: the RTL folder $rtl is missing"; exit 16; }
name=${mutant%_bad}
unit=$cases/$name.unit
for file in $unit $cases/$mutant.sed $cases/formal/$name.sby $cases/formal/${name}_miter.sv; do
    test -f $file || { echo "$mutant: $file is missing"; exit 16; }
done
# a unit may list other sources for its miter than for the checker
sources=$(sed -n 's/^formal_sources: //p' $unit)
test -n "$sources" || sources=$(sed -n 's/^sources: //p' $unit)

rm -rf $out/rtl $out/miter_$task && mkdir -p $out/rtl
cp $rtl/*.v $out/rtl/
target=$(sed -n '1s/^# //p' $cases/$mutant.sed)
sed -i -f $cases/$mutant.sed $out/$target
diff $rtl/${target#rtl/} $out/$target > $out/mutation.diff && { echo "$mutant: the edit changed nothing"; exit 16; }

# the unit twice, the mutant's modules renamed NAME_mutant
for source in $sources; do
    case $source in
        rtl/*) cat $rtl/${source#rtl/} || exit 16 ;;
        *) cat $source || exit 16 ;;
    esac
done > $out/gold.v
modules=$(sed -n 's/^\s*module\s\+\([A-Za-z_0-9]\+\).*/\1/p' $out/gold.v | sort -u | paste -sd'|')
for source in $sources; do
    case $source in
        rtl/*) cat $out/$source ;;
        *) cat $source ;;
    esac
done | sed -E "s/\b($modules)\b/\1_mutant/g" > $out/mutant.v
cp $cases/formal/cells.v $cases/formal/${name}_miter.sv $out/
cp $cases/formal/$name.sby $out/miter.sby

cd $out
start=$(date +%s)
timeout ${FORMAL_WALL:-600} sby -f miter.sby $task > sby_$task.log 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
if [ $status -eq 124 ]; then
    echo "$mutant $task: undecided, stopped after $seconds s"
    exit 3
fi
echo "$mutant $task: $(grep -m1 'DONE' sby_$task.log | sed 's/.*DONE/DONE/') in $seconds s"
grep -E 'summary: (engine|successful|counterexample|failed)' sby_$task.log | sed 's/.*summary: /    /'
exit $status

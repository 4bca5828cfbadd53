#!/bin/bash
# usage: scripts/mutant_cone.sh MUTANT OUT_DIR
# fails where a register or output of fft_engine other than port B's addresses lies in the
# forward cone of write_addr_b, in the mutant's RTL, taken from FORMAL_RTL (rtl by default)
set -u
mutant=$1
out=$2
cases=tests/cases/mutants
rtl=${FORMAL_RTL:-rtl}
test -f $cases/$mutant.sed || { echo "$mutant: $cases/$mutant.sed is missing"; exit 16; }
test -d $rtl || { echo "$mutant: the RTL folder $rtl is missing"; exit 16; }

rm -rf $out && mkdir -p $out/rtl
cp $rtl/*.v $out/rtl/
target=$(sed -n '1s/^# //p' $cases/$mutant.sed)
sed -i -f $cases/$mutant.sed $out/$target
diff $rtl/${target#rtl/} $out/$target > $out/mutation.diff && { echo "$mutant: the edit changed nothing"; exit 16; }

# %co* follows every cell forward, registers included, to the end of the module
yosys -q -l $out/cone.log -p "
    read_slang $cases/formal/cells.v $out/rtl/clock_gate.v $out/rtl/twiddle_rom.v $out/rtl/fft_engine.v --top fft_engine
    hierarchy -top fft_engine
    proc
    opt_clean
    tee -o $out/cone.txt select -list w:write_addr_b %co* o:* %i
    select -assert-none w:write_addr_b %co* o:* %i o:wb0_b_addr o:wb1_b_addr %u %d
" > /dev/null 2>&1
status=$?
echo "$mutant: outputs reached from write_addr_b: $(sed 's#.*/##' $out/cone.txt | paste -sd' ')"
test -s $out/cone.txt || { echo "$mutant: no cone was listed"; exit 16; }
exit $status

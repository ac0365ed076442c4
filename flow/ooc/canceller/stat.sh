#!/bin/sh
set -e
out=$1
taps=${2:-24}
mkdir -p "$out"

sources="rtl/common/dsp_mult18.v $(echo rtl/canceller/*.v)"
yosys -q -l "$out/yosys.log" -p "
    read_verilog -I rtl/common $sources
    chparam -set TAPS $taps canceller
    synth_ecp5 -top canceller -nowidelut -noflatten
    tee -q -o $out/stat.txt stat"
